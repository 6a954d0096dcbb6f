# Puts the case analysis of shift back on the ports, where it reaches the clock gates' test enables.
/^set_case_analysis [01] \[get_pins / { if (!done) { print "set_case_analysis 1 [get_ports {test_mode scan_en}]"; done = 1 }; next }
{ print }
