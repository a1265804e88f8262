// Per-beam NCO for the readout of a frame.
// The angle of segment s is phase + s*step, and its upper eight bits select
// the cosine and sine. They leave as Booth radix-4 digits on eight cycles from
// the third edge after the start, digits 2 to 5 staggered to meet the later
// derotator stages. The beam's phase then advances by eight steps.
module bte_nco (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [2:0]  start_beam,
  input  logic [23:0] step,
  output logic [17:0] cosine_digits,
  output logic [17:0] sine_digits,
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

  // Booth digits {negative, two, one}
  function automatic logic [17:0] booth_digits(input logic [11:0] value);
    logic [12:0] bits;
    bits = {value, 1'b0};
    for (int j = 0; j < 6; j++) begin
      booth_digits[3*j]   = bits[2*j+1] ^ bits[2*j];
      booth_digits[3*j+1] = (bits[2*j+2] && !bits[2*j+1] && !bits[2*j])
                            || (!bits[2*j+2] && bits[2*j+1] && bits[2*j]);
      booth_digits[3*j+2] = bits[2*j+2];
    end
  endfunction

  logic [17:0] cosine_encoded;
  logic [17:0] sine_encoded;
  logic [5:0]  cosine_later [3];
  logic [5:0]  sine_later [3];

  assign cosine_encoded = booth_digits(sincos[23:12]);
  assign sine_encoded   = booth_digits(sincos[11:0]);

  // Staggered digits
  always_ff @(posedge clk) begin
    cosine_digits[5:0]   <= cosine_encoded[5:0];
    cosine_digits[11:6]  <= cosine_later[0];
    cosine_digits[17:12] <= cosine_later[2];
    cosine_later[0]      <= cosine_encoded[11:6];
    cosine_later[1]      <= cosine_encoded[17:12];
    cosine_later[2]      <= cosine_later[1];
    sine_digits[5:0]     <= sine_encoded[5:0];
    sine_digits[11:6]    <= sine_later[0];
    sine_digits[17:12]   <= sine_later[2];
    sine_later[0]        <= sine_encoded[11:6];
    sine_later[1]        <= sine_encoded[17:12];
    sine_later[2]        <= sine_later[1];
  end

  // The last segment's upper digits leave two edges after its lower ones
  logic [1:0] draining;

  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 2'd0;
    end else begin
      draining <= {draining[0], lookup};
    end
  end

  assign active = running | lookup | (|draining);

endmodule
