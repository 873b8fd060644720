# ------------------------------------------------------------------------------
# macro_registers.tcl : SRAM interface registers held at their pins
# ------------------------------------------------------------------------------

# Run 15 left hit-buffer read registers up to 296 um from their B_DOUT pins
# (76.3 fF against the pin's 64 fF limit) and the FIFO write-data registers of
# rf_bank1 486 um from A_DIN (0.895 ns against 0.595). Every register joined to
# exactly one SRAM pin, with no other macro on the net, is therefore fixed just
# outside the macro's halo in front of its pin for global placement, so that
# the placer draws its logic toward it. post_global_place.tcl frees them again
# before legalization.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set offset [expr {int(($::env(KIVU_MACRO_HALO) + 1) * $dbu)}]

proc macro_register_of {net pin} {
    set register ""
    foreach iterm [$net getITerms] {
        if {$iterm eq $pin} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            return ""
        }
        set is_flop [string match sg13g2_*df* [[$inst getMaster] getName]]
        if {[$pin isOutputSignal] && [$iterm isInputSignal]} {
            if {$register ne "" || !$is_flop || [[$iterm getMTerm] getName] ne "D"} {
                return ""
            }
            set register $inst
        }
        if {[$pin isInputSignal] && [$iterm isOutputSignal]} {
            if {!$is_flop} {
                return ""
            }
            set register $inst
        }
    }
    return $register
}

set ::kivu_pinned_registers {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock] || ![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
        continue
    }
    set outline [$macro getBBox]
    set count   0
    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set register [macro_register_of $net $pin]
        if {$register eq "" || [$register getPlacementStatus] in {FIRM LOCKED FIXED}} {
            continue
        }

        # Nearest macro edge to the pin, and a spot one halo beyond it
        set box [$pin getBBox]
        set x   [expr {([$box xMin] + [$box xMax]) / 2}]
        set y   [expr {([$box yMin] + [$box yMax]) / 2}]
        set width  [[$register getMaster] getWidth]
        set height [[$register getMaster] getHeight]
        set gaps [dict create \
            south [expr {$y - [$outline yMin]}] north [expr {[$outline yMax] - $y}] \
            west  [expr {$x - [$outline xMin]}] east  [expr {[$outline xMax] - $x}]]
        set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
        switch $edge {
            south { set x [expr {$x - $width / 2}]; set y [expr {[$outline yMin] - $offset - $height}] }
            north { set x [expr {$x - $width / 2}]; set y [expr {[$outline yMax] + $offset}] }
            west  { set x [expr {[$outline xMin] - $offset - $width}]; set y [expr {$y - $height / 2}] }
            east  { set x [expr {[$outline xMax] + $offset}]; set y [expr {$y - $height / 2}] }
        }
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        lappend ::kivu_pinned_registers [$register getName]
        incr count
    }
    puts "Macro registers: [$macro getName] $count registers held at its pins"
}
puts "Macro registers: [llength $::kivu_pinned_registers] in all"
