# One mode's constraints on the placed design
# Every name must match and check_setup must be clean, except for inputs,
# outputs and endpoints that this mode leaves untimed and the other mode times
# (the asynchronous resets, the clock pins of the other mode, scan_enable).
# The last mode checked compares its lists with the earlier one's.
source flow/setup.tcl
set mode $::env(MODE)
read_mode [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/bte_$mode.sdc"}]

check_setup -verbose -no_clock -no_input_delay -no_output_delay -unconstrained_endpoints -loops -generated_clocks \
  > $stages/reports/check_setup_$mode.txt

set found {}
set kind ""
foreach line [split [read [open $stages/reports/check_setup_$mode.txt]] \n] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*?)\.?$} $line -> kind]} continue
  if {[regexp {^\s+(\S.*)$} $line -> item] && $kind ne ""} {
    dict lappend found $kind [string trim $item]
  }
}
# Until the chains are stitched every SI pin is open, and an open pin has
# nothing to time.
set open_scan 0
set untimed [open $stages/reports/untimed_$mode.txt w]
set faults {}
dict for {kind items} $found {
  if {[regexp {set_input_delay|set_output_delay|unconstrained endpoint} $kind]} {
    foreach item $items {
      if {[string match */SI $item] && [get_nets -quiet -of_objects [sta::find_pin $item]] in {"" NULL}} {
        incr open_scan
        continue
      }
      puts $untimed "$kind: $item"
    }
  } else {
    lappend faults "$kind: [join [lrange $items 0 9] {, }]"
  }
}
close $untimed
puts "Constraints: $mode leaves [llength [split [string trim [read [open $stages/reports/untimed_$mode.txt]]] \n]] ports and endpoints untimed"
puts "Constraints: $open_scan scan inputs are open, so the chains are not stitched"

# Reset paths through the synchronisers
# OpenSTA stops at the clear-to-Q arcs unless told otherwise, so no report
# shows where an asynchronously asserted synchroniser output goes. Older
# releases named the switch sta_preset_clr_arcs_enabled, and that name now
# sets nothing, so the setting is read back.
if {$mode eq "func"} {
  set ::sta_preset_clear_arcs_enabled 1
  if {![sta::preset_clr_arcs_enabled]} {
    error "the clear-to-Q arcs cannot be enabled, so the reset paths are unchecked"
  }

  set registers {}
  foreach register [all_registers -edge_triggered -cells] {
    dict set registers [get_full_name $register] 1
  }
  set clear_pins {}
  foreach pin [all_registers -edge_triggered -async_pins] {
    dict set clear_pins [get_full_name $pin] 1
  }

  # With -unconstrained, OpenSTA returns unconstrained paths only when it
  # finds no constrained one, and the max_delay from the reset ports to the
  # stages always gives some, so the unconstrained group is asked for on its
  # own. A group at group_path_count_max is never pruned. One path per
  # endpoint is enough, because a D pin reached through buffers and
  # inverters alone has no other way in. Each query frees the path ends of
  # the one before, so each list is read before the next query.
  set reset_lines {}
  set reset_counts {}
  set reset_faults 0
  foreach port {core_rst_n steer_rst_n} {
    if {![llength [get_ports -quiet $port]]} {
      error "no port $port, so its reset paths are unchecked"
    }
    set endpoints {}
    set crossed 0
    foreach options {{} {-unconstrained -path_group unconstrained}} {
      set ends [find_timing_paths -from [get_ports $port] -group_path_count $sta::group_path_count_max {*}$options]
      foreach end $ends {
        set endpoint [get_full_name [$end pin]]
        set pins [lmap point [get_property $end points] {get_property $point pin}]
        if {[llength $pins] % 2 || [get_full_name [lindex $pins 0]] ne $port
            || [get_full_name [lindex $pins end]] ne $endpoint} {
          error "cannot read the path from $port to $endpoint"
        }

        # Cells after the last register that the path crosses by its clear
        set synchroniser ""
        set cells {}
        set logic 0
        foreach {input output} [lrange $pins 1 end-1] {
          set instance [get_cells -of_objects $input]
          set name [get_full_name $instance]
          if {[get_full_name [get_cells -of_objects $output]] ne $name} {
            error "cannot read the path from $port to $endpoint at [get_full_name $input]"
          }
          if {[dict exists $registers $name]} {
            set synchroniser $name
            set cells {}
            set logic 0
            continue
          }
          set master [get_lib_cells -of_objects $instance]
          lappend cells $name:[get_property $master name]
          if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
            set logic 1
          }
        }

        # Kinds: clear (a synchroniser's own clear pin), data (a register D
        # pin behind buffers and inverters), and the faults logic, pin (not
        # a register D pin) and direct (no synchroniser on the way)
        set pin [$end pin]
        if {$synchroniser eq ""} {
          set kind [expr {[dict exists $clear_pins $endpoint] ? "clear" : "direct"}]
        } elseif {$logic} {
          set kind logic
        } elseif {![$pin is_top_level_port] && [dict exists $registers [get_full_name [get_cells -of_objects $pin]]]
                  && [get_property $pin lib_pin_name] eq "D"} {
          set kind data
        } else {
          set kind pin
        }
        if {$synchroniser ne ""} {
          incr crossed
        }
        # A faulty path to an endpoint outranks a clean one
        if {[dict exists $endpoints $endpoint] && $kind in {clear data}} continue
        dict set endpoints $endpoint [list $kind $synchroniser $cells]
      }
    }

    dict set reset_counts $port [dict size $endpoints]
    if {![dict size $endpoints]} {
      lappend faults "no timing path from $port, so its reset paths are unchecked"
    } elseif {!$crossed} {
      lappend faults "no path from $port passes a synchroniser's clear arc, so its reset paths are unchecked"
    }
    foreach endpoint [lsort [dict keys $endpoints]] {
      lassign [dict get $endpoints $endpoint] kind synchroniser cells
      set start [expr {$synchroniser eq "" ? "-" : $synchroniser}]
      lappend reset_lines [string trimright "$port $endpoint $kind $start [join $cells { }]"]
      if {$kind ni {clear data}} {
        incr reset_faults
        lappend faults "$port reaches $endpoint ($kind): [join [concat $synchroniser $cells] { }]"
      }
    }
  }

  set report [open $stages/reports/reset_paths_func.txt w]
  puts $report "# port endpoint kind synchroniser cells"
  puts $report [join $reset_lines \n]
  close $report
  puts "Constraints: with the clear arcs timed, core_rst_n reaches [dict get $reset_counts core_rst_n] endpoints\
    and steer_rst_n [dict get $reset_counts steer_rst_n], $reset_faults of them through logic or off a D pin"

  set ::sta_preset_clear_arcs_enabled 0
}

if {[info exists ::env(OTHER_MODE)]} {
  set other {}
  foreach line [split [read [open $stages/reports/untimed_$::env(OTHER_MODE).txt]] \n] {
    dict set other $line 1
  }
  foreach line [split [string trim [read [open $stages/reports/untimed_$mode.txt]]] \n] {
    if {$line ne "" && [dict exists $other $line]} {
      lappend faults "untimed in both modes: $line"
    }
  }
}

foreach fault [lrange $faults 0 19] {
  puts "Constraint fault: $fault"
}
if {[llength $faults]} {
  error "[llength $faults] constraint faults in $mode"
}
