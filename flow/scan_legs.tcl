# scan_clk legs of the hclk and steer_clk muxes
#
# In shift, scan_clk drives all three trees, and the hclk and steer_clk trees
# are 300 to 400 ps shorter than core_clk's. Paths between the domains then
# miss hold by that much. Each short tree's scan leg gets SLVT buffers ahead
# of its mux until scan_clk reaches its flops when it reaches core_clk's,
# at both corners. The functional clocks do not pass these buffers.

set scan_leg_buffers {}
foreach drive {2 3 4 6f} {
  lappend scan_leg_buffers BUFx${drive}_ASAP7_75t_SL
}

# Tree delay below a mux, from its functional input to the mean flop
proc scan_leg_tree {mux clock scene} {
  return [expr {[skew_plan_flop_mean $scene $clock]
                - [skew_plan_latency [get_pins $mux.u_cell/A1] $scene $clock]}]
}

# Delay still missing on a mux's scan leg, slow then fast
proc scan_leg_needs {mux clock targets} {
  set needs {}
  foreach scene {slow fast} {
    set leg [skew_plan_latency [get_pins $mux.u_cell/B1] $scene scan_leg]
    lappend needs [expr {[dict get $targets $scene] - [scan_leg_tree $mux $clock $scene] - $leg}]
  }
  return $needs
}

proc balance_scan_legs {} {
  global scan_leg_buffers
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set masters [lmap name $scan_leg_buffers {[ord::get_db] findMaster $name}]

  # A clock on the scan_clk port for the measurement only; the mode files
  # give scan_clk in shift.
  create_clock -name scan_leg -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_leg]

  set targets {}
  foreach scene {slow fast} {
    dict set targets $scene [expr {[skew_plan_latency [get_pins u_core_clock_mux.u_cell/B1] $scene scan_leg]
                                   + [scan_leg_tree u_core_clock_mux core_clk $scene]}]
  }
  foreach {mux clock} {u_hclk_mux hclk u_steer_clock_mux steer_clk} {
    set needs [scan_leg_needs $mux $clock $targets]
    puts [format "Scan leg %s: %.1f ps short at the slow corner, %.1f ps at the fast one" $mux {*}$needs]
    set count 0
    while {[tcl::mathfunc::min {*}$needs] > 5 && $count < 40} {
      set pin [get_pins $mux.u_cell/B1]
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      set buffer [sta::sta_to_db_inst [insert_buffer -load_pins $pin \
        -buffer_cell [lindex $scan_leg_buffers 0] -buffer_name scan_leg_buffer -net_name scan_leg_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]]

      # The buffer whose worse corner lands nearest. The first one can
      # shorten the leg, since it takes the mux pin off the shared wire, so
      # a buffer must bring the leg nearer only once it is within 40 ps.
      set best ""
      set best_miss Inf
      foreach master $masters {
        $buffer swapMaster $master
        set miss [skew_plan_miss [scan_leg_needs $mux $clock $targets]]
        if {$miss < $best_miss} {
          set best $master
          set best_miss $miss
        }
      }
      if {$best_miss >= [skew_plan_miss $needs] && [tcl::mathfunc::min {*}$needs] < 40} {
        skew_plan_undo $buffer $pin
        break
      }
      $buffer swapMaster $best

      # A later global_connect skips cells under dont_touch, so the supply
      # pins are joined here first.
      foreach {pin net} {VDD VDD VSS VSS} {
        [$buffer findITerm $pin] connect [[ord::get_db_block] findNet $net]
      }
      $buffer setDoNotTouch 1
      set needs [scan_leg_needs $mux $clock $targets]
      incr count
    }
    puts [format "Scan leg %s: %d buffers, %.1f ps short at the slow corner, %.1f ps at the fast one" \
      $mux $count {*}$needs]
  }

  delete_clock [get_clocks scan_leg]
}
