# Read-back of a hand-off SPEF: every net of the final netlist annotated
# Usage: SPEF=bte_top.spef NETLIST=bte_top.v sta -no_init -exit scripts/check_handoff_spef.tcl

proc fail {text} {
  puts "SPEF check FAIL: $text"
  exit 1
}

foreach name {SPEF NETLIST} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "set $name to an existing file"
  }
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7

foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*]] {
  read_liberty $library
}
foreach master {fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_verilog $::env(NETLIST)
if {[catch {link_design bte_top} message]} {
  fail "netlist does not link: $message"
}
if {[catch {read_spef $::env(SPEF)} message]} {
  fail "$::env(SPEF) does not read: $message"
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
puts [join [regexp -all -inline -line {^Found .*$} $report] "\n"]
set counts [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers} $report]
if {[llength $counts] != 6} {
  fail "no annotation counts in the report"
}
if {[lindex $counts 4]} {
  fail "[lindex $counts 4] partially unannotated drivers in $::env(SPEF)"
}

# A driver without loads has no wire to annotate (clock-tree dummy loads,
# unused inputs), so only drivers with loads count.
set loadless 0
set bare {}
foreach line [split $report "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "unannotated driver $name is not in the netlist"
  }
  set loads 0
  if {$net ne "" && $net ne "NULL"} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
    if {![catch {get_property [get_ports -quiet [get_full_name $net]] direction} direction] && $direction eq "output"} {
      incr loads
    }
  }
  if {$loads} {
    lappend bare $name
  } else {
    incr loadless
  }
}
if {$loadless + [llength $bare] != [lindex $counts 1]} {
  fail "[lindex $counts 1] unannotated drivers reported, [expr {$loadless + [llength $bare]}] listed"
}
if {[llength $bare]} {
  fail "[llength $bare] driven nets unannotated in $::env(SPEF), first at [lindex $bare 0]"
}
puts "$loadless unannotated drivers have no loads"
puts "SPEF check PASS: every driver of [file tail $::env(NETLIST)] annotated by [file tail $::env(SPEF)]"
