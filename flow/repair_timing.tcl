# Setup repair at both corners, then legal placement again
source flow/setup.tcl
read_flow_constraints
estimate_parasitics -placement

# Clocks are still ideal, so hold is reported here and repaired once the tree
# is built.
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement -verbose

estimate_parasitics -placement
# report_worst_slack takes no corner here: setup binds at the slow corner and
# hold at the fast one, so the worst over both is the figure of each.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1 > $stages/reports/3_5_setup.rpt

# New buffers join the supply nets
global_connect

write_db $::env(STAGE_OUTPUT)
