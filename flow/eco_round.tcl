# One ECO round on a routed database: repairs on extracted parasitics, the
# changed nets routed again incrementally

# Extracted wires at both corners, from a session of its own (flow/extract.tcl)
proc eco_read_parasitics {spef} {
  eco_rename_nets
  set ::env(SPEF_OUTPUT) $spef
  exec openroad -no_init -exit -threads $::env(THREADS) -log [file rootname $spef].log flow/extract.tcl
  eco_read_spef $spef
}

# Nets named after an instance, renamed as flow/extract.tcl does
proc eco_rename_nets {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }
}

proc eco_read_spef {spef} {
  if {![file exists $spef]} {
    error "extraction wrote no $spef"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# Runs the repair script, then legalises and routes what it changed. A round
# that changes no cell leaves the routing as it is.
# Only new and resized cells move: the others are locked while the
# placement is made legal, and released after it.
proc eco_legalise {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $before $inst_name]
        && [lindex [dict get $before $inst_name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Cells named in changed (a file of names, from a session before this one)
# count as changed too, and their nets are routed again with the rest.
proc eco_round {name repairs {changed ""}} {
  set block [ord::get_db_block]
  set before [eco_cells]
  set earlier {}
  if {$changed ne ""} {
    set file [open $changed]
    foreach inst_name [split [string trim [read $file]] "\n"] {
      dict set earlier $inst_name 1
    }
    close $file
  }
  global_route -start_incremental
  uplevel #0 $repairs
  eco_legalise $before

  # Wires of every net on a new, resized or moved cell go, and are routed
  # again
  set after [eco_cells]
  set touched {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $before $inst_name] && [dict get $before $inst_name] eq [dict get $after $inst_name]
        && ![dict exists $earlier $inst_name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  set removed 0
  foreach inst_name [dict keys $before] {
    if {![dict exists $after $inst_name]} {
      incr removed
    }
  }
  # Nets of the neighbours of every new or moved cell go as well. A new cell
  # can cover the access point of a pin beside it, and the router then stops
  # with DRT-1231 on a net that was not touched.
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {2 * $dbu}]
  set moved {}
  dict for {inst_name place} $after {
    if {![dict exists $before $inst_name] || [dict get $before $inst_name] ne $place
        || [dict exists $earlier $inst_name]} {
      lappend moved [[$block findInst $inst_name] getBBox]
    }
  }
  set neighbours 0
  if {[llength $moved]} {
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      foreach near $moved {
        if {[$box xMax] >= [$near xMin] - $reach && [$box xMin] <= [$near xMax] + $reach
            && [$box yMax] >= [$near yMin] && [$box yMin] <= [$near yMax]} {
          incr neighbours
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
              dict set touched [$net getName] $net
            }
          }
          break
        }
      }
    }
  }
  # Pins that stopped the router in an earlier attempt
  if {[info exists ::env(ACCESS_PINS)] && [file exists $::env(ACCESS_PINS)]} {
    set file [open $::env(ACCESS_PINS)]
    foreach pin_name [split [string trim [read $file]] \n] {
      if {$pin_name eq ""} continue
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "ECO $name: no cell for pin $pin_name"
      }
      set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
      dict set touched [$net getName] $net
    }
    close $file
  }
  puts "ECO $name: [dict size $touched] nets to route again with those of $neighbours cells beside the changed ones, $removed cells removed"
  # After a DRT-1231 stop, every signal and clock wire goes and the whole
  # block is routed again on the guides that global routing keeps.
  if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
    puts "ECO $name: every wire removed, [dict size $touched] nets to route again"
  }
  dict for {net_name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::stages/reports/${name}_congestion.rpt
  if {[dict size $touched] || $removed} {
    detailed_route -output_drc $::stages/reports/${name}_drc.rpt -droute_end_iter 64 -verbose 1
  } else {
    puts "ECO $name: no cell changed, so the routing stays as it is"
  }
  check_antennas
  global_connect
}
