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

sta::redirect_string_begin
set read [catch {
    read_verilog $netlist
    link_design -no_black_boxes kivu_tdc
} linked]
set warnings [sta::redirect_string_end]
if {$read || !$linked} {
    set missing [lsearch -all -inline -regexp [split $warnings \n] {module \S+ not found}]
    foreach line [lrange $missing 0 9] {
        puts "netlist-check: $line"
    }
    stop "does not read and link, instances of a cell in no library: [llength $missing][expr {$read ? ", $linked" : ""}]"
}

# ------------------------------------------------------------------------------
# Warnings of the reader
# ------------------------------------------------------------------------------
# The reader makes no ports of pg_pin groups, and the kit's standard-cell and
# I/O filler Liberty has no supply pins at all, so in the supply netlist every
# supply connection is reported as a missing port. Those are counted apart;
# any other warning fails.
set supply_names {VDD VSS VDD! VSS! VDDARRAY! vdd vss iovdd iovss}
set supply_pins  {}
set other        {}
foreach line [split [string trim $warnings] \n] {
    if {[regexp {port (\S+) not found\.$} $line -> port] && $port in $supply_names} {
        dict incr supply_pins $port
    } elseif {$line ne ""} {
        lappend other $line
    }
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
set cells   0
set masters {}
foreach inst [get_cells *] {
    incr cells
    dict incr masters [get_property $inst ref_name]
}
set unresolved {}
set resolved   0
dict for {master count} $masters {
    if {[get_lib_cells -quiet */$master] eq ""} {
        lappend unresolved "$master ($count)"
    } else {
        incr resolved
    }
}
set ports [llength [get_ports *]]
set nets  [llength [get_nets *]]
puts "netlist-check: [file tail $netlist], $cells instances of $resolved Liberty cells, $nets nets, $ports ports, [llength $unresolved] unresolved cells"
if {[dict size $supply_pins] > 0} {
    set counts [lmap {port count} $supply_pins {format "%s %d" $port $count}]
    puts "netlist-check: [file tail $netlist], supply pins without a Liberty port: [join $counts {, }]"
}
foreach line [lrange $other 0 19] {
    puts "netlist-check: $line"
}
if {$cells == 0 || [llength $unresolved] > 0 || [llength $other] > 0} {
    stop "unresolved cells: [join $unresolved {, }]; [llength $other] reader warnings"
}
puts "netlist-check: PASS, [file tail $netlist]"
