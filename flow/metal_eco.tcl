# ------------------------------------------------------------------------------
# metal_eco.tcl : revision-2 patch in the metal layers
# ------------------------------------------------------------------------------

read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set_thread_count $::env(ECO_THREADS)

set report [open $::env(ECO_REPORT) w]
proc note {text} {
    puts "eco: $text"
    puts $::report $text
}

# A register by its RTL name, with synthesis's suffix after the '$'
proc inst_of {register} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[string first "$register\$" $name] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] instances for register $register"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc cell_places {} {
    set places [dict create]
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set places_before [cell_places]

# ------------------------------------------------------------------------------
# Nets of the base that the patch joins
# ------------------------------------------------------------------------------
# Revision 1 reads 0 in STATUS bit 7 and 0x4B5401 in CHIP_ID, so where the
# patch selects, the base's next state of read_word[7] is 0, that of bit 1 is
# 0 and that of bit 0 is 1. Bit 7 therefore takes queue_full at a read of
# STATUS, and bits 0 and 1 swap their next states at a read of CHIP_ID.
# The queue's eighth valid flop is aged[89] in the base: the revision-2
# synthesis names it u_trig_queue.full, and that is the only register whose
# name differs between the two syntheses.
set regs u_core.u_cfg_regs
set nets [dict create]
for {set bit 0} {$bit < 7} {incr bit} {
    dict set nets addr$bit [pin_net [inst_of "$regs.read_addr\[$bit\]"] Q]
}
dict set nets respond    [pin_net [inst_of $regs.respond] Q]
dict set nets queue_full [pin_net [inst_of "u_core.u_trig_queue.aged\[89\]"] Q]
set flops [dict create]
foreach bit {0 1 7} {
    set flop [inst_of "$regs.read_word\[$bit\]"]
    dict set flops word$bit $flop
    dict set nets next$bit [pin_net $flop D]
}

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
# gate, cell, input pins and their nets (low is the cluster's tie net),
# output net (new nets start with rev2_), and the flop D pin that the
# output takes over
set patch {
    {addr_65_zero   nor2_2  {A addr6 B addr5}                   rev2_addr_65_zero   {}}
    {addr_43_zero   nor2_2  {A addr4 B addr3}                   rev2_addr_43_zero   {}}
    {addr_high_n    nand2_2 {A rev2_addr_65_zero B rev2_addr_43_zero} rev2_addr_high_n {}}
    {addr_20_n      nand2_2 {A addr2 B addr0}                   rev2_addr_20_n      {}}
    {addr_odd_4     nor2_2  {A rev2_addr_high_n B rev2_addr_20_n} rev2_addr_odd_4   {}}
    {read_odd_4_n   nand2_2 {A rev2_addr_odd_4 B respond}       rev2_read_odd_4_n   {}}
    {read_status    nor2_2  {A rev2_read_odd_4_n B addr1}       rev2_read_status    {}}
    {read_chip_id   nor2_2  {A rev2_read_odd_4_n B rev2_read_status} rev2_read_chip_id {}}
    {word7_next     mux2_1  {A0 next7 A1 queue_full S rev2_read_status} rev2_word7_next word7}
    {word1_next     mux2_1  {A0 next1 A1 next0 S rev2_read_chip_id}     rev2_word1_next word1}
    {word0_next     mux2_1  {A0 next0 A1 next1 S rev2_read_chip_id}     rev2_word0_next word0}
}

# ------------------------------------------------------------------------------
# Free spare gates
# ------------------------------------------------------------------------------
# A gate is free while every input sits on its cluster's tie nets and its
# output drives nothing.
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_(.*)$} [$inst getName] -> cluster role]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
        dict set clusters $cluster tie [pin_net $inst L_LO]
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [sinks $net] > 0} {
            set free 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_* [$net getName]])} {
            set free 0
        }
    }
    dict set clusters $cluster gates $inst [list [string range $master 7 end] $free]
    dict set clusters $cluster center [center $inst]
}
note "spare clusters: [dict size $clusters]"

# Each gate comes from the cluster nearest the pins that it joins, and no
# cluster gives more than half of its eight gates, so every cluster keeps
# free gates for a later change.
set cluster_limit 4
set used [dict create]
foreach cluster [dict keys $clusters] {
    dict set used $cluster {}
}

# Points that a net reaches: its pins in the base, and the patch gates
# already chosen that join it
proc net_points {name} {
    set points {}
    if {[dict exists $::joined $name]} {
        set points [dict get $::joined $name]
    }
    if {[dict exists $::nets $name]} {
        foreach iterm [[dict get $::nets $name] getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                lappend points [center [$iterm getInst]]
            }
        }
    }
    return $points
}

proc distance_to {point points} {
    set best ""
    foreach other $points {
        set d [expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}]
        if {$best eq "" || $d < $best} {
            set best $d
        }
    }
    return $best
}

proc gate_nets {gate} {
    lassign $gate name cell inputs output flop
    set names [list $output]
    foreach {pin net} $inputs {
        if {$net ne "low"} {
            lappend names $net
        }
    }
    return $names
}

# Wire to the nearest known pin of each net that a gate joins, and to the
# flop that it drives
proc gate_cost {gate spare} {
    lassign $gate name cell inputs output flop
    set cost 0
    foreach net [gate_nets $gate] {
        set points [net_points $net]
        if {[llength $points] > 0} {
            incr cost [distance_to [center $spare] $points]
        }
    }
    if {$flop ne ""} {
        incr cost [distance_to [center $spare] [list [center [dict get $::flops $flop]]]]
    }
    return $cost
}

# Free gates of a kind, one for each cluster under the limit
proc candidates {cell} {
    set found {}
    dict for {cluster info} $::clusters {
        if {[llength [dict get $::used $cluster]] >= $::cluster_limit} {
            continue
        }
        dict for {inst kind} [dict get $info gates] {
            lassign $kind master free
            if {$master eq $cell && $free && $inst ni [dict get $::used $cluster]} {
                lappend found [list $cluster $inst]
                break
            }
        }
    }
    return $found
}

proc take {gate cluster spare cost} {
    lassign $gate name cell
    dict lappend ::used $cluster $spare
    foreach net [gate_nets $gate] {
        dict lappend ::joined $net [center $spare]
    }
    dict set ::choice $name $spare
    note [format "gate %-13s %-8s %-22s %7.1f um to the nearest pin of each net" \
              $name $cell [$spare getName] [expr {double($cost) / $::dbu}]]
}

# The three muxes drive flops whose pins are fixed, and every cluster holds
# one mux, so they are placed together: each order of the six nearest
# free muxes is tried. The decode follows in signal order, each gate
# between the address flops and the gates already placed.
set joined [dict create]
set choice [dict create]
set drivers [lrange $patch end-2 end]
set nearest {}
foreach candidate [candidates mux2_1] {
    set total 0
    foreach gate $drivers {
        incr total [gate_cost $gate [lindex $candidate 1]]
    }
    lappend nearest [list $total {*}$candidate]
}
set nearest [lrange [lsort -integer -index 0 $nearest] 0 5]
set best ""
foreach first $nearest {
    foreach second $nearest {
        foreach third $nearest {
            set spares [list [lindex $first 2] [lindex $second 2] [lindex $third 2]]
            if {[llength [lsort -unique $spares]] < 3} {
                continue
            }
            set total 0
            foreach gate $drivers spare $spares {
                incr total [gate_cost $gate $spare]
            }
            if {$best eq "" || $total < [lindex $best 0]} {
                set best [list $total [list $first $second $third]]
            }
        }
    }
}
foreach gate $drivers pick [lindex $best 1] {
    lassign $pick total cluster spare
    take $gate $cluster $spare [gate_cost $gate $spare]
}

foreach gate [lrange $patch 0 end-3] {
    set best ""
    foreach candidate [candidates [lindex $gate 1]] {
        set cost [gate_cost $gate [lindex $candidate 1]]
        if {$best eq "" || $cost < [lindex $best 2]} {
            set best [list {*}$candidate $cost]
        }
    }
    if {$best eq ""} {
        error "eco: no free [lindex $gate 1] within the cluster limit for [lindex $gate 0]"
    }
    take $gate {*}$best
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
# Incremental routing starts ahead of the edits, so that it takes the new
# nets as well as the changed ones. The base's layers and capacities apply.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set touched [dict create]
set taps [dict create]
foreach gate $patch {
    lassign $gate name cell inputs output flop
    set spare [dict get $choice $name]
    $spare setDoNotTouch 0

    set net [odb::dbNet_create $block $output]
    dict set nets $output $net
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL"} {
                dict set touched [[$iterm getNet] getName] 1
                $iterm disconnect
            }
            $iterm connect $net
        }
    }
    dict set touched $output 1

    foreach {pin source} $inputs {
        set iterm [$spare findITerm $pin]
        set tie [$iterm getNet]
        dict set touched [$tie getName] 1
        if {$source eq "low"} {
            continue
        }
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
        set net [dict get $nets $source]
        if {![string match rev2_* $source] && ![dict exists $taps $source]} {
            dict set taps $source [sinks $net]
        }
        $iterm connect $net
        dict set touched [$net getName] 1
    }

    if {$flop ne ""} {
        set d [[dict get $flops $flop] findITerm D]
        dict set touched [[$d getNet] getName] 1
        $d disconnect
        $d connect [dict get $nets $output]
    }
}

# Sinks of every tapped net before and after. The kit's cells allow eight.
set fanout_misses 0
dict for {source before} $taps {
    set net [dict get $nets $source]
    set after [sinks $net]
    note [format "tap %-11s %-40s %d sinks before, %d after" $source [$net getName] $before $after]
    if {$after > 8} {
        incr fanout_misses
    }
}
if {$fanout_misses > 0} {
    error "eco: $fanout_misses tapped nets above eight sinks"
}

dict for {cluster gates} $used {
    if {[llength $gates] == 0} {
        continue
    }
    set names {}
    foreach inst $gates {
        lappend names [$inst getName]
    }
    note "cluster $cluster: [llength $gates] of 8 gates used ([join $names {, }])"
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Only the touched nets lose their wires.
set unrouted 0
foreach name [lsort [dict keys $touched]] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
note "nets routed again: [dict size $touched] ($unrouted had wires)"
note "  [join [lsort [dict keys $touched]] {, }]"
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion_rev2.rpt

set route_args [list -output_drc $::env(ECO_REPORTS)/rev2_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antennas by jumpers only: a diode is a base-layer cell
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas -jumper_only -iterations 3
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(ECO_REPORTS)/rev2_antennas.log

# Cells, masters and places as in the base
set places_after [cell_places]
set changed 0
dict for {name place} $places_before {
    if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
        incr changed
    }
}
incr changed [expr {[dict size $places_after] - [dict size $places_before]}]
note "cells added, removed, resized or moved: $changed of [dict size $places_before]"
if {$changed != 0} {
    error "eco: the patch changed $changed cells"
}

close $report
write_db $::env(ECO_OUT_DB)
