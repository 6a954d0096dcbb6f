`timescale 1ns/1fs
module reset_check_tb;

  localparam real PCIE_PERIOD_NS = 1.0;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int PCIE_RESET_CYCLES = 24;
  localparam int CFG_AFTER_CORE_CYCLES = 40;
  localparam int RUN_AFTER_CORE_CYCLES = 420;
  localparam int TAKE_EDGES = 4;
  localparam int PHASE_EDGES = 5;

  logic              core_clk = 1'b0;
  logic              pcie_clk = 1'b0;
  logic              scan_clk = 1'b0;
  logic              core_rst_n = 1'b0;
  logic              cfg_rst_n = 1'b0;
  logic              pcie_rst_n = 1'b0;
  logic              test_mode = 1'b0;
  logic              scan_en = 1'b0;
  logic [15:0]       scan_in = '0;
  wire  [15:0]       scan_out;
  logic              rp_valid = 1'b0;
  logic              rp_sop = 1'b0;
  logic              rp_eop = 1'b0;
  logic [127:0]      rp_hdr = '0;
  logic [511:0]      rp_data = '0;
  wire               rp_ready;
  wire               xb_valid;
  wire               xb_sop;
  wire               xb_eop;
  wire               xb_abort;
  wire  [127:0]      xb_hdr;
  wire  [511:0]      xb_data;
  wire  [2:0]        xb_port;
  logic              xb_ready = 1'b1;
  wire               ptw_req_valid;
  wire  [95:0]       ptw_req;
  logic              ptw_req_ready = 1'b1;
  logic              ptw_rsp_valid = 1'b0;
  logic [95:0]       ptw_rsp = '0;
  wire               ptw_rsp_ready;
  logic              axi_awvalid = 1'b0;
  wire               axi_awready;
  logic [11:0]       axi_awaddr = '0;
  logic [2:0]        axi_awprot = '0;
  logic              axi_wvalid = 1'b0;
  wire               axi_wready;
  logic [31:0]       axi_wdata = '0;
  logic [3:0]        axi_wstrb = '0;
  wire               axi_bvalid;
  logic              axi_bready = 1'b1;
  wire  [1:0]        axi_bresp;
  logic              axi_arvalid = 1'b0;
  wire               axi_arready;
  logic [11:0]       axi_araddr = '0;
  logic [2:0]        axi_arprot = '0;
  wire               axi_rvalid;
  logic              axi_rready = 1'b1;
  wire  [31:0]       axi_rdata;
  wire  [1:0]        axi_rresp;
  wire               cfg_phase;
  wire               cfg_irq;

  helmsley_p2p dut (.*);

  // clocks
  // The core period comes from +core_period_ps, in ps. The precision is 1 fs so that the half period is kept
  // whole, and the period printed is the one measured between two rising edges, which the make rule checks.
  initial begin
    real core_period_ps;
    if (!$value$plusargs("core_period_ps=%f", core_period_ps) || core_period_ps <= 0)
      $fatal(1, "no core period: +core_period_ps=PS is missing or not a period");
    forever #(core_period_ps / 2000) core_clk = ~core_clk;
  end

  initial begin
    realtime rise;
    @(posedge core_clk) rise = $realtime;
    @(posedge core_clk) $display("core period: %0.2f ps", ($realtime - rise) * 1000);
  end

  always #(PCIE_PERIOD_NS / 2) pcie_clk = ~pcie_clk;

  // power-up sequence
  // All three resets are low from the start. A reset named by +skip_reset=NAME is never asserted.
  string skip;
  event core_released;
  bit finished = 1'b0;

  initial begin
    if (!$value$plusargs("skip_reset=%s", skip)) skip = "";
    if (skip == "core") core_rst_n = 1'b1;
    if (skip == "cfg") cfg_rst_n = 1'b1;
    if (skip == "pcie") pcie_rst_n = 1'b1;
    if (skip != "") $display("note: %s reset skipped", skip);
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    -> core_released;
    repeat (CFG_AFTER_CORE_CYCLES) @(negedge core_clk);
    cfg_rst_n = 1'b1;
    repeat (RUN_AFTER_CORE_CYCLES - CFG_AFTER_CORE_CYCLES) @(negedge core_clk);
    finished = 1'b1;
  end

  initial begin
    repeat (PCIE_RESET_CYCLES) @(negedge pcie_clk);
    pcie_rst_n = 1'b1;
  end

  // when each reset has acted
  // The core and pcie resets act on the fourth edge of their clocks. The divider, and so cfg_phase, is known
  // from the fifth core edge after the core reset ends, and cfg_clk rises at the end of each core cycle with
  // cfg_phase high, so the cfg reset acts on the fourth of those edges.
  bit core_armed = 1'b0;
  bit pcie_armed = 1'b0;
  bit phase_armed = 1'b0;
  bit cfg_armed = 1'b0;
  int cfg_edges = 0;
  logic phase_before;

  initial begin
    repeat (TAKE_EDGES) @(posedge core_clk);
    core_armed = 1'b1;
  end

  initial begin
    repeat (TAKE_EDGES) @(posedge pcie_clk);
    pcie_armed = 1'b1;
  end

  initial begin
    @(core_released);
    repeat (PHASE_EDGES) @(posedge core_clk);
    phase_armed = 1'b1;
  end

  always @(negedge core_clk) phase_before = cfg_phase;

  always @(posedge core_clk) begin
    if (phase_armed && phase_before === 1'b1 && !cfg_armed) begin
      cfg_edges++;
      if (cfg_edges == TAKE_EDGES) cfg_armed = 1'b1;
    end
  end

  // outputs
  localparam int OUTPUTS = 14;
  typedef enum int {CORE, PCIE, PHASE, CFG} domain_t;
  string names [OUTPUTS] = '{"rp_ready", "xb_valid", "xb_sop", "xb_eop", "xb_abort", "ptw_req_valid",
                             "ptw_rsp_ready", "axi_awready", "axi_wready", "axi_arready", "axi_bvalid",
                             "axi_rvalid", "cfg_phase", "cfg_irq"};
  domain_t domains [OUTPUTS] = '{PCIE, CORE, CORE, CORE, CORE, CORE, CORE, CFG, CFG, CFG, CFG, CFG, PHASE, CFG};
  wire [OUTPUTS-1:0] outputs = {cfg_irq, cfg_phase, axi_rvalid, axi_bvalid, axi_arready, axi_wready, axi_awready,
                                ptw_rsp_ready, ptw_req_valid, xb_abort, xb_eop, xb_sop, xb_valid, rp_ready};
  int checked [OUTPUTS];
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  function automatic bit armed(domain_t domain);
    case (domain)
      CORE: return core_armed;
      PCIE: return pcie_armed;
      PHASE: return phase_armed;
      default: return cfg_armed;
    endcase
  endfunction

  task automatic sample(domain_t clock_domain);
    for (int index = 0; index < OUTPUTS; index++) begin
      if ((domains[index] == PCIE) != (clock_domain == PCIE)) continue;
      if (!armed(domains[index])) continue;
      checked[index]++;
      if ($isunknown(outputs[index])) begin
        if (unknown[index] == 0) first_unknown[index] = $realtime;
        unknown[index]++;
      end
    end
  endtask

  always @(negedge core_clk) if (!finished) sample(CORE);
  always @(negedge pcie_clk) if (!finished) sample(PCIE);

  // end of the start-up sweep
  // AXI is ready again only once the sweep is done, so the run must reach that.
  realtime sweep_done = 0;

  always @(negedge core_clk) begin
    if (sweep_done == 0 && core_rst_n && axi_arready === 1'b1) sweep_done = $realtime;
  end

  // verdict
  initial begin
    int failures;
    wait (finished);
    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (checked[index] == 0) begin
        $display("FAIL reset_known %s: never checked, its reset did not act", names[index]);
        failures++;
      end else if (unknown[index] != 0) begin
        $display("FAIL reset_known %s: unknown in %0d of %0d samples, first at %0.3f ns", names[index],
                 unknown[index], checked[index], first_unknown[index]);
        failures++;
      end else begin
        $display("PASS reset_known %s: known in %0d samples", names[index], checked[index]);
      end
    end
    if (sweep_done == 0) begin
      $display("FAIL reset_sweep: axi_arready never rose, so the start-up sweep did not end in the run");
      failures++;
    end else begin
      $display("PASS reset_sweep: axi_arready rose at %0.3f ns", sweep_done);
    end
    if (failures == 0) $display("RESET CHECK PASS: %0d outputs and the sweep", OUTPUTS);
    else $display("RESET CHECK FAIL: %0d of %0d items", failures, OUTPUTS + 1);
    $finish;
  end

endmodule
