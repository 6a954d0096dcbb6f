module p2p_inv
  import p2p_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_hs,
  input  logic              scan_en,

  input  logic              inv_req,
  input  logic [1:0]        inv_kind,
  input  logic [SLOT_W-1:0] inv_slot,
  input  logic [PAGE_W-1:0] inv_page,
  output logic              inv_done,
  output logic              inv_busy,

  input  logic              iotlb_busy,
  input  logic              inv_sweep_done,
  input  logic              revert_busy,
  input  logic              sb_marked,

  output logic              core_ready,
  output logic              hold,
  output logic              answer_hold,
  output logic              compare,
  output logic              compare_next,
  output logic              mark,
  output logic              sweep_start,
  output logic [1:0]        cmd_kind,
  output logic [SLOT_W-1:0] cmd_slot,
  output logic [PAGE_W-1:0] cmd_page,
  output logic              ev_inv_done
);

  // replays enter s2 a cycle after their pick, so the drain covers s2 to s5 plus one
  localparam logic [2:0] DRAIN_CYCLES = 3'd5;

  typedef enum logic [2:0] {
    INV_IDLE,
    INV_DRAIN,
    INV_MARK,
    INV_REVERT,
    INV_SWEEP_START,
    INV_SWEEP,
    INV_SETTLE,
    INV_DONE
  } inv_state_t;

  inv_state_t state;
  logic [2:0] drain_count;
  logic       start;
  logic       cmd_gclk;

  assign start = (state == INV_IDLE) && inv_req && !inv_done && core_ready;

  // command copy
  p2p_clock_gate u_cmd_gate (
    .clk  (clk),
    .en   (start),
    .te   (scan_en),
    .gclk (cmd_gclk)
  );

  always_ff @(posedge cmd_gclk) begin
    cmd_kind <= inv_kind;
    cmd_slot <= inv_slot;
    cmd_page <= inv_page;
  end

  // start-up sweep
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
    end else if (!iotlb_busy) begin
      core_ready <= 1'b1;
    end
  end

  // sequence, the compare strobe is registered and falls on the last drain cycle
  assign compare_next = !rst && (state == INV_DRAIN) && (drain_count == 3'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= INV_IDLE;
      drain_count <= '0;
      compare <= 1'b0;
    end else begin
      compare <= compare_next;
      case (state)
        INV_IDLE: begin
          if (start) begin
            state <= (inv_kind == INV_NONE) ? INV_DONE : INV_DRAIN;
            drain_count <= DRAIN_CYCLES;
          end
        end
        INV_DRAIN: begin
          drain_count <= drain_count - 3'd1;
          if (drain_count == 3'd1) begin
            state <= INV_MARK;
          end
        end
        INV_MARK: begin
          state <= INV_REVERT;
        end
        INV_REVERT: begin
          if (!revert_busy) begin
            state <= INV_SWEEP_START;
          end
        end
        INV_SWEEP_START: begin
          state <= INV_SWEEP;
        end
        INV_SWEEP: begin
          if (inv_sweep_done) begin
            state <= INV_SETTLE;
          end
        end
        INV_SETTLE: begin
          if (!sb_marked) begin
            state <= INV_DONE;
          end
        end
        INV_DONE: begin
          if (!inv_req) begin
            state <= INV_IDLE;
          end
        end
        default: begin
          state <= INV_IDLE;
        end
      endcase
    end
  end

  assign hold = (state == INV_DRAIN)
                || (state == INV_MARK)
                || (state == INV_REVERT)
                || (state == INV_SWEEP_START)
                || (state == INV_SWEEP);
  assign answer_hold = hold;
  assign mark = (state == INV_MARK);
  assign sweep_start = (state == INV_SWEEP_START);

  // handshake to the cfg side
  assign inv_busy = (state != INV_IDLE) || inv_done;

  always_ff @(posedge clk) begin
    if (rst_hs) begin
      inv_done <= 1'b0;
    end else begin
      inv_done <= (state == INV_DONE) && inv_req;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_inv_done <= 1'b0;
    end else begin
      ev_inv_done <= (start && (inv_kind == INV_NONE)) || ((state == INV_SETTLE) && !sb_marked);
    end
  end

endmodule
