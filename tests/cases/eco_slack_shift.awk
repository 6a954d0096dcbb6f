# Moves the setup slack of the first timed end by 0.2 ps.
BEGIN { FS = OFS = "\t" }
table && !done && $2 != "none" { $2 = sprintf("%.4f", $2 + 0.2); done = 1 }
$1 == "endpoint" { table = 1 }
{ print }
