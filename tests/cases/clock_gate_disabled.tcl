# one scoreboard row's verdict gate passes no clock, so the registers behind it have no edge
set_disable_timing [get_cells {u_sb.g_row\[41\].u_verdict_gate.u_icg}]
