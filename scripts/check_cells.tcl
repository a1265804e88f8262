# Hold-buffer and SLVT shares of the placed standard cells
# Usage: STAGE_INPUT=placed.odb openroad -no_init -exit scripts/check_cells.tcl

if {![info exists ::env(STAGE_INPUT)] || ![file isfile $::env(STAGE_INPUT)]} {
  error "no database to check: set STAGE_INPUT to an existing .odb"
}
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$::env(STAGE_INPUT) holds no block"
}
set dbu [$block getDbUnitsPerMicron]

set faults {}
proc fault {text} {
  global faults
  lappend faults $text
}

# Cell classes
# Taps, fill, decap and tie cells are left out by LEF class and by name,
# because ASAP7 gives fill and decap the same class (CORE SPACER). Endcaps
# and antenna cells would be left out too, though the kit has none.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL
  ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
proc physical_kind {master} {
  global physical_types
  set name [$master getName]
  foreach {pattern kind} {TAPCELL* tap FILLER* fill DECAP* decap TIEHI* tie TIELO* tie} {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  if {[$master getType] in $physical_types} {
    return "other physical"
  }
  return ""
}

# Hold buffers are the instances that repair_timing -hold inserts, which
# OpenROAD names hold1, hold2 and so on. Clock-tree cells are those named by
# clock_tree_synthesis and any other buffer or inverter on a clock net, such
# as the wire buffers of repair_clock_nets.
proc one_in_one_out {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
      default {return 0}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Count, with the LEF footprint as each cell's area
set cells 0
set area 0.0
set unplaced 0
set excluded {}
set hold_cells 0
set hold_area 0.0
set hold_masters {}
set clock_cells 0
set clock_area 0.0
set flavours {L 0 R 0 SL 0 other 0}
set flavour_areas {L 0.0 R 0.0 SL 0.0 other 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} continue
  set kind [physical_kind $master]
  if {$kind ne ""} {
    dict incr excluded $kind
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set name [$inst getName]
  set master_name [$master getName]
  set cell_area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  incr cells
  set area [expr {$area + $cell_area}]

  if {[regexp {^hold\d+$} $name]} {
    if {![one_in_one_out $master]} {
      fault "$name is named as a hold buffer but is a $master_name"
    }
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
    dict incr hold_masters $master_name
  } elseif {[regexp {^(clkbuf_|clkload|delaybuf_)} $name] || ([one_in_one_out $master] && [drives_clock $inst])} {
    incr clock_cells
    set clock_area [expr {$clock_area + $cell_area}]
  }

  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> flavour]} {
    set flavour other
  }
  dict incr flavours $flavour
  dict set flavour_areas $flavour [expr {[dict get $flavour_areas $flavour] + $cell_area}]
}

set left_out {}
dict for {kind count} $excluded {
  lappend left_out "$count $kind"
}
puts [format "Cells: %d placed standard cells, %.1f um2 (left out: %s)" $cells $area \
  [expr {[llength $left_out] ? [join $left_out ", "] : "none"}]]
if {$unplaced} {
  fault "$unplaced standard cells are not placed"
}
if {$cells == 0} {
  foreach item $faults {
    puts "Cells fault: $item"
  }
  error "no placed standard cells in $::env(STAGE_INPUT)"
}
if {[dict get $flavours other]} {
  fault "[dict get $flavours other] cells have no ASAP7 threshold flavour in their name"
}

# Hold buffers
# At most 8% of the standard-cell area.
set hold_share [expr {100.0 * $hold_area / $area}]
set masters {}
dict for {master count} $hold_masters {
  lappend masters "$count $master"
}
puts [format "Hold buffers: %d cells, %.1f um2, %.2f%% of the standard-cell area (limit 8%%)%s" \
  $hold_cells $hold_area $hold_share [expr {[llength $masters] ? ": [join $masters {, }]" : ""}]]
if {$hold_share > 8.0} {
  fault [format "hold buffers take %.2f%% of the standard-cell area, over 8%%" $hold_share]
}
puts [format "Clock-tree cells: %d cells, %.1f um2, %.2f%% of the standard-cell area (not hold buffers)" \
  $clock_cells $clock_area [expr {100.0 * $clock_area / $area}]]

# Threshold flavours
# SLVT at most 35% of the cells, by count.
set slvt_share [expr {100.0 * [dict get $flavours SL] / $cells}]
puts [format "Flavours: LVT %d, RVT %d, SLVT %d cells; SLVT %.2f%% of the cells (limit 35%%), %.2f%% of the area" \
  [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] $slvt_share \
  [expr {100.0 * [dict get $flavour_areas SL] / $area}]]
if {$slvt_share > 35.0} {
  fault [format "SLVT is %.2f%% of the cells, over 35%%" $slvt_share]
}

foreach item $faults {
  puts "Cells fault: $item"
}
if {[llength $faults]} {
  error "[llength $faults] cell faults"
}
puts "Cells: limits met"
