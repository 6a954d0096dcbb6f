s/  assign capture = report_valid & ~fault_valid;/  assign capture = report_valid \& (~fault_valid | clear_pulse);/
