module p2p_sync #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  // first stage stays out of the scan chains
  logic [W-1:0] sync_stage1;
  logic [W-1:0] sync_stage2;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_stage1 <= '0;
      sync_stage2 <= '0;
    end else begin
      sync_stage1 <= d;
      sync_stage2 <= sync_stage1;
    end
  end

  assign q = sync_stage2;

endmodule
