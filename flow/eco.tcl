# ECO on the routed database in func: the skew plan and the scan legs
# trimmed, then slew, setup and hold on extracted parasitics, and the changed
# nets routed again
source flow/setup.tcl
source flow/eco_round.tcl
source flow/skew_plan.tcl
source flow/skew_trim.tcl
source flow/scan_legs.tcl
set ::clock_tree_built 1
read_flow_constraints

set spef $stages/5_3_eco_input.spef
eco_read_parasitics $spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

eco_round 5_3_eco {
  # The skew plan and the scan legs on the extracted clock wires
  trim_skew_plan
  balance_scan_legs 1

  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin 5 -cap_margin 5
  set_case_analysis 0 [get_ports scan_mode]
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap
  repair_timing -hold -hold_margin 3 -allow_setup_violations
}

write_db $::env(STAGE_OUTPUT)
file delete $spef
