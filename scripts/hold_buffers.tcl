# ------------------------------------------------------------------------------
# hold_buffers.tcl : hold buffer chains against test-mode clock skew
# ------------------------------------------------------------------------------

# Reads the final database in shift mode at the slow corner, with placement
# parasitics, and groups every chain of hold buffers by the pin that it pads
# and by the clock skew between its launching and capturing registers, taken
# past the deepest tree stage that the two share (the common path), with the
# constraints' early and late derates. A
# chain is a run of holdN or shift_hold_delayN cells between one driver and
# its loads.

set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set root [file normalize [file join [file dirname [info script]] ..]]
foreach library [list \
        $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
        $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
        $root/views/tdc_interp_slow.lib] {
    if {![file exists $library]} {
        puts "hold-buffers: FAIL, no Liberty $library"
        exit 1
    }
    read_liberty $library
}
read_db $::env(HOLD_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc $root/constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
proc hold_cell {inst} {
    return [regexp {^(hold|shift_hold_delay)\d+$} [$inst getName]]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc clock_arrival {inst kind} {
    foreach name {CLK GATE_N} {
        set pin [get_pins -quiet "[$inst getName]/$name"]
        if {$pin ne ""} {
            return [get_property $pin arrival_${kind}_rise]
        }
    }
    return ""
}

# Deepest clock tree driver pin on the paths to both registers' clock pins
source [file join $root flow scan_reorder.tcl]
proc hold_common_node {launch capture} {
    foreach inst [list $launch $capture] {
        if {[$inst findITerm CLK] eq "NULL"} {
            return ""
        }
    }
    set common ""
    foreach a [scan_reorder_clock_path $launch] b [scan_reorder_clock_path $capture] {
        if {$a ne $b || $a eq ""} {
            break
        }
        set common $a
    }
    return $common
}

# ------------------------------------------------------------------------------
# Chains from their heads
# ------------------------------------------------------------------------------
set chains 0
set cells  0
set by_pin  [dict create]
set by_skew [dict create]
foreach inst [$block getInsts] {
    if {![hold_cell $inst]} {
        continue
    }
    incr cells
    set input [[$inst findITerm A] getNet]
    set source [driver_of $input]
    if {$source ne "" && [hold_cell [$source getInst]]} {
        continue
    }
    incr chains

    # Loads at the end of the chain
    set frontier [list $inst]
    set loads {}
    while {[llength $frontier] > 0} {
        set next {}
        foreach cell $frontier {
            foreach iterm [[[$cell findITerm X] getNet] getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[hold_cell [$iterm getInst]]} {
                    lappend next [$iterm getInst]
                } else {
                    lappend loads $iterm
                }
            }
        }
        set frontier $next
    }

    set launch ""
    if {$source ne ""} {
        set launch [clock_arrival [$source getInst] min]
    }
    foreach load $loads {
        dict incr by_pin [[$load getMTerm] getName]
        set capture [clock_arrival [$load getInst] max]
        if {$launch eq "" || $capture eq "" || $launch eq "INF" || $capture eq "INF"} {
            dict incr by_skew "port or untimed"
            continue
        }
        # Past the deepest tree stage that both registers share, as the
        # timer's common path pessimism removal reads it: shared stages add
        # the same delay to both sides.
        set common [hold_common_node [$source getInst] [$load getInst]]
        if {$common ne ""} {
            set node     [get_pins $common]
            set capture  [expr {$capture - [get_property $node arrival_max_rise]}]
            set launch_d [expr {$launch - [get_property $node arrival_min_rise]}]
        } else {
            set launch_d $launch
        }
        set skew [expr {$capture - $launch_d}]
        if {$skew < 0.1} {
            dict incr by_skew "skew under 0.1 ns"
        } elseif {$skew < 0.3} {
            dict incr by_skew "skew 0.1 to 0.3 ns"
        } elseif {$skew < 0.6} {
            dict incr by_skew "skew 0.3 to 0.6 ns"
        } else {
            dict incr by_skew "skew 0.6 ns and over"
        }
    }
}

puts "hold-buffers: $cells cells in $chains chains"
dict for {pin count} $by_pin {
    puts [format "hold-buffers: pin %-10s %6d loads" $pin $count]
}
dict for {band count} $by_skew {
    puts [format "hold-buffers: %-24s %6d loads" $band $count]
}
if {$cells == 0} {
    puts "hold-buffers: FAIL, no hold buffer found"
    exit 1
}
