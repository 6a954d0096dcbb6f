`timescale 1ps/1ps

module clkrst_tb;

  logic core_clk;
  logic pcie_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic pcie_rst_n = 1'b0;

  core_clock u_core_clock (.clk(core_clk));
  always #500 pcie_clk = ~pcie_clk;
  always #2500 scan_clk = ~scan_clk;

  logic core_root_clk;
  logic pcie_root_clk;
  logic cfg_root_clk;
  logic cfg_phase;
  logic core_rst_hs;
  logic core_rst;
  logic cfg_rst_hs;
  logic cfg_rst;
  logic pcie_rst_hs;
  logic pcie_rst;

  p2p_clkrst dut (
    .core_clk      (core_clk),
    .pcie_clk      (pcie_clk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .pcie_rst_n    (pcie_rst_n),
    .core_root_clk (core_root_clk),
    .pcie_root_clk (pcie_root_clk),
    .cfg_root_clk  (cfg_root_clk),
    .cfg_phase     (cfg_phase),
    .core_rst_hs   (core_rst_hs),
    .core_rst      (core_rst),
    .cfg_rst_hs    (cfg_rst_hs),
    .cfg_rst       (cfg_rst),
    .pcie_rst_hs   (pcie_rst_hs),
    .pcie_rst      (pcie_rst)
  );

  int errors = 0;
  int core_edges = 0;
  int cfg_edges = 0;
  bit cfg_edge_seen = 1'b0;
  bit checking = 1'b0;
  bit phase_before = 1'b0;

  always @(posedge cfg_root_clk) begin
    cfg_edges <= cfg_edges + 1;
    cfg_edge_seen = 1'b1;
  end

  // cfg_phase is high in the core cycle that ends on a cfg edge
  always @(posedge core_root_clk) begin
    phase_before = cfg_phase;
    #1;
    if (checking && (cfg_edge_seen != phase_before)) begin
      $display("ERROR: cfg edge %b with cfg_phase %b", cfg_edge_seen, phase_before);
      errors++;
    end
    cfg_edge_seen = 1'b0;
    core_edges <= core_edges + 1;
  end

  initial begin
    repeat (20) @(posedge core_clk);
    if (!core_rst || !core_rst_hs || !pcie_rst || !cfg_rst) begin
      $display("ERROR: resets not asserted");
      errors++;
    end
    core_rst_n = 1'b1;
    repeat (6) @(posedge core_clk);
    if (core_rst || core_rst_hs) begin
      $display("ERROR: core reset still asserted");
      errors++;
    end
    repeat (40) @(posedge core_clk);
    cfg_rst_n = 1'b1;
    pcie_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);
    if (cfg_rst || pcie_rst) begin
      $display("ERROR: cfg or pcie reset still asserted");
      errors++;
    end
    checking = 1'b1;
    repeat (200) @(posedge core_clk);
    checking = 1'b0;
    if (cfg_edges < 120) begin
      $display("ERROR: only %0d cfg edges", cfg_edges);
      errors++;
    end

    // core reset alone keeps cfg_clk running
    core_rst_n = 1'b0;
    cfg_edges = 0;
    repeat (40) @(posedge core_clk);
    if (cfg_edges < 19 || cfg_edges > 21) begin
      $display("ERROR: %0d cfg edges in 40 core cycles of core reset", cfg_edges);
      errors++;
    end
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    checking = 1'b1;
    repeat (40) @(posedge core_clk);
    checking = 1'b0;

    // core reset stages: handshakes from the second edge, logic from the fifth, released one edge apart
    @(negedge core_clk);
    core_rst_n = 1'b0;
    for (int count = 1; count <= 8; count++) begin
      @(posedge core_clk);
      #1;
      if (core_rst_hs != (count >= 2) || core_rst != (count >= 5)) begin
        $display("ERROR: core edge %0d after the reset fell, core_rst_hs %b core_rst %b", count, core_rst_hs,
                 core_rst);
        errors++;
      end
    end
    repeat (10) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int count = 1; count <= 8; count++) begin
      @(posedge core_clk);
      #1;
      if (core_rst_hs != (count < 4) || core_rst != (count < 5)) begin
        $display("ERROR: core edge %0d after the reset rose, core_rst_hs %b core_rst %b", count, core_rst_hs,
                 core_rst);
        errors++;
      end
    end
    checking = 1'b1;
    repeat (40) @(posedge core_clk);
    checking = 1'b0;

    // shift mode runs every root on scan_clk with resets inactive
    test_mode = 1'b1;
    core_rst_n = 1'b0;
    cfg_edges = 0;
    core_edges = 0;
    repeat (10) @(posedge scan_clk);
    #1;
    if (cfg_edges < 9 || core_edges < 9 || core_edges > 11 || core_rst || cfg_rst || pcie_rst) begin
      $display("ERROR: shift mode, %0d core and %0d cfg edges in 10 scan cycles", core_edges, cfg_edges);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS clkrst_tb");
    end else begin
      $display("FAIL clkrst_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
