# ==============================================================================
# write_views.tcl
# Abstract, netlists and pad table from the final database
# ==============================================================================

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(HANDOFF_OUT)

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
write_abstract_lef $out/lef/kivu_tdc.lef

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# The plain netlist leaves out the cells without signal pins. It keeps the
# antenna diodes, which 6_final.v drops, since the routed parasitics name
# their pins. The supply netlist keeps fill, decap and I/O fillers too and
# leaves out only the bond pads, which are metal alone with no netlist view
# in the kit.
set physical_types {COVER* CORE_SPACER CORE_WELLTAP ENDCAP* PAD_SPACER}
set physical {}
set bond_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        foreach pattern $physical_types {
            if {[string match $pattern $type]} {
                lappend physical [$master getName]
                break
            }
        }
        if {[string match COVER* $type]} {
            lappend bond_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/verilog/kivu_tdc.v
write_verilog -include_pwr_gnd -remove_cells $bond_masters $out/verilog/kivu_tdc.pg.v

# ------------------------------------------------------------------------------
# Bond pads and their I/O cells
# ------------------------------------------------------------------------------
set die    [$block getDieArea]
set width  [$die xMax]
set height [$die yMax]

set bonds {}
set pads  {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match COVER* $type]} {
        lappend bonds $inst
    } elseif {[string match PAD* $type] && $type ne "PAD_SPACER"} {
        lappend pads $inst
    }
}
if {[llength $bonds] == 0} {
    puts "handoff: FAIL, no bond pads in $::env(HANDOFF_DB)"
    exit 1
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pad numbers run counterclockwise from the north end of the west edge
set rows {}
foreach bond $bonds {
    lassign [centre $bond] x y
    set gaps [list west $x south $y east [expr {$width - $x}] north [expr {$height - $y}]]
    set side west
    foreach {edge gap} $gaps {
        if {$gap < [dict get $gaps $side]} {
            set side $edge
        }
    }
    switch $side {
        west  { set key [expr {$height - $y}] }
        south { set key [expr {$width + $x}] }
        east  { set key [expr {$width + $height + $y}] }
        north { set key [expr {2 * $width + 2 * $height - $x}] }
    }

    set net [[lindex [$bond getITerms] 0] getNet]
    if {$net eq "NULL"} {
        puts "handoff: FAIL, bond pad [$bond getName] on no net"
        exit 1
    }
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} {
        puts "handoff: FAIL, bond pad [$bond getName] on net [$net getName], which is no chip port"
        exit 1
    }
    switch [$bterm getSigType] {
        POWER   { set kind supply; set direction power }
        GROUND  { set kind supply; set direction ground }
        default { set kind signal; set direction [string tolower [$bterm getIoType]] }
    }

    set nearest ""
    set nearest_gap -1
    foreach pad $pads {
        lassign [centre $pad] pad_x pad_y
        set gap [expr {abs($pad_x - $x) + abs($pad_y - $y)}]
        if {$nearest_gap < 0 || $gap < $nearest_gap} {
            set nearest     $pad
            set nearest_gap $gap
        }
    }
    set on_net 0
    foreach iterm [$nearest getITerms] {
        if {[$iterm getNet] eq $net} {
            set on_net 1
        }
    }
    if {!$on_net} {
        puts "handoff: FAIL, bond pad [$bond getName] on [$net getName], nearest I/O cell [$nearest getName] is not"
        exit 1
    }

    lappend rows [list $key $side [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [$net getName] $kind $direction [$nearest getName] [[$nearest getMaster] getName]]
}

set rows [lsort -integer -index 0 $rows]
set table [open $out/kivu_tdc_pads.csv w]
puts $table "pad,side,x_um,y_um,net,kind,direction,pad_instance,pad_cell"
set number 0
foreach row $rows {
    lassign $row key side x y net kind direction instance cell
    incr number
    puts $table [format "%d,%s,%.3f,%.3f,%s,%s,%s,%s,%s" $number $side $x $y $net $kind $direction $instance $cell]
}
close $table

set signals [llength [lsearch -all -index 5 $rows signal]]
puts "handoff: [llength $rows] bond pads, $signals signal and [expr {[llength $rows] - $signals}] supply, die [expr {double($width) / $dbu}] x [expr {double($height) / $dbu}] um"
