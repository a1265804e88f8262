// Reset synchroniser, asynchronous assertion and two-edge release
module bte_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage_first;
  logic stage_second;

  // The only asynchronous clear in the design; it maps to DFFASRHQNx1.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first  <= 1'b1;
      stage_second <= stage_first;
    end
  end

  assign rst_n_out = stage_second;

endmodule
