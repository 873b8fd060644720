# ------------------------------------------------------------------------------
# scan_reorder.tcl : scan chains reordered by clock arrival once the tree is built
# ------------------------------------------------------------------------------

# scan_stitch.tcl orders each chain by placement before the tree exists. A
# scan data path (Q straight to the next SCD) is short, and the constraints'
# derates (0.95 early, 1.05 late) count against it on every tree stage below
# the deepest one that its two registers share. Neighbours by placement often
# hang on branches that part near the root: on run 18's tree, 941 of the 5,670
# links had over 0.1 ns of hold skew past their shared tree, and its hold
# repairs put 1,535 of their 2,143 buffers on scan data inputs.
#
# Here each chain keeps its flops, its clock domains and its lock-up latches,
# and each domain's stretch of it is walked again in the tree's order, depth
# first: at each tree node the nearest of its registers and subtrees comes
# next, and a subtree is finished before the walk leaves it. Neighbours then
# share the tree down to the deepest node possible (on run 18's tree, 71
# links over 0.1 ns and none over 0.3, for 171 mm of scan wire against 100).
# A synchronizer pair stays one unit, first stage ahead, as in the stitch;
# the unit ahead of a lock-up latch stays last, since the latch sits beside
# it. Repair buffers left without a load on the old links are removed.
#
# Sourced in POST_CTS_TCL after the clock balance and ahead of every hold
# repair. The order is written to scan_chains_cts.rpt.

proc scan_reorder_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan_reorder_is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]]
}

proc scan_reorder_is_flop {inst} {
    set master [$inst getMaster]
    expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm CLK] ne "NULL"}
}

proc scan_reorder_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The core-side pin of the pad that a top port reaches
proc scan_reorder_pad_iterm {block port} {
    set port_net [[$block findBTerm $port] getNet]
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isPad]} {
            continue
        }
        foreach pad_iterm [$inst getITerms] {
            set mterm [$pad_iterm getMTerm]
            if {[$mterm getIoType] in {INPUT OUTPUT} && [$mterm getSigType] eq "SIGNAL" \
                    && [$pad_iterm getNet] ne $port_net && [$pad_iterm getNet] ne "NULL"} {
                return $pad_iterm
            }
        }
    }
    utl::error FLW 731 "Scan reorder: port $port reaches no pad"
}

# The scan link that a net carries: the one scan data input, lock-up latch
# input or chain-end pin behind the net and any buffers on it
proc scan_reorder_next {net end_pins} {
    set found {}
    set frontier [list $net]
    while {[llength $frontier] > 0} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin  [[$iterm getMTerm] getName]
                if {[dict exists $end_pins [$iterm getId]]} {
                    lappend found $iterm
                } elseif {$pin eq "SCD" && [scan_reorder_is_flop $inst]} {
                    lappend found $iterm
                } elseif {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
                    lappend found $iterm
                } elseif {[scan_reorder_is_buffer $inst]} {
                    set out [$inst findITerm X]
                    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    if {[llength $found] != 1} {
        utl::error FLW 732 "Scan reorder: net [$net getName] carries [llength $found] scan links"
    }
    return [lindex $found 0]
}

# Chains as lists of elements {flop NAME} or {lockup NAME}, with their
# input nets and end pins
proc scan_reorder_trace {block chain_count} {
    set end_pins [dict create]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set out_iterm [scan_reorder_pad_iterm $block "ro_data\[$chain\]"]
        set net [$out_iterm getNet]
        while {1} {
            set driver [scan_reorder_driver $net]
            if {$driver eq "NULL"} {
                utl::error FLW 733 "Scan reorder: ro_data\[$chain\] has no driver"
            }
            set inst [$driver getInst]
            if {![scan_reorder_is_buffer $inst]} {
                break
            }
            set net [[$inst findITerm A] getNet]
        }
        set end [$inst findITerm A1]
        if {$end eq "NULL" || ![string match *mux* [[$inst getMaster] getName]]} {
            utl::error FLW 734 "Scan reorder: ro_data\[$chain\] is not driven by a multiplexer"
        }
        dict set end_pins [$end getId] $chain
        set chain_end($chain) $end
    }

    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set in_net   [[scan_reorder_pad_iterm $block "scan_in\[$chain\]"] getNet]
        set net      $in_net
        set elements {}
        while {1} {
            set link [scan_reorder_next $net $end_pins]
            if {[dict exists $end_pins [$link getId]]} {
                if {[dict get $end_pins [$link getId]] != $chain} {
                    utl::error FLW 735 "Scan reorder: chain $chain ends at chain [dict get $end_pins [$link getId]]'s output"
                }
                break
            }
            set inst [$link getInst]
            if {[$link getMTerm] ne "NULL" && [[$link getMTerm] getName] eq "SCD"} {
                lappend elements [list flop [$inst getName]]
                set net [[$inst findITerm Q] getNet]
            } else {
                lappend elements [list lockup [$inst getName]]
                set net [[$inst findITerm Q] getNet]
            }
            if {[llength $elements] > 100000} {
                utl::error FLW 736 "Scan reorder: chain $chain does not end"
            }
        }
        lappend chains [list $chain $in_net $chain_end($chain) $elements]
    }
    return $chains
}

proc scan_reorder_arrival {block name} {
    return [get_property [get_pins "[[$block findInst $name] getName]/CLK"] arrival_max_rise]
}

# Units of one domain's stretch: a synchronizer first stage and its second
# stage form one unit. Each unit: {arrival x_in y_in x_out y_out members
# path_in path_out}, where a path lists the clock tree's driver pins from the
# root down to the unit's first or last register.
proc scan_reorder_units {block names} {
    set units {}
    set count [llength $names]
    for {set index 0} {$index < $count} {incr index} {
        set name    [lindex $names $index]
        set members [list $name]
        if {[regexp {^(.*)\.u_stage0$} $name -> prefix] && $index + 1 < $count
                && [lindex $names [expr {$index + 1}]] eq "$prefix.u_stage1"} {
            lappend members "$prefix.u_stage1"
            incr index
        } elseif {[regexp {\.u_stage0$} $name]} {
            utl::error FLW 737 "Scan reorder: synchronizer stage $name is not followed by its second stage"
        }
        set first [$block findInst [lindex $members 0]]
        set last  [$block findInst [lindex $members end]]
        lappend units [list [scan_reorder_arrival $block [lindex $members 0]] \
                           {*}[scan_reorder_center $first] {*}[scan_reorder_center $last] $members \
                           [scan_reorder_clock_path $first] [scan_reorder_clock_path $last]]
    }
    return $units
}

# Clock tree driver pins from the root to a register's clock pin: buffers and
# inverters by their input, clock gates by CLK, clock multiplexers by their
# functional input A0, up to a port or a pad
proc scan_reorder_clock_path {inst} {
    global scan_reorder_path_cache
    set net [[$inst findITerm CLK] getNet]
    set start [$net getName]
    if {[info exists scan_reorder_path_cache($start)]} {
        return $scan_reorder_path_cache($start)
    }
    set path {}
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            break
        }
        set driver [scan_reorder_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        if {[[$cell getMaster] isPad]} {
            break
        }
        set path [linsert $path 0 "[$cell getName]/[[$driver getMTerm] getName]"]
        set next NULL
        foreach pin {CLK A0 A} {
            set iterm [$cell findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set next $iterm
                break
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set net [$next getNet]
    }
    set scan_reorder_path_cache($start) $path
    return $path
}

# Depth-first walk of the clock tree over the units: at each tree node, the
# nearest of its registers and subtrees comes next, and a subtree is finished
# before the walk leaves it. Neighbours in the chain then share the tree down
# to the deepest node possible. Returns the units in order and the end point.
proc scan_reorder_tree_walk {units depth x y} {
    set direct {}
    set groups [dict create]
    foreach unit $units {
        set path [lindex $unit 6]
        if {[llength $path] <= $depth} {
            lappend direct $unit
        } else {
            dict lappend groups [lindex $path $depth] $unit
        }
    }
    # Items: {x y kind payload}
    set items {}
    foreach unit $direct {
        lappend items [list [lindex $unit 1] [lindex $unit 2] unit $unit]
    }
    dict for {node members} $groups {
        set sx 0.0
        set sy 0.0
        foreach unit $members {
            set sx [expr {$sx + [lindex $unit 1]}]
            set sy [expr {$sy + [lindex $unit 2]}]
        }
        set count [llength $members]
        lappend items [list [expr {$sx / $count}] [expr {$sy / $count}] group $members]
    }
    set order {}
    while {[llength $items] > 0} {
        set best 0
        set best_distance Inf
        set index 0
        foreach item $items {
            if {[lindex $item 2] eq "unit"} {
                set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
            } else {
                # A subtree is as near as its nearest register
                set distance Inf
                foreach unit [lindex $item 3] {
                    set distance [expr {min($distance, abs([lindex $unit 1] - $x) + abs([lindex $unit 2] - $y))}]
                }
            }
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        lassign [lindex $items $best] - - kind payload
        set items [lreplace $items $best $best]
        if {$kind eq "unit"} {
            lappend order $payload
            set x [lindex $payload 3]
            set y [lindex $payload 4]
        } else {
            lassign [scan_reorder_tree_walk $payload [expr {$depth + 1}] $x $y] sub x y
            lappend order {*}$sub
        }
    }
    list $order $x $y
}

# Hold skew of a scan link past the deepest tree node that its registers
# share, at the slow corner: the capturing register's late arrival past that
# node, less the launching register's arrival past it at the early derate.
# The flow loads two corners, and a pin's early arrival is then the fast
# corner's, so the early part is scaled from the late one by the derates of
# the constraints (0.95 early, 1.05 late).
proc scan_reorder_link_skew {launch capture} {
    set launch_path  [lindex $launch 7]
    set capture_path [lindex $capture 6]
    set common ""
    foreach a $launch_path b $capture_path {
        if {$a ne $b || $a eq ""} {
            break
        }
        set common $a
    }
    set late  [get_property [get_pins "[lindex $capture 5 0]/CLK"] arrival_max_rise]
    set early [get_property [get_pins "[lindex $launch 5 end]/CLK"] arrival_max_rise]
    if {$common ne ""} {
        set node [get_property [get_pins $common] arrival_max_rise]
        set late  [expr {$late - $node}]
        set early [expr {$early - $node}]
    }
    expr {$late - $early * 0.95 / 1.05}
}

# Link figures of a sequence of units from (x, y): wire in um, the largest
# rise of arrival from one unit to the next, and the links rising more than
# the given steps
proc scan_reorder_links {units x y dbu steps} {
    set wire 0.0
    set worst -Inf
    set rises [lrepeat [llength $steps] 0]
    set previous ""
    foreach unit $units {
        set wire [expr {$wire + (abs([lindex $unit 1] - $x) + abs([lindex $unit 2] - $y)) / double($dbu)}]
        if {$previous ne ""} {
            set rise [scan_reorder_link_skew $previous $unit]
            set worst [expr {max($worst, $rise)}]
            set index 0
            foreach step $steps {
                if {$rise > $step} {
                    lset rises $index [expr {[lindex $rises $index] + 1}]
                }
                incr index
            }
        }
        set previous $unit
        set x [lindex $unit 3]
        set y [lindex $unit 4]
    }
    list $wire $worst $rises
}

# Reconnect one stretch: the first unit takes the stretch's input net, each
# next unit the Q net of the one before, and the stretch's end pin the last
# unit's Q net. A buffer left with no load goes, with its net.
proc scan_reorder_connect {block in_net units end_iterm} {
    set net $in_net
    foreach unit $units {
        set members [lindex $unit 5]
        set scan_in [[$block findInst [lindex $members 0]] findITerm SCD]
        scan_reorder_reconnect $block $scan_in $net
        set net [[[$block findInst [lindex $members end]] findITerm Q] getNet]
    }
    scan_reorder_reconnect $block $end_iterm $net
}

proc scan_reorder_reconnect {block iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    $iterm disconnect
    $iterm connect $net
    while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set driver [scan_reorder_driver $old]
        if {$driver eq "NULL" || ![scan_reorder_is_buffer [$driver getInst]]} {
            break
        }
        set buffer [$driver getInst]
        set upstream [[$buffer findITerm A] getNet]
        puts "Scan reorder: [$buffer getName] drives nothing now and is removed"
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old
        set old $upstream
    }
}

# ------------------------------------------------------------------------------
# Reorder every chain, or with apply 0 only report what it would do
# ------------------------------------------------------------------------------
proc scan_reorder {apply {report_file ""}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set steps {0.1 0.2 0.3}
    set lines {}
    set totals [dict create]
    foreach chain_entry [scan_reorder_trace $block 3] {
        lassign $chain_entry chain in_net end_iterm elements
        lassign [scan_reorder_center [[lindex [$in_net getITerms] 0] getInst]] x y
        foreach iterm [$in_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [scan_reorder_center [$iterm getInst]] x y
            }
        }
        # Stretches between lock-up latches
        set stretches {}
        set names {}
        foreach element $elements {
            lassign $element kind name
            if {$kind eq "flop"} {
                lappend names $name
            } else {
                lappend stretches [list $names $name]
                set names {}
            }
        }
        lappend stretches [list $names ""]

        set stretch_in $in_net
        set new_elements {}
        foreach stretch $stretches {
            lassign $stretch names lockup
            set units [scan_reorder_units $block $names]
            set free $units
            set kept {}
            set end $end_iterm
            if {$lockup ne ""} {
                set free [lrange $units 0 end-1]
                set kept [list [lindex $units end]]
                set end [[$block findInst $lockup] findITerm D]
            }
            set order [lindex [scan_reorder_tree_walk $free 0 $x $y] 0]
            lappend order {*}$kept
            foreach {label sequence} [list before $units after $order] {
                lassign [scan_reorder_links $sequence $x $y $dbu $steps] wire worst rises
                if {![dict exists $totals $label]} {
                    dict set totals $label wire 0.0
                    foreach step $steps {
                        dict set totals $label $step 0
                    }
                }
                dict set totals $label wire [expr {[dict get $totals $label wire] + $wire}]
                set index 0
                foreach step $steps {
                    dict set totals $label $step [expr {[dict get $totals $label $step] + [lindex $rises $index]}]
                    incr index
                }
                lappend lines [format "%-6d %-7s %6d %10.0f %8.3f %7d %7d %7d" $chain $label \
                                   [llength $sequence] $wire $worst {*}$rises]
            }
            if {$apply} {
                scan_reorder_connect $block $stretch_in $order $end
            }
            foreach unit $order {
                foreach member [lindex $unit 5] {
                    lappend new_elements [list flop $member [lindex $unit 0]]
                }
            }
            if {$lockup ne ""} {
                set latch [$block findInst $lockup]
                lappend new_elements [list lockup $lockup ""]
                set stretch_in [[$latch findITerm Q] getNet]
                lassign [scan_reorder_center $latch] x y
            }
        }
        set chain_elements($chain) $new_elements
    }

    puts "Scan reorder: in the clock tree's order; link skews at the slow corner past the shared tree"
    puts [format "%-6s %-7s %6s %10s %8s %7s %7s %7s" Chain Order Units "Wire (um)" "Max skew" ">0.1" ">0.2" ">0.3"]
    foreach line $lines {
        puts $line
    }
    foreach label {before after} {
        puts [format "Scan reorder: %s, %.0f um of scan wire, %d links with hold skew over 0.1 ns, %d over 0.2, %d over 0.3" \
                  $label [dict get $totals $label wire] [dict get $totals $label 0.1] \
                  [dict get $totals $label 0.2] [dict get $totals $label 0.3]]
    }

    if {$report_file ne ""} {
        set out [open $report_file w]
        puts $out "Scan chains of [$block getName] in shift order from the scan input, written by scan_reorder.tcl after the clock tree"
        puts $out ""
        puts $out [format "%-6s %-11s %-11s %6s %8s %10s" Chain "Scan in" "Scan out" Flops Lock-ups "Wire (um)"]
        foreach chain [lsort -integer [array names chain_elements]] {
            set flops 0
            set lockups 0
            foreach element $chain_elements($chain) {
                if {[lindex $element 0] eq "flop"} { incr flops } else { incr lockups }
            }
            puts $out [format "%-6d %-11s %-11s %6d %8d %10s" $chain "scan_in\[$chain\]" "ro_data\[$chain\]" \
                           $flops $lockups -]
        }
        puts $out ""
        puts $out [format "%-6s %-8s %-10s %s" Chain Position "Arrival" Instance]
        foreach chain [lsort -integer [array names chain_elements]] {
            set position 0
            foreach element $chain_elements($chain) {
                lassign $element kind name arrival
                if {$kind eq "flop"} {
                    incr position
                    puts $out [format "%-6d %-8d %-10.3f %s" $chain $position $arrival $name]
                } else {
                    puts $out [format "%-6d %-8s %-10s %s" $chain - lock-up $name]
                }
            }
        }
        close $out
    }
}
