# ------------------------------------------------------------------------------
# shift_hold.tcl : shift-mode hold repair between functional repairs
# ------------------------------------------------------------------------------

# The flow repairs with the functional constraints only. In shift mode
# test_mode is 1, so the readout and SPI domains take the core clock through
# their test clock multiplexers, one tree deeper than the core's own
# registers. Run 10 missed shift hold by 0.87 ns at the slow corner on 25
# synchronizer first stages fed by Gray pointers from the core side, which the
# functional constraints leave without hold (asynchronous clocks).
#
# OpenROAD holds one set of constraints, so the modes are swapped in place:
# the port delays of the mode that is loaded are removed, the other mode's
# file is read over the rest (create_clock redefines core_clk, case analysis
# turns test_mode over), and hold alone is repaired. Functional exceptions
# that stay loaded during the shift repair name ro_clk and spi_sck, which
# clock no register while test_mode is 1.

proc kivu_clear_port_delays {} {
    foreach clock [all_clocks] {
        unset_input_delay  -clock $clock [all_inputs]
        unset_output_delay -clock $clock [all_outputs]
    }
}

# parasitics: an estimate_parasitics option, or "" where extracted
# parasitics are loaded and stay.
proc kivu_estimate {parasitics} {
    if {$parasitics ne ""} {
        estimate_parasitics $parasitics
    }
}

# repair_timing -hold left ro_rst_n to its core-side synchronizer 0.011 ns
# short in run 15 (RSZ-0064), since the pad net also feeds the readout
# resets. A delay cell at the endpoint alone mends such a port path: these
# inputs are asynchronous in the functional mode, so their setup is not
# timed there.
proc kivu_port_hold_delays {margin} {
    set count 0
    foreach path_end [find_timing_paths -path_delay min -group_path_count 50 -slack_max $margin] {
        set start [[[$path_end path] start_path] pin]
        if {![sta::Pin_is_top_level_port $start]} {
            continue
        }
        set endpoint [get_full_name [[$path_end path] pin]]
        set net      [get_nets -of_objects [get_pins $endpoint]]
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net -load_pins [list $endpoint] \
            -buffer_name shift_hold_delay -net_name shift_hold_net
        incr count
    }
    puts "Shift mode: $count delay cells at port-path endpoints"
}

# Worst shift-mode hold slack, with the functional constraints loaded again
# afterwards
proc kivu_shift_worst_hold {} {
    kivu_clear_port_delays
    read_sdc $::env(KIVU_SHIFT_SDC)
    unset_case_analysis [get_ports scan_en]
    set slack [worst_slack -min]
    kivu_clear_port_delays
    read_sdc $::env(KIVU_SDC)
    unset_case_analysis [get_ports scan_en]
    return $slack
}

proc kivu_shift_hold {parasitics {margin ""}} {
    if {$margin eq ""} {
        set margin $::env(KIVU_SHIFT_HOLD_MARGIN)
    }
    kivu_clear_port_delays
    read_sdc $::env(KIVU_SHIFT_SDC)
    unset_case_analysis [get_ports scan_en]

    # Port paths stay in: with test_mode at 1, ro_ready reaches ro_valid in
    # the readout domain one tree deeper than the core clock's own branch,
    # and sign-off (counting from the clock pad, as this SDC does) read its
    # shift hold at -0.28 ns on run 11, whose repair had left ports out.
    kivu_estimate $parasitics
    puts "Shift mode before hold repair:"
    report_worst_slack -min
    report_worst_slack -max
    repair_timing -hold -hold_margin $margin -verbose
    kivu_port_hold_delays $margin
    puts "Shift mode after hold repair:"
    report_worst_slack -min
    report_worst_slack -max

    kivu_clear_port_delays
    read_sdc $::env(KIVU_SDC)
    unset_case_analysis [get_ports scan_en]
    kivu_estimate $parasitics
    puts "Functional mode after shift hold repair:"
    report_worst_slack -max
    report_worst_slack -min
}
