# ==============================================================================
# check_lef.tcl
# Chip abstract read back against the pad table
# ==============================================================================

proc stop {message} {
    puts "lef-check: FAIL, $message"
    exit 1
}

read_lef $::env(HANDOFF_TECH_LEF)
if {[catch {read_lef $::env(HANDOFF_LEF)} message]} {
    stop "$::env(HANDOFF_LEF) does not read: $message"
}
if {[catch {read_lef $::env(HANDOFF_INTERP_LEF)} message]} {
    stop "$::env(HANDOFF_INTERP_LEF) does not read: $message"
}

set db   [ord::get_db]
set chip [$db findMaster kivu_tdc]
if {$chip eq "NULL"} {
    stop "no macro kivu_tdc in $::env(HANDOFF_LEF)"
}
set interp [$db findMaster tdc_interp]
if {$interp eq "NULL"} {
    stop "no macro tdc_interp in $::env(HANDOFF_INTERP_LEF)"
}
set dbu [$db getDbuPerMicron]

# ------------------------------------------------------------------------------
# Pin shapes
# ------------------------------------------------------------------------------
set shapes {}
set misplaced 0
foreach mterm [$chip getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne "TopMetal2"} {
                puts "lef-check: MISS [$mterm getName] has a shape on $layer"
                incr misplaced
                continue
            }
            dict lappend shapes [$mterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# ------------------------------------------------------------------------------
# Bond pads
# ------------------------------------------------------------------------------
# Every row of the pad table must find a TopMetal2 pin shape of its net
# centred on the bond pad, and every pin shape must be used once.
set table [open $::env(HANDOFF_PADS)]
gets $table header
set rows 0
set missing 0
set used {}
while {[gets $table line] >= 0} {
    incr rows
    lassign [split $line ,] number side x y net
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set found 0
    if {[dict exists $shapes $net]} {
        foreach rect [dict get $shapes $net] {
            lassign $rect x_min y_min x_max y_max
            if {($x_min + $x_max) / 2 == $x && ($y_min + $y_max) / 2 == $y && [lsearch $used $net/$rect] < 0} {
                lappend used $net/$rect
                set found 1
                break
            }
        }
    }
    if {!$found} {
        puts "lef-check: MISS pad $number ($net, $side) has no TopMetal2 pin shape at its bond pad"
        incr missing
    }
}
close $table

set pins  [llength [$chip getMTerms]]
set count 0
dict for {net rects} $shapes {
    incr count [llength $rects]
}
set size [format "%.3f x %.3f um" [expr {double([$chip getWidth]) / $dbu}] [expr {double([$chip getHeight]) / $dbu}]]
puts "lef-check: kivu_tdc $size, $pins pins, $count TopMetal2 pin shapes, $rows bond pads in the table"
puts "lef-check: tdc_interp [llength [$interp getMTerms]] pins"

if {$rows == 0 || $misplaced > 0 || $missing > 0 || $count != $rows} {
    stop "$missing bond pads without a pin, $misplaced pin shapes off TopMetal2, $count shapes for $rows pads"
}
puts "lef-check: PASS"
