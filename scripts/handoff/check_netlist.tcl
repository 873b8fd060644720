# ==============================================================================
# check_netlist.tcl
# Final netlist linked against the kit's Liberty
# ==============================================================================

set netlist $::env(HANDOFF_NETLIST)
proc stop {message} {
    global netlist
    puts "netlist-check: FAIL, [file tail $netlist], $message"
    exit 1
}

foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
}
if {[catch {read_verilog $netlist} message]} {
    stop "does not read: $message"
}
if {[catch {link_design -no_black_boxes kivu_tdc} message]} {
    stop "does not link: $message"
}

# A cell that resolves to no Liberty cell counts as unresolved
set cells      0
set unresolved {}
set masters    {}
foreach inst [get_cells *] {
    incr cells
    set master [get_property $inst ref_name]
    if {[get_lib_cells -quiet */$master] eq ""} {
        lappend unresolved [get_full_name $inst]
    } else {
        dict incr masters $master
    }
}
set ports [llength [get_ports *]]
set nets  [llength [get_nets *]]
puts "netlist-check: [file tail $netlist], $cells cells of [dict size $masters] Liberty cells, $nets nets, $ports ports, [llength $unresolved] unresolved"
if {$cells == 0 || [llength $unresolved] > 0} {
    stop "unresolved cells: [lrange $unresolved 0 9]"
}
puts "netlist-check: PASS, [file tail $netlist]"
