# Read-back of a hand-off SDC against the final netlist
# Usage: SDC=mode.sdc NETLIST=bte_top.v sta -no_init -exit scripts/check_handoff_sdc.tcl

proc fail {text} {
  puts "SDC check FAIL: $text"
  exit 1
}

foreach name {SDC NETLIST} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "set $name to an existing file"
  }
}
set sdc $::env(SDC)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7

# Slow libraries and the netlist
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

# Self-contained text
# Names in braces (a register may be called q$_DFF_P_) are no variables.
set channel [open $sdc]
set text [read $channel]
close $channel
foreach line [split $text "\n"] {
  set bare [regsub -all {\{[^{}]*\}} $line {}]
  if {[regexp {^\s*source\M} $line] || [string first "\$" $bare] >= 0} {
    fail "$sdc is not self-contained: $line"
  }
}
if {![regexp -line {^create_clock } $text]} {
  fail "$sdc creates no clock"
}

# Every object matched
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$status} {
  fail "$sdc does not read: $message"
}
set unmatched [regexp -all -line -nocase -inline {^\[?warning.*(?:not found|no valid objects).*$} $log]
if {[llength $unmatched]} {
  fail "[llength $unmatched] unmatched objects in $sdc, first: [lindex $unmatched 0]"
}
set clocks [llength [all_clocks]]
puts "SDC check PASS: $sdc reads against [file tail $::env(NETLIST)] with $clocks clocks and every object matched"
