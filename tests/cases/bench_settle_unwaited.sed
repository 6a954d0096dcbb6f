s/          if (!sb_marked) begin/          if (1'b1) begin/
