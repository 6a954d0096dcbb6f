module p2p_egress
  import p2p_pkg::*;
#(
  parameter int SB_IDX_W = 7
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                rst_hs,
  input  logic                scan_en,

  input  logic                rel_valid,
  input  logic [SB_IDX_W-1:0] rel_idx,
  input  logic [HDR_W-1:0]    rel_hdr,
  input  logic [PORT_W-1:0]   rel_port,
  input  logic [BEAT_W-1:0]   rel_first_beat,
  input  logic [6:0]          rel_beats,
  input  logic                rel_drop,
  output logic                release_ready,

  output logic [BEAT_W-1:0]   look_slot,
  output logic [BEAT_W-1:0]   link_slot,
  input  logic                look_written,
  input  logic                look_cut,
  input  logic [BEAT_W-1:0]   look_next,
  output logic                rd_valid,
  output logic [BEAT_W-1:0]   rd_slot,
  input  logic [DATA_W-1:0]   rd_data,
  output logic                beat_free_valid,
  output logic [BEAT_W-1:0]   beat_free_slot,

  output logic                sb_free_a_valid,
  output logic [SB_IDX_W-1:0] sb_free_a_idx,
  output logic                sb_free_b_valid,
  output logic [SB_IDX_W-1:0] sb_free_b_idx,

  output logic                xb_valid,
  output logic                xb_sop,
  output logic                xb_eop,
  output logic                xb_abort,
  output logic [HDR_W-1:0]    xb_hdr,
  output logic [DATA_W-1:0]   xb_data,
  output logic [PORT_W-1:0]   xb_port,
  input  logic                xb_ready,

  output logic [SB_IDX_W-1:0] xb_entry,
  output logic                idle,
  output logic                ev_egress_tlp
);

  localparam int DEPTH = 3;
  localparam int DESC_W = SB_IDX_W + HDR_W + PORT_W + 1;
  localparam int SPAN_W = BEAT_W + 7;

  // released entries waiting for the sequencer
  logic [DESC_W-1:0]   queue [DEPTH];
  logic [SPAN_W-1:0]   span [DEPTH];
  logic [DEPTH-1:0]    queue_gclk;
  logic [1:0]          wr_ptr;
  logic [1:0]          rd_ptr;
  logic [1:0]          count;
  logic [DESC_W-1:0]   head;
  logic [SB_IDX_W-1:0] head_idx;
  logic [HDR_W-1:0]    head_hdr;
  logic [PORT_W-1:0]   head_port;
  logic                head_drop;
  logic                head_valid;

  // beat sequencer
  // The slot in hand has two kept copies that address the payload state, so that the wide selects
  // there do not load the register that the macros read.
  logic                started;
  logic [BEAT_W-1:0]   cur_slot;
  (* keep *) logic [BEAT_W-1:0] look_copy;
  (* keep *) logic [BEAT_W-1:0] link_copy;
  logic [6:0]          left_now;
  logic [1:0]          rd_ptr_next;
  logic                abort_pending;
  logic                ready_last;
  logic                x_room;
  logic                m_room;
  logic                dropping;
  logic                proceed;
  logic                want_read;
  logic                want_zero;
  logic                want_abort;
  logic                want_free;
  logic                want_advance;
  logic                want_done;
  logic                issue;
  logic                issue_read;
  logic                issue_zero;
  logic                issue_abort;
  logic                issue_sop;
  logic                issue_eop;
  logic                issue_last;
  logic                slot_free;
  logic                done;
  logic                drop_done;
  logic [SPAN_W-1:0]   span_now;
  logic [SPAN_W-1:0]   span_after;
  logic [BEAT_W-1:0]   first_now;
  logic [6:0]          beats_now;
  logic [BEAT_W-1:0]   first_after;
  logic [6:0]          beats_after;
  logic                started_go;
  logic [BEAT_W-1:0]   slot_go;
  logic [6:0]          left_go;
  logic                started_stay;
  logic [BEAT_W-1:0]   slot_stay;
  logic [6:0]          left_stay;

  // macro output stage
  logic                m_valid;
  logic                m_gclk;
  logic [HDR_W-1:0]    m_hdr;
  logic [PORT_W-1:0]   m_port;
  logic                m_sop;
  logic                m_eop;
  logic                m_abort;
  logic                m_zero;
  logic                m_last;
  logic [SB_IDX_W-1:0] m_idx;

  // skid entry
  logic                skid_valid;
  logic                skid_load;
  logic                skid_gclk;
  logic [DATA_W-1:0]   skid_data;
  logic [HDR_W-1:0]    skid_hdr;
  logic [PORT_W-1:0]   skid_port;
  logic                skid_sop;
  logic                skid_eop;
  logic                skid_abort;
  logic                skid_zero;
  logic                skid_last;
  logic [SB_IDX_W-1:0] skid_idx;

  // port register
  logic                x_free;
  logic                x_load;
  logic                x_gclk;
  logic                x_last;

  logic [DEPTH-1:0]    queue_write;

  // queue
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      queue_write[k] = rel_valid && (wr_ptr == 2'(k));
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_queue
    p2p_clock_gate u_queue_gate (
      .clk  (clk),
      .en   (queue_write[k]),
      .te   (scan_en),
      .gclk (queue_gclk[k])
    );

    logic [DESC_W-1:0] entry_row;
    logic [SPAN_W-1:0] span_row;

    always_ff @(posedge queue_gclk[k]) begin
      entry_row <= {rel_idx, rel_hdr, rel_port, rel_drop};
      span_row <= {rel_first_beat, rel_beats};
    end

    assign queue[k] = entry_row;
    assign span[k] = span_row;
  end

  // three entries, so a pointer of 3 never occurs
  always_comb begin
    case (rd_ptr)
      2'd1: head = queue[1];
      2'd2: head = queue[2];
      default: head = queue[0];
    endcase
  end
  assign {head_idx, head_hdr, head_port, head_drop} = head;
  assign head_valid = (count != 2'd0);

  // a release is granted only with room for it and the one in flight
  assign release_ready = ({1'b0, count} + {2'b00, rel_valid}) < 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
    end else begin
      if (rel_valid) begin
        wr_ptr <= (wr_ptr == 2'(DEPTH - 1)) ? 2'd0 : wr_ptr + 2'd1;
      end
      if (done) begin
        rd_ptr <= (rd_ptr == 2'(DEPTH - 1)) ? 2'd0 : rd_ptr + 2'd1;
      end
      count <= count + 2'(rel_valid) - 2'(done);
    end
  end

  // sequencer, the slot and count of the beat in hand are kept in registers
  // The sequencer and the read enables see xb_ready one cycle late, so that no path runs from the port to
  // the macros. A read issued while the port register stays full moves the macro stage's beat into the
  // skid entry, and no read is issued until the skid is empty again.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_last <= 1'b0;
    end else begin
      ready_last <= xb_ready;
    end
  end

  assign x_room = !xb_valid || ready_last;
  assign m_room = !skid_valid && (!m_valid || x_room);

  always_comb begin
    dropping = 1'b0;
    want_read = 1'b0;
    want_zero = 1'b0;
    want_abort = 1'b0;
    want_free = 1'b0;
    want_advance = 1'b0;
    want_done = 1'b0;
    issue_sop = 1'b0;
    issue_eop = 1'b1;
    issue_last = 1'b0;
    if (abort_pending) begin
      want_abort = 1'b1;
    end else if (head_valid && head_drop) begin
      dropping = 1'b1;
      if (left_now == 7'd0) begin
        want_done = 1'b1;
      end else if (look_cut) begin
        want_free = 1'b1;
        want_done = 1'b1;
      end else if (look_written) begin
        want_free = 1'b1;
        want_done = (left_now == 7'd1);
        want_advance = (left_now != 7'd1);
      end
    end else if (head_valid && (left_now == 7'd0)) begin
      want_zero = 1'b1;
      issue_sop = 1'b1;
      issue_last = 1'b1;
      want_done = 1'b1;
    end else if (head_valid && look_cut) begin
      want_abort = 1'b1;
      issue_last = 1'b1;
      want_free = 1'b1;
      want_done = 1'b1;
    end else if (head_valid && look_written) begin
      want_read = 1'b1;
      issue_sop = !started;
      issue_eop = (left_now == 7'd1);
      issue_last = (left_now == 7'd1);
      want_free = 1'b1;
      want_done = (left_now == 7'd1);
      want_advance = (left_now != 7'd1);
    end
  end

  // a drop walks its beats without the macro stage
  assign proceed = m_room || dropping;
  assign issue_read = want_read && m_room;
  assign issue_zero = want_zero && m_room;
  assign issue_abort = want_abort && m_room;
  assign issue = issue_read || issue_zero || issue_abort;
  assign slot_free = want_free && proceed;
  assign done = want_done && proceed;
  assign drop_done = want_done && dropping;
  assign rd_valid = issue_read;
  assign rd_slot = cur_slot;

  assign look_slot = look_copy;
  assign link_slot = link_copy;

  // next entry, with and without the head leaving
  assign rd_ptr_next = (rd_ptr == 2'(DEPTH - 1)) ? 2'd0 : rd_ptr + 2'd1;

  always_comb begin
    case (rd_ptr)
      2'd1: span_now = span[1];
      2'd2: span_now = span[2];
      default: span_now = span[0];
    endcase
    case (rd_ptr_next)
      2'd1: span_after = span[1];
      2'd2: span_after = span[2];
      default: span_after = span[0];
    endcase
  end

  assign first_now = (count != 2'd0) ? span_now[7 +: BEAT_W] : rel_first_beat;
  assign beats_now = (count != 2'd0) ? span_now[6:0] : rel_beats;
  assign first_after = (count > 2'd1) ? span_after[7 +: BEAT_W] : rel_first_beat;
  assign beats_after = (count > 2'd1) ? span_after[6:0] : rel_beats;

  // sequencer state if the beat moves
  always_comb begin
    started_go = started;
    slot_go = cur_slot;
    left_go = left_now;
    if (want_advance) begin
      started_go = 1'b1;
      slot_go = look_next;
      left_go = left_now - 7'd1;
    end else if (want_done) begin
      started_go = 1'b0;
      slot_go = first_after;
      left_go = beats_after;
    end else if (!head_valid) begin
      started_go = 1'b0;
      slot_go = first_now;
      left_go = beats_now;
    end
  end

  // sequencer state if the beat waits
  always_comb begin
    started_stay = started;
    slot_stay = cur_slot;
    left_stay = left_now;
    if (!head_valid) begin
      started_stay = 1'b0;
      slot_stay = first_now;
      left_stay = beats_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      cur_slot <= '0;
      look_copy <= '0;
      link_copy <= '0;
      left_now <= '0;
      abort_pending <= 1'b1;
    end else begin
      started <= proceed ? started_go : started_stay;
      cur_slot <= proceed ? slot_go : slot_stay;
      look_copy <= proceed ? slot_go : slot_stay;
      link_copy <= proceed ? slot_go : slot_stay;
      left_now <= proceed ? left_go : left_stay;
      if (abort_pending && m_room) begin
        abort_pending <= 1'b0;
      end
    end
  end

  // slot and entry frees, registered
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_free_valid <= 1'b0;
      sb_free_b_valid <= 1'b0;
    end else begin
      beat_free_valid <= slot_free;
      sb_free_b_valid <= drop_done;
    end
  end

  always_ff @(posedge clk) begin
    beat_free_slot <= cur_slot;
    sb_free_b_idx <= head_idx;
  end

  // macro output stage, the macros hold their word while it waits
  p2p_clock_gate u_m_gate (
    .clk  (clk),
    .en   (issue),
    .te   (scan_en),
    .gclk (m_gclk)
  );

  always_ff @(posedge m_gclk) begin
    m_hdr <= want_abort ? '0 : head_hdr;
    m_port <= abort_pending ? '0 : head_port;
    m_sop <= issue_sop;
    m_eop <= issue_eop;
    m_abort <= want_abort;
    m_zero <= !want_read;
    m_last <= issue_last;
    m_idx <= head_idx;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= issue || (m_valid && (skid_valid || !x_free));
    end
  end

  // skid entry
  assign skid_load = issue && m_valid && !x_free;

  p2p_clock_gate u_skid_gate (
    .clk  (clk),
    .en   (skid_load),
    .te   (scan_en),
    .gclk (skid_gclk)
  );

  always_ff @(posedge skid_gclk) begin
    skid_data <= rd_data;
    skid_hdr <= m_hdr;
    skid_port <= m_port;
    skid_sop <= m_sop;
    skid_eop <= m_eop;
    skid_abort <= m_abort;
    skid_zero <= m_zero;
    skid_last <= m_last;
    skid_idx <= m_idx;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_load || (skid_valid && !x_free);
    end
  end

  // port register
  // The live xb_ready moves the port stage, so that a beat taken by the crossbar is never offered twice.
  // The skid holds a beat only ahead of one in the macro stage, so m_valid covers both.
  assign x_free = !xb_valid || xb_ready;
  assign x_load = m_valid && x_free;

  p2p_clock_gate u_x_gate (
    .clk  (clk),
    .en   (x_load),
    .te   (scan_en),
    .gclk (x_gclk)
  );

  always_ff @(posedge x_gclk) begin
    if (skid_valid) begin
      xb_hdr <= skid_hdr;
      xb_port <= skid_port;
      xb_data <= {DATA_W{!skid_zero}} & skid_data;
      x_last <= skid_last;
      xb_entry <= skid_idx;
    end else begin
      xb_hdr <= m_hdr;
      xb_port <= m_port;
      xb_data <= {DATA_W{!m_zero}} & rd_data;
      x_last <= m_last;
      xb_entry <= m_idx;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_hs) begin
      xb_valid <= 1'b0;
    end else begin
      xb_valid <= x_load || (xb_valid && !xb_ready);
    end
  end

  // beat markers are reset with valid, so that none is unknown after reset
  always_ff @(posedge clk) begin
    if (rst_hs) begin
      xb_sop <= 1'b0;
      xb_eop <= 1'b0;
      xb_abort <= 1'b0;
    end else if (x_load) begin
      xb_sop <= skid_valid ? skid_sop : m_sop;
      xb_eop <= skid_valid ? skid_eop : m_eop;
      xb_abort <= skid_valid ? skid_abort : m_abort;
    end
  end

  // an entry is freed once its last beat has been taken
  always_ff @(posedge clk) begin
    if (rst) begin
      sb_free_a_valid <= 1'b0;
      ev_egress_tlp <= 1'b0;
    end else begin
      sb_free_a_valid <= xb_valid && xb_ready && x_last;
      ev_egress_tlp <= xb_valid && xb_ready && xb_eop && !xb_abort;
    end
  end

  always_ff @(posedge clk) begin
    sb_free_a_idx <= xb_entry;
  end

  assign idle = !head_valid && !m_valid && !xb_valid && !abort_pending;

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!skid_valid || m_valid);
    end
  end

endmodule
