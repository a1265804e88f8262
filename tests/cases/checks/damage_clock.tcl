# Bad inputs for scripts/check_clock.tcl, written from a database (CLOCK_INPUT)
# into CASES_DIR:
#   clock_other.spef   parasitics of the database as it is, which leave the
#                      nets added below unannotated ("clock nets have no
#                      parasitics")
#   plan_measured.tcl  a skew plan that puts the ephemeris macro's clock pin
#                      at the slow-corner offset measured here, so the
#                      database as it is meets it
#   sram_late.odb      six BUFx2 LVT buffers ahead of that pin, which then
#                      misses plan_measured.tcl ("measured: u_ephemeris...")
# tests/cases/checks/run.sh writes them and runs the check on each.
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
define_corners slow
foreach flavour {LVT RVT SLVT} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*]] {
    read_liberty -corner slow $library
  }
}
foreach master {fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32} {
  read_liberty -corner slow $platform/lib/NLDM/$master.lib
}
read_db $::env(CLOCK_INPUT)
set folder $::env(CASES_DIR)
file mkdir $folder

# Parasitics as the check estimates them
source $platform/setRC.tcl
if {[grt::have_routes]} {
  estimate_parasitics -global_routing -spef_file $folder/clock_other.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $folder/clock_other.spef
}
set ::clock_tree_built 1
read_sdc constraints/bte_func.sdc
set_propagated_clock [all_clocks]

# Plan met as the database stands
source flow/skew_plan.tcl
set pin [sta::find_pin u_ephemeris.u_sram.u_macro/clk]
if {$pin eq "NULL"} {
  error "no u_ephemeris.u_sram.u_macro/clk in $::env(CLOCK_INPUT)"
}
set offset [expr {[skew_plan_latency $pin slow] - [skew_plan_flop_mean slow]}]
set plan [open $folder/plan_measured.tcl w]
puts $plan "# Written by tests/cases/checks/damage_clock.tcl from $::env(CLOCK_INPUT)"
puts $plan [list set skew_plan [list [dict create name measured instances u_ephemeris.u_sram.u_macro \
  pins clk slow [format %.1f $offset] fast 0 reason "measured offset of the database as it is"]]]
close $plan
puts [format "plan_measured: u_ephemeris.u_sram.u_macro/clk at %+.1f ps from the flop mean" $offset]

# Late macro
for {set i 0} {$i < 6} {incr i} {
  insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L -buffer_name late_buffer -net_name late_net
}
puts "sram_late: six buffers ahead of [get_full_name $pin]"
write_db $folder/sram_late.odb
