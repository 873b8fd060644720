# ------------------------------------------------------------------------------
# post_cts.tcl : propagated constraints, clock balance and timing repair
# ------------------------------------------------------------------------------

# The SDC counts port budgets from the mean clock arrival once the tree is
# built. ORFS has dropped SDC_FILE by now, so the path comes from KIVU_SDC.
set ::clock_tree_built 1
read_sdc $::env(KIVU_SDC)

# scan_en is left free for the rest of the flow, so that hold is repaired on
# the chains' scan data paths as well as on the functional ones
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Clock balance
# ------------------------------------------------------------------------------
source [file join $::env(KIVU_FLOW_DIR) clock_balance.tcl]
source [file join $::env(KIVU_FLOW_DIR) clock_sizing.tcl]
if {$::env(KIVU_CLOCK_SIZING)} {
    sizing_collapse_gates
    sizing_flatten_gates
    sizing_attach_read_ports
    if {$::env(KIVU_CLOCK_BY_LOAD)} {
        sizing_by_load $::env(KIVU_CLOCK_LEAF_LEAST) $::env(KIVU_CLOCK_BRANCH_LEAST)
    }
    sizing_balance_leaves $::env(KIVU_CLOCK_ROUNDS)
    sizing_reparent_late
    sizing_balance_leaves $::env(KIVU_CLOCK_ROUNDS)
    sizing_report
    estimate_parasitics -placement
} else {
    sizing_attach_read_ports
}
balance_tree
clock_report

# ------------------------------------------------------------------------------
# Scan chains in the tree's order, ahead of every hold repair (KIVU_SCAN_REORDER)
# ------------------------------------------------------------------------------
if {$::env(KIVU_SCAN_REORDER)} {
    source [file join $::env(KIVU_FLOW_DIR) scan_reorder.tcl]
    scan_reorder 1 [file join $::env(REPORTS_DIR) scan_chains_cts.rpt]
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------
repair_timing_helper

detailed_placement
estimate_parasitics -placement

# Repair moves cells beside the macro pins' delay stages, so the pins are
# trimmed once more and hold is repaired on what that changes.
balance_macro_pins
repair_timing_helper -hold

detailed_placement
estimate_parasitics -placement

# Shift-mode hold, then the functional constraints again
source [file join $::env(KIVU_FLOW_DIR) shift_hold.tcl]
kivu_shift_hold -placement

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_worst_slack -max
report_worst_slack -min
clock_report

source [file join $::env(KIVU_FLOW_DIR) clock_tree_levels.tcl]
tree_levels_report [file join $::env(REPORTS_DIR) clock_tree_levels.rpt]
