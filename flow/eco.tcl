# ECO on the routed database: slew, setup and hold on extracted parasitics,
# then the changed nets routed again
source flow/setup.tcl
set ::clock_tree_built 1
read_flow_constraints

# Extracted wires at both corners
# The kit gives one set of extraction rules, so both corners share its RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $stages/5_3_eco_input.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Cells before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Port nets stay as routed
# When the ECO routed its changed nets again, the router crashed on a
# connectivity break in the net of input port ahb_hwdata[22], which has a
# hold buffer at its pin, so repair leaves the ports' nets as routed.
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    lappend port_nets $net
  }
}

# Skew plan on the extracted clock wires
source flow/skew_trim.tcl
trim_skew_plan

global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 3 -allow_setup_violations
foreach net $port_nets {
  $net setDoNotTouch 0
}

# Only new and resized cells move: the others are locked while the placement
# is made legal, and released after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net on a new, resized or moved cell go, and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $stages/reports/5_3_congestion.rpt
detailed_route -output_drc $stages/reports/5_3_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
global_connect

write_db $::env(STAGE_OUTPUT)
file delete $spef
