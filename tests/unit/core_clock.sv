`timescale 1ps/1fs
// The period comes from +core_period_ps. The precision is 1 fs so that the half period is kept whole, and the
// core period printed is the one measured between two rising edges, which the unit runner checks.
module core_clock #(parameter int DIVIDE = 1) (output logic clk);

  real core_period_ps;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("core_period_ps=%f", core_period_ps) || core_period_ps <= 0)
      $fatal(1, "no core period: +core_period_ps=PS is missing or not a period");
    forever #(core_period_ps * DIVIDE / 2) clk = ~clk;
  end

  initial begin
    realtime rise;
    @(posedge clk) rise = $realtime;
    @(posedge clk) $display("core period: %0.2f ps", ($realtime - rise) / DIVIDE);
  end

endmodule
