`timescale 1ns/1ps
module scan_shift_tb;

  `include "chains.svh"

  localparam real SCAN_PERIOD_NS = 5.0;
  localparam int PATTERN_BITS = 96;

  logic              core_clk = 1'b0;
  logic              pcie_clk = 1'b0;
  logic              scan_clk = 1'b0;
  logic              core_rst_n = 1'b1;
  logic              cfg_rst_n = 1'b1;
  logic              pcie_rst_n = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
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
  logic              xb_ready = 1'b0;
  wire               ptw_req_valid;
  wire  [95:0]       ptw_req;
  logic              ptw_req_ready = 1'b0;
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
  logic              axi_bready = 1'b0;
  wire  [1:0]        axi_bresp;
  logic              axi_arvalid = 1'b0;
  wire               axi_arready;
  logic [11:0]       axi_araddr = '0;
  logic [2:0]        axi_arprot = '0;
  wire               axi_rvalid;
  logic              axi_rready = 1'b0;
  wire  [31:0]       axi_rdata;
  wire  [1:0]        axi_rresp;
  wire               cfg_phase;
  wire               cfg_irq;

  helmsley_p2p dut (.*);

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > result) result = CHAIN_LENGTH[chain];
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + PATTERN_BITS;

  logic [CYCLES-1:0] applied [CHAINS];
  logic [CYCLES-1:0] observed [CHAINS];

  // shift
  // A bit applied before edge k leaves a chain of length L after edge k + L - 1, where it is sampled half a
  // period later.
  initial begin
    int failures;
    logic [31:0] random;
    random = 32'h9e3779b9;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        random ^= random << 13;
        random ^= random >> 17;
        random ^= random << 5;
        applied[chain][cycle] = random[0];
      end
    end

    #(SCAN_PERIOD_NS);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = applied[chain][cycle];
      end
      #(SCAN_PERIOD_NS / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2) scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
    end

    // compare
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int wrong;
      int unknown;
      length = CHAIN_LENGTH[chain];
      wrong = 0;
      unknown = 0;
      for (int cycle = length - 1; cycle < length - 1 + PATTERN_BITS; cycle++) begin
        logic expected;
        expected = applied[chain][cycle - length + 1] ^ CHAIN_INVERTS[chain];
        if ($isunknown(observed[chain][cycle])) unknown++;
        else if (observed[chain][cycle] !== expected) wrong++;
      end
      if (wrong == 0 && unknown == 0) begin
        $display("PASS scan_chain %0d: %0d bits after %0d registers%s", chain, PATTERN_BITS, length,
                 CHAIN_INVERTS[chain] ? ", inverted" : "");
      end else begin
        $display("FAIL scan_chain %0d: %0d wrong and %0d unknown of %0d bits after %0d registers", chain, wrong,
                 unknown, PATTERN_BITS, length);
        failures++;
      end
    end

    if (failures == 0) $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    else $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
