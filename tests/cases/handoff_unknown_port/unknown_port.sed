# ==============================================================================
# unknown_port.sed
# Core clock defined on a port the chip does not have
# ==============================================================================

s/\[get_ports core_clk\]/[get_ports core_clock]/
