module p2p_counters
  import p2p_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   ev_ingress_tlp,
  input  logic                   ev_hit,
  input  logic                   ev_miss,
  input  logic                   ev_walk,
  input  logic                   ev_replay,
  input  logic                   ev_fault,
  input  logic                   ev_egress_tlp,
  input  logic                   ev_inv_done,
  input  logic                   fault_in_valid,
  input  logic [FAULT_W-1:0]     fault_in_kind,
  input  logic [SLOT_W-1:0]      fault_in_slot,
  input  logic [RID_W-1:0]       fault_in_rid,
  input  logic [PAGE_W-1:0]      fault_in_page,
  input  logic                   fault_clear,
  output logic [NCNT*CNT_W-1:0]  cnt_value,
  output logic                   fault_valid,
  output logic [FAULT_W-1:0]     fault_kind,
  output logic [SLOT_W-1:0]      fault_slot,
  output logic [RID_W-1:0]       fault_rid,
  output logic [PAGE_W-1:0]      fault_page
);

  localparam int LOG_W = FAULT_W + SLOT_W + RID_W + PAGE_W;

  logic [NCNT-1:0]   event_q;
  logic [NCNT-1:0]   counter_clk;
  logic              report_valid;
  logic [LOG_W-1:0]  report_q;
  logic              clear_q;
  logic              clear_pulse;
  logic              capture;
  logic              log_clk;
  logic [LOG_W-1:0]  log_q;

  // event registers
  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= '0;
    end else begin
      event_q[CNT_INGRESS_TLP] <= ev_ingress_tlp;
      event_q[CNT_HIT] <= ev_hit;
      event_q[CNT_MISS] <= ev_miss;
      event_q[CNT_WALK] <= ev_walk;
      event_q[CNT_REPLAY] <= ev_replay;
      event_q[CNT_FAULT] <= ev_fault;
      event_q[CNT_EGRESS_TLP] <= ev_egress_tlp;
      event_q[CNT_INV_DONE] <= ev_inv_done;
    end
  end

  // counters
  // Each counter sits behind its own clock gate, opened by its event or by reset, so the
  // reset and the increment share one and-gate per bit instead of a hold mux.
  // Each counter is four 16-bit parts, and a part counts when the parts below it are all ones. Each
  // all-ones flag is registered with the count it describes, so no carry runs further than 16 bits
  // in one cycle.
  for (genvar k = 0; k < NCNT; k++) begin : g_counter
    logic [CNT_W-1:0] count_q;
    logic             low_full_q;
    logic             middle_full_q;
    logic             high_full_q;
    logic [3:0]       carry;

    p2p_clock_gate u_gate (
      .clk  (clk),
      .en   (event_q[k] | rst),
      .te   (scan_en),
      .gclk (counter_clk[k])
    );

    assign carry[0] = 1'b1;
    assign carry[1] = low_full_q;
    assign carry[2] = low_full_q && middle_full_q;
    assign carry[3] = low_full_q && middle_full_q && high_full_q;

    always_ff @(posedge counter_clk[k]) begin
      if (rst) begin
        count_q <= '0;
        low_full_q <= 1'b0;
        middle_full_q <= 1'b0;
        high_full_q <= 1'b0;
      end else begin
        for (int part = 0; part < 4; part++) begin
          if (carry[part]) begin
            count_q[16*part +: 16] <= count_q[16*part +: 16] + 16'd1;
          end
        end
        low_full_q <= (count_q[15:0] == 16'hFFFE);
        middle_full_q <= carry[1] ? (count_q[31:16] == 16'hFFFE) : (count_q[31:16] == 16'hFFFF);
        high_full_q <= carry[2] ? (count_q[47:32] == 16'hFFFE) : (count_q[47:32] == 16'hFFFF);
      end
    end

    assign cnt_value[k*CNT_W +: CNT_W] = count_q;
  end

  // fault report register
  always_ff @(posedge clk) begin
    if (rst) begin
      report_valid <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      report_valid <= fault_in_valid;
      clear_q <= fault_clear;
    end
  end

  always_ff @(posedge clk) begin
    report_q <= {fault_in_kind, fault_in_slot, fault_in_rid, fault_in_page};
  end

  // first fault log
  // fault_clear lasts one cfg cycle, two core cycles, so only its first core cycle clears. That cycle never
  // ends on a cfg_clk edge. A fault in it is counted but not logged, so the cfg side always samples the
  // empty log and sees the next fault logged as a rise of fault_valid.
  assign clear_pulse = fault_clear & ~clear_q;
  assign capture = report_valid & ~fault_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      fault_valid <= 1'b0;
    end else if (capture) begin
      fault_valid <= 1'b1;
    end else if (clear_pulse) begin
      fault_valid <= 1'b0;
    end
  end

  p2p_clock_gate u_log_gate (
    .clk  (clk),
    .en   (capture),
    .te   (scan_en),
    .gclk (log_clk)
  );

  always_ff @(posedge log_clk) begin
    log_q <= report_q;
  end

  assign {fault_kind, fault_slot, fault_rid, fault_page} = log_q;

endmodule
