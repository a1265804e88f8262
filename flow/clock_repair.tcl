# Setup and hold repair at both corners on the propagated clocks
source flow/setup.tcl
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# Slew and load first. scan_mode is constant under the functional
# constraints, so repair would skip the clock-mux selects that it drives:
# they are freed here. The margin covers the difference between placement
# estimates and extracted wires, which put some nets just over the limit.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_mode]

# Setup, then hold with a margin for the same difference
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
