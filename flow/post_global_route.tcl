# ------------------------------------------------------------------------------
# post_global_route.tcl : fanout and slew after timing repair
# ------------------------------------------------------------------------------

# Timing repair at global route can leave nets above the kit's fanout of 8,
# which the earlier design repair no longer sees, so design repair runs once
# more on the routed estimate and the moved nets are routed again.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_fanout.rpt

# Shift-mode hold on the global routes, after the flow's functional repair,
# and the cells that it adds routed in the same way
source [file join $::env(KIVU_FLOW_DIR) shift_hold.tcl]
estimate_parasitics -global_routing
kivu_shift_hold -global_routing
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_shift_hold.rpt

estimate_parasitics -global_routing
report_check_types -max_fanout -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
