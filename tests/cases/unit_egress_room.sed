s/^  assign x_room = !xb_valid || ready_last;$/  assign x_room = xb_valid || ready_last;/
