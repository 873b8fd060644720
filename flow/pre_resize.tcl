# ------------------------------------------------------------------------------
# pre_resize.tcl : scan enable free for design repair
# ------------------------------------------------------------------------------

# The functional SDC holds scan_en at 0, and design repair leaves a constant
# net alone. scan_en reaches every scan flop and clock gate (over 5,600
# pins), so it is freed here and buffered at placement, where it is cheap,
# rather than at global route.
unset_case_analysis [get_ports scan_en]

# test_mode is held at 0 in the same way, and it reaches every test clock
# multiplexer, scan-out multiplexer and reset bypass; left unbuffered its pad
# output had a 1.53 ns slew against the pad's 1.2 ns limit at sign-off (run
# 10). Freeing it here only for design repair leaves clocks ideal; the
# constraints written after this stage are the floorplan's, with both held.
unset_case_analysis [get_ports test_mode]
