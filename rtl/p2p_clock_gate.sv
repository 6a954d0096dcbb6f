module p2p_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic te,
  output logic gclk
);

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (te),
    .GCLK (gclk)
  );

endmodule
