module p2p_s1
  import p2p_pkg::*;
#(
  parameter int SB_ENTRIES = 128,
  parameter int SB_IDX_W = $clog2(SB_ENTRIES)
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                fifo_valid,
  input  logic                fifo_sop,
  input  logic                fifo_eop,
  input  logic [HDR_W-1:0]    fifo_hdr,
  input  logic [DATA_W-1:0]   fifo_data,
  input  logic                fifo_flush,
  output logic                fifo_pop,

  input  logic                hold,
  input  logic                answer_pending,

  input  logic                rpl_valid,
  input  logic [HDR_W-1:0]    rpl_hdr,
  input  logic [SB_IDX_W-1:0] rpl_sb_idx,
  input  logic [PAGE_W-1:0]   rpl_pa_page,
  input  logic [1:0]          rpl_perm,
  input  logic                rpl_walk_fault,

  input  logic                park_return_header,
  input  logic                park_return_replay,
  input  logic                walk_return_header,
  input  logic                walk_return_free,
  input  logic                beat_return,
  input  logic                sb_free_a_valid,
  input  logic [SB_IDX_W-1:0] sb_free_a_idx,
  input  logic                sb_free_b_valid,
  input  logic [SB_IDX_W-1:0] sb_free_b_idx,

  input  logic                spare_valid,
  input  logic [BEAT_W-1:0]   spare_slot,
  input  logic                fresh_valid,
  input  logic [BEAT_W-1:0]   fresh_slot,
  output logic                take_spare,
  output logic                take_fresh,
  output logic                cut_valid,
  output logic [BEAT_W-1:0]   cut_slot,

  output logic                s2_valid,
  output logic                s2_replay,
  output logic [HDR_W-1:0]    s2_hdr,
  output logic [SB_IDX_W-1:0] s2_sb_idx,
  output logic [PAGE_W-1:0]   s2_rpl_pa_page,
  output logic [1:0]          s2_rpl_perm,
  output logic                s2_rpl_walk_fault,
  output logic [BEAT_W-1:0]   s3_first_beat,
  output logic [6:0]          s3_beats,
  output logic                s2_beat_valid,
  output logic [BEAT_W-1:0]   s2_beat_slot,
  output logic [BEAT_W-1:0]   s2_beat_next,
  output logic [DATA_W-1:0]   s2_beat_data,

  output logic                sb_idle,
  output logic                ev_ingress_tlp
);

  localparam int N = SB_ENTRIES;

  logic                in_write;
  logic                in_discard;
  logic [6:0]          remaining;
  logic [BEAT_W-1:0]   next_slot;

  logic [6:0]          park_credit;
  logic [6:0]          walk_credit;
  logic [8:0]          beat_credit;
  logic [N-1:0]        sb_free;
  logic [N-1:0]        sb_onehot;
  logic                sb_load;
  logic                sb_held;
  logic [SB_IDX_W-1:0] sb_idx;

  logic                is_mwr;
  logic [6:0]          tlp_beats;
  logic [6:0]          beats_needed;
  logic                slots_ok;
  logic                credit_ok;
  logic                header_beat;
  logic                header_go;
  logic                data_go;
  logic                data_slot_ok;
  logic                drop_go;
  logic                more_after;
  logic                take_one;
  logic [BEAT_W-1:0]   one_slot;
  logic [BEAT_W-1:0]   beat_slot;
  logic [BEAT_W-1:0]   beat_next;
  logic [8:0]          cut_return;
  logic [BEAT_W-1:0]   s2_first_beat;
  logic [6:0]          s2_beats;

  function automatic logic [N-1:0] first_one(input logic [N-1:0] request_bits);
    logic [N-1:0] below;
    below = request_bits << 1;
    for (int d = 1; d < N; d = d * 2) begin
      below = below | (below << d);
    end
    return request_bits & ~below;
  endfunction

  function automatic logic [SB_IDX_W-1:0] encode(input logic [N-1:0] onehot);
    logic [SB_IDX_W-1:0] index;
    logic [N-1:0]        mask;
    for (int b = 0; b < SB_IDX_W; b++) begin
      for (int i = 0; i < N; i++) begin
        mask[i] = ((i >> b) & 1) == 1;
      end
      index[b] = |(onehot & mask);
    end
    return index;
  endfunction

  function automatic logic [N-1:0] decode(input logic [SB_IDX_W-1:0] index);
    logic [N-1:0] onehot;
    for (int i = 0; i < N; i++) begin
      onehot[i] = (index == SB_IDX_W'(i));
    end
    return onehot;
  endfunction

  // head decode
  assign is_mwr = hdr_is_mwr(fifo_hdr);
  assign tlp_beats = hdr_beats(fifo_hdr);
  assign beats_needed = is_mwr ? tlp_beats : 7'd0;

  // a header counts as a possible miss until s5
  assign slots_ok = !is_mwr || ((tlp_beats == 7'd1) ? (spare_valid || fresh_valid) : (spare_valid && fresh_valid));
  assign credit_ok = sb_held
                     && (park_credit != 7'd0)
                     && (walk_credit != 7'd0)
                     && (beat_credit >= {2'b00, beats_needed})
                     && slots_ok;

  // a data beat that is not the last waits for the slot of the next beat
  assign data_slot_ok = (remaining == 7'd1) || fresh_valid || spare_valid;

  // pop: replays first, headers only with credit and no answer or hold pending
  assign header_beat = fifo_valid && !in_write && !in_discard && fifo_sop;
  assign header_go = header_beat && credit_ok && !hold && !answer_pending && !rpl_valid && !fifo_flush;
  assign data_go = fifo_valid && in_write && !rpl_valid && !fifo_flush && data_slot_ok;
  assign drop_go = fifo_valid && !in_write && (in_discard || !fifo_sop) && !fifo_flush;
  assign fifo_pop = header_go || data_go || drop_go;
  assign ev_ingress_tlp = header_go;

  // payload slots: the next beat's slot is taken with the current beat
  assign more_after = header_go ? (tlp_beats != 7'd1) : (remaining != 7'd1);
  assign take_one = fresh_valid;
  assign one_slot = fresh_valid ? fresh_slot : spare_slot;

  always_comb begin
    take_spare = 1'b0;
    take_fresh = 1'b0;
    beat_slot = next_slot;
    beat_next = one_slot;
    if (header_go && is_mwr) begin
      if (more_after) begin
        beat_slot = spare_slot;
        beat_next = fresh_slot;
        take_spare = 1'b1;
        take_fresh = 1'b1;
      end else begin
        beat_slot = one_slot;
        take_fresh = take_one;
        take_spare = !take_one;
      end
    end else if (data_go && more_after) begin
      take_fresh = take_one;
      take_spare = !take_one;
    end
  end

  // cut write: the slot taken for the next beat closes it on the crossbar
  assign cut_valid = fifo_flush && in_write;
  assign cut_slot = next_slot;
  assign cut_return = {2'b00, remaining} - 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_write <= 1'b0;
      in_discard <= 1'b0;
      remaining <= '0;
      next_slot <= '0;
    end else begin
      if (fifo_flush) begin
        in_write <= 1'b0;
        in_discard <= 1'b0;
      end else if (header_go) begin
        in_write <= is_mwr && more_after;
        in_discard <= !fifo_eop && !is_mwr;
        remaining <= tlp_beats - 7'd1;
        next_slot <= beat_next;
      end else if (data_go) begin
        in_write <= more_after;
        remaining <= remaining - 7'd1;
        next_slot <= beat_next;
      end else if (drop_go && fifo_eop) begin
        in_discard <= 1'b0;
      end
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (rst) begin
      park_credit <= 7'(NPARK);
      walk_credit <= 7'(NWALK);
      beat_credit <= 9'(NBEAT);
    end else begin
      park_credit <= park_credit - 7'(header_go) + 7'(park_return_header) + 7'(park_return_replay);
      walk_credit <= walk_credit - 7'(header_go) + 7'(walk_return_header) + 7'(walk_return_free);
      beat_credit <= beat_credit
                     - ({9{header_go}} & {2'b00, beats_needed})
                     + 9'(beat_return)
                     + ({9{cut_valid}} & cut_return);
    end
  end

  // scoreboard entries, the next one is taken out of the free map a cycle ahead
  assign sb_onehot = first_one(sb_free);
  assign sb_load = !sb_held || header_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      sb_free <= '1;
      sb_held <= 1'b0;
      sb_idx <= '0;
    end else begin
      sb_free <= (sb_free & ~({N{sb_load}} & sb_onehot))
                 | ({N{sb_free_a_valid}} & decode(sb_free_a_idx))
                 | ({N{sb_free_b_valid}} & decode(sb_free_b_idx));
      if (sb_load) begin
        sb_held <= (sb_free != '0);
        sb_idx <= encode(sb_onehot);
      end
    end
  end

  assign sb_idle = sb_held && ((sb_free | decode(sb_idx)) == '1);

  // s2 register
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_replay <= 1'b0;
      s2_beat_valid <= 1'b0;
    end else begin
      s2_valid <= header_go || rpl_valid;
      s2_replay <= rpl_valid;
      s2_beat_valid <= (header_go && is_mwr) || data_go;
    end
  end

  always_ff @(posedge clk) begin
    s2_hdr <= rpl_valid ? rpl_hdr : fifo_hdr;
    s2_sb_idx <= rpl_valid ? rpl_sb_idx : sb_idx;
    s2_first_beat <= beat_slot;
    s2_beats <= beats_needed;
    s2_rpl_pa_page <= rpl_pa_page;
    s2_rpl_perm <= rpl_perm;
    s2_rpl_walk_fault <= rpl_walk_fault;
    s2_beat_slot <= beat_slot;
    s2_beat_next <= beat_next;
    s2_beat_data <= fifo_data;
  end

  // the scoreboard takes the descriptor at s3, behind the slot lookup
  always_ff @(posedge clk) begin
    s3_first_beat <= s2_first_beat;
    s3_beats <= s2_beats;
  end

endmodule
