# Macros legal and every supply pin on a connected grid
source flow/setup.tcl

set faults {}
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Macros
# Each macro is fixed inside the core, on the site grid in x and the M4 track
# grid in y (its pins are M4), overlaps no other macro and has no row under it.
proc overlap {a b} {
  set width [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
  set height [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0}]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name leaves the core"
  }
  if {($x - [$core xMin]) % $site_width || $y % round(0.048 * $dbu)} {
    lappend faults "macro $name at ($x, $y) is off the site or M4 track grid"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [$other getBBox]] > 0} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    if {[overlap $box [$row getBBox]] > 0} {
      lappend faults "macro $name lies over row [$row getName]"
      break
    }
  }
}
puts "Layout: [llength $macros] macros checked"

# Supply pins
# Every power and ground pin is on VDD or VSS, and each net's grid is in one
# piece. Cells are not legal yet, so their rail contact is judged after
# detailed placement.
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      incr open
      if {$open <= 10} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
    }
  }
}
if {$open > 10} {
  lappend faults "and [expr {$open - 10}] more supply pins off their nets"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "$net grid: $message"
  }
}

foreach fault $faults {
  puts "Layout fault: $fault"
}
if {[llength $faults]} {
  error "[llength $faults] layout faults"
}
puts "Layout: macros legal, supplies connected"
