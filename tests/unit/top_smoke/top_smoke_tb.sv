module top_smoke_tb;
  import p2p_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [15:0] RID = 16'h0100;
  localparam logic [15:0] STRANGER = 16'h0200;
  localparam logic [PAGE_W-1:0] PA_OFFSET = 52'h0_0000_0001_0000;
  localparam logic [2:0] TARGET_PORT = 3'd3;
  localparam logic [2:0] HOME_PORT = 3'd5;
  localparam logic [15:0] COMPLETER = 16'hBEEF;

  logic core_clk;
  logic pcie_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic pcie_rst_n = 1'b0;

  core_clock u_core_clock (.clk(core_clk));
  always #500 pcie_clk = ~pcie_clk;
  always #2500 scan_clk = ~scan_clk;

  logic              rp_valid = 1'b0;
  logic              rp_sop = 1'b0;
  logic              rp_eop = 1'b0;
  logic [HDR_W-1:0]  rp_hdr = '0;
  logic [DATA_W-1:0] rp_data = '0;
  logic              rp_ready;
  logic              xb_valid;
  logic              xb_sop;
  logic              xb_eop;
  logic              xb_abort;
  logic [HDR_W-1:0]  xb_hdr;
  logic [DATA_W-1:0] xb_data;
  logic [PORT_W-1:0] xb_port;
  logic              xb_ready = 1'b1;
  logic              ptw_req_valid;
  logic [95:0]       ptw_req;
  logic              ptw_req_ready = 1'b1;
  logic              ptw_rsp_valid = 1'b0;
  logic [95:0]       ptw_rsp = '0;
  logic              ptw_rsp_ready;
  logic              axi_awvalid = 1'b0;
  logic              axi_awready;
  logic [11:0]       axi_awaddr = '0;
  logic              axi_wvalid = 1'b0;
  logic              axi_wready;
  logic [31:0]       axi_wdata = '0;
  logic              axi_bvalid;
  logic              axi_bready = 1'b0;
  logic [1:0]        axi_bresp;
  logic              axi_arvalid = 1'b0;
  logic              axi_arready;
  logic [11:0]       axi_araddr = '0;
  logic              axi_rvalid;
  logic              axi_rready = 1'b0;
  logic [31:0]       axi_rdata;
  logic [1:0]        axi_rresp;
  logic              cfg_phase;
  logic              cfg_irq;
  logic [15:0]       scan_out;

  helmsley_p2p dut (
    .core_clk      (core_clk),
    .pcie_clk      (pcie_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .pcie_rst_n    (pcie_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .rp_valid      (rp_valid),
    .rp_sop        (rp_sop),
    .rp_eop        (rp_eop),
    .rp_hdr        (rp_hdr),
    .rp_data       (rp_data),
    .rp_ready      (rp_ready),
    .xb_valid      (xb_valid),
    .xb_sop        (xb_sop),
    .xb_eop        (xb_eop),
    .xb_abort      (xb_abort),
    .xb_hdr        (xb_hdr),
    .xb_data       (xb_data),
    .xb_port       (xb_port),
    .xb_ready      (xb_ready),
    .ptw_req_valid (ptw_req_valid),
    .ptw_req       (ptw_req),
    .ptw_req_ready (ptw_req_ready),
    .ptw_rsp_valid (ptw_rsp_valid),
    .ptw_rsp       (ptw_rsp),
    .ptw_rsp_ready (ptw_rsp_ready),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awprot    (3'd0),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (4'hF),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arprot    (3'd0),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .cfg_phase     (cfg_phase),
    .cfg_irq       (cfg_irq)
  );

  int errors;
  int walks;
  int flushes;
  longint cycle;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // walker: answers in order after a fixed delay, pa = iova + offset
  typedef struct {
    longint due;
    logic [95:0] word;
  } answer_t;

  answer_t answers[$];

  always @(posedge core_clk) begin
    if (ptw_req_valid && ptw_req_ready) begin
      answer_t a;
      a.due = cycle + 12;
      a.word = '0;
      if (ptw_req[95:94] == 2'b01) begin
        a.word[95:94] = 2'b01;
        flushes++;
      end else begin
        a.word[95:94] = 2'b00;
        a.word[93:88] = ptw_req[93:88];
        a.word[87:86] = 2'b00;
        a.word[85] = 1'b1;
        a.word[84] = 1'b1;
        a.word[51:0] = ptw_req[51:0] + PA_OFFSET;
        walks++;
      end
      answers.push_back(a);
    end
    if (ptw_rsp_valid && ptw_rsp_ready) begin
      void'(answers.pop_front());
      ptw_rsp_valid <= 1'b0;
    end else if (!ptw_rsp_valid && answers.size() > 0 && answers[0].due <= cycle) begin
      ptw_rsp_valid <= 1'b1;
      ptw_rsp <= answers[0].word;
    end
  end

  // handshake inputs as seen at the cfg edge
  logic        axi_awready_seen;
  logic        axi_wready_seen;
  logic        axi_bvalid_seen;
  logic [1:0]  axi_bresp_seen;
  logic        axi_arready_seen;
  logic        axi_rvalid_seen;
  logic [31:0] axi_rdata_seen;

  // axi master, driven on the falling core edge before a cfg edge
  task automatic cfg_tick();
    do begin
      @(negedge core_clk);
    end while (cfg_phase !== 1'b1);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] value);
    logic aw_done;
    logic w_done;
    cfg_tick();
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = value;
    aw_done = 1'b0;
    w_done = 1'b0;
    while (!(aw_done && w_done)) begin
      @(posedge dut.cfg_root_clk);
      #1;
      if (axi_awvalid && axi_awready_seen) begin
        aw_done = 1'b1;
      end
      if (axi_wvalid && axi_wready_seen) begin
        w_done = 1'b1;
      end
      cfg_tick();
      if (aw_done) begin
        axi_awvalid = 1'b0;
      end
      if (w_done) begin
        axi_wvalid = 1'b0;
      end
    end
    axi_bready = 1'b1;
    do begin
      @(posedge dut.cfg_root_clk);
      #1;
    end while (!axi_bvalid_seen);
    if (axi_bresp_seen != 2'b00) begin
      fail($sformatf("axi write %h answered %0d", address, axi_bresp_seen));
    end
    cfg_tick();
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value);
    cfg_tick();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do begin
      @(posedge dut.cfg_root_clk);
      #1;
    end while (!axi_arready_seen);
    cfg_tick();
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    do begin
      @(posedge dut.cfg_root_clk);
      #1;
    end while (!axi_rvalid_seen);
    value = axi_rdata_seen;
    cfg_tick();
    axi_rready = 1'b0;
  endtask

  // handshake inputs as seen at the cfg edge

  always @(posedge dut.cfg_root_clk) begin
    axi_awready_seen <= axi_awready;
    axi_wready_seen <= axi_wready;
    axi_bvalid_seen <= axi_bvalid;
    axi_bresp_seen <= axi_bresp;
    axi_arready_seen <= axi_arready;
    axi_rvalid_seen <= axi_rvalid;
    axi_rdata_seen <= axi_rdata;
  end

  // tlp builders
  function automatic logic [HDR_W-1:0] make_hdr(input logic write, input logic wide, input logic [9:0] length,
                                                input logic [15:0] rid, input logic [7:0] tag,
                                                input logic [63:0] address);
    logic [HDR_W-1:0] h;
    h = '0;
    h[127:125] = {1'b0, write, wide};
    h[124:120] = 5'b00000;
    h[105:96] = length;
    h[95:80] = rid;
    h[79:72] = tag;
    h[71:68] = (length > 10'd1) ? 4'hF : 4'h0;
    h[67:64] = 4'hF;
    if (wide) begin
      h[63:32] = address[63:32];
      h[31:2] = address[31:2];
    end else begin
      h[63:34] = address[31:2];
    end
    return h;
  endfunction

  function automatic logic [HDR_W-1:0] translate(input logic [HDR_W-1:0] h);
    logic [HDR_W-1:0] t;
    logic [63:0] address;
    logic [PAGE_W-1:0] pa_page;
    address = hdr_address(h);
    pa_page = address[63:12] + PA_OFFSET;
    t = h;
    t[125] = 1'b1;
    t[63:0] = {pa_page, address[11:2], hdr_ph(h)};
    return t;
  endfunction

  function automatic logic [HDR_W-1:0] completion(input logic [HDR_W-1:0] h);
    logic [HDR_W-1:0] c;
    c = '0;
    c[127:125] = 3'b000;
    c[124:120] = 5'b01010;
    c[118:116] = h[118:116];
    c[114] = h[114];
    c[109:108] = h[109:108];
    c[95:80] = COMPLETER;
    c[79:77] = 3'b001;
    c[75:64] = 12'd4;
    c[63:48] = h[95:80];
    c[47:40] = h[79:72];
    c[38:32] = hdr_address(h)[6:0];
    return c;
  endfunction

  function automatic logic [DATA_W-1:0] beat_data(input logic [7:0] tag, input int beat);
    logic [DATA_W-1:0] d;
    for (int w = 0; w < 16; w++) begin
      d[32*w +: 32] = {tag, 8'(beat), 16'(w)};
    end
    return d;
  endfunction

  // expected output, by tag
  logic [HDR_W-1:0] expect_hdr [256];
  logic [2:0]       expect_port [256];
  int               expect_beats [256];
  bit               expect_open [256];
  bit               expect_cut [256];
  int               expected;
  int               received;

  int gap;
  int cut_after;
  int send_count;

  task automatic send(input logic write, input logic wide, input logic [9:0] length, input logic [15:0] rid,
                      input logic [7:0] tag, input logic [63:0] address, input bit unknown_requester);
    logic [HDR_W-1:0] h;
    int beats;
    int own;
    send_count++;
    h = make_hdr(write, wide, length, rid, tag, address);
    beats = write ? int'(hdr_beats(h)) : 1;
    expect_open[tag] = 1'b1;
    expected++;
    if (unknown_requester) begin
      expect_hdr[tag] = completion(h);
      expect_port[tag] = HOME_PORT;
      expect_beats[tag] = 1;
    end else begin
      expect_hdr[tag] = translate(h);
      expect_port[tag] = TARGET_PORT;
      expect_beats[tag] = beats;
    end
    for (int b = 0; b < beats; b++) begin
      bit taken;
      @(negedge pcie_clk);
      rp_valid = 1'b1;
      rp_sop = (b == 0);
      rp_eop = (b == beats - 1);
      rp_hdr = h;
      rp_data = beat_data(tag, b);
      taken = 1'b0;
      while (!taken) begin
        taken = rp_ready;
        @(posedge pcie_clk);
        if (!taken) begin
          @(negedge pcie_clk);
        end
      end
      if (cut_after > 0 && b == cut_after - 1) begin
        break;
      end
      if (gap > 0 && b != beats - 1) begin
        @(negedge pcie_clk);
        rp_valid = 1'b0;
        repeat (gap) @(posedge pcie_clk);
      end
    end
    // drop valid unless the next tlp follows at once
    own = send_count;
    fork
      begin
        @(negedge pcie_clk);
        if (send_count == own) begin
          rp_valid = 1'b0;
          rp_sop = 1'b0;
          rp_eop = 1'b0;
        end
      end
    join_none
  endtask

  // crossbar side
  longint      first_beat_cycle;
  longint      last_beat_cycle;
  int          beats_seen;
  bit          seen_reset_abort;
  bit          in_tlp;
  logic [7:0]  cur_tag;
  int          cur_beat;
  bit          cur_is_completion;

  always @(posedge core_clk) begin
    if (xb_valid && xb_ready) begin
      if (beats_seen == 0) begin
        first_beat_cycle <= cycle;
      end
      beats_seen++;
      last_beat_cycle <= cycle;
      if (xb_abort) begin
        if (in_tlp && expect_cut[cur_tag] && !xb_sop && xb_eop && xb_port == expect_port[cur_tag] && xb_hdr == '0 && xb_data == '0) begin
          expect_open[cur_tag] = 1'b0;
          received++;
          in_tlp = 1'b0;
        end else if (!in_tlp && !seen_reset_abort && !xb_sop && xb_eop && xb_port == '0 && xb_hdr == '0 && xb_data == '0) begin
          seen_reset_abort <= 1'b1;
        end else begin
          fail("unexpected abort beat");
        end
      end else if (xb_sop) begin
        if (in_tlp) begin
          fail("sop inside a tlp");
        end
        cur_is_completion = (xb_hdr[124:120] == 5'b01010);
        cur_tag = cur_is_completion ? xb_hdr[47:40] : xb_hdr[79:72];
        cur_beat = 0;
        if (!expect_open[cur_tag]) begin
          fail($sformatf("tlp with tag %0d not expected", cur_tag));
        end else if (xb_hdr != expect_hdr[cur_tag]) begin
          fail($sformatf("tag %0d header %h, expected %h", cur_tag, xb_hdr, expect_hdr[cur_tag]));
        end
        if (xb_port != expect_port[cur_tag]) begin
          fail($sformatf("tag %0d port %0d, expected %0d", cur_tag, xb_port, expect_port[cur_tag]));
        end
      end else if (!in_tlp) begin
        fail("beat outside a tlp");
      end
      if (!xb_abort) begin
        if (xb_hdr[126] && !cur_is_completion && xb_data != beat_data(cur_tag, cur_beat)) begin
          fail($sformatf("tag %0d beat %0d data wrong", cur_tag, cur_beat));
        end
        if (!xb_hdr[126] && xb_data != '0) begin
          fail($sformatf("tag %0d carries data", cur_tag));
        end
        if (xb_eop) begin
          if (cur_beat + 1 != expect_beats[cur_tag]) begin
            fail($sformatf("tag %0d ended after %0d beats, expected %0d", cur_tag, cur_beat + 1, expect_beats[cur_tag]));
          end
          expect_open[cur_tag] = 1'b0;
          received++;
          in_tlp = 1'b0;
        end else begin
          in_tlp = 1'b1;
          cur_beat++;
        end
      end
    end
  end

  task automatic wait_drained(input int limit);
    int n;
    n = 0;
    while (received != expected && n < limit) begin
      @(posedge core_clk);
      n++;
    end
    if (received != expected) begin
      fail($sformatf("%0d of %0d tlps left the egress", received, expected));
    end
  endtask

  // nine-cycle checks that ran to the end
  int hit_checks;

  always @(posedge core_clk) begin
    if (dut.hit_check_armed && dut.hit_check_age == 4'd9 && xb_ready) begin
      hit_checks++;
    end
  end

  // trace with +trace
  bit trace;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(posedge core_clk) begin
    if (trace) begin
      if (xb_valid && xb_ready) begin
        $display("%0d xb sop %0d eop %0d abort %0d port %0d hdr %h", cycle, xb_sop, xb_eop, xb_abort, xb_port, xb_hdr);
      end
      if (dut.fifo_pop) begin
        $display("%0d pop sop %0d hdr %h", cycle, dut.fifo_sop, dut.fifo_hdr);
      end
      if (dut.s5_valid) begin
        $display("%0d s5 idx %0d replay %0d miss %0d fault %0d walk %0d done %0d", cycle, dut.s5_sb_idx, dut.s5_replay, dut.s5_miss, dut.s5_fault, dut.s5_walk_id, dut.s5_walk_done);
      end
      if (ptw_req_valid && ptw_req_ready) begin
        $display("%0d ptw req %h", cycle, ptw_req);
      end
      if (ptw_rsp_valid && ptw_rsp_ready) begin
        $display("%0d ptw rsp %h", cycle, ptw_rsp);
      end
      if (dut.rel_valid) begin
        $display("%0d release idx %0d drop %0d beats %0d", cycle, dut.rel_idx, dut.rel_drop, dut.rel_beats);
      end
      if (dut.rpl_valid) begin
        $display("%0d replay idx %0d", cycle, dut.rpl_sb_idx);
      end
    end
  end

  // stimulus
  logic [31:0] value;
  bit          backpressure;
  longint      stream_limit;

  always @(posedge core_clk) begin
    if (backpressure) begin
      xb_ready <= ($urandom_range(0, 3) != 0);
    end else begin
      xb_ready <= 1'b1;
    end
  end

  initial begin
    repeat (40) @(posedge core_clk);
    core_rst_n = 1'b1;
    pcie_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    cfg_rst_n = 1'b1;

    // configuration
    axi_read(12'h000, value);
    if (value != 32'h48503250) begin
      fail($sformatf("ID reads %h", value));
    end
    axi_write(12'h004, {COMPLETER, 13'd0, HOME_PORT});
    axi_write(12'h100, {1'b1, 15'd0, RID});
    axi_write(12'h104, 32'h0000_00FF);
    axi_write(12'h108, 32'h0000_0001);
    axi_write(12'h200, 32'h0000_0000);
    axi_write(12'h204, {1'b0, TARGET_PORT, 8'd0, 20'h00000});
    axi_write(12'h208, 32'hFFFF_FFFF);
    axi_write(12'h20C, 32'h000F_FFFF);
    axi_read(12'h008, value);
    if (value[0] != 1'b1) begin
      fail("core not ready after configuration");
    end

    // misses, merges and the replay path
    send(1'b0, 1'b0, 10'd1, RID, 8'd1, 64'h0000_0000_1234_5678, 1'b0);
    send(1'b0, 1'b0, 10'd4, RID, 8'd2, 64'h0000_0000_1234_5A00, 1'b0);
    send(1'b1, 1'b1, 10'd32, RID, 8'd3, 64'h0000_0002_0000_0040, 1'b0);
    send(1'b0, 1'b0, 10'd1, STRANGER, 8'd4, 64'h0000_0000_0000_1004, 1'b1);
    wait_drained(400);

    // hits, back to back
    send(1'b0, 1'b0, 10'd1, RID, 8'd5, 64'h0000_0000_1234_5010, 1'b0);
    send(1'b1, 1'b0, 10'd16, RID, 8'd6, 64'h0000_0000_1234_5100, 1'b0);
    send(1'b1, 1'b1, 10'd128, RID, 8'd7, 64'h0000_0002_0000_0800, 1'b0);
    send(1'b0, 1'b1, 10'd8, RID, 8'd8, 64'h0000_0002_0000_0F00, 1'b0);
    wait_drained(400);

    // hits under backpressure
    backpressure = 1'b1;
    for (int t = 0; t < 24; t++) begin
      send(t[0], 1'b0, (t % 3 == 0) ? 10'd48 : 10'd1, RID, 8'(16 + t), 64'h0000_0000_1234_5000 + 64'(t * 64), 1'b0);
    end
    wait_drained(2000);
    backpressure = 1'b0;

    // a gapped write, so that its first beat is released before the rest arrive
    gap = 12;
    send(1'b1, 1'b0, 10'd64, RID, 8'd60, 64'h0000_0000_1234_5800, 1'b0);
    gap = 0;
    send(1'b0, 1'b0, 10'd1, RID, 8'd61, 64'h0000_0000_1234_5810, 1'b0);
    wait_drained(400);

    // invalidate everything, then the page is walked again
    axi_write(12'h010, 32'h0000_0001);
    do begin
      axi_read(12'h01C, value);
    end while (value[0]);
    if (value[1] != 1'b1) begin
      fail("invalidation not done");
    end
    send(1'b0, 1'b0, 10'd1, RID, 8'd62, 64'h0000_0000_1234_5820, 1'b0);
    wait_drained(400);
    if (walks != 3) begin
      fail($sformatf("%0d walks after the invalidation, expected 3", walks));
    end

    // back to back single-beat hits, about one a pcie cycle
    // They arrive at the pcie rate, so the limit is 105 pcie cycles, counted in core cycles of the grade's period.
    stream_limit = longint'($floor(105 * 1000.0 / u_core_clock.core_period_ps));
    beats_seen = 0;
    for (int t = 0; t < 100; t++) begin
      send(t[0], 1'b0, 10'd1, RID, 8'(100 + t), 64'h0000_0000_1234_5000 + 64'(t * 16), 1'b0);
    end
    wait_drained(400);
    $display("100 single-beat hits left in %0d core cycles (limit %0d)", last_beat_cycle - first_beat_cycle + 1,
             stream_limit);
    if (last_beat_cycle - first_beat_cycle + 1 > stream_limit) begin
      fail("hits do not stream at the line rate");
    end

    // a pcie reset cuts a streaming write, which closes with an abort beat
    gap = 10;
    cut_after = 3;
    expect_cut[8'd63] = 1'b1;
    send(1'b1, 1'b0, 10'd96, RID, 8'd63, 64'h0000_0000_1234_5900, 1'b0);
    gap = 0;
    cut_after = 0;
    repeat (20) @(posedge pcie_clk);
    pcie_rst_n = 1'b0;
    repeat (20) @(posedge pcie_clk);
    pcie_rst_n = 1'b1;
    repeat (20) @(posedge pcie_clk);
    wait_drained(400);
    send(1'b1, 1'b0, 10'd32, RID, 8'd64, 64'h0000_0000_1234_5A00, 1'b0);
    send(1'b0, 1'b0, 10'd1, RID, 8'd65, 64'h0000_0000_1234_5A10, 1'b0);
    wait_drained(400);

    if (!seen_reset_abort) begin
      fail("no abort beat after the core reset");
    end
    if (flushes != 1) begin
      fail($sformatf("%0d flush requests", flushes));
    end
    axi_read(12'h300, value);
    $display("counter ingress tlps %0d", value);
    axi_read(12'h308, value);
    $display("counter hits %0d", value);
    axi_read(12'h310, value);
    $display("counter misses %0d", value);
    axi_read(12'h330, value);
    $display("counter egress tlps %0d", value);
    if (value != 32'(expected - 1)) begin
      fail($sformatf("egress counter %0d, expected %0d", value, expected));
    end

    if (errors == 0) begin
      $display("PASS top_smoke: %0d tlps, %0d walks, %0d hit latency checks", received, walks, hit_checks);
    end else begin
      $display("FAIL top_smoke: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000000;
    $display("FAIL top_smoke: time-out");
    $finish;
  end

endmodule
