# ==============================================================================
# edit.tcl
# Overfilled start, thinned decap, missing spare clusters
# ==============================================================================

set edit_db [[$block getChip] getDb]

if {$stage eq "start"} {
    # Unplaced flops worth about five points of utilization
    set flop [$edit_db findMaster sg13g2_dfrbpq_1]
    for {set n 0} {$n < 3000} {incr n} {
        odb::dbInst_create $block $flop "bad_extra_$n"
    }
    return
}

# Decap: every decap in a 500 um square at the middle of the core, and three
# in five elsewhere. The core's south-west corner lies under SRAM halos on
# release 1.2's layout, so it no longer empties any window.
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {500 * $dbu}]
set west  [expr {([$core xMin] + [$core xMax]) / 2 - $reach / 2}]
set south [expr {([$core yMin] + [$core yMax]) / 2 - $reach / 2}]
set count 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set middle [expr {[$box xMin] - $west >= 0 && [$box xMin] - $west < $reach
                      && [$box yMin] - $south >= 0 && [$box yMin] - $south < $reach}]
    if {$middle || $count % 5 < 3} {
        odb::dbInst_destroy $inst
    }
    incr count
}

# Spares: the southern row of clusters removed, and one cluster untied
set doomed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_0_* $name] || $name eq "spare_1_0_tie_a"} {
        lappend doomed $inst
    }
}
foreach inst $doomed {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
        }
    }
}
foreach inst $doomed {
    odb::dbInst_destroy $inst
}
