# Picture of a placed or routed database for the README, drawn from the
# instances themselves: macros grey, flip-flops blue, clock-tree cells red,
# hold buffers purple, other buffers green, other cells tan.
# Usage: STAGE_INPUT=X.odb PICTURE=out.ppm openroad -exit scripts/layout_picture.tcl

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set width 1600
set scale [expr {double($width) / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale))}]

# Background and die
set white [binary format c3 {-1 -1 -1}]
set row [string repeat $white $width]
for {set y 0} {$y < $height} {incr y} {
  set image($y) $row
}
proc fill {x0 y0 x1 y1 colour} {
  global image width height
  set pixel [binary format c3 $colour]
  set x0 [expr {max(0, $x0)}]
  set x1 [expr {min($width - 1, max($x0, $x1))}]
  for {set y [expr {max(0, $y0)}]} {$y <= min($height - 1, $y1)} {incr y} {
    set image($y) [string replace $image($y) [expr {3 * $x0}] [expr {3 * $x1 + 2}] [string repeat $pixel [expr {$x1 - $x0 + 1}]]]
  }
}

# Cells, then macros on top
foreach pass {cells macros} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set is_macro [$master isBlock]
    if {($pass eq "macros") != $is_macro} continue
    set name [$master getName]
    if {$is_macro} {
      set colour {96 96 96}
    } elseif {[string match *DFF* $name] || [string match SDF* $name]} {
      set colour {48 88 200}
    } elseif {[regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
      set colour {-36 20 20}
    } elseif {[string match hold* [$inst getName]]} {
      set colour {-116 40 -86}
    } elseif {[string match BUF* $name]} {
      set colour {40 160 60}
    } elseif {[string match TAP* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
      continue
    } else {
      set colour {-56 -96 40}
    }
    set box [$inst getBBox]
    set x0 [expr {int(([$box xMin] - [$die xMin]) * $scale)}]
    set x1 [expr {int(([$box xMax] - [$die xMin]) * $scale)}]
    set y1 [expr {$height - 1 - int(([$box yMin] - [$die yMin]) * $scale)}]
    set y0 [expr {$height - 1 - int(([$box yMax] - [$die yMin]) * $scale)}]
    fill $x0 $y0 $x1 $y1 $colour
  }
}

set file [open $::env(PICTURE) wb]
puts -nonewline $file "P6\n$width $height\n255\n"
for {set y 0} {$y < $height} {incr y} {
  puts -nonewline $file $image($y)
}
close $file
