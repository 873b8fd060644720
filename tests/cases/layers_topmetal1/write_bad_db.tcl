# ------------------------------------------------------------------------------
# write_bad_db.tcl : one signal wire moved to TopMetal1
# ------------------------------------------------------------------------------

# Bad case for check_layers: the wire of the first routed signal net is
# replaced by one 20 um segment on TopMetal1 at its first pin.
read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal1]

foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
        continue
    }
    set box [[lindex [$net getITerms] 0] getBBox]
    set x   [$box xMin]
    set y   [$box yMin]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set wire    [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + 20000}] $y
    $encoder end
    puts "layers bad case: [$net getName] routed on TopMetal1"
    break
}
write_db $::env(BAD_OUTPUT)
