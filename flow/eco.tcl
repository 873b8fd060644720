# ------------------------------------------------------------------------------
# eco.tcl : timing ECO on the routed database, on extracted parasitics
# ------------------------------------------------------------------------------

# Sourced as POST_DENSITY_FILL_TCL, inside a procedure, so shared names
# carry '::'. The flow's density fill is off, so the
# stage has loaded 5_route.odb and copied it to 6_1_fill.odb; this script
# repairs the loaded design and writes 6_1_fill.odb again, which the final
# report and the merged layout then read. 5_route.odb stays as routed.
#
# Repair before routing works on estimated parasitics; this round works on
# the routed wires, extracted with the kit's OpenRCX rules, so that the last
# misses that only extraction shows are repaired where they are:
#   1. design repair (slew, capacitance, fanout) with the flow's margins,
#   2. functional setup and hold,
#   3. shift-mode hold (shift_hold.tcl),
#   4. the new and resized cells legalized, their nets routed again (see
#      below for which), antennas repaired, fill cells put back.
# Buffer removal and pin swaps are left out, so that the log's count of
# changed nets and cells, from connections and positions before and after,
# is the whole change.

source [file join $::env(KIVU_FLOW_DIR) shift_hold.tcl]

set ::clock_tree_built 1
read_sdc $::env(KIVU_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The final stage has no routing layers set, and drops FILL_CELLS
source $::env(FASTROUTE_TCL)

set ::eco_block [ord::get_db_block]
set ::eco_spef  [file join $::env(RESULTS_DIR) eco_extracted.spef]

# Extraction drops the wires' patches (sign-off notes that no wire of run
# 12's database had one), after which the router read those wires as
# non-orthogonal (DRT-1010) or, with them unrouted, found 273,105 violations.
# The design is therefore extracted in a session of its own, from a copy of
# the database, and only the parasitics come back.
proc eco_extract {} {
    set copy   [file join $::env(RESULTS_DIR) eco_extract.odb]
    set script [file join $::env(RESULTS_DIR) eco_extract.tcl]
    write_db $copy
    set file [open $script w]
    puts $file "read_db $copy"
    puts $file "define_process_corner -ext_model_index 0 X"
    puts $file "extract_parasitics -ext_model_file $::env(KIVU_ECO_RCX_RULES)"
    puts $file "write_spef $::eco_spef"
    close $file
    exec $::env(OPENROAD_EXE) -no_init -exit $script >& [file join $::env(LOG_DIR) eco_extract.log]
    file delete $copy
    eco_read_corners
}

# Each corner reads the extraction with its own capacitance scale, as the
# slow (maximum RC) and fast (minimum RC) corners of sign-off do. Read at
# the rules' nominal capacitance, the ECO saw the search loop 0.27 ns better
# than sign-off in runs 20 and 21; on run 21's fixed build, one SPEF read at
# 1.00 and at 1.12 of its capacitance gave 0.27 ns between the two (run 22
# record). Only the SPEF's capacitance unit changes, so every capacitance
# in it scales and no resistance does.
proc eco_read_corners {} {
    foreach {corner scale} [list slow $::env(KIVU_ECO_SLOW_C_SCALE) fast $::env(KIVU_ECO_FAST_C_SCALE)] {
        set scaled [file rootname $::eco_spef]_$corner.spef
        set in  [open $::eco_spef]
        set out [open $scaled w]
        set done 0
        while {[gets $in line] >= 0} {
            if {!$done && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
                set line "*C_UNIT [expr {$value * $scale}] $unit"
                set done 1
            }
            puts $out $line
        }
        close $in
        close $out
        if {!$done} {
            error "ECO: no *C_UNIT line in $::eco_spef"
        }
        read_spef -corner $corner $scaled
        file delete $scaled
    }
}

# Connections of every signal net, and the master and place of every cell
proc eco_snapshot {} {
    set nets {}
    foreach net [$::eco_block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set nets [$net getName] [lsort $pins]
    }
    set cells {}
    foreach inst [$::eco_block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return [list $nets $cells]
}

proc eco_report {label} {
    puts "ECO $label:"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Electrical misses on the routed wires. Pad, bond-pad and port pins are left
# out, since sign-off judges their 10 pF board load against the pads' own
# limits.
proc eco_electrical_misses {} {
    sta::with_output_to_variable report {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    set misses {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]
            && ![regexp {^(u_pad_|IO_BOND_)} $pin] && [string first / $pin] >= 0} {
            lappend misses $pin
        }
    }
    return [lsort -unique $misses]
}

# A buffer right at an SRAM pin that still misses. Repair buffers on these
# nets were sized from the wire-load estimate of the new net, and the
# routed wire read more.
proc eco_buffer_macro_pin {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return 0
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} {
        return 0
    }
    set box [$iterm getBBox]
    set dbu [$::eco_block getDbUnitsPerMicron]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                       [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set net [get_nets -of_objects $pin]
    if {[$iterm isOutputSignal]} {
        set loads {}
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            lappend loads [get_full_name $load]
        }
    } else {
        set loads [list $name]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads -location $location \
        -buffer_name eco_pin_buffer -net_name eco_pin_net
    return 1
}

# Only the changed nets get new wires. The router stopped on wires at
# off-track macro and pad pins (DRT-1010, non-orthogonal wire) only where an
# earlier version of this script had extracted the design in place. Should
# it still stop, every signal wire is removed and the design is routed again
# from a fresh global route.
proc eco_unroute {names} {
    set count 0
    foreach name $names {
        set net [$::eco_block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

set eco_route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend eco_route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

# ------------------------------------------------------------------------------
# Repair rounds on the routed wires
# ------------------------------------------------------------------------------
# Every round repairs on a fresh extraction, so the nets that the round
# before created are read as routed. Rounds end when no electrical miss is
# left and setup, functional hold and shift hold meet their margins.
eco_extract
eco_report "extracted, before repair"

# Only the fill cells come out: remove_fillers also takes the decap cells,
# which left run 14 with none of its 8% of decap.
set eco_fill_masters $::env(KIVU_ECO_FILL_CELLS)
set eco_fill_count 0
foreach inst [$::eco_block getInsts] {
    if {[[$inst getMaster] getName] in $eco_fill_masters} {
        odb::dbInst_destroy $inst
        incr eco_fill_count
    }
}
puts "ECO: $eco_fill_count fill cells removed"

for {set eco_round 1} {$eco_round <= $::env(KIVU_ECO_ROUNDS)} {incr eco_round} {
    set misses [eco_electrical_misses]
    set setup  [worst_slack -max]
    set hold   [worst_slack -min]
    set shift  [kivu_shift_worst_hold]
    puts [format "ECO round %d: %d electrical misses, setup %.3f, hold %.3f, shift hold %.3f ns" \
              $eco_round [llength $misses] $setup $hold $shift]
    if {$eco_round > 1 && [llength $misses] == 0 && $setup >= 0 && $hold >= 0
        && $shift >= $::env(KIVU_ECO_SHIFT_HOLD_TARGET)} {
        break
    }
    lassign [eco_snapshot] eco_nets_before eco_cells_before
    global_route -start_incremental

    # SRAM pins first, on the extracted reading: run 17's design repair
    # resized the driver of rf_bank1 A_DIN[31] on the old wire's parasitics,
    # read the pin as met, and the routed result still missed.
    set buffered 0
    foreach pin $misses {
        incr buffered [eco_buffer_macro_pin $pin]
    }
    puts "ECO round $eco_round: $buffered buffers at SRAM pins"
    repair_design_helper
    repair_timing -setup -setup_margin $::env(KIVU_ECO_SETUP_MARGIN) -sequence "sizeup,buffer" \
        -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
    repair_timing -hold -hold_margin $::env(KIVU_ECO_HOLD_MARGIN) -verbose
    kivu_shift_hold "" $::env(KIVU_ECO_SHIFT_HOLD_MARGIN)
    eco_report "round $eco_round after repair, before legalizing"

    detailed_placement
    check_placement -verbose

    # Changed cells and nets
    lassign [eco_snapshot] eco_nets_after eco_cells_after
    set eco_reroute {}
    dict for {name pins} $eco_nets_after {
        if {![dict exists $eco_nets_before $name] || [dict get $eco_nets_before $name] ne $pins} {
            dict set eco_reroute $name 1
        }
    }
    set changed_cells 0
    dict for {name cell} $eco_cells_after {
        if {[dict exists $eco_cells_before $name] && [dict get $eco_cells_before $name] eq $cell} {
            continue
        }
        incr changed_cells
        foreach iterm [[$::eco_block findInst $name] getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set eco_reroute [[$iterm getNet] getName] 1
            }
        }
    }
    puts "ECO round $eco_round: $changed_cells cells new, resized or moved"
    puts "ECO round $eco_round: [eco_unroute [dict keys $eco_reroute]] nets unrouted for incremental routing"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$eco_round.rpt

    if {[catch {detailed_route {*}$eco_route_args} eco_error]} {
        puts "ECO: incremental routing stopped ($eco_error), routing the whole design again"
        set names {}
        foreach net [$::eco_block getNets] {
            lappend names [$net getName]
        }
        puts "ECO: [eco_unroute $names] signal wires removed"
        pin_access
        global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_full.rpt \
            -congestion_iterations 30
        repair_antennas -iterations 5
        check_placement -verbose
        detailed_route {*}$eco_route_args
    }
    eco_extract
    eco_report "round $eco_round, routed and extracted"
}

# ------------------------------------------------------------------------------
# Routing, antennas and fill
# ------------------------------------------------------------------------------
# Gates that the router's checker still reports, read from its report
proc eco_antenna_gates {} {
    set report [file join $::env(REPORTS_DIR) eco_antennas_round.log]
    check_antennas -report_file $report
    set gates {}
    set pin ""
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*Pin:\s+(\S+)/\S+\s} $line -> inst]} {
            set pin $inst
        } elseif {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $gates} {
            lappend gates $pin
        }
    }
    close $file
    return $gates
}

# Room for a diode beside each such gate: decap cells within 20 um of it
# and one row of it come out. Run 20's ECO left one gate at a Metal2 ratio
# of 270 after three rounds, each of which placed its diode about 95 um
# away, because the rows beside the gate held cells and decap.
proc eco_antenna_room {gates} {
    set dbu    [$::eco_block getDbUnitsPerMicron]
    set reach  [expr {20 * $dbu}]
    set row    [[lindex [$::eco_block getRows] 0] getSite]
    set rise   [expr {[$row getHeight] * 3 / 2}]
    set boxes  {}
    foreach name $gates {
        set inst [$::eco_block findInst $name]
        if {$inst ne "NULL"} {
            lappend boxes [$inst getBBox]
        }
    }
    set removed 0
    foreach inst [$::eco_block getInsts] {
        if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        foreach gate $boxes {
            if {[$box xMax] > [$gate xMin] - $reach && [$box xMin] < [$gate xMax] + $reach
                    && [$box yMax] > [$gate yMin] - $rise && [$box yMin] < [$gate yMax] + $rise} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    puts "ECO antennas: [llength $gates] gates over the ratio, $removed decap cells removed beside them"
}

for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    if {$round > 1} {
        eco_antenna_room [eco_antenna_gates]
    }
    repair_antennas
    detailed_route {*}$eco_route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(KIVU_ECO_FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
