# Libraries, corners and estimates shared by the implementation stages

set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set stages $::env(BUILD)/bte
set macro_masters {fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32}
set flavours $::env(ASAP7_USE_VT)
source $platform/liberty_suppressions.tcl

# Corners
# The SRAMs have a typical view only, so the same file serves both corners.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  # Some groups ship a second, later FF file with other arcs. The first
  # release of each group is the one the platform's own lists name.
  foreach flavour $flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set library [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_2*]] 0]
      read_liberty -corner $corner $library
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}

# Design, from the netlist or from the previous stage's database
set input $::env(STAGE_INPUT)
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $flavour]_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  read_verilog $input
  link_design bte_top
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells kept out of repair
# DFFHQx4 has no scan twin, and the fractional drives crowd pin access.
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */ICG* */DFFHQx4*}]

# Routing layers and wire estimates
if {[llength [$block getRows]]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}
source $platform/setRC.tcl

# Constraints
# A pattern that matches nothing only warns in OpenSTA, and the exception then
# covers less than written, so the flow stops on it.
proc read_mode {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-\d+\].*(not found|no valid objects).*$} $log unmatched]} {
    error "$sdc matches nothing: $unmatched"
  }
}

proc read_flow_constraints {} {
  read_mode constraints/bte_func.sdc

  # Shift paths behind the scan muxes and the clock gates' test enables need
  # hold repair as well, so the flow leaves scan_enable free.
  unset_case_analysis [get_ports scan_enable]

  # scan_enable settles several core_clk cycles before a capture, and shift
  # mode times it against scan_clk, so the flow gives its tree four cycles
  # instead of racing it against the logic. Its hold check stays at the
  # launch edge, counted in cycles of the capturing clock, which hclk and
  # steer_clk flops need: counted in core_clk cycles it asked 9 ns of hold.
  set_multicycle_path 4 -setup -from [get_ports scan_enable]
  set_multicycle_path 3 -hold -end -from [get_ports scan_enable]

  # Slew repair alone strings the scan_enable buffers into a chain of
  # eighty, so a fanout limit makes it a tree.
  set_max_fanout 24 [current_design]
}
