# Bad inputs for scripts/check_cells.tcl, written as copies of a placed database
# into CASES_DIR:
#   slvt_heavy.odb   RVT cells swapped for their SLVT twins until SLVT is 40%
#                    of the cells ("SLVT is ... over 35%")
#   hold_heavy.odb   BUFx16f buffers named hold<N> added until they are 9% of
#                    the cell area ("hold buffers take ... over 8%")
#   unplaced.odb     every standard cell unplaced ("no placed standard cells")
# tests/cases/checks/run.sh writes them and runs the check on each.
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set folder $::env(CASES_DIR)
file mkdir $folder

set cells {}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  lappend cells $inst
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# SLVT twins
set slvt [llength [lsearch -all -glob [lmap inst $cells {[$inst getMaster] getName}] *_ASAP7_75t_SL]]
set wanted [expr {int(0.40 * [llength $cells]) - $slvt}]
set swapped {}
foreach inst $cells {
  if {$wanted <= 0} break
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_R $name]} continue
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin eq "NULL"} continue
  lappend swapped [list $inst [$inst getMaster]]
  $inst swapMaster $twin
  incr wanted -1
}
puts "slvt_heavy: [llength $swapped] cells swapped to SLVT"
write_db $folder/slvt_heavy.odb
foreach pair $swapped {
  lassign $pair inst master
  $inst swapMaster $master
}

# Hold-named buffers
set buffer [$db findMaster BUFx16f_ASAP7_75t_R]
set buffer_area [expr {[$buffer getWidth] * double([$buffer getHeight]) / ($dbu * $dbu)}]
set count [expr {int(ceil(0.09 * $area / (0.91 * $buffer_area)))}]
set core [$block getCoreArea]
set added {}
for {set i 1} {$i <= $count} {incr i} {
  set inst [odb::dbInst_create $block $buffer hold9[format %05d $i]]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
  lappend added $inst
}
puts "hold_heavy: $count hold-named BUFx16f added"
write_db $folder/hold_heavy.odb
foreach inst $added {
  odb::dbInst_destroy $inst
}

# No placed cells
foreach inst $cells {
  $inst setPlacementStatus NONE
}
write_db $folder/unplaced.odb
