// Pilot replica memory and the chip window of the current burst.
// At the first triple of a burst the engine reads WORDS consecutive words of
// the candidate's pilot, wrapping within its eight words. The words are
// aligned to the chip offset when the first triple leaves the sample delay
// line, and the window moves on by one chip per triple. AHB accesses use the
// cycles that the engine leaves free.
module bte_pilot #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic [4:0]         candidate,
  input  logic [2:0]         word,
  input  logic [3:0]         shift,
  input  logic               window_load,
  input  logic               window_advance,
  output logic [2*LANES-1:0] chips,
  input  logic               mem_request,
  input  logic               mem_write,
  input  logic [7:0]         mem_row,
  // The pilot memory is 32 bits wide
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]        mem_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               mem_done,
  output logic [63:0]        mem_rdata
);

  localparam int WORDS  = (30 + LANES + 15) / 16;
  localparam int WINDOW = 15 + LANES;

  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [31:0] macro_wdata;
  logic [31:0] macro_rdata;

  logic [2:0]  fetch_word;
  logic [2:0]  fetch_left;
  logic        engine_access;
  logic        engine_data;
  logic        host_access;
  logic        host_data;
  logic        host_busy;
  logic        host_grant;

  bte_sram_1p_256x32 u_sram (
    .clk          (clk),
    .enable       (macro_enable),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (macro_wdata),
    .read_data    (macro_rdata)
  );

  // Port arbitration, engine first
  assign host_grant = mem_request && !host_busy && !mem_done && !start && fetch_left == 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_enable  <= 1'b0;
      macro_write   <= 1'b0;
      fetch_left    <= 3'd0;
      engine_access <= 1'b0;
      host_access   <= 1'b0;
    end else begin
      macro_enable  <= start || fetch_left != 3'd0 || host_grant;
      macro_write   <= host_grant && mem_write;
      engine_access <= start || fetch_left != 3'd0;
      host_access   <= host_grant;
      if (start) begin
        fetch_left <= 3'(WORDS - 1);
      end else if (fetch_left != 3'd0) begin
        fetch_left <= fetch_left - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      macro_address <= {candidate, word};
      fetch_word    <= word + 3'd1;
    end else if (fetch_left != 3'd0) begin
      macro_address <= {candidate, fetch_word};
      fetch_word    <= fetch_word + 3'd1;
    end else begin
      macro_address <= mem_row;
    end
    macro_wdata <= mem_wdata[31:0];
  end

  // Read data, one cycle after the macro access
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_data <= 1'b0;
      host_data   <= 1'b0;
      host_busy   <= 1'b0;
      mem_done    <= 1'b0;
    end else begin
      engine_data <= engine_access;
      host_data   <= host_access;
      mem_done    <= host_data;
      if (host_grant) begin
        host_busy <= 1'b1;
      end else if (host_data) begin
        host_busy <= 1'b0;
      end
    end
  end

  logic [31:0] fetched [WORDS];
  logic [31:0] host_rdata;

  always_ff @(posedge clk) begin
    if (engine_data) begin
      for (int i = 0; i < WORDS - 1; i++) begin
        fetched[i] <= fetched[i + 1];
      end
      fetched[WORDS - 1] <= macro_rdata;
    end
    if (host_data) begin
      host_rdata <= macro_rdata;
    end
  end

  assign mem_rdata = {32'd0, host_rdata};

  // Window alignment
  logic [32*WORDS-1:0] fetched_chips;
  logic [2*WINDOW-1:0] aligned;

  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      fetched_chips[32*i +: 32] = fetched[i];
    end
  end

  assign aligned = (2*WINDOW)'(fetched_chips >> {shift, 1'b0});

  logic [2*WINDOW-1:0] window;

  always_ff @(posedge clk) begin
    if (window_load) begin
      window <= aligned;
    end else if (window_advance) begin
      window <= window >> 2;
    end
  end

  assign chips = window[2*LANES-1:0];

endmodule
