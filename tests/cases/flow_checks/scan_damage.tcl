# Bad inputs for the scan chain part of scripts/check_floorplan.tcl, written
# as copies of the legally placed database:
#   chain_domain.odb        an hclk flop moved to the end of chain 0 (one
#                           chain in two clock domains)
#   chain_synchroniser.odb  a steer_clk synchroniser first stage moved to the
#                           end of chain 15
#   chain_lengths.odb       two flops of chain 1 moved to the end of chain 2
#                           (977 against 981)
#   chain_open.odb          one SI pin of chain 3 taken off its net
#   STAGE_INPUT=build/bte/3_4_detail_place.odb openroad -exit tests/cases/flow_checks/scan_damage.tcl
#   STAGE_INPUT=build/bte/cases/chain_domain.odb START_INPUT=build/bte/2_3_scan.odb openroad -exit scripts/check_floorplan.tcl
set folder [file dirname $::env(STAGE_INPUT)]/cases
file mkdir $folder

proc fresh {} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env(STAGE_INPUT)
  return $db
}

proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  error "[$net getName] drives no SI"
}

# Last flop of a chain, and the cell after it on the way to scan_out
proc chain_end {block index} {
  set net [[$block findBTerm scan_out\[$index\]] getNet]
  while 1 {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    set next [[$inst findITerm [expr {[string match SDFH* [[$inst getMaster] getName]] ? "QN" : "A"}]] getNet]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [list $inst $after]
    }
    set after $inst
    set net $next
  }
}

# Flop in the middle of a chain, found by walking back from scan_out
proc chain_flop {block index steps} {
  set flop [lindex [chain_end $block $index] 0]
  for {set step 0} {$step < $steps} {incr step} {
    foreach iterm [[[$flop findITerm SI] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set flop [$iterm getInst]
      }
    }
  }
  return $flop
}

proc move_to_end {block flop index} {
  set before [[$flop findITerm SI] getNet]
  set own [[$flop findITerm QN] getNet]
  [scan_load $own] connect $before
  lassign [chain_end $block $index] last after
  [$flop findITerm SI] connect [[$last findITerm QN] getNet]
  [$after findITerm A] connect $own
}

set db [fresh]
set block [[$db getChip] getBlock]
move_to_end $block [chain_flop $block 14 40] 0
odb::write_db $db $folder/chain_domain.odb

set db [fresh]
set block [[$db getChip] getBlock]
foreach inst [$block getInsts] {
  if {[string match *u_steer_port.u_sync_write_pointer.stage_first* [$inst getName]]} {
    set first $inst
  }
}
move_to_end $block $first 15
odb::write_db $db $folder/chain_synchroniser.odb

set db [fresh]
set block [[$db getChip] getBlock]
move_to_end $block [chain_flop $block 1 300] 2
move_to_end $block [chain_flop $block 1 500] 2
odb::write_db $db $folder/chain_lengths.odb

set db [fresh]
set block [[$db getChip] getBlock]
[[chain_flop $block 3 400] findITerm SI] disconnect
odb::write_db $db $folder/chain_open.odb
