# ------------------------------------------------------------------------------
# tree_figures.tcl : search loop, read gates and clock figures of one stage
# ------------------------------------------------------------------------------

# Reads a flow database (TREE_DB) with its stage SDC (TREE_SDC) at the slow
# corner, with placement estimates of the wires, and prints the figures that
# judge a clock tree change: the search loop's setup (rd_data to hit_count),
# the clock-gating checks at the hit buffer's four read gates, the worst slack
# in each direction, the worst clock slew, the hold buffers (repair names
# them alike in both modes) and the delay cells on shift-mode port paths.
# Typical-corner clock power is printed when TREE_POWER is 1. Every figure
# that cannot be read stops the script with a FAIL line.

proc fail {message} {
    puts "tree-figures: FAIL, $message"
    exit 1
}

foreach name {TREE_DB TREE_SDC} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        fail "no file in $name"
    }
}
set corner [expr {[info exists ::env(TREE_POWER)] && $::env(TREE_POWER) ? "typ" : "slow"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set root [file normalize [file join [file dirname [info script]] ..]]
set libraries(slow) [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $root/views/tdc_interp_slow.lib]
set libraries(typ) [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
    $root/views/tdc_interp_typ.lib]
foreach library $libraries($corner) {
    if {![file exists $library]} {
        fail "no Liberty $library"
    }
    read_liberty $library
}
read_db $::env(TREE_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock power
# ------------------------------------------------------------------------------
if {$corner eq "typ"} {
    report_power
    exit 0
}

# ------------------------------------------------------------------------------
# Search loop and read gates
# ------------------------------------------------------------------------------
set launch [get_pins -quiet {u_core.u_hit_buffer.rd_data*/CLK}]
set capture [get_pins -quiet {u_core.u_win_search.hit_count*/D}]
if {[llength $launch] == 0 || [llength $capture] == 0} {
    fail "no rd_data or hit_count registers"
}
set path [find_timing_paths -from $launch -to $capture -path_delay max]
if {[llength $path] == 0} {
    fail "no path from rd_data to hit_count"
}
set path [lindex $path 0]
puts [format "tree-figures: search loop setup %+.3f ns, %s to %s" [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

for {set gate 0} {$gate < 4} {incr gate} {
    set pin [get_pins -quiet "u_core.u_hit_buffer.g_read\\\[$gate\\\].u_read_gate.u_gate/GATE"]
    if {[llength $pin] == 0} {
        fail "no read gate $gate"
    }
    set path [find_timing_paths -to $pin -path_delay max]
    if {[llength $path] == 0} {
        fail "no gating check at read gate $gate"
    }
    set path [lindex $path 0]
    set clock_pin [get_pins "u_core.u_hit_buffer.g_read\\\[$gate\\\].u_read_gate.u_gate/CLK"]
    puts [format "tree-figures: read gate %d gating setup %+.3f ns, gate clock %.3f ns" $gate \
              [get_property $path slack] [get_property $clock_pin arrival_max_rise]]
}

puts [format "tree-figures: worst setup %+.3f ns, worst hold %+.3f ns (functional constraints)" \
          [worst_slack -max] [worst_slack -min]]
report_checks -path_delay max -group_path_count 3 -format end

# ------------------------------------------------------------------------------
# Clock slew and hold buffers
# ------------------------------------------------------------------------------
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_clock]} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "tree-figures: worst clock slew %.3f ns at slow, %s" $worst $worst_pin]

set repaired 0
set shift 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        incr repaired
    } elseif {[regexp {^shift_hold_delay\d+$} [$inst getName]]} {
        incr shift
    }
}
puts "tree-figures: hold buffers $repaired (both modes' repair), $shift shift-mode port delay cells"

# ------------------------------------------------------------------------------
# Antenna diodes on clock nets
# ------------------------------------------------------------------------------
set diodes 0
set clock_diodes 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {antenna} [[$inst getMaster] getName]]} {
        continue
    }
    incr diodes
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
                if {[regexp {^clk} [$driver getName]] || [regexp {lgcp} [[$driver getMaster] getName]]} {
                    incr clock_diodes
                }
            }
        }
    }
}
puts "tree-figures: antenna diodes $diodes, $clock_diodes of them on clock nets"
