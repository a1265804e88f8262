# Clock insertion, flop skew and skew-plan offsets at one corner
# Usage: STAGE_INPUT=db.odb CORNER=slow|fast [SPEF=file.spef] [SKEW_PLAN=plan.tcl] openroad -no_init -exit scripts/check_clock.tcl

proc fail {text} {
  puts "Clock check FAIL: $text"
  exit 1
}

set root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(STAGE_INPUT)] || ![file isfile $::env(STAGE_INPUT)]} {
  fail "no database to check: set STAGE_INPUT to an existing .odb"
}
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {slow fast}} {
  fail "set CORNER to slow or fast"
}
set corner $::env(CORNER)
if {[info exists ::env(SPEF)] && ![file isfile $::env(SPEF)]} {
  fail "no SPEF at $::env(SPEF)"
}
set plan_file [expr {[info exists ::env(SKEW_PLAN)] ? $::env(SKEW_PLAN) : "$root/flow/skew_plan.tcl"}]
if {![file isfile $plan_file]} {
  fail "no skew plan at $plan_file"
}

# Limits in ps
set insertion_limit 350
set skew_limit 80
set offset_limit 15

# Libraries of this corner alone
# With both corners in one session OpenSTA can mix their clock latencies, so
# each corner gets a session of its own.
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
source $platform/liberty_suppressions.tcl
define_corners $corner
set process [dict get {slow SS fast FF} $corner]
foreach flavour {LVT RVT SLVT} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${process}_nldm_2*]] {
    read_liberty -corner $corner $library
  }
}
foreach master {fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32} {
  read_liberty -corner $corner $platform/lib/NLDM/$master.lib
}
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(STAGE_INPUT) holds no block"
}

# Every master with signal pins must have a timing view, or the clock stops
# at it and the flops behind it drop out of the figures.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {$signal && [sta::find_liberty_cell $name] eq "NULL"} {
    fail "$name has no Liberty view at the $corner corner"
  }
}

# Parasitics
source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
  if {[catch {read_spef -corner $corner $::env(SPEF)} message]} {
    fail "SPEF $::env(SPEF) is not readable: $message"
  }
  set parasitics "read from $::env(SPEF)"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routes"
} else {
  # The tree runs on M5 to M7, whose resistance is well below the platform's
  # single clock estimate, so clock wires are estimated as M5 as in the tree
  # stage.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires as M5"
}
puts "Clock check at the $corner corner, parasitics $parasitics"

# Constraints, with the tree built
set ::clock_tree_built 1
read_sdc $root/constraints/bte_func.sdc
set_propagated_clock [all_clocks]

# A SPEF of another database still reads, so every clock net that has loads
# must be annotated. Clock-tree dummy loads and unused ports are the only
# unannotated drivers of a complete one.
if {[info exists ::env(SPEF)]} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^ (\S+)$} $line -> driver]} {
      dict set unannotated $driver 1
    }
  }
  set bare 0
  foreach net [sta::find_all_clk_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] < 2} continue
    set name [string map {\\ ""} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {[dict exists $unannotated $name]} {
      incr bare
    }
  }
  if {$bare} {
    fail "$bare clock nets have no parasitics in $::env(SPEF)"
  }
}

# Skew plan
if {[catch {source $plan_file} message] || ![info exists skew_plan]} {
  fail "$plan_file gives no skew plan: $message"
}
if {![llength $skew_plan]} {
  fail "$plan_file plans no group"
}
foreach group $skew_plan {
  if {[catch {dict size $group}]} {
    fail "skew plan group is not a list of keys and values: $group"
  }
  foreach key {name pins slow fast reason} {
    if {![dict exists $group $key]} {
      fail "skew plan group [expr {[dict exists $group name] ? [dict get $group name] : $group}] has no $key"
    }
  }
  if {[dict exists $group masters] == [dict exists $group instances]} {
    fail "skew plan group [dict get $group name] needs masters or instances, not both or neither"
  }
  if {![string is double -strict [dict get $group $corner]]} {
    fail "skew plan group [dict get $group name] has no number as its $corner offset"
  }
}

# Latency of a clock pin
# The arrival of the clock's rise at the pin's active edge, in ps, midway
# between the early and the late path so that the derates cancel.
proc latency {pin clock} {
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set edge ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set timing_edge [$edges next]
    if {[$timing_edge role] in {"Reg Clk to Q" setup hold} && [llength [$timing_edge timing_arcs]]} {
      set edge [[lindex [$timing_edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  if {$edge eq ""} {
    return ""
  }
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_clock] && $path_clock eq $clock} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) * 0.5e12}]
}

set faults {}
proc fault {text} {
  global faults
  lappend faults $text
}

# Flop latencies of each clock, macros aside
proc flop_latencies {clock} {
  set found {}
  set missing 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set time [latency $pin $clock]
    if {$time eq ""} {
      incr missing
      continue
    }
    dict set found [get_full_name $pin] $time
  }
  if {$missing} {
    fault "$missing $clock flop clock pins have no propagated $clock rise"
  }
  return $found
}

proc spread {latencies} {
  set earliest ""
  set latest ""
  dict for {pin time} $latencies {
    if {$earliest eq "" || $time < [dict get $latencies $earliest]} {
      set earliest $pin
    }
    if {$latest eq "" || $time > [dict get $latencies $latest]} {
      set latest $pin
    }
  }
  return [list $earliest [dict get $latencies $earliest] $latest [dict get $latencies $latest]]
}

# Skew-plan members
proc compare_names {first second} {
  return [string compare [get_full_name $first] [get_full_name $second]]
}

set members {}
foreach group $skew_plan {
  set name [dict get $group name]
  set cells {}
  if {[dict exists $group masters]} {
    foreach master [dict get $group masters] {
      lappend cells {*}[get_cells -quiet -filter "ref_name=~$master" *]
    }
  } else {
    foreach pattern [dict get $group instances] {
      lappend cells {*}[get_cells -quiet $pattern]
    }
  }
  set pins {}
  foreach cell $cells {
    foreach pin_name [dict get $group pins] {
      set pin [sta::find_pin "[get_full_name $cell]/$pin_name"]
      if {$pin ne "NULL"} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    fault "skew plan group $name matches no clock pin"
  }
  dict set members $name [lsort -unique -command compare_names $pins]
}

# core_clk
set flops [flop_latencies core_clk]
if {![dict size $flops]} {
  fail "no core_clk flops found"
}
set sum 0.0
dict for {pin time} $flops {
  set sum [expr {$sum + $time}]
}
set mean [expr {$sum / [dict size $flops]}]
lassign [spread $flops] earliest first latest insertion
puts [format "core_clk: %d flops, insertion %.1f ps at %s (limit %d), mean %.1f ps" \
  [dict size $flops] $insertion $latest $insertion_limit $mean]
if {$insertion > $insertion_limit} {
  fault [format "core_clk insertion is %.1f ps, over %d" $insertion $insertion_limit]
}

set planned {}
dict for {name pins} $members {
  foreach pin $pins {
    dict set planned [get_full_name $pin] $name
  }
}
set outside [dict filter $flops script {pin time} {expr {![dict exists $planned $pin]}}]
if {![dict size $outside]} {
  fault "every core_clk flop is in the skew plan"
} else {
  lassign [spread $outside] earliest first latest last
  set skew [expr {$last - $first}]
  puts [format "core_clk: skew %.1f ps among %d flops outside the plan (limit %d), %.1f ps at %s to %.1f ps at %s" \
    $skew [dict size $outside] $skew_limit $first $earliest $last $latest]
  if {$skew > $skew_limit} {
    fault [format "core_clk skew outside the plan is %.1f ps, over %d" $skew $skew_limit]
  }
}

# The other clocks, for the record
foreach clock {hclk steer_clk} {
  set latencies [flop_latencies $clock]
  if {![dict size $latencies]} {
    fault "no $clock flops found"
    continue
  }
  lassign [spread $latencies] earliest first latest last
  puts [format "%s: %d flops, insertion %.1f ps, skew %.1f ps (no limits)" \
    $clock [dict size $latencies] $last [expr {$last - $first}]]
}

# Planned offsets from the flop mean
puts [format "%-8s %-50s %8s %8s %8s %8s" group "clock pin" arrival offset planned miss]
foreach group $skew_plan {
  set name [dict get $group name]
  set target [dict get $group $corner]
  foreach pin [dict get $members $name] {
    set pin_name [get_full_name $pin]
    set time [latency $pin core_clk]
    if {$time eq ""} {
      fault "$name: $pin_name has no propagated core_clk rise"
      continue
    }
    set offset [expr {$time - $mean}]
    set miss [expr {$offset - $target}]
    puts [format "%-8s %-50s %8.1f %+8.1f %+8.1f %+8.1f" $name $pin_name $time $offset $target $miss]
    if {abs($miss) > $offset_limit} {
      fault [format "%s: %s %s by %.1f ps, at %+.1f ps from the flop mean against %+.1f planned (limit %d)" \
        $name $pin_name [expr {$miss > 0 ? "late" : "early"}] [expr {abs($miss)}] $offset $target $offset_limit]
    }
  }
}

foreach item $faults {
  puts "Clock fault: $item"
}
if {[llength $faults]} {
  fail "[llength $faults] faults at the $corner corner"
}
puts "Clock check PASS at the $corner corner"
