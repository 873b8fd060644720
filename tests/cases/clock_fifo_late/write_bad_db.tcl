# ==============================================================================
# write_bad_db.tcl
# Delay cell ahead of the rf_bank1 read clock pin
# ==============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(BAD_INPUT)

set block [ord::get_db_block]
set macro [$block findInst u_core.u_ro_fifo.rf_bank1.u_macro]
if {$macro eq "NULL"} {
    puts "clock-tree bad case: FAIL, no rf_bank1 macro"
    exit 1
}

# B_BIST_CLK shares the net and stays on it, so only the read port is late
set box [[$macro findITerm B_CLK] getBBox]
set dbu [$block getDbUnitsPerMicron]
set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
set buffer [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name fifo_late \
                -load_pins [get_pins u_core.u_ro_fifo.rf_bank1.u_macro/B_CLK] -location $location]
puts "clock-tree bad case: [get_full_name $buffer] ahead of rf_bank1 B_CLK at $location um"

write_db $::env(BAD_OUTPUT)
