# Read-back of a hand-off netlist with the kit
# Usage: NETLIST=bte_top.v SUPPLIES=0|1 openroad -no_init -exit scripts/check_handoff_netlist.tcl

proc fail {text} {
  puts "Netlist check FAIL: $text"
  exit 1
}

if {![info exists ::env(NETLIST)] || ![file isfile $::env(NETLIST)]} {
  fail "set NETLIST to an existing file"
}
if {![info exists ::env(SUPPLIES)] || $::env(SUPPLIES) ni {0 1}} {
  fail "set SUPPLIES to 0 or 1"
}
set netlist [file tail $::env(NETLIST)]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32} {
  read_lef $platform/lef/$master.lef
}
read_verilog $::env(NETLIST)
if {[catch {link_design bte_top} message]} {
  fail "$netlist does not link: $message"
}
set block [ord::get_db_block]

# Every signal input driven
set floating 0
set first ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
    if {[$iterm getNet] eq "NULL"} {
      incr floating
      if {$first eq ""} {
        set first "[$inst getName]/[$mterm getName]"
      }
    }
  }
}
if {$floating} {
  fail "$floating cell inputs are unconnected in $netlist, first $first"
}

# Supply ports and connections
set supply_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {VDD VSS}} {
    lappend supply_ports [$bterm getName]
  }
}
if {$::env(SUPPLIES)} {
  if {[llength $supply_ports] != 2} {
    fail "$netlist has supply ports {$supply_ports}, not VDD and VSS"
  }
  set bare 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $type]} {
        incr bare
      }
    }
  }
  if {$bare} {
    fail "$bare supply pins of cells are not on VDD or VSS in $netlist"
  }
} elseif {[llength $supply_ports]} {
  fail "$netlist has supply ports {$supply_ports}"
}

puts "Netlist check PASS: $netlist links with [llength [$block getInsts]] instances and [llength [$block getBTerms]] ports, no cell input left open"
