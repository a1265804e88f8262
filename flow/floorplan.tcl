# Outline, macros, rows, taps and pins of the strip
source flow/setup.tcl
read_flow_constraints

# Outline
# The outline was sized at RTL freeze from the frozen netlist: the cell area
# after scan (each DFFHQN counted as its SDFH) at 52%, plus every macro with
# its halo and pin channel, as a 5:1 strip. It stays fixed from then on, and
# the stage reports what the current netlist would have asked for. Die and
# core edges fall on whole sites (0.054 um) and rows (0.27 um), with the core
# 1.08 um inside the die.
set channel 5.4
set halo 1.08
set cell_area 0.0
set keepout_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set keepout_area [expr {$keepout_area + ($width + $channel + $halo) * ($height + $halo)}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set width [expr {[[[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] getWidth] / double($dbu)}]
  }
  set cell_area [expr {$cell_area + $width * $height}]
}
set core_width 434.160
set core_height 87.210
set die_width [expr {$core_width + 2.16}]
set die_height [expr {$core_height + 2.16}]
puts [format "Outline: die %.3f by %.3f um; %.0f um2 of cells after scan, %.1f%% of the core outside the macros' keepouts" \
  $die_width $die_height $cell_area [expr {100.0 * $cell_area / ($core_width * $core_height - $keepout_area)}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_length [expr {$core_right - $core_left}]

# Regions, west to east
set slices_left [expr {$core_left + 0.21 * $core_length}]
set pointing_left [expr {$core_right - 0.07 * $core_length}]

# Macros by kind
# Flat synthesis keeps the instance path in the name, so the slice index is
# read from g_slice[N] whether or not the brackets are escaped.
set segment_stores {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {g_slice\\?\[(\d+)\\?\]} $name -> slice]} {
    dict set segment_stores $slice $inst
  } elseif {$master eq "fakeregfile_64x64"} {
    set candidate_sram $inst
  } elseif {$master eq "fakeram7_128x64"} {
    set ephemeris_sram $inst
  } elseif {$master eq "fakeram7_256x32"} {
    set pilot_sram $inst
  } else {
    error "macro $name ($master) has no place in the floorplan"
  }
}
set slices [dict size $segment_stores]
if {$slices != [llength [lsort -integer -unique [dict keys $segment_stores]]] || [lindex [lsort -integer [dict keys $segment_stores]] end] != $slices - 1} {
  error "segment-store macros are not numbered 0 to [expr {$slices - 1}]"
}
set slice_width [expr {($pointing_left - $slices_left) / $slices}]
puts "Regions: configuration from $core_left, $slices slices of $slice_width um from $slices_left, pointing from $pointing_left"

# Macro placement
# Every macro is in orientation N with its top against the north core edge
# and its pin edge (M4, west) facing its own logic across a pin channel.
# Origins sit on 0.432 um in x (sites and M5 tracks) and 0.048 um in y, so
# the macro pins line up with the M4 tracks.
set keepouts {}
proc place_against_north {inst left} {
  global block dbu core_top channel halo keepouts
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {floor($left / 0.432) * 0.432}]
  set y [expr {floor(($core_top - $height) / 0.048) * 0.048}]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  lappend keepouts [list [expr {$x - $channel}] [expr {$y - $halo}] [expr {$x + $width + $halo}] $core_top]
  puts [format "Macro %-50s %-18s at (%.3f, %.3f)" [$inst getName] [$master getName] $x $y]
  return [expr {$x + $width}]
}

# Segment store of slice N at the east end of slice N, pins facing the slice
dict for {slice inst} $segment_stores {
  set slice_right [expr {$slices_left + ($slice + 1) * $slice_width}]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  place_against_north $inst [expr {$slice_right - $halo - $width}]
}

# Configuration region: ephemeris by the AHB end, then the demodulator pins
# above the ranker, then candidate state facing the ranker and the pilot
# replica by the slices
set ephemeris_right [place_against_north $ephemeris_sram [expr {$core_left + $channel}]]
set pilot_width [expr {[[$pilot_sram getMaster] getWidth] / double($dbu)}]
set pilot_left [expr {$slices_left - $halo - $pilot_width}]
place_against_north $pilot_sram $pilot_left
set candidate_width [expr {[[$candidate_sram getMaster] getWidth] / double($dbu)}]
set candidate_left [expr {$pilot_left - $channel - $halo - $candidate_width}]
place_against_north $candidate_sram $candidate_left

# Rows and keep-outs
# Rows are cut around each macro, its halo and its pin channel, so the row
# area is what utilisation counts against. A hard blockage over the same box
# keeps the global placer out as well.
foreach keepout $keepouts {
  lassign $keepout left bottom right top
  odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_bottom [expr {[$box yMin] / double($dbu)}]
  set row_top [expr {[$box yMax] / double($dbu)}]
  set cuts {}
  foreach keepout $keepouts {
    lassign $keepout left bottom right top
    if {$bottom < $row_top && $top > $row_bottom} {
      lappend cuts [list $left $right]
    }
  }
  if {![llength $cuts]} continue

  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set start [$box xMin]
  set segments {}
  foreach cut [lsort -real -index 0 $cuts] {
    lassign $cut left right
    set cut_left [expr {round($left * $dbu)}]
    set cut_right [expr {round($right * $dbu)}]
    if {$cut_left > $start} {
      lappend segments $start $cut_left
    }
    set start [expr {max($start, $cut_right)}]
  }
  lappend segments $start [$box xMax]
  odb::dbRow_destroy $row
  set index 0
  foreach {left right} $segments {
    set first [expr {$left + ($site_width - ($left - [$core xMin]) % $site_width) % $site_width}]
    set sites [expr {($right - $first) / $site_width}]
    if {$sites < 20} continue
    odb::dbRow_create $block ${name}_$index $site $first [$box yMin] $orient HORIZONTAL $sites $site_width
    incr index
  }
}

# Taps and end caps
# The rows are already cut, so tapcell gets no halo of its own.
set tap TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $flavours 0]]
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap -halo_width_x 0 -halo_width_y 0

# Pins by edge
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}
set middle [expr {($slices_left + $pointing_left) / 2}]
set_io_pin_constraint -region left:* -pin_names [port_names {hclk ahb_*}]
set_io_pin_constraint -region right:* -pin_names [port_names {steer_*}]
set_io_pin_constraint -region bottom:[expr {$middle - 25}]-[expr {$middle + 25}] \
  -pin_names [port_names {core_clk core_rst_n beam_*}]
set_io_pin_constraint -region top:[expr {$ephemeris_right + 2}]-[expr {$candidate_left - $channel - 2}] \
  -pin_names [port_names {demod_* scan_*}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# Tie cells, one per load
set tie_flavour [string map {VT ""} [lindex $flavours 0]]
foreach {cell pin} [list TIELOx1_ASAP7_75t_$tie_flavour L TIEHIx1_ASAP7_75t_$tie_flavour H] {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

write_db $::env(STAGE_OUTPUT)
