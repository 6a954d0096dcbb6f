`timescale 1ps/1ps

module egress_tb;
  import p2p_pkg::*;

  localparam int SB_IDX_W = 7;

  typedef enum int {STEP_ABORT, STEP_READ, STEP_ZERO, STEP_DROP} step_kind_t;

  typedef struct {
    step_kind_t        kind;
    int                packet;
    int                beat;
    logic [BEAT_W-1:0] slot;
  } step_t;

  typedef struct {
    logic              sop;
    logic              eop;
    logic              abort;
    logic              last;
    logic [HDR_W-1:0]  hdr;
    logic [PORT_W-1:0] port;
    logic [DATA_W-1:0] data;
    logic [SB_IDX_W-1:0] idx;
  } beat_t;

  typedef struct {
    logic [SB_IDX_W-1:0] idx;
    logic [HDR_W-1:0]    hdr;
    logic [PORT_W-1:0]   port;
    int                  beats;
    logic                drop;
    logic [BEAT_W-1:0]   slot [$];
    logic [DATA_W-1:0]   data [$];
    int                  written [$];
    int                  released;
  } packet_t;

  logic clk;
  logic rst = 1'b1;

  core_clock u_core_clock (.clk(clk));

  logic                rel_valid = 1'b0;
  logic [SB_IDX_W-1:0] rel_idx = '0;
  logic [HDR_W-1:0]    rel_hdr = '0;
  logic [PORT_W-1:0]   rel_port = '0;
  logic [BEAT_W-1:0]   rel_first_beat = '0;
  logic [6:0]          rel_beats = '0;
  logic                rel_drop = 1'b0;
  logic                release_ready;

  logic                wr_valid = 1'b0;
  logic [BEAT_W-1:0]   wr_slot = '0;
  logic [BEAT_W-1:0]   wr_next = '0;
  logic [DATA_W-1:0]   wr_data = '0;

  logic [BEAT_W-1:0]   look_slot;
  logic [BEAT_W-1:0]   link_slot;
  logic                look_written;
  logic                look_cut;
  logic [BEAT_W-1:0]   look_next;
  logic                rd_valid;
  logic [BEAT_W-1:0]   rd_slot;
  logic [DATA_W-1:0]   rd_data;
  logic                beat_free_valid;
  logic [BEAT_W-1:0]   beat_free_slot;

  logic                sb_free_a_valid;
  logic [SB_IDX_W-1:0] sb_free_a_idx;
  logic                sb_free_b_valid;
  logic [SB_IDX_W-1:0] sb_free_b_idx;

  logic                xb_valid;
  logic                xb_sop;
  logic                xb_eop;
  logic                xb_abort;
  logic [HDR_W-1:0]    xb_hdr;
  logic [DATA_W-1:0]   xb_data;
  logic [PORT_W-1:0]   xb_port;
  logic                xb_ready = 1'b0;
  logic [SB_IDX_W-1:0] xb_entry;
  logic                idle;
  logic                ev_egress_tlp;

  p2p_payload u_payload (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .spare_valid  (),
    .spare_slot   (),
    .fresh_valid  (),
    .fresh_slot   (),
    .take_spare   (1'b0),
    .take_fresh   (1'b0),
    .free_valid   (beat_free_valid),
    .free_slot    (beat_free_slot),
    .wr_valid     (wr_valid),
    .wr_slot      (wr_slot),
    .wr_next      (wr_next),
    .wr_data      (wr_data),
    .cut_valid    (1'b0),
    .cut_slot     ('0),
    .look_slot    (look_slot),
    .link_slot    (link_slot),
    .look_written (look_written),
    .look_cut     (look_cut),
    .look_next    (look_next),
    .rd_valid     (rd_valid),
    .rd_slot      (rd_slot),
    .rd_data      (rd_data)
  );

  p2p_egress #(
    .SB_IDX_W (SB_IDX_W)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .rst_hs          (rst),
    .scan_en         (1'b0),
    .rel_valid       (rel_valid),
    .rel_idx         (rel_idx),
    .rel_hdr         (rel_hdr),
    .rel_port        (rel_port),
    .rel_first_beat  (rel_first_beat),
    .rel_beats       (rel_beats),
    .rel_drop        (rel_drop),
    .release_ready   (release_ready),
    .look_slot       (look_slot),
    .link_slot       (link_slot),
    .look_written    (look_written),
    .look_cut        (look_cut),
    .look_next       (look_next),
    .rd_valid        (rd_valid),
    .rd_slot         (rd_slot),
    .rd_data         (rd_data),
    .beat_free_valid (beat_free_valid),
    .beat_free_slot  (beat_free_slot),
    .sb_free_a_valid (sb_free_a_valid),
    .sb_free_a_idx   (sb_free_a_idx),
    .sb_free_b_valid (sb_free_b_valid),
    .sb_free_b_idx   (sb_free_b_idx),
    .xb_valid        (xb_valid),
    .xb_sop          (xb_sop),
    .xb_eop          (xb_eop),
    .xb_abort        (xb_abort),
    .xb_hdr          (xb_hdr),
    .xb_data         (xb_data),
    .xb_port         (xb_port),
    .xb_ready        (xb_ready),
    .xb_entry        (xb_entry),
    .idle            (idle),
    .ev_egress_tlp   (ev_egress_tlp)
  );

  int errors = 0;
  int cycle = 0;

  // the schedule check cannot recover from a difference, so the run stops after a few
  task automatic error(input string text);
    $display("ERROR: cycle %0d: %s", cycle, text);
    errors++;
    if (errors >= 20) begin
      $display("FAIL egress_tb with %0d errors, stopped", errors);
      $finish;
    end
  endtask

  function automatic logic [DATA_W-1:0] random_data();
    logic [DATA_W-1:0] value;
    for (int k = 0; k < DATA_W / 32; k++) begin
      value[32*k +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [HDR_W-1:0] random_header();
    logic [HDR_W-1:0] value;
    for (int k = 0; k < HDR_W / 32; k++) begin
      value[32*k +: 32] = $urandom;
    end
    return value;
  endfunction

  // bench state
  packet_t             packets [$];
  int                  next_release = 0;
  int                  next_write_packet = 0;
  int                  next_write_beat = 0;
  logic [BEAT_W-1:0]   slot_pool [$];
  logic [SB_IDX_W-1:0] next_idx = '0;

  // stimulus settings, changed by the scenarios
  int  write_percent = 100;
  int  release_percent = 100;
  int  ready_mode = 0;
  int  ready_percent = 100;
  int  stall_left = 0;
  int  run_left = 0;
  int  stall_max = 1;
  int  run_max = 1;
  int  low_from = 0;
  int  low_to = 0;
  bit  ready_is_forced = 1'b1;
  bit  releases_held = 1'b0;
  int  release_not_before = 0;

  // the documented schedule
  step_t steps [$];
  int    next_step = 0;
  logic  model_macro = 1'b0;
  logic  model_skid = 1'b0;
  logic  model_port = 1'b0;
  logic  model_ready_last = 1'b0;

  // what the port must show
  beat_t expected [$];
  logic [BEAT_W-1:0]   free_slots_expected [$];
  logic                free_beat_due = 1'b0;
  logic [SB_IDX_W-1:0] drop_idx_expected [$];
  logic                free_a_due = 1'b0;
  logic [SB_IDX_W-1:0] free_a_idx_due = '0;

  // previous cycle of the port
  logic                held = 1'b0;
  logic                held_sop;
  logic                held_eop;
  logic                held_abort;
  logic [HDR_W-1:0]    held_hdr;
  logic [DATA_W-1:0]   held_data;
  logic [PORT_W-1:0]   held_port;
  logic [SB_IDX_W-1:0] held_entry;

  int transfers = 0;
  int transfer_cycle [$];

  function automatic void add_packet(input int beats, input logic drop);
    packet_t packet;
    packet.idx = next_idx;
    next_idx = next_idx + 1'b1;
    packet.hdr = random_header();
    packet.port = PORT_W'($urandom);
    packet.beats = beats;
    packet.drop = drop;
    packet.released = -1;
    for (int j = 0; j < beats; j++) begin
      packet.slot.push_back(slot_pool.pop_front());
      packet.data.push_back(random_data());
      packet.written.push_back(-1);
    end
    packets.push_back(packet);
  endfunction

  // release accepted: its steps join the sequencer's order and its beats the port's
  function automatic void note_release(input int p);
    beat_t beat;
    step_t step;
    step.packet = p;
    step.slot = '0;
    if (packets[p].beats == 0) begin
      step.kind = packets[p].drop ? STEP_DROP : STEP_ZERO;
      step.beat = 0;
      steps.push_back(step);
    end
    for (int j = 0; j < packets[p].beats; j++) begin
      step.kind = packets[p].drop ? STEP_DROP : STEP_READ;
      step.beat = j;
      step.slot = packets[p].slot[j];
      steps.push_back(step);
    end
    if (packets[p].drop) begin
      drop_idx_expected.push_back(packets[p].idx);
      return;
    end
    for (int j = 0; j < ((packets[p].beats == 0) ? 1 : packets[p].beats); j++) begin
      beat.sop = (j == 0);
      beat.eop = (packets[p].beats == 0) || (j == packets[p].beats - 1);
      beat.last = beat.eop;
      beat.abort = 1'b0;
      beat.hdr = packets[p].hdr;
      beat.port = packets[p].port;
      beat.data = (packets[p].beats == 0) ? '0 : packets[p].data[j];
      beat.idx = packets[p].idx;
      expected.push_back(beat);
    end
  endfunction

  function automatic bit step_available(input step_t step, input int now);
    if (step.kind == STEP_ABORT) begin
      return 1'b1;
    end
    if (packets[step.packet].released < 0 || packets[step.packet].released >= now) begin
      return 1'b0;
    end
    if (step.kind == STEP_ZERO || packets[step.packet].beats == 0) begin
      return 1'b1;
    end
    return packets[step.packet].written[step.beat] >= 0 && packets[step.packet].written[step.beat] < now;
  endfunction

  // model of the egress stages, from the read rule
  // A read (or zero or abort beat) is issued when the skid entry is empty and the macro stage is empty, the
  // port register is empty or xb_ready was high the cycle before. A drop walks its beats without the stages.
  task automatic model_cycle();
    bit    have_step;
    bit    available;
    bit    room;
    bit    issue;
    bit    walk;
    bit    port_free;
    bit    port_next;
    bit    skid_next;
    bit    macro_next;
    step_t step;

    have_step = next_step < steps.size();
    if (have_step) begin
      step = steps[next_step];
    end
    available = have_step && step_available(step, cycle);
    room = !model_skid && (!model_macro || !model_port || model_ready_last);
    issue = available && step.kind != STEP_DROP && room;
    walk = available && step.kind == STEP_DROP;

    if (xb_valid !== model_port) begin
      error($sformatf("xb_valid %b, the schedule has %b (macro %b skid %b ready_last %b)", xb_valid, model_port,
                      model_macro, model_skid, model_ready_last));
    end
    if (rd_valid !== (issue && step.kind == STEP_READ)) begin
      error($sformatf("rd_valid %b, the schedule reads %b (macro %b skid %b port %b ready_last %b)", rd_valid,
                      issue && step.kind == STEP_READ, model_macro, model_skid, model_port, model_ready_last));
    end
    if (rd_valid === 1'b1 && issue && rd_slot !== step.slot) begin
      error($sformatf("read of slot %0d, expected slot %0d", rd_slot, step.slot));
    end

    if (beat_free_valid !== free_beat_due) begin
      error($sformatf("beat_free_valid %b, expected %b", beat_free_valid, free_beat_due));
    end else if (beat_free_valid && beat_free_slot !== free_slots_expected[0]) begin
      error($sformatf("slot %0d freed, expected %0d", beat_free_slot, free_slots_expected[0]));
    end
    if (beat_free_valid === 1'b1 && free_slots_expected.size() > 0) begin
      slot_pool.push_back(free_slots_expected.pop_front());
    end
    free_beat_due = (issue || walk) && (step.kind == STEP_READ || step.kind == STEP_DROP)
                    && !(step.kind == STEP_DROP && packets[step.packet].beats == 0);
    if (free_beat_due) begin
      free_slots_expected.push_back(step.slot);
    end

    port_free = !model_port || xb_ready;
    port_next = (port_free && (model_macro || model_skid)) || (model_port && !xb_ready);
    skid_next = (issue && model_macro && !port_free) || (model_skid && !port_free);
    macro_next = issue || (model_macro && (model_skid || !port_free));
    model_port = port_next;
    model_skid = skid_next;
    model_macro = macro_next;
    model_ready_last = xb_ready;
    if (issue || walk) begin
      next_step++;
    end
  endtask

  // port checks, on the values of the cycle that ends at this edge
  task automatic port_cycle();
    beat_t beat;
    if (held && xb_valid === 1'b1) begin
      if (xb_sop !== held_sop || xb_eop !== held_eop || xb_abort !== held_abort || xb_hdr !== held_hdr
          || xb_data !== held_data || xb_port !== held_port || xb_entry !== held_entry) begin
        error("xb_ outputs changed while xb_valid was high and xb_ready low");
      end
    end else if (held) begin
      error("xb_valid fell without a transfer");
    end

    if (sb_free_a_valid !== free_a_due || (free_a_due && sb_free_a_idx !== free_a_idx_due)) begin
      error($sformatf("sb_free_a %b idx %0d, expected %b idx %0d", sb_free_a_valid, sb_free_a_idx, free_a_due,
                      free_a_idx_due));
    end
    free_a_due = 1'b0;

    if (sb_free_b_valid === 1'b1) begin
      if (drop_idx_expected.size() == 0 || sb_free_b_idx !== drop_idx_expected[0]) begin
        error($sformatf("sb_free_b for entry %0d, not the next dropped entry", sb_free_b_idx));
      end else begin
        void'(drop_idx_expected.pop_front());
      end
    end

    if (xb_valid === 1'b1 && xb_ready === 1'b1) begin
      transfers++;
      transfer_cycle.push_back(cycle);
      if (expected.size() == 0) begin
        error("a beat on xb_ that was never released");
      end else begin
        beat = expected.pop_front();
        if (xb_sop !== beat.sop || xb_eop !== beat.eop || xb_abort !== beat.abort || xb_port !== beat.port
            || xb_data !== beat.data || (beat.sop && !beat.abort && xb_hdr !== beat.hdr)
            || (!beat.abort && xb_entry !== beat.idx)) begin
          error($sformatf("beat sop %b eop %b abort %b port %0d entry %0d, expected sop %b eop %b abort %b port %0d entry %0d%s",
                          xb_sop, xb_eop, xb_abort, xb_port, xb_entry, beat.sop, beat.eop, beat.abort, beat.port,
                          beat.idx, (xb_data !== beat.data) ? ", data differs" : ""));
        end
        free_a_due = beat.last;
        free_a_idx_due = beat.idx;
      end
    end

    held = xb_valid === 1'b1 && xb_ready !== 1'b1;
    held_sop = xb_sop;
    held_eop = xb_eop;
    held_abort = xb_abort;
    held_hdr = xb_hdr;
    held_data = xb_data;
    held_port = xb_port;
    held_entry = xb_entry;
  endtask

  // crossbar ready for the next cycle
  // forced low from low_from to low_to - 1, or 1: random percent, 2: runs high of 1..run_max and stalls of
  // 1..stall_max
  function automatic logic next_ready(input int next_cycle);
    if (ready_is_forced) begin
      return !(next_cycle >= low_from && next_cycle < low_to);
    end
    if (ready_mode == 1) begin
      return ($urandom % 100) < ready_percent;
    end
    if (run_left > 0) begin
      run_left--;
      if (run_left == 0) begin
        stall_left = 1 + $urandom % stall_max;
      end
      return 1'b1;
    end
    if (stall_left > 0) begin
      stall_left--;
      if (stall_left == 0) begin
        run_left = 1 + $urandom % run_max;
      end
      return 1'b0;
    end
    run_left = 1 + $urandom % run_max;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      cycle <= cycle + 1;
    end else begin
      port_cycle();
      model_cycle();

      // payload writes, one beat a cycle in packet order
      wr_valid <= 1'b0;
      if (next_write_packet < packets.size() && ($urandom % 100) < write_percent) begin
        while (next_write_packet < packets.size() && next_write_beat >= packets[next_write_packet].beats) begin
          next_write_packet++;
          next_write_beat = 0;
        end
        if (next_write_packet < packets.size()) begin
          wr_valid <= 1'b1;
          wr_slot <= packets[next_write_packet].slot[next_write_beat];
          wr_next <= (next_write_beat + 1 < packets[next_write_packet].beats)
                     ? packets[next_write_packet].slot[next_write_beat + 1] : '0;
          wr_data <= packets[next_write_packet].data[next_write_beat];
          packets[next_write_packet].written[next_write_beat] = cycle + 1;
          next_write_beat++;
        end
      end

      // releases, with room for the one in flight as the scoreboard takes it
      rel_valid <= 1'b0;
      if (!releases_held && cycle + 1 >= release_not_before && next_release < packets.size() && release_ready
          && ($urandom % 100) < release_percent) begin
        rel_valid <= 1'b1;
        rel_idx <= packets[next_release].idx;
        rel_hdr <= packets[next_release].hdr;
        rel_port <= packets[next_release].port;
        rel_first_beat <= (packets[next_release].beats > 0) ? packets[next_release].slot[0] : BEAT_W'($urandom);
        rel_beats <= 7'(packets[next_release].beats);
        rel_drop <= packets[next_release].drop;
        packets[next_release].released = cycle + 1;
        note_release(next_release);
        next_release++;
      end

      xb_ready <= next_ready(cycle + 1);
      cycle <= cycle + 1;
    end
  end

  task automatic wait_done(input int limit, input string what);
    int start;
    start = cycle;
    while (next_release < packets.size() || next_step < steps.size() || expected.size() > 0 || xb_valid
           || free_slots_expected.size() > 0 || drop_idx_expected.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error($sformatf("%s: not done after %0d cycles, %0d beats still expected", what, limit, expected.size()));
        return;
      end
    end
    repeat (3) @(posedge clk);
  endtask

  // transfer cycles of the next beats, relative to a given cycle
  task automatic expect_transfers(input int from, input int first_transfer, input int offsets [$], input string what);
    string seen;
    string wanted;
    bit    differs;
    differs = transfer_cycle.size() < first_transfer + offsets.size();
    seen = "";
    wanted = "";
    foreach (offsets[k]) begin
      wanted = {wanted, $sformatf(" %0d", offsets[k])};
      if (first_transfer + k < transfer_cycle.size()) begin
        seen = {seen, $sformatf(" %0d", transfer_cycle[first_transfer + k] - from)};
        differs |= (transfer_cycle[first_transfer + k] - from) != offsets[k];
      end
    end
    if (differs) begin
      error($sformatf("%s: beats left at cycles%s, expected%s", what, seen, wanted));
    end else begin
      $display("%s: beats left at cycles%s", what, seen);
    end
  endtask

  task automatic wait_written();
    while (next_write_packet < packets.size()
           && !(next_write_packet == packets.size() - 1 && next_write_beat >= packets[$].beats)) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
  endtask

  // a packet whose beats are all written before its release, which comes in cycle release_at
  int release_at;

  task automatic release_written(input int beats);
    releases_held = 1'b1;
    add_packet(beats, 1'b0);
    wait_written();
    release_at = cycle + 8;
    release_not_before = release_at;
    releases_held = 1'b0;
  endtask

  task automatic check_release(input int p);
    if (packets[p].released != release_at) begin
      error($sformatf("packet %0d released in cycle %0d, not %0d", p, packets[p].released, release_at));
    end
  endtask

  int first_transfer;
  int offsets [$];

  initial begin
    for (int s = 0; s < NBEAT; s++) begin
      slot_pool.push_back(BEAT_W'(s));
    end

    // reset, then the abort beat with xb_ready high
    steps.push_back('{STEP_ABORT, -1, 0, '0});
    expected.push_back('{1'b0, 1'b1, 1'b1, 1'b0, '0, '0, '0, '0});
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    wait_done(50, "abort beat after reset");

    // xb_ready high throughout: a beat a cycle from the third cycle after the release
    first_transfer = transfers;
    release_written(8);
    wait_done(100, "eight beats");
    check_release(packets.size() - 1);
    expect_transfers(release_at, first_transfer, '{3, 4, 5, 6, 7, 8, 9, 10}, "eight beats, xb_ready high");

    // xb_ready low for 1 to 6 cycles from the fourth beat on: no empty cycle after the stall
    for (int stall = 1; stall <= 6; stall++) begin
      first_transfer = transfers;
      release_written(12);
      low_from = release_at + 6;
      low_to = low_from + stall;
      wait_done(100, "stalled packet");
      offsets = {};
      for (int k = 0; k < 12; k++) begin
        offsets.push_back(k < 3 ? 3 + k : 3 + k + stall);
      end
      check_release(packets.size() - 1);
      expect_transfers(release_at, first_transfer, offsets, $sformatf("twelve beats, stall of %0d", stall));
    end

    // xb_ready drops for single cycles: each drop costs its own cycle and no more
    first_transfer = transfers;
    release_written(12);
    low_from = release_at + 5;
    low_to = low_from + 1;
    wait_done(100, "first drop");
    check_release(packets.size() - 1);
    expect_transfers(release_at, first_transfer, '{3, 4, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15},
                     "twelve beats, one cycle low");

    // xb_ready low for one cycle while the port register is still empty: the second read is issued at once
    // and the beats leave at full rate
    first_transfer = transfers;
    release_written(4);
    low_from = release_at + 1;
    low_to = low_from + 1;
    wait_done(100, "packet behind a short drop");
    check_release(packets.size() - 1);
    expect_transfers(release_at, first_transfer, '{3, 4, 5, 6}, "four beats, one cycle low before the first");

    // xb_ready low while the port is empty, then high from cycle r = release + 8
    // The second read is issued with the port register empty and the third waits for the registered
    // xb_ready, so the port is empty for one cycle after the second beat.
    low_from = 0;
    low_to = 1 << 30;
    first_transfer = transfers;
    release_written(4);
    low_to = release_at + 8;
    wait_done(100, "packet behind a low xb_ready");
    check_release(packets.size() - 1);
    expect_transfers(release_at + 8, first_transfer, '{0, 1, 3, 4}, "four beats, xb_ready high from r");

    // the same with a header-only entry in front
    low_from = 0;
    low_to = 1 << 30;
    first_transfer = transfers;
    releases_held = 1'b1;
    add_packet(0, 1'b0);
    release_written(3);
    low_to = release_at + 8;
    wait_done(100, "header and three beats behind a low xb_ready");
    check_release(packets.size() - 2);
    expect_transfers(release_at + 8, first_transfer, '{0, 1, 3, 4},
                     "header-only entry and three beats, xb_ready high from r");

    // random traffic against the schedule, with late beats, drops and header-only entries
    ready_is_forced = 1'b0;
    for (int round = 0; round < 24; round++) begin
      ready_mode = 1 + round % 2;
      ready_percent = 20 + 10 * (round % 8);
      stall_max = 1 + round % 6;
      run_max = (round % 3 == 0) ? 40 : 1 + round % 4;
      write_percent = (round % 4 == 0) ? 100 : 30 + 20 * (round % 4);
      release_percent = (round % 5 == 0) ? 100 : 50;
      for (int p = 0; p < 40; p++) begin
        while (slot_pool.size() < 70) @(posedge clk);
        add_packet(($urandom % 8 == 0) ? 0 : 1 + $urandom % 16, ($urandom % 10) == 0);
      end
      wait_done(20000, $sformatf("random round %0d", round));
    end
    ready_is_forced = 1'b1;
    low_to = 0;
    wait_done(100, "end");
    if (idle !== 1'b1) begin
      error("idle low with every beat sent");
    end

    $display("egress_tb: %0d packets, %0d beats on xb_, %0d cycles", packets.size(), transfers, cycle);
    if (errors == 0) begin
      $display("PASS egress_tb");
    end else begin
      $display("FAIL egress_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
