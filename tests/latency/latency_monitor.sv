module latency_monitor
  import p2p_pkg::*;
#(
  parameter int SB_IDX_W = 6
) (
  input logic                clk,
  input logic                rst,
  input logic                quiet,
  input logic                s2_valid,
  input logic                s2_replay,
  input logic [SB_IDX_W-1:0] s2_sb_idx,
  input logic                s5_valid,
  input logic [SB_IDX_W-1:0] s5_sb_idx,
  input logic                s5_miss,
  input logic [FAULT_W-1:0]  s5_fault,
  input logic                xb_valid,
  input logic                xb_sop,
  input logic                xb_ready,
  input logic [SB_IDX_W-1:0] xb_entry
);

  localparam int N = 2 ** SB_IDX_W;

  // one header a scoreboard entry, from its fifo read to its first cycle on xb_
  longint   cycle = 0;
  bit       quiet_before = 0;
  longint   read_at [N];
  bit       open [N];
  bit       hit [N];
  bit       calm [N];

  int       idle_hits = 0;
  longint   idle_min = 0;
  longint   idle_max = 0;
  int       busy_hits = 0;
  longint   busy_max = 0;
  int       others = 0;

  always @(posedge clk) begin
    if (rst) begin
      foreach (open[i]) open[i] = 0;
    end else begin
      // The header in s2 was read from the FIFO in the cycle before. It has no contention if the engine held
      // no other header then and xb_ready stays high until the header is on xb_.
      if (s2_valid && !s2_replay) begin
        read_at[s2_sb_idx] = cycle - 1;
        open[s2_sb_idx] = 1;
        hit[s2_sb_idx] = 1;
        calm[s2_sb_idx] = quiet_before;
      end

      if (s5_valid && (s5_miss || (s5_fault != FAULT_NONE)))
        hit[s5_sb_idx] = 0;

      if (xb_valid && xb_sop && open[xb_entry]) begin
        longint took;
        took = cycle - read_at[xb_entry];
        open[xb_entry] = 0;
        if (!hit[xb_entry]) begin
          others++;
        end else if (calm[xb_entry]) begin
          $display("LATENCY entry %0d read %0d port %0d cycles %0d idle", xb_entry, read_at[xb_entry], cycle, took);
          if (idle_hits == 0 || took < idle_min) idle_min = took;
          if (took > idle_max) idle_max = took;
          idle_hits++;
        end else begin
          $display("LATENCY entry %0d read %0d port %0d cycles %0d contended", xb_entry, read_at[xb_entry], cycle, took);
          if (took > busy_max) busy_max = took;
          busy_hits++;
        end
      end

      // a stalled port holds every header inside
      if (!xb_ready)
        foreach (calm[i]) calm[i] = 0;
    end
    quiet_before = quiet;
    cycle++;
  end

  final begin
    $display("latency monitor: %0d hits on an idle engine, %0d hits with contention (at most %0d cycles), %0d misses, faults and completions",
             idle_hits, busy_hits, busy_max, others);
    $display("FIGURE fifo_to_port_cycles min %0d max %0d hits %0d", idle_min, idle_max, idle_hits);
  end

endmodule

bind helmsley_p2p latency_monitor #(
  .SB_IDX_W (SB_IDX_W)
) latency_monitor (
  .clk       (core_root_clk),
  .rst       (core_rst),
  .quiet     (sb_idle && egress_idle),
  .s2_valid  (s2_valid),
  .s2_replay (s2_replay),
  .s2_sb_idx (s2_sb_idx),
  .s5_valid  (s5_valid),
  .s5_sb_idx (s5_sb_idx),
  .s5_miss   (s5_miss),
  .s5_fault  (s5_fault),
  .xb_valid  (xb_valid),
  .xb_sop    (xb_sop),
  .xb_ready  (xb_ready),
  .xb_entry  (xb_entry)
);
