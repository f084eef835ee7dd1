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

# Memories of the top, which the bridge bench around the stripe needs
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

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

# Ring node crossings, as the replay chapter's section on the register ring
# node describes the handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge"]
reason = "the request and the acknowledge each pass a two-flop synchroniser into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.header", "u_ring_node.address", "u_ring_node.data"]
to = ["access_write", "access_address", "access_write_data"]
reason = "written a ring cycle before the request rises and held until the acknowledge returns, and loaded into the core only when the synchronised request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_hold"]
to = ["u_ring_node.data"]
reason = "captured with the rising acknowledge and held until the request falls, and loaded into the ring only on the synchronised acknowledge"

# Stripe bench of held bands, part counts and exact counter reads, which
# drives the stripe's ports in ways that the top's traffic does not reach
[[extra_bench]]
top = "stripe_tb"
files = ["tb/stripe_tb.sv"]
plusargs = ["+test=held", "+test=ring"]
