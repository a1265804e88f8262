# Timing model of the block in functional mode at one corner

set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set out $::env(HANDOFF)
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# Libraries of this corner alone
# With both corners loaded, write_timing_model gives the fast view slow
# delays, so each corner has a session of its own.
define_corners $corner
set process [dict get {slow SS fast FF} $corner]
foreach flavour $::env(ASAP7_USE_VT) {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set library [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_2*]] 0]
    read_liberty -corner $corner $library
  }
}
foreach master {fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32} {
  read_liberty -corner $corner $platform/lib/NLDM/$master.lib
}
read_db $::env(FINAL)
read_spef -corner $corner $out/bte_top_$corner.spef

# Constraints
utl::teeStringBegin
read_sdc $::env(HANDOFF_WORK)/bte_func_model.sdc
set log [utl::teeStringEnd]
if {[regexp -line {^\[WARNING STA-\d+\].*(not found|no valid objects).*$} $log unmatched]} {
  error "bte_func_model.sdc matches nothing: $unmatched"
}

write_timing_model -library_name bte_top_$corner -cell_name bte_top $out/bte_top_$corner.lib

# Port slacks of the full block, which the model must reproduce
# write_timing_model leaves the derates out, so the model is nominal and the
# top level applies its own. The block is measured without them as well.
unset_timing_derate
set ports_file [open $::env(HANDOFF_WORK)/bte_top_${corner}_ports.txt w]
foreach port $::env(MODEL_INPUTS) {
  foreach {check side} {setup max hold min} {
    set path [find_timing_paths -from [get_ports $port] -path_delay $side]
    puts $ports_file [format "%s %s %.2f" $port $check [get_property $path slack]]
  }
}
foreach port $::env(MODEL_OUTPUTS) {
  foreach {check side} {max max min min} {
    set path [find_timing_paths -to [get_ports $port] -path_delay $side]
    puts $ports_file [format "%s %s %.2f" $port $check [get_property $path slack]]
  }
}
close $ports_file
