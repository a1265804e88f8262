// Ferberite-BTE multi-beam tracking and handover engine.
// The beam port feeds a row of two-lane slices through a registered broadcast
// tree (root, group, leaf), so every slice accumulates, writes and reads its
// segment store on the same edge. The coherent sums go east to the
// measurement stage and the monopulse unit, whose loop filter sends steering
// words across to steer_clk.
module bte_top #(
  parameter int LANES = 12
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        beam_valid,
  input  logic        beam_first,
  input  logic [2:0]  beam_index,
  input  logic [23:0] beam_sigma,
  input  logic [23:0] beam_delta_az,
  input  logic [23:0] beam_delta_el,

  input  logic [47:0] demod_timestamp,
  output logic        demod_handover_valid,
  output logic [2:0]  demod_handover_beam,
  output logic [4:0]  demod_handover_candidate,

  input  logic        steer_clk,
  input  logic        steer_rst_n,
  output logic        steer_valid,
  output logic [2:0]  steer_beam,
  output logic [15:0] steer_azimuth,
  output logic [15:0] steer_elevation,

  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int SLICES       = (LANES + 2) / 2;
  localparam int PROMPT       = LANES / 2;
  localparam int DELTA_SLICE  = SLICES - 1;
  localparam int PROMPT_SLICE = PROMPT / 2;
  localparam int PROMPT_SIDE  = PROMPT % 2 + 1;
  localparam int GROUP        = 3;
  localparam int GROUPS       = (SLICES - 1 + GROUP - 1) / GROUP;

  // Scan chains are not stitched yet
  assign scan_out = 16'd0;

  // Clock muxes
  logic core_clock;
  logic ahb_clock;
  logic steer_clock;

  bte_clock_mux u_core_clock_mux (
    .clk_func (core_clk),
    .clk_test (scan_clk),
    .select   (scan_mode),
    .clk_out  (core_clock)
  );

  // In shift the two short trees take scan_clk from the core_clk tree, so
  // that the clock paths of a crossing share everything down to a trunk tap.
  bte_clock_mux u_hclk_mux (
    .clk_func (hclk),
    .clk_test (core_clock),
    .select   (scan_mode),
    .clk_out  (ahb_clock)
  );

  bte_clock_mux u_steer_clock_mux (
    .clk_func (steer_clk),
    .clk_test (core_clock),
    .select   (scan_mode),
    .clk_out  (steer_clock)
  );

  // Core reset and region registers
  logic core_rst_sync_n;
  logic reset_configuration;
  logic reset_slices;
  logic reset_pointing;

  bte_reset_sync u_core_reset (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  // The region registers and the tree registers below carry keep, because
  // synthesis would otherwise merge registers with equal inputs and undo the
  // per-region and per-group copies that the floorplan relies on.
  (* keep *) always_ff @(posedge core_clock) begin
    reset_configuration <= !core_rst_sync_n;
  end

  (* keep *) always_ff @(posedge core_clock) begin
    reset_slices <= !core_rst_sync_n;
  end

  (* keep *) always_ff @(posedge core_clock) begin
    reset_pointing <= !core_rst_sync_n;
  end

  // Register interface signals
  logic         command_valid;
  logic         command_write;
  logic [11:0]  command_address;
  logic [31:0]  command_wdata;
  logic         command_done;
  logic [31:0]  command_rdata;

  logic         pilot_request;
  logic         pilot_write;
  logic [7:0]   pilot_row;
  logic [63:0]  pilot_wdata;
  logic         pilot_done;
  logic [63:0]  pilot_rdata;
  logic         ephemeris_request;
  logic         ephemeris_write;
  logic [6:0]   ephemeris_row;
  logic [63:0]  ephemeris_wdata;
  logic         ephemeris_done;
  logic [63:0]  ephemeris_rdata;
  logic         candidate_request;
  logic         candidate_write;
  logic [4:0]   candidate_row;
  logic [63:0]  candidate_wdata;
  logic         candidate_done;
  logic [63:0]  candidate_rdata;

  logic [7:0]   handover_enable;
  logic [7:0]   probe;
  logic [31:0]  power_threshold;
  logic [15:0]  hysteresis;
  logic [3:0]   dop_shift;
  logic [3:0]   delay_weight;
  logic [15:0]  max_age;
  logic [39:0]  serving;
  logic [63:0]  kp;
  logic [63:0]  ki;
  logic [7:0]   beam_written;
  logic [31:0]  valid_clear;

  logic         short_burst;
  logic         stray_triple;
  logic         frame_dropped;
  logic         frame_read;
  logic [3:0]   lost_count;
  logic         pass_done;
  logic [31:0]  pending;
  logic [31:0]  measurement_valid;
  logic [39:0]  best_candidate;
  logic [7:0]   best_valid;
  logic [143:0] best_score;
  logic [95:0]  generation;

  // Prediction table
  logic         request;
  logic [2:0]   request_beam;
  logic [47:0]  request_timestamp;
  logic [7:0]   pred_ready;
  logic [39:0]  pred_candidate;
  logic [7:0]   pred_probe;
  logic [191:0] pred_doppler;
  logic [191:0] pred_delay;

  // Beam port
  logic         pilot_start;
  logic [4:0]   pilot_candidate;
  logic [2:0]   pilot_word;
  logic [3:0]   pilot_shift;
  logic         window_load;
  logic         window_advance;

  logic         triple_valid;
  logic         triple_first;
  logic         triple_last;
  logic         triple_cut;
  logic [5:0]   triple_address;
  logic [23:0]  triple_sigma;
  logic [23:0]  triple_delta_az;
  logic [23:0]  triple_delta_el;

  logic         read_valid;
  logic [5:0]   read_address;
  logic         nco_start;
  logic [2:0]   nco_beam;
  logic [23:0]  nco_step;

  logic         sums_valid;
  logic [2:0]   sums_beam;
  logic         sums_invalid;
  logic         sums_probe;
  logic [4:0]   sums_candidate;
  logic [15:0]  sums_time;
  logic [2:0]   sums_lag;
  logic [2:0]   measure_generation;
  logic [2:0]   time_step;
  logic [15:0]  frame_time;

  bte_beam_in u_beam_in (
    .clk                (core_clock),
    .rst                (reset_slices),
    .beam_valid         (beam_valid),
    .beam_first         (beam_first),
    .beam_index         (beam_index),
    .beam_sigma         (beam_sigma),
    .beam_delta_az      (beam_delta_az),
    .beam_delta_el      (beam_delta_el),
    .demod_timestamp    (demod_timestamp),
    .pred_ready         (pred_ready),
    .pred_candidate     (pred_candidate),
    .pred_doppler       (pred_doppler),
    .pred_delay         (pred_delay),
    .pred_probe         (pred_probe),
    .generation         (generation),
    .request            (request),
    .request_beam       (request_beam),
    .request_timestamp  (request_timestamp),
    .pilot_start        (pilot_start),
    .pilot_candidate    (pilot_candidate),
    .pilot_word         (pilot_word),
    .pilot_shift        (pilot_shift),
    .window_load        (window_load),
    .window_advance     (window_advance),
    .triple_valid       (triple_valid),
    .triple_first       (triple_first),
    .triple_last        (triple_last),
    .triple_cut         (triple_cut),
    .triple_address     (triple_address),
    .triple_sigma       (triple_sigma),
    .triple_delta_az    (triple_delta_az),
    .triple_delta_el    (triple_delta_el),
    .read_valid         (read_valid),
    .read_address       (read_address),
    .nco_start          (nco_start),
    .nco_beam           (nco_beam),
    .nco_step           (nco_step),
    .sums_valid         (sums_valid),
    .sums_beam          (sums_beam),
    .sums_invalid       (sums_invalid),
    .sums_probe         (sums_probe),
    .sums_candidate     (sums_candidate),
    .sums_time          (sums_time),
    .sums_lag           (sums_lag),
    .measure_generation (measure_generation),
    .time_step          (time_step),
    .frame_time         (frame_time),
    .frame_read         (frame_read),
    .frame_dropped      (frame_dropped),
    .short_burst        (short_burst),
    .stray_triple       (stray_triple)
  );

  // Pilot
  logic [2*LANES-1:0] chips;

  bte_pilot #(
    .LANES (LANES)
  ) u_pilot (
    .clk            (core_clock),
    .rst            (reset_configuration),
    .start          (pilot_start),
    .candidate      (pilot_candidate),
    .word           (pilot_word),
    .shift          (pilot_shift),
    .window_load    (window_load),
    .window_advance (window_advance),
    .chips          (chips),
    .mem_request    (pilot_request),
    .mem_write      (pilot_write),
    .mem_row        (pilot_row),
    .mem_wdata      (pilot_wdata),
    .mem_done       (pilot_done),
    .mem_rdata      (pilot_rdata)
  );

  // NCO
  logic        nco_clock;
  logic        nco_active;
  logic [17:0] nco_cosine_digits;
  logic [17:0] nco_sine_digits;

  bte_clock_gate u_gate_nco (
    .clk         (core_clock),
    .enable      (nco_active || nco_start || reset_configuration),
    .test_enable (scan_enable),
    .gated_clk   (nco_clock)
  );

  bte_nco u_nco (
    .clk           (nco_clock),
    .rst           (reset_configuration),
    .start         (nco_start),
    .start_beam    (nco_beam),
    .step          (nco_step),
    .cosine_digits (nco_cosine_digits),
    .sine_digits   (nco_sine_digits),
    .active        (nco_active)
  );

  // Broadcast tree root
  logic               root_valid;
  logic               root_first;
  logic               root_last;
  logic               root_cut;
  logic [5:0]         root_write_address;
  logic [23:0]        root_sigma;
  logic [23:0]        root_delta_az;
  logic [23:0]        root_delta_el;
  logic [2*LANES-1:0] root_chips;
  logic               root_read_valid;
  logic [5:0]         root_read_address;
  logic [17:0]        root_cosine_digits;
  logic [17:0]        root_sine_digits;

  always_ff @(posedge core_clock) begin
    if (reset_slices) begin
      root_valid      <= 1'b0;
      root_first      <= 1'b0;
      root_last       <= 1'b0;
      root_cut        <= 1'b0;
      root_read_valid <= 1'b0;
    end else begin
      root_valid      <= triple_valid;
      root_first      <= triple_first;
      root_last       <= triple_last;
      root_cut        <= triple_cut;
      root_read_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clock) begin
    root_write_address <= triple_address;
    root_sigma         <= triple_sigma;
    root_delta_az      <= triple_delta_az;
    root_delta_el      <= triple_delta_el;
    root_chips         <= chips;
    root_read_address  <= read_address;
    root_cosine_digits <= nco_cosine_digits;
    root_sine_digits   <= nco_sine_digits;
  end

  // Broadcast tree groups, one register set per three slices
  logic        middle_valid [GROUPS];
  logic        middle_first [GROUPS];
  logic        middle_last [GROUPS];
  logic        middle_cut [GROUPS];
  logic [5:0]  middle_write_address [GROUPS];
  logic [23:0] middle_sigma [GROUPS];
  logic        middle_read_valid [GROUPS];
  logic [5:0]  middle_read_address [GROUPS];
  logic [17:0] middle_cosine_digits [GROUPS];
  logic [17:0] middle_sine_digits [GROUPS];
  logic [23:0] middle_delta_az;
  logic [23:0] middle_delta_el;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic        group_valid;
    logic        group_first;
    logic        group_last;
    logic        group_cut;
    logic [5:0]  group_write_address;
    logic [23:0] group_sigma;
    logic        group_read_valid;
    logic [5:0]  group_read_address;
    logic [17:0] group_cosine_digits;
    logic [17:0] group_sine_digits;

    (* keep *) always_ff @(posedge core_clock) begin
      if (reset_slices) begin
        group_valid      <= 1'b0;
        group_first      <= 1'b0;
        group_last       <= 1'b0;
        group_cut        <= 1'b0;
        group_read_valid <= 1'b0;
      end else begin
        group_valid      <= root_valid;
        group_first      <= root_first;
        group_last       <= root_last;
        group_cut        <= root_cut;
        group_read_valid <= root_read_valid;
      end
    end

    (* keep *) always_ff @(posedge core_clock) begin
      group_write_address <= root_write_address;
      group_sigma         <= root_sigma;
      group_read_address  <= root_read_address;
      group_cosine_digits <= root_cosine_digits;
      group_sine_digits   <= root_sine_digits;
    end

    assign middle_valid[g]         = group_valid;
    assign middle_first[g]         = group_first;
    assign middle_last[g]          = group_last;
    assign middle_cut[g]           = group_cut;
    assign middle_write_address[g] = group_write_address;
    assign middle_sigma[g]         = group_sigma;
    assign middle_read_valid[g]    = group_read_valid;
    assign middle_read_address[g]  = group_read_address;
    assign middle_cosine_digits[g] = group_cosine_digits;
    assign middle_sine_digits[g]   = group_sine_digits;
  end

  always_ff @(posedge core_clock) begin
    middle_delta_az <= root_delta_az;
    middle_delta_el <= root_delta_el;
  end

  // Slices
  logic [20*LANES-1:0] lane_i;
  logic [20*LANES-1:0] lane_q;
  logic [19:0]         prompt_half_i;
  logic [19:0]         prompt_half_q;
  logic [19:0]         az_i;
  logic [19:0]         az_q;
  logic [19:0]         el_i;
  logic [19:0]         el_q;

  for (genvar n = 0; n < SLICES; n++) begin : g_slice
    // The eastern slice shares the group of the last Σ slice
    localparam int GROUP_INDEX = (n == DELTA_SLICE) ? (n - 1) / GROUP : n / GROUP;
    localparam int HALF_SIDE   = (n == PROMPT_SLICE) ? PROMPT_SIDE : 0;

    // Chips of this slice's two lanes, one chip for both Δ lanes
    localparam int CHIP_BITS = (n == DELTA_SLICE) ? 2 : 4;

    logic [CHIP_BITS-1:0] slice_chips;
    logic [CHIP_BITS-1:0] middle_chips;

    if (n == DELTA_SLICE) begin : g_delta_chips
      assign slice_chips = root_chips[2*PROMPT +: 2];
    end else begin : g_sigma_chips
      assign slice_chips = root_chips[4*n +: 4];
    end

    (* keep *) always_ff @(posedge core_clock) begin
      middle_chips <= slice_chips;
    end

    // Leaf registers
    logic        leaf_valid;
    logic        leaf_first;
    logic        leaf_last;
    logic        leaf_cut;
    logic [5:0]  leaf_write_address;
    logic [23:0] leaf_west;
    logic [23:0] leaf_east;
    logic [CHIP_BITS-1:0] leaf_chips;
    logic        leaf_read_valid;
    logic [5:0]  leaf_read_address;
    logic [17:0] leaf_cosine_digits;
    logic [17:0] leaf_sine_digits;

    (* keep *) always_ff @(posedge core_clock) begin
      if (reset_slices) begin
        leaf_valid      <= 1'b0;
        leaf_first      <= 1'b0;
        leaf_last       <= 1'b0;
        leaf_cut        <= 1'b0;
        leaf_read_valid <= 1'b0;
      end else begin
        leaf_valid      <= middle_valid[GROUP_INDEX];
        leaf_first      <= middle_first[GROUP_INDEX];
        leaf_last       <= middle_last[GROUP_INDEX];
        leaf_cut        <= middle_cut[GROUP_INDEX];
        leaf_read_valid <= middle_read_valid[GROUP_INDEX];
      end
    end

    (* keep *) always_ff @(posedge core_clock) begin
      leaf_write_address <= middle_write_address[GROUP_INDEX];
      leaf_chips         <= middle_chips;
      leaf_read_address  <= middle_read_address[GROUP_INDEX];
      leaf_cosine_digits <= middle_cosine_digits[GROUP_INDEX];
      leaf_sine_digits   <= middle_sine_digits[GROUP_INDEX];
    end

    if (n == DELTA_SLICE) begin : g_delta_samples
      (* keep *) always_ff @(posedge core_clock) begin
        leaf_west <= middle_delta_az;
        leaf_east <= middle_delta_el;
      end
    end else begin : g_sigma_samples
      (* keep *) always_ff @(posedge core_clock) begin
        leaf_west <= middle_sigma[GROUP_INDEX];
      end
      assign leaf_east = leaf_west;
    end

    // Slice clock gate
    logic slice_clock;
    logic correlator_active;
    logic store_active;
    logic derotator_active;

    bte_clock_gate u_clock_gate (
      .clk         (core_clock),
      .enable      (leaf_valid || leaf_read_valid || correlator_active || store_active
                    || derotator_active || reset_slices),
      .test_enable (scan_enable),
      .gated_clk   (slice_clock)
    );

    // Correlator and segment store
    logic        spill_valid;
    logic [5:0]  spill_address;
    logic [63:0] spill_data;
    logic        data_valid;
    logic [2:0]  data_segment;
    logic [63:0] data;

    bte_correlator u_correlator (
      .clk            (slice_clock),
      .rst            (reset_slices),
      .triple_first   (leaf_first),
      .triple_last    (leaf_last),
      .triple_cut     (leaf_cut),
      .triple_address (leaf_write_address),
      .sample_west    (leaf_west),
      .sample_east    (leaf_east),
      .chip_west      (leaf_chips[1:0]),
      .chip_east      (leaf_chips[CHIP_BITS-1 -: 2]),
      .spill_valid    (spill_valid),
      .spill_address  (spill_address),
      .spill_data     (spill_data),
      .active         (correlator_active)
    );

    bte_segment_store u_segment_store (
      .clk           (slice_clock),
      .rst           (reset_slices),
      .write_enable  (spill_valid),
      .write_address (spill_address),
      .write_data    (spill_data),
      .read_enable   (leaf_read_valid),
      .read_address  (leaf_read_address),
      .data_valid    (data_valid),
      .data_segment  (data_segment),
      .data          (data),
      .active        (store_active)
    );

    // Derotation and coherent sums
    logic [19:0] sum_west_i;
    logic [19:0] sum_west_q;
    logic [19:0] sum_east_i;
    logic [19:0] sum_east_q;
    // Only the prompt slice drives its half sums
    /* verilator lint_off UNUSEDSIGNAL */
    logic [19:0] half_i;
    logic [19:0] half_q;
    /* verilator lint_on UNUSEDSIGNAL */

    bte_derotator #(
      .PROMPT_SIDE (HALF_SIDE)
    ) u_derotator (
      .clk           (slice_clock),
      .rst           (reset_slices),
      .data_valid    (data_valid),
      .data_segment  (data_segment),
      .data          (data),
      .cosine_digits (leaf_cosine_digits),
      .sine_digits   (leaf_sine_digits),
      .sum_west_i    (sum_west_i),
      .sum_west_q    (sum_west_q),
      .sum_east_i    (sum_east_i),
      .sum_east_q    (sum_east_q),
      .half_i        (half_i),
      .half_q        (half_q),
      .active        (derotator_active)
    );

    if (n == DELTA_SLICE) begin : g_delta_sums
      assign az_i = sum_west_i;
      assign az_q = sum_west_q;
      assign el_i = sum_east_i;
      assign el_q = sum_east_q;
    end else begin : g_sigma_sums
      assign lane_i[40*n +: 40] = {sum_east_i, sum_west_i};
      assign lane_q[40*n +: 40] = {sum_east_q, sum_west_q};
    end

    if (n == PROMPT_SLICE) begin : g_prompt_half
      assign prompt_half_i = half_i;
      assign prompt_half_q = half_q;
    end
  end

  // Measurement stage
  logic        combine_clock;
  logic        combine_active;
  logic        frame_valid;
  logic [2:0]  frame_beam;
  logic        frame_invalid;
  logic        frame_probe;
  logic [19:0] frame_sigma_i;
  logic [19:0] frame_sigma_q;
  logic [19:0] frame_az_i;
  logic [19:0] frame_az_q;
  logic [19:0] frame_el_i;
  logic [19:0] frame_el_q;
  logic        meas_valid;
  logic [4:0]  meas_candidate;
  logic [47:0] meas_data;
  logic [2:0]  meas_lag;

  bte_clock_gate u_gate_combine (
    .clk         (core_clock),
    .enable      (combine_active || sums_valid || reset_pointing),
    .test_enable (scan_enable),
    .gated_clk   (combine_clock)
  );

  bte_combine #(
    .LANES (LANES)
  ) u_combine (
    .clk            (combine_clock),
    .rst            (reset_pointing),
    .sums_valid     (sums_valid),
    .sums_beam      (sums_beam),
    .sums_invalid   (sums_invalid),
    .sums_probe     (sums_probe),
    .sums_candidate (sums_candidate),
    .sums_time      (sums_time),
    .sums_lag       (sums_lag),
    .time_step      (time_step),
    .lane_i         (lane_i),
    .lane_q         (lane_q),
    .prompt_half_i  (prompt_half_i),
    .prompt_half_q  (prompt_half_q),
    .az_i           (az_i),
    .az_q           (az_q),
    .el_i           (el_i),
    .el_q           (el_q),
    .frame_valid    (frame_valid),
    .frame_beam     (frame_beam),
    .frame_invalid  (frame_invalid),
    .frame_probe    (frame_probe),
    .frame_sigma_i  (frame_sigma_i),
    .frame_sigma_q  (frame_sigma_q),
    .frame_az_i     (frame_az_i),
    .frame_az_q     (frame_az_q),
    .frame_el_i     (frame_el_i),
    .frame_el_q     (frame_el_q),
    .meas_valid     (meas_valid),
    .meas_candidate (meas_candidate),
    .meas_data      (meas_data),
    .meas_lag       (meas_lag),
    .active         (combine_active)
  );

  // Monopulse and loop filter
  logic        pointing_clock;
  logic        error_valid;
  logic [2:0]  error_beam;
  logic        error_hold;
  logic        error_probe;
  logic [15:0] error_az;
  logic [15:0] error_el;
  logic        word_valid;
  logic [2:0]  word_beam;
  logic [15:0] word_azimuth;
  logic [15:0] word_elevation;

  // The monopulse unit and the loop filter are fixed pipelines, so their gate
  // stays open for a fixed count after frame_valid. The count covers the
  // edge that clears word_valid, which the steering port samples ungated.
  logic [3:0] pointing_count;

  always_ff @(posedge core_clock) begin
    if (reset_pointing) begin
      pointing_count <= 4'd0;
    end else if (frame_valid) begin
      pointing_count <= 4'd12;
    end else if (pointing_count != 4'd0) begin
      pointing_count <= pointing_count - 4'd1;
    end
  end

  bte_clock_gate u_gate_pointing (
    .clk         (core_clock),
    .enable      (frame_valid || pointing_count != 4'd0 || reset_pointing),
    .test_enable (scan_enable),
    .gated_clk   (pointing_clock)
  );

  bte_monopulse u_monopulse (
    .clk             (pointing_clock),
    .rst             (reset_pointing),
    .frame_valid     (frame_valid),
    .frame_beam      (frame_beam),
    .frame_invalid   (frame_invalid),
    .frame_probe     (frame_probe),
    .sigma_i         (frame_sigma_i),
    .sigma_q         (frame_sigma_q),
    .az_i            (frame_az_i),
    .az_q            (frame_az_q),
    .el_i            (frame_el_i),
    .el_q            (frame_el_q),
    .power_threshold (power_threshold),
    .error_valid     (error_valid),
    .error_beam      (error_beam),
    .error_hold      (error_hold),
    .error_probe     (error_probe),
    .error_az        (error_az),
    .error_el        (error_el)
  );

  bte_loop_filter u_loop_filter (
    .clk            (pointing_clock),
    .rst            (reset_pointing),
    .error_valid    (error_valid),
    .error_beam     (error_beam),
    .error_hold     (error_hold),
    .error_probe    (error_probe),
    .error_az       (error_az),
    .error_el       (error_el),
    .kp             (kp),
    .ki             (ki),
    .word_valid     (word_valid),
    .word_beam      (word_beam),
    .word_azimuth   (word_azimuth),
    .word_elevation (word_elevation)
  );

  // Steering port
  bte_steer_port u_steer_port (
    .core_clk        (core_clock),
    .rst             (reset_pointing),
    .core_rst_sync_n (core_rst_sync_n),
    .core_rst_n      (core_rst_n),
    .steer_clk       (steer_clock),
    .steer_rst_n     (steer_rst_n),
    .scan_mode       (scan_mode),
    .word_valid      (word_valid),
    .word_beam       (word_beam),
    .word_azimuth    (word_azimuth),
    .word_elevation  (word_elevation),
    .steer_valid     (steer_valid),
    .steer_beam      (steer_beam),
    .steer_azimuth   (steer_azimuth),
    .steer_elevation (steer_elevation),
    .lost_count      (lost_count)
  );

  // Ephemeris
  logic ephemeris_clock;
  logic ephemeris_active;

  bte_clock_gate u_gate_ephemeris (
    .clk         (core_clock),
    .enable      (ephemeris_active || request || ephemeris_request || reset_configuration),
    .test_enable (scan_enable),
    .gated_clk   (ephemeris_clock)
  );

  bte_ephemeris u_ephemeris (
    .clk               (ephemeris_clock),
    .rst               (reset_configuration),
    .request           (request),
    .request_beam      (request_beam),
    .request_timestamp (request_timestamp),
    .serving           (serving),
    .probe             (probe),
    .mem_request       (ephemeris_request),
    .mem_write         (ephemeris_write),
    .mem_row           (ephemeris_row),
    .mem_wdata         (ephemeris_wdata),
    .mem_done          (ephemeris_done),
    .mem_rdata         (ephemeris_rdata),
    .pred_ready        (pred_ready),
    .pred_candidate    (pred_candidate),
    .pred_probe        (pred_probe),
    .pred_doppler      (pred_doppler),
    .pred_delay        (pred_delay),
    .pending           (pending),
    .active            (ephemeris_active)
  );

  // Ranker
  logic ranker_clock;
  logic ranker_active;

  bte_clock_gate u_gate_ranker (
    .clk         (core_clock),
    .enable      (ranker_active || meas_valid || candidate_request || (|beam_written)
                  || (|valid_clear) || (|time_step) || reset_configuration),
    .test_enable (scan_enable),
    .gated_clk   (ranker_clock)
  );

  bte_ranker u_ranker (
    .clk                (ranker_clock),
    .rst                (reset_configuration),
    .meas_valid         (meas_valid),
    .meas_candidate     (meas_candidate),
    .meas_data          (meas_data),
    .meas_generation    (measure_generation),
    .meas_lag           (meas_lag),
    .time_step          (time_step),
    .frame_time         (frame_time),
    .handover_enable    (handover_enable),
    .probe              (probe),
    .serving            (serving),
    .hysteresis         (hysteresis),
    .dop_shift          (dop_shift),
    .delay_weight       (delay_weight),
    .max_age            (max_age),
    .beam_written       (beam_written),
    .valid_clear        (valid_clear),
    .mem_request        (candidate_request),
    .mem_write          (candidate_write),
    .mem_row            (candidate_row),
    .mem_wdata          (candidate_wdata),
    .mem_done           (candidate_done),
    .mem_rdata          (candidate_rdata),
    .handover_valid     (demod_handover_valid),
    .handover_beam      (demod_handover_beam),
    .handover_candidate (demod_handover_candidate),
    .best_candidate     (best_candidate),
    .best_valid         (best_valid),
    .best_score         (best_score),
    .measurement_valid  (measurement_valid),
    .generation         (generation),
    .pass_done          (pass_done),
    .active             (ranker_active)
  );

  // AHB slave and registers
  bte_ahb u_ahb (
    .hclk            (ahb_clock),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hready      (ahb_hready),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .core_clk        (core_clock),
    .core_rst_n      (core_rst_n),
    .core_rst_sync_n (core_rst_sync_n),
    .command_done    (command_done),
    .command_rdata   (command_rdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .command_valid   (command_valid),
    .command_write   (command_write),
    .command_address (command_address),
    .command_wdata   (command_wdata)
  );

  bte_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk               (core_clock),
    .rst               (reset_configuration),
    .command_valid     (command_valid),
    .command_write     (command_write),
    .command_address   (command_address),
    .command_wdata     (command_wdata),
    .pilot_request     (pilot_request),
    .pilot_write       (pilot_write),
    .pilot_row         (pilot_row),
    .pilot_wdata       (pilot_wdata),
    .pilot_done        (pilot_done),
    .pilot_rdata       (pilot_rdata),
    .ephemeris_request (ephemeris_request),
    .ephemeris_write   (ephemeris_write),
    .ephemeris_row     (ephemeris_row),
    .ephemeris_wdata   (ephemeris_wdata),
    .ephemeris_done    (ephemeris_done),
    .ephemeris_rdata   (ephemeris_rdata),
    .candidate_request (candidate_request),
    .candidate_write   (candidate_write),
    .candidate_row     (candidate_row),
    .candidate_wdata   (candidate_wdata),
    .candidate_done    (candidate_done),
    .candidate_rdata   (candidate_rdata),
    .short_burst       (short_burst),
    .stray_triple      (stray_triple),
    .frame_dropped     (frame_dropped),
    .frame_read        (frame_read),
    .lost_count        (lost_count),
    .pass_done         (pass_done),
    .pending           (pending),
    .measurement_valid (measurement_valid),
    .best_candidate    (best_candidate),
    .best_valid        (best_valid),
    .best_score        (best_score),
    .command_done      (command_done),
    .command_rdata     (command_rdata),
    .handover_enable   (handover_enable),
    .probe             (probe),
    .power_threshold   (power_threshold),
    .hysteresis        (hysteresis),
    .dop_shift         (dop_shift),
    .delay_weight      (delay_weight),
    .max_age           (max_age),
    .serving           (serving),
    .kp                (kp),
    .ki                (ki),
    .beam_written      (beam_written),
    .valid_clear       (valid_clear)
  );

endmodule
