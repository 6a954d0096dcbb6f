module p2p_miss
  import p2p_pkg::*;
#(
  parameter int SB_IDX_W = 7
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                rst_hs,
  input  logic                scan_en,

  input  logic [SLOT_W-1:0]   s3_slot,
  input  logic [PAGE_W-1:0]   s3_iova_page,
  input  logic                s4_miss,
  input  logic [SLOT_W-1:0]   s4_slot,
  input  logic [PAGE_W-1:0]   s4_iova_page,

  input  logic                s5_valid,
  input  logic                s5_replay,
  input  logic                s5_miss,
  input  logic [SB_IDX_W-1:0] s5_sb_idx,
  input  logic [SLOT_W-1:0]   s5_slot,
  input  logic [PAGE_W-1:0]   s5_iova_page,
  input  logic [RID_W-1:0]    s5_rid,
  input  logic [HDR_W-1:0]    s5_park_hdr,
  output logic [WALK_W-1:0]   s5_walk_id,
  output logic                s5_walk_done,

  output logic                park_return_header,
  output logic                park_return_replay,
  output logic                walk_return_header,
  output logic                walk_return_free,

  output logic                ptw_req_valid,
  output logic [PTW_W-1:0]    ptw_req,
  input  logic                ptw_req_ready,
  input  logic                ptw_rsp_valid,
  input  logic [PTW_W-1:0]    ptw_rsp,
  output logic                ptw_rsp_ready,
  input  logic                iotlb_busy,

  output logic                answer_pending,
  output logic                fill_valid,
  output logic [SLOT_W-1:0]   fill_slot,
  output logic [PAGE_W-1:0]   fill_page,
  output logic [PAGE_W-1:0]   fill_pa_page,
  output logic [1:0]          fill_perm,

  output logic                bcast_valid,
  output logic                bcast_revert,
  output logic [WALK_W-1:0]   bcast_id,

  input  logic                replay_hold,
  output logic                rpl_valid,
  output logic [HDR_W-1:0]    rpl_hdr,
  output logic [SB_IDX_W-1:0] rpl_sb_idx,
  output logic [PAGE_W-1:0]   rpl_pa_page,
  output logic [1:0]          rpl_perm,
  output logic                rpl_walk_fault,

  input  logic                answer_hold,
  input  logic                inv_compare,
  input  logic                inv_compare_next,
  input  logic                inv_mark,
  input  logic [1:0]          inv_kind,
  input  logic [SLOT_W-1:0]   inv_slot,
  input  logic [PAGE_W-1:0]   inv_page,
  output logic                revert_busy,

  output logic                walker_flushed,
  output logic                ev_walk,
  output logic                ev_replay
);

  localparam int N = NWALK;
  localparam int KEY_W = SLOT_W + PAGE_W;
  localparam int ANSWER_W = 1 + 2 + PAGE_W;
  localparam int DRAIN_CYCLES = 5;
  localparam int GROUP = 8;

  typedef enum logic [1:0] {
    W_FREE,
    W_NEED,
    W_OUT,
    W_DONE
  } walk_state_t;

  // walk table
  walk_state_t         state [N];
  logic [N-1:0]        stale;
  logic [N-1:0]        nonempty;
  logic [N-1:0]        revert_pending;
  logic [KEY_W-1:0]    key [N];
  logic [ANSWER_W-1:0] answer [N];
  logic [PARK_W-1:0]   head [N];
  logic [PARK_W-1:0]   tail [N];
  logic [N-1:0]        key_gclk;
  logic [N-1:0]        answer_gclk;
  logic [N-1:0]        head_gclk;
  logic [N-1:0]        tail_gclk;

  // requester id of the latest walk of each slot
  logic [RID_W-1:0]    slot_rid [NSLOT];
  logic [NSLOT-1:0]    slot_rid_gclk;

  logic [N-1:0]        free_vec;
  logic [N-1:0]        need_vec;
  logic [N-1:0]        out_vec;
  logic [N-1:0]        done_vec;
  logic [N-1:0]        drained;

  // answers of the last cycles, in place of a drain counter per entry
  logic [DRAIN_CYCLES-1:0] recent_valid;
  logic [WALK_W-1:0]   recent_id [DRAIN_CYCLES];

  // parking slots
  logic [NPARK-1:0]    park_free;
  logic [NPARK-1:0]    park_pick;
  logic                park_refill;
  logic                park_held;
  logic [PARK_W-1:0]   park_slot;
  logic [NPARK-1:0]    park_slot_row;
  logic [PARK_W-1:0]   park_next [NPARK];
  logic [SB_IDX_W-1:0] park_sb [NPARK];
  logic [NPARK-1:0]    next_gclk;
  logic [NPARK-1:0]    sb_gclk;

  // merge compare
  logic [SLOT_W-1:0]   cam_slot;
  logic [PAGE_W-1:0]   cam_page;
  logic [N-1:0]        slot_equal;
  logic [N-1:0]        page_equal;
  logic [N-1:0]        cam_hit;
  logic [N-1:0]        cam_q;
  logic                s4_same_page;

  // s5
  logic                merge;
  logic                alloc;
  logic [N-1:0]        alloc_onehot;
  logic [N-1:0]        target;
  logic                target_nonempty;
  logic [PARK_W-1:0]   target_tail;
  logic                link;
  logic [NPARK-1:0]    link_row;
  logic [N-1:0]        s4_block;
  logic [N-1:0]        s5_block;

  // replay
  logic [N-1:0]        pick_q;
  logic                pop;
  logic [ANSWER_W-1:0] pick_answer;
  logic [PARK_W-1:0]   pop_head;
  logic [PARK_W-1:0]   pop_tail;
  logic                pop_last;
  logic [PARK_W-1:0]   pop_next;
  logic [PARK_W-1:0]   popped_slot;
  logic [NPARK-1:0]    popped_row;
  logic                target_pop_last;
  logic [N-1:0]        head_from_park;
  logic [N-1:0]        head_from_pop;
  logic [HDR_W/2-1:0]  park_high;
  logic [HDR_W/2-1:0]  park_low;

  // free
  logic [N-1:0]        free_pick;
  logic [N-1:0]        free_onehot;

  // walker link
  logic                flush_pending;
  logic                flush_accepted;
  logic                dropping;
  logic                req_is_flush;
  logic                req_load_walk;
  logic                req_load_flush;
  logic                req_gclk;
  logic [N-1:0]        need_pick;
  logic [N-1:0]        read_onehot;
  logic [KEY_W-1:0]    read_key;
  logic [RID_W-1:0]    read_rid;
  logic [1:0]          req_kind;
  logic [WALK_W-1:0]   req_id;
  logic [KEY_W-1:0]    req_key;
  logic [RID_W-1:0]    req_rid;

  logic                rsp_take;
  logic                rsp_q_valid;
  logic                rsp_q_after_flush;
  logic [PTW_W-1:0]    rsp_q;
  logic [N-1:0]        rsp_onehot;
  logic                rsp_is_walk;
  logic                rsp_is_flush;
  logic                rsp_ok;
  logic [WALK_W-1:0]   rsp_id;
  logic                answer_valid;
  logic                answer_done;
  logic                answer_stale;
  logic [N-1:0]        answer_row;

  logic [N-1:0]        inv_hit;
  logic [N-1:0]        inv_match;
  logic [N-1:0]        revert_onehot;
  logic                revert_now;

  // lowest set bit, by groups of eight
  function automatic logic [N-1:0] first_one(input logic [N-1:0] request_bits);
    logic [N/GROUP-1:0] group_any;
    logic [N/GROUP-1:0] group_below;
    logic [N-1:0]       result;
    logic               lower;
    for (int g = 0; g < N / GROUP; g++) begin
      group_any[g] = |request_bits[GROUP*g +: GROUP];
    end
    group_below[0] = 1'b0;
    for (int g = 1; g < N / GROUP; g++) begin
      group_below[g] = group_below[g-1] | group_any[g-1];
    end
    for (int i = 0; i < N; i++) begin
      lower = group_below[i/GROUP];
      for (int j = GROUP * (i / GROUP); j < i; j++) begin
        lower = lower | request_bits[j];
      end
      result[i] = request_bits[i] && !lower;
    end
    return result;
  endfunction

  function automatic logic [WALK_W-1:0] encode(input logic [N-1:0] onehot);
    logic [WALK_W-1:0] index;
    logic [N-1:0]      mask;
    for (int b = 0; b < WALK_W; b++) begin
      for (int i = 0; i < N; i++) begin
        mask[i] = ((i >> b) & 1) == 1;
      end
      index[b] = |(onehot & mask);
    end
    return index;
  endfunction

  function automatic logic [N-1:0] decode(input logic [WALK_W-1:0] index);
    logic [N-1:0] onehot;
    for (int i = 0; i < N; i++) begin
      onehot[i] = (index == WALK_W'(i));
    end
    return onehot;
  endfunction

  // state vectors
  always_comb begin
    for (int i = 0; i < N; i++) begin
      free_vec[i] = (state[i] == W_FREE);
      need_vec[i] = (state[i] == W_NEED);
      out_vec[i] = (state[i] == W_OUT);
      done_vec[i] = (state[i] == W_DONE);
    end
  end

  // merge compare at s4, lent to the invalidation a cycle before its mark
  // The key is chosen a cycle ahead into a register of its own, so that the wide compare starts at a
  // register and not behind a select that fans out to every entry.
  always_ff @(posedge clk) begin
    cam_slot <= inv_compare_next ? inv_slot : s3_slot;
    cam_page <= inv_compare_next ? inv_page : s3_iova_page;
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      slot_equal[i] = (key[i][KEY_W-1 -: SLOT_W] == cam_slot);
      page_equal[i] = (key[i][PAGE_W-1:0] == cam_page);
      cam_hit[i] = !free_vec[i] && !(done_vec[i] && stale[i]) && slot_equal[i] && page_equal[i];
    end
  end

  // an entry allocated at s5 is not yet in the table for the header behind it
  assign s4_same_page = (s4_slot == s5_slot) && (s4_iova_page == s5_iova_page);

  // The match is kept only for a header that will park at s5. A replay, a hit or an idle S4, which shows the
  // ingress FIFO head row, never merges, and its match would only hold a done walk from being freed.
  always_ff @(posedge clk) begin
    if (inv_compare) begin
      cam_q <= inv_hit;
    end else begin
      cam_q <= {N{s4_miss}} & (cam_hit | (alloc_onehot & {N{alloc && s4_same_page}}));
    end
  end

  // s5 merge or allocate
  assign merge = (cam_q != '0);
  assign alloc = s5_miss && !merge;
  assign alloc_onehot = first_one(free_vec);
  assign target = merge ? cam_q : alloc_onehot;
  assign s5_walk_id = encode(target);
  assign s5_walk_done = merge && ((cam_q & done_vec) != '0);
  assign target_nonempty = merge && ((cam_q & nonempty) != '0);
  assign s5_block = {N{s5_miss}} & cam_q;

  always_comb begin
    target_tail = '0;
    for (int i = 0; i < N; i++) begin
      target_tail = target_tail | ({PARK_W{target[i]}} & tail[i]);
    end
  end

  assign park_return_header = s5_valid && !s5_replay && !s5_miss;
  assign walk_return_header = s5_valid && !s5_replay && !alloc;

  // replay pick, registered a cycle ahead and checked again when used
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_q <= '0;
    end else begin
      pick_q <= first_one(done_vec & nonempty);
    end
  end

  assign pop = ((pick_q & done_vec & nonempty) != '0) && !replay_hold;

  // answer and list ends of the pick, read by separate trees
  always_comb begin
    logic [ANSWER_W-1:0] answer_tree [2*N];
    for (int i = 0; i < N; i++) begin
      answer_tree[N+i] = {ANSWER_W{pick_q[i]}} & answer[i];
    end
    for (int k = N - 1; k >= 1; k--) begin
      answer_tree[k] = answer_tree[2*k] | answer_tree[2*k+1];
    end
    pick_answer = answer_tree[1];
  end

  always_comb begin
    logic [2*PARK_W-1:0] list_tree [2*N];
    for (int i = 0; i < N; i++) begin
      list_tree[N+i] = {2*PARK_W{pick_q[i]}} & {head[i], tail[i]};
    end
    for (int k = N - 1; k >= 1; k--) begin
      list_tree[k] = list_tree[2*k] | list_tree[2*k+1];
    end
    {pop_head, pop_tail} = list_tree[1];
  end

  assign pop_last = (pop_head == pop_tail);
  assign pop_next = park_next[pop_head];
  assign target_pop_last = pop && pop_last && ((pick_q & target) != '0);
  assign link = s5_miss && target_nonempty && !target_pop_last;
  assign park_return_replay = pop;
  assign ev_replay = pop;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      head_from_park[i] = s5_miss && target[i] && (!nonempty[i] || (pop && pick_q[i] && pop_last));
      head_from_pop[i] = pop && pick_q[i] && !pop_last;
    end
    for (int p = 0; p < NPARK; p++) begin
      link_row[p] = link && (target_tail == PARK_W'(p));
    end
  end

  // replay to s2, the header follows from the macros a cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      rpl_valid <= 1'b0;
    end else begin
      rpl_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    popped_slot <= pop_head;
    rpl_walk_fault <= pick_answer[ANSWER_W-1];
    rpl_perm <= pick_answer[ANSWER_W-2 -: 2];
    rpl_pa_page <= pick_answer[PAGE_W-1:0];
  end

  // the popped slot keeps its row until it is free again, so its index is read a cycle late
  assign popped_row = decode(popped_slot);

  always_comb begin
    rpl_sb_idx = '0;
    for (int p = 0; p < NPARK; p++) begin
      rpl_sb_idx = rpl_sb_idx | ({SB_IDX_W{popped_row[p]}} & park_sb[p]);
    end
  end

  assign rpl_hdr = {park_high, park_low};

  // parking macros
  p2p_sram_park u_park_high (
    .clk   (clk),
    .wen   (s5_miss),
    .waddr (park_slot),
    .wdata (s5_park_hdr[HDR_W-1:HDR_W/2]),
    .ren   (pop),
    .raddr (pop_head),
    .rdata (park_high)
  );

  p2p_sram_park u_park_low (
    .clk   (clk),
    .wen   (s5_miss),
    .waddr (park_slot),
    .wdata (s5_park_hdr[HDR_W/2-1:0]),
    .ren   (pop),
    .raddr (pop_head),
    .rdata (park_low)
  );

  // parking slot held ahead
  // The map leaves out the held slot, and a replayed slot returns to it a cycle after the pop. The
  // credits in s1 leave a second free slot whenever two misses follow each other.
  assign park_refill = s5_miss || !park_held;
  assign park_pick = first_one(park_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      park_free <= '1;
      park_held <= 1'b0;
    end else begin
      park_free <= (park_free & ~({NPARK{park_refill}} & park_pick)) | ({NPARK{rpl_valid}} & popped_row);
      if (park_refill) begin
        park_held <= (park_free != '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (park_refill) begin
      park_slot <= encode(park_pick);
    end
  end

  assign park_slot_row = decode(park_slot);

  // parking slot rows
  for (genvar p = 0; p < NPARK; p++) begin : g_park
    p2p_clock_gate u_next_gate (
      .clk  (clk),
      .en   (link_row[p]),
      .te   (scan_en),
      .gclk (next_gclk[p])
    );

    p2p_clock_gate u_sb_gate (
      .clk  (clk),
      .en   (s5_miss && park_slot_row[p]),
      .te   (scan_en),
      .gclk (sb_gclk[p])
    );

    logic [PARK_W-1:0]   next_row;
    logic [SB_IDX_W-1:0] sb_row;

    always_ff @(posedge next_gclk[p]) begin
      next_row <= park_slot;
    end

    always_ff @(posedge sb_gclk[p]) begin
      sb_row <= s5_sb_idx;
    end

    assign park_next[p] = next_row;
    assign park_sb[p] = sb_row;
  end

  // walker request, one walk at a time from the lowest waiting entry
  // The entry is picked a cycle ahead into the key read select, so that the key read behind it starts
  // at a register. A pick stays valid, because a waiting entry leaves that state only by its own
  // request and the request register is full in the cycle after a load. A taken answer owns the read
  // select in the next cycle, and no request loads then.
  assign need_pick = first_one(need_vec);
  assign rsp_take = ptw_rsp_valid && ptw_rsp_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_onehot <= '0;
    end else begin
      read_onehot <= rsp_take ? decode(ptw_rsp[PTW_ID_HI:PTW_ID_LO]) : need_pick;
    end
  end

  // the valid register leaves reset a cycle before the rest, so nothing loads while rst holds
  assign req_load_flush = !rst && !ptw_req_valid && flush_pending;
  assign req_load_walk = !rst && !ptw_req_valid && !flush_pending && !dropping && !rsp_q_valid && ((read_onehot & need_vec) != '0);

  // one read port on the keys, shared by fills and requests
  always_comb begin
    logic [KEY_W-1:0] key_tree [2*N];
    for (int i = 0; i < N; i++) begin
      key_tree[N+i] = {KEY_W{read_onehot[i]}} & key[i];
    end
    for (int k = N - 1; k >= 1; k--) begin
      key_tree[k] = key_tree[2*k] | key_tree[2*k+1];
    end
    read_key = key_tree[1];
  end

  // A slot stands for one requester id while it has traffic, so the id is kept per slot and not per
  // walk. It is written by every walk allocated for the slot.
  for (genvar s = 0; s < NSLOT; s++) begin : g_slot
    p2p_clock_gate u_rid_gate (
      .clk  (clk),
      .en   (alloc && (s5_slot == SLOT_W'(s))),
      .te   (scan_en),
      .gclk (slot_rid_gclk[s])
    );

    logic [RID_W-1:0] rid_row;

    always_ff @(posedge slot_rid_gclk[s]) begin
      rid_row <= s5_rid;
    end

    assign slot_rid[s] = rid_row;
  end

  assign read_rid = slot_rid[read_key[KEY_W-1 -: SLOT_W]];

  p2p_clock_gate u_req_gate (
    .clk  (clk),
    .en   (req_load_walk || req_load_flush),
    .te   (scan_en),
    .gclk (req_gclk)
  );

  always_ff @(posedge req_gclk) begin
    req_kind <= req_load_flush ? PTW_KIND_FLUSH : PTW_KIND_WALK;
    req_id <= req_load_flush ? '0 : encode(read_onehot);
    req_key <= req_load_flush ? '0 : read_key;
    req_rid <= req_load_flush ? '0 : read_rid;
  end

  always_comb begin
    ptw_req = '0;
    ptw_req[PTW_KIND_HI:PTW_KIND_LO] = req_kind;
    ptw_req[PTW_ID_HI:PTW_ID_LO] = req_id;
    ptw_req[PTW_REQ_SLOT_HI:PTW_REQ_SLOT_LO] = req_key[KEY_W-1 -: SLOT_W];
    ptw_req[PTW_REQ_RID_HI:PTW_REQ_RID_LO] = req_rid;
    ptw_req[PTW_PAGE_HI:PTW_PAGE_LO] = req_key[PAGE_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst_hs) begin
      ptw_req_valid <= 1'b0;
    end else begin
      ptw_req_valid <= req_load_walk || req_load_flush || (ptw_req_valid && !ptw_req_ready);
    end
  end

  // after a core reset, a flush goes first and every answer is dropped until it is answered
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pending <= 1'b1;
      flush_accepted <= 1'b0;
      req_is_flush <= 1'b0;
      ev_walk <= 1'b0;
    end else begin
      if (req_load_flush) begin
        flush_pending <= 1'b0;
      end
      if (req_load_walk || req_load_flush) begin
        req_is_flush <= req_load_flush;
      end
      if (ptw_req_valid && ptw_req_ready && req_is_flush) begin
        flush_accepted <= 1'b1;
      end
      ev_walk <= ptw_req_valid && ptw_req_ready && !req_is_flush;
    end
  end

  // walker response, registered before use
  always_ff @(posedge clk) begin
    if (rst_hs) begin
      ptw_rsp_ready <= 1'b0;
    end else begin
      ptw_rsp_ready <= !answer_hold && !iotlb_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_q_valid <= 1'b0;
    end else begin
      rsp_q_valid <= rsp_take;
    end
  end

  // an answer taken in the cycle the flush is accepted still predates it
  always_ff @(posedge clk) begin
    rsp_q <= ptw_rsp;
    rsp_q_after_flush <= flush_accepted;
  end

  assign rsp_id = rsp_q[PTW_ID_HI:PTW_ID_LO];
  assign rsp_onehot = read_onehot;
  assign rsp_is_walk = (rsp_q[PTW_KIND_HI:PTW_KIND_LO] == PTW_KIND_WALK);
  assign rsp_is_flush = (rsp_q[PTW_KIND_HI:PTW_KIND_LO] == PTW_KIND_FLUSH);
  assign rsp_ok = (rsp_q[PTW_RSP_STATUS_HI:PTW_RSP_STATUS_LO] == PTW_STATUS_OK);
  assign answer_valid = rsp_q_valid && !dropping && rsp_is_walk && ((rsp_onehot & out_vec) != '0);
  assign answer_stale = answer_valid && ((rsp_onehot & stale) != '0);
  assign answer_done = answer_valid && !answer_stale;
  assign answer_row = {N{answer_done}} & rsp_onehot;
  assign answer_pending = rsp_q_valid;
  assign walker_flushed = !dropping;

  always_ff @(posedge clk) begin
    if (rst) begin
      dropping <= 1'b1;
    end else if (rsp_q_valid && rsp_is_flush && rsp_q_after_flush) begin
      dropping <= 1'b0;
    end
  end

  // iotlb fill, a cycle after the answer
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= answer_done && rsp_ok;
    end
  end

  always_ff @(posedge clk) begin
    fill_slot <= read_key[KEY_W-1 -: SLOT_W];
    fill_page <= read_key[PAGE_W-1:0];
    fill_pa_page <= rsp_q[PTW_PAGE_HI:PTW_PAGE_LO];
    fill_perm <= {rsp_q[PTW_RSP_PERM_WRITE], rsp_q[PTW_RSP_PERM_READ]};
  end

  // misses already past the lookup may still merge after the fill
  always_ff @(posedge clk) begin
    if (rst) begin
      recent_valid <= '0;
    end else begin
      recent_valid <= {recent_valid[DRAIN_CYCLES-2:0], answer_done};
    end
  end

  always_ff @(posedge clk) begin
    recent_id[0] <= rsp_id;
    for (int k = 1; k < DRAIN_CYCLES; k++) begin
      recent_id[k] <= recent_id[k-1];
    end
  end

  always_comb begin
    logic [N-1:0] recent;
    recent = '0;
    for (int k = 0; k < DRAIN_CYCLES; k++) begin
      recent = recent | ({N{recent_valid[k]}} & decode(recent_id[k]));
    end
    drained = ~recent;
  end

  // walk id broadcast, answers first, then reverts of an invalidation
  // the entry to revert is picked a cycle ahead, skipping the last pick
  always_ff @(posedge clk) begin
    if (rst) begin
      revert_onehot <= '0;
    end else begin
      revert_onehot <= first_one(revert_pending & ~revert_onehot);
    end
  end

  assign revert_now = ((revert_onehot & revert_pending) != '0) && !answer_done;
  assign revert_busy = (revert_pending != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      bcast_valid <= 1'b0;
    end else begin
      bcast_valid <= answer_done || revert_now;
    end
  end

  always_ff @(posedge clk) begin
    bcast_revert <= !answer_done;
    bcast_id <= answer_done ? rsp_id : encode(revert_onehot);
  end

  // invalidation match, registered in cam_q
  always_comb begin
    for (int i = 0; i < N; i++) begin
      inv_hit[i] = !free_vec[i]
                   && ((inv_kind == INV_ALL)
                       || ((inv_kind == INV_SLOT) && slot_equal[i])
                       || ((inv_kind == INV_PAGE) && slot_equal[i] && page_equal[i]));
      inv_match[i] = inv_mark && cam_q[i] && !free_vec[i];
    end
  end

  // free one drained entry a cycle, never one that s4 matches or s5 is merging into
  // The entry is picked a cycle ahead, skipping the last pick and the last match, and the blocks are
  // checked again when it is freed, because the s4 compare ends too late for a priority pick behind it.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_pick <= '0;
    end else begin
      free_pick <= first_one(done_vec & ~nonempty & drained & ~cam_q & ~free_pick);
    end
  end

  assign s4_block = {N{s4_miss && !inv_compare}} & cam_hit;
  assign free_onehot = free_pick & done_vec & ~nonempty & drained & ~s5_block & ~s4_block;

  // the credit comes back a cycle after the free
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_return_free <= 1'b0;
    end else begin
      walk_return_free <= (free_onehot != '0);
    end
  end

  // entries
  for (genvar i = 0; i < N; i++) begin : g_walk
    p2p_clock_gate u_key_gate (
      .clk  (clk),
      .en   (alloc && alloc_onehot[i]),
      .te   (scan_en),
      .gclk (key_gclk[i])
    );

    p2p_clock_gate u_answer_gate (
      .clk  (clk),
      .en   (answer_row[i]),
      .te   (scan_en),
      .gclk (answer_gclk[i])
    );

    p2p_clock_gate u_head_gate (
      .clk  (clk),
      .en   (head_from_park[i] || head_from_pop[i]),
      .te   (scan_en),
      .gclk (head_gclk[i])
    );

    p2p_clock_gate u_tail_gate (
      .clk  (clk),
      .en   (s5_miss && target[i]),
      .te   (scan_en),
      .gclk (tail_gclk[i])
    );

    logic [KEY_W-1:0]    key_row;
    logic [ANSWER_W-1:0] answer_word;
    logic [PARK_W-1:0]   head_row;
    logic [PARK_W-1:0]   tail_row;

    always_ff @(posedge key_gclk[i]) begin
      key_row <= {s5_slot, s5_iova_page};
    end

    always_ff @(posedge answer_gclk[i]) begin
      answer_word <= {!rsp_ok, rsp_q[PTW_RSP_PERM_WRITE], rsp_q[PTW_RSP_PERM_READ], rsp_q[PTW_PAGE_HI:PTW_PAGE_LO]};
    end

    always_ff @(posedge head_gclk[i]) begin
      head_row <= head_from_park[i] ? park_slot : pop_next;
    end

    always_ff @(posedge tail_gclk[i]) begin
      tail_row <= park_slot;
    end

    assign key[i] = key_row;
    assign answer[i] = answer_word;
    assign head[i] = head_row;
    assign tail[i] = tail_row;

    always_ff @(posedge clk) begin
      if (rst) begin
        state[i] <= W_FREE;
        stale[i] <= 1'b0;
      end else if (alloc && alloc_onehot[i]) begin
        state[i] <= W_NEED;
        stale[i] <= 1'b0;
      end else if (free_onehot[i]) begin
        state[i] <= W_FREE;
        stale[i] <= 1'b0;
      end else if (answer_valid && rsp_onehot[i]) begin
        state[i] <= answer_stale ? W_NEED : W_DONE;
        stale[i] <= 1'b0;
      end else if (inv_match[i] && out_vec[i]) begin
        stale[i] <= 1'b1;
      end else if (inv_match[i] && done_vec[i] && nonempty[i]) begin
        state[i] <= W_NEED;
      end else if (inv_match[i] && done_vec[i]) begin
        stale[i] <= 1'b1;
      end else if (req_load_walk && read_onehot[i]) begin
        state[i] <= W_OUT;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        nonempty[i] <= 1'b0;
      end else if (s5_miss && target[i]) begin
        nonempty[i] <= 1'b1;
      end else if (pop && pick_q[i] && pop_last) begin
        nonempty[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        revert_pending[i] <= 1'b0;
      end else if (inv_match[i] && done_vec[i] && nonempty[i]) begin
        revert_pending[i] <= 1'b1;
      end else if (revert_now && revert_onehot[i]) begin
        revert_pending[i] <= 1'b0;
      end
    end
  end

  // checks
  // A done walk with no header left is freed before the mark. Its last replay is popped before the drain
  // starts and its answer two cycles before that, and only a miss that merges into it holds its free.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!s5_miss || park_held);
      assert ((inv_match & done_vec & ~nonempty) == '0);
    end
  end

endmodule
