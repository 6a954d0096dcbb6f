module tb_front;
  import p2p_pkg::*;

  localparam int SB_IDX_W = 7;
  localparam int CYCLES = 40000;

  // clock and reset
  logic clk = 1'b0;
  logic rst;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  // pipeline inputs
  logic                  s2_valid;
  logic                  s2_replay;
  logic [HDR_W-1:0]      s2_hdr;
  logic [SB_IDX_W-1:0]   s2_sb_idx;
  logic [PAGE_W-1:0]     s2_rpl_pa_page;
  logic [1:0]            s2_rpl_perm;
  logic                  s2_rpl_walk_fault;

  logic                  fill_valid;
  logic [SLOT_W-1:0]     fill_slot;
  logic [PAGE_W-1:0]     fill_page;
  logic [PAGE_W-1:0]     fill_pa_page;
  logic [1:0]            fill_perm;

  logic                  inv_start;
  logic [1:0]            inv_kind;
  logic [SLOT_W-1:0]     inv_slot;
  logic [PAGE_W-1:0]     inv_page;

  // configuration
  logic [NSLOT-1:0]        slot_valid;
  logic [NSLOT*RID_W-1:0]  slot_rid;
  logic [NSLOT*NPORT-1:0]  slot_ports;
  logic [NSLOT*NWIN-1:0]   slot_win_en;
  logic [NWIN*PAGE_W-1:0]  win_base;
  logic [NWIN*PAGE_W-1:0]  win_limit;
  logic [NWIN*PORT_W-1:0]  win_port;
  logic [PORT_W-1:0]       home_port;
  logic [RID_W-1:0]        completer_id;

  // stage outputs
  logic [SLOT_W-1:0]     s2_slot;
  logic                  s2_slot_valid;
  logic                  s2_is_write;
  logic                  s2_supported;
  logic [PAGE_W-1:0]     s2_iova_page;

  logic                  s3_valid;
  logic                  s3_replay;
  logic [HDR_W-1:0]      s3_hdr;
  logic [SB_IDX_W-1:0]   s3_sb_idx;
  logic [SLOT_W-1:0]     s3_slot;
  logic                  s3_slot_valid;
  logic                  s3_is_write;
  logic                  s3_supported;
  logic [PAGE_W-1:0]     s3_iova_page;
  logic                  s3_rpl_walk_fault;

  logic                  tlb_hit;
  logic [PAGE_W-1:0]     tlb_pa_page;
  logic [1:0]            tlb_perm;
  logic                  busy;
  logic                  inv_sweep_done;

  logic                  s4_valid;
  logic                  s4_replay;
  logic                  s4_miss;
  logic [SLOT_W-1:0]     s4_slot;
  logic [PAGE_W-1:0]     s4_iova_page;

  logic                  s5_valid;
  logic                  s5_replay;
  logic [SB_IDX_W-1:0]   s5_sb_idx;
  logic                  s5_hit;
  logic                  s5_miss;
  logic [FAULT_W-1:0]    s5_fault;
  logic                  s5_ur_completion;
  logic [PORT_W-1:0]     s5_port;
  logic [HDR_W-1:0]      s5_hdr;
  logic [HDR_W-1:0]      s5_park_hdr;
  logic                  s5_is_write;
  logic                  s5_supported;
  logic [SLOT_W-1:0]     s5_slot;
  logic                  s5_slot_valid;
  logic [PAGE_W-1:0]     s5_iova_page;
  logic [RID_W-1:0]      s5_rid;

  p2p_hdr #(
    .SB_IDX_W (SB_IDX_W)
  ) u_hdr (
    .clk               (clk),
    .rst               (rst),
    .s2_valid          (s2_valid),
    .s2_replay         (s2_replay),
    .s2_hdr            (s2_hdr),
    .s2_sb_idx         (s2_sb_idx),
    .s2_rpl_walk_fault (s2_rpl_walk_fault),
    .slot_valid        (slot_valid),
    .slot_rid          (slot_rid),
    .s2_slot           (s2_slot),
    .s2_slot_valid     (s2_slot_valid),
    .s2_is_write       (s2_is_write),
    .s2_supported      (s2_supported),
    .s2_iova_page      (s2_iova_page),
    .s3_valid          (s3_valid),
    .s3_replay         (s3_replay),
    .s3_hdr            (s3_hdr),
    .s3_sb_idx         (s3_sb_idx),
    .s3_slot           (s3_slot),
    .s3_slot_valid     (s3_slot_valid),
    .s3_is_write       (s3_is_write),
    .s3_supported      (s3_supported),
    .s3_iova_page      (s3_iova_page),
    .s3_rpl_walk_fault (s3_rpl_walk_fault)
  );

  p2p_iotlb u_iotlb (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .lookup_valid   (s2_valid && !s2_replay),
    .replay_valid   (s2_valid && s2_replay),
    .slot           (s2_slot),
    .iova_page      (s2_iova_page),
    .replay_pa_page (s2_rpl_pa_page),
    .replay_perm    (s2_rpl_perm),
    .fill_valid     (fill_valid),
    .fill_slot      (fill_slot),
    .fill_page      (fill_page),
    .fill_pa_page   (fill_pa_page),
    .fill_perm      (fill_perm),
    .inv_start      (inv_start),
    .inv_kind       (inv_kind),
    .inv_slot       (inv_slot),
    .inv_page       (inv_page),
    .hit            (tlb_hit),
    .pa_page        (tlb_pa_page),
    .perm           (tlb_perm),
    .busy           (busy),
    .inv_sweep_done (inv_sweep_done)
  );

  p2p_acl #(
    .SB_IDX_W (SB_IDX_W)
  ) u_acl (
    .clk               (clk),
    .rst               (rst),
    .s3_valid          (s3_valid),
    .s3_replay         (s3_replay),
    .s3_hdr            (s3_hdr),
    .s3_sb_idx         (s3_sb_idx),
    .s3_slot           (s3_slot),
    .s3_slot_valid     (s3_slot_valid),
    .s3_is_write       (s3_is_write),
    .s3_supported      (s3_supported),
    .s3_iova_page      (s3_iova_page),
    .s3_rpl_walk_fault (s3_rpl_walk_fault),
    .s4_tlb_hit        (tlb_hit),
    .s4_tlb_pa_page    (tlb_pa_page),
    .s4_tlb_perm       (tlb_perm),
    .slot_ports        (slot_ports),
    .slot_win_en       (slot_win_en),
    .win_base          (win_base),
    .win_limit         (win_limit),
    .win_port          (win_port),
    .home_port         (home_port),
    .completer_id      (completer_id),
    .s4_valid          (s4_valid),
    .s4_replay         (s4_replay),
    .s4_miss           (s4_miss),
    .s4_slot           (s4_slot),
    .s4_iova_page      (s4_iova_page),
    .s5_valid          (s5_valid),
    .s5_replay         (s5_replay),
    .s5_sb_idx         (s5_sb_idx),
    .s5_hit            (s5_hit),
    .s5_miss           (s5_miss),
    .s5_fault          (s5_fault),
    .s5_ur_completion  (s5_ur_completion),
    .s5_port           (s5_port),
    .s5_hdr            (s5_hdr),
    .s5_park_hdr       (s5_park_hdr),
    .s5_is_write       (s5_is_write),
    .s5_supported      (s5_supported),
    .s5_slot           (s5_slot),
    .s5_slot_valid     (s5_slot_valid),
    .s5_iova_page      (s5_iova_page),
    .s5_rid            (s5_rid)
  );

  // reference iotlb
  logic              ref_valid [4][256];
  logic [3:0]        ref_slot  [4][256];
  logic [43:0]       ref_tag   [4][256];
  logic [51:0]       ref_pa    [4][256];
  logic [1:0]        ref_perm  [4][256];
  int                ref_fill_way;

  // page pools
  logic [51:0]       iova_pool [32];
  logic [51:0]       pa_pool   [32];

  // expected results, indexed by the cycle in which they reach s5
  typedef struct {
    logic              valid;
    logic              replay;
    logic [6:0]        sb_idx;
    logic              hit;
    logic              miss;
    logic [2:0]        fault;
    logic              ur;
    logic              check_port;
    logic [2:0]        port;
    logic              check_hdr;
    logic [127:0]      hdr;
    logic [127:0]      park_hdr;
    logic              is_write;
    logic              supported;
    logic [3:0]        slot;
    logic              slot_valid;
    logic [51:0]       iova_page;
  } expect_t;

  expect_t           expected [4];
  int                cycle;
  int                errors;
  int                checked;
  int                count_fault [8];
  int                count_hit;
  int                count_miss;
  int                count_replay;
  int                count_ur;
  int                count_fill;
  int                count_dropped_fill;
  int                count_inv [4];

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic logic [7:0] set_of(input logic [3:0] slot, input logic [51:0] page);
    return page[7:0] ^ {slot, 4'b0000};
  endfunction

  task automatic ref_lookup(input logic [3:0] slot, input logic [51:0] page,
                            output logic hit, output logic [51:0] pa, output logic [1:0] perm);
    logic [7:0] set;
    set = set_of(slot, page);
    hit = 1'b0;
    pa = '0;
    perm = '0;
    for (int way = 0; way < 4; way++) begin
      if (ref_valid[way][set] && ref_slot[way][set] == slot && ref_tag[way][set] == page[51:8]) begin
        hit = 1'b1;
        pa = ref_pa[way][set];
        perm = ref_perm[way][set];
      end
    end
  endtask

  function automatic logic ref_present(input logic [3:0] slot, input logic [51:0] page);
    logic [7:0] set;
    set = set_of(slot, page);
    for (int way = 0; way < 4; way++) begin
      if (ref_valid[way][set] && ref_slot[way][set] == slot && ref_tag[way][set] == page[51:8]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic ref_clear_all();
    for (int way = 0; way < 4; way++) begin
      for (int set = 0; set < 256; set++) begin
        ref_valid[way][set] = 1'b0;
      end
    end
  endtask

  task automatic ref_invalidate(input logic [1:0] kind, input logic [3:0] slot, input logic [51:0] page);
    for (int way = 0; way < 4; way++) begin
      for (int set = 0; set < 256; set++) begin
        if (kind == 2'd1) begin
          ref_valid[way][set] = 1'b0;
        end else if (kind == 2'd2 && ref_slot[way][set] == slot) begin
          ref_valid[way][set] = 1'b0;
        end else if (kind == 2'd3 && ref_slot[way][set] == slot && ref_tag[way][set] == page[51:8]
                     && 8'(set) == set_of(slot, page)) begin
          ref_valid[way][set] = 1'b0;
        end
      end
    end
  endtask

  function automatic logic [15:0] pick_rid();
    return ($urandom % 16 == 0) ? 16'h010e + 16'($urandom % 2) : 16'h0100 + 16'($urandom % 14);
  endfunction

  function automatic logic [3:0] slot_of(input logic [15:0] rid);
    for (int s = 0; s < 16; s++) begin
      if (slot_valid[s] && slot_rid[16*s +: 16] == rid) begin
        return 4'(s);
      end
    end
    return 4'($urandom);
  endfunction

  // header generator
  function automatic logic [127:0] make_header(input logic [2:0] fmt, input logic [4:0] kind,
                                                input logic [15:0] rid, input logic [63:0] address);
    logic [127:0] hdr;
    hdr = {$urandom, $urandom, $urandom, $urandom};
    hdr[127:125] = fmt;
    hdr[124:120] = kind;
    hdr[95:80] = rid;
    if (fmt[0]) begin
      hdr[63:32] = address[63:32];
      hdr[31:2] = address[31:2];
    end else begin
      hdr[63:34] = address[31:2];
    end
    return hdr;
  endfunction

  // completion fields of a refused memory read
  function automatic int lowest_enabled(input logic [3:0] be);
    for (int b = 0; b < 4; b++) begin
      if (be[b]) begin
        return b;
      end
    end
    return 0;
  endfunction

  function automatic int highest_enabled(input logic [3:0] be);
    for (int b = 3; b >= 0; b--) begin
      if (be[b]) begin
        return b;
      end
    end
    return 0;
  endfunction

  // non-posted requests, which a fault answers with a completion
  function automatic logic answered(input logic [2:0] fmt, input logic [4:0] kind);
    case (kind)
      5'b00000, 5'b00001: return fmt == 3'b000 || fmt == 3'b001;
      5'b00010, 5'b00100, 5'b00101: return fmt == 3'b000 || fmt == 3'b010;
      5'b01100, 5'b01101, 5'b01110: return fmt == 3'b010 || fmt == 3'b011;
      default: return 1'b0;
    endcase
  endfunction

  // a multi-dword read with a last_be of 0000 counts its last dword as one byte
  function automatic logic [11:0] read_byte_count(input logic [127:0] hdr);
    int length;
    int first;
    int last;
    length = (hdr[105:96] == 10'd0) ? 1024 : int'(hdr[105:96]);
    first = lowest_enabled(hdr[67:64]);
    if (length == 1) begin
      return (hdr[67:64] == 4'd0) ? 12'd1 : 12'(highest_enabled(hdr[67:64]) - first + 1);
    end
    last = (hdr[71:68] == 4'd0) ? 0 : highest_enabled(hdr[71:68]);
    return 12'(4 * length - first - (3 - last));
  endfunction

  // reference verdict
  task automatic ref_verdict(input logic [127:0] hdr, input logic replay, input logic [51:0] rpl_pa,
                             input logic [1:0] rpl_perm, input logic rpl_fault, inout expect_t e);
    logic [2:0]  fmt;
    logic [4:0]  kind;
    logic [63:0] address;
    logic [51:0] page;
    logic        found;
    logic [3:0]  slot;
    logic        hit;
    logic [51:0] pa;
    logic [1:0]  perm;
    logic        window_found;
    logic [2:0]  port;
    logic [7:0]  allowed;
    logic [15:0] win_en;

    fmt = hdr[127:125];
    kind = hdr[124:120];
    address = fmt[0] ? {hdr[63:32], hdr[31:2], 2'b00} : {32'd0, hdr[63:34], 2'b00};
    page = address[63:12];

    found = 1'b0;
    slot = 4'd0;
    for (int s = 15; s >= 0; s--) begin
      if (slot_valid[s] && slot_rid[16*s +: 16] == hdr[95:80]) begin
        found = 1'b1;
        slot = 4'(s);
      end
    end

    e.valid = 1'b1;
    e.replay = replay;
    e.park_hdr = hdr;
    e.supported = (fmt == 3'b000 || fmt == 3'b001 || fmt == 3'b010 || fmt == 3'b011) && kind == 5'd0;
    e.is_write = e.supported && fmt[1];
    e.slot = slot;
    e.slot_valid = found;
    e.iova_page = page;

    if (replay) begin
      hit = 1'b1;
      pa = rpl_pa;
      perm = rpl_perm;
    end else begin
      ref_lookup(slot, page, hit, pa, perm);
    end
    e.hit = hit;

    window_found = 1'b0;
    port = 3'd0;
    allowed = slot_ports[8*slot +: 8];
    win_en = slot_win_en[16*slot +: 16];
    for (int w = 15; w >= 0; w--) begin
      if (win_en[w] && pa >= win_base[52*w +: 52] && pa <= win_limit[52*w +: 52]) begin
        window_found = 1'b1;
        port = win_port[3*w +: 3];
      end
    end

    if (!found) begin
      e.fault = 3'd1;
    end else if (!e.supported) begin
      e.fault = 3'd2;
    end else if (replay && rpl_fault) begin
      e.fault = 3'd3;
    end else if (!hit) begin
      e.fault = 3'd0;
    end else if (!(e.is_write ? perm[1] : perm[0])) begin
      e.fault = 3'd4;
    end else if (!window_found) begin
      e.fault = 3'd5;
    end else if (!allowed[port]) begin
      e.fault = 3'd6;
    end else begin
      e.fault = 3'd0;
    end

    e.miss = found && e.supported && !(replay && rpl_fault) && !hit;
    e.ur = e.fault != 3'd0 && answered(fmt, kind);
    e.check_port = e.ur || (e.fault == 3'd0 && hit);
    e.check_hdr = e.check_port;

    if (e.ur) begin
      e.port = home_port;
      e.hdr = '0;
      e.hdr[127:125] = 3'b000;
      e.hdr[124:120] = 5'b01010;
      e.hdr[119] = hdr[119];
      e.hdr[118:116] = hdr[118:116];
      e.hdr[115] = hdr[115];
      e.hdr[114] = hdr[114];
      e.hdr[109:108] = hdr[109:108];
      e.hdr[95:80] = completer_id;
      e.hdr[79:77] = 3'b001;
      e.hdr[75:64] = 12'd4;
      e.hdr[63:48] = hdr[95:80];
      e.hdr[47:40] = hdr[79:72];
      if (fmt[2:1] == 2'b00 && kind == 5'd0) begin
        e.hdr[75:64] = read_byte_count(hdr);
        e.hdr[38:32] = {address[6:2], 2'(lowest_enabled(hdr[67:64]))};
      end else if (kind == 5'b01100 || kind == 5'b01101) begin
        e.hdr[75:64] = 12'(4 * ((hdr[105:96] == 10'd0) ? 1024 : int'(hdr[105:96])));
      end else if (kind == 5'b01110) begin
        e.hdr[75:64] = 12'(2 * ((hdr[105:96] == 10'd0) ? 1024 : int'(hdr[105:96])));
      end
    end else begin
      e.port = port;
      e.hdr = hdr;
      e.hdr[125] = 1'b1;
      e.hdr[63:12] = pa;
      e.hdr[11:2] = address[11:2];
      e.hdr[1:0] = fmt[0] ? hdr[1:0] : hdr[33:32];
    end

    if (e.fault != 3'd0) begin
      count_fault[e.fault]++;
    end
    if (e.ur) begin
      count_ur++;
    end
    if (replay) begin
      count_replay++;
    end else if (e.fault == 3'd0 && hit) begin
      count_hit++;
    end else if (e.miss) begin
      count_miss++;
    end
  endtask

  // s5 check
  task automatic check_s5(input expect_t e);
    if (s5_valid !== e.valid) begin
      fail($sformatf("s5_valid %b expected %b", s5_valid, e.valid));
      return;
    end
    if (!e.valid) begin
      return;
    end
    checked++;
    if (s5_replay !== e.replay) fail("s5_replay");
    if (s5_sb_idx !== e.sb_idx) fail("s5_sb_idx");
    if (s5_hit !== e.hit) fail($sformatf("s5_hit %b expected %b", s5_hit, e.hit));
    if (s5_miss !== e.miss) fail($sformatf("s5_miss %b expected %b", s5_miss, e.miss));
    if (s5_fault !== e.fault) fail($sformatf("s5_fault %0d expected %0d", s5_fault, e.fault));
    if (s5_ur_completion !== e.ur) fail("s5_ur_completion");
    if (e.check_port && s5_port !== e.port) fail($sformatf("s5_port %0d expected %0d", s5_port, e.port));
    if (e.check_hdr && s5_hdr !== e.hdr) fail($sformatf("s5_hdr %h expected %h", s5_hdr, e.hdr));
    if (s5_park_hdr !== e.park_hdr) fail("s5_park_hdr");
    if (s5_is_write !== e.is_write) fail("s5_is_write");
    if (s5_supported !== e.supported) fail("s5_supported");
    if (s5_slot_valid !== e.slot_valid) fail("s5_slot_valid");
    if (e.slot_valid && s5_slot !== e.slot) fail("s5_slot");
    if (s5_iova_page !== e.iova_page) fail("s5_iova_page");
    if (s5_rid !== e.park_hdr[95:80]) fail("s5_rid");
  endtask

  // configuration
  task automatic program_tables();
    for (int s = 0; s < 16; s++) begin
      slot_valid[s] = ($urandom % 16) != 0;
      slot_rid[16*s +: 16] = (s < 14 && $urandom % 4 != 0) ? 16'h0100 + 16'(s) : 16'h0100 + 16'($urandom % 14);
      slot_ports[8*s +: 8] = 8'($urandom) | 8'($urandom);
      slot_win_en[16*s +: 16] = 16'($urandom) | 16'($urandom);
    end
    for (int w = 0; w < 16; w++) begin
      logic [51:0] base;
      base = pa_pool[$urandom % 32] - 52'($urandom % 4);
      win_base[52*w +: 52] = base;
      win_limit[52*w +: 52] = base + 52'($urandom % 64);
      win_port[3*w +: 3] = 3'($urandom);
    end
    home_port = 3'($urandom);
    completer_id = 16'($urandom);
  endtask

  task automatic idle_inputs();
    s2_valid = 1'b0;
    s2_replay = 1'b0;
    s2_hdr = {$urandom, $urandom, $urandom, $urandom};
    s2_sb_idx = 7'($urandom);
    s2_rpl_pa_page = {20'($urandom), $urandom};
    s2_rpl_perm = 2'($urandom);
    s2_rpl_walk_fault = 1'($urandom);
    fill_valid = 1'b0;
    fill_slot = 4'($urandom);
    fill_page = {20'($urandom), $urandom};
    fill_pa_page = {20'($urandom), $urandom};
    fill_perm = 2'($urandom);
    inv_start = 1'b0;
    inv_kind = 2'($urandom);
    inv_slot = 4'($urandom);
    inv_page = {20'($urandom), $urandom};
  endtask

  // one cycle: check what reaches s5, then drive the next inputs
  task automatic step();
    @(negedge clk);
    cycle++;
    check_s5(expected[cycle % 4]);
    expected[cycle % 4].valid = 1'b0;
  endtask

  task automatic push_expect(input expect_t e);
    expected[(cycle + 3) % 4] = e;
  endtask

  task automatic issue_header(input logic replay);
    expect_t     e;
    logic [2:0]  fmt;
    logic [4:0]  kind;
    logic [15:0] rid;
    logic [63:0] address;
    logic [51:0] page;
    int          pick;

    pick = $urandom % 10;
    if (pick < 4) begin
      fmt = {2'b00, 1'($urandom)};
    end else if (pick < 8) begin
      fmt = {2'b01, 1'($urandom)};
    end else begin
      fmt = 3'($urandom);
    end
    kind = ($urandom % 8 == 0) ? 5'($urandom) : 5'd0;
    rid = pick_rid();
    page = iova_pool[$urandom % 16];
    if (!fmt[0]) begin
      page[51:20] = '0;
    end
    address = {page, 12'($urandom)};

    s2_valid = 1'b1;
    s2_replay = replay;
    s2_hdr = make_header(fmt, kind, rid, address);
    s2_sb_idx = 7'($urandom);
    if (replay) begin
      s2_rpl_pa_page = pa_pool[$urandom % 32] + 52'($urandom % 3);
      s2_rpl_perm = 2'($urandom);
      s2_rpl_walk_fault = ($urandom % 6) == 0;
    end

    e.sb_idx = s2_sb_idx;
    ref_verdict(s2_hdr, replay, s2_rpl_pa_page, s2_rpl_perm, s2_rpl_walk_fault, e);
    push_expect(e);

    #1;
    if (s2_slot_valid !== e.slot_valid) fail("s2_slot_valid");
    if (e.slot_valid && s2_slot !== e.slot) fail($sformatf("s2_slot %0d expected %0d", s2_slot, e.slot));
    if (s2_supported !== e.supported) fail("s2_supported");
    if (s2_is_write !== e.is_write) fail("s2_is_write");
    if (s2_iova_page !== e.iova_page) fail("s2_iova_page");
  endtask

  task automatic issue_fill(input logic written);
    logic [3:0]  slot;
    logic [51:0] page;
    logic [7:0]  set;
    int          tries;

    tries = 0;
    do begin
      slot = slot_of(pick_rid());
      page = iova_pool[$urandom % 16];
      if ($urandom % 2 == 1) begin
        page[51:20] = '0;
      end
      tries++;
    end while (ref_present(slot, page) && tries < 20);
    if (ref_present(slot, page)) begin
      return;
    end

    fill_valid = 1'b1;
    fill_slot = slot;
    fill_page = page;
    fill_pa_page = pa_pool[$urandom % 32] + 52'($urandom % 3);
    fill_perm = ($urandom % 4 == 0) ? 2'($urandom) : 2'b11;
    if (!written) begin
      count_dropped_fill++;
      return;
    end

    set = set_of(slot, page);
    ref_valid[ref_fill_way][set] = 1'b1;
    ref_slot[ref_fill_way][set] = slot;
    ref_tag[ref_fill_way][set] = page[51:8];
    ref_pa[ref_fill_way][set] = fill_pa_page;
    ref_perm[ref_fill_way][set] = fill_perm;
    ref_fill_way = (ref_fill_way + 1) % 4;
    count_fill++;
  endtask

  // A fill in the command's own cycle is written and then swept. Fills during the sweep are dropped.
  task automatic run_invalidation(input logic [1:0] kind, input logic fill_beside);
    logic [3:0]  slot;
    logic [51:0] page;
    int          length;
    int          expected_length;

    for (int i = 0; i < 4; i++) begin
      step();
      idle_inputs();
    end

    slot = slot_of(pick_rid());
    page = iova_pool[$urandom % 16];
    if ($urandom % 2 == 1) begin
      page[51:20] = '0;
    end

    step();
    idle_inputs();
    inv_start = 1'b1;
    inv_kind = kind;
    inv_slot = slot;
    inv_page = page;
    count_inv[kind]++;
    if (fill_beside) begin
      issue_fill(1'b1);
    end

    step();
    idle_inputs();
    expected_length = (kind == 2'd1) ? 256 : (kind == 2'd2) ? 512 : (kind == 2'd3) ? 2 : 0;

    length = 0;
    while (busy === 1'b1 && length < 2000) begin
      if (inv_sweep_done !== 1'b0) fail("inv_sweep_done during the sweep");
      if ($urandom % 8 == 0) begin
        issue_fill(1'b0);
      end
      step();
      idle_inputs();
      length++;
    end
    if (busy !== 1'b0) fail("busy stuck");
    if (inv_sweep_done !== 1'b1) fail("inv_sweep_done missing");
    if (length != expected_length) fail($sformatf("kind %0d busy for %0d cycles, expected %0d", kind, length, expected_length));
    ref_invalidate(kind, slot, page);

    step();
    idle_inputs();
    if (inv_sweep_done !== 1'b0) fail("inv_sweep_done longer than one cycle");
  endtask

  // core reset, then the start-up sweep
  task automatic run_reset();
    int length;

    rst = 1'b1;
    for (int i = 0; i < 4; i++) begin
      expected[i].valid = 1'b0;
    end
    for (int i = 0; i < 16; i++) begin
      step();
      idle_inputs();
      if (busy !== 1'b1) fail("busy low in reset");
    end
    rst = 1'b0;
    length = 0;
    while (busy === 1'b1 && length < 1000) begin
      if (s5_valid !== 1'b0) fail("s5_valid during the start-up sweep");
      if (inv_sweep_done !== 1'b0) fail("inv_sweep_done after the start-up sweep");
      step();
      idle_inputs();
      length++;
    end
    if (length != 256) fail($sformatf("start-up sweep busy for %0d cycles", length));
    if (inv_sweep_done !== 1'b0) fail("inv_sweep_done after the start-up sweep");
    ref_clear_all();
    ref_fill_way = 0;
  endtask

  initial begin
    int seed;
    int pick;
    logic filled;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    checked = 0;
    cycle = 0;
    for (int i = 0; i < 4; i++) begin
      expected[i].valid = 1'b0;
    end
    for (int i = 0; i < 32; i++) begin
      iova_pool[i] = {20'($urandom % 3), 24'($urandom), 8'($urandom % 3) * 8'h55};
      pa_pool[i] = {20'($urandom % 2), 32'($urandom % 4096) * 32'd64};
    end
    program_tables();
    idle_inputs();
    run_reset();

    for (int n = 0; n < CYCLES; n++) begin
      step();
      idle_inputs();
      pick = $urandom % 4000;
      if (pick < 4) begin
        run_invalidation(2'($urandom), 1'($urandom));
      end else if (pick < 6) begin
        for (int i = 0; i < 4; i++) begin
          step();
          idle_inputs();
        end
        program_tables();
      end else if (pick < 7) begin
        run_reset();
      end else if (pick < 400) begin
        issue_fill(1'b1);
        filled = fill_valid;
        if (!filled) begin
          issue_header(1'b0);
        end else if ($urandom % 4 == 0) begin
          issue_header(1'b1);
        end
      end else if (pick < 800) begin
        issue_header(1'b1);
      end else if (pick < 3600) begin
        issue_header(1'b0);
      end
    end
    for (int i = 0; i < 4; i++) begin
      step();
      idle_inputs();
    end

    $display("checked %0d results: hits %0d, misses %0d, replays %0d, fills %0d, fills dropped in a sweep %0d",
             checked, count_hit, count_miss, count_replay, count_fill, count_dropped_fill);
    $display("faults: no slot %0d, unsupported %0d, walk %0d, permission %0d, no window %0d, port %0d; ur completions %0d",
             count_fault[1], count_fault[2], count_fault[3], count_fault[4], count_fault[5], count_fault[6], count_ur);
    $display("invalidations: none %0d, all %0d, slot %0d, page %0d", count_inv[0], count_inv[1], count_inv[2], count_inv[3]);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
