# Kivu-TDC sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000 placed cells

[limits]
ir_drop_pct = 1.6                  # 2% per rail at 1.25 x peak power, static drop scales with current

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # TopMetal1 and TopMetal2 for power

[decks]
density = true                     # filled chip with seal ring

# Clocks: setup uncertainty 3% of each period, hold uncertainty 50 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.5
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "ro_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "spi_sck"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Ports in functional mode, at the pads
[[timing.port]]
name = ["trig", "core_rst_n", "ro_rst_n", "ro_ready"]
modes = ["func"]
input_ns = [2.0, 11.0]

[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["func"]
input_ns = [2.0, 45.0]

[[timing.port]]
name = ["ro_data*", "ro_valid"]
modes = ["func"]
output_ns = [0.0, 13.0]            # valid within 12 ns of the 25 ns readout clock

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 45.0]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10000

# Ports in scan shift at 20 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10000

# Sustained merge throughput of 4.9 Mhits/s on every channel
[[goal]]
figure = "bench_channel_khits_per_s"
min = 4900

# Outline at RTL freeze: 2,465 x 2,560 um, from 52% starting utilization
# with the 2,560 um die height that the east pad row needs
[[goal]]
figure = "die_area_um2"
max = 6310400
