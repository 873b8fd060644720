# ------------------------------------------------------------------------------
# patch_paths.tcl : setup and hold through the patch's nets
# ------------------------------------------------------------------------------

# One corner and one mode a session, on that corner's sign-off parasitics.
# Like setup_paths.tcl this reads cell delays a few per cent longer than
# sign-off does, so the figures show where the new paths stand and sign-off's
# slack stays the one of record.

set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set root   [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(PATCH_CORNER)
set mode   $::env(PATCH_MODE)

switch -glob $corner {
    slow* {set views {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C slow}}
    typ*  {set views {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C typ}}
    fast* {set views {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C fast}}
    default {
        puts "patch-paths: FAIL, unknown corner $corner"
        exit 1
    }
}
lassign $views cells pads sram interpolator
foreach library [list \
        $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib \
        $kit/sg13g2_io/lib/sg13g2_io_$pads.lib \
        $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram.lib \
        $root/views/tdc_interp_$interpolator.lib] {
    if {![file exists $library]} {
        puts "patch-paths: FAIL, no Liberty $library"
        exit 1
    }
    read_liberty $library
}

read_db $::env(PATCH_DB)
if {![file exists $::env(PATCH_SPEF)]} {
    puts "patch-paths: FAIL, no parasitics $::env(PATCH_SPEF)"
    exit 1
}
set divider [lindex [exec grep -m1 DIVIDER $::env(PATCH_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(PATCH_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# Every net that the patch made, and the worst path through each
set nets [get_nets rev2_*]
if {[llength $nets] == 0} {
    puts "patch-paths: FAIL, no net rev2_* in the database"
    exit 1
}
set status 0
foreach net $nets {
    set name [get_full_name $net]
    foreach {delay label} {max setup min hold} {
        set ends [find_timing_paths -through $net -path_delay $delay]
        if {[llength $ends] == 0} {
            puts [format "patch-paths: %-18s %-5s %-6s %-22s unconstrained" $corner $mode $label $name]
            continue
        }
        set end   [lindex $ends 0]
        set path  [$end path]
        set start [get_full_name [[$path start_path] pin]]
        puts [format "patch-paths: %-18s %-5s %-6s %-22s %+.3f ns  %s -> %s" $corner $mode $label $name \
                  [expr {[$end slack] * 1e9}] $start [get_full_name [$path pin]]]
        if {[$end slack] < 0} {
            set status 1
        }
    }
}
exit $status
