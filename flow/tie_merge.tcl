# ------------------------------------------------------------------------------
# tie_merge.tcl : shared tie cells for the macros' constant inputs
# ------------------------------------------------------------------------------

# The floorplan's tie repair gives every tied input its own tie cell, which is
# 1,208 cells on the six SRAMs (bit masks, port B write data and the BIST
# inputs that the design does not use). The pins sit side by side along each
# macro's lower edge, so neighbouring pins of one value share a tie cell, at
# most KIVU_TIE_FANOUT of them (the kit's fanout limit of 8).

proc tie_merge_run {} {
    set block  [ord::get_db_block]
    set fanout [expr {[info exists ::env(KIVU_TIE_FANOUT)] ? $::env(KIVU_TIE_FANOUT) : 8}]

    # Tie cells that drive one macro pin, by macro and value
    set groups [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_tie(hi|lo)$} $master]} {
            continue
        }
        set out NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set out [$iterm getNet]
            }
        }
        if {$out eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$out getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
            continue
        }
        set load [lindex $loads 0]
        lassign [$load getAvgXY] found x y
        dict lappend groups "[[$load getInst] getName] $master" [list $x $inst $load $out]
    }

    set removed 0
    set kept 0
    dict for {key items} $groups {
        set items [lsort -integer -index 0 $items]
        for {set first 0} {$first < [llength $items]} {incr first $fanout} {
            set chunk [lrange $items $first [expr {$first + $fanout - 1}]]
            lassign [lindex $chunk 0] x keeper keeper_load keeper_net
            set sum_x 0
            set sum_y 0
            foreach item $chunk {
                lassign $item x inst load net
                lassign [$load getAvgXY] found px py
                incr sum_x $px
                incr sum_y $py
                if {$inst eq $keeper} {
                    continue
                }
                $load disconnect
                $load connect $keeper_net
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
            }
            # Beside the pins, since the macro edge is where the rows begin
            set count [llength $chunk]
            $keeper setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $keeper setPlacementStatus PLACED
            incr kept
        }
    }
    puts "tie_merge: $kept tie cells now drive the macros' tied inputs, $removed removed"
}

tie_merge_run
