# Detailed routing, signals on M2 to M7
source flow/setup.tcl

# The layers come from set_routing_layers in the setup.
detailed_route -output_drc $stages/reports/5_2_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

write_db $::env(STAGE_OUTPUT)
