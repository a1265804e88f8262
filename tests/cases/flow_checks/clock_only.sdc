# Bad input for scripts/check_constraints.tcl: clocks with no port budgets,
# read as both modes. The second run fails with "untimed in both modes".
#   MODE=func SDC=tests/cases/flow_checks/clock_only.sdc STAGE_INPUT=build/bte/3_1_global_place.odb \
#     openroad -exit scripts/check_constraints.tcl
#   MODE=shift OTHER_MODE=func SDC=tests/cases/flow_checks/clock_only.sdc STAGE_INPUT=build/bte/3_1_global_place.odb \
#     openroad -exit scripts/check_constraints.tcl
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name hclk -period 4000 [get_ports hclk]
create_clock -name steer_clk -period 3200 [get_ports steer_clk]
set_case_analysis 0 [get_ports scan_mode]
