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

# The incremental routing can stop with DRT-1231 on a pin of a net that the
# round did not touch, and rerouting those pins' nets only moved the stop to
# another such pin (route-9). The session then runs once more with every wire
# removed, so that the whole block is routed again on the kept guides.
# ECO_ACCESS_PINS can name pins whose nets are rerouted from the start.
set access $stages/5_3_eco_access.pins
set file [open $access w]
if {[info exists ::env(ECO_ACCESS_PINS)]} {
  set pins [open $::env(ECO_ACCESS_PINS)]
  puts -nonewline $file [string trim [read $pins]]
  close $pins
}
close $file
set arguments [list STAGE_INPUT=$shifted STAGE_OUTPUT=$::env(STAGE_OUTPUT) SPEF=$spef CHANGED=$changed \
  ACCESS_PINS=$access]
if {[catch {session 5_3_eco_func flow/eco_func.tcl {*}$arguments ECO_ROUTE_ALL=0} result]} {
  set log [open $stages/logs/5_3_eco_func.log]
  set stopped [regexp {DRT-1231\] Pin (\S+) does not have access point} [read $log] -> pin]
  close $log
  if {!$stopped} {
    error "ECO routing failed: $result"
  }
  puts "ECO routing: DRT-1231 on $pin, so the session runs again with every wire routed again"
  file copy -force $stages/logs/5_3_eco_func.log $stages/logs/5_3_eco_func_incremental.log
  session 5_3_eco_func flow/eco_func.tcl {*}$arguments ECO_ROUTE_ALL=1
}
file delete $spef $shifted
