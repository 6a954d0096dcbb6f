s/          if (inv_sweep_done) begin/          if (1'b1) begin/
