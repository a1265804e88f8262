// Steering words from core_clk into steer_clk through an eight-entry FIFO.
// The entry is written one core cycle before the Gray write pointer moves, and
// the steer side loads the port registers from it on the edge after the
// synchronised pointer shows it. Each side blocks while either reset is seen,
// and clears its pointers while the partner's reset is seen, or once its own
// reset has lasted long enough for the partner to block.
module bte_steer_port (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        core_rst_sync_n,
  // The steer side takes the synchronised core reset, so the pin is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        core_rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        steer_clk,
  input  logic        steer_rst_n,
  input  logic        scan_mode,
  input  logic        word_valid,
  input  logic [2:0]  word_beam,
  input  logic [15:0] word_azimuth,
  input  logic [15:0] word_elevation,
  output logic        steer_valid,
  output logic [2:0]  steer_beam,
  output logic [15:0] steer_azimuth,
  output logic [15:0] steer_elevation,
  output logic [3:0]  lost_count
);

  localparam int CORE_CLEAR_DELAY = 12;
  localparam int STEER_CLEAR_DELAY = 3;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // FIFO storage, written in core_clk and read in steer_clk
  logic [34:0] fifo_entry_cross [8];

  // Core side
  logic       steer_reset_seen_n;
  logic       core_partner_reset;
  logic       core_partner_reset_previous;
  logic       core_blocked;
  logic [3:0] core_reset_age;
  logic       core_clear;
  logic [3:0] write_pointer;
  logic [3:0] write_pointer_gray_cross;
  logic [3:0] read_pointer_gray_synced;
  logic [3:0] read_pointer_synced;
  logic       fifo_full;
  logic       write_entry;
  logic       word_lost;
  logic [3:0] write_pointer_at_reset;
  logic [8:0] held_count_delay;
  logic [3:0] held_lost;

  // Steer side
  logic       steer_rst_sync_n;
  logic       steer_reset;
  logic       core_reset_seen_n;
  logic       steer_partner_reset;
  logic [1:0] steer_reset_age;
  logic       steer_clear;
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_gray_cross;
  logic [3:0] write_pointer_gray_synced;
  logic       read_entry;

  // Core side: partner reset and own clear delay
  bte_sync #(.WIDTH(1)) u_sync_steer_reset (
    .clk (core_clk),
    .d   (steer_rst_sync_n),
    .q   (steer_reset_seen_n)
  );

  assign core_partner_reset = !steer_reset_seen_n;
  assign core_blocked = rst || core_partner_reset;

  always_ff @(posedge core_clk) begin
    if (!rst)
      core_reset_age <= '0;
    else if (core_reset_age != 4'(CORE_CLEAR_DELAY))
      core_reset_age <= core_reset_age + 4'd1;
  end

  assign core_clear = core_reset_age == 4'(CORE_CLEAR_DELAY) || core_partner_reset;

  // Core side: write
  bte_sync #(.WIDTH(4)) u_sync_read_pointer (
    .clk (core_clk),
    .d   (read_pointer_gray_cross),
    .q   (read_pointer_gray_synced)
  );

  assign read_pointer_synced = from_gray(read_pointer_gray_synced);
  assign fifo_full = (write_pointer ^ read_pointer_synced) == 4'b1000;
  assign write_entry = word_valid && !core_blocked && !fifo_full;

  always_ff @(posedge core_clk) begin
    if (write_entry)
      fifo_entry_cross[write_pointer[2:0]] <= {word_beam, word_azimuth, word_elevation};
  end

  always_ff @(posedge core_clk) begin
    if (core_clear)
      write_pointer <= '0;
    else if (write_entry)
      write_pointer <= write_pointer + 4'd1;
  end

  always_ff @(posedge core_clk) begin
    write_pointer_gray_cross <= to_gray(write_pointer);
  end

  // Core side: lost words
  // The words held at a steer reset are counted nine cycles after it is seen.
  // The steer side can still read on the two edges after its pin falls, and
  // that pointer move needs 1 ns and two stages to get here, while the
  // cleared pointer leaves four steer_clk edges after the reset is
  // registered, 12.8 ns after the pin at the earliest.
  assign word_lost = word_valid && !rst && (core_partner_reset || fifo_full);
  assign held_lost = held_count_delay[8] ? write_pointer_at_reset - read_pointer_synced : 4'd0;

  always_ff @(posedge core_clk) begin
    core_partner_reset_previous <= core_partner_reset;
  end

  always_ff @(posedge core_clk) begin
    if (rst)
      held_count_delay <= '0;
    else
      held_count_delay <= {held_count_delay[7:0], core_partner_reset && !core_partner_reset_previous};
  end

  always_ff @(posedge core_clk) begin
    if (core_partner_reset && !core_partner_reset_previous)
      write_pointer_at_reset <= write_pointer;
  end

  always_ff @(posedge core_clk) begin
    if (rst)
      lost_count <= '0;
    else
      lost_count <= held_lost + 4'(word_lost);
  end

  // Steer side: own reset, partner reset and own clear delay
  bte_reset_sync u_reset_sync_steer (
    .clk       (steer_clk),
    .rst_n_in  (steer_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (steer_rst_sync_n)
  );

  always_ff @(posedge steer_clk) begin
    steer_reset <= !steer_rst_sync_n;
  end

  bte_sync #(.WIDTH(1)) u_sync_core_reset (
    .clk (steer_clk),
    .d   (core_rst_sync_n),
    .q   (core_reset_seen_n)
  );

  assign steer_partner_reset = !core_reset_seen_n;

  always_ff @(posedge steer_clk) begin
    if (!steer_reset)
      steer_reset_age <= '0;
    else if (steer_reset_age != 2'(STEER_CLEAR_DELAY))
      steer_reset_age <= steer_reset_age + 2'd1;
  end

  assign steer_clear = steer_reset_age == 2'(STEER_CLEAR_DELAY) || steer_partner_reset;

  // Steer side: read into the port registers
  bte_sync #(.WIDTH(4)) u_sync_write_pointer (
    .clk (steer_clk),
    .d   (write_pointer_gray_cross),
    .q   (write_pointer_gray_synced)
  );

  // Reads stop on the region register, so that the asynchronous assertion of
  // the synchroniser output reaches no D or enable pin. The edge that
  // registers the reset can still deliver a word, whole, and it counts as
  // delivered.
  assign read_entry = write_pointer_gray_synced != read_pointer_gray_cross && !steer_reset && !steer_partner_reset;

  always_ff @(posedge steer_clk) begin
    if (steer_clear) begin
      read_pointer <= '0;
      read_pointer_gray_cross <= '0;
    end else if (read_entry) begin
      read_pointer <= read_pointer + 4'd1;
      read_pointer_gray_cross <= to_gray(read_pointer + 4'd1);
    end
  end

  always_ff @(posedge steer_clk) begin
    if (steer_reset) begin
      steer_valid <= 1'b0;
      steer_beam <= '0;
      steer_azimuth <= '0;
      steer_elevation <= '0;
    end else begin
      steer_valid <= read_entry;
      if (read_entry)
        {steer_beam, steer_azimuth, steer_elevation} <= fifo_entry_cross[read_pointer[2:0]];
    end
  end

endmodule
