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
# The shift constraints are read over the functional ones (create_clock
# redefines core_clk, case analysis sets test_mode to 1), scan_en is freed as
# in shift, hold alone is repaired, and the functional constraints are read
# again. Functional exceptions that stay loaded name ro_clk and spi_sck, which
# clock no register while test_mode is 1.
proc kivu_shift_hold {parasitics} {
    read_sdc $::env(KIVU_SHIFT_SDC)
    unset_case_analysis [get_ports scan_en]
    estimate_parasitics $parasitics
    puts "Shift mode before hold repair:"
    report_worst_slack -min
    repair_timing -hold -hold_margin $::env(KIVU_SHIFT_HOLD_MARGIN) -verbose
    puts "Shift mode after hold repair:"
    report_worst_slack -min
    report_worst_slack -max

    read_sdc $::env(KIVU_SDC)
    unset_case_analysis [get_ports scan_en]
    estimate_parasitics $parasitics
    puts "Functional mode after shift hold repair:"
    report_worst_slack -max
    report_worst_slack -min
}
