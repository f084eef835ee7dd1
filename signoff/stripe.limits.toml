# Stripe partition: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 20,000 cells
cells = 40000

# Static drop inside the stripe; the top takes the other 2.5% of the 3%
[limits]
ir_drop_pct = 0.5

# Each SRAM is taken at 3 mW
[power.macro_mw]
fakeram_256x64 = 3.0

# Partitions route and carry power on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# Outline at RTL freeze: 56% of the core at the placed cell area, 1.2:1
[[goal]]
figure = "die_area_um2"
max = 19810
