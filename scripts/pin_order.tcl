# ==============================================================================
# pin_order.tcl
# Bond pad order table from a final database
# ==============================================================================

proc stop {message} {
    puts "pin-order: FAIL, $message"
    exit 1
}

foreach variable {PIN_ORDER_DB PIN_ORDER_OUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        stop "$variable is not set"
    }
}
if {![file isfile $::env(PIN_ORDER_DB)]} {
    stop "no database $::env(PIN_ORDER_DB)"
}
read_db $::env(PIN_ORDER_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Pads and their bond pads
# ------------------------------------------------------------------------------
# Supply pads carry no port of their own, so their signal is the net on the
# pad cell's own supply pin.
set supply_pins {
    sg13g2_IOPadVdd   vdd
    sg13g2_IOPadVss   vss
    sg13g2_IOPadIOVdd iovdd
    sg13g2_IOPadIOVss iovss
}

set rows   {}
set ported {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {$type ni {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
        continue
    }
    set name [$inst getName]
    set bond [$block findInst "IO_BOND_$name"]
    if {$bond eq "NULL"} {
        stop "pad $name has no bond pad IO_BOND_$name"
    }

    if {$type eq "PAD_POWER"} {
        if {![dict exists $supply_pins [$master getName]]} {
            stop "supply pad $name is a [$master getName], which has no known supply pin"
        }
        set net [[$inst findITerm [dict get $supply_pins [$master getName]]] getNet]
        if {$net eq "NULL"} {
            stop "supply pad $name is on no net"
        }
        set signal    [$net getName]
        set direction supply
    } else {
        set net [[$inst findITerm pad] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
            stop "pad $name reaches no single port"
        }
        set port      [lindex [$net getBTerms] 0]
        set signal    [$port getName]
        set direction [string map {INPUT in OUTPUT out INOUT inout} [$port getIoType]]
        lappend ported $signal
    }
    set drive --
    if {[regexp {(\d+)mA$} [$master getName] -> milliamps]} {
        set drive "$milliamps mA"
    }

    # Bond pad centre from the die's southwest corner, side from the nearest edge
    set box [$bond getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $dbu}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $dbu}]
    set width  [expr {double([$die dx]) / $dbu}]
    set height [expr {double([$die dy]) / $dbu}]
    set edges [list \
        [list West  $x] \
        [list South $y] \
        [list East  [expr {$width - $x}]] \
        [list North [expr {$height - $y}]]]
    set side [lindex [lsort -real -index 1 $edges] 0 0]

    # Counterclockwise from the northernmost pad of the west side
    switch $side {
        West  {set order [list 0 [expr {-$y}]]}
        South {set order [list 1 $x]}
        East  {set order [list 2 $y]}
        North {set order [list 3 [expr {-$x}]]}
    }
    lappend rows [list {*}$order $side $x $y $signal $direction $drive [$master getName]]
}

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------
if {[llength $rows] == 0} {
    stop "no pads in $::env(PIN_ORDER_DB)"
}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    set hits [llength [lsearch -all -exact $ported [$port getName]]]
    if {$hits != 1} {
        stop "port [$port getName] is on $hits pads"
    }
}
set bond_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "COVER"} {
        incr bond_count
    }
}
if {$bond_count != [llength $rows]} {
    stop "$bond_count bond pads for [llength $rows] pads"
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

set header {Pad Side "X, um" "Y, um" Signal Direction Drive "Pad cell"}
set lines {}
set number 0
foreach row $rows {
    lassign $row group key side x y signal direction drive cell
    incr number
    lappend lines [list $number $side [format %.1f $x] [format %.1f $y] "``$signal``" $direction $drive "``$cell``"]
}

set widths {}
for {set column 0} {$column < [llength $header]} {incr column} {
    set width [string length [lindex $header $column]]
    foreach line $lines {
        set width [expr {max($width, [string length [lindex $line $column]])}]
    }
    lappend widths $width
}
proc table_line {widths cells} {
    set parts {}
    foreach width $widths cell $cells {
        lappend parts [format "%-${width}s" $cell]
    }
    return [string trimright [join $parts " "]]
}
set rule [table_line $widths [lmap width $widths {string repeat = $width}]]

set out [open $::env(PIN_ORDER_OUT) w]
puts $out $rule
puts $out [table_line $widths $header]
puts $out $rule
foreach line $lines {
    puts $out [table_line $widths $line]
}
puts $out $rule
close $out
puts "pin-order: [llength $lines] bond pads of [$block getName] written to $::env(PIN_ORDER_OUT)"
exit 0
