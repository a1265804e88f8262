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

# The hclk and steer_clk muxes take core_clk on their test input. The timer
# keeps an AO22 input's arc live while the other input of its pair is held
# low, so core_clk would reach both trees: it is stopped at those pins.
set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] \
  [get_pins {u_hclk_mux.u_cell/B1 u_steer_clock_mux.u_cell/B1}]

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
# Each chain stays in one domain: chains 0 to 13 in core_clk, chain 14 in
# hclk and chain 15 in steer_clk, so each chain's ports take its own clock.
set core_scan_inputs [get_ports {scan_enable scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core_outside -max 400 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$hclk_outside -max 1600 [get_ports {scan_in[14]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$hclk_outside -max 1600 [get_ports {scan_out[14]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[14]}]
set_input_delay {*}$steer_outside -max 1280 [get_ports {scan_in[15]}]
set_input_delay {*}$steer_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$steer_outside -max 1280 [get_ports {scan_out[15]}]
set_output_delay {*}$steer_outside -min 0 [get_ports {scan_out[15]}]

# Crossing registers
# A register that launches a crossing has _cross in its name (flags, Gray
# pointers, held request and response words, FIFO entries), and the stages
# of bte_sync and bte_reset_sync are stage_first and stage_second. An empty
# match stops the read, so that a renamed register can't leave a crossing
# unbounded.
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

# Only the D pin of a first stage takes the crossing. Its scan pins come from
# the test ports of its own domain and keep their ordinary timing.
proc data_pins {registers} {
  set pins {}
  foreach register $registers {
    lappend pins [get_pins [get_full_name $register]/D]
  }
  return $pins
}
set core_first [data_pins [crossing_registers *.stage_first* core_clk]]
set ahb_first [data_pins [crossing_registers *.stage_first* hclk]]
set steer_first [data_pins [crossing_registers *.stage_first* steer_clk]]

# AHB request into core_clk
# The request flag and the AHB reset cross through synchronisers, and the
# address, data and write flag stay held until the request is acknowledged,
# so only the transit is bounded and hold is cut.
set ahb_launch [crossing_registers *_cross* hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to $core_first
set_false_path -hold -from [get_clocks hclk] -to $core_first
set_max_delay 1000 -ignore_clock_latency -from $ahb_launch -to [get_clocks core_clk]
set_false_path -hold -from $ahb_launch -to [get_clocks core_clk]

# AHB response into hclk
# The acknowledge flag and the core reset cross through synchronisers, and
# the response word stays held while the flag crosses.
set core_launch [crossing_registers *_cross* core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $ahb_first
set_false_path -hold -from [get_clocks core_clk] -to $ahb_first
set_max_delay 1000 -ignore_clock_latency -from $core_launch -to [get_clocks hclk]
set_false_path -hold -from $core_launch -to [get_clocks hclk]

# Steering FIFO into steer_clk
# The Gray write pointer crosses through a synchroniser, and an entry is
# written a cycle before the pointer that announces it and stays until the
# read pointer passes it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $steer_first
set_false_path -hold -from [get_clocks core_clk] -to $steer_first
set_max_delay 1000 -ignore_clock_latency -from $core_launch -to [get_clocks steer_clk]
set_false_path -hold -from $core_launch -to [get_clocks steer_clk]

# Steering FIFO back into core_clk
# The Gray read pointer and the steering reset cross through synchronisers.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks steer_clk] -to $core_first
set_false_path -hold -from [get_clocks steer_clk] -to $core_first

# Reset pins
# core_rst_n and steer_rst_n are asynchronous and reach only the stages of
# the reset synchronisers. Through the synchronisers' clear, each output
# reaches only registers that take it alone on D (region registers and the
# partners' synchronisers), never logic ahead of a D or enable pin. The
# transit to the stages is bounded and hold is cut. Synthesis names a reset
# synchroniser's second stage after its output, rst_n_out.
set reset_stages [concat [crossing_registers *.stage_*] [crossing_registers *.rst_n_out*]]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n steer_rst_n}] -to $reset_stages
set_false_path -hold -from [get_ports {core_rst_n steer_rst_n}] -to $reset_stages
