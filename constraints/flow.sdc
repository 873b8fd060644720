# ==============================================================================
# flow.sdc
# Functional constraints as place and route reads them
# ==============================================================================
# Sign-off times constraints/func.sdc and constraints/shift.sdc. Place and
# route reads this file: the functional constraints, with a design-rule
# margin that only steers repair.

source [file join [file dirname [info script]] func.sdc]

# ------------------------------------------------------------------------------
# Repair margin on data slews
# ------------------------------------------------------------------------------
# Repair keeps every data slew to 1.0 ns, against the kit's 2.5 ns limit.
# Placement and global-route parasitics read long nets short: in run 10 a
# window-search net that the global router took round a hit-buffer macro row
# came out of extraction at 267 fF with a 3.94 ns slew on an o21ai_1, which
# cost 1.49 ns of setup that the flow's last repair saw as 0.09 ns. Bounding
# the slew makes repair buffer such nets whatever their length reads as.
set_max_transition 1.0 [current_design]
