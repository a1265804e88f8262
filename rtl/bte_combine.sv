// This unit carries the coherent sums east and measures each frame. The prompt
// and Δ sums reach the monopulse unit through two register stages, while the Σ
// lane sums travel through one register per pair of slices, two lanes a cycle,
// with the prompt lane's Doppler halves as one extra item. Four shared squarers
// turn each item into two lane powers (or, for the Doppler item, quarter-square
// products), and a running peak and total give the SINR through one shared
// logarithm, in time for the ranker on edge W+38.
module bte_combine #(
  parameter int LANES = 16
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                sums_valid,
  input  logic [2:0]          sums_beam,
  input  logic                sums_invalid,
  input  logic                sums_probe,
  input  logic [4:0]          sums_candidate,
  input  logic [15:0]         sums_time,
  input  logic [2:0]          sums_lag,
  input  logic [2:0]          time_step,
  // The low four bits of every lane but the prompt are dropped by the >>> 4.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20*LANES-1:0] lane_i,
  input  logic [20*LANES-1:0] lane_q,
  input  logic [19:0]         prompt_half_i,
  input  logic [19:0]         prompt_half_q,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [19:0]         az_i,
  input  logic [19:0]         az_q,
  input  logic [19:0]         el_i,
  input  logic [19:0]         el_q,

  output logic                frame_valid,
  output logic [2:0]          frame_beam,
  output logic                frame_invalid,
  output logic                frame_probe,
  output logic [19:0]         frame_sigma_i,
  output logic [19:0]         frame_sigma_q,
  output logic [19:0]         frame_az_i,
  output logic [19:0]         frame_az_q,
  output logic [19:0]         frame_el_i,
  output logic [19:0]         frame_el_q,

  output logic                meas_valid,
  output logic [4:0]          meas_candidate,
  output logic [47:0]         meas_data,
  output logic [2:0]          meas_lag,

  output logic                active
);

  localparam int PROMPT = LANES / 2;
  localparam int SUM_SLICES = LANES / 2;
  localparam int GROUPS = (SUM_SLICES + 1) / 2;
  localparam int PROMPT_SLICE = PROMPT / 2;
  localparam int PROMPT_GROUP = (SUM_SLICES - 1 - PROMPT_SLICE) / 2;
  localparam int DOPPLER_ITEM = 2 * PROMPT_GROUP + 2;
  localparam int ITEMS = SUM_SLICES + 1;

  // Edge on which item 0 enters the chain's eastern register, chosen so that
  // the SINR lands on W+38 exactly. The slack is spent at the start, where the
  // slice registers hold the sums for free.
  localparam int FIRST_EDGE = 28 - SUM_SLICES;

  // Items leave the chain east to west, with the Doppler item right after the
  // prompt group's own two slices.
  function automatic int slice_of_item(input int item);
    if (item < DOPPLER_ITEM)
      return SUM_SLICES - 1 - item;
    return SUM_SLICES - item;
  endfunction

  // Row i of a folded squarer: bit i times {bits above i, 0, 1} at weight 2i
  function automatic logic [32:0] square_row(input logic [15:0] value, input int i);
    logic [32:0] row;
    row = (33'(value >> (i + 1)) << (2 * i + 2)) | (33'd1 << (2 * i));
    return row & {33{value[i]}};
  endfunction

  // A negative operand x arrives as ~x and is squared as (~x)^2 + 2(~x) + 1,
  // so the array needs no negation ahead of it. The low half holds rows 0 to
  // 5, the high half the rest and the correction row, which gives both at most
  // six rows a column.
  function automatic logic [22:0] square_low(input logic [15:0] folded);
    logic [32:0] sum;
    sum = '0;
    for (int i = 0; i < 6; i++)
      sum = sum + square_row(folded, i);
    return sum[22:0];
  endfunction

  function automatic logic [32:0] square_high(input logic [15:0] folded, input logic negative);
    logic [32:0] sum;
    sum = {16'd0, folded, 1'b1} & {33{negative}};
    for (int i = 6; i < 16; i++)
      sum = sum + square_row(folded, i);
    return sum;
  endfunction

  function automatic logic [1:0] nibble_top(input logic [3:1] nibble);
    return {nibble[3] | nibble[2], nibble[3] | (~nibble[2] & nibble[1])};
  endfunction

  function automatic logic [5:0] leading_one(input logic [35:0] value);
    logic [8:0] nibble_nonzero;
    logic [5:0] position;
    for (int n = 0; n < 9; n++)
      nibble_nonzero[n] = |value[4*n +: 4];
    position = '0;
    for (int n = 0; n < 9; n++)
      if (nibble_nonzero[n] && (nibble_nonzero >> (n + 1)) == 9'd0)
        position = position | {4'(n), nibble_top(value[4*n+1 +: 3])};
    return position;
  endfunction

  // Frame timeline: bit n is high in the cycle after edge W+n
  logic [37:14] frame_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_stage <= '0;
    end else begin
      frame_stage <= {frame_stage[36:14], sums_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else begin
      active <= sums_valid | (|frame_stage);
    end
  end

  // Prompt and Δ sums to the monopulse unit
  logic [2:0]  middle_beam;
  logic        middle_invalid;
  logic        middle_probe;
  logic [19:0] middle_sigma_i;
  logic [19:0] middle_sigma_q;
  logic [19:0] middle_az_i;
  logic [19:0] middle_az_q;
  logic [19:0] middle_el_i;
  logic [19:0] middle_el_q;

  always_ff @(posedge clk) begin
    middle_beam <= sums_beam;
    middle_invalid <= sums_invalid;
    middle_probe <= sums_probe;
    middle_sigma_i <= lane_i[20*PROMPT +: 20];
    middle_sigma_q <= lane_q[20*PROMPT +: 20];
    middle_az_i <= az_i;
    middle_az_q <= az_q;
    middle_el_i <= el_i;
    middle_el_q <= el_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= frame_stage[14];
    end
  end

  always_ff @(posedge clk) begin
    frame_beam <= middle_beam;
    frame_invalid <= middle_invalid;
    frame_probe <= middle_probe;
    frame_sigma_i <= middle_sigma_i;
    frame_sigma_q <= middle_sigma_q;
    frame_az_i <= middle_az_i;
    frame_az_q <= middle_az_q;
    frame_el_i <= middle_el_i;
    frame_el_q <= middle_el_q;
  end

  // Frame context for the measurement
  logic [15:0] held_time;
  logic [2:0]  held_lag;
  logic [4:0]  held_candidate;
  logic        held_invalid;

  function automatic logic [2:0] lag_add(input logic [2:0] lag, input logic [2:0] step);
    return 4'(lag) + 4'(step) > 4'd4 ? 3'd4 : lag + step;
  endfunction

  always_ff @(posedge clk) begin
    if (frame_stage[23]) begin
      held_time <= sums_time;
      held_candidate <= sums_candidate;
      held_invalid <= sums_invalid;
    end
  end

  always_ff @(posedge clk) begin
    held_lag <= lag_add(frame_stage[23] ? sums_lag : held_lag, time_step);
    meas_lag <= lag_add(frame_stage[37] ? held_lag : meas_lag, time_step);
  end

  // East-bound chain
  // An item is four 16-bit components: odd lane I and Q in [31:0], even lane
  // I and Q in [63:32]. The Doppler item carries B_Q, A_I, B_I and A_Q in the
  // same places. Each group register loads its own slices on the cycles that
  // a westward token marks, and passes the western groups' items on otherwise.
  logic [GROUPS-1:0][63:0] chain;
  logic [GROUPS-1:0]       token;

  assign token[0] = frame_stage[FIRST_EDGE - 2];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int EAST_SLICE = SUM_SLICES - 1 - 2 * g;
    localparam int WEST_SLICE = EAST_SLICE - 1;

    logic        load_east;
    logic [63:0] east_item;
    logic [63:0] upstream;

    assign east_item = {lane_q[20*(2*EAST_SLICE) + 4 +: 16],
                        lane_i[20*(2*EAST_SLICE) + 4 +: 16],
                        lane_q[20*(2*EAST_SLICE+1) + 4 +: 16],
                        lane_i[20*(2*EAST_SLICE+1) + 4 +: 16]};

    if (g == GROUPS - 1) begin : g_west_end
      assign upstream = chain[g];
    end else begin : g_inner
      assign upstream = chain[g+1];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        load_east <= 1'b0;
      end else begin
        load_east <= token[g];
      end
    end

    if (WEST_SLICE < 0) begin : g_single
      always_ff @(posedge clk) begin
        if (load_east) begin
          chain[g] <= east_item;
        end else begin
          chain[g] <= upstream;
        end
      end
    end else if (g != PROMPT_GROUP) begin : g_pair
      logic        load_west;
      logic [63:0] west_item;

      assign west_item = {lane_q[20*(2*WEST_SLICE) + 4 +: 16],
                          lane_i[20*(2*WEST_SLICE) + 4 +: 16],
                          lane_q[20*(2*WEST_SLICE+1) + 4 +: 16],
                          lane_i[20*(2*WEST_SLICE+1) + 4 +: 16]};

      if (g < GROUPS - 1) begin : g_token
        assign token[g+1] = load_east;
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          load_west <= 1'b0;
        end else begin
          load_west <= load_east;
        end
      end

      always_ff @(posedge clk) begin
        if (load_east) begin
          chain[g] <= east_item;
        end else if (load_west) begin
          chain[g] <= west_item;
        end else begin
          chain[g] <= upstream;
        end
      end
    end else begin : g_prompt
      logic        load_west;
      logic        load_doppler;
      logic [63:0] west_item;
      logic [63:0] doppler_item;

      assign west_item = {lane_q[20*(2*WEST_SLICE) + 4 +: 16],
                          lane_i[20*(2*WEST_SLICE) + 4 +: 16],
                          lane_q[20*(2*WEST_SLICE+1) + 4 +: 16],
                          lane_i[20*(2*WEST_SLICE+1) + 4 +: 16]};

      // B = full sum less A
      assign doppler_item = {prompt_half_q[19:4],
                             16'((lane_i[20*PROMPT +: 20] - prompt_half_i) >> 4),
                             prompt_half_i[19:4],
                             16'((lane_q[20*PROMPT +: 20] - prompt_half_q) >> 4)};

      // The Doppler item takes one slot, so the western groups start a
      // cycle later.
      assign token[g+1] = load_west;

      always_ff @(posedge clk) begin
        if (rst) begin
          load_west <= 1'b0;
          load_doppler <= 1'b0;
        end else begin
          load_west <= load_east;
          load_doppler <= load_west;
        end
      end

      always_ff @(posedge clk) begin
        if (load_east) begin
          chain[g] <= east_item;
        end else if (load_west) begin
          chain[g] <= west_item;
        end else if (load_doppler) begin
          chain[g] <= doppler_item;
        end else begin
          chain[g] <= upstream;
        end
      end
    end
  end

  // Arrival in the pointing region
  logic [63:0] arrival;

  always_ff @(posedge clk) begin
    arrival <= chain[0];
  end

  // Squarer operands
  // The Doppler item becomes B_Q + A_I, B_I - A_Q, B_Q - A_I and B_I + A_Q.
  // Their squares, summed in pairs like lane powers, differ by 4 times the
  // cross product (quarter-square multiplication), so no multiplier is needed.
  // Each operand is held as its sign and its value or ones' complement.
  logic [3:0][16:0] arrival_wide;
  logic [3:0][16:0] operand_sum;
  logic [3:0][16:0] operand;
  logic             doppler_at_operand;

  assign doppler_at_operand = frame_stage[FIRST_EDGE + 1 + DOPPLER_ITEM];

  for (genvar j = 0; j < 4; j++) begin : g_arrival
    assign arrival_wide[j] = {arrival[16*j+15], arrival[16*j +: 16]};
  end

  assign operand_sum[0] = arrival_wide[0] + arrival_wide[1];
  assign operand_sum[1] = arrival_wide[2] - arrival_wide[3];
  assign operand_sum[2] = arrival_wide[0] - arrival_wide[1];
  assign operand_sum[3] = arrival_wide[2] + arrival_wide[3];

  for (genvar j = 0; j < 4; j++) begin : g_operand
    logic [16:0] selected;

    assign selected = doppler_at_operand ? operand_sum[j] : arrival_wide[j];

    always_ff @(posedge clk) begin
      operand[j] <= {selected[16], selected[15:0] ^ {16{selected[16]}}};
    end
  end

  // Squarer halves
  logic [3:0][22:0] square_lower;
  logic [3:0][32:0] square_upper;

  for (genvar j = 0; j < 4; j++) begin : g_square
    always_ff @(posedge clk) begin
      square_lower[j] <= square_low(operand[j][15:0]);
      square_upper[j] <= square_high(operand[j][15:0], operand[j][16]);
    end
  end

  // Lane powers, odd lane in power[0] and even lane in power[1]
  logic [1:0][33:0] power;

  for (genvar j = 0; j < 2; j++) begin : g_power
    always_ff @(posedge clk) begin
      power[j] <= 34'(square_lower[2*j]) + 34'(square_upper[2*j])
                + 34'(square_lower[2*j+1]) + 34'(square_upper[2*j+1]);
    end
  end

  // Pair maximum and pair sum
  // Ties go to the even lane, the lower index. For the Doppler item the sum
  // becomes the difference, 4 times the cross product.
  logic        doppler_at_pair;
  logic        even_wins;
  logic [34:0] pair_mask;
  logic [31:0] pair_power;
  logic        pair_odd;
  logic [34:0] pair_sum;

  assign doppler_at_pair = frame_stage[FIRST_EDGE + 4 + DOPPLER_ITEM];
  assign even_wins = power[1][31:0] >= power[0][31:0];
  assign pair_mask = {35{doppler_at_pair}};

  always_ff @(posedge clk) begin
    pair_power <= even_wins ? power[1][31:0] : power[0][31:0];
    pair_odd <= ~even_wins;
    pair_sum <= {1'b0, power[0]}
              + ({1'b0, power[1]} ^ pair_mask)
              + {34'd0, doppler_at_pair};
  end

  // Running peak and total
  // Slices arrive from the highest index down, so a later pair that equals
  // the peak has the lower index and takes over.
  logic        first_pair;
  logic        later_pair;
  logic        doppler_at_total;
  logic [3:0]  pair_slice;
  logic [31:0] peak_power;
  logic [4:0]  peak_lane;
  logic [35:0] total_power;
  logic [20:0] doppler_scaled;
  logic [15:0] doppler;

  assign first_pair = frame_stage[FIRST_EDGE + 5];
  assign doppler_at_total = frame_stage[FIRST_EDGE + 5 + DOPPLER_ITEM];
  assign doppler_scaled = pair_sum[34:14];

  always_comb begin
    later_pair = 1'b0;
    pair_slice = '0;
    for (int k = 0; k < ITEMS; k++) begin
      if (k != DOPPLER_ITEM) begin
        if (k != 0)
          later_pair = later_pair | frame_stage[FIRST_EDGE + 5 + k];
        pair_slice = pair_slice | (frame_stage[FIRST_EDGE + 5 + k] ? 4'(slice_of_item(k)) : 4'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_pair || (later_pair && pair_power >= peak_power)) begin
      peak_power <= pair_power;
      peak_lane <= {pair_slice, pair_odd};
    end
    if (first_pair || later_pair) begin
      total_power <= (first_pair ? 36'd0 : total_power) + {3'd0, pair_sum[32:0]};
    end
  end

  // Doppler residual, cross >>> 12 clamped to 16 bits
  always_ff @(posedge clk) begin
    if (doppler_at_total) begin
      if (doppler_scaled[20:15] == {6{doppler_scaled[15]}}) begin
        doppler <= doppler_scaled[15:0];
      end else begin
        doppler <= doppler_scaled[20] ? 16'h8000 : 16'h7fff;
      end
    end
  end

  // Noise
  logic [35:0] noise_power;

  always_ff @(posedge clk) begin
    if (frame_stage[34]) begin
      noise_power <= total_power - {4'd0, peak_power};
    end
  end

  // Shared logarithm, peak on edges W+35 and W+36, noise a cycle later
  logic [35:0] log_first_input;
  logic [35:0] log_second_input;
  logic [38:0] log_extended;
  logic [5:0]  log_exponent;
  logic [8:0]  log_value;
  logic [8:0]  log_peak;
  logic [8:0]  log_noise;

  assign log_first_input = frame_stage[35] ? noise_power : {4'd0, peak_power};
  assign log_second_input = frame_stage[36] ? noise_power : {4'd0, peak_power};
  assign log_extended = {log_second_input, 3'd0};
  assign log_value = {log_exponent, log_extended[log_exponent +: 3]};

  always_ff @(posedge clk) begin
    if (frame_stage[34] || frame_stage[35]) begin
      log_exponent <= leading_one(log_first_input);
    end
    if (frame_stage[35]) begin
      log_peak <= log_value;
    end
    if (frame_stage[36]) begin
      log_noise <= log_value;
    end
  end

  // Measurement to the ranker
  logic [9:0] sinr_difference;
  logic [7:0] sinr;
  logic [7:0] delay_residual;

  assign sinr_difference = {1'b0, log_peak} - {1'b0, log_noise};
  assign delay_residual = {3'd0, peak_lane} - 8'(PROMPT);

  always_comb begin
    if ($signed(sinr_difference) > 10'sd127) begin
      sinr = 8'h7f;
    end else if ($signed(sinr_difference) < -10'sd128) begin
      sinr = 8'h80;
    end else begin
      sinr = sinr_difference[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      meas_valid <= 1'b0;
    end else begin
      meas_valid <= frame_stage[37] & ~held_invalid;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_stage[37]) begin
      meas_candidate <= held_candidate;
      meas_data <= {held_time, doppler, delay_residual, sinr};
    end
  end

endmodule
