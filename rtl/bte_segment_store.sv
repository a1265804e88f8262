// Segment store of one slice, one entry per {beam, segment}
module bte_segment_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic        data_valid,
  output logic [2:0]  data_segment,
  output logic [63:0] data,
  output logic        active
);

  logic [63:0] macro_data;
  logic        read_pending;
  logic [2:0]  read_segment;

  bte_sram_2p_64x64 u_sram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (macro_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ({64{1'b1}})
  );

  // Read tag
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      data_valid   <= 1'b0;
    end else begin
      read_pending <= read_enable;
      data_valid   <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_segment <= read_address[2:0];
    data_segment <= read_segment;
  end

  // The macro output holds between reads, so the data register loads every
  // cycle and the tag marks the cycle that matters.
  always_ff @(posedge clk) begin
    data <= macro_data;
  end

  assign active = read_pending | data_valid;

endmodule
