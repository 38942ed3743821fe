# ----------------------------------------------------------------------
# scan_flops_swapped.v.awk
# Scan inputs of the first two chained flops exchanged
# ----------------------------------------------------------------------

# First pass: the two connections
NR == FNR {
    if (found < 2 && !/\.SI\(spare_/ && match($0, /\.SI\([^)]*\)/)) {
        pin[++found] = substr($0, RSTART, RLENGTH)
    }
    next
}

# Second pass: each takes the other's
found == 2 && swapped < 2 && /\.SI\(/ && !/\.SI\(spare_/ {
    swapped++
    sub(/\.SI\([^)]*\)/, pin[3 - swapped])
}

{ print }
