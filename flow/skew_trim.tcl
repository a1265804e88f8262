# Skew plan trim on the routed database
source flow/skew_plan.tcl

# Routing moved the macro clock pins up to 10 ps against the placement
# estimates that chose the buffers. On extracted parasitics each planned pin
# more than 10 ps off at either corner gets the size of its own delay buffer
# (or a first one) whose worse corner lands nearest the plan. Nothing here
# estimates parasitics again, since that would drop the extracted ones.
proc trim_skew_plan {} {
  global skew_plan skew_plan_buffers
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set masters [lmap name $skew_plan_buffers {$db findMaster $name}]
  set means [dict create slow [skew_plan_flop_mean slow] fast [skew_plan_flop_mean fast]]
  set trimmed 0
  foreach group $skew_plan {
    foreach pin [skew_plan_pins $group] {
      set needs [skew_plan_needs $group $pin $means]
      set before [skew_plan_miss $needs]
      if {$before <= 10} continue

      set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
      set buffer [expr {$driver eq "" ? "NULL" : [sta::sta_to_db_inst [$driver instance]]}]
      set added 0
      if {$buffer eq "NULL" || ![string match skew_buffer* [$buffer getName]]} {
        if {[tcl::mathfunc::min {*}$needs] <= 0} continue
        lassign [expr {$buffer eq "NULL" ? [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] : [$buffer getLocation]}] x y
        set buffer [sta::sta_to_db_inst [insert_buffer -load_pins $pin \
          -buffer_cell [lindex $skew_plan_buffers 0] -buffer_name skew_buffer -net_name skew_net \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]]
        set added 1
      }

      set best [$buffer getMaster]
      set best_miss [expr {$added ? 1e9 : $before}]
      foreach master $masters {
        $buffer swapMaster $master
        set miss [skew_plan_miss [skew_plan_needs $group $pin $means]]
        if {$miss < $best_miss} {
          set best $master
          set best_miss $miss
        }
      }
      if {$added && $best_miss >= $before} {
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        set load [sta::sta_to_db_pin $pin]
        $load disconnect
        odb::dbInst_destroy $buffer
        $load connect $input
        odb::dbNet_destroy $output
        continue
      }
      $buffer swapMaster $best
      set after [skew_plan_miss [skew_plan_needs $group $pin $means]]
      puts [format "Skew plan trim: %s %s from %.1f to %.1f ps off the plan" [get_full_name $pin] \
        [expr {$added ? "new [$best getName]" : [$best getName]}] $before $after]
      incr trimmed
    }
  }
  puts "Skew plan trim: $trimmed clock pins"
}
