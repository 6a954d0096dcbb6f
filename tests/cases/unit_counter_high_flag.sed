s/high_full_q <= carry\[2\] ? (count_q\[47:32\] == 16'hFFFE)/high_full_q <= carry[2] ? (count_q[47:32] == 16'hFFFF)/
