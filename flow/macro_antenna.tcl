# ------------------------------------------------------------------------------
# macro_antenna.tcl : diodes on the nets that cross a macro edge
# ------------------------------------------------------------------------------

# The abstracts of the interpolator and of the SRAMs carry no antenna areas,
# so the router's check cannot see the gates behind their inputs, nor count
# the wire that their outputs drive into a gate. Every such net gets a diode
# beside the macro pin or beside the gate that it drives. The stricter
# antenna deck found six SRAM inputs over a ratio of 220 in run 14 without
# them. Nets from tie cells are short and are left alone.

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc macro_add_diode {block diode net x y} {
    set count [incr ::macro_diode_count]
    set inst  [odb::dbInst_create $block $diode "macro_diode_$count"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

proc macro_tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set ::macro_diode_count 0
set macros 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    incr macros
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [macro_tied $net]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            macro_add_diode $block $diode $net [$box xMin] [$box yMin]
            continue
        }
        foreach load [$net getITerms] {
            if {[[[$load getInst] getMaster] isBlock] || ![$load isInputSignal]} {
                continue
            }
            set box [[$load getInst] getBBox]
            macro_add_diode $block $diode $net [$box xMax] [$box yMin]
        }
    }
}
if {$macros == 0} {
    utl::error FLW 951 "Macro antennas: no macro in the design"
}

global_connect
detailed_placement
check_placement -verbose
puts "Macro antennas: $::macro_diode_count diodes at $macros macros"
