include = "signoff/bridge.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/bridge/synth.v"
odb = "build/bridge/final.odb"
gds = "build/bridge/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bridge/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bridge/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "stripe"
lef = "build/stripe/views/stripe.lef"
gds = "build/stripe/final.gds"
lib = { slow = "build/stripe/views/stripe_slow.lib", fast = "build/stripe/views/stripe_fast.lib", typical = "build/stripe/views/stripe_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Ports that the locked budgets leave out: scan, clocks, resets and the
# tearing pulse in func, and every port in shift, where the link and pixel
# budgets keep their functional values.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0941]
output_ns = [0.0, 0.4706]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
