// Doppler and delay prediction per beam from the serving candidate's polynomials.
// A request starts an evaluation at once, or waits in a one-entry buffer while
// another runs. The evaluation reads the candidate's four rows back to back,
// runs both Horner chains interleaved through one pipelined multiplier, and
// writes the beam's table entry 16 cycles after the request, unless the set
// was pending or committed meanwhile. AHB takes every port cycle left free.
module bte_ephemeris (
  input  logic         clk,
  input  logic         rst,
  input  logic         request,
  input  logic [2:0]   request_beam,
  input  logic [47:0]  request_timestamp,
  input  logic [39:0]  serving,
  input  logic [7:0]   probe,
  input  logic         mem_request,
  input  logic         mem_write,
  input  logic [6:0]   mem_row,
  input  logic [63:0]  mem_wdata,
  output logic         mem_done,
  output logic [63:0]  mem_rdata,
  output logic [7:0]   pred_ready,
  output logic [39:0]  pred_candidate,
  output logic [7:0]   pred_probe,
  output logic [191:0] pred_doppler,
  output logic [191:0] pred_delay,
  output logic [31:0]  pending,
  output logic         active
);

  // Evaluation steps, each the cycle before the edge that acts
  localparam int STEP_REFERENCE = 2;
  localparam int STEP_LAST_READ = 3;
  localparam int STEP_DOPPLER_TERMS = 3;
  localparam int STEP_DELAY_TERMS = 4;
  localparam int STEP_SQUARE_TERMS = 5;
  localparam int STEP_PENDING = 5;
  localparam int STEP_DOPPLER_SQUARE = 6;
  localparam int STEP_DELAY_SQUARE = 7;
  localparam int STEP_DOPPLER_LINEAR = 9;
  localparam int STEP_DELAY_LINEAR = 10;
  localparam int STEP_DOPPLER_CONSTANT = 13;
  localparam int STEP_DELAY_CONSTANT = 14;
  localparam int STEP_WRITE = 15;

  // Waiting request
  logic        buffer_valid;
  logic [2:0]  buffer_beam;
  logic [47:0] buffer_time;
  logic [4:0]  buffer_candidate;
  logic        buffer_probe;

  // Evaluation control
  logic        start;
  logic [2:0]  start_beam;
  logic [47:0] start_time;
  logic [4:0]  start_candidate;
  logic        start_probe;
  logic        evaluating;
  logic [3:0]  step;
  logic [2:0]  eval_beam;
  logic [4:0]  eval_candidate;
  logic        eval_probe;
  logic [47:0] eval_time;
  logic        discard;
  logic        engine_read;

  // Coefficients and time difference
  logic [47:0]        reference_time;
  logic signed [23:0] doppler_constant;
  logic signed [23:0] doppler_linear;
  logic signed [23:0] delay_constant;
  logic signed [23:0] delay_linear;
  logic signed [23:0] doppler_square;
  logic signed [23:0] delay_square;
  logic [14:0]        difference_low;
  logic [23:0]        difference_high;
  logic [15:0]        dt;

  // Shared multiplier and Horner sum
  logic signed [24:0] multiplicand;
  logic signed [28:0] partial [4];
  logic signed [32:0] partial_sum [2];
  logic signed [24:0] product;
  logic signed [23:0] coefficient;
  logic signed [25:0] horner_sum;
  logic [23:0]        doppler_result;

  // Memory port
  logic        sram_enable;
  logic        sram_write;
  logic [6:0]  sram_address;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;
  logic        ahb_grant;
  logic        ahb_issued;
  logic        ahb_issued_read;
  logic        ahb_operated;
  logic        ahb_operated_read;

  function automatic logic [23:0] clamp24(input logic signed [25:0] value);
    if (value > 26'sd8388607)
      return 24'h7fffff;
    else if (value < -26'sd8388608)
      return 24'h800000;
    else
      return value[23:0];
  endfunction

  // Start at once when idle, else wait in the buffer
  // A request in the cycle the buffer would start replaces it.
  assign start = !evaluating && (request || buffer_valid);
  assign start_beam = request ? request_beam : buffer_beam;
  assign start_time = request ? request_timestamp : buffer_time;
  assign start_candidate = request ? serving[5 * request_beam +: 5] : buffer_candidate;
  assign start_probe = request ? probe[request_beam] : buffer_probe;

  always_ff @(posedge clk) begin
    if (rst)
      buffer_valid <= 1'b0;
    else if (evaluating && request)
      buffer_valid <= 1'b1;
    else if (start)
      buffer_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (request) begin
      buffer_beam <= request_beam;
      buffer_time <= request_timestamp;
      buffer_candidate <= serving[5 * request_beam +: 5];
      buffer_probe <= probe[request_beam];
    end
  end

  // Evaluation control
  assign engine_read = start || (evaluating && step <= 4'(STEP_LAST_READ));

  always_ff @(posedge clk) begin
    if (rst) begin
      evaluating <= 1'b0;
      step <= '0;
    end else if (start) begin
      evaluating <= 1'b1;
      step <= 4'd1;
    end else if (evaluating) begin
      evaluating <= step != 4'(STEP_WRITE);
      step <= step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      eval_beam <= start_beam;
      eval_candidate <= start_candidate;
      eval_probe <= start_probe;
      eval_time <= start_time;
    end
  end

  // The set must be free of commits from the first read to the table write.
  always_ff @(posedge clk) begin
    if (start)
      discard <= 1'b0;
    else if (ahb_grant && mem_write && mem_row[6:2] == eval_candidate)
      discard <= 1'b1;
    else if (step == 4'(STEP_PENDING) && pending[eval_candidate])
      discard <= 1'b1;
  end

  // Row captures and time difference
  always_ff @(posedge clk) begin
    if (step == 4'(STEP_REFERENCE))
      reference_time <= sram_rdata[47:0];
    if (step == 4'(STEP_DOPPLER_TERMS)) begin
      doppler_constant <= sram_rdata[23:0];
      doppler_linear <= sram_rdata[47:24];
    end
    if (step == 4'(STEP_DELAY_TERMS)) begin
      delay_constant <= sram_rdata[23:0];
      delay_linear <= sram_rdata[47:24];
    end
    if (step == 4'(STEP_SQUARE_TERMS)) begin
      doppler_square <= sram_rdata[23:0];
      delay_square <= sram_rdata[47:24];
    end
  end

  always_ff @(posedge clk) begin
    difference_low <= 15'(({1'b0, eval_time[23:0]} - {1'b0, reference_time[23:0]}) >> 10);
    difference_high <= eval_time[47:24] - reference_time[47:24] - 24'(difference_low[14]);
  end

  // dt = clamp(difference >>> 10, 0, 65535)
  always_ff @(posedge clk) begin
    if (difference_high[23])
      dt <= '0;
    else if (difference_high[22:2] != 21'd0)
      dt <= 16'hffff;
    else
      dt <= {difference_high[1:0], difference_low[13:0]};
  end

  // Multiplier stage 1: four digits of dt
  always_comb begin
    if (step == 4'(STEP_DOPPLER_SQUARE))
      multiplicand = 25'(doppler_square);
    else if (step == 4'(STEP_DELAY_SQUARE))
      multiplicand = 25'(delay_square);
    else
      multiplicand = horner_sum[24:0];
  end

  always_ff @(posedge clk) begin
    for (int digit = 0; digit < 4; digit++) begin
      partial[digit] <= multiplicand * $signed({1'b0, dt[4 * digit +: 4]});
    end
  end

  // Multiplier stages 2 and 3, keeping product >>> 16
  always_ff @(posedge clk) begin
    partial_sum[0] <= 33'(partial[0]) + (33'(partial[1]) <<< 4);
    partial_sum[1] <= 33'(partial[2]) + (33'(partial[3]) <<< 4);
    product <= 25'((41'(partial_sum[0]) + (41'(partial_sum[1]) <<< 8)) >>> 16);
  end

  // Horner step
  always_comb begin
    case (step)
      4'(STEP_DOPPLER_LINEAR):
        coefficient = doppler_linear;
      4'(STEP_DELAY_LINEAR):
        coefficient = delay_linear;
      4'(STEP_DOPPLER_CONSTANT):
        coefficient = doppler_constant;
      default:
        coefficient = delay_constant;
    endcase
  end

  always_ff @(posedge clk) begin
    if (step == 4'(STEP_DOPPLER_LINEAR) || step == 4'(STEP_DELAY_LINEAR) || step == 4'(STEP_DOPPLER_CONSTANT) || step == 4'(STEP_DELAY_CONSTANT))
      horner_sum <= 26'(product) + 26'(coefficient);
    if (step == 4'(STEP_DELAY_CONSTANT))
      doppler_result <= clamp24(horner_sum);
  end

  // Prediction table
  always_ff @(posedge clk) begin
    if (rst) begin
      pred_ready <= '0;
      pred_candidate <= '0;
      pred_probe <= '0;
      pred_doppler <= '0;
      pred_delay <= '0;
    end else if (evaluating && step == 4'(STEP_WRITE) && !discard) begin
      for (int beam = 0; beam < 8; beam++) begin
        if (eval_beam == 3'(beam)) begin
          pred_ready[beam] <= 1'b1;
          pred_candidate[5 * beam +: 5] <= eval_candidate;
          pred_probe[beam] <= eval_probe;
          pred_doppler[24 * beam +: 24] <= doppler_result;
          pred_delay[24 * beam +: 24] <= clamp24(horner_sum);
        end
      end
    end
  end

  // Memory port, engine first
  assign ahb_grant = mem_request && !engine_read && !ahb_issued && !ahb_operated && !mem_done;

  always_ff @(posedge clk) begin
    if (rst)
      sram_enable <= 1'b0;
    else
      sram_enable <= engine_read || ahb_grant;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      sram_write <= 1'b0;
      sram_address <= {start_candidate, 2'd0};
    end else if (engine_read) begin
      sram_write <= 1'b0;
      sram_address <= {eval_candidate, step[1:0]};
    end else if (ahb_grant) begin
      sram_write <= mem_write;
      sram_address <= mem_row;
      sram_wdata <= mem_wdata;
    end
  end

  bte_sram_1p_128x64 u_sram (
    .clk          (clk),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_wdata),
    .read_data    (sram_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ahb_issued <= 1'b0;
      ahb_operated <= 1'b0;
      mem_done <= 1'b0;
    end else begin
      ahb_issued <= ahb_grant;
      ahb_operated <= ahb_issued;
      mem_done <= ahb_operated;
    end
  end

  always_ff @(posedge clk) begin
    ahb_issued_read <= !mem_write;
    ahb_operated_read <= ahb_issued_read;
    if (ahb_operated && ahb_operated_read)
      mem_rdata <= sram_rdata;
  end

  // Pending marks, set by the commit of row 4c and cleared by row 4c+3
  // They have no reset, so a set whose rewrite a core reset cut stays marked.
  always_ff @(posedge clk) begin
    if (ahb_grant && mem_write && mem_row[1:0] == 2'd0)
      pending[mem_row[6:2]] <= 1'b1;
    else if (ahb_grant && mem_write && mem_row[1:0] == 2'd3)
      pending[mem_row[6:2]] <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      active <= 1'b0;
    else
      active <= request || mem_request || buffer_valid || evaluating || ahb_issued || ahb_operated || mem_done;
  end

endmodule
