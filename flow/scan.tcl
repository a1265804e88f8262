# Scan flops and clock-gate test enables
source flow/setup.tcl

# Scan flop swap
# scan_replace crashes on ASAP7, so each DFFHQN becomes the SDFH of the same
# drive and flavour by hand, with SE on scan_enable. Both have only QN, and
# SDFH passes D with SE low. ASAP7 has no scan flop with an asynchronous
# clear, so the synchroniser flops that have one stay out of the chains.
set scan_enable [$block findNet scan_enable]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} continue
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

# Clock gates
# The RTL instantiates every ICG, whose test enable must be scan_enable, or
# the gated registers would not shift.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    error "clock gate [$inst getName] has its test enable on [[[$inst findITerm SE] getNet] getName]"
  }
  incr gates
}

# Summary
set flops 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend kept [$inst getName]
  }
}
puts "Scan: $swapped flops swapped, $flops scan flops, $gates clock gates, [llength $kept] flops kept out of the chains"
puts "Scan: chains are not stitched yet, so every SI pin is open"
foreach name $kept {
  puts "  kept out: $name"
}

write_db $::env(STAGE_OUTPUT)
