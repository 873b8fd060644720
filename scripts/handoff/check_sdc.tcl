# ==============================================================================
# check_sdc.tcl
# Constraints of one mode read on the netlist
# ==============================================================================

set sdc $::env(HANDOFF_SDC)
proc stop {message} {
    global sdc
    puts "sdc-check: FAIL, [file tail $sdc], $message"
    exit 1
}

foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
if {![link_design -no_black_boxes kivu_tdc]} {
    stop "[file tail $::env(HANDOFF_NETLIST)] does not link"
}

set ::clock_tree_built 1
sta::redirect_string_begin
set read [catch {read_sdc $sdc} message]
set warnings [string trim [sta::redirect_string_end]]
if {$read} {
    stop "does not read: $message"
}
set warnings [expr {$warnings eq "" ? {} : [split $warnings \n]}]

set clocks [lmap clock [all_clocks] {format "%s %.1f ns" [get_full_name $clock] [get_property $clock period]}]
puts "sdc-check: [file tail $sdc], clocks [join $clocks {, }], [llength $warnings] reader warnings"
foreach line [lrange $warnings 0 9] {
    puts "sdc-check: $line"
}
if {[llength $clocks] == 0 || [llength $warnings] > 0} {
    stop "[llength $clocks] clocks, [llength $warnings] reader warnings"
}
puts "sdc-check: PASS, [file tail $sdc]"
