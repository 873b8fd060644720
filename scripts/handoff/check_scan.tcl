# ==============================================================================
# check_scan.tcl
# The handed-over scan chain order read back from the final netlist
# ==============================================================================

# Each chain is traced in the netlist from its scan_in pad: the net leaves the
# pad, passes any buffers and reaches exactly one scan data input (SCD), the
# D input of a lock-up latch, or the chain's end, the A1 input of the test
# multiplexer in front of its ro_data pad. Every register and latch must come
# in the order that the chain file lists, and the chain must then end.

set netlist     $::env(HANDOFF_NETLIST)
set chains_file $::env(HANDOFF_SCAN)
set chain_count 3
proc stop {message} {
    puts "scan-check: FAIL, $message"
    exit 1
}
proc plain {name} {
    return [string map {\\ {}} $name]
}

foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
}
if {[catch {read_verilog $netlist} message] || [catch {link_design kivu_tdc} message]} {
    stop "[file tail $netlist] does not read and link: $message"
}

# ------------------------------------------------------------------------------
# Chain file
# ------------------------------------------------------------------------------
# Two layouts are read. The tree stage's report (scan_reorder.tcl) lists
# "chain position arrival instance" for registers and "chain - lock-up
# instance" for latches under one order table. The stitch's report
# (scan_stitch.tcl) lists "chain position domain instance" for registers,
# and its latches in a table of their own as "chain position from to
# instance", each latch ahead of the register at that position.
if {![file readable $chains_file]} {
    stop "no chain file $chains_file"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set listed($chain) {}
    set flops($chain)  0
}
array unset lockup_ahead
set table ""
set file [open $chains_file]
while {[gets $file line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {$fields eq {Chain Position Arrival Instance} || $fields eq {Chain Position Domain Instance}} {
        set table order
        continue
    }
    if {$fields eq {Chain Ahead of From To Lock-up latch}} {
        set table lockups
        continue
    }
    if {$table eq "" || [llength $fields] == 0} {
        continue
    }
    set chain [lindex $fields 0]
    if {![info exists listed($chain)]} {
        close $file
        stop "unparsed line in [file tail $chains_file]: $line"
    }
    if {$table eq "lockups"} {
        lassign $fields chain position from to name
        if {[llength $fields] != 5 || ![string is integer -strict $position]} {
            close $file
            stop "unparsed lock-up line in [file tail $chains_file]: $line"
        }
        set lockup_ahead($chain,$position) [plain $name]
        continue
    }
    lassign $fields chain position arrival name
    if {[llength $fields] != 4} {
        close $file
        stop "unparsed line in [file tail $chains_file]: $line"
    }
    if {$position eq "-" && $arrival eq "lock-up"} {
        lappend listed($chain) [list lockup [plain $name]]
    } elseif {[string is integer -strict $position] && $position == $flops($chain) + 1} {
        if {[info exists lockup_ahead($chain,$position)]} {
            lappend listed($chain) [list lockup $lockup_ahead($chain,$position)]
        }
        lappend listed($chain) [list flop [plain $name]]
        incr flops($chain)
    } else {
        close $file
        stop "unparsed or out-of-turn line in [file tail $chains_file]: $line"
    }
}
close $file
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$flops($chain) == 0} {
        stop "[file tail $chains_file] lists no register of chain $chain"
    }
}

# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------
proc is_buffer {cell} {
    return [regexp {^sg13g2_(buf|dlygate|dlyb)} [get_property $cell ref_name]]
}

proc output_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "output"} {
            return $pin
        }
    }
    return ""
}

# The pad cell on a port's net, and the pin of that pad on the core side
proc pad_core_pin {port direction} {
    set net [get_nets -quiet $port]
    if {$net eq ""} {
        stop "no net on port $port"
    }
    foreach pin [get_pins -of_objects $net] {
        set pad [get_cells -of_objects $pin]
        if {![string match sg13g2_IOPad* [get_property $pad ref_name]]} {
            continue
        }
        foreach core [get_pins -of_objects $pad] {
            set core_net [get_nets -quiet -of_objects $core]
            if {[get_property $core direction] eq $direction && $core_net ne ""
                    && [get_full_name $core_net] ne [get_full_name $net]
                    && [get_property $core lib_pin_name] in {p2c c2p}} {
                return $core
            }
        }
    }
    stop "port $port reaches no pad pin"
}

# The one scan link that a net carries, through buffers
proc scan_link {net end_pin} {
    set found {}
    set frontier [list $net]
    while {[llength $frontier] > 0} {
        set next {}
        foreach current $frontier {
            foreach pin [get_pins -of_objects $current] {
                if {[get_property $pin direction] ne "input"} {
                    continue
                }
                set cell [get_cells -of_objects $pin]
                set port [get_property $pin lib_pin_name]
                set name [plain [get_full_name $cell]]
                if {[get_full_name $pin] eq $end_pin} {
                    lappend found [list end $name $cell]
                } elseif {$port eq "SCD"} {
                    lappend found [list flop $name $cell]
                } elseif {$port eq "D" && [string match scan_lockup_* $name]} {
                    lappend found [list lockup $name $cell]
                } elseif {[is_buffer $cell]} {
                    set out [output_pin $cell]
                    if {$out ne "" && [get_nets -quiet -of_objects $out] ne ""} {
                        lappend next [get_nets -of_objects $out]
                    }
                }
            }
        }
        set frontier $next
    }
    if {[llength $found] != 1} {
        stop "net [get_full_name $net] carries [llength $found] scan links"
    }
    return [lindex $found 0]
}

set total_flops   0
set total_lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    # End: A1 of the multiplexer that drives the ro_data pad, through buffers
    set out_pin [pad_core_pin "ro_data\[$chain\]" input]
    set cell ""
    set net [get_nets -of_objects $out_pin]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] eq "output"} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            stop "ro_data\[$chain\] has no driver"
        }
        set cell [get_cells -of_objects $driver]
        if {![is_buffer $cell]} {
            break
        }
        set input ""
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "A"} {
                set input $pin
            }
        }
        set net [get_nets -of_objects $input]
    }
    if {![string match *mux* [get_property $cell ref_name]]} {
        stop "ro_data\[$chain\] is not driven by a multiplexer"
    }
    set end_pin "[get_full_name $cell]/A1"

    set net    [get_nets -of_objects [pad_core_pin "scan_in\[$chain\]" output]]
    set traced {}
    while {1} {
        set link [scan_link $net $end_pin]
        if {[lindex $link 0] eq "end"} {
            break
        }
        lappend traced [lrange $link 0 1]
        if {[llength $traced] > [llength $listed($chain)]} {
            stop "chain $chain runs past the [llength $listed($chain)] elements listed, at [lindex $link 1]"
        }
        set q ""
        foreach pin [get_pins -of_objects [lindex $link 2]] {
            if {[get_property $pin lib_pin_name] eq "Q"} {
                set q $pin
            }
        }
        if {$q eq "" || [get_nets -quiet -of_objects $q] eq ""} {
            stop "chain $chain: [lindex $link 1] has no Q net"
        }
        set net [get_nets -of_objects $q]
    }
    set index 0
    foreach expected $listed($chain) found $traced {
        if {$expected ne $found} {
            stop "chain $chain, element [expr {$index + 1}]: listed $expected, netlist $found"
        }
        incr index
    }
    set lockups [llength [lsearch -all -index 0 -exact $traced lockup]]
    puts "scan-check: chain $chain, $flops($chain) registers and $lockups lock-up latches in the listed order"
    incr total_flops $flops($chain)
    incr total_lockups $lockups
}
puts "scan-check: PASS, $chain_count chains, $total_flops registers and $total_lockups lock-up latches in the listed order"
