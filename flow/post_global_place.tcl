# ------------------------------------------------------------------------------
# post_global_place.tcl : scan stitching, ties and spare cells
# ------------------------------------------------------------------------------

# Macro interface registers held for global placement are legalized with
# the rest
if {[info exists ::kivu_pinned_registers]} {
    set block [ord::get_db_block]
    foreach name $::kivu_pinned_registers {
        [$block findInst $name] setPlacementStatus PLACED
    }
}

if {[info exists ::env(KIVU_SCAN_STITCH_TCL)] && $::env(KIVU_SCAN_STITCH_TCL) ne ""} {
    source $::env(KIVU_SCAN_STITCH_TCL)
}

source [file join $::env(KIVU_FLOW_DIR) tie_merge.tcl]
source [file join $::env(KIVU_FLOW_DIR) spare_cells.tcl]
