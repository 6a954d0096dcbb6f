`timescale 1ns/1ps
module SDFHx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire D,
  input  wire SE,
  input  wire SI,
  output wire QN
);

  reg state;

  always @(posedge CLK) begin
    state <= SE ? SI : D;
  end

  // The output lags the clock so that zero-delay clock buffers can't race the next register.
  assign #0.02 QN = ~state;

endmodule
