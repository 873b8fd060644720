# ------------------------------------------------------------------------------
# setup_paths.tcl : worst setup paths at slow by path group
# ------------------------------------------------------------------------------

# Functional mode at the slow corner on the given parasitics, with no derate.
# On run 15 this reads the worst path 0.31 ns below sign-off (the cell delays
# of each stage come out a few per cent longer), so the figures rank the
# paths and sign-off's slack stays the one of record.
# The worst path to each endpoint is kept, and the ten worst endpoints are
# printed with the group that their start and end name.

set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set root [file normalize [file join [file dirname [info script]] ..]]
foreach library [list \
        $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
        $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
        $root/views/tdc_interp_slow.lib] {
    if {![file exists $library]} {
        puts "setup-paths: FAIL, no Liberty $library"
        exit 1
    }
    read_liberty $library
}
read_db $::env(SETUP_DB)
if {![file exists $::env(SETUP_SPEF)]} {
    puts "setup-paths: FAIL, no parasitics $::env(SETUP_SPEF)"
    exit 1
}
# Instance paths in the SPEF use its own divider
set divider [lindex [exec grep -m1 DIVIDER $::env(SETUP_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(SETUP_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

proc path_group {start end} {
    if {[string match *u_interp* $start]} {
        return "interpolator"
    }
    if {[regexp {u_(hb|rf)_bank\d|hb_bank\d\.u_macro|rf_bank\d\.u_macro} $start]} {
        return "SRAM read"
    }
    if {[string match *u_hit_buffer.rd_data* $start] || [string match *u_win_search* $end]} {
        return "search loop"
    }
    if {[regexp {sync|_cdc|gray|u_stage} $end]} {
        return "crossing"
    }
    return "other"
}

set rows {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint] {
    set path  [$path_end path]
    set start [get_full_name [[$path start_path] pin]]
    set end   [get_full_name [$path pin]]
    lappend rows [list [expr {[$path_end slack] * 1e9}] $start $end]
}
if {[llength $rows] == 0} {
    puts "setup-paths: FAIL, no setup path found"
    exit 1
}
set rows [lsort -real -index 0 $rows]
foreach row [lrange $rows 0 9] {
    lassign $row slack start end
    puts [format "setup-paths: %+.3f ns  %-12s %s -> %s" $slack [path_group $start $end] $start $end]
}
