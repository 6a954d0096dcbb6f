module p2p_sb
  import p2p_pkg::*;
#(
  parameter int SB_ENTRIES = 128,
  parameter int SB_IDX_W = $clog2(SB_ENTRIES)
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                s3_write,
  input  logic [SB_IDX_W-1:0] s3_idx,
  input  logic [BEAT_W-1:0]   s3_first_beat,
  input  logic [6:0]          s3_beats,
  input  logic [SLOT_W-1:0]   s3_slot,
  input  logic                s3_slot_valid,
  input  logic                s3_is_write,

  input  logic                s5_write,
  input  logic [SB_IDX_W-1:0] s5_idx,
  input  logic                s5_miss,
  input  logic                s5_walk_done,
  input  logic [WALK_W-1:0]   s5_walk_id,
  input  logic                s5_faulted,
  input  logic                s5_ur_completion,
  input  logic [PORT_W-1:0]   s5_port,
  input  logic [HDR_W-1:0]    s5_hdr,

  input  logic                bcast_valid,
  input  logic                bcast_revert,
  input  logic [WALK_W-1:0]   bcast_id,

  input  logic                inv_mark,
  output logic                inv_marked,

  input  logic                release_ready,
  output logic                rel_valid,
  output logic [SB_IDX_W-1:0] rel_idx,
  output logic [HDR_W-1:0]    rel_hdr,
  output logic [PORT_W-1:0]   rel_port,
  output logic [BEAT_W-1:0]   rel_first_beat,
  output logic [6:0]          rel_beats,
  output logic                rel_drop,

  input  logic                free_a_valid,
  input  logic [SB_IDX_W-1:0] free_a_idx,
  input  logic                free_b_valid,
  input  logic [SB_IDX_W-1:0] free_b_idx
);

  localparam int N = SB_ENTRIES;
  localparam int P = 2 ** SB_IDX_W;
  localparam int READ_W = HDR_W + PORT_W + BEAT_W + 7 + 1;

  typedef enum logic [2:0] {
    ST_FREE,
    ST_INFLIGHT,
    ST_WAIT,
    ST_REPLAY,
    ST_READY,
    ST_DROP,
    ST_UR
  } row_state_t;

  row_state_t          state [N];
  logic [N-1:0]        released;
  logic [N-1:0]        dep_valid;
  logic [N-1:0]        marked;

  logic [BEAT_W-1:0]   first_beat [N];
  logic [6:0]          beats [N];
  logic [SB_IDX_W-1:0] dep_idx [N];
  logic [HDR_W-1:0]    header [N];
  logic [PORT_W-1:0]   port [N];
  logic [WALK_W-1:0]   walk_id [N];
  logic [N-1:0]        desc_gclk;
  logic [N-1:0]        verdict_gclk;

  logic [N-1:0]        s3_row;
  logic [N-1:0]        s5_row;
  logic [N-1:0]        free_row;
  logic [N-1:0]        dep_hit;
  logic [N-1:0]        walk_hit;
  logic [N-1:0]        request;
  logic [N-1:0]        grant;
  logic                grant_any;
  logic [N-1:0]        last_grant;
  logic [N-1:0]        above_last;
  logic [N-1:0]        rel_onehot;
  row_state_t          s5_state;
  logic                s3_dep_valid;
  logic [SB_IDX_W-1:0] s3_dep_idx;

  logic [SB_IDX_W-1:0] tail_idx [NSLOT];
  logic [NSLOT-1:0]    tail_valid;
  logic [NSLOT-1:0]    tail_set;
  logic [NSLOT-1:0]    tail_gclk;

  logic [READ_W-1:0]   read_tree [2*P];
  logic [READ_W-1:0]   read_word;

  // lowest set bit, log-depth prefix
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

  // row selects
  always_comb begin
    for (int i = 0; i < N; i++) begin
      s3_row[i] = s3_write && (s3_idx == SB_IDX_W'(i));
      s5_row[i] = s5_write && (s5_idx == SB_IDX_W'(i));
      free_row[i] = (free_a_valid && (free_a_idx == SB_IDX_W'(i))) || (free_b_valid && (free_b_idx == SB_IDX_W'(i)));
      dep_hit[i] = rel_valid && (dep_idx[i] == rel_idx);
      walk_hit[i] = bcast_valid && (walk_id[i] == bcast_id);
    end
  end

  // verdict
  always_comb begin
    if (s5_miss) begin
      s5_state = s5_walk_done ? ST_REPLAY : ST_WAIT;
    end else if (!s5_faulted) begin
      s5_state = ST_READY;
    end else if (s5_ur_completion) begin
      s5_state = ST_UR;
    end else begin
      s5_state = ST_DROP;
    end
  end

  // posted order per slot
  assign s3_dep_idx = tail_idx[s3_slot];
  assign s3_dep_valid = s3_slot_valid && tail_valid[s3_slot] && !(rel_valid && (s3_dep_idx == rel_idx));

  always_comb begin
    for (int s = 0; s < NSLOT; s++) begin
      tail_set[s] = s3_write && s3_slot_valid && s3_is_write && (s3_slot == SLOT_W'(s));
    end
  end

  for (genvar s = 0; s < NSLOT; s++) begin : g_tail
    p2p_clock_gate u_tail_gate (
      .clk  (clk),
      .en   (tail_set[s]),
      .te   (scan_en),
      .gclk (tail_gclk[s])
    );

    logic [SB_IDX_W-1:0] tail_row;

    always_ff @(posedge tail_gclk[s]) begin
      tail_row <= s3_idx;
    end

    assign tail_idx[s] = tail_row;

    always_ff @(posedge clk) begin
      if (rst) begin
        tail_valid[s] <= 1'b0;
      end else if (tail_set[s]) begin
        tail_valid[s] <= 1'b1;
      end else if (rel_valid && (tail_idx[s] == rel_idx)) begin
        tail_valid[s] <= 1'b0;
      end
    end
  end

  // rows
  for (genvar i = 0; i < N; i++) begin : g_row
    p2p_clock_gate u_desc_gate (
      .clk  (clk),
      .en   (s3_row[i]),
      .te   (scan_en),
      .gclk (desc_gclk[i])
    );

    p2p_clock_gate u_verdict_gate (
      .clk  (clk),
      .en   (s5_row[i]),
      .te   (scan_en),
      .gclk (verdict_gclk[i])
    );

    logic [BEAT_W-1:0]   first_beat_row;
    logic [6:0]          beats_row;
    logic [SB_IDX_W-1:0] dep_idx_row;
    logic [HDR_W-1:0]    header_row;
    logic [PORT_W-1:0]   port_row;
    logic [WALK_W-1:0]   walk_id_row;

    always_ff @(posedge desc_gclk[i]) begin
      first_beat_row <= s3_first_beat;
      beats_row <= s3_beats;
      dep_idx_row <= s3_dep_idx;
    end

    always_ff @(posedge verdict_gclk[i]) begin
      header_row <= s5_hdr;
      port_row <= s5_port;
      walk_id_row <= s5_walk_id;
    end

    assign first_beat[i] = first_beat_row;
    assign beats[i] = beats_row;
    assign dep_idx[i] = dep_idx_row;
    assign header[i] = header_row;
    assign port[i] = port_row;
    assign walk_id[i] = walk_id_row;

    always_ff @(posedge clk) begin
      if (rst) begin
        state[i] <= ST_FREE;
      end else if (free_row[i]) begin
        state[i] <= ST_FREE;
      end else if (s3_row[i]) begin
        state[i] <= ST_INFLIGHT;
      end else if (s5_row[i]) begin
        state[i] <= s5_state;
      end else if ((state[i] == ST_WAIT) && walk_hit[i] && !bcast_revert) begin
        state[i] <= ST_REPLAY;
      end else if ((state[i] == ST_REPLAY) && walk_hit[i] && bcast_revert) begin
        state[i] <= ST_WAIT;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        released[i] <= 1'b0;
      end else if (free_row[i] || s3_row[i]) begin
        released[i] <= 1'b0;
      end else if (grant[i] && release_ready) begin
        released[i] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        dep_valid[i] <= 1'b0;
      end else if (s3_row[i]) begin
        dep_valid[i] <= s3_dep_valid;
      end else if (dep_hit[i]) begin
        dep_valid[i] <= 1'b0;
      end
    end

    // rows already translated when an invalidation is marked
    always_ff @(posedge clk) begin
      if (rst) begin
        marked[i] <= 1'b0;
      end else if (free_row[i]) begin
        marked[i] <= 1'b0;
      end else if (inv_mark && (state[i] inside {ST_READY, ST_DROP, ST_UR})) begin
        marked[i] <= 1'b1;
      end
    end

    // the release in flight clears its dependants in the same cycle
    assign request[i] = (state[i] inside {ST_READY, ST_DROP, ST_UR})
                        && !released[i]
                        && !(dep_valid[i] && !dep_hit[i]);
  end

  // round robin release
  always_comb begin
    above_last = last_grant << 1;
    for (int d = 1; d < N; d = d * 2) begin
      above_last = above_last | (above_last << d);
    end
  end

  always_comb begin
    if ((request & above_last) != '0) begin
      grant = first_one(request & above_last);
    end else begin
      grant = first_one(request);
    end
    grant_any = (request != '0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant <= N'(1);
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= grant_any && release_ready;
      if (grant_any && release_ready) begin
        last_grant <= grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    rel_idx <= encode(grant);
    rel_onehot <= grant;
  end

  // s7 row read
  always_comb begin
    for (int i = 0; i < P; i++) begin
      if (i < N) begin
        read_tree[P+i] = {READ_W{rel_onehot[i % N]}} & {header[i % N], port[i % N], first_beat[i % N], beats[i % N], state[i % N] == ST_DROP};
      end else begin
        read_tree[P+i] = '0;
      end
    end
    for (int k = P - 1; k >= 1; k--) begin
      read_tree[k] = read_tree[2*k] | read_tree[2*k+1];
    end
    read_word = read_tree[1];
  end

  assign rel_hdr = read_word[READ_W-1 -: HDR_W];
  assign rel_port = read_word[BEAT_W+8 +: PORT_W];
  assign rel_first_beat = read_word[8 +: BEAT_W];
  assign rel_beats = read_word[1 +: 7];
  assign rel_drop = read_word[0];

  // invalidation completion
  always_ff @(posedge clk) begin
    if (rst) begin
      inv_marked <= 1'b0;
    end else begin
      inv_marked <= (marked != '0);
    end
  end

endmodule
