# bte_top functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# hclk
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# steer_clk
create_clock -name steer_clk -period 3200 [get_ports steer_clk]
set_clock_uncertainty -setup 100 [get_clocks steer_clk]
set_clock_uncertainty -hold 10 [get_clocks steer_clk]

# Test controls
# In functional mode each bte_clock_mux passes its own clock and the scan
# muxes pass functional data, so both test inputs are held low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set srams [get_lib_cells {*/fakeregfile_64x64 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]
set steer_outside [at_mean_arrival steer_clk]

# Beam port
set beam_inputs [get_ports {beam_valid beam_first beam_index* beam_sigma* beam_delta_az* beam_delta_el*}]
set_input_delay {*}$core_outside -max 400 $beam_inputs
set_input_delay {*}$core_outside -min 0 $beam_inputs

# Demodulator port
set_input_delay {*}$core_outside -max 450 [get_ports demod_timestamp*]
set_input_delay {*}$core_outside -min 0 [get_ports demod_timestamp*]
set demod_outputs [get_ports {demod_handover_valid demod_handover_beam* demod_handover_candidate*}]
set_output_delay {*}$core_outside -max 450 $demod_outputs
set_output_delay {*}$core_outside -min 0 $demod_outputs

# Steering port
set steer_outputs [get_ports {steer_valid steer_beam* steer_azimuth* steer_elevation*}]
set_output_delay {*}$steer_outside -max 1400 $steer_outputs
set_output_delay {*}$steer_outside -min 0 $steer_outputs

# AHB-Lite port
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$hclk_outside -max 2000 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$hclk_outside -max 1800 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# Test port
set scan_inputs [get_ports {scan_enable scan_in*}]
set_input_delay {*}$core_outside -max 400 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 400 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Crossing registers
# Synchroniser stages are the registers named sync_q in bte_sync and
# bte_reset_sync, and data that another clock reads while it is held has
# _held_ in its register name. An empty match stops the read, so that a
# renamed register can't leave a crossing unbounded.
proc crossing_registers {pattern {clock ""}} {
  set registers [expr {$clock eq "" ? [all_registers -cells] : [all_registers -cells -clock $clock]}]
  set found {}
  foreach register $registers {
    if {[string match $pattern [get_full_name $register]]} {
      lappend found $register
    }
  }
  if {![llength $found]} {
    error "no register matches $pattern on [expr {$clock eq "" ? "any clock" : $clock}]"
  }
  return $found
}

# AHB request into core_clk
# The request flag crosses through a synchroniser while address, data and
# write flag stay held, so only the transit is bounded and hold is cut.
set core_stages [crossing_registers *sync_q* core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to $core_stages
set_false_path -hold -from [get_clocks hclk] -to $core_stages
set ahb_held [crossing_registers *_held_* hclk]
# Held request registers are read by core_clk only after the flag has
# crossed, so their transit is bounded like the flag's.
set_max_delay 1000 -ignore_clock_latency -from $ahb_held -to [get_clocks core_clk]
set_false_path -hold -from $ahb_held -to [get_clocks core_clk]

# AHB response into hclk
# The acknowledge flag crosses through a synchroniser and the read data
# stays held until the slave has taken it.
set ahb_stages [crossing_registers *sync_q* hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $ahb_stages
set_false_path -hold -from [get_clocks core_clk] -to $ahb_stages
set core_held [crossing_registers *_held_* core_clk]
# Read data is held while the acknowledge flag crosses, so its transit is
# bounded like the flag's.
set_max_delay 1000 -ignore_clock_latency -from $core_held -to [get_clocks hclk]
set_false_path -hold -from $core_held -to [get_clocks hclk]

# Steering FIFO
# Gray write pointer into steer_clk and Gray read pointer back into
# core_clk, one bit changing at a time through the synchronisers.
set steer_stages [crossing_registers *sync_q* steer_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $steer_stages
set_false_path -hold -from [get_clocks core_clk] -to $steer_stages
set_max_delay 1000 -ignore_clock_latency -from [get_clocks steer_clk] -to $core_stages
set_false_path -hold -from [get_clocks steer_clk] -to $core_stages
# A FIFO entry is written before the write pointer that announces it
# crosses, and stays held until the read pointer passes it.
set_max_delay 1000 -ignore_clock_latency -from $core_held -to [get_clocks steer_clk]
set_false_path -hold -from $core_held -to [get_clocks steer_clk]

# Reset pins
# core_rst_n and steer_rst_n are asynchronous and reach only synchroniser
# stages, so their transit is bounded and hold is cut.
set reset_stages [crossing_registers *sync_q*]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n steer_rst_n}] -to $reset_stages
set_false_path -hold -from [get_ports {core_rst_n steer_rst_n}] -to $reset_stages
