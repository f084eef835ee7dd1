include = "signoff/stripe.limits.toml"
design = "designs/stripe_revb.json"
patience = 4

# Revision B: the RTL of eco/revb.patch (make revb-rtl), synthesised by make
# revb-synth and patched into the routed revision A stripe by make
# stripe-revb-final
[files]
synth = "build/revb/stripe/synth.v"
odb = "build/stripe_revb/final.odb"
gds = "build/stripe_revb/final.gds"

# The ECO keeps the stripe's pins, outline and clock tree. The six new
# registers are spare flip-flops renamed after them, which were sinks of the
# tree's ungated clk leaves from placement on.
[frozen]
start = "build/stripe/final.odb"
keep = ["pins", "outline", "clock_tree"]
except = ["spare_flop_*", "fifo_level_high*", "u_write_queue.wait_count*"]
reason = "revision B's six registers take the places and clock leaves of six spare flip-flops"

# At most 250 cells added or moved, as the specification's Revision B section allows
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_moved"
max = 250

[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 250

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
