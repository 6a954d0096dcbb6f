module helmsley_p2p
  import p2p_pkg::*;
#(
  parameter int SB_ENTRIES = 64
) (
  input  logic              core_clk,
  input  logic              pcie_clk,
  input  logic              scan_clk,
  input  logic              core_rst_n,
  input  logic              cfg_rst_n,
  input  logic              pcie_rst_n,
  input  logic              test_mode,
  input  logic              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]       scan_out,

  input  logic              rp_valid,
  input  logic              rp_sop,
  input  logic              rp_eop,
  input  logic [HDR_W-1:0]  rp_hdr,
  input  logic [DATA_W-1:0] rp_data,
  output logic              rp_ready,

  output logic              xb_valid,
  output logic              xb_sop,
  output logic              xb_eop,
  output logic              xb_abort,
  output logic [HDR_W-1:0]  xb_hdr,
  output logic [DATA_W-1:0] xb_data,
  output logic [PORT_W-1:0] xb_port,
  input  logic              xb_ready,

  output logic              ptw_req_valid,
  output logic [PTW_W-1:0]  ptw_req,
  input  logic              ptw_req_ready,
  input  logic              ptw_rsp_valid,
  input  logic [PTW_W-1:0]  ptw_rsp,
  output logic              ptw_rsp_ready,

  input  logic              axi_awvalid,
  output logic              axi_awready,
  input  logic [11:0]       axi_awaddr,
  input  logic [2:0]        axi_awprot,
  input  logic              axi_wvalid,
  output logic              axi_wready,
  input  logic [31:0]       axi_wdata,
  input  logic [3:0]        axi_wstrb,
  output logic              axi_bvalid,
  input  logic              axi_bready,
  output logic [1:0]        axi_bresp,
  input  logic              axi_arvalid,
  output logic              axi_arready,
  input  logic [11:0]       axi_araddr,
  input  logic [2:0]        axi_arprot,
  output logic              axi_rvalid,
  input  logic              axi_rready,
  output logic [31:0]       axi_rdata,
  output logic [1:0]        axi_rresp,

  output logic              cfg_phase,
  output logic              cfg_irq
);

  localparam int SB_IDX_W = $clog2(SB_ENTRIES);

  // clocks and resets
  logic core_root_clk;
  logic pcie_root_clk;
  logic cfg_root_clk;
  logic core_rst_hs;
  logic core_rst;
  logic cfg_rst_hs;
  logic cfg_rst;
  logic pcie_rst_hs;
  logic pcie_rst;

  // ingress fifo
  logic              fifo_pop;
  logic              fifo_valid;
  logic              fifo_sop;
  logic              fifo_eop;
  logic [HDR_W-1:0]  fifo_hdr;
  logic [DATA_W-1:0] fifo_data;
  logic              fifo_flush;

  // configuration
  logic                    core_ready;
  logic [NSLOT-1:0]        slot_valid;
  logic [NSLOT*RID_W-1:0]  slot_rid;
  logic [NSLOT*8-1:0]      slot_ports;
  logic [NSLOT*NWIN-1:0]   slot_win_en;
  logic [NWIN*PAGE_W-1:0]  win_base;
  logic [NWIN*PAGE_W-1:0]  win_limit;
  logic [NWIN*PORT_W-1:0]  win_port;
  logic [PORT_W-1:0]       home_port;
  logic [15:0]             completer_id;
  logic                    inv_req;
  logic [1:0]              inv_kind;
  logic [SLOT_W-1:0]       inv_slot;
  logic [PAGE_W-1:0]       inv_page;
  logic                    inv_done;
  logic                    inv_busy;
  logic                    fault_clear;
  logic                    walker_flushed;

  // counters and fault log
  logic [NCNT*CNT_W-1:0]   cnt_value;
  logic                    fault_valid;
  logic [FAULT_W-1:0]      fault_kind;
  logic [SLOT_W-1:0]       fault_slot;
  logic [RID_W-1:0]        fault_rid;
  logic [PAGE_W-1:0]       fault_page;
  logic                    ev_ingress_tlp;
  logic                    ev_hit;
  logic                    ev_walk;
  logic                    ev_replay;
  logic                    ev_fault;
  logic                    ev_egress_tlp;
  logic                    ev_inv_done;

  // s2
  logic                s2_valid;
  logic                s2_replay;
  logic [HDR_W-1:0]    s2_hdr;
  logic [SB_IDX_W-1:0] s2_sb_idx;
  logic [BEAT_W-1:0]   s3_first_beat;
  logic [6:0]          s3_beats;
  logic [PAGE_W-1:0]   s2_rpl_pa_page;
  logic [1:0]          s2_rpl_perm;
  logic                s2_rpl_walk_fault;
  logic                s2_beat_valid;
  logic [BEAT_W-1:0]   s2_beat_slot;
  logic [BEAT_W-1:0]   s2_beat_next;
  logic [DATA_W-1:0]   s2_beat_data;
  logic [SLOT_W-1:0]   s2_slot;
  logic [PAGE_W-1:0]   s2_iova_page;

  // s3 and s4
  logic                s3_valid;
  logic                s3_replay;
  logic [HDR_W-1:0]    s3_hdr;
  logic [SB_IDX_W-1:0] s3_sb_idx;
  logic [SLOT_W-1:0]   s3_slot;
  logic                s3_slot_valid;
  logic                s3_is_write;
  logic                s3_supported;
  logic [PAGE_W-1:0]   s3_iova_page;
  logic                s3_rpl_walk_fault;
  logic                s4_tlb_hit;
  logic [PAGE_W-1:0]   s4_tlb_pa_page;
  logic [1:0]          s4_tlb_perm;
  logic [SLOT_W-1:0]   s4_slot;
  logic [PAGE_W-1:0]   s4_iova_page;
  logic                s4_miss;

  // s5
  logic                s5_valid;
  logic                s5_replay;
  logic [SB_IDX_W-1:0] s5_sb_idx;
  logic                s5_hit;
  logic                s5_miss;
  logic [FAULT_W-1:0]  s5_fault;
  logic                s5_ur_completion;
  logic [PORT_W-1:0]   s5_port;
  logic [HDR_W-1:0]    s5_hdr;
  logic [HDR_W-1:0]    s5_park_hdr;
  logic                s5_supported;
  logic [SLOT_W-1:0]   s5_slot;
  logic                s5_slot_valid;
  logic [PAGE_W-1:0]   s5_iova_page;
  logic [RID_W-1:0]    s5_rid;
  logic [WALK_W-1:0]   s5_walk_id;
  logic                s5_walk_done;

  // iotlb control
  logic                iotlb_busy;
  logic                inv_sweep_done;
  logic                fill_valid;
  logic [SLOT_W-1:0]   fill_slot;
  logic [PAGE_W-1:0]   fill_page;
  logic [PAGE_W-1:0]   fill_pa_page;
  logic [1:0]          fill_perm;

  // miss unit
  logic                answer_pending;
  logic                park_return_header;
  logic                park_return_replay;
  logic                walk_return_header;
  logic                walk_return_free;
  logic                bcast_valid;
  logic                bcast_revert;
  logic [WALK_W-1:0]   bcast_id;
  logic                rpl_valid;
  logic [HDR_W-1:0]    rpl_hdr;
  logic [SB_IDX_W-1:0] rpl_sb_idx;
  logic [PAGE_W-1:0]   rpl_pa_page;
  logic [1:0]          rpl_perm;
  logic                rpl_walk_fault;
  logic                revert_busy;

  // invalidation
  logic                inv_hold;
  logic                answer_hold;
  logic                inv_compare;
  logic                inv_compare_next;
  logic                inv_mark;
  logic                sweep_start;
  logic [1:0]          cmd_kind;
  logic [SLOT_W-1:0]   cmd_slot;
  logic [PAGE_W-1:0]   cmd_page;
  logic                sb_marked;

  // scoreboard release
  logic                release_ready;
  logic                rel_valid;
  logic [SB_IDX_W-1:0] rel_idx;
  logic [HDR_W-1:0]    rel_hdr;
  logic [PORT_W-1:0]   rel_port;
  logic [BEAT_W-1:0]   rel_first_beat;
  logic [6:0]          rel_beats;
  logic                rel_drop;
  logic                sb_free_a_valid;
  logic [SB_IDX_W-1:0] sb_free_a_idx;
  logic                sb_free_b_valid;
  logic [SB_IDX_W-1:0] sb_free_b_idx;
  logic                sb_idle;

  // payload
  logic                spare_valid;
  logic [BEAT_W-1:0]   spare_slot;
  logic                fresh_valid;
  logic [BEAT_W-1:0]   fresh_slot;
  logic                take_spare;
  logic                take_fresh;
  logic                cut_valid;
  logic [BEAT_W-1:0]   cut_slot;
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
  logic [SB_IDX_W-1:0] xb_entry;
  logic                egress_idle;

  // decoded fields the back end does not need
  /* verilator lint_off UNUSEDSIGNAL */
  logic                s2_slot_valid;
  logic                s2_is_write;
  logic                s2_supported;
  logic                s4_valid;
  logic                s4_replay;
  logic                s5_is_write;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  p2p_clkrst u_clkrst (
    .core_clk      (core_clk),
    .pcie_clk      (pcie_clk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .pcie_rst_n    (pcie_rst_n),
    .core_root_clk (core_root_clk),
    .pcie_root_clk (pcie_root_clk),
    .cfg_root_clk  (cfg_root_clk),
    .cfg_phase     (cfg_phase),
    .core_rst_hs   (core_rst_hs),
    .core_rst      (core_rst),
    .cfg_rst_hs    (cfg_rst_hs),
    .cfg_rst       (cfg_rst),
    .pcie_rst_hs   (pcie_rst_hs),
    .pcie_rst      (pcie_rst)
  );

  p2p_ingress u_ingress (
    .pcie_clk    (pcie_root_clk),
    .pcie_rst_hs (pcie_rst_hs),
    .pcie_rst    (pcie_rst),
    .core_clk    (core_root_clk),
    .core_rst_hs (core_rst_hs),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .rp_valid    (rp_valid),
    .rp_sop      (rp_sop),
    .rp_eop      (rp_eop),
    .rp_hdr      (rp_hdr),
    .rp_data     (rp_data),
    .rp_ready    (rp_ready),
    .fifo_pop    (fifo_pop),
    .fifo_valid  (fifo_valid),
    .fifo_sop    (fifo_sop),
    .fifo_eop    (fifo_eop),
    .fifo_hdr    (fifo_hdr),
    .fifo_data   (fifo_data),
    .fifo_flush  (fifo_flush)
  );

  p2p_csr u_csr (
    .clk            (cfg_root_clk),
    .rst_hs         (cfg_rst_hs),
    .rst            (cfg_rst),
    .scan_en        (scan_en),
    .core_rst_hs    (core_rst_hs),
    .core_ready     (core_ready),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awprot     (axi_awprot),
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
    .axi_arprot     (axi_arprot),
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

  // s1
  p2p_s1 #(
    .SB_ENTRIES (SB_ENTRIES)
  ) u_s1 (
    .clk                (core_root_clk),
    .rst                (core_rst),
    .fifo_valid         (fifo_valid),
    .fifo_sop           (fifo_sop),
    .fifo_eop           (fifo_eop),
    .fifo_hdr           (fifo_hdr),
    .fifo_data          (fifo_data),
    .fifo_flush         (fifo_flush),
    .fifo_pop           (fifo_pop),
    .hold               (inv_hold || iotlb_busy),
    .answer_pending     (answer_pending),
    .rpl_valid          (rpl_valid),
    .rpl_hdr            (rpl_hdr),
    .rpl_sb_idx         (rpl_sb_idx),
    .rpl_pa_page        (rpl_pa_page),
    .rpl_perm           (rpl_perm),
    .rpl_walk_fault     (rpl_walk_fault),
    .park_return_header (park_return_header),
    .park_return_replay (park_return_replay),
    .walk_return_header (walk_return_header),
    .walk_return_free   (walk_return_free),
    .beat_return        (beat_free_valid),
    .sb_free_a_valid    (sb_free_a_valid),
    .sb_free_a_idx      (sb_free_a_idx),
    .sb_free_b_valid    (sb_free_b_valid),
    .sb_free_b_idx      (sb_free_b_idx),
    .spare_valid        (spare_valid),
    .spare_slot         (spare_slot),
    .fresh_valid        (fresh_valid),
    .fresh_slot         (fresh_slot),
    .take_spare         (take_spare),
    .take_fresh         (take_fresh),
    .cut_valid          (cut_valid),
    .cut_slot           (cut_slot),
    .s2_valid           (s2_valid),
    .s2_replay          (s2_replay),
    .s2_hdr             (s2_hdr),
    .s2_sb_idx          (s2_sb_idx),
    .s3_first_beat      (s3_first_beat),
    .s3_beats           (s3_beats),
    .s2_rpl_pa_page     (s2_rpl_pa_page),
    .s2_rpl_perm        (s2_rpl_perm),
    .s2_rpl_walk_fault  (s2_rpl_walk_fault),
    .s2_beat_valid      (s2_beat_valid),
    .s2_beat_slot       (s2_beat_slot),
    .s2_beat_next       (s2_beat_next),
    .s2_beat_data       (s2_beat_data),
    .sb_idle            (sb_idle),
    .ev_ingress_tlp     (ev_ingress_tlp)
  );

  // s2 decode and slot lookup
  p2p_hdr #(
    .SB_IDX_W (SB_IDX_W)
  ) u_hdr (
    .clk               (core_root_clk),
    .rst               (core_rst),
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

  // iotlb
  p2p_iotlb u_iotlb (
    .clk            (core_root_clk),
    .rst            (core_rst),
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
    .inv_start      (sweep_start),
    .inv_kind       (cmd_kind),
    .inv_slot       (cmd_slot),
    .inv_page       (cmd_page),
    .hit            (s4_tlb_hit),
    .pa_page        (s4_tlb_pa_page),
    .perm           (s4_tlb_perm),
    .busy           (iotlb_busy),
    .inv_sweep_done (inv_sweep_done)
  );

  // windows and verdict
  p2p_acl #(
    .SB_IDX_W (SB_IDX_W)
  ) u_acl (
    .clk               (core_root_clk),
    .rst               (core_rst),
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
    .s4_tlb_hit        (s4_tlb_hit),
    .s4_tlb_pa_page    (s4_tlb_pa_page),
    .s4_tlb_perm       (s4_tlb_perm),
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

  // walk table, parking and walker link
  p2p_miss #(
    .SB_IDX_W (SB_IDX_W)
  ) u_miss (
    .clk                (core_root_clk),
    .rst                (core_rst),
    .rst_hs             (core_rst_hs),
    .scan_en            (scan_en),
    .s3_slot            (s3_slot),
    .s3_iova_page       (s3_iova_page),
    .s4_miss            (s4_miss),
    .s4_slot            (s4_slot),
    .s4_iova_page       (s4_iova_page),
    .s5_valid           (s5_valid),
    .s5_replay          (s5_replay),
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
    .ptw_req_ready      (ptw_req_ready),
    .ptw_rsp_valid      (ptw_rsp_valid),
    .ptw_rsp            (ptw_rsp),
    .ptw_rsp_ready      (ptw_rsp_ready),
    .iotlb_busy         (iotlb_busy),
    .answer_pending     (answer_pending),
    .fill_valid         (fill_valid),
    .fill_slot          (fill_slot),
    .fill_page          (fill_page),
    .fill_pa_page       (fill_pa_page),
    .fill_perm          (fill_perm),
    .bcast_valid        (bcast_valid),
    .bcast_revert       (bcast_revert),
    .bcast_id           (bcast_id),
    .replay_hold        (inv_hold),
    .rpl_valid          (rpl_valid),
    .rpl_hdr            (rpl_hdr),
    .rpl_sb_idx         (rpl_sb_idx),
    .rpl_pa_page        (rpl_pa_page),
    .rpl_perm           (rpl_perm),
    .rpl_walk_fault     (rpl_walk_fault),
    .answer_hold        (answer_hold),
    .inv_compare        (inv_compare),
    .inv_compare_next   (inv_compare_next),
    .inv_mark           (inv_mark),
    .inv_kind           (cmd_kind),
    .inv_slot           (cmd_slot),
    .inv_page           (cmd_page),
    .revert_busy        (revert_busy),
    .walker_flushed     (walker_flushed),
    .ev_walk            (ev_walk),
    .ev_replay          (ev_replay)
  );

  // invalidation sequence
  p2p_inv u_inv (
    .clk            (core_root_clk),
    .rst            (core_rst),
    .rst_hs         (core_rst_hs),
    .scan_en        (scan_en),
    .inv_req        (inv_req),
    .inv_kind       (inv_kind),
    .inv_slot       (inv_slot),
    .inv_page       (inv_page),
    .inv_done       (inv_done),
    .inv_busy       (inv_busy),
    .iotlb_busy     (iotlb_busy),
    .inv_sweep_done (inv_sweep_done),
    .revert_busy    (revert_busy),
    .sb_marked      (sb_marked),
    .core_ready     (core_ready),
    .hold           (inv_hold),
    .answer_hold    (answer_hold),
    .compare        (inv_compare),
    .compare_next   (inv_compare_next),
    .mark           (inv_mark),
    .sweep_start    (sweep_start),
    .cmd_kind       (cmd_kind),
    .cmd_slot       (cmd_slot),
    .cmd_page       (cmd_page),
    .ev_inv_done    (ev_inv_done)
  );

  // scoreboard
  p2p_sb #(
    .SB_ENTRIES (SB_ENTRIES)
  ) u_sb (
    .clk              (core_root_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .s3_write         (s3_valid && !s3_replay),
    .s3_idx           (s3_sb_idx),
    .s3_first_beat    (s3_first_beat),
    .s3_beats         (s3_beats),
    .s3_slot          (s3_slot),
    .s3_slot_valid    (s3_slot_valid),
    .s3_is_write      (s3_is_write),
    .s5_write         (s5_valid),
    .s5_idx           (s5_sb_idx),
    .s5_miss          (s5_miss),
    .s5_walk_done     (s5_walk_done),
    .s5_walk_id       (s5_walk_id),
    .s5_faulted       (s5_fault != FAULT_NONE),
    .s5_ur_completion (s5_ur_completion),
    .s5_port          (s5_port),
    .s5_hdr           (s5_hdr),
    .bcast_valid      (bcast_valid),
    .bcast_revert     (bcast_revert),
    .bcast_id         (bcast_id),
    .inv_mark         (inv_mark),
    .inv_marked       (sb_marked),
    .release_ready    (release_ready),
    .rel_valid        (rel_valid),
    .rel_idx          (rel_idx),
    .rel_hdr          (rel_hdr),
    .rel_port         (rel_port),
    .rel_first_beat   (rel_first_beat),
    .rel_beats        (rel_beats),
    .rel_drop         (rel_drop),
    .free_a_valid     (sb_free_a_valid),
    .free_a_idx       (sb_free_a_idx),
    .free_b_valid     (sb_free_b_valid),
    .free_b_idx       (sb_free_b_idx)
  );

  // payload buffer
  p2p_payload u_payload (
    .clk          (core_root_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .spare_valid  (spare_valid),
    .spare_slot   (spare_slot),
    .fresh_valid  (fresh_valid),
    .fresh_slot   (fresh_slot),
    .take_spare   (take_spare),
    .take_fresh   (take_fresh),
    .free_valid   (beat_free_valid),
    .free_slot    (beat_free_slot),
    .wr_valid     (s2_beat_valid),
    .wr_slot      (s2_beat_slot),
    .wr_next      (s2_beat_next),
    .wr_data      (s2_beat_data),
    .cut_valid    (cut_valid),
    .cut_slot     (cut_slot),
    .look_slot    (look_slot),
    .link_slot    (link_slot),
    .look_written (look_written),
    .look_cut     (look_cut),
    .look_next    (look_next),
    .rd_valid     (rd_valid),
    .rd_slot      (rd_slot),
    .rd_data      (rd_data)
  );

  // egress
  p2p_egress #(
    .SB_IDX_W (SB_IDX_W)
  ) u_egress (
    .clk             (core_root_clk),
    .rst             (core_rst),
    .rst_hs          (core_rst_hs),
    .scan_en         (scan_en),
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
    .idle            (egress_idle),
    .ev_egress_tlp   (ev_egress_tlp)
  );

  // events
  assign ev_hit = s5_valid && !s5_replay && s5_hit && s5_slot_valid && s5_supported;
  assign ev_fault = (s5_fault != FAULT_NONE);

  p2p_counters u_counters (
    .clk            (core_root_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .ev_ingress_tlp (ev_ingress_tlp),
    .ev_hit         (ev_hit),
    .ev_miss        (s5_miss),
    .ev_walk        (ev_walk),
    .ev_replay      (ev_replay),
    .ev_fault       (ev_fault),
    .ev_egress_tlp  (ev_egress_tlp),
    .ev_inv_done    (ev_inv_done),
    .fault_in_valid (ev_fault),
    .fault_in_kind  (s5_fault),
    .fault_in_slot  (s5_slot),
    .fault_in_rid   (s5_rid),
    .fault_in_page  (s5_iova_page),
    .fault_clear    (fault_clear),
    .cnt_value      (cnt_value),
    .fault_valid    (fault_valid),
    .fault_kind     (fault_kind),
    .fault_slot     (fault_slot),
    .fault_rid      (fault_rid),
    .fault_page     (fault_page)
  );

  // hit latency bound: a header read from an idle engine reaches the port register in nine cycles
  // The check stops with the handshake reset, which clears the port register three edges before the logic.
  logic                hit_check_quiet;
  logic                hit_check_armed;
  logic [3:0]          hit_check_age;
  logic [SB_IDX_W-1:0] hit_check_idx;

  always_ff @(posedge core_root_clk) begin
    if (core_rst || core_rst_hs) begin
      hit_check_quiet <= 1'b0;
      hit_check_armed <= 1'b0;
      hit_check_age <= '0;
      hit_check_idx <= '0;
    end else begin
      hit_check_quiet <= sb_idle && egress_idle;
      if (!hit_check_armed) begin
        if (s2_valid && !s2_replay && hit_check_quiet) begin
          hit_check_armed <= 1'b1;
          hit_check_age <= 4'd2;
          hit_check_idx <= s2_sb_idx;
        end
      end else if (!xb_ready) begin
        hit_check_armed <= 1'b0;
      end else if (s5_valid && (s5_sb_idx == hit_check_idx) && (s5_miss || ((s5_fault != FAULT_NONE) && !s5_ur_completion))) begin
        hit_check_armed <= 1'b0;
      end else if (hit_check_age == 4'd9) begin
        hit_check_armed <= 1'b0;
        assert (xb_valid && xb_sop && (xb_entry == hit_check_idx));
      end else begin
        hit_check_age <= hit_check_age + 4'd1;
      end
    end
  end

endmodule
