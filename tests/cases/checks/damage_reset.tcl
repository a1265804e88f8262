# Bad input for the reset paths of scripts/check_constraints.tcl, written as
# a copy of a placed database into CASES_DIR:
#   reset_logic.odb   one input of the gate ahead of steer_reset_age[0]'s D pin
#                     moved to the steering reset synchroniser's output, as
#                     the counter had it before the mend ("steer_rst_n
#                     reaches ... (logic)")
#   reset_cases.txt   the endpoint that the failure gives
# tests/cases/checks/run.sh writes them and runs the check on the copy.
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set folder $::env(CASES_DIR)
file mkdir $folder

proc db_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc find_instances {block pattern master_pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [db_name $inst]] && [string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no $master_pattern instance matches $pattern"
  }
  return $found
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

# Synchroniser output, from the stage that is not the first
set stages [find_instances $block {u_steer_port.u_reset_sync_steer.*} DFFASRHQN*]
set stage ""
foreach inst $stages {
  if {![string match *.stage_first* [db_name $inst]]} {
    set stage $inst
  }
}
if {[llength $stages] != 2 || $stage eq ""} {
  error "u_steer_port.u_reset_sync_steer has [llength $stages] clear flops, not a first and a second stage"
}
set output [[$stage findITerm QN] getNet]

# First gate back from the counter bit, past buffers and inverters
set counter [lindex [find_instances $block {u_steer_port.steer_reset_age\[0\]*} *DF*] 0]
set gate [driver [[$counter findITerm D] getNet]]
while {[regexp {^(BUF|INV|HB)} [[$gate getMaster] getName]]} {
  set gate [driver [[$gate findITerm A] getNet]]
}
if {[string match *DF* [[$gate getMaster] getName]]} {
  error "[db_name $counter] takes its D from a register, not from a gate"
}

foreach iterm [$gate getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $output
    break
  }
}
puts "reset_logic: [db_name $gate] ([[$gate getMaster] getName]) takes [$output getName] from [db_name $stage]"
write_db $folder/reset_logic.odb

set names [open $folder/reset_cases.txt w]
puts $names "reset_endpoint [db_name $counter]/D"
close $names
