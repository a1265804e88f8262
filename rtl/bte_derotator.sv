// Derotation and coherent sum of the two lanes of one slice.
// Each segment is rotated by Booth radix-4 products with cosine and sine, two
// digits per stage over three stages, and each stage drops the low bits that
// the final shift by 11 no longer needs (4, 4, then 3). The eight derotated
// segments are summed into 20-bit lane sums, which load the output registers
// with segment 7 and hold until the next frame.
module bte_derotator #(
  parameter int PROMPT_SIDE = 0  // 0 none, 1 western lane, 2 eastern lane
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        data_valid,
  input  logic [2:0]  data_segment,
  input  logic [63:0] data,
  input  logic [17:0] cosine_digits,
  input  logic [17:0] sine_digits,
  output logic [19:0] sum_west_i,
  output logic [19:0] sum_west_q,
  output logic [19:0] sum_east_i,
  output logic [19:0] sum_east_q,
  output logic [19:0] half_i,
  output logic [19:0] half_q,
  output logic        active
);

  // Two Booth rows of x and two of y added to a partial sum. A digit is
  // {negative, two, one}, and the second digit of each pair weighs 4.
  function automatic logic signed [20:0] booth_step(
    input logic signed [16:0] partial,
    input logic signed [15:0] x,
    input logic [5:0]         x_digits,
    input logic signed [15:0] y,
    input logic [5:0]         y_digits
  );
    logic signed [16:0] x_row;
    logic signed [16:0] y_row;
    logic signed [20:0] total;
    total = 21'(partial);
    for (int k = 0; k < 2; k++) begin
      x_row = x_digits[3*k+1] ? {x, 1'b0} : (x_digits[3*k] ? {x[15], x} : 17'd0);
      y_row = y_digits[3*k+1] ? {y, 1'b0} : (y_digits[3*k] ? {y[15], y} : 17'd0);
      x_row = x_row ^ {17{x_digits[3*k+2]}};
      y_row = y_row ^ {17{y_digits[3*k+2]}};
      total = total + (21'(x_row) <<< (2 * k)) + (21'(x_digits[3*k+2]) << (2 * k))
                    + (21'(y_row) <<< (2 * k)) + (21'(y_digits[3*k+2]) << (2 * k));
    end
    return total;
  endfunction

  // Sine digits with the sign flipped, for Q*C - I*S
  function automatic logic [5:0] negated(input logic [5:0] digits);
    return digits ^ 6'b100100;
  endfunction

  logic       stage_valid [3];
  logic [2:0] stage_segment [2];
  logic       first_segment;
  logic       last_segment;

  // Stage tags, with the segment decoded one stage ahead of the sum
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid[0] <= 1'b0;
      stage_valid[1] <= 1'b0;
      stage_valid[2] <= 1'b0;
      first_segment  <= 1'b0;
      last_segment   <= 1'b0;
    end else begin
      stage_valid[0] <= data_valid;
      stage_valid[1] <= stage_valid[0];
      stage_valid[2] <= stage_valid[1];
      first_segment  <= stage_valid[1] && stage_segment[1] == 3'd0;
      last_segment   <= stage_valid[1] && stage_segment[1] == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    stage_segment[0] <= data_segment;
    stage_segment[1] <= stage_segment[0];
  end

  logic [19:0] total_i [2];
  logic [19:0] total_q [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [15:0] in_i;
    logic signed [15:0] in_q;

    assign in_i = data[32*lane +: 16];
    assign in_q = data[32*lane + 16 +: 16];

    // The low bits of each step only reach the next one through the floor
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [20:0] real_first;
    logic signed [20:0] imaginary_first;
    logic signed [20:0] real_second;
    logic signed [20:0] imaginary_second;
    logic signed [20:0] real_third;
    logic signed [20:0] imaginary_third;
    /* verilator lint_on UNUSEDSIGNAL */

    // Digits 0 and 1
    logic signed [16:0] real_partial_first;
    logic signed [16:0] imaginary_partial_first;
    logic signed [15:0] hold_i_first;
    logic signed [15:0] hold_q_first;

    assign real_first      = booth_step(17'd0, in_i, cosine_digits[5:0], in_q, sine_digits[5:0]);
    assign imaginary_first = booth_step(17'd0, in_q, cosine_digits[5:0], in_i, negated(sine_digits[5:0]));

    always_ff @(posedge clk) begin
      real_partial_first      <= real_first[20:4];
      imaginary_partial_first <= imaginary_first[20:4];
      hold_i_first            <= in_i;
      hold_q_first            <= in_q;
    end

    // Digits 2 and 3
    logic signed [16:0] real_partial_second;
    logic signed [16:0] imaginary_partial_second;
    logic signed [15:0] hold_i_second;
    logic signed [15:0] hold_q_second;

    assign real_second = booth_step(real_partial_first, hold_i_first, cosine_digits[11:6],
                                    hold_q_first, sine_digits[11:6]);
    assign imaginary_second = booth_step(imaginary_partial_first, hold_q_first, cosine_digits[11:6],
                                         hold_i_first, negated(sine_digits[11:6]));

    always_ff @(posedge clk) begin
      real_partial_second      <= real_second[20:4];
      imaginary_partial_second <= imaginary_second[20:4];
      hold_i_second            <= hold_i_first;
      hold_q_second            <= hold_q_first;
    end

    // Digits 4 and 5, derotated register
    logic signed [16:0] derotated_i;
    logic signed [16:0] derotated_q;

    assign real_third = booth_step(real_partial_second, hold_i_second, cosine_digits[17:12],
                                   hold_q_second, sine_digits[17:12]);
    assign imaginary_third = booth_step(imaginary_partial_second, hold_q_second, cosine_digits[17:12],
                                        hold_i_second, negated(sine_digits[17:12]));

    always_ff @(posedge clk) begin
      derotated_i <= real_third[19:3];
      derotated_q <= imaginary_third[19:3];
    end

    // Coherent sum
    logic [19:0] accumulator_i;
    logic [19:0] accumulator_q;

    assign total_i[lane] = (first_segment ? 20'd0 : accumulator_i) + 20'(derotated_i);
    assign total_q[lane] = (first_segment ? 20'd0 : accumulator_q) + 20'(derotated_q);

    always_ff @(posedge clk) begin
      if (stage_valid[2]) begin
        accumulator_i <= total_i[lane];
        accumulator_q <= total_q[lane];
      end
    end
  end

  // Lane sums
  always_ff @(posedge clk) begin
    if (last_segment) begin
      sum_west_i <= total_i[0];
      sum_west_q <= total_q[0];
      sum_east_i <= total_i[1];
      sum_east_q <= total_q[1];
    end
  end

  // Prompt half sum
  if (PROMPT_SIDE != 0) begin : g_half
    localparam int SIDE = PROMPT_SIDE - 1;

    logic        half_segment;
    logic [19:0] partial_i;
    logic [19:0] partial_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        half_segment <= 1'b0;
      end else begin
        half_segment <= stage_valid[1] && stage_segment[1] == 3'd3;
      end
    end

    always_ff @(posedge clk) begin
      if (half_segment) begin
        partial_i <= total_i[SIDE];
        partial_q <= total_q[SIDE];
      end
      if (last_segment) begin
        half_i <= partial_i;
        half_q <= partial_q;
      end
    end
  end else begin : g_no_half
    assign half_i = 20'd0;
    assign half_q = 20'd0;
  end

  assign active = stage_valid[0] | stage_valid[1] | stage_valid[2];

endmodule
