// Derotation and coherent sum of the two lanes of one slice.
// Each segment read from the store is rotated by the NCO angle in three
// stages: Booth radix-4 sums over the low and high three digits of cosine and
// sine, their combination with the shift by 11, and the derotated register. The
// eight derotated segments of a frame are summed into 20-bit lane sums, which
// load the output registers with segment 7 and hold until the next frame.
// The slice holding lane PROMPT also keeps the sum of segments 0 to 3.
module bte_derotator #(
  parameter int PROMPT_SIDE = 0  // 0 none, 1 western lane, 2 eastern lane
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        data_valid,
  input  logic [2:0]  data_segment,
  input  logic [63:0] data,
  input  logic [11:0] cosine,
  input  logic [11:0] sine,
  output logic [19:0] sum_west_i,
  output logic [19:0] sum_west_q,
  output logic [19:0] sum_east_i,
  output logic [19:0] sum_east_q,
  output logic [19:0] half_i,
  output logic [19:0] half_q,
  output logic        active
);

  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits[2] & !bits[1] & !bits[0]) | (!bits[2] & bits[1] & bits[0]);
    return {one, two, bits[2]};
  endfunction

  // Three Booth rows of x and three of y, the digits weighted 1, 4 and 16
  function automatic logic signed [22:0] booth_sum(
    input logic signed [15:0] x,
    input logic [2:0]         x_one,
    input logic [2:0]         x_two,
    input logic [2:0]         x_negative,
    input logic signed [15:0] y,
    input logic [2:0]         y_one,
    input logic [2:0]         y_two,
    input logic [2:0]         y_negative
  );
    logic signed [16:0] x_row;
    logic signed [16:0] y_row;
    logic signed [22:0] total;
    total = 23'd0;
    for (int k = 0; k < 3; k++) begin
      x_row = x_two[k] ? {x, 1'b0} : (x_one[k] ? {x[15], x} : 17'd0);
      y_row = y_two[k] ? {y, 1'b0} : (y_one[k] ? {y[15], y} : 17'd0);
      x_row = x_row ^ {17{x_negative[k]}};
      y_row = y_row ^ {17{y_negative[k]}};
      total = total + (23'(x_row) <<< (2 * k)) + (23'(x_negative[k]) << (2 * k))
                    + (23'(y_row) <<< (2 * k)) + (23'(y_negative[k]) << (2 * k));
    end
    return total;
  endfunction

  logic       stage_valid [3];
  logic [2:0] stage_segment [3];

  // Booth radix-4 digits of cosine and sine, shared by both lanes
  logic [5:0] cosine_one;
  logic [5:0] cosine_two;
  logic [5:0] cosine_negative;
  logic [5:0] sine_one;
  logic [5:0] sine_two;
  logic [5:0] sine_negative;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      {cosine_one[j], cosine_two[j], cosine_negative[j]} = booth_digit({cosine[2*j+1], cosine[2*j], (j == 0) ? 1'b0 : cosine[2*j-1]});
      {sine_one[j], sine_two[j], sine_negative[j]} = booth_digit({sine[2*j+1], sine[2*j], (j == 0) ? 1'b0 : sine[2*j-1]});
    end
  end

  // Stage tags
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid[0] <= 1'b0;
      stage_valid[1] <= 1'b0;
      stage_valid[2] <= 1'b0;
    end else begin
      stage_valid[0] <= data_valid;
      stage_valid[1] <= stage_valid[0];
      stage_valid[2] <= stage_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    stage_segment[0] <= data_segment;
    stage_segment[1] <= stage_segment[0];
    stage_segment[2] <= stage_segment[1];
  end

  logic first_segment;
  logic last_segment;

  assign first_segment = stage_valid[2] && stage_segment[2] == 3'd0;
  assign last_segment  = stage_valid[2] && stage_segment[2] == 3'd7;

  logic [19:0] total_i [2];
  logic [19:0] total_q [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [15:0] in_i;
    logic signed [15:0] in_q;

    assign in_i = data[32*lane +: 16];
    assign in_q = data[32*lane + 16 +: 16];

    // Booth sums of the low and high digit halves. The high half weighs 64,
    // and the low sums keep only bits 22:6, because (64h + l) >>> 11 equals
    // (h + (l >>> 6)) >>> 5.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [22:0] real_low;
    logic signed [22:0] imaginary_low;
    /* verilator lint_on UNUSEDSIGNAL */

    assign real_low = booth_sum(in_i, cosine_one[2:0], cosine_two[2:0], cosine_negative[2:0],
                                in_q, sine_one[2:0], sine_two[2:0], sine_negative[2:0]);
    assign imaginary_low = booth_sum(in_q, cosine_one[2:0], cosine_two[2:0], cosine_negative[2:0],
                                     in_i, sine_one[2:0], sine_two[2:0], ~sine_negative[2:0]);

    logic signed [22:0] real_high;
    logic signed [22:0] imaginary_high;
    logic signed [16:0] real_low_top;
    logic signed [16:0] imaginary_low_top;

    always_ff @(posedge clk) begin
      real_high <= booth_sum(in_i, cosine_one[5:3], cosine_two[5:3], cosine_negative[5:3],
                             in_q, sine_one[5:3], sine_two[5:3], sine_negative[5:3]);
      imaginary_high <= booth_sum(in_q, cosine_one[5:3], cosine_two[5:3], cosine_negative[5:3],
                                  in_i, sine_one[5:3], sine_two[5:3], ~sine_negative[5:3]);
      real_low_top      <= real_low[22:6];
      imaginary_low_top <= imaginary_low[22:6];
    end

    // Combine and shift
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [22:0] real_sum;
    logic signed [22:0] imaginary_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [16:0] rotated_i;
    logic signed [16:0] rotated_q;

    assign real_sum      = real_high + 23'(real_low_top);
    assign imaginary_sum = imaginary_high + 23'(imaginary_low_top);

    always_ff @(posedge clk) begin
      rotated_i <= real_sum[21:5];
      rotated_q <= imaginary_sum[21:5];
    end

    // Derotated register
    logic signed [16:0] derotated_i;
    logic signed [16:0] derotated_q;

    always_ff @(posedge clk) begin
      derotated_i <= rotated_i;
      derotated_q <= rotated_q;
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

    assign half_segment = stage_valid[2] && stage_segment[2] == 3'd3;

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
