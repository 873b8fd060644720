# ------------------------------------------------------------------------------
# clock_tree_levels.tcl : the clock trees by level, cell, fanout and wire
# ------------------------------------------------------------------------------

# Walks each clock from its input pad through every buffer, inverter, clock
# gate and clock multiplexer down to the register and macro clock pins, and
# reports the cells by kind, level (cell stages from the pad), master and
# fanout, the repeaters by the length of the wire that they drive, and the
# dummy loads with the branch that each one sits on. It reads the database
# only (no timing), so it runs at any stage after the tree is built.
#
#   tree_levels_report <file>      writes the report and returns a dict of
#                                  counts (tree, balance, dummy, gates, ...)

proc tree_kind {inst} {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {lgcp} $master]} {
        return gate
    }
    if {[regexp {^sg13g2_mux2} $master]} {
        return mux
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        return other
    }
    if {[regexp {^clkload} $name]} {
        return dummy
    }
    if {[regexp {^(clkbal|macbal)} $name]} {
        return balance
    }
    if {[regexp {^(clkbuf|clknet|cts)} $name]} {
        return tree
    }
    return buffer
}

proc tree_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc tree_net_hpwl {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    return [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
                 + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
}

# Depth-first walk; a multiplexer's select input is data, not clock
proc tree_walk {clock net level parent} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        set kind [tree_kind $inst]
        if {[$inst getMaster] ne "" && [[$inst getMaster] isBlock]} {
            incr ::tree_sinks($clock,macro)
            continue
        }
        switch $kind {
            gate {
                if {$pin ne "CLK"} { continue }
            }
            mux {
                if {$pin eq "S"} { continue }
            }
            other {
                incr ::tree_sinks($clock,register)
                continue
            }
        }
        set name [$inst getName]
        if {[info exists ::tree_seen($name)]} {
            continue
        }
        set ::tree_seen($name) 1
        set out [tree_output_net $inst]
        set fanout 0
        set hpwl 0.0
        if {$out ne "NULL"} {
            foreach load [$out getITerms] {
                if {[$load isInputSignal]} { incr fanout }
            }
            set hpwl [tree_net_hpwl $out]
        }
        if {$kind eq "buffer" && $fanout == 0} {
            set kind dummy
        }
        lappend ::tree_cells [list $clock $kind $level [[$inst getMaster] getName] $fanout $hpwl $name $parent]
        if {$out ne "NULL" && $fanout > 0} {
            tree_walk $clock $out [expr {$level + 1}] $name
        }
    }
}

proc tree_levels_report {file} {
    array unset ::tree_seen
    array unset ::tree_sinks
    set ::tree_cells {}
    set block [ord::get_db_block]
    set roots {}
    # The test clock multiplexers take core_clk and the readout or SPI clock:
    # their branches are counted under the functional clock, walked first.
    foreach clock {ro_clk spi_sck core_clk} {
        set pad [$block findInst u_pad_$clock]
        if {$pad eq "NULL"} {
            error "clock_tree_levels: no pad u_pad_$clock"
        }
        set net [tree_output_net $pad]
        if {$net eq "NULL"} {
            error "clock_tree_levels: pad u_pad_$clock drives no net"
        }
        set ::tree_sinks($clock,register) 0
        set ::tree_sinks($clock,macro) 0
        tree_walk $clock $net 1 u_pad_$clock
    }

    set fh [open $file w]
    puts $fh "# Clock trees by level: written by flow/clock_tree_levels.tcl"
    puts $fh "# level = cell stages from the clock's input pad (1 = the pad's load)"
    puts $fh "# kinds: tree (tree builder), buffer (repair or hand-placed), balance"
    puts $fh "# (clock_balance.tcl), dummy (a load with no fanout), gate, mux"
    set totals [dict create]
    foreach clock {core_clk ro_clk spi_sck} {
        puts $fh ""
        puts $fh [format "clock %s: %d register and gate sinks outside the tree, %d macro clock pins" \
                      $clock $::tree_sinks($clock,register) $::tree_sinks($clock,macro)]
        set rows [dict create]
        foreach cell $::tree_cells {
            lassign $cell c kind level master fanout hpwl
            if {$c ne $clock} { continue }
            dict incr totals $kind
            dict incr rows "$level $kind $master"
            dict lappend fanouts "$level $kind $master" $fanout
        }
        puts $fh [format "  %5s  %-8s %-22s %6s %8s" level kind master cells "fanout"]
        foreach key [lsort -dictionary [dict keys $rows]] {
            lassign $key level kind master
            set list [dict get $fanouts $key]
            set mean [expr {[tcl::mathop::+ {*}$list] / double([llength $list])}]
            puts $fh [format "  %5d  %-8s %-22s %6d %8.1f" $level $kind $master [dict get $rows $key] $mean]
        }
        set fanouts [dict create]
    }

    puts $fh ""
    puts $fh "Cells by kind and master, all clocks"
    set by_master [dict create]
    foreach cell $::tree_cells {
        lassign $cell c kind level master
        dict incr by_master "$kind $master"
    }
    foreach key [lsort [dict keys $by_master]] {
        puts $fh [format "  %-8s %-22s %6d" {*}$key [dict get $by_master $key]]
    }

    puts $fh ""
    puts $fh "Tree and balance cells by the wire that they drive (half perimeter, um)"
    set bins {25 50 100 150 200 300 400 100000}
    set counts [dict create]
    foreach cell $::tree_cells {
        lassign $cell c kind level master fanout hpwl
        if {$kind ni {tree balance buffer}} { continue }
        foreach bin $bins {
            if {$hpwl < $bin} {
                dict incr counts "$bin $master"
                break
            }
        }
    }
    foreach key [lsort -dictionary [dict keys $counts]] {
        lassign $key bin master
        set label [expr {$bin == 100000 ? "400+" : "<$bin"}]
        puts $fh [format "  %-6s %-22s %6d" $label $master [dict get $counts $key]]
    }

    puts $fh ""
    puts $fh "Dummy loads and the branch that each balances (driver of its net)"
    set dummies 0
    foreach cell $::tree_cells {
        lassign $cell c kind level master fanout hpwl name parent
        if {$kind ne "dummy"} { continue }
        incr dummies
        if {$dummies <= 40} {
            puts $fh [format "  %-8s level %2d %-18s %-24s on %s" $c $level $master $name $parent]
        }
    }
    if {$dummies > 40} {
        puts $fh "  ... [expr {$dummies - 40}] more"
    }
    puts $fh ""
    foreach kind {tree buffer balance dummy gate mux} {
        if {![dict exists $totals $kind]} { dict set totals $kind 0 }
    }
    set tree_cells [expr {[dict get $totals tree] + [dict get $totals buffer] \
                        + [dict get $totals balance] + [dict get $totals dummy]}]
    dict set totals clock_tree_cells $tree_cells
    puts $fh [format "Totals: tree %d, other buffers %d, balance %d, dummy loads %d, gates %d, muxes %d" \
                  [dict get $totals tree] [dict get $totals buffer] [dict get $totals balance] \
                  [dict get $totals dummy] [dict get $totals gate] [dict get $totals mux]]
    puts $fh "clock tree cells (tree, other buffers, balance, dummy loads): $tree_cells"
    close $fh
    return $totals
}
