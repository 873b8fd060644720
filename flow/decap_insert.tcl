# ------------------------------------------------------------------------------
# decap_insert.tcl : decoupling cells spread along every row
# ------------------------------------------------------------------------------

# Decap goes in before detailed routing, where the router sees its Metal1,
# because the kit's decap cells break M1.b beside wires routed without them.
# Each row is filled from west to east, so that at every point the decap
# placed so far stays at the target share of the row walked so far. Inside
# a free gap, placement skips ahead to where the share falls below the
# target, so that decap is spread along long empty gaps too.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set decap_target [expr {$::env(KIVU_DECAP_PCT) / 100.0}]
set decap_large  [$db findMaster sg13g2_decap_8]
set decap_small  [$db findMaster sg13g2_decap_4]

# ------------------------------------------------------------------------------
# Occupied spans by row
# ------------------------------------------------------------------------------
set row_height 0
foreach row [$block getRows] {
    set row_height [[$row getSite] getHeight]
    break
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        lappend occupied($y) [list [$box xMin] [$box xMax]]
    }
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
set count      0
set decap_area 0.0
set row_area   0.0
foreach row [$block getRows] {
    set box    [$row getBBox]
    set site_w [[$row getSite] getWidth]
    set x0     [$box xMin]
    set x1     [$box xMax]
    set y      [$box yMin]
    set row_area [expr {$row_area + double($x1 - $x0) * [$box dy]}]

    set spans {}
    if {[info exists occupied($y)]} {
        set spans [lsort -integer -index 0 $occupied($y)]
    }
    lappend spans [list $x1 $x1]

    set placed 0
    set cursor $x0
    foreach span $spans {
        lassign $span start end
        set gap_start [expr {$x0 + (($cursor - $x0 + $site_w - 1) / $site_w) * $site_w}]
        set gap_end   [expr {min($start, $x1)}]
        foreach master [list $decap_large $decap_small] {
            set width [$master getWidth]
            while {$gap_end - $gap_start >= $width} {
                if {$placed >= $decap_target * ($gap_start + $width - $x0)} {
                    # The share is met up to here: skip ahead, inside this
                    # gap, to the first site where it falls below the target
                    # again, so that a long empty gap gets decap all along it
                    # and not only at its start.
                    set due [expr {$x0 + int(ceil($placed / $decap_target)) - $width + 1}]
                    set gap_start [expr {$x0 + (($due - $x0 + $site_w - 1) / $site_w) * $site_w}]
                    continue
                }
                set inst [odb::dbInst_create $block $master "decap_$count"]
                $inst setOrient [$row getOrient]
                $inst setLocation $gap_start $y
                $inst setPlacementStatus PLACED
                incr count
                incr placed $width
                set gap_start [expr {$gap_start + $width}]
            }
        }
        set cursor [expr {max($cursor, $end)}]
    }
    set decap_area [expr {$decap_area + double($placed) * [$box dy]}]
}

global_connect

puts [format "Decap: %d cells, %.0f um2, %.1f%% of %.0f um2 of rows" $count \
          [expr {$decap_area / $dbu / $dbu}] [expr {100.0 * $decap_area / $row_area}] \
          [expr {$row_area / $dbu / $dbu}]]
if {$decap_area < $::env(KIVU_DECAP_MIN_PCT) / 100.0 * $row_area} {
    utl::error FLW 941 "Decap: [format %.1f [expr {100.0 * $decap_area / $row_area}]]% of the rows, below $::env(KIVU_DECAP_MIN_PCT)%"
}
