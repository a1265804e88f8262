# bte_top scan shift mode (ps, fF)

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Test controls
# In shift mode every bte_clock_mux hands its tree to scan_clk, so all
# registers shift on one clock and no crossing is left to bound.
# scan_enable stays free, since an ICG whose test enable is held high
# passes no edge in OpenSTA and its registers would go untimed.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set srams [get_lib_cells {*/fakeregfile_64x64 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Port budgets, 40% of scan_clk on every port but the clocks
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set inputs [get_ports {beam_* demod_timestamp* ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready
  core_rst_n steer_rst_n scan_enable scan_in*}]
set_input_delay {*}$scan_outside -max 4000 $inputs
set_input_delay {*}$scan_outside -min 0 $inputs
set_output_delay {*}$scan_outside -max 4000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
