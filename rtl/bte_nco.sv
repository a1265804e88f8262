// Per-beam NCO for the readout of a frame.
// A start loads the beam's phase and the frame's Doppler step. The angle of
// segment s is phase + s*step, and its upper eight bits select the cosine and
// sine, which leave on eight consecutive cycles starting three edges after
// the start. The beam's phase then advances by eight steps.
module bte_nco (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [2:0]  start_beam,
  input  logic [23:0] step,
  output logic [11:0] cosine,
  output logic [11:0] sine,
  output logic        active
);

  logic [23:0] phase [8];
  logic [23:0] theta;
  logic [23:0] theta_next;
  logic [23:0] step_held;
  logic [2:0]  beam;
  logic [2:0]  count;
  logic        running;
  logic        lookup;
  logic [7:0]  index;
  logic [23:0] sincos;

  assign theta_next = theta + step_held;

  // Angle sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      lookup  <= 1'b0;
    end else begin
      lookup <= running;
      if (start) begin
        running <= 1'b1;
      end else if (count == 3'd7) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      theta     <= phase[start_beam];
      step_held <= step;
      beam      <= start_beam;
      count     <= 3'd0;
    end else begin
      theta <= theta_next;
      count <= count + 3'd1;
    end
    index <= theta[23:16];
  end

  // Phase update
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 8; b++) begin
        phase[b] <= 24'd0;
      end
    end else if (running && count == 3'd7) begin
      phase[beam] <= theta_next;
    end
  end

  // Table
  always_comb begin
    case (index)
      `include "bte_sincos_table.svh"
    endcase
  end

  always_ff @(posedge clk) begin
    cosine <= sincos[23:12];
    sine   <= sincos[11:0];
  end

  assign active = running | lookup;

endmodule
