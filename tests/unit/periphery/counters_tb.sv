`timescale 1ps/1ps

module counters_tb;

  logic clk;
  logic rst = 1'b1;

  core_clock u_core_clock (.clk(clk));

  logic [7:0]   events = '0;
  logic         fault_in_valid = 1'b0;
  logic [2:0]   fault_in_kind = '0;
  logic [3:0]   fault_in_slot = '0;
  logic [15:0]  fault_in_rid = '0;
  logic [51:0]  fault_in_page = '0;
  logic         fault_clear = 1'b0;
  logic [511:0] cnt_value;
  logic         fault_valid;
  logic [2:0]   fault_kind;
  logic [3:0]   fault_slot;
  logic [15:0]  fault_rid;
  logic [51:0]  fault_page;

  p2p_counters dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .ev_ingress_tlp (events[0]),
    .ev_hit         (events[1]),
    .ev_miss        (events[2]),
    .ev_walk        (events[3]),
    .ev_replay      (events[4]),
    .ev_fault       (events[5]),
    .ev_egress_tlp  (events[6]),
    .ev_inv_done    (events[7]),
    .fault_in_valid (fault_in_valid),
    .fault_in_kind  (fault_in_kind),
    .fault_in_slot  (fault_in_slot),
    .fault_in_rid   (fault_in_rid),
    .fault_in_page  (fault_in_page),
    .fault_clear    (fault_clear),
    .cnt_value      (cnt_value),
    .fault_valid    (fault_valid),
    .fault_kind     (fault_kind),
    .fault_slot     (fault_slot),
    .fault_rid      (fault_rid),
    .fault_page     (fault_page)
  );

  longint expected [8];
  int errors = 0;

  task automatic check_counts(input string where);
    repeat (3) @(posedge clk);
    for (int k = 0; k < 8; k++) begin
      if (cnt_value[64*k +: 64] != 64'(expected[k])) begin
        $display("ERROR: %s counter %0d is %0d, expected %0d", where, k, cnt_value[64*k +: 64], expected[k]);
        errors++;
      end
    end
  endtask

  task automatic report_fault(input int tag);
    @(negedge clk);
    fault_in_valid = 1'b1;
    fault_in_kind = 3'(tag);
    fault_in_slot = 4'(tag + 1);
    fault_in_rid = 16'(tag * 257);
    fault_in_page = 52'(tag) << 30 | 52'(tag);
    @(negedge clk);
    fault_in_valid = 1'b0;
    fault_in_kind = '0;
    fault_in_slot = '0;
    fault_in_rid = '0;
    fault_in_page = '0;
  endtask

  task automatic check_log(input bit valid, input int tag, input string where);
    repeat (3) @(posedge clk);
    if (fault_valid !== valid) begin
      $display("ERROR: %s fault_valid %b, expected %b", where, fault_valid, valid);
      errors++;
    end else if (valid && (fault_kind != 3'(tag) || fault_slot != 4'(tag + 1) || fault_rid != 16'(tag * 257)
                           || fault_page != (52'(tag) << 30 | 52'(tag)))) begin
      $display("ERROR: %s log holds kind %0d slot %0d rid %h page %h, expected tag %0d", where, fault_kind,
               fault_slot, fault_rid, fault_page, tag);
      errors++;
    end
  endtask

  // flags as the increments from reset would leave them
  logic [63:0] value;
  logic        low_full;
  logic        middle_full;
  logic        high_full;

  task preset_upper(input logic [63:0] preset);
    value = preset;
    low_full = (preset[15:0] == 16'hFFFF);
    middle_full = (preset[31:16] == 16'hFFFF);
    high_full = (preset[47:32] == 16'hFFFF);
    force dut.g_counter[2].count_q = value;
    force dut.g_counter[3].count_q = value;
    force dut.g_counter[5].count_q = value;
    force dut.g_counter[2].low_full_q = low_full;
    force dut.g_counter[3].low_full_q = low_full;
    force dut.g_counter[5].low_full_q = low_full;
    force dut.g_counter[2].middle_full_q = middle_full;
    force dut.g_counter[3].middle_full_q = middle_full;
    force dut.g_counter[5].middle_full_q = middle_full;
    force dut.g_counter[2].high_full_q = high_full;
    force dut.g_counter[3].high_full_q = high_full;
    force dut.g_counter[5].high_full_q = high_full;
    @(negedge clk);
    release dut.g_counter[2].count_q;
    release dut.g_counter[3].count_q;
    release dut.g_counter[5].count_q;
    release dut.g_counter[2].low_full_q;
    release dut.g_counter[3].low_full_q;
    release dut.g_counter[5].low_full_q;
    release dut.g_counter[2].middle_full_q;
    release dut.g_counter[3].middle_full_q;
    release dut.g_counter[5].middle_full_q;
    release dut.g_counter[2].high_full_q;
    release dut.g_counter[3].high_full_q;
    release dut.g_counter[5].high_full_q;
    expected[2] = value;
    expected[3] = value;
    expected[5] = value;
  endtask

  // each flag says that the part it describes is all ones, in every cycle
  task automatic check_flags(input string where);
    logic [2:0] flags [8];
    logic [63:0] count [8];
    flags[2] = {dut.g_counter[2].high_full_q, dut.g_counter[2].middle_full_q, dut.g_counter[2].low_full_q};
    flags[3] = {dut.g_counter[3].high_full_q, dut.g_counter[3].middle_full_q, dut.g_counter[3].low_full_q};
    flags[5] = {dut.g_counter[5].high_full_q, dut.g_counter[5].middle_full_q, dut.g_counter[5].low_full_q};
    foreach (flags[k]) begin
      if (k == 2 || k == 3 || k == 5) begin
        count[k] = cnt_value[64*k +: 64];
        if (flags[k] != {count[k][47:32] == 16'hFFFF, count[k][31:16] == 16'hFFFF, count[k][15:0] == 16'hFFFF}) begin
          $display("ERROR: %s counter %0d at %h has flags %b", where, k, count[k], flags[k]);
          errors++;
        end
      end
    end
  endtask

  task automatic count_upper(input int events_count, input string where);
    repeat (events_count) begin
      @(negedge clk);
      check_flags(where);
      events = 8'h2C;
      expected[2]++;
      expected[3]++;
      expected[5]++;
    end
    @(negedge clk);
    events = '0;
    repeat (3) begin
      @(negedge clk);
      check_flags(where);
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    check_counts("after reset");
    check_log(1'b0, 0, "after reset");

    // random events
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(negedge clk);
      events = 8'($urandom);
      for (int k = 0; k < 8; k++) begin
        if (events[k]) begin
          expected[k]++;
        end
      end
    end
    @(negedge clk);
    events = '0;
    check_counts("after random events");

    // carry into the upper word
    force dut.g_counter[3].count_q = 64'h0000_0000_FFFF_FFFE;
    force dut.g_counter[3].low_full_q = 1'b0;
    force dut.g_counter[3].middle_full_q = 1'b1;
    force dut.g_counter[3].high_full_q = 1'b0;
    @(negedge clk);
    release dut.g_counter[3].count_q;
    release dut.g_counter[3].low_full_q;
    release dut.g_counter[3].middle_full_q;
    release dut.g_counter[3].high_full_q;
    expected[3] = 64'h0000_0000_FFFF_FFFE;
    repeat (3) begin
      @(negedge clk);
      events = 8'h08;
      expected[3]++;
    end
    @(negedge clk);
    events = '0;
    check_counts("across bit 32");

    // carry into the top word
    // The upper-half compares of counters 2, 3 and 5 are passed from a state that increments alone reach,
    // first past bit 32 with bits 47:32 at FFFE, then past bit 48.
    preset_upper(64'h0000_FFFE_FFFF_FFFD);
    count_upper(6, "across bit 32 below the top word");
    check_counts("across bit 32 below the top word");
    preset_upper(64'h0000_FFFF_FFFF_FFFD);
    count_upper(6, "across bit 48");
    check_counts("across bit 48");

    // first fault kept, later ones ignored
    report_fault(3);
    check_log(1'b1, 3, "first fault");
    report_fault(5);
    check_log(1'b1, 3, "second fault");

    // clear lasts two core cycles, a fault in the second one is kept
    @(negedge clk);
    fault_clear = 1'b1;
    @(negedge clk);
    fault_in_valid = 1'b1;
    fault_in_kind = 3'd6;
    fault_in_slot = 4'd7;
    fault_in_rid = 16'(6 * 257);
    fault_in_page = 52'(6) << 30 | 52'(6);
    @(negedge clk);
    fault_clear = 1'b0;
    fault_in_valid = 1'b0;
    check_log(1'b1, 6, "fault during clear");

    @(negedge clk);
    fault_clear = 1'b1;
    repeat (2) @(negedge clk);
    fault_clear = 1'b0;
    check_log(1'b0, 0, "after clear");
    report_fault(2);
    check_log(1'b1, 2, "after clear, new fault");

    // a fault in the first clear cycle is not logged, so the log reads empty
    @(negedge clk);
    fault_in_valid = 1'b1;
    fault_in_kind = 3'd4;
    fault_in_slot = 4'd5;
    fault_in_rid = 16'(4 * 257);
    fault_in_page = 52'(4) << 30 | 52'(4);
    @(negedge clk);
    fault_in_valid = 1'b0;
    fault_clear = 1'b1;
    repeat (2) @(negedge clk);
    fault_clear = 1'b0;
    check_log(1'b0, 0, "fault in the first clear cycle");
    report_fault(3);
    check_log(1'b1, 3, "after a fault in the first clear cycle");

    // reset clears everything
    @(negedge clk);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    for (int k = 0; k < 8; k++) begin
      expected[k] = 0;
    end
    check_counts("after second reset");
    check_log(1'b0, 0, "after second reset");

    if (errors == 0) begin
      $display("PASS counters_tb");
    end else begin
      $display("FAIL counters_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
