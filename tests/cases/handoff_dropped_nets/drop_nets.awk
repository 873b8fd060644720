# ==============================================================================
# drop_nets.awk
# SPEF with its first 100 nets left out
# ==============================================================================

/^\*D_NET / {
    nets++
    dropping = (nets <= 100)
}

!dropping {
    print
}

dropping && /^\*END/ {
    dropping = 0
}
