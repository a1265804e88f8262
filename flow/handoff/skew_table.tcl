# Skew plan of core_clk with the offsets that the clock check measured
# Arguments: plan, slow log, fast log, table

lassign $argv plan_file slow_log fast_log table
source $plan_file

foreach corner {slow fast} log [list $slow_log $fast_log] {
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp -line {^Clock check (PASS|FAIL)} $text -> verdict($corner)]} {
    error "$log holds no verdict of the clock check"
  }
  set rows 0
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+(\S+)\s+-?[\d.]+\s+([+-][\d.]+)\s+([+-][\d.]+)\s+[+-][\d.]+$} $line -> group pin offset planned]} {
      set measured($group,$pin,$corner) $offset
      incr rows
    }
  }
  if {!$rows} {
    error "$log holds no skew plan offsets"
  }
}

# Fields are quoted, since the reasons hold commas.
proc field {text} {
  return "\"[string map {\" \"\"} $text]\""
}

set channel [open $table w]
puts $channel "group,clock_pin,slow_plan_ps,slow_measured_ps,fast_plan_ps,fast_measured_ps,reason"
foreach group $skew_plan {
  set name [dict get $group name]
  set pins [lsort -unique [lmap key [array names measured $name,*,slow] {lindex [split $key ,] 1}]]
  if {![llength $pins]} {
    error "no measured offset for skew plan group $name"
  }
  foreach pin $pins {
    if {![info exists measured($name,$pin,fast)]} {
      error "$pin of skew plan group $name is measured at the slow corner only"
    }
    puts $channel [join [list $name $pin [dict get $group slow] $measured($name,$pin,slow) \
      [dict get $group fast] $measured($name,$pin,fast) [field [dict get $group reason]]] ,]
  }
}
close $channel
puts "Skew table: [llength $skew_plan] groups, clock check $verdict(slow) at the slow corner and $verdict(fast) at the fast corner"
