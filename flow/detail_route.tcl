# Detailed routing, signals on M2 to M7
source flow/setup.tcl

detailed_route -output_drc $stages/reports/5_2_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 64 -verbose 1
check_antennas

write_db $::env(STAGE_OUTPUT)
