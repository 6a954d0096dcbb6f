`timescale 1ps/1ps

module ingress_tb;

  logic pcie_clk = 1'b0;
  logic core_clk;
  logic pcie_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  int pcie_half = 500;

  always #(pcie_half) pcie_clk = ~pcie_clk;
  core_clock u_core_clock (.clk(core_clk));

  logic pcie_rst_hs;
  logic pcie_rst;
  logic core_rst_hs;
  logic core_rst;

  p2p_reset_sync u_pcie_reset (
    .clk       (pcie_clk),
    .test_mode (1'b0),
    .rst_n_in  (pcie_rst_n),
    .rst_hs    (pcie_rst_hs),
    .rst       (pcie_rst)
  );

  p2p_reset_sync u_core_reset (
    .clk       (core_clk),
    .test_mode (1'b0),
    .rst_n_in  (core_rst_n),
    .rst_hs    (core_rst_hs),
    .rst       (core_rst)
  );

  logic         rp_valid = 1'b0;
  logic         rp_sop = 1'b0;
  logic         rp_eop = 1'b0;
  logic [127:0] rp_hdr = '0;
  logic [511:0] rp_data = '0;
  logic         rp_ready;
  logic         fifo_pop;
  logic         fifo_valid;
  logic         fifo_sop;
  logic         fifo_eop;
  logic [127:0] fifo_hdr;
  logic [511:0] fifo_data;
  logic         fifo_flush;

  p2p_ingress dut (
    .pcie_clk    (pcie_clk),
    .pcie_rst_hs (pcie_rst_hs),
    .pcie_rst    (pcie_rst),
    .core_clk    (core_clk),
    .core_rst_hs (core_rst_hs),
    .core_rst    (core_rst),
    .scan_en     (1'b0),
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

  // expected beats, {sop, eop, hdr, data}
  logic [641:0] expected [$];
  int errors = 0;
  int sent = 0;
  int received = 0;
  int pcie_cycles = 0;
  int accepted_in_window = 0;
  bit measuring = 1'b0;
  bit model_discard = 1'b1;
  int pop_percent = 100;
  bit send_enable = 1'b0;
  bit ready_low_in_reset = 1'b1;
  int beat_in_packet = 0;
  int packet_beats = 3;
  int serial = 0;
  int flush_edges = 0;
  bit flush_last = 1'b0;
  int core_reset_age = 0;
  int flush_before = 0;

  function automatic logic [511:0] make_data(input int value);
    logic [511:0] data;
    for (int i = 0; i < 16; i++) begin
      data[32*i +: 32] = value * 32'h9E3779B1 + i;
    end
    return data;
  endfunction

  // source
  always @(posedge pcie_clk) begin
    pcie_cycles <= pcie_cycles + 1;
    if (rp_valid && rp_ready) begin
      sent <= sent + 1;
      if (measuring) begin
        accepted_in_window <= accepted_in_window + 1;
      end
      if (rp_sop) begin
        model_discard = 1'b0;
      end
      if (!model_discard) begin
        expected.push_back({rp_sop, rp_eop, rp_hdr, rp_data});
      end
    end
    // the core reset reaches the pcie side through a synchronizer
    core_reset_age <= core_rst ? core_reset_age + 1 : 0;
    if ((pcie_rst || core_reset_age > 4) && rp_ready) begin
      ready_low_in_reset = 1'b0;
    end
    if (!rp_valid || rp_ready) begin
      if (send_enable) begin
        serial = serial + 1;
        rp_valid <= 1'b1;
        rp_sop <= beat_in_packet == 0;
        rp_eop <= beat_in_packet == packet_beats - 1;
        rp_hdr <= {32'h0, 32'(serial), 64'hABCD_0000_0000_0000 | 64'(beat_in_packet)};
        rp_data <= make_data(serial);
        beat_in_packet = beat_in_packet == packet_beats - 1 ? 0 : beat_in_packet + 1;
      end else begin
        rp_valid <= 1'b0;
      end
    end
  end

  // sink
  always @(posedge core_clk) begin
    fifo_pop <= ($urandom % 100) < pop_percent;
    flush_last <= fifo_flush;
    if (fifo_flush && !flush_last) begin
      flush_edges <= flush_edges + 1;
    end
    if (fifo_valid && fifo_pop) begin
      received <= received + 1;
      if (expected.size() == 0) begin
        $display("ERROR: beat popped with nothing expected, hdr %h", fifo_hdr);
        errors++;
      end else if (expected[0] != {fifo_sop, fifo_eop, fifo_hdr, fifo_data}) begin
        $display("ERROR: beat mismatch, got hdr %h sop %b, expected hdr %h sop %b", fifo_hdr, fifo_sop,
                 expected[0][639:512], expected[0][641]);
        errors++;
        void'(expected.pop_front());
      end else begin
        void'(expected.pop_front());
      end
    end
  end

  task automatic wait_pcie(input int cycles);
    repeat (cycles) @(posedge pcie_clk);
  endtask

  task automatic drain;
    send_enable = 1'b0;
    wait_pcie(60);
    if (expected.size() != 0) begin
      $display("ERROR: %0d beats not delivered", expected.size());
      errors++;
    end
  endtask

  // reset the whole ingress while the source is idle and forget what was in flight
  task automatic apply_reset(input bit pcie_side, input bit core_side);
    send_enable = 1'b0;
    wait_pcie(2);
    if (pcie_side) begin
      pcie_rst_n = 1'b0;
    end
    if (core_side) begin
      core_rst_n = 1'b0;
    end
    wait_pcie(20);
    expected.delete();
    model_discard = 1'b1;
    pcie_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_pcie(12);
  endtask

  initial begin
    fifo_pop = 1'b0;
    wait_pcie(20);
    pcie_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_pcie(12);

    // full rate, starting inside a packet
    beat_in_packet = 1;
    send_enable = 1'b1;
    wait_pcie(100);
    measuring = 1'b1;
    wait_pcie(1000);
    measuring = 1'b0;
    $display("line rate: %0d beats in 1000 pcie cycles", accepted_in_window);
    if (accepted_in_window < 990) begin
      $display("ERROR: line rate below 99 percent");
      errors++;
    end
    drain();

    // core side backpressure
    pop_percent = 30;
    packet_beats = 5;
    send_enable = 1'b1;
    wait_pcie(1500);
    drain();
    pop_percent = 100;

    // pcie reset in the middle of a stream
    send_enable = 1'b1;
    wait_pcie(37);
    flush_before = flush_edges;
    apply_reset(1'b1, 1'b0);
    if (flush_edges != flush_before + 1) begin
      $display("ERROR: fifo_flush rose %0d times for one pcie reset", flush_edges - flush_before);
      errors++;
    end
    beat_in_packet = 2;
    send_enable = 1'b1;
    wait_pcie(300);
    drain();

    // core reset in the middle of a stream
    pop_percent = 60;
    send_enable = 1'b1;
    wait_pcie(41);
    apply_reset(1'b0, 1'b1);
    beat_in_packet = 3;
    send_enable = 1'b1;
    wait_pcie(300);
    drain();

    // pcie clock faster than the core clock
    pop_percent = 100;
    pcie_half = 400;
    send_enable = 1'b1;
    wait_pcie(1500);
    drain();

    if (!ready_low_in_reset) begin
      $display("ERROR: rp_ready high during a reset");
      errors++;
    end
    $display("sent %0d received %0d", sent, received);
    if (errors == 0) begin
      $display("PASS ingress_tb");
    end else begin
      $display("FAIL ingress_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
