# scan_clk legs of the hclk and steer_clk muxes
#
# In shift, scan_clk drives all three trees, and the hclk and steer_clk trees
# are 300 to 400 ps shorter than core_clk's. Paths between the domains then
# miss hold by that much. Each short tree's scan leg gets SLVT buffers ahead
# of its mux until scan_clk reaches its flops when it reaches the longest
# tree's, at both corners. The functional clocks do not pass these buffers.
#
# Route-4 balanced the legs before slew repair, which then buffered the
# scan_clk wire to the core_clk mux and left the hclk flops 250 ps late in
# shift. The legs are now balanced after slew repair, their nets are held
# under dont_touch from then on, and the ECO stage balances them again on
# extracted wires.

set scan_leg_buffers {}
foreach drive {2 3 4 6f} {
  lappend scan_leg_buffers BUFx${drive}_ASAP7_75t_SL
}

# The three clock muxes with their functional clocks
set scan_leg_muxes {u_core_clock_mux core_clk u_hclk_mux hclk u_steer_clock_mux steer_clk}

# Tree delay below a mux, from its functional input to the mean flop
proc scan_leg_tree {mux clock scene} {
  return [expr {[skew_plan_flop_mean $scene $clock]
                - [skew_plan_latency [get_pins $mux.u_cell/A1] $scene $clock]}]
}

# scan_clk's arrival at a tree's mean flop, slow then fast
proc scan_leg_totals {mux clock} {
  set totals {}
  foreach scene {slow fast} {
    lappend totals [expr {[skew_plan_latency [get_pins $mux.u_cell/B1] $scene scan_leg]
                          + [scan_leg_tree $mux $clock $scene]}]
  }
  return $totals
}

# Delay still missing on a mux's scan leg, slow then fast
proc scan_leg_needs {mux clock targets} {
  return [lmap target $targets total [scan_leg_totals $mux $clock] {expr {$target - $total}}]
}

# The scan_clk nets from the port to the muxes' scan inputs, through the
# leg buffers and any buffer that repair put on the way
proc scan_leg_nets {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_clk] getNet]]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# A net under dont_touch takes no repair buffer, so the legs stay as
# balanced. Sign-off's electrical check still judges their slew.
proc hold_scan_legs {hold} {
  set nets [scan_leg_nets]
  foreach net $nets {
    $net setDoNotTouch $hold
  }
  puts "Scan legs: [llength $nets] scan_clk nets [expr {$hold ? {held} : {released}}]"
}

# Each tree's arrival of scan_clk against the latest one. Every leg that is
# more than 5 ps short at either corner gets SLVT buffers at its mux until
# it is not. With extracted parasitics a trial buffer is undone without new
# estimates, which would replace them.
proc balance_scan_legs {{extracted 0}} {
  global scan_leg_buffers scan_leg_muxes
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set masters [lmap name $scan_leg_buffers {[ord::get_db] findMaster $name}]
  hold_scan_legs 0

  # A clock on the scan_clk port for the measurement only; the mode files
  # give scan_clk in shift.
  create_clock -name scan_leg -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_leg]

  set totals {}
  foreach {mux clock} $scan_leg_muxes {
    dict set totals $mux [scan_leg_totals $mux $clock]
  }
  set targets {}
  foreach index {0 1} {
    lappend targets [tcl::mathfunc::max {*}[lmap {mux total} $totals {lindex $total $index}]]
  }
  puts [format "Scan legs: latest arrival %.1f ps at the slow corner, %.1f ps at the fast one" {*}$targets]

  foreach {mux clock} $scan_leg_muxes {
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
        skew_plan_undo $buffer $pin $extracted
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
  hold_scan_legs 1
}
