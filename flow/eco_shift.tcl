# ECO on the routed database in shift: hold between the domains and on the
# scan paths, on extracted parasitics of the func ECO's result
# In shift one clock drives all three trees, so paths between the domains are
# timed there and nowhere else. The round keeps shift setup.
source flow/setup.tcl
source flow/eco_round.tcl
set ::clock_tree_built 1
read_mode constraints/bte_shift.sdc
unset_case_analysis [get_ports scan_enable]
set_max_fanout 24 [current_design]

set spef $stages/5_4_eco_shift_input.spef
eco_read_parasitics $spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

eco_round 5_4_eco_shift {
  if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin 3
  } else {
    puts "ECO 5_4_eco_shift: hold in shift is met on extracted wires"
  }
}

write_db $::env(STAGE_OUTPUT)
file delete $spef
