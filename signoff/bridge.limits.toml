# Bridge top level: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 15,000 cells of the top's own logic
cells = 30000

# Static drop in the top; each stripe takes the other 0.5% of the 3%
[limits]
ir_drop_pct = 2.5

# Each SRAM is taken at 3 mW
[power.macro_mw]
fakeregfile_64x64 = 3.0
fakeram7_128x64 = 3.0

# Signals up to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, 1.0625 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028]

# Register ring, 100 MHz, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Link from the adjacent PHY
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"

# Pixel bus to the transmitter across the die
[[timing.port]]
name = "pix_*"
modes = ["func"]
output_ns = [0.0, 0.470]
load_ff = 10

# Register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.5]
load_ff = 5

# Throughput: no stall through a full-width 16-line update at one link word a cycle
[[goal]]
figure = "bench_link_stall_cycles"
max = 0

# Outline at RTL freeze: four stripes in a row, channels of at most 10 um, 3:1
[[goal]]
figure = "die_area_um2"
max = 104430
