`timescale 1ps/1ps

module csr_tb;

  logic clk;
  logic rst_hs = 1'b1;
  logic rst = 1'b1;

  // the register block runs on cfg_clk, core_clk divided by two
  core_clock #(.DIVIDE(2)) u_cfg_clock (.clk(clk));

  logic         core_rst_hs = 1'b0;
  logic         core_ready = 1'b0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         cfg_irq;
  logic         inv_done = 1'b0;
  logic         inv_busy;
  logic         fault_valid = 1'b0;
  logic [2:0]   fault_kind = '0;
  logic [3:0]   fault_slot = '0;
  logic [15:0]  fault_rid = '0;
  logic [51:0]  fault_page = '0;
  logic [511:0] cnt_value = '0;
  logic         walker_flushed = 1'b0;
  logic [15:0]  slot_valid;
  logic [255:0] slot_rid;
  logic [127:0] slot_ports;
  logic [255:0] slot_win_en;
  logic [831:0] win_base;
  logic [831:0] win_limit;
  logic [47:0]  win_port;
  logic [2:0]   home_port;
  logic [15:0]  completer_id;
  logic         inv_req;
  logic [1:0]   inv_kind;
  logic [3:0]   inv_slot;
  logic [51:0]  inv_page;
  logic         fault_clear;

  p2p_csr dut (
    .clk            (clk),
    .rst_hs         (rst_hs),
    .rst            (rst),
    .scan_en        (1'b0),
    .core_rst_hs    (core_rst_hs),
    .core_ready     (core_ready),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awprot     (3'd0),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arprot     (3'd0),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .cfg_irq        (cfg_irq),
    .inv_done       (inv_done),
    .inv_busy       (inv_busy),
    .fault_valid    (fault_valid),
    .fault_kind     (fault_kind),
    .fault_slot     (fault_slot),
    .fault_rid      (fault_rid),
    .fault_page     (fault_page),
    .cnt_value      (cnt_value),
    .walker_flushed (walker_flushed),
    .slot_valid     (slot_valid),
    .slot_rid       (slot_rid),
    .slot_ports     (slot_ports),
    .slot_win_en    (slot_win_en),
    .win_base       (win_base),
    .win_limit      (win_limit),
    .win_port       (win_port),
    .home_port      (home_port),
    .completer_id   (completer_id),
    .inv_req        (inv_req),
    .inv_kind       (inv_kind),
    .inv_slot       (inv_slot),
    .inv_page       (inv_page),
    .fault_clear    (fault_clear)
  );

  int errors = 0;
  int clear_pulses = 0;
  int clear_length = 0;
  int inv_delay = 6;
  int bready_delay = 0;
  int rready_delay = 0;
  int inv_started = 0;
  int core_state = 0;
  int requests_seen = 0;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  task automatic fail(input string message);
    $display("ERROR: %s", message);
    errors++;
  endtask

  // order 0: together, 1: address first, 2: data first
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] response);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int gap = 0;
    @(negedge clk);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = order != 2;
    axi_wvalid = order != 1;
    while (!(address_done && data_done)) begin
      @(posedge clk);
      if (axi_awvalid && axi_awready) begin
        address_done = 1'b1;
      end
      if (axi_wvalid && axi_wready) begin
        data_done = 1'b1;
      end
      @(negedge clk);
      gap++;
      if (address_done) begin
        axi_awvalid = 1'b0;
      end
      if (data_done) begin
        axi_wvalid = 1'b0;
      end
      if (gap > 3 && !address_done) begin
        axi_awvalid = 1'b1;
      end
      if (gap > 3 && !data_done) begin
        axi_wvalid = 1'b1;
      end
      if (gap > 400) begin
        fail($sformatf("write to %h never accepted", address));
        return;
      end
    end
    repeat (bready_delay) @(negedge clk);
    axi_bready = 1'b1;
    do begin
      @(posedge clk);
    end while (!axi_bvalid);
    response = axi_bresp;
    @(negedge clk);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int wait_cycles = 0;
    @(negedge clk);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > 400) begin
        fail($sformatf("read of %h never accepted", address));
        return;
      end
    end while (!axi_arready);
    @(negedge clk);
    axi_arvalid = 1'b0;
    repeat (rready_delay) @(negedge clk);
    axi_rready = 1'b1;
    do begin
      @(posedge clk);
    end while (!axi_rvalid);
    data = axi_rdata;
    response = axi_rresp;
    @(negedge clk);
    axi_rready = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, int'($urandom % 3), response);
    if (response != OKAY) begin
      fail($sformatf("write to %h answered %b", address, response));
    end
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobe, 0, response);
    if (response != expected) begin
      fail($sformatf("write to %h answered %b, expected %b", address, response, expected));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != expected_response || data !== expected) begin
      fail($sformatf("read of %h gave %h/%b, expected %h/%b", address, data, response, expected,
                     expected_response));
    end
  endtask

  // core side of the invalidation handshake: idle 0, running 1, done 2
  assign inv_busy = core_state != 0 || inv_done;

  always @(posedge clk) begin
    inv_done <= core_state == 2 && inv_req;
    case (core_state)
      0: begin
        inv_started <= 0;
        if (inv_req && !inv_done) begin
          core_state <= 1;
          requests_seen <= requests_seen + 1;
        end
      end
      1: begin
        inv_started <= inv_started + 1;
        if (inv_started >= inv_delay) begin
          core_state <= 2;
        end
      end
      default: begin
        if (!inv_req) begin
          core_state <= 0;
        end
      end
    endcase
  end

  // fault clear pulses
  always @(posedge clk) begin
    if (fault_clear) begin
      clear_length <= clear_length + 1;
    end else if (clear_length != 0) begin
      clear_pulses <= clear_pulses + 1;
      if (clear_length != 1) begin
        fail($sformatf("fault_clear lasted %0d cycles", clear_length));
      end
      clear_length <= 0;
    end
  end

  logic [31:0] data;
  logic [1:0]  response;
  int          stall_cycles;

  initial begin
    repeat (4) @(negedge clk);
    rst_hs = 1'b0;
    @(negedge clk);
    rst = 1'b0;

    // no transfer while the core is not ready
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_arvalid = 1'b1;
    axi_awaddr = REG_CTRL_ADDRESS;
    axi_wdata = 32'h1234_0005;
    axi_wstrb = 4'hF;
    axi_araddr = 12'h000;
    stall_cycles = 0;
    repeat (20) begin
      @(posedge clk);
      if (axi_awready || axi_wready || axi_arready) begin
        stall_cycles++;
      end
    end
    if (stall_cycles != 0) begin
      fail("ready while the core is not ready");
    end
    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    core_ready = 1'b1;

    // identity and status
    read_expect(12'h000, 32'h4850_3250, OKAY);
    read_expect(12'h008, 32'h0000_0001, OKAY);
    walker_flushed = 1'b1;
    read_expect(12'h008, 32'h0000_0003, OKAY);

    // the core's handshake reset holds every ready low while core_ready is still high
    @(negedge clk);
    core_rst_hs = 1'b1;
    stall_cycles = 0;
    repeat (10) begin
      @(posedge clk);
      #1;
      if (axi_awready || axi_wready || axi_arready) begin
        stall_cycles++;
      end
    end
    if (stall_cycles != 0) begin
      fail("ready in the core's handshake reset");
    end
    @(negedge clk);
    core_rst_hs = 1'b0;
    repeat (2) @(negedge clk);
    if (!axi_awready || !axi_wready || !axi_arready) begin
      fail("ready still low after the core's handshake reset");
    end
    read_expect(12'h004, 32'h0000_0000, OKAY);

    // control register, every channel order
    for (int order = 0; order < 3; order++) begin
      axi_write(12'h004, 32'hBEEF_0003 + 32'(order), 4'hF, order, response);
      if (response != OKAY) begin
        fail("control write refused");
      end
      read_expect(12'h004, 32'hBEEF_0003 + 32'(order), OKAY);
    end
    if (home_port != 3'd5 || completer_id != 16'hBEEF) begin
      fail($sformatf("control outputs %0d %h", home_port, completer_id));
    end

    // response backpressure
    bready_delay = 5;
    rready_delay = 4;
    write_ok(12'h004, 32'h0001_0002);
    read_expect(12'h004, 32'h0001_0002, OKAY);
    bready_delay = 0;
    rready_delay = 0;

    // strobes and unmapped addresses
    write_expect(12'h004, 32'hFFFF_FFFF, 4'h7, SLVERR);
    read_expect(12'h004, 32'h0001_0002, OKAY);
    write_expect(12'h00C, 32'h1, 4'hF, SLVERR);
    write_expect(12'h10C, 32'h1, 4'hF, SLVERR);
    write_expect(12'h006, 32'h0001_0002, 4'hF, OKAY);
    write_expect(12'h340, 32'h1, 4'hF, SLVERR);
    write_expect(12'h400, 32'h1, 4'hF, SLVERR);
    read_expect(12'h00C, 32'h0, SLVERR);
    read_expect(12'h038, 32'h0, SLVERR);
    read_expect(12'h1FC, 32'h0, SLVERR);
    read_expect(12'h340, 32'h0, SLVERR);
    read_expect(12'h800, 32'h0, SLVERR);
    read_expect(12'hFFC, 32'h0, SLVERR);
    read_expect(12'h10D, 32'h0, SLVERR);
    read_expect(12'h003, 32'h4850_3250, OKAY);
    write_expect(12'h000, 32'h1, 4'hF, OKAY);
    read_expect(12'h000, 32'h4850_3250, OKAY);

    // slot table
    for (int s = 0; s < 16; s++) begin
      write_ok(12'h100 + 12'(16 * s), {s[0], 15'd0, 16'hA000 + 16'(s)});
      write_ok(12'h104 + 12'(16 * s), 32'(8'h11 * (s % 8 + 1)));
      write_ok(12'h108 + 12'(16 * s), 32'(16'h0101 << s) | 32'hFFFF_0000);
    end
    for (int s = 0; s < 16; s++) begin
      read_expect(12'h100 + 12'(16 * s), {s[0], 15'd0, 16'hA000 + 16'(s)}, OKAY);
      read_expect(12'h104 + 12'(16 * s), 32'(8'h11 * (s % 8 + 1)), OKAY);
      read_expect(12'h108 + 12'(16 * s), 32'(16'(16'h0101 << s)), OKAY);
      if (slot_valid[s] != s[0] || slot_rid[16*s +: 16] != 16'hA000 + 16'(s)
          || slot_ports[8*s +: 8] != 8'h11 * 8'(s % 8 + 1) || slot_win_en[16*s +: 16] != 16'(16'h0101 << s)) begin
        fail($sformatf("slot %0d outputs", s));
      end
    end

    // window table
    for (int w = 0; w < 16; w++) begin
      write_ok(12'h200 + 12'(16 * w), 32'h1000_0000 + 32'(w));
      write_ok(12'h204 + 12'(16 * w), {1'b0, 3'(w), 8'hFF, 20'h0_0100 + 20'(w)});
      write_ok(12'h208 + 12'(16 * w), 32'h2000_0000 + 32'(w));
      write_ok(12'h20C + 12'(16 * w), 32'hFFF0_0200 + 32'(w));
    end
    for (int w = 0; w < 16; w++) begin
      read_expect(12'h200 + 12'(16 * w), 32'h1000_0000 + 32'(w), OKAY);
      read_expect(12'h204 + 12'(16 * w), {1'b0, 3'(w), 8'h00, 20'h0_0100 + 20'(w)}, OKAY);
      read_expect(12'h208 + 12'(16 * w), 32'h2000_0000 + 32'(w), OKAY);
      read_expect(12'h20C + 12'(16 * w), 32'h0000_0200 + 32'(w), OKAY);
      if (win_base[52*w +: 52] != {20'h0_0100 + 20'(w), 32'h1000_0000 + 32'(w)}
          || win_limit[52*w +: 52] != {20'h0_0200 + 20'(w), 32'h2000_0000 + 32'(w)}
          || win_port[3*w +: 3] != 3'(w)) begin
        fail($sformatf("window %0d outputs", w));
      end
    end

    // invalidation
    write_ok(12'h030, 32'h3);
    write_ok(12'h014, 32'hCAFE_F00D);
    write_ok(12'h018, 32'hFFF1_2345);
    read_expect(12'h018, 32'h0001_2345, OKAY);
    inv_delay = 40;
    write_ok(12'h010, 32'h0000_0053);
    if (!inv_req || inv_kind != 2'd3 || inv_slot != 4'd5 || inv_page != 52'h1_2345_CAFE_F00D) begin
      fail($sformatf("invalidation request %b kind %0d slot %0d page %h", inv_req, inv_kind, inv_slot, inv_page));
    end
    read_expect(12'h01C, 32'h1, OKAY);
    write_expect(12'h010, 32'h0000_0011, 4'hF, SLVERR);
    read_expect(12'h010, 32'h0000_0053, OKAY);
    repeat (50) @(negedge clk);
    read_expect(12'h01C, 32'h2, OKAY);
    read_expect(12'h034, 32'h2, OKAY);
    if (!cfg_irq || inv_req) begin
      fail("no interrupt or request still up after invalidation");
    end
    write_ok(12'h034, 32'h2);
    read_expect(12'h034, 32'h0, OKAY);
    @(negedge clk);
    if (cfg_irq) begin
      fail("interrupt after clearing its status");
    end

    // back to back commands
    inv_delay = 0;
    for (int i = 0; i < 4; i++) begin
      write_ok(12'h010, 32'(i));
      data = 32'h1;
      for (int poll = 0; poll < 20 && data[0]; poll++) begin
        axi_read(12'h01C, data, response);
      end
      if (data != 32'h2) begin
        fail($sformatf("command %0d status %h", i, data));
      end
    end
    write_ok(12'h034, 32'h3);

    // kind 0 completes at once without the core
    write_ok(12'h030, 32'h2);
    data = 32'(requests_seen);
    write_ok(12'h010, 32'h0000_00F0);
    read_expect(12'h01C, 32'h2, OKAY);
    read_expect(12'h010, 32'h0000_00F0, OKAY);
    read_expect(12'h034, 32'h2, OKAY);
    if (requests_seen != int'(data) || !cfg_irq) begin
      fail("kind 0 reached the core or raised no interrupt");
    end
    write_ok(12'h034, 32'h2);
    write_ok(12'h030, 32'h0);

    // cfg reset while the core runs a command
    inv_delay = 60;
    write_ok(12'h010, 32'h0000_0001);
    repeat (5) @(negedge clk);
    rst_hs = 1'b1;
    @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    rst_hs = 1'b0;
    @(negedge clk);
    rst = 1'b0;
    read_expect(12'h01C, 32'h1, OKAY);
    write_expect(12'h010, 32'h0000_0002, 4'hF, SLVERR);
    data = 32'(requests_seen);
    repeat (80) @(negedge clk);
    read_expect(12'h01C, 32'h0, OKAY);
    if (requests_seen != int'(data)) begin
      fail("request raised while the core finished an older command");
    end
    inv_delay = 3;
    write_ok(12'h010, 32'h0000_0002);
    repeat (20) @(negedge clk);
    read_expect(12'h01C, 32'h2, OKAY);
    if (requests_seen != int'(data) + 1) begin
      fail("command after the cfg reset did not reach the core");
    end
    write_ok(12'h034, 32'h2);
    write_ok(12'h030, 32'h3);
    write_ok(12'h004, 32'h0001_0002);
    for (int s = 0; s < 16; s++) begin
      write_ok(12'h100 + 12'(16 * s), {s[0], 15'd0, 16'hA000 + 16'(s)});
    end

    // fault log
    fault_kind = 3'd4;
    fault_slot = 4'd9;
    fault_rid = 16'h1234;
    fault_page = 52'hA_BCDE_F012_3456;
    read_expect(12'h020, 32'h0, OKAY);
    read_expect(12'h024, 32'h0, OKAY);
    @(negedge clk);
    fault_valid = 1'b1;
    read_expect(12'h020, 32'h0009_0009, OKAY);
    read_expect(12'h024, 32'h0000_1234, OKAY);
    read_expect(12'h028, 32'hF012_3456, OKAY);
    read_expect(12'h02C, 32'h000A_BCDE, OKAY);
    read_expect(12'h034, 32'h1, OKAY);
    if (!cfg_irq) begin
      fail("no fault interrupt");
    end
    write_ok(12'h020, 32'h0);
    if (clear_pulses != 0) begin
      fail("fault_clear without bit 0");
    end
    write_ok(12'h020, 32'h1);
    repeat (2) @(negedge clk);
    if (clear_pulses != 1) begin
      fail($sformatf("%0d fault_clear pulses", clear_pulses));
    end
    fault_valid = 1'b0;
    write_ok(12'h034, 32'h1);
    read_expect(12'h034, 32'h0, OKAY);
    write_ok(12'h030, 32'h0);
    @(negedge clk);
    fault_valid = 1'b1;
    repeat (3) @(negedge clk);
    if (cfg_irq) begin
      fail("fault interrupt while disabled");
    end
    fault_valid = 1'b0;

    // counter snapshots
    for (int k = 0; k < 8; k++) begin
      cnt_value[64*k +: 64] = {32'h100 + 32'(k), 32'h5000 + 32'(k)};
    end
    read_expect(12'h300 + 12'(8 * 5), 32'h5005, OKAY);
    cnt_value[64*5 +: 64] = 64'hFFFF_FFFF_FFFF_FFFF;
    read_expect(12'h304 + 12'(8 * 5), 32'h105, OKAY);
    read_expect(12'h300 + 12'(8 * 2), 32'h5002, OKAY);
    read_expect(12'h304 + 12'(8 * 5), 32'h105, OKAY);
    read_expect(12'h304 + 12'(8 * 2), 32'h102, OKAY);
    read_expect(12'h300 + 12'(8 * 5), 32'hFFFF_FFFF, OKAY);
    read_expect(12'h304 + 12'(8 * 5), 32'hFFFF_FFFF, OKAY);

    // cfg reset keeps requester ids and windows
    @(negedge clk);
    rst_hs = 1'b1;
    @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    rst_hs = 1'b0;
    @(negedge clk);
    rst = 1'b0;
    if (slot_valid != 16'h0 || slot_ports != '0 || slot_win_en != '0 || home_port != 3'd0) begin
      fail("cfg reset left slot state");
    end
    read_expect(12'h110, 32'h0000_A001, OKAY);
    read_expect(12'h208, 32'h2000_0000, OKAY);
    read_expect(12'h034, 32'h0, OKAY);

    if (errors == 0) begin
      $display("PASS csr_tb");
    end else begin
      $display("FAIL csr_tb with %0d errors", errors);
    end
    $finish;
  end

  localparam logic [11:0] REG_CTRL_ADDRESS = 12'h004;

endmodule
