module p2p_acl
  import p2p_pkg::*;
#(
  parameter int SB_IDX_W = 7
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    s3_valid,
  input  logic                    s3_replay,
  input  logic [HDR_W-1:0]        s3_hdr,
  input  logic [SB_IDX_W-1:0]     s3_sb_idx,
  input  logic [SLOT_W-1:0]       s3_slot,
  input  logic                    s3_slot_valid,
  input  logic                    s3_is_write,
  input  logic                    s3_supported,
  input  logic [PAGE_W-1:0]       s3_iova_page,
  input  logic                    s3_rpl_walk_fault,

  input  logic                    s4_tlb_hit,
  input  logic [PAGE_W-1:0]       s4_tlb_pa_page,
  input  logic [1:0]              s4_tlb_perm,

  input  logic [NSLOT*NPORT-1:0]  slot_ports,
  input  logic [NSLOT*NWIN-1:0]   slot_win_en,
  input  logic [NWIN*PAGE_W-1:0]  win_base,
  input  logic [NWIN*PAGE_W-1:0]  win_limit,
  input  logic [NWIN*PORT_W-1:0]  win_port,
  input  logic [PORT_W-1:0]       home_port,
  input  logic [RID_W-1:0]        completer_id,

  output logic                    s4_valid,
  output logic                    s4_replay,
  output logic                    s4_miss,
  output logic [SLOT_W-1:0]       s4_slot,
  output logic [PAGE_W-1:0]       s4_iova_page,

  output logic                    s5_valid,
  output logic                    s5_replay,
  output logic [SB_IDX_W-1:0]     s5_sb_idx,
  output logic                    s5_hit,
  output logic                    s5_miss,
  output logic [FAULT_W-1:0]      s5_fault,
  output logic                    s5_ur_completion,
  output logic [PORT_W-1:0]       s5_port,
  output logic [HDR_W-1:0]        s5_hdr,
  output logic [HDR_W-1:0]        s5_park_hdr,
  output logic                    s5_is_write,
  output logic                    s5_supported,
  output logic [SLOT_W-1:0]       s5_slot,
  output logic                    s5_slot_valid,
  output logic [PAGE_W-1:0]       s5_iova_page,
  output logic [RID_W-1:0]        s5_rid
);

  localparam int HALF_W = PAGE_W / 2;

  logic [HDR_W-1:0]    s4_hdr;
  logic [SB_IDX_W-1:0] s4_sb_idx;
  logic                s4_slot_valid;
  logic                s4_is_write;
  logic                s4_supported;
  logic                s4_walk_fault;

  logic [NPORT-1:0]    s4_allowed_ports;
  logic [NWIN-1:0]     s4_win_en;
  logic [NWIN-1:0]     s4_win_match;
  logic [NWIN-1:0]     s4_win_port_ok;
  logic [FAULT_W-1:0]  s4_early_fault;

  logic [FAULT_W-1:0]  s5_early_fault;
  logic [PAGE_W-1:0]   s5_pa_page;
  logic [NWIN-1:0]     s5_win_match;
  logic [NWIN-1:0]     s5_win_first;
  logic [NWIN-1:0]     s5_win_port_ok;
  logic                s5_any_window;
  logic                s5_port_ok;
  logic [PORT_W-1:0]   s5_window_port;
  logic [9:0]          s5_offset;
  logic                s5_non_posted;
  logic [11:0]         s5_byte_count;
  logic [6:0]          s5_lower_address;
  logic [HDR_W-1:0]    s5_translated_hdr;
  logic [HDR_W-1:0]    s5_completion_hdr;

  // s4 register
  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
      s4_replay <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_replay <= s3_valid && s3_replay;
    end
  end

  always_ff @(posedge clk) begin
    s4_hdr <= s3_hdr;
    s4_sb_idx <= s3_sb_idx;
    s4_slot <= s3_slot;
    s4_slot_valid <= s3_slot_valid;
    s4_is_write <= s3_is_write;
    s4_supported <= s3_supported;
    s4_iova_page <= s3_iova_page;
    s4_walk_fault <= s3_rpl_walk_fault;
  end

  function automatic logic page_below(input logic [PAGE_W-1:0] a, input logic [PAGE_W-1:0] b);
    logic high_below;
    logic high_equal;
    logic low_below;
    high_below = (a[PAGE_W-1:HALF_W] < b[PAGE_W-1:HALF_W]);
    high_equal = (a[PAGE_W-1:HALF_W] == b[PAGE_W-1:HALF_W]);
    low_below = (a[HALF_W-1:0] < b[HALF_W-1:0]);
    return high_below || (high_equal && low_below);
  endfunction

  // window compare
  assign s4_allowed_ports = slot_ports[NPORT*s4_slot +: NPORT];
  assign s4_win_en = slot_win_en[NWIN*s4_slot +: NWIN];

  // each bound is compared in two halves side by side, which halves the carry chain behind the iotlb
  always_comb begin
    for (int w = 0; w < NWIN; w++) begin
      s4_win_match[w] = s4_win_en[w]
                        && !page_below(s4_tlb_pa_page, win_base[PAGE_W*w +: PAGE_W])
                        && !page_below(win_limit[PAGE_W*w +: PAGE_W], s4_tlb_pa_page);
    end
  end

  // the window's port against the slot's mask, the lowest match is taken at s5
  always_comb begin
    for (int w = 0; w < NWIN; w++) begin
      s4_win_port_ok[w] = s4_allowed_ports[win_port[PORT_W*w +: PORT_W]];
    end
  end

  // checks that need no window
  always_comb begin
    if (!s4_slot_valid) begin
      s4_early_fault = FAULT_NO_SLOT;
    end else if (!s4_supported) begin
      s4_early_fault = FAULT_UNSUPPORTED;
    end else if (s4_replay && s4_walk_fault) begin
      s4_early_fault = FAULT_WALK;
    end else if (s4_tlb_hit && !(s4_is_write ? s4_tlb_perm[1] : s4_tlb_perm[0])) begin
      s4_early_fault = FAULT_PERM;
    end else begin
      s4_early_fault = FAULT_NONE;
    end
  end

  // a header that will park at s5, a cycle ahead of s5_miss
  assign s4_miss = s4_valid && (s4_early_fault == FAULT_NONE) && !s4_tlb_hit;

  // s5 register
  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
      s5_replay <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_replay <= s4_valid && s4_replay;
    end
  end

  always_ff @(posedge clk) begin
    s5_park_hdr <= s4_hdr;
    s5_sb_idx <= s4_sb_idx;
    s5_slot <= s4_slot;
    s5_slot_valid <= s4_slot_valid;
    s5_is_write <= s4_is_write;
    s5_supported <= s4_supported;
    s5_iova_page <= s4_iova_page;
    s5_hit <= s4_tlb_hit;
    s5_pa_page <= s4_tlb_pa_page;
    s5_early_fault <= s4_early_fault;
    s5_win_match <= s4_win_match;
    s5_win_port_ok <= s4_win_port_ok;
  end

  // The completion and its fields are decoded from the header a stage ahead, so that the decode and the
  // byte count add no depth to the s5 paths into the scoreboard.
  always_ff @(posedge clk) begin
    s5_non_posted <= hdr_non_posted(s4_hdr);
    s5_byte_count <= hdr_cpl_byte_count(s4_hdr);
    s5_lower_address <= hdr_cpl_lower_address(s4_hdr);
  end

  // lowest matching window wins
  always_comb begin
    for (int w = 0; w < NWIN; w++) begin
      s5_win_first[w] = s5_win_match[w] && ((s5_win_match & ((NWIN'(1) << w) - NWIN'(1))) == '0);
    end
  end

  // verdict
  assign s5_any_window = (s5_win_match != '0);
  assign s5_port_ok = ((s5_win_first & s5_win_port_ok) != '0);

  always_comb begin
    s5_window_port = '0;
    for (int w = 0; w < NWIN; w++) begin
      s5_window_port = s5_window_port | ({PORT_W{s5_win_first[w]}} & win_port[PORT_W*w +: PORT_W]);
    end
  end

  always_comb begin
    if (!s5_valid) begin
      s5_fault = FAULT_NONE;
    end else if (s5_early_fault != FAULT_NONE) begin
      s5_fault = s5_early_fault;
    end else if (!s5_hit) begin
      s5_fault = FAULT_NONE;
    end else if (!s5_any_window) begin
      s5_fault = FAULT_NO_WINDOW;
    end else if (!s5_port_ok) begin
      s5_fault = FAULT_PORT;
    end else begin
      s5_fault = FAULT_NONE;
    end
  end

  assign s5_miss = s5_valid && (s5_early_fault == FAULT_NONE) && !s5_hit;

  // a faulted non-posted request is answered, anything else is dropped
  assign s5_ur_completion = s5_valid
                            && s5_non_posted
                            && ((s5_early_fault != FAULT_NONE) || (s5_hit && !s5_port_ok));

  assign s5_port = s5_ur_completion ? home_port : s5_window_port;
  assign s5_rid = hdr_rid(s5_park_hdr);

  // translated header, always 4dw
  assign s5_offset = hdr_is_4dw(s5_park_hdr)
                     ? s5_park_hdr[HDR_ADDR4_LO+9:HDR_ADDR4_LO]
                     : s5_park_hdr[HDR_ADDR3_LO+9:HDR_ADDR3_LO];

  assign s5_translated_hdr = {
    s5_park_hdr[HDR_FMT_HI:HDR_FMT_LO+1],
    1'b1,
    s5_park_hdr[HDR_TYPE_HI:HDR_FIRST_BE_LO],
    s5_pa_page,
    s5_offset,
    hdr_ph(s5_park_hdr)
  };

  // unsupported request completion
  assign s5_completion_hdr = {
    FMT_3DW_NODATA,
    TYPE_CPL,
    s5_park_hdr[HDR_T9],
    s5_park_hdr[HDR_TC_HI:HDR_TC_LO],
    s5_park_hdr[HDR_T8],
    s5_park_hdr[HDR_ATTR2],
    4'b0000,
    s5_park_hdr[HDR_ATTR_HI:HDR_ATTR_LO],
    2'b00,
    10'd0,
    completer_id,
    CPL_STATUS_UR,
    1'b0,
    s5_byte_count,
    hdr_rid(s5_park_hdr),
    hdr_tag(s5_park_hdr),
    1'b0,
    s5_lower_address,
    32'd0
  };

  assign s5_hdr = s5_ur_completion ? s5_completion_hdr : s5_translated_hdr;

endmodule
