# Read-back of the hand-off abstract with the kit
# Usage: LEF=bte_top.lef NETLIST=bte_top.v openroad -no_init -exit scripts/check_handoff_lef.tcl

proc fail {text} {
  puts "LEF check FAIL: $text"
  exit 1
}

foreach name {LEF NETLIST} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "set $name to an existing file"
  }
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7

# Kit, then the abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32} {
  read_lef $platform/lef/$master.lef
}
if {[catch {read_lef $::env(LEF)} message]} {
  fail "$::env(LEF) does not read: $message"
}
set db [ord::get_db]
set master [$db findMaster bte_top]
if {$master eq "NULL"} {
  fail "$::env(LEF) holds no bte_top"
}
if {![$master isBlock]} {
  fail "bte_top is not a block in $::env(LEF)"
}
set width [$master getWidth]
set height [$master getHeight]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Ports of the netlist, linked to the kit
read_verilog $::env(NETLIST)
if {[catch {link_design bte_top} message]} {
  fail "[file tail $::env(NETLIST)] does not link: $message"
}
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set ports [$bterm getName] [$bterm getIoType]
  }
}

# Signal pins on the edges, supply pins on M9
set edges {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {![llength $boxes]} {
    fail "pin $name has no shape"
  }
  if {$type in {POWER GROUND}} {
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne "M9"} {
        fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
      }
    }
    dict set supplies $type $name
    continue
  }
  if {![dict exists $ports $name]} {
    fail "pin $name of the abstract is no port of the netlist"
  }
  if {[$mterm getIoType] ne [dict get $ports $name]} {
    fail "pin $name is [$mterm getIoType] in the abstract and [dict get $ports $name] in the netlist"
  }
  dict unset ports $name
  set box [lindex $boxes 0]
  set edge [expr {[$box xMin] == 0 ? "left" : [$box xMax] == $width ? "right" : \
    [$box yMin] == 0 ? "bottom" : [$box yMax] == $height ? "top" : ""}]
  if {$edge eq ""} {
    fail "pin $name is on no edge of the block"
  }
  dict incr edges "$edge [[$box getTechLayer] getName]"
}
if {[dict size $ports]} {
  fail "[dict size $ports] ports of the netlist have no pin in the abstract, first [lindex [dict keys $ports] 0]"
}
foreach type {POWER GROUND} {
  if {![dict exists $supplies $type]} {
    fail "the abstract has no $type pin"
  }
}

# Blockages closing M1 to M7 over the whole block
set closed {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    dict set closed [$layer getName] 1
  }
  if {[$layer getName] eq "M9"} {
    fail "the abstract blocks M9, where its supply pins are"
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $closed $layer]} {
    fail "$layer is not blocked over the whole block"
  }
}

puts [format "Abstract %.3f x %.3f um, pins by edge and layer:" \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
dict for {place count} $edges {
  puts "  $place: $count"
}
puts "LEF check PASS: every port of [file tail $::env(NETLIST)] has an edge pin, supplies on M9, M1 to M7 blocked"
