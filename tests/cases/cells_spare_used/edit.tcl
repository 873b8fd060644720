# ==============================================================================
# edit.tcl : one spare buffer taken into the logic
# ==============================================================================

if {$stage eq "start"} {
    return
}

# Spare buffer of cluster spare_2_3 put ahead of the nearest logic input
# whose net has a driver, as a metal-only change would
set buffer [$block findInst spare_2_3_buf0]
set tie_net [[$buffer findITerm A] getNet]
set box [$buffer getBBox]
set bx [expr {([$box xMin] + [$box xMax]) / 2}]
set by [expr {([$box yMin] + [$box yMax]) / 2}]
set best 1e18
set sink ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![[$inst getMaster] isCore]} {
        continue
    }
    set other [$inst getBBox]
    set distance [expr {hypot(([$other xMin] + [$other xMax]) / 2 - $bx, ([$other yMin] + [$other yMax]) / 2 - $by)}]
    if {$distance >= $best} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                set best $distance
                set sink $iterm
            }
        }
    }
}
if {$sink eq ""} {
    error "no logic input near spare_2_3_buf0"
}

set logic_net [$sink getNet]
set buffered  [odb::dbNet_create $block eco_spare_2_3_buf0]
$buffer setDoNotTouch 0
$tie_net setDoNotTouch 0
$logic_net setDoNotTouch 0
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $logic_net
$sink disconnect
$sink connect $buffered
[$buffer findITerm X] connect $buffered
$buffer setDoNotTouch 1
$tie_net setDoNotTouch 1
puts [format "cells: spare_2_3_buf0 put ahead of %s/%s on %s, %.1f um away" \
          [[$sink getInst] getName] [[$sink getMTerm] getName] [$logic_net getName] \
          [expr {$best / [$block getDbUnitsPerMicron]}]]
