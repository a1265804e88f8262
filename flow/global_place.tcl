# Global placement, timing driven
source flow/setup.tcl
read_flow_constraints

# Port registers of the demodulator and beam ports
# Left to the placer, the demod_timestamp registers went to their readers, far
# from the pins, and that input path was route-1's worst. Each register that
# such an input feeds, or that drives such an output through inverters or
# buffers, is fixed beside its pin for global placement and released after it.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set port_registers {}
set unread_ports {}
foreach bterm [$block getBTerms] {
  if {![string match demod_* [$bterm getName]] && ![string match beam_* [$bterm getName]]} continue
  set net [$bterm getNet]
  set found {}
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {[is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found [$iterm getInst]
      }
    }
  } else {
    set driver [driver_of $net]
    while {$driver ne "NULL" && ![is_register [$driver getInst]] &&
           [regexp {^(INV|BUF)} [[[$driver getInst] getMaster] getName]]} {
      set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver ne "NULL" && [is_register [$driver getInst]]} {
      lappend found [$driver getInst]
    }
  }
  if {![llength $found]} {
    lappend unread_ports [$bterm getName]
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {[$pin yMin] > [$core yMax] - $row_height ? [$core yMax] - 2 * $row_height : [$core yMin] + $row_height}]
  foreach inst $found {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus FIRM
    lappend port_registers $inst
  }
}
if {![llength $port_registers]} {
  error "no register found at the demod_ and beam_ ports"
}
puts "Port registers fixed at their pins: [llength $port_registers]"
if {[llength $unread_ports]} {
  puts "Ports with no register of their own: [llength $unread_ports] ([lrange $unread_ports 0 7])"
}

# A density a little above the 52% start leaves room for repair buffers and
# keeps the slice buses short. Routability mode is left out because it costs
# a third more run time, and congestion is judged at global routing.
# CI checks constraints, legality and supplies here, not timing, so it leaves
# out the timing-driven mode, which takes most of an hour at this size.
if {$::env(GPL_TIMING_DRIVEN)} {
  global_placement -density 0.62 -timing_driven
} else {
  global_placement -density 0.62
}

foreach inst $port_registers {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# New buffers join the supply nets
global_connect

write_db $::env(STAGE_OUTPUT)
