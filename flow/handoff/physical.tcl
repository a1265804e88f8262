# Abstract, netlists and parasitics of the final database

set_thread_count $::env(THREADS)
set out $::env(HANDOFF)
read_db $::env(FINAL)

# Abstract
# Every layer that the block routes on is closed over its whole area. M8
# keeps the blockages of its own supply stripes, so the top level can cross
# between them, and M9 holds nothing but the supply pins, which a blockage
# on the same layer would cover.
write_abstract_lef -bloat_occupied_layers $out/bte_top_closed.lef
write_abstract_lef $out/bte_top_shapes.lef

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  file delete $path
  return $lines
}

proc obstructions {lines} {
  set start [lsearch -exact $lines "  OBS"]
  set found {}
  set layer ""
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      dict set found $layer {}
    } elseif {[regexp {^\s+RECT } $line]} {
      dict lappend found $layer $line
    } else {
      break
    }
  }
  return $found
}

set closed [read_lines $out/bte_top_closed.lef]
set shapes [obstructions [read_lines $out/bte_top_shapes.lef]]
set layers [obstructions $closed]
dict set layers M8 [dict get $shapes M8]
dict unset layers M9
set start [lsearch -exact $closed "  OBS"]
set end [lsearch -exact -start $start $closed "  END"]
set channel [open $out/bte_top.lef w]
puts $channel [join [lrange $closed 0 $start] "\n"]
dict for {layer rects} $layers {
  puts $channel "    LAYER $layer ;"
  puts $channel [join $rects "\n"]
}
puts $channel [join [lrange $closed $end end] "\n"]
close $channel

# Netlists
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/bte_top.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/bte_top_supplies.v

# Parasitics
# The platform's rules hold a single process corner, so the slow and the
# fast SPEF carry the same RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/bte_top_slow.spef
