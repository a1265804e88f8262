# Read-back of a hand-off timing model: its port slacks against the full block's
# Usage: LIBERTY=bte_top_slow.lib PORTS=bte_top_slow_ports.txt SDC=bte_func_model.sdc NETLIST=bte_top.v
#   sta -no_init -exit scripts/check_handoff_liberty.tcl

proc fail {text} {
  puts "Liberty check FAIL: $text"
  exit 1
}

foreach name {LIBERTY PORTS SDC NETLIST} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "set $name to an existing file"
  }
}
set liberty [file tail $::env(LIBERTY)]

# Within 10 ps. An input arc matches the block exactly, but the model keeps
# one clock-to-output table per port over load, so its output figure is
# interpolated between load points and can stray by a few ps. 10 ps is
# about 1% of a slow clock-to-output path.
set tolerance 10.0

if {[catch {read_liberty $::env(LIBERTY)} message]} {
  fail "$liberty does not read: $message"
}
if {[get_lib_cells -quiet */bte_top] eq ""} {
  fail "$liberty holds no cell bte_top"
}

# A top level with the block's ports, holding the model
set channel [open $::env(NETLIST)]
set declarations {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range port]} {
    lappend names $port
    lappend declarations " $direction $range$port;"
    lappend connections "    .$port\($port\)"
  } elseif {[regexp {^\s*wire\M} $line]} {
    break
  }
}
close $channel
if {![llength $declarations]} {
  fail "no port declarations in $::env(NETLIST)"
}
set top [file tempfile wrapper .v]
puts $top "module bte_model_top ([join $names {, }]);"
puts $top [join $declarations "\n"]
puts $top " bte_top block (\n[join $connections ",\n"]);"
puts $top "endmodule"
close $top
read_verilog $wrapper
file delete $wrapper
if {[catch {link_design bte_model_top} message]} {
  fail "the model does not take the block's ports: $message"
}

# Clocks and port budgets of the model's constraints
# Derates and the exceptions on internal registers are inside the model
# already, and the driving cells' delay as well.
set channel [open $::env(SDC)]
set text [read $channel]
close $channel
set kept 0
foreach command [split [string map {"\\\n" " "} $text] "\n"] {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_input_delay|set_output_delay|set_load) } $command]} {
    if {[regexp {get_(pins|cells|nets)} $command]} continue
    eval $command
    incr kept
  }
}
if {![llength [all_clocks]]} {
  fail "$::env(SDC) gives no clock"
}

# Slacks against the full block's
set channel [open $::env(PORTS)]
set compared 0
set faults {}
puts [format "%-26s %-6s %10s %10s %8s" port check block model diff]
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq ""} continue
  if {![regexp {^(\S+) (setup|hold|max|min) (-?[\d.]+)$} $line -> port check block]} {
    fail "unparsed line in $::env(PORTS): $line"
  }
  set side [dict get {setup max hold min max max min min} $check]
  set found [get_ports -quiet $port]
  if {$found eq ""} {
    fail "the model has no port $port"
  }
  if {$check in {setup hold}} {
    set path [find_timing_paths -from $found -path_delay $side]
  } else {
    set path [find_timing_paths -to $found -path_delay $side]
  }
  if {$path eq ""} {
    fail "the model has no $check path at $port"
  }
  set model [get_property $path slack]
  set diff [expr {$model - $block}]
  # The model holds one clock-to-output delay per edge, the late one, so its
  # early output paths are late by the spread of the block's and are only
  # shown.
  if {$check eq "min"} {
    puts [format "%-26s %-6s %10.2f %10.2f %+8.2f  not compared" $port $check $block $model $diff]
    continue
  }
  puts [format "%-26s %-6s %10.2f %10.2f %+8.2f" $port $check $block $model $diff]
  if {abs($diff) > $tolerance} {
    lappend faults [format "%s %s slack %.2f ps in the model against %.2f ps in the block" $port $check $model $block]
  }
  incr compared
}
close $channel
if {!$compared} {
  fail "$::env(PORTS) lists no port"
}
if {[llength $faults]} {
  fail "[llength $faults] of $compared port slacks off, first: [lindex $faults 0]"
}
puts "Liberty check PASS: $compared port slacks of $liberty within [format %.0f $tolerance] ps of the block's"
