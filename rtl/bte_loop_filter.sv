// PI loop filter, one integrator per beam and axis, two register stages.
// The first stage forms e*kp and e*ki with the beam's gains and fetches the
// integrator. The second updates the integrator with saturation and forms the
// correction from the same sums in parallel, so no add waits for another.
// A held frame uses e = 0, and a probe frame updates nothing and sends no word.
module bte_loop_filter (
  input  logic        clk,
  input  logic        rst,
  input  logic        error_valid,
  input  logic [2:0]  error_beam,
  input  logic        error_hold,
  input  logic        error_probe,
  input  logic [15:0] error_az,
  input  logic [15:0] error_el,
  input  logic [63:0] kp,
  input  logic [63:0] ki,
  output logic        word_valid,
  output logic [2:0]  word_beam,
  output logic [15:0] word_azimuth,
  output logic [15:0] word_elevation
);

  localparam int AXES = 2;

  logic signed [23:0] integrator [8][AXES];

  // Stage 1
  logic signed [15:0] error_value [AXES];
  logic [7:0]         proportional_gain;
  logic [7:0]         integral_gain;
  logic               update_valid;
  logic [2:0]         update_beam;
  logic               update_hold;
  logic               update_probe;
  logic signed [23:0] proportional [AXES];
  logic signed [23:0] increment [AXES];
  logic signed [23:0] integrator_old [AXES];

  // Stage 2
  logic signed [24:0] integrator_sum [AXES];
  logic signed [23:0] integrator_new [AXES];
  logic signed [17:0] proportional_term [AXES];
  logic signed [26:0] combined_sum [AXES];
  logic signed [18:0] correction_open [AXES];
  logic signed [18:0] correction_high [AXES];
  logic signed [18:0] correction_low [AXES];
  logic [15:0]        word_open [AXES];
  logic [15:0]        word_high [AXES];
  logic [15:0]        word_low [AXES];
  logic [15:0]        correction_word [AXES];

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767)
      return 16'h7fff;
    else if (value < -19'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  // Stage 1: gains, products, integrator fetch
  assign error_value[0] = error_hold ? 16'sd0 : $signed(error_az);
  assign error_value[1] = error_hold ? 16'sd0 : $signed(error_el);
  assign proportional_gain = kp[8 * error_beam +: 8];
  assign integral_gain = ki[8 * error_beam +: 8];

  always_ff @(posedge clk) begin
    if (rst)
      update_valid <= 1'b0;
    else
      update_valid <= error_valid;
  end

  always_ff @(posedge clk) begin
    update_beam <= error_beam;
    update_hold <= error_hold || error_probe;
    update_probe <= error_probe;
    for (int axis = 0; axis < AXES; axis++) begin
      proportional[axis] <= error_value[axis] * $signed({1'b0, proportional_gain});
      increment[axis] <= error_value[axis] * $signed({1'b0, integral_gain});
      integrator_old[axis] <= integrator[error_beam][axis];
    end
  end

  // Stage 2: integrator update and correction
  // The open-loop correction adds the scaled proportional term below the
  // integrator's eight fraction bits, which equals adding it after the shift.
  // The three candidate words are saturated side by side, and the
  // integrator's overflow only chooses among them, which keeps the saturation
  // off the end of the long add.
  always_comb begin
    for (int axis = 0; axis < AXES; axis++) begin
      integrator_sum[axis] = 25'(integrator_old[axis]) + 25'(increment[axis]);
      proportional_term[axis] = 18'(proportional[axis] >>> 6);
      combined_sum[axis] = {proportional_term[axis][17], proportional_term[axis], 8'd0} + 27'(integrator_old[axis]) + 27'(increment[axis]);
      correction_open[axis] = 19'(combined_sum[axis] >>> 8);
      correction_high[axis] = 19'(proportional_term[axis]) + 19'sd32767;
      correction_low[axis] = 19'(proportional_term[axis]) - 19'sd32768;
      word_open[axis] = saturate(correction_open[axis]);
      word_high[axis] = saturate(correction_high[axis]);
      word_low[axis] = saturate(correction_low[axis]);
      if (integrator_sum[axis] > 25'sd8388607) begin
        integrator_new[axis] = 24'sh7fffff;
        correction_word[axis] = word_high[axis];
      end else if (integrator_sum[axis] < -25'sd8388608) begin
        integrator_new[axis] = -24'sh800000;
        correction_word[axis] = word_low[axis];
      end else begin
        integrator_new[axis] = integrator_sum[axis][23:0];
        correction_word[axis] = word_open[axis];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int beam = 0; beam < 8; beam++) begin
        for (int axis = 0; axis < AXES; axis++) begin
          integrator[beam][axis] <= '0;
        end
      end
    end else if (update_valid && !update_hold) begin
      for (int axis = 0; axis < AXES; axis++) begin
        integrator[update_beam][axis] <= integrator_new[axis];
      end
    end
  end

  // Steering word, none for probe frames
  always_ff @(posedge clk) begin
    if (rst)
      word_valid <= 1'b0;
    else
      word_valid <= update_valid && !update_probe;
  end

  always_ff @(posedge clk) begin
    word_beam <= update_beam;
    word_azimuth <= correction_word[0];
    word_elevation <= correction_word[1];
  end

endmodule
