module p2p_hdr
  import p2p_pkg::*;
#(
  parameter int SB_IDX_W = 7
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    s2_valid,
  input  logic                    s2_replay,
  input  logic [HDR_W-1:0]        s2_hdr,
  input  logic [SB_IDX_W-1:0]     s2_sb_idx,
  input  logic                    s2_rpl_walk_fault,

  input  logic [NSLOT-1:0]        slot_valid,
  input  logic [NSLOT*RID_W-1:0]  slot_rid,

  output logic [SLOT_W-1:0]       s2_slot,
  output logic                    s2_slot_valid,
  output logic                    s2_is_write,
  output logic                    s2_supported,
  output logic [PAGE_W-1:0]       s2_iova_page,

  output logic                    s3_valid,
  output logic                    s3_replay,
  output logic [HDR_W-1:0]        s3_hdr,
  output logic [SB_IDX_W-1:0]     s3_sb_idx,
  output logic [SLOT_W-1:0]       s3_slot,
  output logic                    s3_slot_valid,
  output logic                    s3_is_write,
  output logic                    s3_supported,
  output logic [PAGE_W-1:0]       s3_iova_page,
  output logic                    s3_rpl_walk_fault
);

  logic [RID_W-1:0] requester_id;
  logic [NSLOT-1:0] slot_match;
  logic [NSLOT-1:0] slot_first;

  // decode
  assign s2_supported = hdr_is_mrd(s2_hdr) || hdr_is_mwr(s2_hdr);
  assign s2_is_write = hdr_is_mwr(s2_hdr);
  assign s2_iova_page = hdr_iova_page(s2_hdr);
  assign requester_id = hdr_rid(s2_hdr);

  // slot lookup, lowest matching slot wins
  always_comb begin
    for (int s = 0; s < NSLOT; s++) begin
      slot_match[s] = slot_valid[s] && (slot_rid[RID_W*s +: RID_W] == requester_id);
    end
  end

  always_comb begin
    for (int s = 0; s < NSLOT; s++) begin
      slot_first[s] = slot_match[s] && ((slot_match & ((NSLOT'(1) << s) - NSLOT'(1))) == '0);
    end
  end

  always_comb begin
    s2_slot = '0;
    for (int s = 0; s < NSLOT; s++) begin
      s2_slot = s2_slot | ({SLOT_W{slot_first[s]}} & SLOT_W'(s));
    end
  end

  assign s2_slot_valid = |slot_match;

  // s3 register
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_replay <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_replay <= s2_valid && s2_replay;
    end
  end

  always_ff @(posedge clk) begin
    s3_hdr <= s2_hdr;
    s3_sb_idx <= s2_sb_idx;
    s3_slot <= s2_slot;
    s3_slot_valid <= s2_slot_valid;
    s3_is_write <= s2_is_write;
    s3_supported <= s2_supported;
    s3_iova_page <= s2_iova_page;
    s3_rpl_walk_fault <= s2_rpl_walk_fault;
  end

endmodule
