# Bad input for scripts/check_constraints.tcl: an exception on a register that
# the netlist does not have. The check stops with "matches nothing".
#   MODE=func SDC=tests/cases/flow_checks/unmatched.sdc STAGE_INPUT=build/bte/3_1_global_place.odb \
#     openroad -exit scripts/check_constraints.tcl
source constraints/bte_func.sdc
set_false_path -hold -to [get_cells u_missing.stage_first]
