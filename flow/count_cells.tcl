# Cells by unit, from a synthesis that keeps each unit of bte_top whole
# The flat synthesis of the flow loses the unit names of its gates, so this
# run maps the same RTL with the same settings but stops flattening at the
# modules that bte_top instantiates.
yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32}
set libraries {}
foreach flavour $::env(ASAP7_USE_VT) {
  lappend libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*]]
}
foreach macro $macros {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
set liberty_args {}
foreach library $libraries {
  read_liberty -overwrite -setattr liberty_cell -lib $library
  lappend liberty_args -liberty $library
}
set dont_use_args {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

# RTL
set options {}
foreach macro $macros {
  lappend options --blackboxed-module $macro
}
foreach folder $::env(RTL_INCLUDES) {
  lappend options -I $folder
}
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy --top bte_top {*}$options {*}$::env(RTL_FILES)
hierarchy -check -top bte_top

# Units
set units {}
foreach module [split [string trim [tee -q -s result.string select -list-mod bte_top/c:* %M =A:liberty_cell %d]] \n] {
  if {$module ne "" && $module ne "bte_top"} {
    lappend units $module
  }
}
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 =$unit
}

# Mapping, as in the flow
synth -top bte_top -flatten -noabc
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
set constraints [file rootname $::env(OUT)].constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_[string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]"
puts $file "set_load 3.898"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args -constr $constraints -D 1000
opt_clean -purge
tee -q -o [file rootname $::env(OUT)].stat stat {*}$liberty_args -top bte_top

# Table
# The slang front end gives each instance a module of its own, named
# MODULE$PATH, so instances are gathered under their RTL module.
proc cells_in {module} {
  return [llength [split [string trim [tee -q -s result.string select -list =$module/c:*]] \n]]
}
set glue [cells_in bte_top]
set table {}
foreach unit $units {
  set count [llength [split [string trim [tee -q -s result.string select -list =bte_top/t:$unit]] \n]]
  set glue [expr {$glue - $count}]
  set name [lindex [split $unit $] 0]
  dict incr table $name,instances $count
  dict incr table $name,cells [expr {$count * [cells_in $unit]}]
}
set rows [list [list "bte_top (own cells)" 1 $glue]]
set total $glue
foreach key [dict keys $table *,cells] {
  set name [lindex [split $key ,] 0]
  lappend rows [list $name [dict get $table $name,instances] [dict get $table $key]]
  incr total [dict get $table $key]
}
set file [open $::env(OUT) w]
puts $file [format "%-24s %9s %9s" unit instances cells]
foreach row [lsort -integer -decreasing -index 2 $rows] {
  puts $file [format "%-24s %9d %9d" {*}$row]
}
puts $file [format "%-24s %9s %9d" total "" $total]
close $file
