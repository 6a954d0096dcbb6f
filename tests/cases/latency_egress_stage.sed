s/^  assign head_valid = (count != 2'd0);$/  logic head_late;\
  always_ff @(posedge clk) head_late <= (count != 2'd0);\
  assign head_valid = head_late \&\& (count != 2'd0);/
