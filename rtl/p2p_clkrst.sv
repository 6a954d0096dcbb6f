module p2p_clkrst (
  input  logic core_clk,
  input  logic pcie_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic pcie_rst_n,
  output logic core_root_clk,
  output logic pcie_root_clk,
  output logic cfg_root_clk,
  output logic cfg_phase,
  output logic core_rst_hs,
  output logic core_rst,
  output logic cfg_rst_hs,
  output logic cfg_rst,
  output logic pcie_rst_hs,
  output logic pcie_rst
);

  logic div_q;
  logic core_rst_release;

  // root muxes
  p2p_clock_mux u_core_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (core_root_clk)
  );

  p2p_clock_mux u_pcie_mux (
    .clk0    (pcie_clk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (pcie_root_clk)
  );

  // reset synchronizers
  p2p_reset_sync #(
    .STAGES (5)
  ) u_core_reset (
    .clk       (core_root_clk),
    .test_mode (test_mode),
    .rst_n_in  (core_rst_n),
    .rst_hs    (core_rst_hs),
    .rst       (core_rst)
  );

  p2p_reset_sync u_pcie_reset (
    .clk       (pcie_root_clk),
    .test_mode (test_mode),
    .rst_n_in  (pcie_rst_n),
    .rst_hs    (pcie_rst_hs),
    .rst       (pcie_rst)
  );

  p2p_reset_sync u_cfg_reset (
    .clk       (cfg_root_clk),
    .test_mode (test_mode),
    .rst_n_in  (cfg_rst_n),
    .rst_hs    (cfg_rst_hs),
    .rst       (cfg_rst)
  );

  // divider
  // The divider keeps toggling through reset so that cfg_clk runs during a core reset,
  // and is cleared in the last reset cycle to give cfg_clk a known phase.
  assign core_rst_release = core_rst & ~core_rst_hs;

  always_ff @(posedge core_root_clk) begin
    div_q <= ~core_rst_release & ~div_q;
    cfg_phase <= ~core_rst_release & ~div_q;
  end

  // cfg clock gate
  p2p_clock_gate u_cfg_gate (
    .clk  (core_root_clk),
    .en   (div_q),
    .te   (test_mode),
    .gclk (cfg_root_clk)
  );

endmodule
