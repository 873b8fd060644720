# ------------------------------------------------------------------------------
# floorplan_size.tcl : fixed die, core and start utilization
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Area entering placement
# ------------------------------------------------------------------------------
# Every flop is counted at the size of its scan twin (sg13g2_dfrbp_1 becomes
# sg13g2_sdfrbp_1), because scan replaces them after the core is fixed. The
# buffers that ABC leaves are not counted, since the flow removes them.
set skip_buffers [expr {$::env(REMOVE_ABC_BUFFERS) ? {^sg13g2_buf_} : {^$}}]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![regexp $skip_buffers [$master getName]]} {
        set scan_twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
        if {$scan_twin ne "NULL" && [string match sg13g2_df* [$master getName]]} {
            set area [expr {[$scan_twin getWidth] * [$scan_twin getHeight] / double($dbu * $dbu)}]
        }
        set cell_area [expr {$cell_area + $area}]
    }
}

# ------------------------------------------------------------------------------
# Die
# ------------------------------------------------------------------------------
# The outline has been fixed since RTL freeze at the size that the start
# utilization gave then, so a later netlist changes the utilization, never
# the die.
set die_width  $::env(KIVU_DIE_WIDTH)
set die_height $::env(KIVU_DIE_HEIGHT)

# Depth from the die edge to the core: seal ring and bond pad, the pad itself,
# and the gap that carries the core ring.
set ring_depth [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) \
                    + $::env(IO_LENGTH) + $::env(KIVU_RING_GAP)}]

foreach lib [$db getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_x     [expr {[$site getWidth] / double($dbu)}]
set site_y     [expr {[$site getHeight] / double($dbu)}]
set core_x0    [expr {ceil($ring_depth / $site_x) * $site_x}]
set core_y0    [expr {ceil($ring_depth / $site_y) * $site_y}]
set core_x1    [expr {$core_x0 + floor(($die_width - 2 * $core_x0) / $site_x) * $site_x}]
set core_y1    [expr {$core_y0 + floor(($die_height - 2 * $core_y0) / $site_y) * $site_y}]

set ::env(DIE_AREA)  [format "0 0 %d %d" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]

set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "Floorplan: cells %.0f um2 (scan size), macros %.0f um2, start utilization %.1f%% (planned %d%%)" \
          $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
          $::env(KIVU_START_UTILIZATION)]
puts [format "Floorplan: core %.2f x %.2f um, ring depth %.0f um, die %d x %d um" \
          [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $ring_depth $die_width $die_height]
