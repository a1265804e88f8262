// Reset synchroniser, asynchronous assertion and two-edge release.
// In shift mode the clear is held off, so that a reset pin cannot change the
// synchronisers while scan_clk drives their tree; they are off the chains.
module bte_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic clear_n;
  logic stage_first;
  logic stage_second;

  assign clear_n = rst_n_in | scan_mode;

  // The only asynchronous clear in the design; it maps to DFFASRHQNx1.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first  <= 1'b1;
      stage_second <= stage_first;
    end
  end

  assign rst_n_out = stage_second;

endmodule
