# Port buffers, slew, capacitance and fanout repair
source flow/setup.tcl
read_flow_constraints
estimate_parasitics -placement

# Port buffers
# buffer_ports skips inputs under case analysis, so scan_mode gets its buffer
# by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set scan_mode_loads {}
foreach pin [get_pins -of_objects [get_nets scan_mode] -filter "direction == input"] {
  lappend scan_mode_loads [get_full_name $pin]
}
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net scan_mode -load_pins $scan_mode_loads \
  -buffer_name input_scan_mode -net_name net_scan_mode

repair_design
report_worst_slack -max -digits 1
report_tns -digits 1

# New buffers join the supply nets
global_connect

write_db $::env(STAGE_OUTPUT)
