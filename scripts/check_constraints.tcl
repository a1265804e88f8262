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
