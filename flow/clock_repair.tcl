# Setup and hold repair at both corners on the propagated clocks
source flow/setup.tcl
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# Setup first, then hold with a margin that covers the difference between
# placement estimates and extracted wires.
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1 > $stages/reports/4_2_setup.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1 > $stages/reports/4_2_hold.rpt

write_db $::env(STAGE_OUTPUT)
