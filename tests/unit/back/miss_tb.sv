`timescale 1ps/1ps

module miss_tb;
  import p2p_pkg::*;

  localparam int SB_IDX_W = 7;
  localparam int KEY_W = SLOT_W + PAGE_W;

  typedef struct {
    logic [KEY_W-1:0] key;
    int               walk;
    logic [HDR_W-1:0] hdr;
    bit               replayed;
  } header_t;

  typedef struct {
    logic [KEY_W-1:0] key;
    bit               requested;
    bit               answered;
    logic [1:0]       status;
    logic [1:0]       perm;
    logic [PAGE_W-1:0] pa_page;
  } walk_t;

  logic clk;
  logic rst = 1'b1;

  core_clock u_core_clock (.clk(clk));

  logic [SLOT_W-1:0]   s3_slot = '0;
  logic [PAGE_W-1:0]   s3_iova_page = '0;
  logic                s4_miss = 1'b0;
  logic [SLOT_W-1:0]   s4_slot = '0;
  logic [PAGE_W-1:0]   s4_iova_page = '0;
  logic                s5_valid = 1'b0;
  logic                s5_miss = 1'b0;
  logic [SB_IDX_W-1:0] s5_sb_idx = '0;
  logic [SLOT_W-1:0]   s5_slot = '0;
  logic [PAGE_W-1:0]   s5_iova_page = '0;
  logic [RID_W-1:0]    s5_rid = '0;
  logic [HDR_W-1:0]    s5_park_hdr = '0;
  logic [WALK_W-1:0]   s5_walk_id;
  logic                s5_walk_done;
  logic                park_return_header;
  logic                park_return_replay;
  logic                walk_return_header;
  logic                walk_return_free;
  logic                ptw_req_valid;
  logic [PTW_W-1:0]    ptw_req;
  logic                ptw_rsp_valid = 1'b0;
  logic [PTW_W-1:0]    ptw_rsp = '0;
  logic                ptw_rsp_ready;
  logic                rpl_valid;
  logic [HDR_W-1:0]    rpl_hdr;
  logic [SB_IDX_W-1:0] rpl_sb_idx;
  logic [PAGE_W-1:0]   rpl_pa_page;
  logic [1:0]          rpl_perm;
  logic                rpl_walk_fault;

  p2p_miss #(
    .SB_IDX_W (SB_IDX_W)
  ) dut (
    .clk                (clk),
    .rst                (rst),
    .rst_hs             (rst),
    .scan_en            (1'b0),
    .s3_slot            (s3_slot),
    .s3_iova_page       (s3_iova_page),
    .s4_miss            (s4_miss),
    .s4_slot            (s4_slot),
    .s4_iova_page       (s4_iova_page),
    .s5_valid           (s5_valid),
    .s5_replay          (1'b0),
    .s5_miss            (s5_miss),
    .s5_sb_idx          (s5_sb_idx),
    .s5_slot            (s5_slot),
    .s5_iova_page       (s5_iova_page),
    .s5_rid             (s5_rid),
    .s5_park_hdr        (s5_park_hdr),
    .s5_walk_id         (s5_walk_id),
    .s5_walk_done       (s5_walk_done),
    .park_return_header (park_return_header),
    .park_return_replay (park_return_replay),
    .walk_return_header (walk_return_header),
    .walk_return_free   (walk_return_free),
    .ptw_req_valid      (ptw_req_valid),
    .ptw_req            (ptw_req),
    .ptw_req_ready      (1'b1),
    .ptw_rsp_valid      (ptw_rsp_valid),
    .ptw_rsp            (ptw_rsp),
    .ptw_rsp_ready      (ptw_rsp_ready),
    .iotlb_busy         (1'b0),
    .answer_pending     (),
    .fill_valid         (),
    .fill_slot          (),
    .fill_page          (),
    .fill_pa_page       (),
    .fill_perm          (),
    .bcast_valid        (),
    .bcast_revert       (),
    .bcast_id           (),
    .replay_hold        (1'b0),
    .rpl_valid          (rpl_valid),
    .rpl_hdr            (rpl_hdr),
    .rpl_sb_idx         (rpl_sb_idx),
    .rpl_pa_page        (rpl_pa_page),
    .rpl_perm           (rpl_perm),
    .rpl_walk_fault     (rpl_walk_fault),
    .answer_hold        (1'b0),
    .inv_compare        (1'b0),
    .inv_compare_next   (1'b0),
    .inv_mark           (1'b0),
    .inv_kind           (INV_NONE),
    .inv_slot           ('0),
    .inv_page           ('0),
    .revert_busy        (),
    .walker_flushed     (),
    .ev_walk            (),
    .ev_replay          ()
  );

  int errors = 0;
  int cycle = 0;

  task automatic error(input string text);
    $display("ERROR: cycle %0d: %s", cycle, text);
    errors++;
    if (errors >= 20) begin
      $display("FAIL miss_tb with %0d errors, stopped", errors);
      $finish;
    end
  endtask

  header_t headers [$];
  walk_t   walks [NWALK];
  int      round = 0;
  int      frees = 0;
  int      allocations = 0;
  logic [NWALK-1:0] entries_used = '0;
  int      answers = 0;
  int      replays = 0;
  bit      flush_answered = 1'b0;
  bit      answers_held = 1'b0;
  int      flush_due = -1;

  // walker answers, in request order after a few cycles
  int               answer_due [$];
  logic [WALK_W-1:0] answer_id [$];

  function automatic logic [KEY_W-1:0] key_of(input int n);
    return {SLOT_W'(n % NSLOT), PAGE_W'(52'h1_2340_0000 + 52'(n * 977))};
  endfunction

  // S5 checks and the walker, on the values of the cycle that ends at this edge
  always @(posedge clk) begin
    if (!rst) begin
      if (s5_valid && s5_miss) begin
        // no walk of this key is in the table, so the header takes a free entry
        if (walk_return_header !== 1'b0 || s5_walk_done !== 1'b0) begin
          error($sformatf("miss of sb row %0d (slot %0d page %h) in round %0d merged into walk %0d, no walk of its key is live",
                          s5_sb_idx, s5_slot, s5_iova_page, round, s5_walk_id));
        end else if (walks[s5_walk_id].requested && !walks[s5_walk_id].answered) begin
          error($sformatf("miss of sb row %0d took walk %0d, which is still out", s5_sb_idx, s5_walk_id));
        end else begin
          allocations++;
          entries_used[s5_walk_id] = 1'b1;
          walks[s5_walk_id].key = {s5_slot, s5_iova_page};
          walks[s5_walk_id].requested = 1'b0;
          walks[s5_walk_id].answered = 1'b0;
        end
        headers[s5_sb_idx].walk = s5_walk_id;
      end

      if (ptw_req_valid) begin
        if (ptw_req[PTW_KIND_HI:PTW_KIND_LO] == PTW_KIND_FLUSH) begin
          flush_due = cycle + 3;
        end else if (!flush_answered) begin
          error("walk request before the flush was answered");
        end else begin
          logic [WALK_W-1:0] id;
          id = ptw_req[PTW_ID_HI:PTW_ID_LO];
          if ({ptw_req[PTW_REQ_SLOT_HI:PTW_REQ_SLOT_LO], ptw_req[PTW_PAGE_HI:PTW_PAGE_LO]} !== walks[id].key) begin
            error($sformatf("walk %0d requested for slot %0d page %h, allocated for %h", id,
                            ptw_req[PTW_REQ_SLOT_HI:PTW_REQ_SLOT_LO], ptw_req[PTW_PAGE_HI:PTW_PAGE_LO], walks[id].key));
          end
          walks[id].requested = 1'b1;
          walks[id].status = (id % 3 == 1) ? PTW_STATUS_FAULT : PTW_STATUS_OK;
          walks[id].perm = 2'(id + round);
          walks[id].pa_page = PAGE_W'(52'h8_0000_0000 + 52'(round * 4096 + id));
          answer_due.push_back(cycle + 2 + id % 5);
          answer_id.push_back(id);
        end
      end

      if (ptw_rsp_valid && ptw_rsp_ready) begin
        if (ptw_rsp[PTW_KIND_HI:PTW_KIND_LO] == PTW_KIND_FLUSH) begin
          flush_answered = 1'b1;
        end else begin
          walks[ptw_rsp[PTW_ID_HI:PTW_ID_LO]].answered = 1'b1;
          answers++;
        end
        ptw_rsp_valid <= 1'b0;
      end
      if (!(ptw_rsp_valid && !ptw_rsp_ready)) begin
        if (flush_due >= 0 && cycle >= flush_due) begin
          ptw_rsp_valid <= 1'b1;
          ptw_rsp <= '0;
          ptw_rsp[PTW_KIND_HI:PTW_KIND_LO] <= PTW_KIND_FLUSH;
          flush_due = -1;
        end else if (!answers_held && answer_due.size() > 0 && cycle >= answer_due[0]) begin
          logic [WALK_W-1:0] id;
          void'(answer_due.pop_front());
          id = answer_id.pop_front();
          ptw_rsp_valid <= 1'b1;
          ptw_rsp <= '0;
          ptw_rsp[PTW_KIND_HI:PTW_KIND_LO] <= PTW_KIND_WALK;
          ptw_rsp[PTW_ID_HI:PTW_ID_LO] <= id;
          ptw_rsp[PTW_RSP_STATUS_HI:PTW_RSP_STATUS_LO] <= walks[id].status;
          ptw_rsp[PTW_RSP_PERM_WRITE] <= walks[id].perm[1];
          ptw_rsp[PTW_RSP_PERM_READ] <= walks[id].perm[0];
          ptw_rsp[PTW_PAGE_HI:PTW_PAGE_LO] <= walks[id].pa_page;
        end
      end

      // every parked header replays once, with the answer of its walk
      if (rpl_valid) begin
        replays++;
        if (headers[rpl_sb_idx].replayed || headers[rpl_sb_idx].walk < 0) begin
          error($sformatf("replay of sb row %0d, which is not parked", rpl_sb_idx));
        end else begin
          walk_t walk;
          walk = walks[headers[rpl_sb_idx].walk];
          if (rpl_hdr !== headers[rpl_sb_idx].hdr || rpl_pa_page !== walk.pa_page || rpl_perm !== walk.perm
              || rpl_walk_fault !== (walk.status != PTW_STATUS_OK) || !walk.answered) begin
            error($sformatf("replay of sb row %0d: header, answer or fault is not its walk %0d's",
                            rpl_sb_idx, headers[rpl_sb_idx].walk));
          end
          headers[rpl_sb_idx].replayed = 1'b1;
        end
      end

      if (walk_return_free) begin
        frees++;
      end
      cycle++;
    end
  end

  // one miss through S3, S4 and S5, driven between edges
  task automatic send_miss(input int n, input logic [SB_IDX_W-1:0] sb_idx);
    logic [KEY_W-1:0] key;
    key = key_of(n);
    headers[sb_idx].key = key;
    headers[sb_idx].walk = -1;
    headers[sb_idx].replayed = 1'b0;
    headers[sb_idx].hdr = {$urandom, $urandom, $urandom, $urandom};
    @(negedge clk);
    s3_slot = key[KEY_W-1 -: SLOT_W];
    s3_iova_page = key[PAGE_W-1:0];
    @(negedge clk);
    s3_slot = '0;
    s3_iova_page = '0;
    s4_miss = 1'b1;
    s4_slot = key[KEY_W-1 -: SLOT_W];
    s4_iova_page = key[PAGE_W-1:0];
    @(negedge clk);
    s4_miss = 1'b0;
    s5_valid = 1'b1;
    s5_miss = 1'b1;
    s5_sb_idx = sb_idx;
    s5_slot = key[KEY_W-1 -: SLOT_W];
    s5_iova_page = key[PAGE_W-1:0];
    s5_rid = 16'(n + 1);
    s5_park_hdr = headers[sb_idx].hdr;
    @(negedge clk);
    s5_valid = 1'b0;
    s5_miss = 1'b0;
    @(negedge clk);
  endtask

  task automatic wait_quiet(input int count, input string what);
    int start;
    start = cycle;
    while (frees < count) begin
      @(posedge clk);
      if (cycle - start > 5000) begin
        error($sformatf("%s: %0d walks freed of %0d after 5000 cycles", what, frees, count));
        return;
      end
    end
    repeat (10) @(posedge clk);
  endtask

  initial begin
    for (int i = 0; i < NWALK; i++) begin
      walks[i].requested = 1'b0;
      walks[i].answered = 1'b0;
    end
    for (int r = 0; r < (1 << SB_IDX_W); r++) begin
      headers.push_back('{'0, -1, '0, 1'b1});
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (20) @(posedge clk);

    // every entry walks a key of its own, and each walk is answered and freed
    answers_held = 1'b1;
    for (int n = 0; n < NWALK; n++) begin
      send_miss(n, SB_IDX_W'(n));
    end
    answers_held = 1'b0;
    wait_quiet(NWALK, "first walks");

    // the same keys miss again, as after a walk fault, an IOTLB replacement or an invalidation, while the
    // freed entries still hold them: each must start a walk of its own
    round = 1;
    answers_held = 1'b1;
    for (int n = 0; n < NWALK; n++) begin
      send_miss(n, SB_IDX_W'(NWALK + n));
    end
    answers_held = 1'b0;
    wait_quiet(2 * NWALK, "second walks");

    for (int r = 0; r < 2 * NWALK; r++) begin
      if (!headers[r].replayed) begin
        error($sformatf("sb row %0d never replayed (walk %0d)", r, headers[r].walk));
      end
    end
    $display("miss_tb: %0d misses, %0d walks allocated in %0d entries, %0d answered, %0d replays, %0d frees",
             2 * NWALK, allocations, $countones(entries_used), answers, replays, frees);
    if (errors == 0) begin
      $display("PASS miss_tb");
    end else begin
      $display("FAIL miss_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
