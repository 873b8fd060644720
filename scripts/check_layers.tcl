# ------------------------------------------------------------------------------
# check_layers.tcl : no signal or clock routing above Metal5
# ------------------------------------------------------------------------------

# Signal and clock nets must stay on Metal1 to Metal5. Pads and bond pads
# reach TopMetal2 inside their own cells, which are not wires of the design,
# so only the routed wires and vias of the nets are read here, both the
# regular and the special ones.

set database $::env(CHECK_DB)
if {![file exists $database]} {
    puts "layers: FAIL, no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set top   [[$tech findLayer Metal5] getRoutingLevel]
if {$top == 0} {
    puts "layers: FAIL, Metal5 has no routing level"
    exit 1
}

proc above_top {layer} {
    global top
    return [expr {[$layer getRoutingLevel] > $top}]
}

# ------------------------------------------------------------------------------
# Wires and vias of signal and clock nets
# ------------------------------------------------------------------------------
set nets     0
set shapes   0
set misses   {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    incr nets
    set found 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                set layer [[$decoder getTechVia] getTopLayer]
            } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                set layer [[$decoder getVia] getTopLayer]
            } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                                       $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set layer [$decoder getLayer]
            } else {
                continue
            }
            incr shapes
            if {[above_top $layer]} {
                incr found
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            incr shapes
            if {[$box isVia]} {
                set via [$box getTechVia]
                set layer [expr {$via eq "NULL" ? [[$box getBlockVia] getTopLayer] : [$via getTopLayer]}]
            } else {
                set layer [$box getTechLayer]
            }
            if {[above_top $layer]} {
                incr found
            }
        }
    }
    if {$found > 0} {
        lappend misses "[$net getName] ($found shapes)"
    }
}

puts "layers: $nets signal and clock nets, $shapes wire and via shapes read"
if {$shapes == 0} {
    puts "layers: FAIL, no routed shapes in $database"
    exit 1
}
if {[llength $misses] > 0} {
    foreach miss [lrange $misses 0 19] {
        puts "layers: MISS $miss above Metal5"
    }
    puts "layers: FAIL, [llength $misses] nets with wires or vias above Metal5"
    exit 1
}
puts "layers: PASS, no signal or clock wire or via above Metal5"
