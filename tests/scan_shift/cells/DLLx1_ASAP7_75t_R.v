`timescale 1ns/1ps
module DLLx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire D,
  output wire Q
);

  reg state;

  // transparent while the clock is low
  always @(CLK or D) begin
    if (!CLK) begin
      state <= D;
    end
  end

  assign #0.02 Q = state;

endmodule
