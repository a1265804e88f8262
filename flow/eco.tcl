# ECO on the routed database: one round on extracted wires
# Hold in shift, then the skew-plan trim, slew, setup and hold in func, each
# in a session of its own on one extraction, and one incremental routing of
# every net that either of them changed. Extraction, the shift repair and
# the func repair with the routing run in that order.
set stages $::env(BUILD)/bte
set spef $stages/5_3_eco_input.spef
set shifted $stages/5_3_eco_shift.odb
set changed $stages/5_3_eco_shift.cells

proc session {name script args} {
  exec env {*}$args openroad -no_init -exit -threads $::env(THREADS) \
    -log $::stages/logs/$name.log $script >@ stdout 2>@ stderr
}

session 5_3_extract flow/extract.tcl STAGE_INPUT=$::env(STAGE_INPUT) SPEF_OUTPUT=$spef
session 5_3_eco_shift flow/eco_shift.tcl STAGE_INPUT=$::env(STAGE_INPUT) STAGE_OUTPUT=$shifted \
  SPEF=$spef CHANGED=$changed

# The router can stop with DRT-1231 on a pin that the round did not touch.
# The session is then run again with the wires of those pins' nets removed
# too, up to three times. ECO_ACCESS_PINS can name such pins from the start.
set access $stages/5_3_eco_access.pins
set pins {}
if {[info exists ::env(ECO_ACCESS_PINS)]} {
  set file [open $::env(ECO_ACCESS_PINS)]
  set pins [split [string trim [read $file]] \n]
  close $file
}
for {set attempt 1} {1} {incr attempt} {
  set file [open $access w]
  puts -nonewline $file [join $pins \n]
  close $file
  if {![catch {session 5_3_eco_func flow/eco_func.tcl STAGE_INPUT=$shifted STAGE_OUTPUT=$::env(STAGE_OUTPUT) \
        SPEF=$spef CHANGED=$changed ACCESS_PINS=$access} result]} {
    break
  }
  set log [open $stages/logs/5_3_eco_func.log]
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
  close $log
  set new {}
  foreach {match pin} $found {
    if {$pin ni $pins && $pin ni $new} {
      lappend new $pin
    }
  }
  if {$attempt == 3 || ![llength $new]} {
    error "ECO routing failed: $result"
  }
  puts "ECO routing: DRT-1231 on [join $new {, }], so the session runs again with their nets rerouted"
  file copy -force $stages/logs/5_3_eco_func.log $stages/logs/5_3_eco_func_$attempt.log
  lappend pins {*}$new
}
file delete $spef $shifted
