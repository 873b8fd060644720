# ==============================================================================
# kivu_tdc.toml
# Sign-off configuration of the flat chip level
# ==============================================================================

include = "signoff/kivu_tdc.limits.toml"
design  = "design.json"

# Revision 2 is made in the metal layers on release 1.2's final database,
# which is rebuilt from release 1.2's own sources in build/base. Its
# synthesis is the flow's, from the revision-2 RTL.
[vars]
results = "build/flow/results/ihp-sg13g2/kivu_tdc/rev2"
synth   = "build/flow/results/ihp-sg13g2/kivu_tdc/base"
base    = "build/base/src/build/flow/results/ihp-sg13g2/kivu_tdc/base"

# The extra DRC rules take over an hour on a die of 2.5 x 2.6 mm
patience = 4

[files]
synth = "$synth/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# Only connections of placed spare gates, wires and vias may change
[frozen]
start = "$base/6_final.odb"
keep  = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# The kit's corners, with the pad ring's Liberty beside the standard cells
[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name  = "tdc_interp"
lef   = "views/tdc_interp.lef"
lib   = { slow = "views/tdc_interp_slow.lib", typical = "views/tdc_interp_typ.lib", fast = "views/tdc_interp_fast.lib" }
model = ["views/tdc_interp_model.sv"]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
# Scan inputs are idle in operation and get half a core period there
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [2.0, 4.25]

# ------------------------------------------------------------------------------
# Pads and analog inputs
# ------------------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["u_pad_ro_data_*/pad", "u_pad_ro_valid/pad", "u_pad_spi_miso/pad"]
reason = "output pads drive the 10 pF board load, beyond the pad pin's own capacitance and slew limits but inside its delay tables"

[[timing.analog_port]]
name   = ["hit_in*"]
reason = "drift-tube discriminator outputs feed only the interpolator's delay lines, which measure their edges, and no register samples them"

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_trig_cdc.wr_gray*", "u_core.u_trig_cdc.rd_gray*",
          "u_core.u_ro_fifo.wr_gray*", "u_core.u_ro_fifo.rd_gray*",
          "u_core.u_trig_cdc.wr_ptr*", "u_core.u_trig_cdc.rd_ptr*",
          "u_core.u_ro_fifo.rd_ptr*"]
reason = "Gray-coded pointers of the trigger and readout FIFOs, with two stages at the reader. Synthesis merges a pointer's top Gray bit with the equal binary bit."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_slave.frame_toggle*", "u_core.u_spi_slave.overrun_toggle*"]
reason = "SPI frame and overrun toggles, two stages in the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["spi_cs_n"]
modes  = ["func"]
reason = "SPI chip select is asynchronous to the core clock and reaches a two-stage synchronizer"

[[crossing]]
scheme = "static"
from   = ["spi_cs_n"]
modes  = ["shift"]
reason = "the tester holds spi_cs_n low through shift and capture, so the SPI shift register is never cleared"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_cfg_regs.trig_en*"]
reason = "quasi-static TRIG_EN configuration bit, two stages in the readout domain"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ro_rst_n"]
modes  = ["func"]
reason = "both reset pins assert asynchronously and release through two-stage synchronizers in each domain that they clear"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ro_rst_n"]
modes  = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the tester holds both resets high while it shifts and captures"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_trig_cdc.storage*"]
reason = "trigger FIFO words are read only once the synchronized write pointer covers them"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_slave.frame_word*"]
reason = "the frame word is held from its 32nd SPI edge and applied only after the synchronized toggle and chip select"

[[crossing]]
scheme = "other"
from   = ["u_core.u_core_reset_sync.u_stage1"]
to     = ["u_core.frame_toggle", "u_core.frame_word", "u_core.overrun_toggle"]
reason = "the core reset clears the SPI frame registers asynchronously. It must not rise while spi_cs_n is low, and spi_sck is idle then."

[[crossing]]
scheme = "static"
from   = ["u_core.u_cfg_regs.read_word*"]
reason = "the read word changes only between frames, while spi_cs_n is high, and MISO is sampled only within a frame"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis and are idle with test_mode and scan_en low"

# Lock-up latches hold the scan data for half a cycle where a chain passes
# from one clock tree to the next
# The cases of the second plan review, beside the main bench's twelve runs
[[extra_bench]]
top      = "kivu_tdc_tb"
files    = ["model/kivu_model.sv", "tb/kivu_tdc_tb.sv"]
plusargs = ["+test=derand_bound", "+test=mbist_acq"]

# Readout reset within a memory test, and queued triggers of mixed windows
[[extra_bench]]
top      = "review_extra_tb"
files    = ["model/kivu_model.sv", "tb/review_extra_tb.sv"]
plusargs = ["+test=mbist_ro_reset", "+test=queue_windows"]

# Revision 2: STATUS.QUEUE_FULL (bit 7) and CHIP_ID 0x4B5402, each case failing
# on release 1.2 (make rev2-bench-rev1)
[[extra_bench]]
top      = "rev2_tb"
files    = ["model/kivu_model.sv", "tb/rev2_tb.sv"]
plusargs = ["+test=reset_clear", "+test=full_eight", "+test=leave_one", "+test=edge_enter",
            "+test=edge_leave", "+test=ro_reset", "+test=chip_id"]

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain changes clock tree"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
[power]
mode     = "func"
workload = "test=workload"
