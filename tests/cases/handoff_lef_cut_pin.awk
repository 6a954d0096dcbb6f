# Leaves out the first signal pin of the abstract.
$1 == "PIN" && !cut && $2 != "VDD" && $2 != "VSS" { skipping = $2; cut = 1; next }
skipping != "" { if ($1 == "END" && $2 == skipping) { skipping = "" }; next }
{ print }
