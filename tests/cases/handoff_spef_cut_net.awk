# Leaves out the parasitics of the first net that drives a cell input.
/^\*D_NET / { inside = 1; held = ""; loaded = 0 }
inside {
    held = held $0 "\n"
    if ($1 == "*I" && $3 == "I") { loaded = 1 }
    if ($1 == "*END") {
        inside = 0
        if (loaded && !cut) { cut = 1; print "left out net " name > "/dev/stderr" }
        else { printf "%s", held }
    }
    if ($1 == "*D_NET") { name = $2 }
    next
}
{ print }
