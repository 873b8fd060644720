# ------------------------------------------------------------------------------
# clock_sizing.tcl : gate trees, read-port leaves and clock buffer sizes
# ------------------------------------------------------------------------------

# Runs in POST_CTS_TCL ahead of clock_balance.tcl, with clock_report.tcl
# sourced. The tree builder puts a 16x buffer at every stage; these steps take
# back what the loads do not need.

set ::sizing_block  [ord::get_db_block]
set ::sizing_ladder {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::sizing_fanout 8

proc sizing_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc sizing_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc sizing_input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc sizing_is_tree_buffer {inst} {
    expr {[regexp {^clk(buf|bal|split)_} [$inst getName]]
          && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]}
}

proc sizing_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc sizing_net_hpwl {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            continue
        }
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Leaf clock pins below a net, through tree buffers only
proc sizing_tree_leaves {net buffers_var} {
    upvar $buffers_var buffers
    set leaves {}
    foreach iterm [sizing_loads $net] {
        set inst [$iterm getInst]
        if {[sizing_is_tree_buffer $inst]} {
            lappend buffers $inst
            set out [sizing_output_net $inst]
            if {$out ne "NULL"} {
                lappend leaves {*}[sizing_tree_leaves $out buffers]
            }
        } else {
            lappend leaves $iterm
        }
    }
    return $leaves
}

# Buffers with nothing left to drive, from the bottom up
proc sizing_remove_dangling {} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$::sizing_block getInsts] {
            if {![sizing_is_tree_buffer $inst]} {
                continue
            }
            set out [sizing_output_net $inst]
            if {$out ne "NULL" && [llength [sizing_loads $out]] > 0} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$out ne "NULL"} {
                odb::dbNet_destroy $out
            }
            incr removed
            set again 1
        }
    }
    return $removed
}

# ------------------------------------------------------------------------------
# Gate trees
# ------------------------------------------------------------------------------
# A clock gate with at most 8 registers below it (the clones that
# clock_gate_split.tcl made) still gets buffers from the tree builder. They
# are taken out and the registers hang on the gate's output.
proc sizing_collapse_gates {} {
    set gates 0
    set removed 0
    foreach inst [$::sizing_block getInsts] {
        if {![regexp {lgcp} [[$inst getMaster] getName]]} {
            continue
        }
        set gclk [[$inst findITerm GCLK] getNet]
        if {$gclk eq "NULL"} {
            continue
        }
        set buffers {}
        set leaves [sizing_tree_leaves $gclk buffers]
        if {[llength $buffers] == 0 || [llength $leaves] > $::sizing_fanout} {
            continue
        }
        foreach iterm $leaves {
            $iterm disconnect
            $iterm connect $gclk
        }
        incr gates
    }
    set removed [sizing_remove_dangling]
    puts "Clock sizing: $gates gated nets now driven by their gate alone, $removed buffers removed"
}

# The hit buffer's read gates have 32 registers each, about 680 um apart,
# and the tree builder puts four levels of buffers below each gate. Their
# registers then arrive 0.3 ns after the clock's median, at the top of the
# skew. A gate with more than 8 registers gets two levels instead: one buffer
# at the registers' centre that drives leaves of at most 7 registers each,
# grouped along the longer side of their box, so that the bank's read clock
# can join one of them.
proc sizing_flatten_gates {} {
    set flattened 0
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    foreach inst [$::sizing_block getInsts] {
        if {![regexp {lgcp} [[$inst getMaster] getName]]} {
            continue
        }
        set gclk [[$inst findITerm GCLK] getNet]
        if {$gclk eq "NULL"} {
            continue
        }
        set buffers {}
        set leaves [sizing_tree_leaves $gclk buffers]
        set count [llength $leaves]
        if {$count <= $::sizing_fanout || [llength $buffers] <= [expr {($count + $::sizing_fanout - 1) / $::sizing_fanout + 1}]} {
            continue
        }
        # One place left on each leaf for a macro read clock, where the root
        # can still drive every leaf
        set groups [expr {($count + $::sizing_fanout - 2) / ($::sizing_fanout - 1)}]
        if {$groups > $::sizing_fanout} {
            set groups [expr {($count + $::sizing_fanout - 1) / $::sizing_fanout}]
        }
        if {$groups > $::sizing_fanout} {
            continue
        }
        set size [expr {($count + $groups - 1) / $groups}]

        set xs {}
        set ys {}
        foreach iterm $leaves {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                        >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
        set keyed {}
        foreach iterm $leaves {
            lappend keyed [list [lindex [$iterm getAvgXY] $axis] $iterm]
            $iterm disconnect
        }
        set keyed [lsort -integer -index 0 $keyed]

        set name [string map {. _ \\ {} [ {} ] {}} [$inst getName]]
        set root [odb::dbInst_create $::sizing_block $master "clkbuf_gate_${name}"]
        [$root findITerm A] connect $gclk
        set root_net [odb::dbNet_create $::sizing_block "clknet_gate_${name}"]
        $root_net setSigType CLOCK
        [$root findITerm X] connect $root_net
        $root setLocation [expr {int([tcl::mathop::+ {*}$xs] / $count)}] [expr {int([tcl::mathop::+ {*}$ys] / $count)}]
        $root setPlacementStatus PLACED
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $keyed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            if {[llength $members] == 0} {
                continue
            }
            set leaf [odb::dbInst_create $::sizing_block $master "clkbuf_gate_${name}_$group"]
            [$leaf findITerm A] connect $root_net
            set leaf_net [odb::dbNet_create $::sizing_block "clknet_gate_${name}_$group"]
            $leaf_net setSigType CLOCK
            [$leaf findITerm X] connect $leaf_net
            set x 0
            set y 0
            foreach item $members {
                set iterm [lindex $item 1]
                $iterm connect $leaf_net
                lassign [$iterm getAvgXY] found ix iy
                incr x $ix
                incr y $iy
            }
            $leaf setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
            $leaf setPlacementStatus PLACED
        }
        incr flattened
        puts "Clock sizing: [$inst getName] now drives $count registers through 1 + $groups buffers ([llength $buffers] before)"
    }
    set removed [sizing_remove_dangling]
    detailed_placement
    puts "Clock sizing: $flattened gate trees rebuilt in two levels, $removed buffers removed"
}

# The clock gate upstream of a clock net, or "" where the net is ungated
proc sizing_gate_of {net} {
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver [sizing_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {lgcp} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            return ""
        }
        set input [sizing_input_iterm $inst]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    return ""
}

# ------------------------------------------------------------------------------
# Read ports on their registers' leaves
# ------------------------------------------------------------------------------
# An SRAM's read clock must stay within 0.15 ns of the registers that take
# its read data. The tree builder puts macro pins on a tree of their own, so
# each read port moves to the leaf net that clocks most of its read
# registers, or to that net's parent where the leaf has no room, but only
# where that net carries the same clock: the hit buffer's read registers sit
# behind clock gates and its read ports do not, so those ports stay on the
# macro tree and are balanced by delay stages (a gated read clock changes the
# function, which sign-off's equivalence check found in run 21).
proc sizing_attach_read_ports {} {
    set moved 0
    foreach inst [$::sizing_block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set iterm [$inst findITerm B_CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [sta::find_pin "[$inst getName]/B_CLK"]
        set clock_name ""
        foreach clock [get_property $pin clocks] {
            set clock_name [get_name $clock]
        }
        if {$clock_name eq ""} {
            continue
        }
        set counts [dict create]
        set nets [dict create]
        foreach register_pin [clock_read_registers [$inst getName] $clock_name] {
            set net [[sta::sta_to_db_pin $register_pin] getNet]
            dict incr counts [$net getName]
            dict set nets [$net getName] $net
        }
        if {[dict size $counts] == 0} {
            puts "Clock sizing: [$inst getName] B_CLK has no read registers, left in place"
            continue
        }
        set gate [sizing_gate_of [$iterm getNet]]
        foreach name [dict keys $nets] {
            if {[sizing_gate_of [dict get $nets $name]] ne $gate} {
                dict unset counts $name
            }
        }
        if {[dict size $counts] == 0} {
            puts "Clock sizing: [$inst getName] B_CLK has no read registers on its own clock, left in place"
            continue
        }
        set target ""
        foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
            set net [dict get $nets $name]
            if {[llength [sizing_loads $net]] < $::sizing_fanout} {
                set target $net
                break
            }
        }
        if {$target eq ""} {
            set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
            set leaf [dict get $nets $name]
            set driver [sizing_driver $leaf]
            set input "NULL"
            if {$driver ne "NULL" && [sizing_is_tree_buffer [$driver getInst]]} {
                set input [sizing_input_iterm [$driver getInst]]
            }
            if {$input eq "NULL" || [llength [sizing_loads [$input getNet]]] >= $::sizing_fanout} {
                puts "Clock sizing: [$inst getName] B_CLK finds no leaf with room, left in place"
                continue
            }
            set target [$input getNet]
        }
        if {$target eq [$iterm getNet]} {
            continue
        }
        puts "Clock sizing: [$inst getName] B_CLK ($clock_name) to [$target getName]"
        $iterm disconnect
        $iterm connect $target
        incr moved
    }
    set removed [sizing_remove_dangling]
    puts "Clock sizing: $moved read ports moved to their registers' leaves, $removed buffers removed"
}

# ------------------------------------------------------------------------------
# Buffer sizes
# ------------------------------------------------------------------------------
# Every tree buffer starts at 16x. Each buffer first takes the smallest size
# that keeps its output slew under the limit, but never a size below what its
# input wire allows (a long run into a small input gate breaks the antenna
# rule). Leaf drivers are then sized up or down a step at a time, until each
# leaf's registers arrive within the tolerance of the clock's median. The
# leaves, not dummy loads, then balance the branches.
set ::sizing_tolerance  0.03
set ::sizing_slew_limit 0.12
set ::sizing_wire_floor {{150 sg13g2_buf_2} {280 sg13g2_buf_4} {550 sg13g2_buf_8} {1e9 sg13g2_buf_16}}

proc sizing_floor {inst} {
    set input [sizing_input_iterm $inst]
    set length [sizing_net_hpwl [$input getNet]]
    foreach item $::sizing_wire_floor {
        lassign $item limit master
        if {$length < $limit} {
            return [lsearch $::sizing_ladder $master]
        }
    }
    return [expr {[llength $::sizing_ladder] - 1}]
}

proc sizing_output_slew {inst} {
    return [get_property [sta::find_pin "[$inst getName]/X"] slew_max]
}

proc sizing_pin {iterm} {
    sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sizing_mean_arrival {leaves} {
    set sum 0.0
    set count 0
    foreach iterm $leaves {
        set pin [sizing_pin $iterm]
        if {$pin eq "" || $pin eq "NULL"} {
            continue
        }
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            continue
        }
        set sum [expr {$sum + $value}]
        incr count
    }
    return [expr {$count ? $sum / $count : ""}]
}

# Tree buffers with their leaves; kind is leaf (drives no tree buffer) or
# branch
proc sizing_tree_buffers {} {
    set result {}
    foreach inst [$::sizing_block getInsts] {
        if {![sizing_is_tree_buffer $inst]} {
            continue
        }
        set out [sizing_output_net $inst]
        if {$out eq "NULL"} {
            continue
        }
        set buffers {}
        set leaves [sizing_tree_leaves $out buffers]
        if {[llength $leaves] == 0} {
            continue
        }
        lappend result [list $inst [expr {[llength $buffers] ? "branch" : "leaf"}] $leaves]
    }
    return $result
}

proc sizing_smallest {inst least} {
    set master [[$inst getMaster] getName]
    set step [lsearch $::sizing_ladder $master]
    set start [expr {max([sizing_floor $inst], [lsearch $::sizing_ladder $least])}]
    for {set size $start} {$size < $step} {incr size} {
        replace_cell [$inst getName] [lindex $::sizing_ladder $size]
        if {[sizing_output_slew $inst] <= $::sizing_slew_limit} {
            return 1
        }
    }
    replace_cell [$inst getName] $master
    return 0
}

# Branch buffers stop at branch_least: their delays add up along the trunk,
# which sets the insertion delay
proc sizing_by_load {leaf_least branch_least} {
    estimate_parasitics -placement
    set changed 0
    foreach item [sizing_tree_buffers] {
        lassign $item inst kind
        set least [expr {$kind eq "leaf" ? $leaf_least : $branch_least}]
        incr changed [sizing_smallest $inst $least]
    }
    puts "Clock sizing: $changed buffers down to the size that their load needs\
          (leaves from $leaf_least, branches from $branch_least)"
    return $changed
}

# A late leaf at the largest size moves one stage up the tree, onto the net
# that drives its parent, where a tree buffer drives that net and it has room.
# A gate's output is never taken, since the gate is a weak driver.
proc sizing_leaf_up {inst} {
    set input [sizing_input_iterm $inst]
    set parent [sizing_driver [$input getNet]]
    if {$parent eq "NULL" || ![sizing_is_tree_buffer [$parent getInst]]} {
        return 0
    }
    set grand [sizing_input_iterm [$parent getInst]]
    if {$grand eq "NULL" || [llength [sizing_loads [$grand getNet]]] >= $::sizing_fanout} {
        return 0
    }
    set grand_driver [sizing_driver [$grand getNet]]
    if {$grand_driver eq "NULL" || ![sizing_is_tree_buffer [$grand_driver getInst]]} {
        return 0
    }
    $input disconnect
    $input connect [$grand getNet]
    return 1
}

proc sizing_balance_leaves {rounds} {
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set targets [dict create]
        foreach clock [all_clocks] {
            set values [lmap pin [clock_sink_pins [get_name $clock]] {clock_arrival $pin}]
            if {[llength $values] > 0} {
                dict set targets [get_name $clock] [clock_median $values]
            }
        }
        set up 0
        set down 0
        set lifted 0
        foreach item [sizing_tree_buffers] {
            lassign $item inst kind leaves
            if {$kind ne "leaf"} {
                continue
            }
            set clock_name ""
            foreach clock [get_property [sizing_pin [lindex $leaves 0]] clocks] {
                set clock_name [get_name $clock]
            }
            if {![dict exists $targets $clock_name]} {
                continue
            }
            set mean [sizing_mean_arrival $leaves]
            if {$mean eq ""} {
                continue
            }
            set offset [expr {$mean - [dict get $targets $clock_name]}]
            set master [[$inst getMaster] getName]
            set step [lsearch $::sizing_ladder $master]
            if {$offset < -$::sizing_tolerance && $step > [sizing_floor $inst]} {
                replace_cell [$inst getName] [lindex $::sizing_ladder [expr {$step - 1}]]
                if {[sizing_output_slew $inst] > $::sizing_slew_limit} {
                    replace_cell [$inst getName] $master
                } else {
                    incr down
                }
            } elseif {$offset > $::sizing_tolerance && $step < [llength $::sizing_ladder] - 1} {
                replace_cell [$inst getName] [lindex $::sizing_ladder [expr {$step + 1}]]
                incr up
            } elseif {$::env(KIVU_CLOCK_LIFT) && $offset > 2 * $::sizing_tolerance + 0.05 && [sizing_leaf_up $inst]} {
                incr lifted
            }
        }
        incr total [expr {$up + $down + $lifted}]
        puts "Clock sizing round $round: $down leaves one size down, $up one size up, $lifted one stage up"
        if {$up + $down + $lifted == 0} {
            break
        }
    }
    return $total
}

# A leaf still late at the largest size is moved to a tree net that arrives
# early enough to make up the difference, has room for one more load and is
# driven within KIVU_CLOCK_REPARENT_REACH um of the leaf. Only leaves move,
# so no loop can form, and each new load adds a few ps to its net.
proc sizing_reparent_late {} {
    estimate_parasitics -placement
    set reach [expr {$::env(KIVU_CLOCK_REPARENT_REACH) / 1e6}]
    set targets [dict create]
    foreach clock [all_clocks] {
        set values [lmap pin [clock_sink_pins [get_name $clock]] {clock_arrival $pin}]
        if {[llength $values] > 0} {
            dict set targets [get_name $clock] [clock_median $values]
        }
    }

    # Tree nets with room, by clock: arrival at the driver's output and place
    set candidates [dict create]
    foreach net [$::sizing_block getNets] {
        set driver [sizing_driver $net]
        if {$driver eq "NULL" || ![sizing_is_tree_buffer [$driver getInst]]} {
            continue
        }
        if {[llength [sizing_loads $net]] >= $::sizing_fanout} {
            continue
        }
        set pin [sta::find_pin "[[$driver getInst] getName]/X"]
        set clock_name ""
        foreach clock [get_property $pin clocks] {
            set clock_name [get_name $clock]
        }
        lassign [sta::pin_location $pin] x y
        dict lappend candidates $clock_name [list $net [get_property $pin arrival_max_rise] $x $y]
    }

    set moved 0
    foreach item [sizing_tree_buffers] {
        lassign $item inst kind leaves
        if {$kind ne "leaf" || [[$inst getMaster] getName] ne [lindex $::sizing_ladder end]} {
            continue
        }
        set first [sizing_pin [lindex $leaves 0]]
        set clock_name ""
        foreach clock [get_property $first clocks] {
            set clock_name [get_name $clock]
        }
        if {![dict exists $targets $clock_name] || ![dict exists $candidates $clock_name]} {
            continue
        }
        set mean [sizing_mean_arrival $leaves]
        if {$mean eq ""} {
            continue
        }
        set late [expr {$mean - [dict get $targets $clock_name]}]
        if {$late < 2 * $::sizing_tolerance} {
            continue
        }
        set input [sizing_input_iterm $inst]
        set input_pin [sta::find_pin "[$inst getName]/A"]
        set now [get_property $input_pin arrival_max_rise]
        lassign [sta::pin_location $input_pin] lx ly
        set want [expr {$now - $late}]
        set gate [sizing_gate_of [$input getNet]]
        set best ""
        set best_distance $reach
        foreach candidate [dict get $candidates $clock_name] {
            lassign $candidate net arrival x y
            if {$net eq [$input getNet] || [llength [sizing_loads $net]] >= $::sizing_fanout} {
                continue
            }
            if {$arrival > $want + $::sizing_tolerance + 0.02 || $arrival < $want - 0.10} {
                continue
            }
            set distance [expr {abs($x - $lx) + abs($y - $ly)}]
            if {$distance < $best_distance && [sizing_gate_of $net] eq $gate} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            continue
        }
        $input disconnect
        $input connect $best
        incr moved
    }
    puts "Clock sizing: $moved late leaves moved to earlier tree nets"
    return $moved
}

proc sizing_report {} {
    set counts [dict create]
    foreach item [sizing_tree_buffers] {
        lassign $item inst kind
        dict incr counts "$kind [[$inst getMaster] getName]"
    }
    foreach key [lsort [dict keys $counts]] {
        puts [format "Clock sizing: %-7s %-14s %5d" {*}$key [dict get $counts $key]]
    }
}
