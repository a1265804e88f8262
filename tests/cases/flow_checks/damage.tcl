# Bad inputs for scripts/check_layout.tcl and scripts/check_floorplan.tcl,
# written as copies of a placed database:
#   illegal_macro.odb   the pilot macro moved half a track down and onto its
#                       neighbour (check_layout: off the grid, overlaps)
#   open_supply.odb     one cell's VDD pin taken off its net (check_layout:
#                       "is not on VDD")
#   wrong_side.odb      a macro turned to S and a beam pin moved to the north
#                       edge (check_floorplan: orientation, pin side)
#   STAGE_INPUT=build/bte/3_1_global_place.odb openroad -exit tests/cases/flow_checks/damage.tcl
#   STAGE_INPUT=build/bte/cases/illegal_macro.odb openroad -exit scripts/check_layout.tcl
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set folder [file dirname $::env(STAGE_INPUT)]/cases
file mkdir $folder

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set pilot $inst
  } elseif {[[$inst getMaster] isBlock]} {
    set other $inst
  }
}
lassign [$pilot getOrigin] x y
lassign [$other getOrigin] other_x other_y
$pilot setPlacementStatus PLACED
$pilot setLocation [expr {$other_x + 1000}] [expr {$y - 24}]
write_db $folder/illegal_macro.odb
$pilot setLocation $x $y
$pilot setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
write_db $folder/open_supply.odb
global_connect

$other setPlacementStatus PLACED
$other setOrient R180
set pin [lindex [[$block findBTerm beam_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set die [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 200000 [expr {[$die yMax] - $height}] [expr {200000 + $width}] [$die yMax]
write_db $folder/wrong_side.odb
