# ------------------------------------------------------------------------------
# check_floorplan.tcl : placed database against the floorplan targets
# ------------------------------------------------------------------------------

# Usage: CHECK_DB=<placed odb> CHECK_CONFIG=<flow config.mk> \
#            openroad -no_init -exit scripts/check_floorplan.tcl
# Exits 1 on any miss, and on a database or setting that cannot be read.
foreach name {CHECK_DB CHECK_CONFIG} {
    if {![info exists ::env($name)]} {
        puts "FAIL  $name not set"
        exit 1
    }
}
set database $::env(CHECK_DB)
set config   $::env(CHECK_CONFIG)
set failures 0

proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "PASS  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc config_value {text name} {
    if {![regexp -line "^\\s*(?:export\\s+)?$name\\s*\\??=\\s*(\\S+)" $text -> value]} {
        puts "FAIL  setting $name not found in the flow configuration"
        exit 1
    }
    return $value
}

if {![file readable $database] || ![file readable $config]} {
    puts "FAIL  cannot read $database or $config"
    exit 1
}
set handle [open $config]
set settings [read $handle]
close $handle

# ==============================================================================
# Targets
# ==============================================================================
set target_utilization 52.0
set utilization_band   3.0
set min_die_height     2560.0
set die_width          2465.0
set die_height         2560.0
set max_die_area       6310400.0
set halo               40.0
set hit_channel        200.0
set channel_band       10.0
set row_height         3.78

set macro_orientation(interp) R0
set macro_orientation(hb0)    MY
set macro_orientation(hb1)    R0
set macro_orientation(hb2)    R180
set macro_orientation(hb3)    MX
set macro_orientation(rf0)    MX
set macro_orientation(rf1)    R0

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# ==============================================================================
# Routing layers
# ==============================================================================
check {[config_value $settings MIN_ROUTING_LAYER] eq "Metal2"} "signal routing starts on Metal2"
check {[config_value $settings MAX_ROUTING_LAYER] eq "Metal5"} "signal routing ends on Metal5"

set high_wires 0
set tech [ord::get_db_tech]
set top_signal_level [[$tech findLayer Metal5] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal_level} {
            incr high_wires
        }
    }
}
check {$high_wires == 0} "no signal wire above Metal5 ($high_wires found)"

# ==============================================================================
# Die and utilization
# ==============================================================================
check {[um [$die dy]] >= $min_die_height} [format "die height %.0f um at least %.0f um" [um [$die dy]] $min_die_height]
check {[um [$die dx]] == $die_width && [um [$die dy]] == $die_height} \
    [format "die %.0f x %.0f um, fixed at %.0f x %.0f um" [um [$die dx]] [um [$die dy]] $die_width $die_height]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
check {$die_area <= $max_die_area} [format "die area %.0f um2 at most %.0f um2" $die_area $max_die_area]

set cell_area  0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
check {abs($utilization - $target_utilization) <= $utilization_band} \
    [format "utilization %.1f%% within %.0f points of %.0f%%" $utilization $utilization_band $target_utilization]

# ==============================================================================
# Macros
# ==============================================================================
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] eq "tdc_interp"} {
        set macro(interp) $inst
    } elseif {[regexp {(hb|rf)_bank(\d)\W+u_macro$} [$inst getName] -> kind index]} {
        set macro($kind$index) $inst
    }
}

set grid [[ord::get_db_tech] getManufacturingGrid]
foreach name {interp hb0 hb1 hb2 hb3 rf0 rf1} {
    if {![info exists macro($name)]} {
        check 0 "macro $name present"
        continue
    }
    set inst $macro($name)
    set box  [$inst getBBox]
    set x0 [um [$box xMin]]; set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]; set y1 [um [$box yMax]]
    set box_of($name) [list $x0 $y0 $x1 $y1]
    check {[$inst getOrient] eq $macro_orientation($name)} \
        "$name orientation [$inst getOrient], expected $macro_orientation($name)"
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name placement fixed"
    check {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0} "$name on the manufacturing grid"
    check {$x0 >= $core_x0 + $halo - 0.5 && $y0 >= $core_y0 + $halo - 0.5 &&
           $x1 <= $core_x1 - $halo + 0.5 && $y1 <= $core_y1 - $halo + 0.5} \
        [format "%s inside the core by its halo (%.2f %.2f %.2f %.2f)" $name $x0 $y0 $x1 $y1]
}

if {[array size box_of] == 7} {
    set core_mid_x [expr {($core_x0 + $core_x1) / 2}]
    set core_mid_y [expr {($core_y0 + $core_y1) / 2}]
    lassign $box_of(interp) x0 y0 x1 y1
    check {$x0 < $core_x0 + $halo + $row_height && $y0 < $core_y0 + $halo + $row_height} \
        "interp in the southwest corner"
    foreach name {hb0 hb1 hb2 hb3} {
        check {[lindex $box_of($name) 1] > $core_mid_y} "$name in the north half"
    }
    check {[lindex $box_of(hb0) 2] <= $core_mid_x && [lindex $box_of(hb2) 2] <= $core_mid_x &&
           [lindex $box_of(hb1) 0] >= $core_mid_x && [lindex $box_of(hb3) 0] >= $core_mid_x} \
        "hit buffer columns either side of the centre line"
    foreach {upper lower} {hb0 hb2 hb1 hb3} {
        set channel [expr {[lindex $box_of($upper) 1] - [lindex $box_of($lower) 3]}]
        check {abs($channel - $hit_channel) <= $channel_band} [format "%s/%s channel %.1f um" $upper $lower $channel]
    }
    foreach name {rf0 rf1} {
        lassign $box_of($name) x0 y0 x1 y1
        check {$x1 > $core_x1 - $halo - 1 && $y1 < $core_mid_y} "$name against the east edge in the southeast"
    }
    check {[lindex $box_of(rf0) 3] < [lindex $box_of(rf1) 1]} "rf0 below rf1"

    # Macro to macro spacing, so no macro sits in another's keep-out
    set names [lsort [array names box_of]]
    foreach first $names {
        foreach second $names {
            if {[string compare $first $second] >= 0} {
                continue
            }
            lassign $box_of($first) ax0 ay0 ax1 ay1
            lassign $box_of($second) bx0 by0 bx1 by1
            set gap [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]
            check {$gap >= $halo - 0.01} [format "%s to %s spacing %.1f um" $first $second $gap]
        }
    }

    # Keep-out: no standard cell inside any halo
    set intruders 0
    foreach inst $cells {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set cx0 [um [$box xMin]]; set cy0 [um [$box yMin]]
        set cx1 [um [$box xMax]]; set cy1 [um [$box yMax]]
        foreach name $names {
            lassign $box_of($name) x0 y0 x1 y1
            if {$cx1 > $x0 - $halo + 0.01 && $cx0 < $x1 + $halo - 0.01 &&
                $cy1 > $y0 - $halo + 0.01 && $cy0 < $y1 + $halo - 0.01} {
                incr intruders
                break
            }
        }
    }
    check {$intruders == 0} "no standard cell inside a macro halo ($intruders found)"
}

# ==============================================================================
# Pads
# ==============================================================================
# Side of a pad from its centre against the core box
proc pad_side {inst} {
    global core_x0 core_y0 core_x1 core_y1
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x < $core_x0} {return west}
    if {$x > $core_x1} {return east}
    if {$y < $core_y0} {return south}
    if {$y > $core_y1} {return north}
    return core
}

proc port_side {port} {
    if {[regexp {^hit_in\[(\d+)\]$} $port -> bit]} {
        return [expr {$bit < 12 ? "west" : "south"}]
    }
    if {[regexp {^(ro_clk|ro_data\[\d+\]|ro_valid|ro_ready)$} $port]} {
        return east
    }
    return north
}

set pads {}
set signal_pads 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pads $inst
    }
}
check {[llength $pads] == 72} "72 pads ([llength $pads] found)"

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set port [$bterm getName]
    set found 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            set found 1
            incr signal_pads
            set side [pad_side $inst]
            set expected [port_side $port]
            if {$side ne $expected} {
                check 0 "pad of $port on the $side edge, expected $expected"
            }
            set pad_of($port) $inst
        }
    }
    if {!$found} {
        check 0 "port $port reaches a pad"
    }
}
check {$signal_pads == 56} "56 signal pads on their planned edges"

# Supply pads per edge, and fillers on both sides of each
foreach side {west south east north} {
    foreach kind {Vdd Vss IOVdd IOVss} {
        set supply($side,$kind) 0
    }
}
set bare_supplies 0
foreach inst $pads {
    if {![regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} [[$inst getMaster] getName] -> kind]} {
        continue
    }
    incr supply([pad_side $inst],$kind)
    set box [$inst getBBox]
    set neighbours 0
    foreach other [$block getInsts] {
        if {![string match sg13g2_Filler* [[$other getMaster] getName]]} {
            continue
        }
        set obox [$other getBBox]
        if {([$obox xMax] == [$box xMin] || [$obox xMin] == [$box xMax]) &&
            [$obox yMin] == [$box yMin]} {
            incr neighbours
        } elseif {([$obox yMax] == [$box yMin] || [$obox yMin] == [$box yMax]) &&
                  [$obox xMin] == [$box xMin]} {
            incr neighbours
        }
    }
    if {$neighbours < 2} {
        incr bare_supplies
    }
}
check {$bare_supplies == 0} "I/O filler on both sides of every supply pad ($bare_supplies without)"
check {$supply(west,Vdd) == 2 && $supply(west,Vss) == 2} "west edge holds two VDD and two VSS pads"
foreach side {south east north} {
    check {$supply($side,Vdd) == 1 && $supply($side,Vss) == 1 &&
           $supply($side,IOVdd) == 1 && $supply($side,IOVss) == 1} \
        "$side edge holds one VDD, VSS, IOVDD and IOVSS pad"
}

# Hit pads at the southwest ends, clock pad nearest the northeast corner
if {[info exists pad_of(core_clk)]} {
    set clock_x [[$pad_of(core_clk) getBBox] xMin]
    set easternmost 1
    foreach inst $pads {
        if {[pad_side $inst] eq "north" && [[$inst getBBox] xMin] > $clock_x} {
            set easternmost 0
        }
    }
    check $easternmost "core_clk is the pad nearest the northeast corner"
}
set west_hit_top 0
set south_hit_right 0
set west_other_bottom 1e12
set south_other_left 1e12
foreach inst $pads {
    set box [$inst getBBox]
    set is_hit [expr {[lsearch -exact [array get pad_of hit_in*] $inst] >= 0}]
    switch [pad_side $inst] {
        west {
            if {$is_hit} {
                set west_hit_top [expr {max($west_hit_top, [$box yMax])}]
            } else {
                set west_other_bottom [expr {min($west_other_bottom, [$box yMin])}]
            }
        }
        south {
            if {$is_hit} {
                set south_hit_right [expr {max($south_hit_right, [$box xMax])}]
            } else {
                set south_other_left [expr {min($south_other_left, [$box xMin])}]
            }
        }
    }
}
check {$west_hit_top <= $west_other_bottom} "hit_in\[11:0\] at the south end of the west edge"
check {$south_hit_right <= $south_other_left} "hit_in\[23:12\] at the west end of the south edge"

# ==============================================================================
# Verdict
# ==============================================================================
if {$failures > 0} {
    puts "check_floorplan: $failures miss(es)"
    exit 1
}
puts "check_floorplan: all targets met"
exit 0
