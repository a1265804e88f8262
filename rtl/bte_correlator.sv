// Two correlator lanes of one slice.
// Each lane adds its sample times the conjugate chip, a swap and a negate,
// into a 16-bit complex accumulator. A burst's last triple spills the sum
// including its own product, and a triple that cuts a burst short spills the
// sum before it. The spill registers drive the segment-store write port.
module bte_correlator (
  input  logic        clk,
  input  logic        rst,
  input  logic        triple_first,
  input  logic        triple_last,
  input  logic        triple_cut,
  input  logic [5:0]  triple_address,
  input  logic [23:0] sample_west,
  input  logic [23:0] sample_east,
  input  logic [1:0]  chip_west,
  input  logic [1:0]  chip_east,
  output logic        spill_valid,
  output logic [5:0]  spill_address,
  output logic [63:0] spill_data,
  output logic        active
);

  logic [15:0] accumulator_i [2];
  logic [15:0] accumulator_q [2];
  logic [15:0] sum_i [2];
  logic [15:0] sum_q [2];

  // Lane arithmetic
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [23:0] sample;
    logic [1:0]  chip;
    logic [15:0] sample_i;
    logic [15:0] sample_q;
    logic [15:0] addend_i;
    logic [15:0] addend_q;
    logic        negate_i;
    logic        negate_q;
    logic [15:0] base_i;
    logic [15:0] base_q;

    assign sample   = (lane == 0) ? sample_west : sample_east;
    assign chip     = (lane == 0) ? chip_west : chip_east;
    assign sample_i = {{4{sample[23]}}, sample[23:12]};
    assign sample_q = {{4{sample[11]}}, sample[11:0]};

    // Conjugate chip, a swap on odd codes and a negate
    assign addend_i = chip[0] ? sample_q : sample_i;
    assign addend_q = chip[0] ? sample_i : sample_q;
    assign negate_i = chip[1];
    assign negate_q = chip[1] ^ chip[0];

    assign base_i = triple_first ? 16'd0 : accumulator_i[lane];
    assign base_q = triple_first ? 16'd0 : accumulator_q[lane];

    assign sum_i[lane] = base_i + (addend_i ^ {16{negate_i}}) + {15'd0, negate_i};
    assign sum_q[lane] = base_q + (addend_q ^ {16{negate_q}}) + {15'd0, negate_q};
  end

  // Accumulators. Idle cycles carry zero samples, so the sums hold.
  always_ff @(posedge clk) begin
    accumulator_i[0] <= sum_i[0];
    accumulator_q[0] <= sum_q[0];
    accumulator_i[1] <= sum_i[1];
    accumulator_q[1] <= sum_q[1];
  end

  // Spill
  always_ff @(posedge clk) begin
    if (rst) begin
      spill_valid <= 1'b0;
    end else begin
      spill_valid <= triple_last | triple_cut;
    end
  end

  // The spill data and address load every cycle, since only the cycle
  // flagged by spill_valid reaches the macro.
  always_ff @(posedge clk) begin
    spill_address <= triple_address;
    if (triple_last) begin
      spill_data <= {sum_q[1], sum_i[1], sum_q[0], sum_i[0]};
    end else begin
      spill_data <= {accumulator_q[1], accumulator_i[1], accumulator_q[0], accumulator_i[0]};
    end
  end

  assign active = spill_valid;

endmodule
