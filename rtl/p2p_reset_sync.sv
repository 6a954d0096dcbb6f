module p2p_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  output logic rst_hs,
  output logic rst
);

  // first stage stays out of the scan chains
  logic sync_stage1;
  logic sync_stage2;
  logic sync_stage3;

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_in;
    sync_stage2 <= sync_stage1;
    sync_stage3 <= sync_stage2;
  end

  // handshake registers leave reset one edge ahead of the rest
  assign rst_hs = ~sync_stage2 & ~test_mode;
  assign rst = ~sync_stage3 & ~test_mode;

endmodule
