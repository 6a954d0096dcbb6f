`timescale 1ns/1ps
module DFFHQNx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire D,
  output wire QN
);

  reg state;

  always @(posedge CLK) begin
    state <= D;
  end

  assign #0.02 QN = ~state;

endmodule
