# Legal placement
source flow/setup.tcl
read_flow_constraints

detailed_placement
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(STAGE_OUTPUT)
