module p2p_payload
  import p2p_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  output logic              spare_valid,
  output logic [BEAT_W-1:0] spare_slot,
  output logic              fresh_valid,
  output logic [BEAT_W-1:0] fresh_slot,
  input  logic              take_spare,
  input  logic              take_fresh,
  input  logic              free_valid,
  input  logic [BEAT_W-1:0] free_slot,

  input  logic              wr_valid,
  input  logic [BEAT_W-1:0] wr_slot,
  input  logic [BEAT_W-1:0] wr_next,
  input  logic [DATA_W-1:0] wr_data,
  input  logic              cut_valid,
  input  logic [BEAT_W-1:0] cut_slot,

  input  logic [BEAT_W-1:0] look_slot,
  input  logic [BEAT_W-1:0] link_slot,
  output logic              look_written,
  output logic              look_cut,
  output logic [BEAT_W-1:0] look_next,

  input  logic              rd_valid,
  input  logic [BEAT_W-1:0] rd_slot,
  output logic [DATA_W-1:0] rd_data
);

  localparam int N = NBEAT;
  localparam int ROW_W = BEAT_W - 1;
  localparam int NSLICE = DATA_W / 64;

  logic [N-1:0]        free_map;
  logic [N-1:0]        lowest_onehot;
  logic                lowest_valid;
  logic [BEAT_W-1:0]   lowest_slot;
  // kept copies of the valid flags for the refill, so that the ones the header credit reads sit
  // beside the first stage
  (* keep *) logic     fresh_held;
  (* keep *) logic     spare_held;
  logic                keep_fresh;
  logic                keep_spare;
  logic                refill;
  logic [N-1:0]        written;
  logic [N-1:0]        cut;
  logic [BEAT_W-1:0]   next [N];
  logic [N-1:0]        next_gclk;
  logic [N-1:0]        free_row;
  logic [N-1:0]        write_row;
  logic [N-1:0]        cut_row;
  logic                rd_bank;
  logic [DATA_W-1:0]   bank_data [2];

  function automatic logic [N-1:0] first_one(input logic [N-1:0] request_bits);
    logic [N-1:0] below;
    below = request_bits << 1;
    for (int d = 1; d < N; d = d * 2) begin
      below = below | (below << d);
    end
    return request_bits & ~below;
  endfunction

  function automatic logic [BEAT_W-1:0] encode(input logic [N-1:0] onehot);
    logic [BEAT_W-1:0] index;
    logic [N-1:0]      mask;
    for (int b = 0; b < BEAT_W; b++) begin
      for (int i = 0; i < N; i++) begin
        mask[i] = ((i >> b) & 1) == 1;
      end
      index[b] = |(onehot & mask);
    end
    return index;
  endfunction

  // Two free slots are held in registers, fresh and spare, so that a header can take two. The free
  // map refills one of them a cycle, which keeps up with a write because its header takes two slots,
  // its middle beats one each and its last beat none.
  assign lowest_onehot = first_one(free_map);
  assign lowest_valid = (free_map != '0);
  assign lowest_slot = encode(lowest_onehot);
  assign keep_fresh = fresh_held && !take_fresh;
  assign keep_spare = spare_held && !take_spare;
  assign refill = lowest_valid && !(keep_fresh && keep_spare);

  always_comb begin
    for (int i = 0; i < N; i++) begin
      free_row[i] = free_valid && (free_slot == BEAT_W'(i));
      write_row[i] = wr_valid && (wr_slot == BEAT_W'(i));
      cut_row[i] = cut_valid && (cut_slot == BEAT_W'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
      fresh_valid <= 1'b0;
      fresh_held <= 1'b0;
      fresh_slot <= '0;
      spare_valid <= 1'b0;
      spare_held <= 1'b0;
      spare_slot <= '0;
    end else begin
      free_map <= (free_map & ~({N{refill}} & lowest_onehot)) | free_row;
      if (!keep_fresh) begin
        fresh_valid <= lowest_valid;
        fresh_held <= lowest_valid;
        fresh_slot <= lowest_slot;
      end
      if (keep_fresh && !keep_spare) begin
        spare_valid <= lowest_valid;
        spare_held <= lowest_valid;
        spare_slot <= lowest_slot;
      end else if (!keep_spare) begin
        spare_valid <= 1'b0;
        spare_held <= 1'b0;
      end
    end
  end

  // per slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
      cut <= '0;
    end else begin
      written <= (written & ~free_row) | write_row;
      cut <= (cut & ~free_row) | cut_row;
    end
  end

  for (genvar i = 0; i < N; i++) begin : g_link
    p2p_clock_gate u_next_gate (
      .clk  (clk),
      .en   (write_row[i]),
      .te   (scan_en),
      .gclk (next_gclk[i])
    );

    logic [BEAT_W-1:0] next_row;

    always_ff @(posedge next_gclk[i]) begin
      next_row <= wr_next;
    end

    assign next[i] = next_row;
  end

  assign look_written = written[look_slot];
  assign look_cut = cut[look_slot];
  assign look_next = next[link_slot];

  // two banks of eight slices
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar slice = 0; slice < NSLICE; slice++) begin : g_slice
      p2p_sram_payload u_ram (
        .clk   (clk),
        .wen   (wr_valid && (wr_slot[BEAT_W-1] == 1'(bank))),
        .waddr (wr_slot[ROW_W-1:0]),
        .wdata (wr_data[64*slice +: 64]),
        .ren   (rd_valid && (rd_slot[BEAT_W-1] == 1'(bank))),
        .raddr (rd_slot[ROW_W-1:0]),
        .rdata (bank_data[bank][64*slice +: 64])
      );
    end
  end

  // the other bank keeps its last word, so the bank of the last read selects
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_bank <= 1'b0;
    end else if (rd_valid) begin
      rd_bank <= rd_slot[BEAT_W-1];
    end
  end

  assign rd_data = rd_bank ? bank_data[1] : bank_data[0];

endmodule
