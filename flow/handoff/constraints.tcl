# Stand-alone SDC of one mode, with every port budget resolved on the final
# layout and its parasitics

source flow/setup.tcl
set mode $::env(MODE)
set out $::env(HANDOFF)

foreach corner {slow fast} {
  read_spef -corner $corner $out/bte_top_$corner.spef
}

# The port budgets count from the mean register arrival, which the mode's
# constraints measure on the propagated tree.
set ::clock_tree_built 1
read_mode constraints/bte_$mode.sdc
set sdc $out/bte_$mode.sdc
write_sdc -no_timestamp $sdc

# Commands, with their continued lines joined
proc read_commands {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set commands {}
  set command ""
  foreach line [split $text "\n"] {
    if {[string index $line end] eq "\\"} {
      append command [string range $line 0 end-1] " "
      continue
    }
    append command $line
    lappend commands $command
    set command ""
  }
  return $commands
}

# Names in braces (a register may be called q$_DFF_P_) are no variables.
set commands [read_commands $sdc]
foreach command $commands {
  set bare [regsub -all {\{[^{}]*\}} $command {}]
  if {[regexp {^\s*source\M} $command] || [string first "\$" $bare] >= 0} {
    error "$sdc is not self-contained: $command"
  }
}

# Constraints of the timing model
# A driving cell on a clock port would add its delay to every arc of the
# model. The model sets its own input and output delays, and OpenSTA can
# crash after it replaces a delay that has a reference pin, so the port
# delays go without theirs.
if {$mode eq "func"} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set channel [open $::env(HANDOFF_WORK)/bte_func_model.sdc w]
  foreach command $commands {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^{}]+)\}\]$} $command -> port] && $port in $clock_ports} {
      continue
    }
    if {[regexp {^set_(input|output)_delay } $command]} {
      regsub { -reference_pin \[get_pins \{[^{}]+\}\]} $command {} command
    }
    puts $channel $command
  }
  close $channel
}
