# Fill, final database, DEF and netlist
source flow/setup.tcl

# Fillers only: decap cells placed after routing can break spacing to the
# signal wires beside them. Each gap takes the filler of its neighbours'
# threshold implant, so every flavour is offered.
set fillers {}
foreach flavour $flavours {
  set tag [string map {VT ""} $flavour]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect

# Nets named after an instance
# The trunk names each of its buffers after the net it drives. Yosys and
# Verilator refuse such a netlist, and sign-off's SPEF then leaves those nets
# without parasitics, so each such net gets a suffix here.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file rootname $::env(STAGE_OUTPUT)].v
