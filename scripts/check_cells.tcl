# ==============================================================================
# check_cells.tcl
# Start utilization, decap share and spread, spare reach
# ==============================================================================

set start_db  $::env(CELLS_START_DB)
set final_db  $::env(CELLS_FINAL_DB)
set edit      [expr {[info exists ::env(CELLS_EDIT)] ? $::env(CELLS_EDIT) : ""}]

set utilization_target 52.0
set utilization_margin 1.0
set decap_floor        8.0
set window_um          200.0
set window_step_um     20.0
set window_min_rows    0.2
set spare_reach_um     200.0

set misses 0
proc miss {tag message} {
    global misses
    puts "cells: MISS $tag, $message"
    incr misses
}
proc stop {message} {
    puts "cells: FAIL, $message"
    exit 1
}

# Each database in a database object of its own. The bad cases edit the block
# in memory ($block, $stage) before it is measured.
proc open_block {path stage} {
    global edit
    if {![file exists $path]} {
        stop "no database $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    if {$edit ne ""} {
        if {![file exists $edit]} {
            stop "no edit script $edit"
        }
        puts "cells: $stage database edited by $edit"
        source $edit
    }
    return $block
}

proc physical_master {master} {
    return [regexp {^sg13g2_(decap|fill|antennanp)} [$master getName]]
}

proc um2 {area dbu} {
    return [expr {double($area) / $dbu / $dbu}]
}

# ------------------------------------------------------------------------------
# Start utilization
# ------------------------------------------------------------------------------
# Standard cells entering placement (scan flops included, physical-only cells
# left out) plus the block macros, over the core area
set block [open_block $start_db start]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area  [um2 [expr {double([$core dx]) * [$core dy]}] $dbu]
set cell_area  0.0
set macro_area 0.0
set cell_count  0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [um2 [expr {double([$master getWidth]) * [$master getHeight]}] $dbu]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } elseif {[$master isCore] && ![physical_master $master]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
if {$cell_count == 0 || $macro_count == 0 || $core_area <= 0} {
    stop "no cells, macros or core in $start_db"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "cells: start utilization %.2f%% of %.0f um2 core (%d cells %.0f um2, %d macros %.0f um2), target %.0f%% within %.1f points" \
          $utilization $core_area $cell_count $cell_area $macro_count $macro_area \
          $utilization_target $utilization_margin]
if {abs($utilization - $utilization_target) > $utilization_margin} {
    miss utilization [format "%.2f%% against %.0f%%" $utilization $utilization_target]
}

# ------------------------------------------------------------------------------
# Decap share
# ------------------------------------------------------------------------------
set block [open_block $final_db final]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set row_area 0.0
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $rows] == 0} {
    stop "no rows in $final_db"
}

set decap_area 0.0
set decaps {}
set logic {}
set spare_insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[string match sg13g2_decap_* [$master getName]]} {
        set decap_area [expr {$decap_area + double([$box getDX]) * [$box getDY]}]
        lappend decaps [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[string match spare_* $name] || [$inst isDoNotTouch]} {
        lappend spare_insts $inst
    } elseif {![physical_master $master] && ![string match sg13g2_tie* [$master getName]]} {
        lappend logic [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set decap_pct [expr {100.0 * $decap_area / $row_area}]
puts [format "cells: decap %d cells, %.0f um2, %.2f%% of %.0f um2 of rows (floor %.0f%%)" \
          [llength $decaps] [um2 $decap_area $dbu] $decap_pct [um2 $row_area $dbu] $decap_floor]
if {$decap_pct < $decap_floor} {
    miss decap_share [format "%.2f%% of the row area, under %.0f%%" $decap_pct $decap_floor]
}

# ------------------------------------------------------------------------------
# Decap spread
# ------------------------------------------------------------------------------
# A 200 um window, moved in 20 um steps over the core, must hold the centre of
# a decap cell wherever rows cover at least a fifth of it. Bins of 20 um with
# prefix sums keep this fast.
set bin     [expr {int($window_step_um * $dbu)}]
set columns [expr {([$core dx] + $bin - 1) / $bin}]
set lines   [expr {([$core dy] + $bin - 1) / $bin}]
set x0 [$core xMin]
set y0 [$core yMin]
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
        set decap_bin($i,$j) 0
        set row_bin($i,$j) 0.0
    }
}
foreach point $decaps {
    lassign $point x y
    set i [expr {max(0, min($columns - 1, ($x - $x0) / $bin))}]
    set j [expr {max(0, min($lines - 1, ($y - $y0) / $bin))}]
    incr decap_bin($i,$j)
}
foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    set j0 [expr {max(0, ($ry0 - $y0) / $bin)}]
    set j1 [expr {min($lines - 1, ($ry1 - 1 - $y0) / $bin)}]
    set i0 [expr {max(0, ($rx0 - $x0) / $bin)}]
    set i1 [expr {min($columns - 1, ($rx1 - 1 - $x0) / $bin)}]
    for {set j $j0} {$j <= $j1} {incr j} {
        set by0 [expr {$y0 + $j * $bin}]
        set dy [expr {min($ry1, $by0 + $bin) - max($ry0, $by0)}]
        for {set i $i0} {$i <= $i1} {incr i} {
            set bx0 [expr {$x0 + $i * $bin}]
            set dx [expr {min($rx1, $bx0 + $bin) - max($rx0, $bx0)}]
            if {$dx > 0 && $dy > 0} {
                set row_bin($i,$j) [expr {$row_bin($i,$j) + double($dx) * $dy}]
            }
        }
    }
}
# Prefix sums over (0..i-1, 0..j-1)
for {set i 0} {$i <= $columns} {incr i} {
    set decap_sum($i,0) 0
    set row_sum($i,0) 0.0
}
for {set j 0} {$j <= $lines} {incr j} {
    set decap_sum(0,$j) 0
    set row_sum(0,$j) 0.0
}
for {set i 1} {$i <= $columns} {incr i} {
    for {set j 1} {$j <= $lines} {incr j} {
        set a [expr {$i - 1}]
        set b [expr {$j - 1}]
        set decap_sum($i,$j) [expr {$decap_bin($a,$b) + $decap_sum($a,$j) + $decap_sum($i,$b) - $decap_sum($a,$b)}]
        set row_sum($i,$j) [expr {$row_bin($a,$b) + $row_sum($a,$j) + $row_sum($i,$b) - $row_sum($a,$b)}]
    }
}
set span [expr {int(round($window_um / $window_step_um))}]
set windows 0
set empty   0
set first_empty ""
set window_area [expr {double($span * $bin) * $span * $bin}]
for {set i 0} {$i + $span <= $columns} {incr i} {
    for {set j 0} {$j + $span <= $lines} {incr j} {
        set i1 [expr {$i + $span}]
        set j1 [expr {$j + $span}]
        set rows_in [expr {$row_sum($i1,$j1) - $row_sum($i,$j1) - $row_sum($i1,$j) + $row_sum($i,$j)}]
        if {$rows_in < $window_min_rows * $window_area} {
            continue
        }
        incr windows
        set count [expr {$decap_sum($i1,$j1) - $decap_sum($i,$j1) - $decap_sum($i1,$j) + $decap_sum($i,$j)}]
        if {$count == 0} {
            incr empty
            if {$first_empty eq ""} {
                set first_empty [format "(%.0f, %.0f) um" \
                    [expr {double($x0 + $i * $bin) / $dbu}] [expr {double($y0 + $j * $bin) / $dbu}]]
            }
        }
    }
}
puts [format "cells: decap spread, %d windows of %.0f um with rows, %d without decap" $windows $window_um $empty]
if {$windows == 0} {
    stop "no window holds rows"
}
if {$empty > 0} {
    miss decap_spread "$empty windows of ${window_um} um hold rows but no decap, the first at $first_empty"
}

# ------------------------------------------------------------------------------
# Spare clusters
# ------------------------------------------------------------------------------
# Spares are found by name (spare_ROW_COLUMN_*) or dont_touch. A gate is used
# once an input is on a net with a driver other than its cluster's tie cells,
# or its output drives a sink. A gate that is not used must keep every input
# on the cluster's tie nets, and no gate may leave an input floating (no net
# or no driver). A tied-off cluster gives spare reach while a gate is free.
foreach inst $spare_insts {
    set name [$inst getName]
    if {![regexp {^(spare_\d+_\d+)_} $name -> cluster]} {
        set cluster $name
    }
    lappend members($cluster) $inst
}
set clusters {}
set untied {}
set floating_gates {}
set used_count 0
set free_count 0
foreach cluster [lsort -dictionary [array names members]] {
    set tie_nets {}
    foreach inst $members($cluster) {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend tie_nets [[$iterm getNet] getName]
                }
            }
        }
    }

    set tied 1
    set gates 0
    set free {}
    set used {}
    set xs {}
    set ys {}
    foreach inst $members($cluster) {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            continue
        }
        incr gates
        set use 0
        set floating {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net eq "NULL"} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {[$other isInputSignal]} {
                        set use 1
                    }
                }
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] ne "INPUT"} {
                        set use 1
                    }
                }
                continue
            }
            if {![$iterm isInputSignal] || ($net ne "NULL" && [$net getName] in $tie_nets)} {
                continue
            }
            set driven 0
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driven 1
                    }
                }
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "INPUT"} {
                        set driven 1
                    }
                }
            }
            if {$driven} {
                set use 1
            } else {
                lappend floating [[$iterm getMTerm] getName]
            }
        }

        regsub "^${cluster}_" [$inst getName] "" gate
        if {[llength $floating] > 0} {
            set tied 0
            lappend floating_gates "[$inst getName] [join $floating /]"
        }
        if {$use} {
            lappend used $gate
            incr used_count
            puts "cells: spare gate used, [$inst getName] [[$inst getMaster] getName] in $cluster"
        } elseif {[llength $floating] == 0} {
            lappend free $gate
            incr free_count
        }
    }

    # Free gates by row and column of the cluster grid
    if {!$tied || $gates == 0} {
        lappend untied $cluster
        set shown -
    } else {
        set shown [llength $free]
    }
    if {[regexp {^spare_(\d+)_(\d+)$} $cluster -> row column]} {
        set grid($row,$column) $shown
    } else {
        puts "cells: spare cluster $cluster, $shown of $gates gates free"
    }
    if {[llength $used] > 0} {
        set names [expr {[llength $free] > 0 ? [lsort $free] : "none"}]
        puts "cells: spare cluster $cluster, [llength $free] of $gates gates free ($names), used [lsort $used]"
    }
    if {!$tied || $gates == 0 || [llength $free] == 0} {
        continue
    }
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    lappend clusters [list $cx $cy]
}
set rows    [lsort -integer -unique [lmap key [array names grid] {lindex [split $key ,] 0}]]
set columns [lsort -integer -unique [lmap key [array names grid] {lindex [split $key ,] 1}]]
foreach row $rows {
    set counts [lmap column $columns {expr {[info exists grid($row,$column)] ? $grid($row,$column) : "."}}]
    puts "cells: spare free gates, row $row, columns [lindex $columns 0] to [lindex $columns end]: [join $counts { }]"
}
puts "cells: spares, [array size members] clusters from [llength $spare_insts] cells found by name spare_* or dont_touch,\
      $used_count gates used, $free_count free, [llength $clusters] tied-off clusters with a free gate"
foreach gate [lrange $floating_gates 0 9] {
    lassign $gate name pins
    puts "cells: spare gate $name, input $pins floating"
}
if {[llength $untied] > 0} {
    miss spare_tie "[llength $untied] clusters not tied off ([join [lrange $untied 0 4] {, }])"
}
if {[llength $clusters] == 0} {
    miss spare_reach "no tied-off spare cluster with a free gate"
} else {
    set worst 0.0
    set worst_cell ""
    set beyond 0
    set reach [expr {$spare_reach_um * $dbu}]
    foreach cell $logic {
        lassign $cell name x y
        set best 1e18
        foreach point $clusters {
            lassign $point px py
            set distance [expr {hypot($x - $px, $y - $py)}]
            if {$distance < $best} {
                set best $distance
            }
        }
        if {$best > $reach} {
            incr beyond
        }
        if {$best > $worst} {
            set worst $best
            set worst_cell $name
        }
    }
    puts [format "cells: spare reach, %d logic cells, farthest %.1f um from a cluster with a free gate (%s), limit %.0f um" \
              [llength $logic] [expr {$worst / $dbu}] $worst_cell $spare_reach_um]
    if {$beyond > 0} {
        miss spare_reach [format "%d logic cells farther than %.0f um from a tied-off cluster with a free gate" \
                               $beyond $spare_reach_um]
    }
}

if {$misses > 0} {
    puts "cells: FAIL, $misses misses"
    exit 1
}
puts "cells: PASS"
exit 0
