# ------------------------------------------------------------------------------
# repair_buffers.tcl : design-repair buffers by the net they serve
# ------------------------------------------------------------------------------

# Connectivity alone is read, with no Liberty and no timing. Buffers named
# placeN come from repair_design inside timing-driven global placement and
# their name gives no cause, so every tree is also given the least number of
# buffers that the fanout limit of 8 (default_max_fanout of the kit's
# Liberty) needs by itself.

set database $::env(REPAIR_DB)
if {![file exists $database]} {
    puts "repair-buffers: FAIL, no database $database"
    exit 1
}
read_db $database
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set max_fanout 8
set groups {scan_en test_mode resets clock_gates search macro_pins pads clock_nets other}

proc repair_buffer {inst} {
    return [regexp {^(place|fanout|wire|load_slew|max_cap|max_length)\d+$} [$inst getName]]
}
proc buffer_cell {inst} {
    return [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc cell_area {inst} {
    global micron
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# Driver at the top of a chain of buffers: its name, master and pin
proc root_driver {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            set ports [$net getBTerms]
            if {[llength $ports] == 0} {
                return ""
            }
            return [list [[lindex $ports 0] getName] port ""]
        }
        set inst [$driver getInst]
        if {![buffer_cell $inst]} {
            return [list "[$inst getName]/[[$driver getMTerm] getName]" [$inst getMaster] $driver]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Repair buffers by name and their trees
# ------------------------------------------------------------------------------
set named    0
set untraced {}
set trees    [dict create]
foreach inst [$block getInsts] {
    if {![repair_buffer $inst]} {
        continue
    }
    incr named
    if {![buffer_cell $inst]} {
        lappend untraced [$inst getName]
        continue
    }

    # Up through repair buffers to the root net
    set current $inst
    set root    ""
    for {set depth 0} {$depth < 256} {incr depth} {
        set input [$current findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set driver [driver_of [$input getNet]]
        if {$driver eq "" || ![repair_buffer [$driver getInst]] || ![buffer_cell [$driver getInst]]} {
            set root [$input getNet]
            break
        }
        set current [$driver getInst]
    }
    if {$root eq ""} {
        lappend untraced [$inst getName]
        continue
    }
    dict lappend trees $root $inst
}

# ------------------------------------------------------------------------------
# Loads of each tree
# ------------------------------------------------------------------------------
proc load_kind {iterm} {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
        return macro
    }
    if {[string match sg13g2_IOPad* $master]} {
        return pad
    }
    if {$pin eq "SCE"} {
        return scan_enable
    }
    if {$pin in {RESET_B SET_B}} {
        return reset
    }
    if {$pin eq "GATE" && [string match sg13g2_slgcp* $master]} {
        return gate_enable
    }
    return logic
}

# Block that a tree feeds, from the registers and macros that its loads
# reach within a few gates, because the synthesized gates carry no hierarchy
proc module_of {name} {
    set path [lrange [split [string map {\\ {}} $name] .] 0 end-1]
    return [regsub -all {\[\d+\]} [join [lrange $path 0 1] .] {}]
}
proc endpoint_cell {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl]|slgcp|IOPad)} [$master getName]]}]
}
proc load_module {iterms} {
    set modules [dict create]
    set visited [dict create]
    set frontier $iterms
    for {set level 0} {$level < 8 && [llength $frontier] > 0} {incr level} {
        set next {}
        foreach iterm $frontier {
            set inst [$iterm getInst]
            if {[endpoint_cell $inst]} {
                set module [module_of [$inst getName]]
                if {$module ne ""} {
                    dict incr modules $module
                }
                continue
            }
            if {[dict exists $visited [$inst getId]] || [dict size $visited] > 2000} {
                continue
            }
            dict set visited [$inst getId] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    foreach load [[$output getNet] getITerms] {
                        if {[$load isInputSignal]} {
                            lappend next $load
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    if {[dict size $modules] == 0} {
        return "-"
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $modules] 0]
}

proc majority {kinds total kind} {
    return [expr {[dict exists $kinds $kind] && 2 * [dict get $kinds $kind] > $total}]
}

set summary [dict create]
foreach group $groups {
    dict set summary $group {buffers 0 area 0.0 trees 0 loads 0 floor 0 over 0 causes {} modules {} roots {}}
}
set tree_lines {}
set shorted    {}
foreach net [dict keys $trees] {
    set root_net [$net getName]
    set root     [root_driver $net]
    set buffers  0
    set area     0.0
    set causes   [dict create]
    set kinds    [dict create]
    set loads    0
    set diodes   0
    set sinks    {}
    set pins     [dict create]

    # Down through repair buffers to the loads
    set frontier [list $net]
    while {[llength $frontier] > 0} {
        set next {}
        foreach wire $frontier {
            set drivers 0
            foreach iterm [$wire getITerms] {
                if {[$iterm isOutputSignal]} {
                    incr drivers
                }
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[repair_buffer $inst] && [buffer_cell $inst]} {
                    incr buffers
                    set area [expr {$area + [cell_area $inst]}]
                    regexp {^([a-z_]+?)\d+$} [$inst getName] -> prefix
                    dict incr causes $prefix
                    set output [[$inst findITerm X] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                    continue
                }
                # Macro pin diodes are left out of the loads, because they
                # were placed after the design repair of the place stage
                if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
                    incr diodes
                    continue
                }
                incr loads
                lappend sinks $iterm
                dict incr kinds [load_kind $iterm]
                dict incr pins "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
            }
            if {$drivers > 1} {
                lappend shorted [$wire getName]
            }
        }
        set frontier $next
    }

    # Group from the root first, then from most of the loads
    lassign $root root_label root_master root_pin
    set root_name  [lindex [split $root_label /] 0]
    set root_macro [expr {$root_pin ne "" && [$root_master isBlock]}]
    set module     [load_module $sinks]
    if {$root eq ""} {
        set group other
    } elseif {$root_name eq "u_pad_scan_en" || [majority $kinds $loads scan_enable]} {
        set group scan_en
    } elseif {[regexp {^u_pad_(core_clk|ro_clk|spi_sck)$} $root_name] || [$net getSigType] eq "CLOCK"} {
        set group clock_nets
    } elseif {$root_name eq "u_pad_test_mode"} {
        set group test_mode
    } elseif {$root_name in {u_pad_core_rst_n u_pad_ro_rst_n}
              || [regexp {reset_sync|reset_to_core} $root_name]
              || [majority $kinds $loads reset]} {
        set group resets
    } elseif {[majority $kinds $loads gate_enable]} {
        set group clock_gates
    } elseif {[dict exists $kinds macro] || $root_macro} {
        set group macro_pins
    } elseif {[regexp {^u_core\.(u_hit_buffer\.)?rd_data} $root_net]
              || [regexp {^u_core\.u_hit_buffer\.rd_data} $root_name]
              || [module_of $root_name] eq "u_core.u_win_search"
              || $module eq "u_core.u_win_search"} {
        set group search
    } elseif {[string match u_pad_* $root_name] || [dict exists $kinds pad]} {
        set group pads
    } else {
        set group other
    }

    # Least buffers for the fanout limit: every buffer adds max_fanout - 1
    # load places to the driver's own max_fanout
    set floor 0
    if {$loads > $max_fanout} {
        set floor [expr {($loads - 2) / ($max_fanout - 1)}]
    }

    # Span of the root pin and the loads
    set xs {}
    set ys {}
    foreach iterm [concat $sinks $root_pin] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    set span 0.0
    if {[llength $xs] > 0} {
        set xs [lsort -real $xs]
        set ys [lsort -real $ys]
        set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $micron}]
    }

    # Group sums
    set entry [dict get $summary $group]
    dict incr entry buffers $buffers
    dict set  entry area [expr {[dict get $entry area] + $area}]
    dict incr entry trees
    dict incr entry loads $loads
    dict incr entry floor $floor
    dict incr entry over [expr {max(0, $buffers - $floor)}]
    set entry_causes [dict get $entry causes]
    dict for {prefix count} $causes {
        dict incr entry_causes $prefix $count
    }
    dict set entry causes $entry_causes
    set entry_modules [dict get $entry modules]
    dict incr entry_modules $module $buffers
    dict set entry modules $entry_modules
    dict lappend entry roots [list $buffers $loads $span $root_net $root_label]
    dict set summary $group $entry

    set top_pins    [lrange [lsort -stride 2 -index 1 -integer -decreasing $pins] 0 5]
    set master_name [expr {$root_pin eq "" ? "port" : [$root_master getName]}]
    lappend tree_lines [list $buffers $group $root_net $root_label $master_name $loads $diodes \
                            $floor [format %.0f $span] $module \
                            $causes $top_pins]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
puts "repair-buffers: database $database"
puts "repair-buffers: fo8 min is the least buffers that a fanout of $max_fanout needs,\
      over is the buffers above it (slew, capacitance, wire length)"
puts [format "repair-buffers: %-12s %8s %10s %6s %7s %8s %6s  %s" \
          group buffers "area um2" trees loads "fo8 min" over "by name"]
set counted    0
set total_area 0.0
foreach group $groups {
    set entry [dict get $summary $group]
    set count [dict get $entry buffers]
    incr counted $count
    set total_area [expr {$total_area + [dict get $entry area]}]
    set names [join [lmap {prefix number} [dict get $entry causes] {list $prefix $number}] ", "]
    puts [format "repair-buffers: %-12s %8d %10.1f %6d %7d %8d %6d  %s" $group $count \
              [dict get $entry area] [dict get $entry trees] [dict get $entry loads] \
              [dict get $entry floor] [dict get $entry over] $names]
}
puts [format "repair-buffers: %-12s %8d %10.1f" total $counted $total_area]

puts "repair-buffers: largest trees (group, buffers, loads, span um, root net, root driver)"
foreach group $groups {
    set roots [lsort -index 0 -integer -decreasing [dict get $summary $group roots]]
    foreach root [lrange $roots 0 4] {
        lassign $root count loads span net driver
        puts [format "repair-buffers:   %-12s %5d %6d %6.0f  %s  %s" $group $count $loads $span $net $driver]
    }
}

puts "repair-buffers: buffers by the block that the loads reach (group, block, buffers)"
foreach group $groups {
    set modules [lsort -stride 2 -index 1 -integer -decreasing [dict get $summary $group modules]]
    foreach {module count} [lrange $modules 0 19] {
        puts [format "repair-buffers:   %-12s %-28s %6d" $group $module $count]
    }
}

# ------------------------------------------------------------------------------
# Tie cells and what they hold
# ------------------------------------------------------------------------------
set tie_cells  [dict create]
set tie_pins   [dict create]
set macro_pins [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
        continue
    }
    set kind none
    set net  [[$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
    if {$net ne "NULL"} {
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set target [$load getInst]
            if {[[$target getMaster] isBlock]} {
                set kind macro
                set pin [regsub {\[\d+\]$} [[$load getMTerm] getName] {}]
                dict incr macro_pins "$pin $master"
            } elseif {[string match spare_* [$target getName]]} {
                set kind spare
            } elseif {[regexp {^sg13g2_(s?df|dl[hl])} [[$target getMaster] getName]]} {
                set kind "register [[$load getMTerm] getName]"
            } else {
                set kind logic
            }
            dict incr tie_pins "$kind $master"
        }
    }
    dict incr tie_cells "$kind $master"
}
puts "repair-buffers: tie cells by what they hold (loads, master, cells, pins)"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $tie_cells] {
    set pins [expr {[dict exists $tie_pins $key] ? [dict get $tie_pins $key] : 0}]
    puts [format "repair-buffers:   tie %-32s %6d %6d" $key $count $pins]
}
puts "repair-buffers: tied macro pins (pin, master, pins)"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $macro_pins] {
    puts [format "repair-buffers:   tied %-32s %6d" $key $count]
}

if {[info exists ::env(REPAIR_TREES)]} {
    set out [open $::env(REPAIR_TREES) w]
    foreach line [lsort -index 0 -integer -decreasing $tree_lines] {
        puts $out [join $line "\t"]
    }
    close $out
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {[llength $untraced] > 0} {
    puts "repair-buffers: FAIL, [llength $untraced] repair cells not traced to a driver\
          through buffers: [lrange $untraced 0 4]"
    exit 1
}
if {[llength $shorted] > 0} {
    puts "repair-buffers: FAIL, [llength $shorted] tree nets with more than one driver:\
          [lrange $shorted 0 4]"
    exit 1
}
if {$counted != $named} {
    puts "repair-buffers: FAIL, $counted buffers in groups but $named named"
    exit 1
}
puts "repair-buffers: $named buffers in [dict size $trees] trees, all in groups"
