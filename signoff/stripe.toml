include = "signoff/stripe.limits.toml"
design = "designs/stripe.json"
patience = 4

[files]
synth = "build/stripe/synth.v"
odb = "build/stripe/final.odb"
gds = "build/stripe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stripe/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stripe/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Partition port budgets: every port meets a top register beside the south
# edge, so each side of the boundary takes half of its clock's period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4706]
output_ns = [0.0, 0.4706]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
