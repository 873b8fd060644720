# ==============================================================================
# check_spef.tcl
# Parasitics of one corner annotated on the netlist
# ==============================================================================

set corner $::env(HANDOFF_CORNER)
set spef   $::env(HANDOFF_SPEF)
proc stop {message} {
    global corner
    puts "spef-check: FAIL at $corner, $message"
    exit 1
}

foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
if {![link_design -no_black_boxes kivu_tdc]} {
    stop "[file tail $::env(HANDOFF_NETLIST)] does not link"
}

sta::redirect_string_begin
set read [catch {read_spef $spef} message]
set warnings [string trim [sta::redirect_string_end]]
if {$read} {
    stop "[file tail $spef] does not read: $message"
}
set warnings [expr {$warnings eq "" ? {} : [split $warnings \n]}]

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

# ------------------------------------------------------------------------------
# Nets to annotate
# ------------------------------------------------------------------------------
# A net with a driver and at least one load needs parasitics. The nets of the
# chip ports join the bond pad and the pad cell by abutment and carry no
# routed wire, so they are counted apart.
set nets    0
set drivers {}
foreach net [get_nets *] {
    set sources {}
    set loads   0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
            incr loads
        } else {
            lappend sources [get_full_name $pin]
        }
    }
    set ports [get_ports -quiet -of_objects $net]
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            lappend sources [get_full_name $port]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        continue
    }
    incr nets
    set kind [expr {$ports eq "" ? "net" : "port"}]
    foreach source $sources {
        dict set drivers $source [list $kind [get_full_name $net]]
    }
}

set open_outputs 0
set port_nets    0
set unannotated  {}
foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    if {![dict exists $drivers $name]} {
        incr open_outputs
        continue
    }
    lassign [dict get $drivers $name] kind net
    if {$kind eq "port"} {
        incr port_nets
    } else {
        lappend unannotated $net
    }
}
if {![regexp {Found (\d+) unannotated drivers} $report -> drivers]} {
    stop "no count of unannotated drivers in the annotation report"
}
if {$drivers != $open_outputs + $port_nets + [llength $unannotated]} {
    stop "$drivers unannotated drivers reported, [expr {$open_outputs + $port_nets + [llength $unannotated]}] sorted"
}
regexp {Found (\d+) partially unannotated drivers} $report -> partial

set tolerance $::env(HANDOFF_SPEF_TOLERANCE)
set annotated [expr {$nets - $port_nets - [llength $unannotated]}]
puts [format "spef-check: %s, %s, %d of %d nets annotated, %d port nets by abutment, %d unannotated, %d partly, %d open outputs, %d reader warnings" \
    $corner [file tail $spef] $annotated $nets $port_nets [llength $unannotated] $partial $open_outputs [llength $warnings]]
foreach line [lrange $warnings 0 9] {
    puts "spef-check: $line"
}
foreach net [lrange $unannotated 0 9] {
    puts "spef-check: unannotated $net"
}
if {$annotated == 0 || [llength $warnings] > 0 || [llength $unannotated] + $partial > $tolerance} {
    stop "[llength $unannotated] unannotated and $partial partly annotated nets, tolerance $tolerance, [llength $warnings] reader warnings"
}
puts "spef-check: PASS at $corner"
