module p2p_ingress
  import p2p_pkg::*;
(
  input  logic              pcie_clk,
  input  logic              pcie_rst_hs,
  input  logic              pcie_rst,
  input  logic              core_clk,
  input  logic              core_rst_hs,
  input  logic              core_rst,
  input  logic              scan_en,
  input  logic              rp_valid,
  input  logic              rp_sop,
  input  logic              rp_eop,
  input  logic [HDR_W-1:0]  rp_hdr,
  input  logic [DATA_W-1:0] rp_data,
  output logic              rp_ready,
  input  logic              fifo_pop,
  output logic              fifo_valid,
  output logic              fifo_sop,
  output logic              fifo_eop,
  output logic [HDR_W-1:0]  fifo_hdr,
  output logic [DATA_W-1:0] fifo_data,
  output logic              fifo_flush
);

  localparam int PTR_W = FIFO_PTR_W + 1;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] value;
    value[PTR_W-1] = gray[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // port registers
  logic              in_valid;
  logic              in_sop;
  logic              in_eop;
  logic [HDR_W-1:0]  in_hdr;
  logic [DATA_W-1:0] in_data;

  // pcie side state
  logic             pcie_hold;
  logic             pcie_clear;
  logic             core_hold_at_pcie;
  logic             discard;
  logic             write_en;
  logic             accept;
  logic [PTR_W-1:0] wptr;
  logic [PTR_W-1:0] wptr_next;
  logic [PTR_W-1:0] wptr_gray;
  logic [PTR_W-1:0] rptr_gray_at_pcie;
  logic [PTR_W-1:0] used;
  logic [PTR_W:0]   committed;
  logic             ready_next;

  // core side state
  logic             core_hold;
  logic             core_hold_q;
  logic             pcie_rst_at_core;
  logic             pop;
  logic [PTR_W-1:0] rptr;
  logic [PTR_W-1:0] rptr_next;
  logic [PTR_W-1:0] rptr_gray;
  logic [PTR_W-1:0] wptr_gray_at_core;

  // storage rows
  logic [FIFO_DEPTH-1:0] row_clk;
  logic [HDR_W-1:0]      row_hdr [FIFO_DEPTH];
  logic [DATA_W-1:0]     row_data [FIFO_DEPTH];
  logic                  row_sop [FIFO_DEPTH];
  logic                  row_eop [FIFO_DEPTH];

  // reset crossings
  p2p_sync #(.W(1)) u_core_hold_sync (
    .clk (pcie_clk),
    .rst (1'b0),
    .d   (core_hold_q),
    .q   (core_hold_at_pcie)
  );

  p2p_sync #(.W(1)) u_pcie_rst_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (pcie_rst),
    .q   (pcie_rst_at_core)
  );

  // The write side stops at once on its own reset, but clears its pointer only once the
  // read side reports that it is held, so that the read side never follows a pointer jump.
  assign pcie_clear = core_hold_at_pcie;
  assign pcie_hold = pcie_rst_hs | pcie_rst | core_hold_at_pcie;

  // port registers
  assign accept = rp_valid & rp_ready;

  always_ff @(posedge pcie_clk) begin
    if (pcie_hold) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge pcie_clk) begin
    in_sop <= rp_sop;
    in_eop <= rp_eop;
    in_hdr <= rp_hdr;
    in_data <= rp_data;
  end

  // drop until start of packet
  assign write_en = in_valid & (in_sop | ~discard) & ~pcie_hold;

  always_ff @(posedge pcie_clk) begin
    if (pcie_hold) begin
      discard <= 1'b1;
    end else if (in_valid & in_sop) begin
      discard <= 1'b0;
    end
  end

  // write pointer
  assign wptr_next = wptr + PTR_W'(write_en);

  always_ff @(posedge pcie_clk) begin
    if (pcie_clear) begin
      wptr <= '0;
      wptr_gray <= '0;
    end else begin
      wptr <= wptr_next;
      wptr_gray <= to_gray(wptr_next);
    end
  end

  p2p_sync #(.W(PTR_W)) u_rptr_sync (
    .clk (pcie_clk),
    .rst (pcie_clear),
    .d   (rptr_gray),
    .q   (rptr_gray_at_pcie)
  );

  // ready with the beats in flight counted
  // A beat is written a cycle after it is accepted, so rp_ready leaves room for the beat in the
  // port register and the one being accepted. rp_valid arrives late and only picks the limit.
  assign used = wptr - from_gray(rptr_gray_at_pcie);
  assign committed = {1'b0, used} + (PTR_W+1)'(write_en);
  assign ready_next = accept ? committed < (PTR_W+1)'(FIFO_DEPTH - 1) : committed < (PTR_W+1)'(FIFO_DEPTH);

  always_ff @(posedge pcie_clk) begin
    if (pcie_rst_hs) begin
      rp_ready <= 1'b0;
    end else begin
      rp_ready <= ready_next & ~pcie_rst & ~core_hold_at_pcie;
    end
  end

  // storage rows
  for (genvar row = 0; row < FIFO_DEPTH; row++) begin : g_row
    p2p_clock_gate u_row_gate (
      .clk  (pcie_clk),
      .en   (write_en && wptr[FIFO_PTR_W-1:0] == FIFO_PTR_W'(row)),
      .te   (scan_en),
      .gclk (row_clk[row])
    );

    logic [HDR_W-1:0]  hdr_q;
    logic [DATA_W-1:0] data_q;
    logic              sop_q;
    logic              eop_q;

    always_ff @(posedge row_clk[row]) begin
      hdr_q <= in_hdr;
      data_q <= in_data;
      sop_q <= in_sop;
      eop_q <= in_eop;
    end

    assign row_hdr[row] = hdr_q;
    assign row_data[row] = data_q;
    assign row_sop[row] = sop_q;
    assign row_eop[row] = eop_q;
  end

  // read side hold
  assign core_hold = core_rst_hs | core_rst | pcie_rst_at_core;

  always_ff @(posedge core_clk) begin
    core_hold_q <= core_hold;
  end

  assign fifo_flush = pcie_rst_at_core;

  // read pointer
  p2p_sync #(.W(PTR_W)) u_wptr_sync (
    .clk (core_clk),
    .rst (core_hold),
    .d   (wptr_gray),
    .q   (wptr_gray_at_core)
  );

  assign fifo_valid = wptr_gray_at_core != rptr_gray && !core_hold;
  assign pop = fifo_pop & fifo_valid;
  assign rptr_next = rptr + PTR_W'(pop);

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      rptr <= '0;
      rptr_gray <= '0;
    end else begin
      rptr <= rptr_next;
      rptr_gray <= to_gray(rptr_next);
    end
  end

  // head beat
  assign fifo_hdr = row_hdr[rptr[FIFO_PTR_W-1:0]];
  assign fifo_data = row_data[rptr[FIFO_PTR_W-1:0]];
  assign fifo_sop = row_sop[rptr[FIFO_PTR_W-1:0]];
  assign fifo_eop = row_eop[rptr[FIFO_PTR_W-1:0]];

endmodule
