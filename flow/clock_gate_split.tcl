# ------------------------------------------------------------------------------
# clock_gate_split.tcl : clone compact clock gates so that each drives its
#                        registers directly (PRE_CTS_TCL)
# ------------------------------------------------------------------------------

# Each derandomizer entry has one clock gate for its 18 registers. The kit's
# fanout limit of 8 then makes the tree builder put a small tree of its own
# under every gate (five 16x buffers and two dummy loads each in run 19, 1,008
# cells under 144 gates). A gate whose registers sit close together is cloned
# instead: the clones share the original's enable and test enable, and each
# takes at most KIVU_GATE_SPLIT_FANOUT registers, split along the longer side
# of their box. The tree builder still hangs buffers below each clone, and
# clock_sizing.tcl takes them out after the tree is built. The function is
# unchanged: every clone computes the same gated clock.
#
# Gates with more than KIVU_GATE_SPLIT_MAX registers (the hit buffer's four
# read gates, 32 registers each, whose enables close the search loop and
# would carry four clones each), or whose registers spread wider than
# KIVU_GATE_SPLIT_SPAN (half perimeter, um), keep a tree from the tree
# builder.

proc gate_split_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc gate_split_run {} {
    set block     [ord::get_db_block]
    set dbu       [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set fanout    [expr {[info exists ::env(KIVU_GATE_SPLIT_FANOUT)] ? $::env(KIVU_GATE_SPLIT_FANOUT) : 8}]
    set span      [expr {[info exists ::env(KIVU_GATE_SPLIT_SPAN)] ? $::env(KIVU_GATE_SPLIT_SPAN) : 300}]
    set most      [expr {[info exists ::env(KIVU_GATE_SPLIT_MAX)] ? $::env(KIVU_GATE_SPLIT_MAX) : 24}]
    set split 0
    set clones 0
    set kept {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {lgcp} [$master getName]]} {
            continue
        }
        set gclk_iterm [$inst findITerm GCLK]
        set net [$gclk_iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set count [llength $loads]
        if {$count <= $fanout} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm $loads {
            lassign [gate_split_xy $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
        set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        if {$count > $most || $width + $height > $span} {
            lappend kept [format "%s (%d registers, %.0f um)" [$inst getName] $count [expr {$width + $height}]]
            continue
        }
        # Equal groups along the longer side
        set groups [expr {($count + $fanout - 1) / $fanout}]
        set axis [expr {$width >= $height ? 0 : 1}]
        set keyed {}
        foreach iterm $loads {
            lappend keyed [list [lindex [gate_split_xy $iterm] $axis] $iterm]
        }
        set keyed [lsort -integer -index 0 $keyed]
        set size [expr {($count + $groups - 1) / $groups}]
        for {set g 1} {$g < $groups} {incr g} {
            set members [lrange $keyed [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
            if {[llength $members] == 0} {
                continue
            }
            set name "[$inst getName]_split$g"
            set clone [odb::dbInst_create $block $master $name]
            set clone_net [odb::dbNet_create $block "[$net getName]_split$g"]
            $clone_net setSigType CLOCK
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    [$clone findITerm [$mterm getName]] connect [$iterm getNet]
                }
            }
            [$clone findITerm GCLK] connect $clone_net
            set sx 0
            set sy 0
            foreach item $members {
                set load [lindex $item 1]
                $load disconnect
                $load connect $clone_net
                lassign [gate_split_xy $load] x y
                incr sx $x
                incr sy $y
            }
            set n [llength $members]
            $clone setLocation [expr {$sx / $n}] [expr {$sy / $n}]
            $clone setPlacementStatus PLACED
            incr clones
        }
        incr split
    }
    puts [format "clock_gate_split: %d gates split into %d clones, at most %d registers each" \
              $split $clones $fanout]
    foreach line $kept {
        puts "clock_gate_split: kept for the tree builder: $line"
    }
}

gate_split_run
global_connect
detailed_placement
