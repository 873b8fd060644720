# ==============================================================================
# timing_model.tcl
# Liberty timing model of the chip at one corner
# ==============================================================================

# One corner per session: with several corners loaded, write_timing_model
# gives the fast model the slow corner's delays, which hides hold misses.
set corner $::env(HANDOFF_CORNER)
foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
}
read_db $::env(HANDOFF_DB)

# The model's constraints have no set_driving_cell, since the model counts
# the driving cell's delay into every arc from an input. Port delays, loads
# and derates are set aside by write_timing_model itself.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

write_timing_model -library_name kivu_tdc_$corner -cell_name kivu_tdc $::env(HANDOFF_MODEL)
puts "timing-model: $corner written to $::env(HANDOFF_MODEL)"
