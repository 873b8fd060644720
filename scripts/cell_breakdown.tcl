# ==============================================================================
# cell_breakdown.tcl
# Instances of a database by origin
# ==============================================================================

if {![info exists ::env(BREAKDOWN_DB)] || ![file isfile $::env(BREAKDOWN_DB)]} {
    puts "cell-breakdown: FAIL, no database in BREAKDOWN_DB"
    exit 1
}
read_db $::env(BREAKDOWN_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "cell-breakdown: FAIL, no block in $::env(BREAKDOWN_DB)"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
# Each class is a test on the instance name, master name and master type, and
# on whether the cell drives a clock net. The placed-cell figure counts the
# standard cells without tap, decap and fill, as the flow's final report does.
set repair_names {^(place|fanout|wire|load_slew|max_length|eco_pin_buffer)\d+$}
set setup_names  {^(rebuffer|split|clone)\d+$}

set classes {
    logic       placed  "Synthesized logic"
        {$type eq "CORE" && [regexp {^(_\d+_$|u_core\.)} $name]
         && ![regexp {^sg13g2_(tie|[a-z]*lgcp)} $master]}
    lockup      placed  "Scan lock-up latches"
        {[regexp {^scan_lockup_\d+_\d+$} $name]}
    tree        placed  "Clock tree buffers"
        {[regexp {^clkbuf_} $name]}
    balance     placed  "Clock balance buffers and delay stages"
        {[regexp {^(clkbal|clksplit)_\d+$} $name]}
    dummy       placed  "Clock tree dummy loads"
        {[regexp {^clkload\d+$} $name]}
    clock_fix   placed  "Repair buffers on clock nets"
        {[regexp $repair_names $name] && $clock_driver}
    gate        placed  "Clock gates"
        {[regexp {^sg13g2_[a-z]*lgcp} $master]}
    repair      placed  "Design repair buffers"
        {[regexp $repair_names $name] && !$clock_driver}
    setup       placed  "Setup repair buffers"
        {[regexp $setup_names $name]}
    hold        placed  "Hold buffers, both modes"
        {[regexp {^(hold|shift_hold_delay)\d+$} $name]}
    spare       placed  "Spare cells (ties included)"
        {[regexp {^spare_\d+_\d+_} $name]}
    tie         placed  "Tie cells"
        {[regexp {^sg13g2_tie(hi|lo)$} $master] && ![regexp {^spare_} $name]}
    diode_edge  placed  "Antenna diodes at macro edges"
        {$type eq "CORE_ANTENNACELL" && [regexp {^(interp|macro)_diode_\d+$} $name]}
    diode_route placed  "Antenna diodes, router repair"
        {$type eq "CORE_ANTENNACELL" && ![regexp {^(interp|macro)_diode_} $name]}
    tap         physical "Tap cells"
        {$type eq "CORE_WELLTAP" || [regexp {tap} $master]}
    decap       physical "Decap cells"
        {[regexp {^sg13g2_decap_} $master]}
    fill        physical "Fill cells"
        {[regexp {^sg13g2_fill_} $master]}
    signal_pad  ring    "Signal pads"
        {$type in {PAD_INPUT PAD_OUTPUT PAD_INOUT}}
    supply_pad  ring    "Supply pads"
        {$type eq "PAD_POWER"}
    pad_filler  ring    "Pad fillers and corners"
        {$type eq "PAD_SPACER"}
    bond_pad    ring    "Bond pads"
        {$type eq "COVER"}
    sram        macro   "SRAM macros"
        {$type eq "BLOCK" && [regexp {^RM_IHPSG13_} $master]}
    interp      macro   "Interpolator"
        {$type eq "BLOCK" && $master eq "tdc_interp"}
}

set class_keys {}
foreach {key group label test} $classes {
    lappend class_keys $key
    set count($key) 0
    set area($key)  0.0
}

# ------------------------------------------------------------------------------
# Clock drivers
# ------------------------------------------------------------------------------
set clock_drivers [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set clock_drivers [[$iterm getInst] getName] 1
        }
    }
}

# ------------------------------------------------------------------------------
# Classify
# ------------------------------------------------------------------------------
set unclassified {}
set ambiguous    {}
set flops        0
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set cell   [$inst getMaster]
    set master [$cell getName]
    set type   [$cell getType]
    set clock_driver [dict exists $clock_drivers $name]

    set matches {}
    foreach {key group label test} $classes {
        if $test {
            lappend matches $key
        }
    }
    if {[llength $matches] == 0} {
        lappend unclassified "$name ($master)"
        continue
    }
    if {[llength $matches] > 1} {
        lappend ambiguous "$name ($master): [join $matches {, }]"
        continue
    }
    set key [lindex $matches 0]
    incr count($key)
    set area($key) [expr {$area($key) + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
    if {$key eq "logic" && [$cell isSequential]} {
        incr flops
    }
}

set failed 0
if {[llength $unclassified] > 0} {
    puts "cell-breakdown: FAIL, [llength $unclassified] instances in no class: [join [lrange $unclassified 0 4] {, }]"
    set failed 1
}
if {[llength $ambiguous] > 0} {
    puts "cell-breakdown: FAIL, [llength $ambiguous] instances in more than one class: [join [lrange $ambiguous 0 4] {; }]"
    set failed 1
}
if {$failed} {
    exit 1
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
set rule [string repeat - 66]
proc row {label cells um2} {
    puts [format "%-46s %8s %10s" $label $cells $um2]
}
proc total_of {group} {
    global classes count area
    set cells 0
    set um2 0.0
    foreach {key class_group label test} $classes {
        if {$class_group eq $group} {
            incr cells $count($key)
            set um2 [expr {$um2 + $area($key)}]
        }
    }
    return [list $cells $um2]
}

puts "Instances of [$block getName] in [file tail $::env(BREAKDOWN_DB)] by origin"
puts $rule
row Class Cells "Area, um2"
puts $rule
set instances 0
foreach {group heading} {
    placed   "Placed cells"
    physical "Physical-only cells, not in the placed count"
    ring     "Pad ring"
    macro    "Macros"
} {
    foreach {key class_group label test} $classes {
        if {$class_group ne $group} {
            continue
        }
        row "  $label" $count($key) [format %.0f $area($key)]
        if {$key eq "logic"} {
            row "    of which flip-flops" $flops ""
        }
    }
    lassign [total_of $group] cells um2
    row $heading $cells [format %.0f $um2]
    puts $rule
    incr instances $cells
}
row "All instances" $instances ""
exit 0
