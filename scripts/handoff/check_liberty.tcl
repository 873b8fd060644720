# ==============================================================================
# check_liberty.tcl
# Timing model linked in a board-level wrapper
# ==============================================================================

set corner $::env(HANDOFF_CORNER)
proc stop {message} {
    global corner
    puts "liberty-check: FAIL at $corner, $message"
    exit 1
}

read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
if {[catch {read_liberty $::env(HANDOFF_MODEL)} message]} {
    stop "$::env(HANDOFF_MODEL) does not read: $message"
}
set cell [get_lib_cells -quiet kivu_tdc_$corner/kivu_tdc]
if {$cell eq ""} {
    stop "no cell kivu_tdc in library kivu_tdc_$corner"
}

# ------------------------------------------------------------------------------
# Pins of the model against the abstract
# ------------------------------------------------------------------------------
set model_pins {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
            lappend model_pins [[$members next] bus_name]
        }
    } else {
        lappend model_pins [$port bus_name]
    }
}
set chip [[ord::get_db] findMaster kivu_tdc]
set lef_pins [lmap mterm [$chip getMTerms] {$mterm getName}]
set only_model [lmap pin $model_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
set only_lef   [lmap pin $lef_pins {expr {$pin in $model_pins ? [continue] : $pin}}]
if {[llength $only_model] > 0 || [llength $only_lef] > 0} {
    stop "pins only in the model: $only_model; only in the abstract: $only_lef"
}

# ------------------------------------------------------------------------------
# Wrapper
# ------------------------------------------------------------------------------
set ports {}
foreach mterm [$chip getMTerms] {
    set name [$mterm getName]
    set direction [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
        if {[dict exists $ports $bus]} {
            lassign [dict get $ports $bus] direction high low
            set high [expr {max($high, $bit)}]
            set low  [expr {min($low, $bit)}]
        } else {
            set high $bit
            set low  $bit
        }
        dict set ports $bus [list $direction $high $low]
    } else {
        dict set ports $name [list $direction "" ""]
    }
}

set wrapper [open $::env(HANDOFF_WRAPPER) w]
puts $wrapper "module kivu_tdc_board ([join [dict keys $ports] {, }]);"
dict for {name port} $ports {
    lassign $port direction high low
    if {$high eq ""} {
        puts $wrapper "  $direction $name;"
    } else {
        puts $wrapper "  $direction \[$high:$low\] $name;"
    }
}
set connections [lmap name [dict keys $ports] {format ".%s(%s)" $name $name}]
puts $wrapper "  kivu_tdc u_chip ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_verilog $::env(HANDOFF_WRAPPER)
if {[catch {link_design kivu_tdc_board} message]} {
    stop "the wrapper does not link: $message"
}
if {[get_cells -quiet u_chip] eq "" || [get_property [get_cells u_chip] ref_name] ne "kivu_tdc"} {
    stop "the wrapper's instance is not kivu_tdc"
}

# ------------------------------------------------------------------------------
# Arcs
# ------------------------------------------------------------------------------
set pins   [llength [get_pins u_chip/*]]
set arcs   [llength [join [get_timing_edges -of_objects [get_cells u_chip]]]]
set clocks [llength [get_lib_pins -quiet kivu_tdc_$corner/kivu_tdc/* -filter "is_clock==1"]]
if {$arcs == 0 || $clocks == 0} {
    stop "$arcs timing arcs, $clocks clock pins"
}

# Clock to output of the readout port, the figure compared across corners
create_clock -name ro_clk -period 25.0 [get_ports ro_clk]
set_propagated_clock [all_clocks]
set_output_delay 0.0 -clock ro_clk [get_ports ro_data]
set path [find_timing_paths -to [get_ports {ro_data[0]}] -path_delay max]
if {$path eq ""} {
    stop "no path from ro_clk to ro_data\[0\]"
}
set delay [get_property [lindex [get_property $path points] end] arrival]
puts [format "liberty-check: %s, %d pins as in the abstract, %d timing arcs, %d clocks, ro_clk to ro_data\[0\] %.3f ns" \
    $corner $pins $arcs $clocks $delay]
puts "liberty-check: PASS at $corner"
