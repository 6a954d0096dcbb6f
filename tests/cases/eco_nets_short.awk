# Leaves the first patch net out of the list, so that its new wiring counts as a change outside the patch.
NR == 1 { next }
{ print }
