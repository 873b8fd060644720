# Swaps the registers at positions 100 and 101 of chain 1 in a scan chain
# file, so that the listed order no longer matches the netlist.
$1 == "1" && $2 == "100" { first = NR; a = $4 }
$1 == "1" && $2 == "101" { second = NR; b = $4 }
{ line[NR] = $0 }
END {
    if (!first || !second) { print "swap.awk: no positions 100 and 101 in chain 1" > "/dev/stderr"; exit 1 }
    for (i = 1; i <= NR; i++) {
        out = line[i]
        if (i == first)  { sub(/[^ ]+$/, b, out) }
        if (i == second) { sub(/[^ ]+$/, a, out) }
        print out
    }
}
