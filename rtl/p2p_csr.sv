module p2p_csr
  import p2p_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_hs,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     core_rst_hs,
  input  logic                     core_ready,

  input  logic                     axi_awvalid,
  output logic                     axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]              axi_awaddr,
  input  logic [2:0]               axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     axi_wvalid,
  output logic                     axi_wready,
  input  logic [31:0]              axi_wdata,
  input  logic [3:0]               axi_wstrb,
  output logic                     axi_bvalid,
  input  logic                     axi_bready,
  output logic [1:0]               axi_bresp,
  input  logic                     axi_arvalid,
  output logic                     axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]              axi_araddr,
  input  logic [2:0]               axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     axi_rvalid,
  input  logic                     axi_rready,
  output logic [31:0]              axi_rdata,
  output logic [1:0]               axi_rresp,
  output logic                     cfg_irq,

  input  logic                     inv_done,
  input  logic                     inv_busy,
  input  logic                     fault_valid,
  input  logic [FAULT_W-1:0]       fault_kind,
  input  logic [SLOT_W-1:0]        fault_slot,
  input  logic [RID_W-1:0]         fault_rid,
  input  logic [PAGE_W-1:0]        fault_page,
  input  logic [NCNT*CNT_W-1:0]    cnt_value,
  input  logic                     walker_flushed,

  output logic [NSLOT-1:0]         slot_valid,
  output logic [NSLOT*RID_W-1:0]   slot_rid,
  output logic [NSLOT*NPORT-1:0]   slot_ports,
  output logic [NSLOT*NWIN-1:0]    slot_win_en,
  output logic [NWIN*PAGE_W-1:0]   win_base,
  output logic [NWIN*PAGE_W-1:0]   win_limit,
  output logic [NWIN*PORT_W-1:0]   win_port,
  output logic [PORT_W-1:0]        home_port,
  output logic [RID_W-1:0]         completer_id,
  output logic                     inv_req,
  output logic [1:0]               inv_kind,
  output logic [SLOT_W-1:0]        inv_slot,
  output logic [PAGE_W-1:0]        inv_page,
  output logic                     fault_clear
);

  localparam logic [3:0] REGION_MISC = 4'h0;
  localparam logic [3:0] REGION_SLOT = 4'h1;
  localparam logic [3:0] REGION_WIN = 4'h2;
  localparam logic [3:0] REGION_CNT = 4'h3;
  localparam int HI_W = PAGE_W - 32;

  // write channel
  logic        aw_handshake;
  logic        w_handshake;
  logic        aw_full;
  logic        w_full;
  logic        aw_full_next;
  logic        w_full_next;
  logic        b_valid_next;
  logic        aw_clk;
  logic        w_clk;
  logic [11:2] aw_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        do_write;
  logic        write_mapped;
  logic        write_ok;
  logic        write_go;
  logic [3:0]  write_region;
  logic [3:0]  write_index;
  logic [1:0]  write_word;

  // read channel
  logic        ar_handshake;
  logic        ar_full;
  logic        r_valid_next;
  logic        ar_clk;
  logic [11:2] ar_addr;
  logic        read_clk;
  logic        read_mapped;
  logic [31:0] read_data;
  logic [3:0]  read_region;
  logic [3:0]  read_index;
  logic [1:0]  read_word;

  // registers
  logic [1:0]        irq_enable;
  logic [1:0]        irq_status;
  logic              fault_seen;
  logic              inv_pending;
  logic              inv_status_done;
  logic              command_busy;
  logic              command_write;
  logic              command_none;
  logic              inv_complete;
  logic [31:0]       inv_page_lo;
  logic [HI_W-1:0]   inv_page_hi;
  logic              inv_lo_clk;
  logic              inv_hi_clk;
  logic [CNT_W-33:0] snapshot_hi [NCNT];
  logic [31:0]       slot_read [NSLOT][3];
  logic [31:0]       win_read [NWIN][4];
  logic [31:0]       misc_read;
  logic              misc_mapped;
  logic [31:0]       fault_read_log;
  logic [RID_W-1:0]  fault_read_rid;
  logic [PAGE_W-1:0] fault_read_page;

  // write address and data
  assign aw_handshake = axi_awvalid & axi_awready;
  assign w_handshake = axi_wvalid & axi_wready;
  assign do_write = aw_full & w_full;
  assign aw_full_next = (aw_full & ~do_write) | aw_handshake;
  assign w_full_next = (w_full & ~do_write) | w_handshake;
  assign b_valid_next = do_write | (axi_bvalid & ~axi_bready);

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
    end
  end

  p2p_clock_gate u_aw_gate (
    .clk  (clk),
    .en   (aw_handshake),
    .te   (scan_en),
    .gclk (aw_clk)
  );

  p2p_clock_gate u_w_gate (
    .clk  (clk),
    .en   (w_handshake),
    .te   (scan_en),
    .gclk (w_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_addr <= axi_awaddr[11:2];
  end

  always_ff @(posedge w_clk) begin
    w_data <= axi_wdata;
    w_strb <= axi_wstrb;
  end

  // write response and ready
  // The readies also fall from the core's handshake reset, three core edges ahead of its logic reset, so
  // that a read taken at the edge where they fall still returns the core's values from before the reset.
  always_ff @(posedge clk) begin
    if (rst_hs) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      axi_awready <= core_ready & ~core_rst_hs & ~rst & ~aw_full_next & ~b_valid_next;
      axi_wready <= core_ready & ~core_rst_hs & ~rst & ~w_full_next & ~b_valid_next;
      axi_bvalid <= b_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (do_write) begin
      axi_bresp <= write_ok ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // write decode
  assign write_region = aw_addr[11:8];
  assign write_index = aw_addr[7:4];
  assign write_word = aw_addr[3:2];

  always_comb begin
    case (write_region)
      REGION_MISC: write_mapped = misc_address({aw_addr[7:2], 2'b00});
      REGION_SLOT: write_mapped = write_word != 2'd3;
      REGION_WIN: write_mapped = 1'b1;
      REGION_CNT: write_mapped = write_index[3:2] == 2'b00;
      default: write_mapped = 1'b0;
    endcase
  end

  // A new command while one is still running is refused.
  assign write_ok = write_mapped
                    && w_strb == 4'hF
                    && !(aw_addr[11:2] == REG_INV_CMD[11:2] && command_busy);
  assign write_go = do_write & write_ok;

  function automatic logic misc_address(input logic [7:0] offset);
    logic mapped;
    case (offset)
      REG_ID[7:0],
      REG_CTRL[7:0],
      REG_STATUS[7:0],
      REG_INV_CMD[7:0],
      REG_INV_PAGE_LO[7:0],
      REG_INV_PAGE_HI[7:0],
      REG_INV_STATUS[7:0],
      REG_FAULT_LOG[7:0],
      REG_FAULT_RID[7:0],
      REG_FAULT_PAGE_LO[7:0],
      REG_FAULT_PAGE_HI[7:0],
      REG_IRQ_ENABLE[7:0],
      REG_IRQ_STATUS[7:0]: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
    return mapped;
  endfunction

  // control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      home_port <= '0;
      completer_id <= '0;
      irq_enable <= '0;
      inv_kind <= '0;
      inv_slot <= '0;
    end else if (write_go) begin
      if (aw_addr == REG_CTRL[11:2]) begin
        home_port <= w_data[2:0];
        completer_id <= w_data[31:16];
      end
      if (aw_addr == REG_IRQ_ENABLE[11:2]) begin
        irq_enable <= w_data[1:0];
      end
      if (aw_addr == REG_INV_CMD[11:2]) begin
        inv_kind <= w_data[1:0];
        inv_slot <= w_data[7:4];
      end
    end
  end

  // invalidation page
  p2p_clock_gate u_inv_lo_gate (
    .clk  (clk),
    .en   (write_go && aw_addr == REG_INV_PAGE_LO[11:2]),
    .te   (scan_en),
    .gclk (inv_lo_clk)
  );

  p2p_clock_gate u_inv_hi_gate (
    .clk  (clk),
    .en   (write_go && aw_addr == REG_INV_PAGE_HI[11:2]),
    .te   (scan_en),
    .gclk (inv_hi_clk)
  );

  always_ff @(posedge inv_lo_clk) begin
    inv_page_lo <= w_data;
  end

  always_ff @(posedge inv_hi_clk) begin
    inv_page_hi <= w_data[HI_W-1:0];
  end

  assign inv_page = {inv_page_hi, inv_page_lo};

  // invalidation handshake
  // The core reports busy until it has dropped inv_done, which also covers a command that it
  // still runs after a cfg reset, so a new request waits for it and never takes its done.
  assign command_busy = inv_pending | inv_req | inv_busy;
  assign command_write = write_go && aw_addr == REG_INV_CMD[11:2];
  assign command_none = w_data[1:0] == INV_NONE;
  assign inv_complete = inv_req & inv_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      inv_pending <= 1'b0;
      inv_status_done <= 1'b0;
    end else begin
      if (command_write) begin
        inv_pending <= ~command_none;
      end else if (inv_pending && !inv_busy) begin
        inv_pending <= 1'b0;
      end
      if (command_write) begin
        inv_status_done <= command_none;
      end else if (inv_complete) begin
        inv_status_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_hs) begin
      inv_req <= 1'b0;
    end else if (inv_complete) begin
      inv_req <= 1'b0;
    end else if (inv_pending && !inv_busy && !rst) begin
      inv_req <= 1'b1;
    end
  end

  // fault clear and interrupts
  always_ff @(posedge clk) begin
    if (rst) begin
      fault_clear <= 1'b0;
      // a fault logged before the reset raises no new interrupt after it
      fault_seen <= fault_valid;
      irq_status <= '0;
      cfg_irq <= 1'b0;
    end else begin
      fault_clear <= write_go && aw_addr == REG_FAULT_LOG[11:2] && w_data[0];
      fault_seen <= fault_valid;
      irq_status[0] <= (fault_valid & ~fault_seen)
                       | (irq_status[0] & ~(write_go && aw_addr == REG_IRQ_STATUS[11:2] && w_data[0]));
      irq_status[1] <= inv_complete
                       | (command_write & command_none)
                       | (irq_status[1] & ~(write_go && aw_addr == REG_IRQ_STATUS[11:2] && w_data[1]));
      cfg_irq <= |(irq_status & irq_enable);
    end
  end

  // slot table
  for (genvar s = 0; s < NSLOT; s++) begin : g_slot
    logic              rid_clk;
    logic              ports_clk;
    logic              win_clk;
    logic [RID_W-1:0]  rid_q;
    logic [NPORT-1:0]  ports_q;
    logic [NWIN-1:0]   win_q;
    logic              hit;

    assign hit = write_go && write_region == REGION_SLOT && write_index == 4'(s);

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid[s] <= 1'b0;
      end else if (hit && write_word == 2'd0) begin
        slot_valid[s] <= w_data[31];
      end
    end

    p2p_clock_gate u_rid_gate (
      .clk  (clk),
      .en   (hit && write_word == 2'd0),
      .te   (scan_en),
      .gclk (rid_clk)
    );

    always_ff @(posedge rid_clk) begin
      rid_q <= w_data[RID_W-1:0];
    end

    // reset rows load zero through the same gate
    p2p_clock_gate u_ports_gate (
      .clk  (clk),
      .en   ((hit && write_word == 2'd1) || rst),
      .te   (scan_en),
      .gclk (ports_clk)
    );

    always_ff @(posedge ports_clk) begin
      ports_q <= rst ? '0 : w_data[NPORT-1:0];
    end

    p2p_clock_gate u_win_gate (
      .clk  (clk),
      .en   ((hit && write_word == 2'd2) || rst),
      .te   (scan_en),
      .gclk (win_clk)
    );

    always_ff @(posedge win_clk) begin
      win_q <= rst ? '0 : w_data[NWIN-1:0];
    end

    assign slot_rid[s*RID_W +: RID_W] = rid_q;
    assign slot_ports[s*NPORT +: NPORT] = ports_q;
    assign slot_win_en[s*NWIN +: NWIN] = win_q;
    assign slot_read[s][0] = {slot_valid[s], 15'd0, rid_q};
    assign slot_read[s][1] = {24'd0, ports_q};
    assign slot_read[s][2] = {16'd0, win_q};
  end

  // window table
  for (genvar w = 0; w < NWIN; w++) begin : g_win
    logic [3:0]        row_clk;
    logic [31:0]       base_lo;
    logic [HI_W-1:0]   base_hi;
    logic [PORT_W-1:0] port_q;
    logic [31:0]       limit_lo;
    logic [HI_W-1:0]   limit_hi;
    logic              hit;

    assign hit = write_go && write_region == REGION_WIN && write_index == 4'(w);

    for (genvar word = 0; word < 4; word++) begin : g_word
      p2p_clock_gate u_gate (
        .clk  (clk),
        .en   (hit && write_word == 2'(word)),
        .te   (scan_en),
        .gclk (row_clk[word])
      );
    end

    always_ff @(posedge row_clk[0]) begin
      base_lo <= w_data;
    end

    always_ff @(posedge row_clk[1]) begin
      base_hi <= w_data[HI_W-1:0];
      port_q <= w_data[30:28];
    end

    always_ff @(posedge row_clk[2]) begin
      limit_lo <= w_data;
    end

    always_ff @(posedge row_clk[3]) begin
      limit_hi <= w_data[HI_W-1:0];
    end

    assign win_base[w*PAGE_W +: PAGE_W] = {base_hi, base_lo};
    assign win_limit[w*PAGE_W +: PAGE_W] = {limit_hi, limit_lo};
    assign win_port[w*PORT_W +: PORT_W] = port_q;
    assign win_read[w][0] = base_lo;
    assign win_read[w][1] = {1'b0, port_q, 8'd0, base_hi};
    assign win_read[w][2] = limit_lo;
    assign win_read[w][3] = {12'd0, limit_hi};
  end

  // read address
  assign ar_handshake = axi_arvalid & axi_arready;
  assign r_valid_next = ar_full | (axi_rvalid & ~axi_rready);

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_full <= 1'b0;
    end else begin
      ar_full <= ar_handshake;
    end
  end

  p2p_clock_gate u_ar_gate (
    .clk  (clk),
    .en   (ar_handshake),
    .te   (scan_en),
    .gclk (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_addr <= axi_araddr[11:2];
  end

  always_ff @(posedge clk) begin
    if (rst_hs) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      axi_arready <= core_ready & ~core_rst_hs & ~rst & ~ar_handshake & ~r_valid_next;
      axi_rvalid <= r_valid_next;
    end
  end

  // read decode
  assign read_region = ar_addr[11:8];
  assign read_index = ar_addr[7:4];
  assign read_word = ar_addr[3:2];
  assign fault_read_log = {12'd0, fault_slot, 12'd0, fault_kind, 1'b1} & {32{fault_valid}};
  assign fault_read_rid = fault_rid & {RID_W{fault_valid}};
  assign fault_read_page = fault_page & {PAGE_W{fault_valid}};

  always_comb begin
    misc_read = '0;
    misc_mapped = 1'b1;
    case ({ar_addr[7:2], 2'b00})
      REG_ID[7:0]: misc_read = ID_VALUE;
      REG_CTRL[7:0]: misc_read = {completer_id, 13'd0, home_port};
      REG_STATUS[7:0]: misc_read = {30'd0, walker_flushed, core_ready};
      REG_INV_CMD[7:0]: misc_read = {24'd0, inv_slot, 2'd0, inv_kind};
      REG_INV_PAGE_LO[7:0]: misc_read = inv_page_lo;
      REG_INV_PAGE_HI[7:0]: misc_read = {12'd0, inv_page_hi};
      REG_INV_STATUS[7:0]: misc_read = {30'd0, inv_status_done, command_busy};
      REG_FAULT_LOG[7:0]: misc_read = fault_read_log;
      REG_FAULT_RID[7:0]: misc_read = {16'd0, fault_read_rid};
      REG_FAULT_PAGE_LO[7:0]: misc_read = fault_read_page[31:0];
      REG_FAULT_PAGE_HI[7:0]: misc_read = {12'd0, fault_read_page[PAGE_W-1:32]};
      REG_IRQ_ENABLE[7:0]: misc_read = {30'd0, irq_enable};
      REG_IRQ_STATUS[7:0]: misc_read = {30'd0, irq_status};
      default: misc_mapped = 1'b0;
    endcase
  end

  always_comb begin
    read_data = '0;
    read_mapped = 1'b0;
    case (read_region)
      REGION_MISC: begin
        read_data = misc_read;
        read_mapped = misc_mapped;
      end
      REGION_SLOT: begin
        if (read_word != 2'd3) begin
          read_data = slot_read[read_index][read_word];
          read_mapped = 1'b1;
        end
      end
      REGION_WIN: begin
        read_data = win_read[read_index][read_word];
        read_mapped = 1'b1;
      end
      REGION_CNT: begin
        if (read_index[3:2] == 2'b00) begin
          if (ar_addr[2]) begin
            read_data = snapshot_hi[ar_addr[5:3]];
          end else begin
            read_data = cnt_value[ar_addr[5:3]*CNT_W +: 32];
          end
          read_mapped = 1'b1;
        end
      end
      default: read_mapped = 1'b0;
    endcase
    if (!read_mapped) begin
      read_data = '0;
    end
  end

  // counter snapshots
  for (genvar k = 0; k < NCNT; k++) begin : g_snapshot
    logic snapshot_clk;
    logic [CNT_W-33:0] high_q;

    p2p_clock_gate u_gate (
      .clk  (clk),
      .en   (ar_full && read_region == REGION_CNT && ar_addr[7:2] == 6'(2 * k)),
      .te   (scan_en),
      .gclk (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
      high_q <= cnt_value[k*CNT_W+32 +: CNT_W-32];
    end

    assign snapshot_hi[k] = high_q;
  end

  // read data
  p2p_clock_gate u_read_gate (
    .clk  (clk),
    .en   (ar_full),
    .te   (scan_en),
    .gclk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    axi_rdata <= read_data;
    axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
  end

endmodule
