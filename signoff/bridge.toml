include = "signoff/bridge.limits.toml"
design = "design.json"
patience = 6

# The stripe's routed views and layout, switched with -D
[vars]
stripe_views = "build/stripe/views"
stripe_gds = "build/stripe/final.gds"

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
lef = "$stripe_views/stripe.lef"
gds = "$stripe_gds"
lib = { slow = "$stripe_views/stripe_slow.lib", fast = "$stripe_views/stripe_fast.lib", typical = "$stripe_views/stripe_typical.lib" }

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

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin meets a two-flop synchroniser in each clock, in the reset tree"

[[crossing]]
scheme = "synchroniser"
from = ["panel_te"]
reason = "the panel's tearing pulse is asynchronous and meets a two-flop synchroniser in the timing generator"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_registers.u_ring_node.request", "u_control_registers.u_ring_node.acknowledge"]
reason = "the ring node's request and acknowledge each pass a two-flop synchroniser into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_control_registers.u_ring_node.header", "u_control_registers.u_ring_node.address",
        "u_control_registers.u_ring_node.data"]
reason = "held for the whole handshake and taken into the core only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_control_registers.u_ring_node.read_hold"]
reason = "held until the acknowledge is dropped and taken into the ring only on the synchronised acknowledge"

# Bumps
# Each rail has a 16 um bump every 50 um along four rows about 46 um apart,
# the rails alternating every 25 um. Each bump is fed as points every 2 um
# along the M9 straps of its rail under the pad. The points are written by
# flow/scripts/bridge_bumps.tcl from the top's grid.
[power]
sources.VDD = [
  ["M9", 20.080, 17.131], ["M9", 20.080, 19.131], ["M9", 20.080, 21.131], ["M9", 20.080, 23.131],
  ["M9", 20.080, 25.131], ["M9", 20.080, 27.131], ["M9", 20.080, 29.131], ["M9", 20.080, 31.131],
  ["M9", 68.080, 17.131], ["M9", 68.080, 19.131], ["M9", 68.080, 21.131], ["M9", 68.080, 23.131],
  ["M9", 68.080, 25.131], ["M9", 68.080, 27.131], ["M9", 68.080, 29.131], ["M9", 68.080, 31.131],
  ["M9", 116.080, 17.131], ["M9", 116.080, 19.131], ["M9", 116.080, 21.131], ["M9", 116.080, 23.131],
  ["M9", 116.080, 25.131], ["M9", 116.080, 27.131], ["M9", 116.080, 29.131], ["M9", 116.080, 31.131],
  ["M9", 164.080, 17.131], ["M9", 164.080, 19.131], ["M9", 164.080, 21.131], ["M9", 164.080, 23.131],
  ["M9", 164.080, 25.131], ["M9", 164.080, 27.131], ["M9", 164.080, 29.131], ["M9", 164.080, 31.131],
  ["M9", 224.080, 17.131], ["M9", 224.080, 19.131], ["M9", 224.080, 21.131], ["M9", 224.080, 23.131],
  ["M9", 224.080, 25.131], ["M9", 224.080, 27.131], ["M9", 224.080, 29.131], ["M9", 224.080, 31.131],
  ["M9", 212.080, 17.131], ["M9", 212.080, 19.131], ["M9", 212.080, 21.131], ["M9", 212.080, 23.131],
  ["M9", 212.080, 25.131], ["M9", 212.080, 27.131], ["M9", 212.080, 29.131], ["M9", 212.080, 31.131],
  ["M9", 272.080, 17.131], ["M9", 272.080, 19.131], ["M9", 272.080, 21.131], ["M9", 272.080, 23.131],
  ["M9", 272.080, 25.131], ["M9", 272.080, 27.131], ["M9", 272.080, 29.131], ["M9", 272.080, 31.131],
  ["M9", 320.080, 17.131], ["M9", 320.080, 19.131], ["M9", 320.080, 21.131], ["M9", 320.080, 23.131],
  ["M9", 320.080, 25.131], ["M9", 320.080, 27.131], ["M9", 320.080, 29.131], ["M9", 320.080, 31.131],
  ["M9", 368.080, 17.131], ["M9", 368.080, 19.131], ["M9", 368.080, 21.131], ["M9", 368.080, 23.131],
  ["M9", 368.080, 25.131], ["M9", 368.080, 27.131], ["M9", 368.080, 29.131], ["M9", 368.080, 31.131],
  ["M9", 416.080, 17.131], ["M9", 416.080, 19.131], ["M9", 416.080, 21.131], ["M9", 416.080, 23.131],
  ["M9", 416.080, 25.131], ["M9", 416.080, 27.131], ["M9", 416.080, 29.131], ["M9", 416.080, 31.131],
  ["M9", 464.080, 17.131], ["M9", 464.080, 19.131], ["M9", 464.080, 21.131], ["M9", 464.080, 23.131],
  ["M9", 464.080, 25.131], ["M9", 464.080, 27.131], ["M9", 464.080, 29.131], ["M9", 464.080, 31.131],
  ["M9", 524.080, 17.131], ["M9", 524.080, 19.131], ["M9", 524.080, 21.131], ["M9", 524.080, 23.131],
  ["M9", 524.080, 25.131], ["M9", 524.080, 27.131], ["M9", 524.080, 29.131], ["M9", 524.080, 31.131],
  ["M9", 512.080, 17.131], ["M9", 512.080, 19.131], ["M9", 512.080, 21.131], ["M9", 512.080, 23.131],
  ["M9", 512.080, 25.131], ["M9", 512.080, 27.131], ["M9", 512.080, 29.131], ["M9", 512.080, 31.131],
  ["M9", 20.080, 63.234], ["M9", 20.080, 65.234], ["M9", 20.080, 67.234], ["M9", 20.080, 69.234],
  ["M9", 20.080, 71.234], ["M9", 20.080, 73.234], ["M9", 20.080, 75.234], ["M9", 20.080, 77.234],
  ["M9", 68.080, 63.234], ["M9", 68.080, 65.234], ["M9", 68.080, 67.234], ["M9", 68.080, 69.234],
  ["M9", 68.080, 71.234], ["M9", 68.080, 73.234], ["M9", 68.080, 75.234], ["M9", 68.080, 77.234],
  ["M9", 116.080, 63.234], ["M9", 116.080, 65.234], ["M9", 116.080, 67.234], ["M9", 116.080, 69.234],
  ["M9", 116.080, 71.234], ["M9", 116.080, 73.234], ["M9", 116.080, 75.234], ["M9", 116.080, 77.234],
  ["M9", 164.080, 63.234], ["M9", 164.080, 65.234], ["M9", 164.080, 67.234], ["M9", 164.080, 69.234],
  ["M9", 164.080, 71.234], ["M9", 164.080, 73.234], ["M9", 164.080, 75.234], ["M9", 164.080, 77.234],
  ["M9", 224.080, 63.234], ["M9", 224.080, 65.234], ["M9", 224.080, 67.234], ["M9", 224.080, 69.234],
  ["M9", 224.080, 71.234], ["M9", 224.080, 73.234], ["M9", 224.080, 75.234], ["M9", 224.080, 77.234],
  ["M9", 212.080, 63.234], ["M9", 212.080, 65.234], ["M9", 212.080, 67.234], ["M9", 212.080, 69.234],
  ["M9", 212.080, 71.234], ["M9", 212.080, 73.234], ["M9", 212.080, 75.234], ["M9", 212.080, 77.234],
  ["M9", 272.080, 63.234], ["M9", 272.080, 65.234], ["M9", 272.080, 67.234], ["M9", 272.080, 69.234],
  ["M9", 272.080, 71.234], ["M9", 272.080, 73.234], ["M9", 272.080, 75.234], ["M9", 272.080, 77.234],
  ["M9", 320.080, 63.234], ["M9", 320.080, 65.234], ["M9", 320.080, 67.234], ["M9", 320.080, 69.234],
  ["M9", 320.080, 71.234], ["M9", 320.080, 73.234], ["M9", 320.080, 75.234], ["M9", 320.080, 77.234],
  ["M9", 368.080, 63.234], ["M9", 368.080, 65.234], ["M9", 368.080, 67.234], ["M9", 368.080, 69.234],
  ["M9", 368.080, 71.234], ["M9", 368.080, 73.234], ["M9", 368.080, 75.234], ["M9", 368.080, 77.234],
  ["M9", 416.080, 63.234], ["M9", 416.080, 65.234], ["M9", 416.080, 67.234], ["M9", 416.080, 69.234],
  ["M9", 416.080, 71.234], ["M9", 416.080, 73.234], ["M9", 416.080, 75.234], ["M9", 416.080, 77.234],
  ["M9", 464.080, 63.234], ["M9", 464.080, 65.234], ["M9", 464.080, 67.234], ["M9", 464.080, 69.234],
  ["M9", 464.080, 71.234], ["M9", 464.080, 73.234], ["M9", 464.080, 75.234], ["M9", 464.080, 77.234],
  ["M9", 524.080, 63.234], ["M9", 524.080, 65.234], ["M9", 524.080, 67.234], ["M9", 524.080, 69.234],
  ["M9", 524.080, 71.234], ["M9", 524.080, 73.234], ["M9", 524.080, 75.234], ["M9", 524.080, 77.234],
  ["M9", 512.080, 63.234], ["M9", 512.080, 65.234], ["M9", 512.080, 67.234], ["M9", 512.080, 69.234],
  ["M9", 512.080, 71.234], ["M9", 512.080, 73.234], ["M9", 512.080, 75.234], ["M9", 512.080, 77.234],
  ["M9", 20.080, 109.336], ["M9", 20.080, 111.336], ["M9", 20.080, 113.336], ["M9", 20.080, 115.336],
  ["M9", 20.080, 117.336], ["M9", 20.080, 119.336], ["M9", 20.080, 121.336], ["M9", 20.080, 123.336],
  ["M9", 68.080, 109.336], ["M9", 68.080, 111.336], ["M9", 68.080, 113.336], ["M9", 68.080, 115.336],
  ["M9", 68.080, 117.336], ["M9", 68.080, 119.336], ["M9", 68.080, 121.336], ["M9", 68.080, 123.336],
  ["M9", 116.080, 109.336], ["M9", 116.080, 111.336], ["M9", 116.080, 113.336], ["M9", 116.080, 115.336],
  ["M9", 116.080, 117.336], ["M9", 116.080, 119.336], ["M9", 116.080, 121.336], ["M9", 116.080, 123.336],
  ["M9", 164.080, 109.336], ["M9", 164.080, 111.336], ["M9", 164.080, 113.336], ["M9", 164.080, 115.336],
  ["M9", 164.080, 117.336], ["M9", 164.080, 119.336], ["M9", 164.080, 121.336], ["M9", 164.080, 123.336],
  ["M9", 224.080, 109.336], ["M9", 224.080, 111.336], ["M9", 224.080, 113.336], ["M9", 224.080, 115.336],
  ["M9", 224.080, 117.336], ["M9", 224.080, 119.336], ["M9", 224.080, 121.336], ["M9", 224.080, 123.336],
  ["M9", 212.080, 109.336], ["M9", 212.080, 111.336], ["M9", 212.080, 113.336], ["M9", 212.080, 115.336],
  ["M9", 212.080, 117.336], ["M9", 212.080, 119.336], ["M9", 212.080, 121.336], ["M9", 212.080, 123.336],
  ["M9", 272.080, 109.336], ["M9", 272.080, 111.336], ["M9", 272.080, 113.336], ["M9", 272.080, 115.336],
  ["M9", 272.080, 117.336], ["M9", 272.080, 119.336], ["M9", 272.080, 121.336], ["M9", 272.080, 123.336],
  ["M9", 320.080, 109.336], ["M9", 320.080, 111.336], ["M9", 320.080, 113.336], ["M9", 320.080, 115.336],
  ["M9", 320.080, 117.336], ["M9", 320.080, 119.336], ["M9", 320.080, 121.336], ["M9", 320.080, 123.336],
  ["M9", 368.080, 109.336], ["M9", 368.080, 111.336], ["M9", 368.080, 113.336], ["M9", 368.080, 115.336],
  ["M9", 368.080, 117.336], ["M9", 368.080, 119.336], ["M9", 368.080, 121.336], ["M9", 368.080, 123.336],
  ["M9", 416.080, 109.336], ["M9", 416.080, 111.336], ["M9", 416.080, 113.336], ["M9", 416.080, 115.336],
  ["M9", 416.080, 117.336], ["M9", 416.080, 119.336], ["M9", 416.080, 121.336], ["M9", 416.080, 123.336],
  ["M9", 464.080, 109.336], ["M9", 464.080, 111.336], ["M9", 464.080, 113.336], ["M9", 464.080, 115.336],
  ["M9", 464.080, 117.336], ["M9", 464.080, 119.336], ["M9", 464.080, 121.336], ["M9", 464.080, 123.336],
  ["M9", 524.080, 109.336], ["M9", 524.080, 111.336], ["M9", 524.080, 113.336], ["M9", 524.080, 115.336],
  ["M9", 524.080, 117.336], ["M9", 524.080, 119.336], ["M9", 524.080, 121.336], ["M9", 524.080, 123.336],
  ["M9", 512.080, 109.336], ["M9", 512.080, 111.336], ["M9", 512.080, 113.336], ["M9", 512.080, 115.336],
  ["M9", 512.080, 117.336], ["M9", 512.080, 119.336], ["M9", 512.080, 121.336], ["M9", 512.080, 123.336],
  ["M9", 20.080, 155.439], ["M9", 20.080, 157.439], ["M9", 20.080, 159.439], ["M9", 20.080, 161.439],
  ["M9", 20.080, 163.439], ["M9", 20.080, 165.439], ["M9", 20.080, 167.439], ["M9", 20.080, 169.439],
  ["M9", 68.080, 155.439], ["M9", 68.080, 157.439], ["M9", 68.080, 159.439], ["M9", 68.080, 161.439],
  ["M9", 68.080, 163.439], ["M9", 68.080, 165.439], ["M9", 68.080, 167.439], ["M9", 68.080, 169.439],
  ["M9", 116.080, 155.439], ["M9", 116.080, 157.439], ["M9", 116.080, 159.439], ["M9", 116.080, 161.439],
  ["M9", 116.080, 163.439], ["M9", 116.080, 165.439], ["M9", 116.080, 167.439], ["M9", 116.080, 169.439],
  ["M9", 164.080, 155.439], ["M9", 164.080, 157.439], ["M9", 164.080, 159.439], ["M9", 164.080, 161.439],
  ["M9", 164.080, 163.439], ["M9", 164.080, 165.439], ["M9", 164.080, 167.439], ["M9", 164.080, 169.439],
  ["M9", 224.080, 155.439], ["M9", 224.080, 157.439], ["M9", 224.080, 159.439], ["M9", 224.080, 161.439],
  ["M9", 224.080, 163.439], ["M9", 224.080, 165.439], ["M9", 224.080, 167.439], ["M9", 224.080, 169.439],
  ["M9", 212.080, 155.439], ["M9", 212.080, 157.439], ["M9", 212.080, 159.439], ["M9", 212.080, 161.439],
  ["M9", 212.080, 163.439], ["M9", 212.080, 165.439], ["M9", 212.080, 167.439], ["M9", 212.080, 169.439],
  ["M9", 272.080, 155.439], ["M9", 272.080, 157.439], ["M9", 272.080, 159.439], ["M9", 272.080, 161.439],
  ["M9", 272.080, 163.439], ["M9", 272.080, 165.439], ["M9", 272.080, 167.439], ["M9", 272.080, 169.439],
  ["M9", 320.080, 155.439], ["M9", 320.080, 157.439], ["M9", 320.080, 159.439], ["M9", 320.080, 161.439],
  ["M9", 320.080, 163.439], ["M9", 320.080, 165.439], ["M9", 320.080, 167.439], ["M9", 320.080, 169.439],
  ["M9", 368.080, 155.439], ["M9", 368.080, 157.439], ["M9", 368.080, 159.439], ["M9", 368.080, 161.439],
  ["M9", 368.080, 163.439], ["M9", 368.080, 165.439], ["M9", 368.080, 167.439], ["M9", 368.080, 169.439],
  ["M9", 416.080, 155.439], ["M9", 416.080, 157.439], ["M9", 416.080, 159.439], ["M9", 416.080, 161.439],
  ["M9", 416.080, 163.439], ["M9", 416.080, 165.439], ["M9", 416.080, 167.439], ["M9", 416.080, 169.439],
  ["M9", 464.080, 155.439], ["M9", 464.080, 157.439], ["M9", 464.080, 159.439], ["M9", 464.080, 161.439],
  ["M9", 464.080, 163.439], ["M9", 464.080, 165.439], ["M9", 464.080, 167.439], ["M9", 464.080, 169.439],
  ["M9", 524.080, 155.439], ["M9", 524.080, 157.439], ["M9", 524.080, 159.439], ["M9", 524.080, 161.439],
  ["M9", 524.080, 163.439], ["M9", 524.080, 165.439], ["M9", 524.080, 167.439], ["M9", 524.080, 169.439],
  ["M9", 512.080, 155.439], ["M9", 512.080, 157.439], ["M9", 512.080, 159.439], ["M9", 512.080, 161.439],
  ["M9", 512.080, 163.439], ["M9", 512.080, 165.439], ["M9", 512.080, 167.439], ["M9", 512.080, 169.439],
]
sources.VSS = [
  ["M9", 40.080, 17.131], ["M9", 40.080, 19.131], ["M9", 40.080, 21.131], ["M9", 40.080, 23.131],
  ["M9", 40.080, 25.131], ["M9", 40.080, 27.131], ["M9", 40.080, 29.131], ["M9", 40.080, 31.131],
  ["M9", 88.080, 17.131], ["M9", 88.080, 19.131], ["M9", 88.080, 21.131], ["M9", 88.080, 23.131],
  ["M9", 88.080, 25.131], ["M9", 88.080, 27.131], ["M9", 88.080, 29.131], ["M9", 88.080, 31.131],
  ["M9", 148.080, 17.131], ["M9", 148.080, 19.131], ["M9", 148.080, 21.131], ["M9", 148.080, 23.131],
  ["M9", 148.080, 25.131], ["M9", 148.080, 27.131], ["M9", 148.080, 29.131], ["M9", 148.080, 31.131],
  ["M9", 136.080, 17.131], ["M9", 136.080, 19.131], ["M9", 136.080, 21.131], ["M9", 136.080, 23.131],
  ["M9", 136.080, 25.131], ["M9", 136.080, 27.131], ["M9", 136.080, 29.131], ["M9", 136.080, 31.131],
  ["M9", 196.080, 17.131], ["M9", 196.080, 19.131], ["M9", 196.080, 21.131], ["M9", 196.080, 23.131],
  ["M9", 196.080, 25.131], ["M9", 196.080, 27.131], ["M9", 196.080, 29.131], ["M9", 196.080, 31.131],
  ["M9", 244.080, 17.131], ["M9", 244.080, 19.131], ["M9", 244.080, 21.131], ["M9", 244.080, 23.131],
  ["M9", 244.080, 25.131], ["M9", 244.080, 27.131], ["M9", 244.080, 29.131], ["M9", 244.080, 31.131],
  ["M9", 292.080, 17.131], ["M9", 292.080, 19.131], ["M9", 292.080, 21.131], ["M9", 292.080, 23.131],
  ["M9", 292.080, 25.131], ["M9", 292.080, 27.131], ["M9", 292.080, 29.131], ["M9", 292.080, 31.131],
  ["M9", 340.080, 17.131], ["M9", 340.080, 19.131], ["M9", 340.080, 21.131], ["M9", 340.080, 23.131],
  ["M9", 340.080, 25.131], ["M9", 340.080, 27.131], ["M9", 340.080, 29.131], ["M9", 340.080, 31.131],
  ["M9", 388.080, 17.131], ["M9", 388.080, 19.131], ["M9", 388.080, 21.131], ["M9", 388.080, 23.131],
  ["M9", 388.080, 25.131], ["M9", 388.080, 27.131], ["M9", 388.080, 29.131], ["M9", 388.080, 31.131],
  ["M9", 448.080, 17.131], ["M9", 448.080, 19.131], ["M9", 448.080, 21.131], ["M9", 448.080, 23.131],
  ["M9", 448.080, 25.131], ["M9", 448.080, 27.131], ["M9", 448.080, 29.131], ["M9", 448.080, 31.131],
  ["M9", 436.080, 17.131], ["M9", 436.080, 19.131], ["M9", 436.080, 21.131], ["M9", 436.080, 23.131],
  ["M9", 436.080, 25.131], ["M9", 436.080, 27.131], ["M9", 436.080, 29.131], ["M9", 436.080, 31.131],
  ["M9", 496.080, 17.131], ["M9", 496.080, 19.131], ["M9", 496.080, 21.131], ["M9", 496.080, 23.131],
  ["M9", 496.080, 25.131], ["M9", 496.080, 27.131], ["M9", 496.080, 29.131], ["M9", 496.080, 31.131],
  ["M9", 544.080, 17.131], ["M9", 544.080, 19.131], ["M9", 544.080, 21.131], ["M9", 544.080, 23.131],
  ["M9", 544.080, 25.131], ["M9", 544.080, 27.131], ["M9", 544.080, 29.131], ["M9", 544.080, 31.131],
  ["M9", 40.080, 63.234], ["M9", 40.080, 65.234], ["M9", 40.080, 67.234], ["M9", 40.080, 69.234],
  ["M9", 40.080, 71.234], ["M9", 40.080, 73.234], ["M9", 40.080, 75.234], ["M9", 40.080, 77.234],
  ["M9", 88.080, 63.234], ["M9", 88.080, 65.234], ["M9", 88.080, 67.234], ["M9", 88.080, 69.234],
  ["M9", 88.080, 71.234], ["M9", 88.080, 73.234], ["M9", 88.080, 75.234], ["M9", 88.080, 77.234],
  ["M9", 148.080, 63.234], ["M9", 148.080, 65.234], ["M9", 148.080, 67.234], ["M9", 148.080, 69.234],
  ["M9", 148.080, 71.234], ["M9", 148.080, 73.234], ["M9", 148.080, 75.234], ["M9", 148.080, 77.234],
  ["M9", 136.080, 63.234], ["M9", 136.080, 65.234], ["M9", 136.080, 67.234], ["M9", 136.080, 69.234],
  ["M9", 136.080, 71.234], ["M9", 136.080, 73.234], ["M9", 136.080, 75.234], ["M9", 136.080, 77.234],
  ["M9", 196.080, 63.234], ["M9", 196.080, 65.234], ["M9", 196.080, 67.234], ["M9", 196.080, 69.234],
  ["M9", 196.080, 71.234], ["M9", 196.080, 73.234], ["M9", 196.080, 75.234], ["M9", 196.080, 77.234],
  ["M9", 244.080, 63.234], ["M9", 244.080, 65.234], ["M9", 244.080, 67.234], ["M9", 244.080, 69.234],
  ["M9", 244.080, 71.234], ["M9", 244.080, 73.234], ["M9", 244.080, 75.234], ["M9", 244.080, 77.234],
  ["M9", 292.080, 63.234], ["M9", 292.080, 65.234], ["M9", 292.080, 67.234], ["M9", 292.080, 69.234],
  ["M9", 292.080, 71.234], ["M9", 292.080, 73.234], ["M9", 292.080, 75.234], ["M9", 292.080, 77.234],
  ["M9", 340.080, 63.234], ["M9", 340.080, 65.234], ["M9", 340.080, 67.234], ["M9", 340.080, 69.234],
  ["M9", 340.080, 71.234], ["M9", 340.080, 73.234], ["M9", 340.080, 75.234], ["M9", 340.080, 77.234],
  ["M9", 388.080, 63.234], ["M9", 388.080, 65.234], ["M9", 388.080, 67.234], ["M9", 388.080, 69.234],
  ["M9", 388.080, 71.234], ["M9", 388.080, 73.234], ["M9", 388.080, 75.234], ["M9", 388.080, 77.234],
  ["M9", 448.080, 63.234], ["M9", 448.080, 65.234], ["M9", 448.080, 67.234], ["M9", 448.080, 69.234],
  ["M9", 448.080, 71.234], ["M9", 448.080, 73.234], ["M9", 448.080, 75.234], ["M9", 448.080, 77.234],
  ["M9", 436.080, 63.234], ["M9", 436.080, 65.234], ["M9", 436.080, 67.234], ["M9", 436.080, 69.234],
  ["M9", 436.080, 71.234], ["M9", 436.080, 73.234], ["M9", 436.080, 75.234], ["M9", 436.080, 77.234],
  ["M9", 496.080, 63.234], ["M9", 496.080, 65.234], ["M9", 496.080, 67.234], ["M9", 496.080, 69.234],
  ["M9", 496.080, 71.234], ["M9", 496.080, 73.234], ["M9", 496.080, 75.234], ["M9", 496.080, 77.234],
  ["M9", 544.080, 63.234], ["M9", 544.080, 65.234], ["M9", 544.080, 67.234], ["M9", 544.080, 69.234],
  ["M9", 544.080, 71.234], ["M9", 544.080, 73.234], ["M9", 544.080, 75.234], ["M9", 544.080, 77.234],
  ["M9", 40.080, 109.336], ["M9", 40.080, 111.336], ["M9", 40.080, 113.336], ["M9", 40.080, 115.336],
  ["M9", 40.080, 117.336], ["M9", 40.080, 119.336], ["M9", 40.080, 121.336], ["M9", 40.080, 123.336],
  ["M9", 88.080, 109.336], ["M9", 88.080, 111.336], ["M9", 88.080, 113.336], ["M9", 88.080, 115.336],
  ["M9", 88.080, 117.336], ["M9", 88.080, 119.336], ["M9", 88.080, 121.336], ["M9", 88.080, 123.336],
  ["M9", 148.080, 109.336], ["M9", 148.080, 111.336], ["M9", 148.080, 113.336], ["M9", 148.080, 115.336],
  ["M9", 148.080, 117.336], ["M9", 148.080, 119.336], ["M9", 148.080, 121.336], ["M9", 148.080, 123.336],
  ["M9", 136.080, 109.336], ["M9", 136.080, 111.336], ["M9", 136.080, 113.336], ["M9", 136.080, 115.336],
  ["M9", 136.080, 117.336], ["M9", 136.080, 119.336], ["M9", 136.080, 121.336], ["M9", 136.080, 123.336],
  ["M9", 196.080, 109.336], ["M9", 196.080, 111.336], ["M9", 196.080, 113.336], ["M9", 196.080, 115.336],
  ["M9", 196.080, 117.336], ["M9", 196.080, 119.336], ["M9", 196.080, 121.336], ["M9", 196.080, 123.336],
  ["M9", 244.080, 109.336], ["M9", 244.080, 111.336], ["M9", 244.080, 113.336], ["M9", 244.080, 115.336],
  ["M9", 244.080, 117.336], ["M9", 244.080, 119.336], ["M9", 244.080, 121.336], ["M9", 244.080, 123.336],
  ["M9", 292.080, 109.336], ["M9", 292.080, 111.336], ["M9", 292.080, 113.336], ["M9", 292.080, 115.336],
  ["M9", 292.080, 117.336], ["M9", 292.080, 119.336], ["M9", 292.080, 121.336], ["M9", 292.080, 123.336],
  ["M9", 340.080, 109.336], ["M9", 340.080, 111.336], ["M9", 340.080, 113.336], ["M9", 340.080, 115.336],
  ["M9", 340.080, 117.336], ["M9", 340.080, 119.336], ["M9", 340.080, 121.336], ["M9", 340.080, 123.336],
  ["M9", 388.080, 109.336], ["M9", 388.080, 111.336], ["M9", 388.080, 113.336], ["M9", 388.080, 115.336],
  ["M9", 388.080, 117.336], ["M9", 388.080, 119.336], ["M9", 388.080, 121.336], ["M9", 388.080, 123.336],
  ["M9", 448.080, 109.336], ["M9", 448.080, 111.336], ["M9", 448.080, 113.336], ["M9", 448.080, 115.336],
  ["M9", 448.080, 117.336], ["M9", 448.080, 119.336], ["M9", 448.080, 121.336], ["M9", 448.080, 123.336],
  ["M9", 436.080, 109.336], ["M9", 436.080, 111.336], ["M9", 436.080, 113.336], ["M9", 436.080, 115.336],
  ["M9", 436.080, 117.336], ["M9", 436.080, 119.336], ["M9", 436.080, 121.336], ["M9", 436.080, 123.336],
  ["M9", 496.080, 109.336], ["M9", 496.080, 111.336], ["M9", 496.080, 113.336], ["M9", 496.080, 115.336],
  ["M9", 496.080, 117.336], ["M9", 496.080, 119.336], ["M9", 496.080, 121.336], ["M9", 496.080, 123.336],
  ["M9", 544.080, 109.336], ["M9", 544.080, 111.336], ["M9", 544.080, 113.336], ["M9", 544.080, 115.336],
  ["M9", 544.080, 117.336], ["M9", 544.080, 119.336], ["M9", 544.080, 121.336], ["M9", 544.080, 123.336],
  ["M9", 40.080, 155.439], ["M9", 40.080, 157.439], ["M9", 40.080, 159.439], ["M9", 40.080, 161.439],
  ["M9", 40.080, 163.439], ["M9", 40.080, 165.439], ["M9", 40.080, 167.439], ["M9", 40.080, 169.439],
  ["M9", 88.080, 155.439], ["M9", 88.080, 157.439], ["M9", 88.080, 159.439], ["M9", 88.080, 161.439],
  ["M9", 88.080, 163.439], ["M9", 88.080, 165.439], ["M9", 88.080, 167.439], ["M9", 88.080, 169.439],
  ["M9", 148.080, 155.439], ["M9", 148.080, 157.439], ["M9", 148.080, 159.439], ["M9", 148.080, 161.439],
  ["M9", 148.080, 163.439], ["M9", 148.080, 165.439], ["M9", 148.080, 167.439], ["M9", 148.080, 169.439],
  ["M9", 136.080, 155.439], ["M9", 136.080, 157.439], ["M9", 136.080, 159.439], ["M9", 136.080, 161.439],
  ["M9", 136.080, 163.439], ["M9", 136.080, 165.439], ["M9", 136.080, 167.439], ["M9", 136.080, 169.439],
  ["M9", 196.080, 155.439], ["M9", 196.080, 157.439], ["M9", 196.080, 159.439], ["M9", 196.080, 161.439],
  ["M9", 196.080, 163.439], ["M9", 196.080, 165.439], ["M9", 196.080, 167.439], ["M9", 196.080, 169.439],
  ["M9", 244.080, 155.439], ["M9", 244.080, 157.439], ["M9", 244.080, 159.439], ["M9", 244.080, 161.439],
  ["M9", 244.080, 163.439], ["M9", 244.080, 165.439], ["M9", 244.080, 167.439], ["M9", 244.080, 169.439],
  ["M9", 292.080, 155.439], ["M9", 292.080, 157.439], ["M9", 292.080, 159.439], ["M9", 292.080, 161.439],
  ["M9", 292.080, 163.439], ["M9", 292.080, 165.439], ["M9", 292.080, 167.439], ["M9", 292.080, 169.439],
  ["M9", 340.080, 155.439], ["M9", 340.080, 157.439], ["M9", 340.080, 159.439], ["M9", 340.080, 161.439],
  ["M9", 340.080, 163.439], ["M9", 340.080, 165.439], ["M9", 340.080, 167.439], ["M9", 340.080, 169.439],
  ["M9", 388.080, 155.439], ["M9", 388.080, 157.439], ["M9", 388.080, 159.439], ["M9", 388.080, 161.439],
  ["M9", 388.080, 163.439], ["M9", 388.080, 165.439], ["M9", 388.080, 167.439], ["M9", 388.080, 169.439],
  ["M9", 448.080, 155.439], ["M9", 448.080, 157.439], ["M9", 448.080, 159.439], ["M9", 448.080, 161.439],
  ["M9", 448.080, 163.439], ["M9", 448.080, 165.439], ["M9", 448.080, 167.439], ["M9", 448.080, 169.439],
  ["M9", 436.080, 155.439], ["M9", 436.080, 157.439], ["M9", 436.080, 159.439], ["M9", 436.080, 161.439],
  ["M9", 436.080, 163.439], ["M9", 436.080, 165.439], ["M9", 436.080, 167.439], ["M9", 436.080, 169.439],
  ["M9", 496.080, 155.439], ["M9", 496.080, 157.439], ["M9", 496.080, 159.439], ["M9", 496.080, 161.439],
  ["M9", 496.080, 163.439], ["M9", 496.080, 165.439], ["M9", 496.080, 167.439], ["M9", 496.080, 169.439],
  ["M9", 544.080, 155.439], ["M9", 544.080, 157.439], ["M9", 544.080, 159.439], ["M9", 544.080, 161.439],
  ["M9", 544.080, 163.439], ["M9", 544.080, 165.439], ["M9", 544.080, 167.439], ["M9", 544.080, 169.439],
]
