# Global placement, timing driven
source flow/setup.tcl
read_flow_constraints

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

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# New buffers join the supply nets
global_connect

write_db $::env(STAGE_OUTPUT)
