# Synthesis by the flow's own script, mapped by the project's ABC script
# The flow's speed script maps with &nf, whose delays ignore load, and left
# every unit about 160 ps short at placement. Its area script maps with map,
# which meets the cycle but gives more cells than the specification allows.
# Ours balances the logic as the speed script does and then maps with map.
proc abc {args} {
  set index [lsearch -exact $args -script]
  if {$index < 0 || ![info exists ::env(SYNTH_ABC_SCRIPT)]} {
    error "abc called without a script to replace"
  }
  lset args [expr {$index + 1}] $::env(SYNTH_ABC_SCRIPT)
  yosys abc {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
