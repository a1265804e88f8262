// Monopulse error of both axes on the prompt lane, eight register stages.
// We form |Σ|² and the two cross products Re(ΔΣ*), normalise |Σ|² by its
// leading one, look up the reciprocal of the normalised value and scale the
// cross product by it with a shift that undoes the normalisation. Weak,
// invalid and probe frames leave with zero error and the hold flag set.
module bte_monopulse (
  input  logic        clk,
  input  logic        rst,
  input  logic        frame_valid,
  input  logic [2:0]  frame_beam,
  input  logic        frame_invalid,
  input  logic        frame_probe,
  // The four bits below the 16-bit truncation are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] sigma_i,
  input  logic [19:0] sigma_q,
  input  logic [19:0] az_i,
  input  logic [19:0] az_q,
  input  logic [19:0] el_i,
  input  logic [19:0] el_q,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] power_threshold,
  output logic        error_valid,
  output logic [2:0]  error_beam,
  output logic        error_hold,
  output logic        error_probe,
  output logic [15:0] error_az,
  output logic [15:0] error_el
);

  // Frame control, stages 1 to 7
  logic [7:1] valid_stage;
  logic [2:0] beam_stage [1:7];
  logic [7:1] hold_stage;
  logic [7:1] probe_stage;

  // Shared products, |Σ|² terms then the ΔAz and the ΔEl terms
  logic signed [15:0] sigma_held [2];
  logic signed [15:0] az_held [2];
  logic signed [15:0] el_held [2];
  logic signed [15:0] operand [2];
  logic signed [15:0] factor [2];
  logic signed [23:0] product_low [2];
  logic signed [23:0] product_high [2];
  logic signed [31:0] product [2];
  logic signed [32:0] product_sum;

  // Normalisation and reciprocal
  logic [31:0]        den;
  logic signed [32:0] num_az;
  logic signed [32:0] num_el;
  logic [31:0]        leading;
  logic [4:0]         leading_position;
  logic [7:0]         normalised;
  logic               weak_frame;
  logic [7:0]         idx;
  logic [9:0]         reciprocal;
  logic [9:0]         scale;
  logic [4:0]         shift_stage [4:7];

  // Scaling
  logic signed [37:0] scaled_az_low;
  logic signed [37:0] scaled_az_high;
  logic signed [37:0] scaled_el_low;
  logic signed [37:0] scaled_el_high;
  logic signed [42:0] scaled_az;
  logic signed [42:0] scaled_el;
  logic signed [46:0] shifted_az;
  logic signed [46:0] shifted_el;

  function automatic logic [15:0] saturate(input logic signed [46:0] value);
    if (value > 47'sd32767)
      return 16'h7fff;
    else if (value < -47'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  // Control pipeline
  always_ff @(posedge clk) begin
    if (rst)
      valid_stage <= '0;
    else
      valid_stage <= {valid_stage[6:1], frame_valid};
  end

  always_ff @(posedge clk) begin
    beam_stage[1] <= frame_beam;
    probe_stage[1] <= frame_probe;
    hold_stage[1] <= frame_invalid || frame_probe;
    for (int stage = 2; stage <= 7; stage++) begin
      beam_stage[stage] <= beam_stage[stage - 1];
      probe_stage[stage] <= probe_stage[stage - 1];
      if (stage == 4)
        hold_stage[stage] <= hold_stage[stage - 1] || weak_frame;
      else
        hold_stage[stage] <= hold_stage[stage - 1];
    end
  end

  // Stages 1 to 3: products
  // Frames are at least 16 cycles apart, so two multipliers form the |Σ|²
  // terms on edge W+16, the ΔAz terms on W+17 and the ΔEl terms on W+18, and
  // one adder sums each pair on the edge after its products.
  always_ff @(posedge clk) begin
    if (frame_valid) begin
      sigma_held[0] <= sigma_i[19:4];
      sigma_held[1] <= sigma_q[19:4];
      az_held[0] <= az_i[19:4];
      az_held[1] <= az_q[19:4];
      el_held[0] <= el_i[19:4];
      el_held[1] <= el_q[19:4];
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (valid_stage[1]) begin
        operand[k] = az_held[k];
        factor[k] = sigma_held[k];
      end else if (valid_stage[2]) begin
        operand[k] = el_held[k];
        factor[k] = sigma_held[k];
      end else begin
        operand[k] = k == 0 ? sigma_i[19:4] : sigma_q[19:4];
        factor[k] = operand[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      product_low[k] <= operand[k] * $signed({1'b0, factor[k][7:0]});
      product_high[k] <= operand[k] * $signed(factor[k][15:8]);
      product[k] <= {{8{product_low[k][23]}}, product_low[k]} + {product_high[k], 8'd0};
    end
  end

  assign product_sum = {product[0][31], product[0]} + {product[1][31], product[1]};

  always_ff @(posedge clk) begin
    if (valid_stage[2])
      den <= product_sum[31:0];
    if (valid_stage[3])
      num_az <= product_sum;
    if (valid_stage[4])
      num_el <= product_sum;
  end

  // Stage 4: leading one, normalised index, weak test
  always_comb begin
    leading_position = '0;
    normalised = '0;
    for (int i = 0; i < 32; i++) begin
      leading[i] = den[i] && (den >> (i + 1)) == 32'd0;
      leading_position = leading_position | (leading[i] ? 5'(i) : 5'd0);
      normalised = normalised | ({8{leading[i]}} & 8'((den << (31 - i)) >> 23));
    end
  end

  assign weak_frame = den < power_threshold || den == 32'd0;

  always_ff @(posedge clk) begin
    idx <= normalised;
    shift_stage[4] <= leading_position;
  end

  // Stage 5: reciprocal
  always_comb begin
    case (idx)
`include "bte_reciprocal_table.svh"
    endcase
  end

  always_ff @(posedge clk) begin
    scale <= reciprocal;
    shift_stage[5] <= shift_stage[4];
  end

  // Stage 6: num * r in two halves of r
  always_ff @(posedge clk) begin
    scaled_az_low <= num_az * $signed({1'b0, scale[4:0]});
    scaled_az_high <= num_az * $signed({1'b0, scale[9:5]});
    scaled_el_low <= num_el * $signed({1'b0, scale[4:0]});
    scaled_el_high <= num_el * $signed({1'b0, scale[9:5]});
    shift_stage[6] <= shift_stage[5];
  end

  // Stage 7: sum of halves
  always_ff @(posedge clk) begin
    scaled_az <= {{5{scaled_az_low[37]}}, scaled_az_low} + {scaled_az_high, 5'd0};
    scaled_el <= {{5{scaled_el_low[37]}}, scaled_el_low} + {scaled_el_high, 5'd0};
    shift_stage[7] <= shift_stage[6];
  end

  // Stage 8: shift by m - 4 and saturate
  // Shifting num*r*16 right by m gives the left shift for m < 4 with one shifter.
  assign shifted_az = $signed({scaled_az, 4'd0}) >>> shift_stage[7];
  assign shifted_el = $signed({scaled_el, 4'd0}) >>> shift_stage[7];

  always_ff @(posedge clk) begin
    if (rst)
      error_valid <= 1'b0;
    else
      error_valid <= valid_stage[7];
  end

  always_ff @(posedge clk) begin
    error_beam <= beam_stage[7];
    error_hold <= hold_stage[7];
    error_probe <= probe_stage[7];
    error_az <= hold_stage[7] ? 16'd0 : saturate(shifted_az);
    error_el <= hold_stage[7] ? 16'd0 : saturate(shifted_el);
  end

endmodule
