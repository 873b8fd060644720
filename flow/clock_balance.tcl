# ------------------------------------------------------------------------------
# clock_balance.tcl : gated branches and macro clock pins onto the tree
# ------------------------------------------------------------------------------

# The tree builder clusters macro clock pins and clock gates into a tree of
# their own and balances it only roughly against the register tree. Gated
# branches then arrive late or early and macro pins early. Late gates move up
# the tree one level at a time, early gates get a buffer ahead of their clock
# pin, and macro pins get a delay chain until they arrive with their read
# registers (or with the clock's median where they have none).

source [file join $::env(KIVU_FLOW_DIR) clock_report.tcl]

set ::balance_block      [ord::get_db_block]
set ::balance_tolerance  0.05
set ::balance_gate_limit $::env(KIVU_GATE_LIMIT)
set ::balance_early      {}
set ::balance_max_fanout 8
set ::balance_count      0

# The search loop (rd_data to hit_count) is the design's worst setup path and
# is launched by the registers behind the hit buffer's read gates, so those
# gates aim 0.15 ns ahead of the clock's median. Paths into rd_data come from
# the macros' read ports, whose clock pins follow the same registers.
set ::balance_gate_offsets [list {u_hit_buffer\.g_read} $::env(KIVU_READ_GATE_OFFSET)]

proc balance_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc balance_is_buffer {inst} {
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc balance_load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Register clock pins below a net, through buffers, inverters and gates
proc balance_leaves {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[balance_is_buffer $inst] || [regexp {lgcp} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend leaves {*}[balance_leaves [$out getNet]]
                }
            }
        } else {
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin ne "" && $pin ne "NULL"} {
                lappend leaves $pin
            }
        }
    }
    return $leaves
}

# Net one buffer further up the tree, with room for one more load
proc balance_parent_net {net} {
    set driver [balance_driver $net]
    if {$driver eq "NULL" || ![balance_is_buffer [$driver getInst]]} {
        return NULL
    }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set parent [$iterm getNet]
            if {[balance_load_count $parent] < $::balance_max_fanout} {
                return $parent
            }
            return [balance_parent_net $parent]
        }
    }
    return NULL
}

proc balance_targets {} {
    foreach clock [all_clocks] {
        set values {}
        foreach pin [clock_sink_pins [get_name $clock]] {
            lappend values [clock_arrival $pin]
        }
        if {[llength $values] > 0} {
            set ::balance_target([get_name $clock]) [clock_median $values]
        }
    }
}

# ------------------------------------------------------------------------------
# Gated branches
# ------------------------------------------------------------------------------
proc balance_gates {} {
    set moved 0
    foreach inst [$::balance_block getInsts] {
        if {![regexp {lgcp} [[$inst getMaster] getName]]} {
            continue
        }
        set clock_iterm [$inst findITerm CLK]
        set gated_iterm [$inst findITerm GCLK]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL" || [$gated_iterm getNet] eq "NULL"} {
            continue
        }
        set values {}
        set clock_name ""
        foreach pin [balance_leaves [$gated_iterm getNet]] {
            lappend values [clock_arrival $pin]
            foreach clock [get_property $pin clocks] {
                set clock_name [get_name $clock]
            }
        }
        if {[llength $values] == 0 || ![info exists ::balance_target($clock_name)]} {
            continue
        }
        set offset 0.0
        foreach {pattern value} $::balance_gate_offsets {
            if {[regexp $pattern [$inst getName]]} {
                set offset $value
            }
        }
        set late [expr {[clock_mean $values] - $::balance_target($clock_name) - $offset}]
        if {$late < -$::balance_gate_limit} {
            lappend ::balance_early [list [$inst getName] CLK]
            continue
        }
        # A gate that has had a delay stage stays below it, so that the
        # rounds cannot move it up and down again
        if {$late < $::balance_gate_limit
            || ($::env(KIVU_GATE_STAY) && [info exists ::balance_delayed([$inst getName])]
                && ![regexp {u_hit_buffer\.g_read} [$inst getName]])} {
            continue
        }
        set parent [balance_parent_net [$clock_iterm getNet]]
        if {$parent eq "NULL"} {
            continue
        }
        $clock_iterm disconnect
        $clock_iterm connect $parent
        incr moved
    }
    return $moved
}

# ------------------------------------------------------------------------------
# Delay stages ahead of early gates
# ------------------------------------------------------------------------------
proc balance_delay_early {} {
    set count 0
    foreach item $::balance_early {
        lassign $item inst_name pin_name
        set ::balance_delayed($inst_name) 1
        set pin [sta::find_pin "$inst_name/$pin_name"]
        lassign [sta::pin_location $pin] x y
        incr ::balance_count
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins [list $pin] \
            -location [list [expr {$x * 1e6}] [expr {$y * 1e6}]] \
            -buffer_name clkbal_$::balance_count -net_name clkbal_net_$::balance_count
        incr count
    }
    set ::balance_early {}
    return $count
}

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------
proc balance_macros {} {
    set changed 0
    dict for {key pins} [clock_macro_groups] {
        lassign $key inst_name clock_name
        set register_values {}
        foreach pin [clock_read_registers $inst_name $clock_name] {
            lappend register_values [clock_arrival $pin]
        }
        # The middle of the registers' range keeps the worst pair smallest
        if {[llength $register_values] > 0} {
            set target [expr {([tcl::mathfunc::min {*}$register_values] \
                             + [tcl::mathfunc::max {*}$register_values]) / 2.0}]
        } else {
            set target $::balance_target($clock_name)
        }

        # Pins of one macro can hang on different leaf nets
        set by_net {}
        foreach pin $pins {
            dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
        }
        dict for {net_name net_pins} $by_net {
            set values {}
            foreach pin $net_pins {
                lappend values [clock_arrival $pin]
            }
            set early [expr {$target - [clock_mean $values]}]
            if {$early < $::balance_tolerance} {
                continue
            }
            if {$early > 0.4} {
                set cell sg13g2_dlygate4sd1_1
            } elseif {$early > 0.12} {
                set cell sg13g2_buf_4
            } else {
                set cell sg13g2_buf_1
            }
            lassign [sta::pin_location [lindex $net_pins 0]] x y
            incr ::balance_count
            insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins $net_pins \
                -location [list [expr {$x * 1e6}] [expr {$y * 1e6}]] \
                -buffer_name clkbal_$::balance_count -net_name clkbal_net_$::balance_count
            incr changed
        }
    }
    return $changed
}

# ------------------------------------------------------------------------------
# Clock fanout
# ------------------------------------------------------------------------------
# The tree builder can leave more than 8 loads on a branch (the SPI root had
# 16), which breaks the kit's fanout limit. Such loads are split from west to
# east into groups of at most 8, each behind a buffer of its own.
proc balance_split_fanout {} {
    set split 0
    foreach net [$::balance_block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set driver [balance_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        # Tree buffers carry the tree builder's clkbuf_ prefix or this file's
        if {![regexp {^clk(buf|bal|split)_} [[$driver getInst] getName]]} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [list [lindex [$iterm getAvgXY] 1] $iterm]
            }
        }
        set count [llength $loads]
        if {$count <= $::balance_max_fanout} {
            continue
        }
        set groups [expr {($count + $::balance_max_fanout - 1) / $::balance_max_fanout}]
        set size   [expr {($count + $groups - 1) / $groups}]
        set loads  [lsort -real -index 0 $loads]
        for {set first 0} {$first < $count} {incr first $size} {
            set pins {}
            set sum_x 0.0
            set sum_y 0.0
            foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
                set iterm [lindex $load 1]
                lassign [$iterm getAvgXY] found x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
            incr ::balance_count
            insert_buffer -buffer_cell sg13g2_buf_8 -net [sta::find_net [$net getName]] -load_pins $pins \
                -location [list [ord::dbu_to_microns [expr {int($sum_x / [llength $pins])}]] \
                               [ord::dbu_to_microns [expr {int($sum_y / [llength $pins])}]]] \
                -buffer_name clksplit_$::balance_count -net_name clksplit_net_$::balance_count
        }
        incr split
    }
    return $split
}

# ------------------------------------------------------------------------------
# Registers on trunk nets
# ------------------------------------------------------------------------------
# The tree builder can hang a register straight on a trunk net that runs to
# leaf buffers hundreds of microns away. Run 10 had one such readout-FIFO
# register at 179 ps of clock slew at the typical corner, against 150 ps, at
# the end of a 913 um branch. Each register clock pin on a net that also
# drives tree buffers, more than 60 um from the net's driver, moves to the
# nearest leaf net of the same tree that has room for one more load. Its
# clock then arrives with the leaves', one or two stages further down.
proc balance_tree_root {net_name} {
    if {[regexp {^clknet_(?:leaf_\d+|\d+_\d+_\d+)_(.+)$} $net_name -> root]} {
        return $root
    }
    return ""
}

proc balance_stray_sinks {} {
    # Leaf nets by tree, with their driver's location
    set leaves {}
    foreach net [$::balance_block getNets] {
        if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root]} {
            continue
        }
        set driver [balance_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        dict lappend leaves $root [list $net $x $y]
    }

    set moved 0
    foreach net [$::balance_block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set root [balance_tree_root [$net getName]]
        if {$root eq "" || ![dict exists $leaves $root]} {
            continue
        }
        set driver [balance_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set trunk 0
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^clk(buf|bal|split)_} [$inst getName]]} {
                set trunk 1
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]
                      && ![regexp {lgcp} [[$inst getMaster] getName]]} {
                lappend sinks $iterm
            }
        }
        if {!$trunk} {
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            if {[ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]] <= 60.0} {
                continue
            }
            set best NULL
            set best_distance 1e12
            foreach leaf [dict get $leaves $root] {
                lassign $leaf leaf_net lx ly
                if {[balance_load_count $leaf_net] >= $::balance_max_fanout} {
                    continue
                }
                set distance [expr {abs($x - $lx) + abs($y - $ly)}]
                if {$distance < $best_distance} {
                    set best $leaf_net
                    set best_distance $distance
                }
            }
            if {$best eq "NULL"} {
                continue
            }
            puts "Clock balance: [[$iterm getInst] getName] from [$net getName] to [$best getName],\
                  [format %.0f [ord::dbu_to_microns $best_distance]] um away"
            $iterm disconnect
            $iterm connect $best
            incr moved
        }
    }
    return $moved
}

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------
# Gate and branch moves edit the database directly, so parasitics are
# estimated again before the resizer inserts delay stages. New stages are
# legalized in every round, since a stage left inside a macro halo would move
# later and change its delay. Gates settle first, because the macro pins
# follow the registers behind them.
proc balance_legalize {} {
    detailed_placement
    estimate_parasitics -placement
}

proc balance_tree {} {
    puts "Clock balance: [balance_split_fanout] clock nets split to 8 loads or fewer"
    balance_legalize

    for {set round 1} {$round <= $::env(KIVU_GATE_ROUNDS)} {incr round} {
        balance_targets
        set ::balance_early {}
        set moved [balance_gates]
        estimate_parasitics -placement
        set delayed [balance_delay_early]
        balance_legalize
        puts "Clock balance round $round: $moved gates moved up, $delayed delayed"
        if {$moved == 0 && $delayed == 0} {
            break
        }
    }

    puts "Clock balance: [balance_stray_sinks] registers on trunk nets moved to leaves"
    estimate_parasitics -placement

    balance_macro_pins
}

proc balance_macro_pins {} {
    for {set round 1} {$round <= 10} {incr round} {
        balance_targets
        set buffered [balance_macros]
        balance_legalize
        puts "Clock balance round $round: $buffered macro delay stages"
        if {$buffered == 0} {
            break
        }
    }
}
