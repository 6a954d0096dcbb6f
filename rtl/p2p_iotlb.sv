module p2p_iotlb
  import p2p_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  lookup_valid,
  input  logic                  replay_valid,
  input  logic [SLOT_W-1:0]     slot,
  input  logic [PAGE_W-1:0]     iova_page,
  input  logic [PAGE_W-1:0]     replay_pa_page,
  input  logic [1:0]            replay_perm,

  input  logic                  fill_valid,
  input  logic [SLOT_W-1:0]     fill_slot,
  input  logic [PAGE_W-1:0]     fill_page,
  input  logic [PAGE_W-1:0]     fill_pa_page,
  input  logic [1:0]            fill_perm,

  input  logic                  inv_start,
  input  logic [1:0]            inv_kind,
  input  logic [SLOT_W-1:0]     inv_slot,
  input  logic [PAGE_W-1:0]     inv_page,

  output logic                  hit,
  output logic [PAGE_W-1:0]     pa_page,
  output logic [1:0]            perm,
  output logic                  busy,
  output logic                  inv_sweep_done
);

  localparam int TAG_W = PAGE_W - SET_W;

  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_CLEAR,
    SWEEP_READ,
    SWEEP_WRITE
  } sweep_state_t;

  sweep_state_t        state;
  sweep_state_t        state_next;
  logic [SET_W-1:0]    sweep_set;
  logic [SET_W-1:0]    sweep_set_next;
  logic                sweep_reports;
  logic                sweep_reports_next;
  logic                sweep_done_next;
  logic                fill_write;
  logic [1:0]          fill_way;

  logic                command_gclk;
  logic [SLOT_W-1:0]   command_slot;
  logic [TAG_W-1:0]    command_tag;
  logic                command_by_page;

  logic [SET_W-1:0]    lookup_set;
  logic [SET_W-1:0]    fill_set;
  logic [SET_W-1:0]    inv_set;
  logic [SET_W-1:0]    macro_addr;
  logic                macro_we;
  logic [63:0]         tag_wdata;
  logic [63:0]         data_wdata;
  logic [NWAY-1:0]     tag_ce;
  logic [NWAY-1:0]     data_ce;
  logic [63:0]         tag_rdata [NWAY];
  logic [63:0]         data_rdata [NWAY];
  logic [NWAY-1:0]     sweep_match;

  logic                s3_lookup;
  logic                s3_replay;
  // one copy of the compare key for each way, kept apart so that each sits beside its macro
  (* keep *) logic [SLOT_W+TAG_W-1:0] s3_key [NWAY];
  logic [PAGE_W-1:0]   s3_replay_pa_page;
  logic [1:0]          s3_replay_perm;
  logic [NWAY-1:0]     way_hit;
  logic                hit_next;
  logic [PAGE_W-1:0]   pa_page_next;
  logic [1:0]          perm_next;

  // set index
  assign lookup_set = iova_page[SET_W-1:0] ^ {slot, 4'b0000};
  assign fill_set = fill_page[SET_W-1:0] ^ {fill_slot, 4'b0000};
  assign inv_set = inv_page[SET_W-1:0] ^ {inv_slot, 4'b0000};

  // invalidation command row
  p2p_clock_gate u_command_gate (
    .clk  (clk),
    .en   (inv_start),
    .te   (scan_en),
    .gclk (command_gclk)
  );

  always_ff @(posedge command_gclk) begin
    command_slot <= inv_slot;
    command_tag <= inv_page[PAGE_W-1:SET_W];
    command_by_page <= (inv_kind == INV_PAGE);
  end

  // sweep sequencer
  always_comb begin
    state_next = state;
    sweep_set_next = sweep_set;
    sweep_reports_next = sweep_reports;
    sweep_done_next = 1'b0;
    case (state)
      SWEEP_IDLE: begin
        if (inv_start) begin
          sweep_reports_next = 1'b1;
          case (inv_kind)
            INV_ALL: begin
              state_next = SWEEP_CLEAR;
              sweep_set_next = '0;
            end
            INV_SLOT: begin
              state_next = SWEEP_READ;
              sweep_set_next = '0;
            end
            INV_PAGE: begin
              state_next = SWEEP_READ;
              sweep_set_next = inv_set;
            end
            default: begin
              sweep_done_next = 1'b1;
            end
          endcase
        end
      end
      SWEEP_CLEAR: begin
        sweep_set_next = sweep_set + SET_W'(1);
        if (sweep_set == '1) begin
          state_next = SWEEP_IDLE;
          sweep_done_next = sweep_reports;
        end
      end
      SWEEP_READ: begin
        state_next = SWEEP_WRITE;
      end
      SWEEP_WRITE: begin
        if (command_by_page || (sweep_set == '1)) begin
          state_next = SWEEP_IDLE;
          sweep_done_next = 1'b1;
        end else begin
          state_next = SWEEP_READ;
          sweep_set_next = sweep_set + SET_W'(1);
        end
      end
      default: begin
        state_next = SWEEP_IDLE;
      end
    endcase
  end

  // the start-up sweep runs straight out of reset and reports nothing
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SWEEP_CLEAR;
      sweep_set <= '0;
      sweep_reports <= 1'b0;
      busy <= 1'b1;
      inv_sweep_done <= 1'b0;
    end else begin
      state <= state_next;
      sweep_set <= sweep_set_next;
      sweep_reports <= sweep_reports_next;
      busy <= (state_next != SWEEP_IDLE);
      inv_sweep_done <= sweep_done_next;
    end
  end

  // a fill that meets a running sweep is dropped, because the sweep may already have passed its set
  assign fill_write = fill_valid && (state == SWEEP_IDLE);

  // replacement
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_way <= 2'd0;
    end else if (fill_write) begin
      fill_way <= fill_way + 2'd1;
    end
  end

  // ways to clear in a read-modify sweep
  always_comb begin
    for (int way = 0; way < NWAY; way++) begin
      sweep_match[way] = tag_rdata[way][TAG_VALID]
                         && (tag_rdata[way][TAG_SLOT_HI:TAG_SLOT_LO] == command_slot)
                         && (!command_by_page || (tag_rdata[way][TAG_PAGE_HI:TAG_PAGE_LO] == command_tag));
    end
  end

  // macro port: sweep, then fill, then lookup
  always_comb begin
    macro_addr = lookup_set;
    macro_we = 1'b0;
    tag_ce = '0;
    data_ce = '0;
    if (state == SWEEP_CLEAR) begin
      macro_addr = sweep_set;
      macro_we = 1'b1;
      tag_ce = '1;
    end else if (state == SWEEP_READ) begin
      macro_addr = sweep_set;
      tag_ce = '1;
    end else if (state == SWEEP_WRITE) begin
      macro_addr = sweep_set;
      macro_we = 1'b1;
      tag_ce = sweep_match;
    end else if (fill_write) begin
      macro_addr = fill_set;
      macro_we = 1'b1;
      tag_ce[fill_way] = 1'b1;
      data_ce[fill_way] = 1'b1;
    end else if (lookup_valid) begin
      tag_ce = '1;
      data_ce = '1;
    end
  end

  assign tag_wdata = fill_write ? {1'b1, fill_slot, fill_page[PAGE_W-1:SET_W], 15'd0} : 64'd0;
  assign data_wdata = {10'd0, fill_perm, fill_pa_page};

  // tag and data macros
  for (genvar way = 0; way < NWAY; way++) begin : g_way
    p2p_sram_iotlb u_tag (
      .clk   (clk),
      .ce    (tag_ce[way]),
      .we    (macro_we),
      .addr  (macro_addr),
      .wdata (tag_wdata),
      .rdata (tag_rdata[way])
    );

    p2p_sram_iotlb u_data (
      .clk   (clk),
      .ce    (data_ce[way]),
      .we    (macro_we),
      .addr  (macro_addr),
      .wdata (data_wdata),
      .rdata (data_rdata[way])
    );
  end

  // s3 lookup operands
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_lookup <= 1'b0;
      s3_replay <= 1'b0;
    end else begin
      s3_lookup <= lookup_valid && (state == SWEEP_IDLE) && !fill_valid;
      s3_replay <= replay_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < NWAY; way++) begin
      s3_key[way] <= {slot, iova_page[PAGE_W-1:SET_W]};
    end
    s3_replay_pa_page <= replay_pa_page;
    s3_replay_perm <= replay_perm;
  end

  // tag compare and way select
  always_comb begin
    for (int way = 0; way < NWAY; way++) begin
      way_hit[way] = s3_lookup
                     && tag_rdata[way][TAG_VALID]
                     && (tag_rdata[way][TAG_SLOT_HI:TAG_PAGE_LO] == s3_key[way]);
    end
  end

  // a replay brings its own translation in place of a fifth way
  always_comb begin
    hit_next = s3_replay || (way_hit != '0);
    pa_page_next = {PAGE_W{s3_replay}} & s3_replay_pa_page;
    perm_next = {2{s3_replay}} & s3_replay_perm;
    for (int way = 0; way < NWAY; way++) begin
      pa_page_next = pa_page_next | ({PAGE_W{way_hit[way]}} & data_rdata[way][PAGE_W-1:0]);
      perm_next = perm_next | ({2{way_hit[way]}} & data_rdata[way][TLB_PERM_WRITE:TLB_PERM_READ]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hit <= 1'b0;
    end else begin
      hit <= hit_next;
    end
  end

  always_ff @(posedge clk) begin
    pa_page <= pa_page_next;
    perm <= perm_next;
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(lookup_valid && fill_valid));
      assert (!(lookup_valid && busy));
      assert (!(inv_start && busy));
      assert ((way_hit & (way_hit - NWAY'(1))) == '0);
    end
  end

endmodule
