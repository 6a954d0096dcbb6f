module p2p_reset_sync #(
  parameter int STAGES = 3
) (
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
  logic sync_stage4;
  logic sync_stage5;

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_in;
    sync_stage2 <= sync_stage1;
    sync_stage3 <= sync_stage2;
  end

  // Five stages hold the logic two edges longer behind handshakes that stop from the second stage, so
  // that a cfg_clk transfer taken before its ready falls still meets the logic out of reset.
  if (STAGES == 5) begin : g_five
    always_ff @(posedge clk) begin
      sync_stage4 <= sync_stage3;
      sync_stage5 <= sync_stage4;
    end
  end else begin : g_three
    assign sync_stage4 = sync_stage2;
    assign sync_stage5 = sync_stage3;
  end

  // handshake registers enter reset from the second stage and leave it one edge ahead of the rest
  assign rst_hs = ~(sync_stage2 & sync_stage4) & ~test_mode;
  assign rst = ~sync_stage5 & ~test_mode;

endmodule
