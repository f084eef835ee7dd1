include = "signoff/bridge.limits.toml"
design = "designs/bridge_revb.json"
patience = 6

# Revision B: the routed revision A top around the stripe of make
# stripe-revb-final and its views (make stripe-revb-views)
[vars]
stripe_views = "build/stripe_revb/views"
stripe_gds = "build/stripe_revb/final.gds"
stripe_report = "build/signoff/stripe_revb/report.json"

[files]
synth = "build/bridge/synth.v"
odb = "build/bridge_revb/final.odb"
gds = "build/bridge_revb/final.gds"

# The top is not changed by revision B. Its database is revision A's own file,
# copied, so no [frozen] table applies: sign-off refuses a start that is the
# final layout itself.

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
report = "$stripe_report"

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
# flow/scripts/bridge_bumps.tcl from the top's grid (make bridge-bumps).
[power]
# VDD: 44 bumps, 832 points
sources.VDD = [
  ["M9", 19.080, 17.131], ["M9", 19.080, 19.131], ["M9", 19.080, 21.131], ["M9", 19.080, 23.131],
  ["M9", 19.080, 25.131], ["M9", 19.080, 27.131], ["M9", 19.080, 29.131], ["M9", 19.080, 31.131],
  ["M9", 13.080, 17.131], ["M9", 13.080, 19.131], ["M9", 13.080, 21.131], ["M9", 13.080, 23.131],
  ["M9", 13.080, 25.131], ["M9", 13.080, 27.131], ["M9", 13.080, 29.131], ["M9", 13.080, 31.131],
  ["M9", 73.080, 17.131], ["M9", 73.080, 19.131], ["M9", 73.080, 21.131], ["M9", 73.080, 23.131],
  ["M9", 73.080, 25.131], ["M9", 73.080, 27.131], ["M9", 73.080, 29.131], ["M9", 73.080, 31.131],
  ["M9", 67.080, 17.131], ["M9", 67.080, 19.131], ["M9", 67.080, 21.131], ["M9", 67.080, 23.131],
  ["M9", 67.080, 25.131], ["M9", 67.080, 27.131], ["M9", 67.080, 29.131], ["M9", 67.080, 31.131],
  ["M9", 61.080, 17.131], ["M9", 61.080, 19.131], ["M9", 61.080, 21.131], ["M9", 61.080, 23.131],
  ["M9", 61.080, 25.131], ["M9", 61.080, 27.131], ["M9", 61.080, 29.131], ["M9", 61.080, 31.131],
  ["M9", 121.080, 17.131], ["M9", 121.080, 19.131], ["M9", 121.080, 21.131], ["M9", 121.080, 23.131],
  ["M9", 121.080, 25.131], ["M9", 121.080, 27.131], ["M9", 121.080, 29.131], ["M9", 121.080, 31.131],
  ["M9", 115.080, 17.131], ["M9", 115.080, 19.131], ["M9", 115.080, 21.131], ["M9", 115.080, 23.131],
  ["M9", 115.080, 25.131], ["M9", 115.080, 27.131], ["M9", 115.080, 29.131], ["M9", 115.080, 31.131],
  ["M9", 169.080, 17.131], ["M9", 169.080, 19.131], ["M9", 169.080, 21.131], ["M9", 169.080, 23.131],
  ["M9", 169.080, 25.131], ["M9", 169.080, 27.131], ["M9", 169.080, 29.131], ["M9", 169.080, 31.131],
  ["M9", 163.080, 17.131], ["M9", 163.080, 19.131], ["M9", 163.080, 21.131], ["M9", 163.080, 23.131],
  ["M9", 163.080, 25.131], ["M9", 163.080, 27.131], ["M9", 163.080, 29.131], ["M9", 163.080, 31.131],
  ["M9", 223.080, 17.131], ["M9", 223.080, 19.131], ["M9", 223.080, 21.131], ["M9", 223.080, 23.131],
  ["M9", 223.080, 25.131], ["M9", 223.080, 27.131], ["M9", 223.080, 29.131], ["M9", 223.080, 31.131],
  ["M9", 217.080, 17.131], ["M9", 217.080, 19.131], ["M9", 217.080, 21.131], ["M9", 217.080, 23.131],
  ["M9", 217.080, 25.131], ["M9", 217.080, 27.131], ["M9", 217.080, 29.131], ["M9", 217.080, 31.131],
  ["M9", 211.080, 17.131], ["M9", 211.080, 19.131], ["M9", 211.080, 21.131], ["M9", 211.080, 23.131],
  ["M9", 211.080, 25.131], ["M9", 211.080, 27.131], ["M9", 211.080, 29.131], ["M9", 211.080, 31.131],
  ["M9", 271.080, 17.131], ["M9", 271.080, 19.131], ["M9", 271.080, 21.131], ["M9", 271.080, 23.131],
  ["M9", 271.080, 25.131], ["M9", 271.080, 27.131], ["M9", 271.080, 29.131], ["M9", 271.080, 31.131],
  ["M9", 265.080, 17.131], ["M9", 265.080, 19.131], ["M9", 265.080, 21.131], ["M9", 265.080, 23.131],
  ["M9", 265.080, 25.131], ["M9", 265.080, 27.131], ["M9", 265.080, 29.131], ["M9", 265.080, 31.131],
  ["M9", 319.080, 17.131], ["M9", 319.080, 19.131], ["M9", 319.080, 21.131], ["M9", 319.080, 23.131],
  ["M9", 319.080, 25.131], ["M9", 319.080, 27.131], ["M9", 319.080, 29.131], ["M9", 319.080, 31.131],
  ["M9", 313.080, 17.131], ["M9", 313.080, 19.131], ["M9", 313.080, 21.131], ["M9", 313.080, 23.131],
  ["M9", 313.080, 25.131], ["M9", 313.080, 27.131], ["M9", 313.080, 29.131], ["M9", 313.080, 31.131],
  ["M9", 373.080, 17.131], ["M9", 373.080, 19.131], ["M9", 373.080, 21.131], ["M9", 373.080, 23.131],
  ["M9", 373.080, 25.131], ["M9", 373.080, 27.131], ["M9", 373.080, 29.131], ["M9", 373.080, 31.131],
  ["M9", 367.080, 17.131], ["M9", 367.080, 19.131], ["M9", 367.080, 21.131], ["M9", 367.080, 23.131],
  ["M9", 367.080, 25.131], ["M9", 367.080, 27.131], ["M9", 367.080, 29.131], ["M9", 367.080, 31.131],
  ["M9", 361.080, 17.131], ["M9", 361.080, 19.131], ["M9", 361.080, 21.131], ["M9", 361.080, 23.131],
  ["M9", 361.080, 25.131], ["M9", 361.080, 27.131], ["M9", 361.080, 29.131], ["M9", 361.080, 31.131],
  ["M9", 421.080, 17.131], ["M9", 421.080, 19.131], ["M9", 421.080, 21.131], ["M9", 421.080, 23.131],
  ["M9", 421.080, 25.131], ["M9", 421.080, 27.131], ["M9", 421.080, 29.131], ["M9", 421.080, 31.131],
  ["M9", 415.080, 17.131], ["M9", 415.080, 19.131], ["M9", 415.080, 21.131], ["M9", 415.080, 23.131],
  ["M9", 415.080, 25.131], ["M9", 415.080, 27.131], ["M9", 415.080, 29.131], ["M9", 415.080, 31.131],
  ["M9", 469.080, 17.131], ["M9", 469.080, 19.131], ["M9", 469.080, 21.131], ["M9", 469.080, 23.131],
  ["M9", 469.080, 25.131], ["M9", 469.080, 27.131], ["M9", 469.080, 29.131], ["M9", 469.080, 31.131],
  ["M9", 463.080, 17.131], ["M9", 463.080, 19.131], ["M9", 463.080, 21.131], ["M9", 463.080, 23.131],
  ["M9", 463.080, 25.131], ["M9", 463.080, 27.131], ["M9", 463.080, 29.131], ["M9", 463.080, 31.131],
  ["M9", 523.080, 17.131], ["M9", 523.080, 19.131], ["M9", 523.080, 21.131], ["M9", 523.080, 23.131],
  ["M9", 523.080, 25.131], ["M9", 523.080, 27.131], ["M9", 523.080, 29.131], ["M9", 523.080, 31.131],
  ["M9", 517.080, 17.131], ["M9", 517.080, 19.131], ["M9", 517.080, 21.131], ["M9", 517.080, 23.131],
  ["M9", 517.080, 25.131], ["M9", 517.080, 27.131], ["M9", 517.080, 29.131], ["M9", 517.080, 31.131],
  ["M9", 511.080, 17.131], ["M9", 511.080, 19.131], ["M9", 511.080, 21.131], ["M9", 511.080, 23.131],
  ["M9", 511.080, 25.131], ["M9", 511.080, 27.131], ["M9", 511.080, 29.131], ["M9", 511.080, 31.131],
  ["M9", 19.080, 63.234], ["M9", 19.080, 65.234], ["M9", 19.080, 67.234], ["M9", 19.080, 69.234],
  ["M9", 19.080, 71.234], ["M9", 19.080, 73.234], ["M9", 19.080, 75.234], ["M9", 19.080, 77.234],
  ["M9", 13.080, 63.234], ["M9", 13.080, 65.234], ["M9", 13.080, 67.234], ["M9", 13.080, 69.234],
  ["M9", 13.080, 71.234], ["M9", 13.080, 73.234], ["M9", 13.080, 75.234], ["M9", 13.080, 77.234],
  ["M9", 73.080, 63.234], ["M9", 73.080, 65.234], ["M9", 73.080, 67.234], ["M9", 73.080, 69.234],
  ["M9", 73.080, 71.234], ["M9", 73.080, 73.234], ["M9", 73.080, 75.234], ["M9", 73.080, 77.234],
  ["M9", 67.080, 63.234], ["M9", 67.080, 65.234], ["M9", 67.080, 67.234], ["M9", 67.080, 69.234],
  ["M9", 67.080, 71.234], ["M9", 67.080, 73.234], ["M9", 67.080, 75.234], ["M9", 67.080, 77.234],
  ["M9", 61.080, 63.234], ["M9", 61.080, 65.234], ["M9", 61.080, 67.234], ["M9", 61.080, 69.234],
  ["M9", 61.080, 71.234], ["M9", 61.080, 73.234], ["M9", 61.080, 75.234], ["M9", 61.080, 77.234],
  ["M9", 121.080, 63.234], ["M9", 121.080, 65.234], ["M9", 121.080, 67.234], ["M9", 121.080, 69.234],
  ["M9", 121.080, 71.234], ["M9", 121.080, 73.234], ["M9", 121.080, 75.234], ["M9", 121.080, 77.234],
  ["M9", 115.080, 63.234], ["M9", 115.080, 65.234], ["M9", 115.080, 67.234], ["M9", 115.080, 69.234],
  ["M9", 115.080, 71.234], ["M9", 115.080, 73.234], ["M9", 115.080, 75.234], ["M9", 115.080, 77.234],
  ["M9", 169.080, 63.234], ["M9", 169.080, 65.234], ["M9", 169.080, 67.234], ["M9", 169.080, 69.234],
  ["M9", 169.080, 71.234], ["M9", 169.080, 73.234], ["M9", 169.080, 75.234], ["M9", 169.080, 77.234],
  ["M9", 163.080, 63.234], ["M9", 163.080, 65.234], ["M9", 163.080, 67.234], ["M9", 163.080, 69.234],
  ["M9", 163.080, 71.234], ["M9", 163.080, 73.234], ["M9", 163.080, 75.234], ["M9", 163.080, 77.234],
  ["M9", 223.080, 63.234], ["M9", 223.080, 65.234], ["M9", 223.080, 67.234], ["M9", 223.080, 69.234],
  ["M9", 223.080, 71.234], ["M9", 223.080, 73.234], ["M9", 223.080, 75.234], ["M9", 223.080, 77.234],
  ["M9", 217.080, 63.234], ["M9", 217.080, 65.234], ["M9", 217.080, 67.234], ["M9", 217.080, 69.234],
  ["M9", 217.080, 71.234], ["M9", 217.080, 73.234], ["M9", 217.080, 75.234], ["M9", 217.080, 77.234],
  ["M9", 211.080, 63.234], ["M9", 211.080, 65.234], ["M9", 211.080, 67.234], ["M9", 211.080, 69.234],
  ["M9", 211.080, 71.234], ["M9", 211.080, 73.234], ["M9", 211.080, 75.234], ["M9", 211.080, 77.234],
  ["M9", 271.080, 63.234], ["M9", 271.080, 65.234], ["M9", 271.080, 67.234], ["M9", 271.080, 69.234],
  ["M9", 271.080, 71.234], ["M9", 271.080, 73.234], ["M9", 271.080, 75.234], ["M9", 271.080, 77.234],
  ["M9", 265.080, 63.234], ["M9", 265.080, 65.234], ["M9", 265.080, 67.234], ["M9", 265.080, 69.234],
  ["M9", 265.080, 71.234], ["M9", 265.080, 73.234], ["M9", 265.080, 75.234], ["M9", 265.080, 77.234],
  ["M9", 319.080, 63.234], ["M9", 319.080, 65.234], ["M9", 319.080, 67.234], ["M9", 319.080, 69.234],
  ["M9", 319.080, 71.234], ["M9", 319.080, 73.234], ["M9", 319.080, 75.234], ["M9", 319.080, 77.234],
  ["M9", 313.080, 63.234], ["M9", 313.080, 65.234], ["M9", 313.080, 67.234], ["M9", 313.080, 69.234],
  ["M9", 313.080, 71.234], ["M9", 313.080, 73.234], ["M9", 313.080, 75.234], ["M9", 313.080, 77.234],
  ["M9", 373.080, 63.234], ["M9", 373.080, 65.234], ["M9", 373.080, 67.234], ["M9", 373.080, 69.234],
  ["M9", 373.080, 71.234], ["M9", 373.080, 73.234], ["M9", 373.080, 75.234], ["M9", 373.080, 77.234],
  ["M9", 367.080, 63.234], ["M9", 367.080, 65.234], ["M9", 367.080, 67.234], ["M9", 367.080, 69.234],
  ["M9", 367.080, 71.234], ["M9", 367.080, 73.234], ["M9", 367.080, 75.234], ["M9", 367.080, 77.234],
  ["M9", 361.080, 63.234], ["M9", 361.080, 65.234], ["M9", 361.080, 67.234], ["M9", 361.080, 69.234],
  ["M9", 361.080, 71.234], ["M9", 361.080, 73.234], ["M9", 361.080, 75.234], ["M9", 361.080, 77.234],
  ["M9", 421.080, 63.234], ["M9", 421.080, 65.234], ["M9", 421.080, 67.234], ["M9", 421.080, 69.234],
  ["M9", 421.080, 71.234], ["M9", 421.080, 73.234], ["M9", 421.080, 75.234], ["M9", 421.080, 77.234],
  ["M9", 415.080, 63.234], ["M9", 415.080, 65.234], ["M9", 415.080, 67.234], ["M9", 415.080, 69.234],
  ["M9", 415.080, 71.234], ["M9", 415.080, 73.234], ["M9", 415.080, 75.234], ["M9", 415.080, 77.234],
  ["M9", 469.080, 63.234], ["M9", 469.080, 65.234], ["M9", 469.080, 67.234], ["M9", 469.080, 69.234],
  ["M9", 469.080, 71.234], ["M9", 469.080, 73.234], ["M9", 469.080, 75.234], ["M9", 469.080, 77.234],
  ["M9", 463.080, 63.234], ["M9", 463.080, 65.234], ["M9", 463.080, 67.234], ["M9", 463.080, 69.234],
  ["M9", 463.080, 71.234], ["M9", 463.080, 73.234], ["M9", 463.080, 75.234], ["M9", 463.080, 77.234],
  ["M9", 523.080, 63.234], ["M9", 523.080, 65.234], ["M9", 523.080, 67.234], ["M9", 523.080, 69.234],
  ["M9", 523.080, 71.234], ["M9", 523.080, 73.234], ["M9", 523.080, 75.234], ["M9", 523.080, 77.234],
  ["M9", 517.080, 63.234], ["M9", 517.080, 65.234], ["M9", 517.080, 67.234], ["M9", 517.080, 69.234],
  ["M9", 517.080, 71.234], ["M9", 517.080, 73.234], ["M9", 517.080, 75.234], ["M9", 517.080, 77.234],
  ["M9", 511.080, 63.234], ["M9", 511.080, 65.234], ["M9", 511.080, 67.234], ["M9", 511.080, 69.234],
  ["M9", 511.080, 71.234], ["M9", 511.080, 73.234], ["M9", 511.080, 75.234], ["M9", 511.080, 77.234],
  ["M9", 19.080, 109.336], ["M9", 19.080, 111.336], ["M9", 19.080, 113.336], ["M9", 19.080, 115.336],
  ["M9", 19.080, 117.336], ["M9", 19.080, 119.336], ["M9", 19.080, 121.336], ["M9", 19.080, 123.336],
  ["M9", 13.080, 109.336], ["M9", 13.080, 111.336], ["M9", 13.080, 113.336], ["M9", 13.080, 115.336],
  ["M9", 13.080, 117.336], ["M9", 13.080, 119.336], ["M9", 13.080, 121.336], ["M9", 13.080, 123.336],
  ["M9", 73.080, 109.336], ["M9", 73.080, 111.336], ["M9", 73.080, 113.336], ["M9", 73.080, 115.336],
  ["M9", 73.080, 117.336], ["M9", 73.080, 119.336], ["M9", 73.080, 121.336], ["M9", 73.080, 123.336],
  ["M9", 67.080, 109.336], ["M9", 67.080, 111.336], ["M9", 67.080, 113.336], ["M9", 67.080, 115.336],
  ["M9", 67.080, 117.336], ["M9", 67.080, 119.336], ["M9", 67.080, 121.336], ["M9", 67.080, 123.336],
  ["M9", 61.080, 109.336], ["M9", 61.080, 111.336], ["M9", 61.080, 113.336], ["M9", 61.080, 115.336],
  ["M9", 61.080, 117.336], ["M9", 61.080, 119.336], ["M9", 61.080, 121.336], ["M9", 61.080, 123.336],
  ["M9", 121.080, 109.336], ["M9", 121.080, 111.336], ["M9", 121.080, 113.336], ["M9", 121.080, 115.336],
  ["M9", 121.080, 117.336], ["M9", 121.080, 119.336], ["M9", 121.080, 121.336], ["M9", 121.080, 123.336],
  ["M9", 115.080, 109.336], ["M9", 115.080, 111.336], ["M9", 115.080, 113.336], ["M9", 115.080, 115.336],
  ["M9", 115.080, 117.336], ["M9", 115.080, 119.336], ["M9", 115.080, 121.336], ["M9", 115.080, 123.336],
  ["M9", 169.080, 109.336], ["M9", 169.080, 111.336], ["M9", 169.080, 113.336], ["M9", 169.080, 115.336],
  ["M9", 169.080, 117.336], ["M9", 169.080, 119.336], ["M9", 169.080, 121.336], ["M9", 169.080, 123.336],
  ["M9", 163.080, 109.336], ["M9", 163.080, 111.336], ["M9", 163.080, 113.336], ["M9", 163.080, 115.336],
  ["M9", 163.080, 117.336], ["M9", 163.080, 119.336], ["M9", 163.080, 121.336], ["M9", 163.080, 123.336],
  ["M9", 223.080, 109.336], ["M9", 223.080, 111.336], ["M9", 223.080, 113.336], ["M9", 223.080, 115.336],
  ["M9", 223.080, 117.336], ["M9", 223.080, 119.336], ["M9", 223.080, 121.336], ["M9", 223.080, 123.336],
  ["M9", 217.080, 109.336], ["M9", 217.080, 111.336], ["M9", 217.080, 113.336], ["M9", 217.080, 115.336],
  ["M9", 217.080, 117.336], ["M9", 217.080, 119.336], ["M9", 217.080, 121.336], ["M9", 217.080, 123.336],
  ["M9", 211.080, 109.336], ["M9", 211.080, 111.336], ["M9", 211.080, 113.336], ["M9", 211.080, 115.336],
  ["M9", 211.080, 117.336], ["M9", 211.080, 119.336], ["M9", 211.080, 121.336], ["M9", 211.080, 123.336],
  ["M9", 271.080, 109.336], ["M9", 271.080, 111.336], ["M9", 271.080, 113.336], ["M9", 271.080, 115.336],
  ["M9", 271.080, 117.336], ["M9", 271.080, 119.336], ["M9", 271.080, 121.336], ["M9", 271.080, 123.336],
  ["M9", 265.080, 109.336], ["M9", 265.080, 111.336], ["M9", 265.080, 113.336], ["M9", 265.080, 115.336],
  ["M9", 265.080, 117.336], ["M9", 265.080, 119.336], ["M9", 265.080, 121.336], ["M9", 265.080, 123.336],
  ["M9", 319.080, 109.336], ["M9", 319.080, 111.336], ["M9", 319.080, 113.336], ["M9", 319.080, 115.336],
  ["M9", 319.080, 117.336], ["M9", 319.080, 119.336], ["M9", 319.080, 121.336], ["M9", 319.080, 123.336],
  ["M9", 313.080, 109.336], ["M9", 313.080, 111.336], ["M9", 313.080, 113.336], ["M9", 313.080, 115.336],
  ["M9", 313.080, 117.336], ["M9", 313.080, 119.336], ["M9", 313.080, 121.336], ["M9", 313.080, 123.336],
  ["M9", 373.080, 109.336], ["M9", 373.080, 111.336], ["M9", 373.080, 113.336], ["M9", 373.080, 115.336],
  ["M9", 373.080, 117.336], ["M9", 373.080, 119.336], ["M9", 373.080, 121.336], ["M9", 373.080, 123.336],
  ["M9", 367.080, 109.336], ["M9", 367.080, 111.336], ["M9", 367.080, 113.336], ["M9", 367.080, 115.336],
  ["M9", 367.080, 117.336], ["M9", 367.080, 119.336], ["M9", 367.080, 121.336], ["M9", 367.080, 123.336],
  ["M9", 361.080, 109.336], ["M9", 361.080, 111.336], ["M9", 361.080, 113.336], ["M9", 361.080, 115.336],
  ["M9", 361.080, 117.336], ["M9", 361.080, 119.336], ["M9", 361.080, 121.336], ["M9", 361.080, 123.336],
  ["M9", 421.080, 109.336], ["M9", 421.080, 111.336], ["M9", 421.080, 113.336], ["M9", 421.080, 115.336],
  ["M9", 421.080, 117.336], ["M9", 421.080, 119.336], ["M9", 421.080, 121.336], ["M9", 421.080, 123.336],
  ["M9", 415.080, 109.336], ["M9", 415.080, 111.336], ["M9", 415.080, 113.336], ["M9", 415.080, 115.336],
  ["M9", 415.080, 117.336], ["M9", 415.080, 119.336], ["M9", 415.080, 121.336], ["M9", 415.080, 123.336],
  ["M9", 469.080, 109.336], ["M9", 469.080, 111.336], ["M9", 469.080, 113.336], ["M9", 469.080, 115.336],
  ["M9", 469.080, 117.336], ["M9", 469.080, 119.336], ["M9", 469.080, 121.336], ["M9", 469.080, 123.336],
  ["M9", 463.080, 109.336], ["M9", 463.080, 111.336], ["M9", 463.080, 113.336], ["M9", 463.080, 115.336],
  ["M9", 463.080, 117.336], ["M9", 463.080, 119.336], ["M9", 463.080, 121.336], ["M9", 463.080, 123.336],
  ["M9", 523.080, 109.336], ["M9", 523.080, 111.336], ["M9", 523.080, 113.336], ["M9", 523.080, 115.336],
  ["M9", 523.080, 117.336], ["M9", 523.080, 119.336], ["M9", 523.080, 121.336], ["M9", 523.080, 123.336],
  ["M9", 517.080, 109.336], ["M9", 517.080, 111.336], ["M9", 517.080, 113.336], ["M9", 517.080, 115.336],
  ["M9", 517.080, 117.336], ["M9", 517.080, 119.336], ["M9", 517.080, 121.336], ["M9", 517.080, 123.336],
  ["M9", 511.080, 109.336], ["M9", 511.080, 111.336], ["M9", 511.080, 113.336], ["M9", 511.080, 115.336],
  ["M9", 511.080, 117.336], ["M9", 511.080, 119.336], ["M9", 511.080, 121.336], ["M9", 511.080, 123.336],
  ["M9", 19.080, 155.439], ["M9", 19.080, 157.439], ["M9", 19.080, 159.439], ["M9", 19.080, 161.439],
  ["M9", 19.080, 163.439], ["M9", 19.080, 165.439], ["M9", 19.080, 167.439], ["M9", 19.080, 169.439],
  ["M9", 13.080, 155.439], ["M9", 13.080, 157.439], ["M9", 13.080, 159.439], ["M9", 13.080, 161.439],
  ["M9", 13.080, 163.439], ["M9", 13.080, 165.439], ["M9", 13.080, 167.439], ["M9", 13.080, 169.439],
  ["M9", 73.080, 155.439], ["M9", 73.080, 157.439], ["M9", 73.080, 159.439], ["M9", 73.080, 161.439],
  ["M9", 73.080, 163.439], ["M9", 73.080, 165.439], ["M9", 73.080, 167.439], ["M9", 73.080, 169.439],
  ["M9", 67.080, 155.439], ["M9", 67.080, 157.439], ["M9", 67.080, 159.439], ["M9", 67.080, 161.439],
  ["M9", 67.080, 163.439], ["M9", 67.080, 165.439], ["M9", 67.080, 167.439], ["M9", 67.080, 169.439],
  ["M9", 61.080, 155.439], ["M9", 61.080, 157.439], ["M9", 61.080, 159.439], ["M9", 61.080, 161.439],
  ["M9", 61.080, 163.439], ["M9", 61.080, 165.439], ["M9", 61.080, 167.439], ["M9", 61.080, 169.439],
  ["M9", 121.080, 155.439], ["M9", 121.080, 157.439], ["M9", 121.080, 159.439], ["M9", 121.080, 161.439],
  ["M9", 121.080, 163.439], ["M9", 121.080, 165.439], ["M9", 121.080, 167.439], ["M9", 121.080, 169.439],
  ["M9", 115.080, 155.439], ["M9", 115.080, 157.439], ["M9", 115.080, 159.439], ["M9", 115.080, 161.439],
  ["M9", 115.080, 163.439], ["M9", 115.080, 165.439], ["M9", 115.080, 167.439], ["M9", 115.080, 169.439],
  ["M9", 169.080, 155.439], ["M9", 169.080, 157.439], ["M9", 169.080, 159.439], ["M9", 169.080, 161.439],
  ["M9", 169.080, 163.439], ["M9", 169.080, 165.439], ["M9", 169.080, 167.439], ["M9", 169.080, 169.439],
  ["M9", 163.080, 155.439], ["M9", 163.080, 157.439], ["M9", 163.080, 159.439], ["M9", 163.080, 161.439],
  ["M9", 163.080, 163.439], ["M9", 163.080, 165.439], ["M9", 163.080, 167.439], ["M9", 163.080, 169.439],
  ["M9", 223.080, 155.439], ["M9", 223.080, 157.439], ["M9", 223.080, 159.439], ["M9", 223.080, 161.439],
  ["M9", 223.080, 163.439], ["M9", 223.080, 165.439], ["M9", 223.080, 167.439], ["M9", 223.080, 169.439],
  ["M9", 217.080, 155.439], ["M9", 217.080, 157.439], ["M9", 217.080, 159.439], ["M9", 217.080, 161.439],
  ["M9", 217.080, 163.439], ["M9", 217.080, 165.439], ["M9", 217.080, 167.439], ["M9", 217.080, 169.439],
  ["M9", 211.080, 155.439], ["M9", 211.080, 157.439], ["M9", 211.080, 159.439], ["M9", 211.080, 161.439],
  ["M9", 211.080, 163.439], ["M9", 211.080, 165.439], ["M9", 211.080, 167.439], ["M9", 211.080, 169.439],
  ["M9", 271.080, 155.439], ["M9", 271.080, 157.439], ["M9", 271.080, 159.439], ["M9", 271.080, 161.439],
  ["M9", 271.080, 163.439], ["M9", 271.080, 165.439], ["M9", 271.080, 167.439], ["M9", 271.080, 169.439],
  ["M9", 265.080, 155.439], ["M9", 265.080, 157.439], ["M9", 265.080, 159.439], ["M9", 265.080, 161.439],
  ["M9", 265.080, 163.439], ["M9", 265.080, 165.439], ["M9", 265.080, 167.439], ["M9", 265.080, 169.439],
  ["M9", 319.080, 155.439], ["M9", 319.080, 157.439], ["M9", 319.080, 159.439], ["M9", 319.080, 161.439],
  ["M9", 319.080, 163.439], ["M9", 319.080, 165.439], ["M9", 319.080, 167.439], ["M9", 319.080, 169.439],
  ["M9", 313.080, 155.439], ["M9", 313.080, 157.439], ["M9", 313.080, 159.439], ["M9", 313.080, 161.439],
  ["M9", 313.080, 163.439], ["M9", 313.080, 165.439], ["M9", 313.080, 167.439], ["M9", 313.080, 169.439],
  ["M9", 373.080, 155.439], ["M9", 373.080, 157.439], ["M9", 373.080, 159.439], ["M9", 373.080, 161.439],
  ["M9", 373.080, 163.439], ["M9", 373.080, 165.439], ["M9", 373.080, 167.439], ["M9", 373.080, 169.439],
  ["M9", 367.080, 155.439], ["M9", 367.080, 157.439], ["M9", 367.080, 159.439], ["M9", 367.080, 161.439],
  ["M9", 367.080, 163.439], ["M9", 367.080, 165.439], ["M9", 367.080, 167.439], ["M9", 367.080, 169.439],
  ["M9", 361.080, 155.439], ["M9", 361.080, 157.439], ["M9", 361.080, 159.439], ["M9", 361.080, 161.439],
  ["M9", 361.080, 163.439], ["M9", 361.080, 165.439], ["M9", 361.080, 167.439], ["M9", 361.080, 169.439],
  ["M9", 421.080, 155.439], ["M9", 421.080, 157.439], ["M9", 421.080, 159.439], ["M9", 421.080, 161.439],
  ["M9", 421.080, 163.439], ["M9", 421.080, 165.439], ["M9", 421.080, 167.439], ["M9", 421.080, 169.439],
  ["M9", 415.080, 155.439], ["M9", 415.080, 157.439], ["M9", 415.080, 159.439], ["M9", 415.080, 161.439],
  ["M9", 415.080, 163.439], ["M9", 415.080, 165.439], ["M9", 415.080, 167.439], ["M9", 415.080, 169.439],
  ["M9", 469.080, 155.439], ["M9", 469.080, 157.439], ["M9", 469.080, 159.439], ["M9", 469.080, 161.439],
  ["M9", 469.080, 163.439], ["M9", 469.080, 165.439], ["M9", 469.080, 167.439], ["M9", 469.080, 169.439],
  ["M9", 463.080, 155.439], ["M9", 463.080, 157.439], ["M9", 463.080, 159.439], ["M9", 463.080, 161.439],
  ["M9", 463.080, 163.439], ["M9", 463.080, 165.439], ["M9", 463.080, 167.439], ["M9", 463.080, 169.439],
  ["M9", 523.080, 155.439], ["M9", 523.080, 157.439], ["M9", 523.080, 159.439], ["M9", 523.080, 161.439],
  ["M9", 523.080, 163.439], ["M9", 523.080, 165.439], ["M9", 523.080, 167.439], ["M9", 523.080, 169.439],
  ["M9", 517.080, 155.439], ["M9", 517.080, 157.439], ["M9", 517.080, 159.439], ["M9", 517.080, 161.439],
  ["M9", 517.080, 163.439], ["M9", 517.080, 165.439], ["M9", 517.080, 167.439], ["M9", 517.080, 169.439],
  ["M9", 511.080, 155.439], ["M9", 511.080, 157.439], ["M9", 511.080, 159.439], ["M9", 511.080, 161.439],
  ["M9", 511.080, 163.439], ["M9", 511.080, 165.439], ["M9", 511.080, 167.439], ["M9", 511.080, 169.439],
]
# VSS: 44 bumps, 800 points
sources.VSS = [
  ["M9", 46.080, 17.131], ["M9", 46.080, 19.131], ["M9", 46.080, 21.131], ["M9", 46.080, 23.131],
  ["M9", 46.080, 25.131], ["M9", 46.080, 27.131], ["M9", 46.080, 29.131], ["M9", 46.080, 31.131],
  ["M9", 40.080, 17.131], ["M9", 40.080, 19.131], ["M9", 40.080, 21.131], ["M9", 40.080, 23.131],
  ["M9", 40.080, 25.131], ["M9", 40.080, 27.131], ["M9", 40.080, 29.131], ["M9", 40.080, 31.131],
  ["M9", 94.080, 17.131], ["M9", 94.080, 19.131], ["M9", 94.080, 21.131], ["M9", 94.080, 23.131],
  ["M9", 94.080, 25.131], ["M9", 94.080, 27.131], ["M9", 94.080, 29.131], ["M9", 94.080, 31.131],
  ["M9", 88.080, 17.131], ["M9", 88.080, 19.131], ["M9", 88.080, 21.131], ["M9", 88.080, 23.131],
  ["M9", 88.080, 25.131], ["M9", 88.080, 27.131], ["M9", 88.080, 29.131], ["M9", 88.080, 31.131],
  ["M9", 148.080, 17.131], ["M9", 148.080, 19.131], ["M9", 148.080, 21.131], ["M9", 148.080, 23.131],
  ["M9", 148.080, 25.131], ["M9", 148.080, 27.131], ["M9", 148.080, 29.131], ["M9", 148.080, 31.131],
  ["M9", 142.080, 17.131], ["M9", 142.080, 19.131], ["M9", 142.080, 21.131], ["M9", 142.080, 23.131],
  ["M9", 142.080, 25.131], ["M9", 142.080, 27.131], ["M9", 142.080, 29.131], ["M9", 142.080, 31.131],
  ["M9", 136.080, 17.131], ["M9", 136.080, 19.131], ["M9", 136.080, 21.131], ["M9", 136.080, 23.131],
  ["M9", 136.080, 25.131], ["M9", 136.080, 27.131], ["M9", 136.080, 29.131], ["M9", 136.080, 31.131],
  ["M9", 196.080, 17.131], ["M9", 196.080, 19.131], ["M9", 196.080, 21.131], ["M9", 196.080, 23.131],
  ["M9", 196.080, 25.131], ["M9", 196.080, 27.131], ["M9", 196.080, 29.131], ["M9", 196.080, 31.131],
  ["M9", 190.080, 17.131], ["M9", 190.080, 19.131], ["M9", 190.080, 21.131], ["M9", 190.080, 23.131],
  ["M9", 190.080, 25.131], ["M9", 190.080, 27.131], ["M9", 190.080, 29.131], ["M9", 190.080, 31.131],
  ["M9", 244.080, 17.131], ["M9", 244.080, 19.131], ["M9", 244.080, 21.131], ["M9", 244.080, 23.131],
  ["M9", 244.080, 25.131], ["M9", 244.080, 27.131], ["M9", 244.080, 29.131], ["M9", 244.080, 31.131],
  ["M9", 238.080, 17.131], ["M9", 238.080, 19.131], ["M9", 238.080, 21.131], ["M9", 238.080, 23.131],
  ["M9", 238.080, 25.131], ["M9", 238.080, 27.131], ["M9", 238.080, 29.131], ["M9", 238.080, 31.131],
  ["M9", 298.080, 17.131], ["M9", 298.080, 19.131], ["M9", 298.080, 21.131], ["M9", 298.080, 23.131],
  ["M9", 298.080, 25.131], ["M9", 298.080, 27.131], ["M9", 298.080, 29.131], ["M9", 298.080, 31.131],
  ["M9", 292.080, 17.131], ["M9", 292.080, 19.131], ["M9", 292.080, 21.131], ["M9", 292.080, 23.131],
  ["M9", 292.080, 25.131], ["M9", 292.080, 27.131], ["M9", 292.080, 29.131], ["M9", 292.080, 31.131],
  ["M9", 286.080, 17.131], ["M9", 286.080, 19.131], ["M9", 286.080, 21.131], ["M9", 286.080, 23.131],
  ["M9", 286.080, 25.131], ["M9", 286.080, 27.131], ["M9", 286.080, 29.131], ["M9", 286.080, 31.131],
  ["M9", 346.080, 17.131], ["M9", 346.080, 19.131], ["M9", 346.080, 21.131], ["M9", 346.080, 23.131],
  ["M9", 346.080, 25.131], ["M9", 346.080, 27.131], ["M9", 346.080, 29.131], ["M9", 346.080, 31.131],
  ["M9", 340.080, 17.131], ["M9", 340.080, 19.131], ["M9", 340.080, 21.131], ["M9", 340.080, 23.131],
  ["M9", 340.080, 25.131], ["M9", 340.080, 27.131], ["M9", 340.080, 29.131], ["M9", 340.080, 31.131],
  ["M9", 394.080, 17.131], ["M9", 394.080, 19.131], ["M9", 394.080, 21.131], ["M9", 394.080, 23.131],
  ["M9", 394.080, 25.131], ["M9", 394.080, 27.131], ["M9", 394.080, 29.131], ["M9", 394.080, 31.131],
  ["M9", 388.080, 17.131], ["M9", 388.080, 19.131], ["M9", 388.080, 21.131], ["M9", 388.080, 23.131],
  ["M9", 388.080, 25.131], ["M9", 388.080, 27.131], ["M9", 388.080, 29.131], ["M9", 388.080, 31.131],
  ["M9", 448.080, 17.131], ["M9", 448.080, 19.131], ["M9", 448.080, 21.131], ["M9", 448.080, 23.131],
  ["M9", 448.080, 25.131], ["M9", 448.080, 27.131], ["M9", 448.080, 29.131], ["M9", 448.080, 31.131],
  ["M9", 442.080, 17.131], ["M9", 442.080, 19.131], ["M9", 442.080, 21.131], ["M9", 442.080, 23.131],
  ["M9", 442.080, 25.131], ["M9", 442.080, 27.131], ["M9", 442.080, 29.131], ["M9", 442.080, 31.131],
  ["M9", 436.080, 17.131], ["M9", 436.080, 19.131], ["M9", 436.080, 21.131], ["M9", 436.080, 23.131],
  ["M9", 436.080, 25.131], ["M9", 436.080, 27.131], ["M9", 436.080, 29.131], ["M9", 436.080, 31.131],
  ["M9", 496.080, 17.131], ["M9", 496.080, 19.131], ["M9", 496.080, 21.131], ["M9", 496.080, 23.131],
  ["M9", 496.080, 25.131], ["M9", 496.080, 27.131], ["M9", 496.080, 29.131], ["M9", 496.080, 31.131],
  ["M9", 490.080, 17.131], ["M9", 490.080, 19.131], ["M9", 490.080, 21.131], ["M9", 490.080, 23.131],
  ["M9", 490.080, 25.131], ["M9", 490.080, 27.131], ["M9", 490.080, 29.131], ["M9", 490.080, 31.131],
  ["M9", 544.080, 17.131], ["M9", 544.080, 19.131], ["M9", 544.080, 21.131], ["M9", 544.080, 23.131],
  ["M9", 544.080, 25.131], ["M9", 544.080, 27.131], ["M9", 544.080, 29.131], ["M9", 544.080, 31.131],
  ["M9", 538.080, 17.131], ["M9", 538.080, 19.131], ["M9", 538.080, 21.131], ["M9", 538.080, 23.131],
  ["M9", 538.080, 25.131], ["M9", 538.080, 27.131], ["M9", 538.080, 29.131], ["M9", 538.080, 31.131],
  ["M9", 46.080, 63.234], ["M9", 46.080, 65.234], ["M9", 46.080, 67.234], ["M9", 46.080, 69.234],
  ["M9", 46.080, 71.234], ["M9", 46.080, 73.234], ["M9", 46.080, 75.234], ["M9", 46.080, 77.234],
  ["M9", 40.080, 63.234], ["M9", 40.080, 65.234], ["M9", 40.080, 67.234], ["M9", 40.080, 69.234],
  ["M9", 40.080, 71.234], ["M9", 40.080, 73.234], ["M9", 40.080, 75.234], ["M9", 40.080, 77.234],
  ["M9", 94.080, 63.234], ["M9", 94.080, 65.234], ["M9", 94.080, 67.234], ["M9", 94.080, 69.234],
  ["M9", 94.080, 71.234], ["M9", 94.080, 73.234], ["M9", 94.080, 75.234], ["M9", 94.080, 77.234],
  ["M9", 88.080, 63.234], ["M9", 88.080, 65.234], ["M9", 88.080, 67.234], ["M9", 88.080, 69.234],
  ["M9", 88.080, 71.234], ["M9", 88.080, 73.234], ["M9", 88.080, 75.234], ["M9", 88.080, 77.234],
  ["M9", 148.080, 63.234], ["M9", 148.080, 65.234], ["M9", 148.080, 67.234], ["M9", 148.080, 69.234],
  ["M9", 148.080, 71.234], ["M9", 148.080, 73.234], ["M9", 148.080, 75.234], ["M9", 148.080, 77.234],
  ["M9", 142.080, 63.234], ["M9", 142.080, 65.234], ["M9", 142.080, 67.234], ["M9", 142.080, 69.234],
  ["M9", 142.080, 71.234], ["M9", 142.080, 73.234], ["M9", 142.080, 75.234], ["M9", 142.080, 77.234],
  ["M9", 136.080, 63.234], ["M9", 136.080, 65.234], ["M9", 136.080, 67.234], ["M9", 136.080, 69.234],
  ["M9", 136.080, 71.234], ["M9", 136.080, 73.234], ["M9", 136.080, 75.234], ["M9", 136.080, 77.234],
  ["M9", 196.080, 63.234], ["M9", 196.080, 65.234], ["M9", 196.080, 67.234], ["M9", 196.080, 69.234],
  ["M9", 196.080, 71.234], ["M9", 196.080, 73.234], ["M9", 196.080, 75.234], ["M9", 196.080, 77.234],
  ["M9", 190.080, 63.234], ["M9", 190.080, 65.234], ["M9", 190.080, 67.234], ["M9", 190.080, 69.234],
  ["M9", 190.080, 71.234], ["M9", 190.080, 73.234], ["M9", 190.080, 75.234], ["M9", 190.080, 77.234],
  ["M9", 244.080, 63.234], ["M9", 244.080, 65.234], ["M9", 244.080, 67.234], ["M9", 244.080, 69.234],
  ["M9", 244.080, 71.234], ["M9", 244.080, 73.234], ["M9", 244.080, 75.234], ["M9", 244.080, 77.234],
  ["M9", 238.080, 63.234], ["M9", 238.080, 65.234], ["M9", 238.080, 67.234], ["M9", 238.080, 69.234],
  ["M9", 238.080, 71.234], ["M9", 238.080, 73.234], ["M9", 238.080, 75.234], ["M9", 238.080, 77.234],
  ["M9", 298.080, 63.234], ["M9", 298.080, 65.234], ["M9", 298.080, 67.234], ["M9", 298.080, 69.234],
  ["M9", 298.080, 71.234], ["M9", 298.080, 73.234], ["M9", 298.080, 75.234], ["M9", 298.080, 77.234],
  ["M9", 292.080, 63.234], ["M9", 292.080, 65.234], ["M9", 292.080, 67.234], ["M9", 292.080, 69.234],
  ["M9", 292.080, 71.234], ["M9", 292.080, 73.234], ["M9", 292.080, 75.234], ["M9", 292.080, 77.234],
  ["M9", 286.080, 63.234], ["M9", 286.080, 65.234], ["M9", 286.080, 67.234], ["M9", 286.080, 69.234],
  ["M9", 286.080, 71.234], ["M9", 286.080, 73.234], ["M9", 286.080, 75.234], ["M9", 286.080, 77.234],
  ["M9", 346.080, 63.234], ["M9", 346.080, 65.234], ["M9", 346.080, 67.234], ["M9", 346.080, 69.234],
  ["M9", 346.080, 71.234], ["M9", 346.080, 73.234], ["M9", 346.080, 75.234], ["M9", 346.080, 77.234],
  ["M9", 340.080, 63.234], ["M9", 340.080, 65.234], ["M9", 340.080, 67.234], ["M9", 340.080, 69.234],
  ["M9", 340.080, 71.234], ["M9", 340.080, 73.234], ["M9", 340.080, 75.234], ["M9", 340.080, 77.234],
  ["M9", 394.080, 63.234], ["M9", 394.080, 65.234], ["M9", 394.080, 67.234], ["M9", 394.080, 69.234],
  ["M9", 394.080, 71.234], ["M9", 394.080, 73.234], ["M9", 394.080, 75.234], ["M9", 394.080, 77.234],
  ["M9", 388.080, 63.234], ["M9", 388.080, 65.234], ["M9", 388.080, 67.234], ["M9", 388.080, 69.234],
  ["M9", 388.080, 71.234], ["M9", 388.080, 73.234], ["M9", 388.080, 75.234], ["M9", 388.080, 77.234],
  ["M9", 448.080, 63.234], ["M9", 448.080, 65.234], ["M9", 448.080, 67.234], ["M9", 448.080, 69.234],
  ["M9", 448.080, 71.234], ["M9", 448.080, 73.234], ["M9", 448.080, 75.234], ["M9", 448.080, 77.234],
  ["M9", 442.080, 63.234], ["M9", 442.080, 65.234], ["M9", 442.080, 67.234], ["M9", 442.080, 69.234],
  ["M9", 442.080, 71.234], ["M9", 442.080, 73.234], ["M9", 442.080, 75.234], ["M9", 442.080, 77.234],
  ["M9", 436.080, 63.234], ["M9", 436.080, 65.234], ["M9", 436.080, 67.234], ["M9", 436.080, 69.234],
  ["M9", 436.080, 71.234], ["M9", 436.080, 73.234], ["M9", 436.080, 75.234], ["M9", 436.080, 77.234],
  ["M9", 496.080, 63.234], ["M9", 496.080, 65.234], ["M9", 496.080, 67.234], ["M9", 496.080, 69.234],
  ["M9", 496.080, 71.234], ["M9", 496.080, 73.234], ["M9", 496.080, 75.234], ["M9", 496.080, 77.234],
  ["M9", 490.080, 63.234], ["M9", 490.080, 65.234], ["M9", 490.080, 67.234], ["M9", 490.080, 69.234],
  ["M9", 490.080, 71.234], ["M9", 490.080, 73.234], ["M9", 490.080, 75.234], ["M9", 490.080, 77.234],
  ["M9", 544.080, 63.234], ["M9", 544.080, 65.234], ["M9", 544.080, 67.234], ["M9", 544.080, 69.234],
  ["M9", 544.080, 71.234], ["M9", 544.080, 73.234], ["M9", 544.080, 75.234], ["M9", 544.080, 77.234],
  ["M9", 538.080, 63.234], ["M9", 538.080, 65.234], ["M9", 538.080, 67.234], ["M9", 538.080, 69.234],
  ["M9", 538.080, 71.234], ["M9", 538.080, 73.234], ["M9", 538.080, 75.234], ["M9", 538.080, 77.234],
  ["M9", 46.080, 109.336], ["M9", 46.080, 111.336], ["M9", 46.080, 113.336], ["M9", 46.080, 115.336],
  ["M9", 46.080, 117.336], ["M9", 46.080, 119.336], ["M9", 46.080, 121.336], ["M9", 46.080, 123.336],
  ["M9", 40.080, 109.336], ["M9", 40.080, 111.336], ["M9", 40.080, 113.336], ["M9", 40.080, 115.336],
  ["M9", 40.080, 117.336], ["M9", 40.080, 119.336], ["M9", 40.080, 121.336], ["M9", 40.080, 123.336],
  ["M9", 94.080, 109.336], ["M9", 94.080, 111.336], ["M9", 94.080, 113.336], ["M9", 94.080, 115.336],
  ["M9", 94.080, 117.336], ["M9", 94.080, 119.336], ["M9", 94.080, 121.336], ["M9", 94.080, 123.336],
  ["M9", 88.080, 109.336], ["M9", 88.080, 111.336], ["M9", 88.080, 113.336], ["M9", 88.080, 115.336],
  ["M9", 88.080, 117.336], ["M9", 88.080, 119.336], ["M9", 88.080, 121.336], ["M9", 88.080, 123.336],
  ["M9", 148.080, 109.336], ["M9", 148.080, 111.336], ["M9", 148.080, 113.336], ["M9", 148.080, 115.336],
  ["M9", 148.080, 117.336], ["M9", 148.080, 119.336], ["M9", 148.080, 121.336], ["M9", 148.080, 123.336],
  ["M9", 142.080, 109.336], ["M9", 142.080, 111.336], ["M9", 142.080, 113.336], ["M9", 142.080, 115.336],
  ["M9", 142.080, 117.336], ["M9", 142.080, 119.336], ["M9", 142.080, 121.336], ["M9", 142.080, 123.336],
  ["M9", 136.080, 109.336], ["M9", 136.080, 111.336], ["M9", 136.080, 113.336], ["M9", 136.080, 115.336],
  ["M9", 136.080, 117.336], ["M9", 136.080, 119.336], ["M9", 136.080, 121.336], ["M9", 136.080, 123.336],
  ["M9", 196.080, 109.336], ["M9", 196.080, 111.336], ["M9", 196.080, 113.336], ["M9", 196.080, 115.336],
  ["M9", 196.080, 117.336], ["M9", 196.080, 119.336], ["M9", 196.080, 121.336], ["M9", 196.080, 123.336],
  ["M9", 190.080, 109.336], ["M9", 190.080, 111.336], ["M9", 190.080, 113.336], ["M9", 190.080, 115.336],
  ["M9", 190.080, 117.336], ["M9", 190.080, 119.336], ["M9", 190.080, 121.336], ["M9", 190.080, 123.336],
  ["M9", 244.080, 109.336], ["M9", 244.080, 111.336], ["M9", 244.080, 113.336], ["M9", 244.080, 115.336],
  ["M9", 244.080, 117.336], ["M9", 244.080, 119.336], ["M9", 244.080, 121.336], ["M9", 244.080, 123.336],
  ["M9", 238.080, 109.336], ["M9", 238.080, 111.336], ["M9", 238.080, 113.336], ["M9", 238.080, 115.336],
  ["M9", 238.080, 117.336], ["M9", 238.080, 119.336], ["M9", 238.080, 121.336], ["M9", 238.080, 123.336],
  ["M9", 298.080, 109.336], ["M9", 298.080, 111.336], ["M9", 298.080, 113.336], ["M9", 298.080, 115.336],
  ["M9", 298.080, 117.336], ["M9", 298.080, 119.336], ["M9", 298.080, 121.336], ["M9", 298.080, 123.336],
  ["M9", 292.080, 109.336], ["M9", 292.080, 111.336], ["M9", 292.080, 113.336], ["M9", 292.080, 115.336],
  ["M9", 292.080, 117.336], ["M9", 292.080, 119.336], ["M9", 292.080, 121.336], ["M9", 292.080, 123.336],
  ["M9", 286.080, 109.336], ["M9", 286.080, 111.336], ["M9", 286.080, 113.336], ["M9", 286.080, 115.336],
  ["M9", 286.080, 117.336], ["M9", 286.080, 119.336], ["M9", 286.080, 121.336], ["M9", 286.080, 123.336],
  ["M9", 346.080, 109.336], ["M9", 346.080, 111.336], ["M9", 346.080, 113.336], ["M9", 346.080, 115.336],
  ["M9", 346.080, 117.336], ["M9", 346.080, 119.336], ["M9", 346.080, 121.336], ["M9", 346.080, 123.336],
  ["M9", 340.080, 109.336], ["M9", 340.080, 111.336], ["M9", 340.080, 113.336], ["M9", 340.080, 115.336],
  ["M9", 340.080, 117.336], ["M9", 340.080, 119.336], ["M9", 340.080, 121.336], ["M9", 340.080, 123.336],
  ["M9", 394.080, 109.336], ["M9", 394.080, 111.336], ["M9", 394.080, 113.336], ["M9", 394.080, 115.336],
  ["M9", 394.080, 117.336], ["M9", 394.080, 119.336], ["M9", 394.080, 121.336], ["M9", 394.080, 123.336],
  ["M9", 388.080, 109.336], ["M9", 388.080, 111.336], ["M9", 388.080, 113.336], ["M9", 388.080, 115.336],
  ["M9", 388.080, 117.336], ["M9", 388.080, 119.336], ["M9", 388.080, 121.336], ["M9", 388.080, 123.336],
  ["M9", 448.080, 109.336], ["M9", 448.080, 111.336], ["M9", 448.080, 113.336], ["M9", 448.080, 115.336],
  ["M9", 448.080, 117.336], ["M9", 448.080, 119.336], ["M9", 448.080, 121.336], ["M9", 448.080, 123.336],
  ["M9", 442.080, 109.336], ["M9", 442.080, 111.336], ["M9", 442.080, 113.336], ["M9", 442.080, 115.336],
  ["M9", 442.080, 117.336], ["M9", 442.080, 119.336], ["M9", 442.080, 121.336], ["M9", 442.080, 123.336],
  ["M9", 436.080, 109.336], ["M9", 436.080, 111.336], ["M9", 436.080, 113.336], ["M9", 436.080, 115.336],
  ["M9", 436.080, 117.336], ["M9", 436.080, 119.336], ["M9", 436.080, 121.336], ["M9", 436.080, 123.336],
  ["M9", 496.080, 109.336], ["M9", 496.080, 111.336], ["M9", 496.080, 113.336], ["M9", 496.080, 115.336],
  ["M9", 496.080, 117.336], ["M9", 496.080, 119.336], ["M9", 496.080, 121.336], ["M9", 496.080, 123.336],
  ["M9", 490.080, 109.336], ["M9", 490.080, 111.336], ["M9", 490.080, 113.336], ["M9", 490.080, 115.336],
  ["M9", 490.080, 117.336], ["M9", 490.080, 119.336], ["M9", 490.080, 121.336], ["M9", 490.080, 123.336],
  ["M9", 544.080, 109.336], ["M9", 544.080, 111.336], ["M9", 544.080, 113.336], ["M9", 544.080, 115.336],
  ["M9", 544.080, 117.336], ["M9", 544.080, 119.336], ["M9", 544.080, 121.336], ["M9", 544.080, 123.336],
  ["M9", 538.080, 109.336], ["M9", 538.080, 111.336], ["M9", 538.080, 113.336], ["M9", 538.080, 115.336],
  ["M9", 538.080, 117.336], ["M9", 538.080, 119.336], ["M9", 538.080, 121.336], ["M9", 538.080, 123.336],
  ["M9", 46.080, 155.439], ["M9", 46.080, 157.439], ["M9", 46.080, 159.439], ["M9", 46.080, 161.439],
  ["M9", 46.080, 163.439], ["M9", 46.080, 165.439], ["M9", 46.080, 167.439], ["M9", 46.080, 169.439],
  ["M9", 40.080, 155.439], ["M9", 40.080, 157.439], ["M9", 40.080, 159.439], ["M9", 40.080, 161.439],
  ["M9", 40.080, 163.439], ["M9", 40.080, 165.439], ["M9", 40.080, 167.439], ["M9", 40.080, 169.439],
  ["M9", 94.080, 155.439], ["M9", 94.080, 157.439], ["M9", 94.080, 159.439], ["M9", 94.080, 161.439],
  ["M9", 94.080, 163.439], ["M9", 94.080, 165.439], ["M9", 94.080, 167.439], ["M9", 94.080, 169.439],
  ["M9", 88.080, 155.439], ["M9", 88.080, 157.439], ["M9", 88.080, 159.439], ["M9", 88.080, 161.439],
  ["M9", 88.080, 163.439], ["M9", 88.080, 165.439], ["M9", 88.080, 167.439], ["M9", 88.080, 169.439],
  ["M9", 148.080, 155.439], ["M9", 148.080, 157.439], ["M9", 148.080, 159.439], ["M9", 148.080, 161.439],
  ["M9", 148.080, 163.439], ["M9", 148.080, 165.439], ["M9", 148.080, 167.439], ["M9", 148.080, 169.439],
  ["M9", 142.080, 155.439], ["M9", 142.080, 157.439], ["M9", 142.080, 159.439], ["M9", 142.080, 161.439],
  ["M9", 142.080, 163.439], ["M9", 142.080, 165.439], ["M9", 142.080, 167.439], ["M9", 142.080, 169.439],
  ["M9", 136.080, 155.439], ["M9", 136.080, 157.439], ["M9", 136.080, 159.439], ["M9", 136.080, 161.439],
  ["M9", 136.080, 163.439], ["M9", 136.080, 165.439], ["M9", 136.080, 167.439], ["M9", 136.080, 169.439],
  ["M9", 196.080, 155.439], ["M9", 196.080, 157.439], ["M9", 196.080, 159.439], ["M9", 196.080, 161.439],
  ["M9", 196.080, 163.439], ["M9", 196.080, 165.439], ["M9", 196.080, 167.439], ["M9", 196.080, 169.439],
  ["M9", 190.080, 155.439], ["M9", 190.080, 157.439], ["M9", 190.080, 159.439], ["M9", 190.080, 161.439],
  ["M9", 190.080, 163.439], ["M9", 190.080, 165.439], ["M9", 190.080, 167.439], ["M9", 190.080, 169.439],
  ["M9", 244.080, 155.439], ["M9", 244.080, 157.439], ["M9", 244.080, 159.439], ["M9", 244.080, 161.439],
  ["M9", 244.080, 163.439], ["M9", 244.080, 165.439], ["M9", 244.080, 167.439], ["M9", 244.080, 169.439],
  ["M9", 238.080, 155.439], ["M9", 238.080, 157.439], ["M9", 238.080, 159.439], ["M9", 238.080, 161.439],
  ["M9", 238.080, 163.439], ["M9", 238.080, 165.439], ["M9", 238.080, 167.439], ["M9", 238.080, 169.439],
  ["M9", 298.080, 155.439], ["M9", 298.080, 157.439], ["M9", 298.080, 159.439], ["M9", 298.080, 161.439],
  ["M9", 298.080, 163.439], ["M9", 298.080, 165.439], ["M9", 298.080, 167.439], ["M9", 298.080, 169.439],
  ["M9", 292.080, 155.439], ["M9", 292.080, 157.439], ["M9", 292.080, 159.439], ["M9", 292.080, 161.439],
  ["M9", 292.080, 163.439], ["M9", 292.080, 165.439], ["M9", 292.080, 167.439], ["M9", 292.080, 169.439],
  ["M9", 286.080, 155.439], ["M9", 286.080, 157.439], ["M9", 286.080, 159.439], ["M9", 286.080, 161.439],
  ["M9", 286.080, 163.439], ["M9", 286.080, 165.439], ["M9", 286.080, 167.439], ["M9", 286.080, 169.439],
  ["M9", 346.080, 155.439], ["M9", 346.080, 157.439], ["M9", 346.080, 159.439], ["M9", 346.080, 161.439],
  ["M9", 346.080, 163.439], ["M9", 346.080, 165.439], ["M9", 346.080, 167.439], ["M9", 346.080, 169.439],
  ["M9", 340.080, 155.439], ["M9", 340.080, 157.439], ["M9", 340.080, 159.439], ["M9", 340.080, 161.439],
  ["M9", 340.080, 163.439], ["M9", 340.080, 165.439], ["M9", 340.080, 167.439], ["M9", 340.080, 169.439],
  ["M9", 394.080, 155.439], ["M9", 394.080, 157.439], ["M9", 394.080, 159.439], ["M9", 394.080, 161.439],
  ["M9", 394.080, 163.439], ["M9", 394.080, 165.439], ["M9", 394.080, 167.439], ["M9", 394.080, 169.439],
  ["M9", 388.080, 155.439], ["M9", 388.080, 157.439], ["M9", 388.080, 159.439], ["M9", 388.080, 161.439],
  ["M9", 388.080, 163.439], ["M9", 388.080, 165.439], ["M9", 388.080, 167.439], ["M9", 388.080, 169.439],
  ["M9", 448.080, 155.439], ["M9", 448.080, 157.439], ["M9", 448.080, 159.439], ["M9", 448.080, 161.439],
  ["M9", 448.080, 163.439], ["M9", 448.080, 165.439], ["M9", 448.080, 167.439], ["M9", 448.080, 169.439],
  ["M9", 442.080, 155.439], ["M9", 442.080, 157.439], ["M9", 442.080, 159.439], ["M9", 442.080, 161.439],
  ["M9", 442.080, 163.439], ["M9", 442.080, 165.439], ["M9", 442.080, 167.439], ["M9", 442.080, 169.439],
  ["M9", 436.080, 155.439], ["M9", 436.080, 157.439], ["M9", 436.080, 159.439], ["M9", 436.080, 161.439],
  ["M9", 436.080, 163.439], ["M9", 436.080, 165.439], ["M9", 436.080, 167.439], ["M9", 436.080, 169.439],
  ["M9", 496.080, 155.439], ["M9", 496.080, 157.439], ["M9", 496.080, 159.439], ["M9", 496.080, 161.439],
  ["M9", 496.080, 163.439], ["M9", 496.080, 165.439], ["M9", 496.080, 167.439], ["M9", 496.080, 169.439],
  ["M9", 490.080, 155.439], ["M9", 490.080, 157.439], ["M9", 490.080, 159.439], ["M9", 490.080, 161.439],
  ["M9", 490.080, 163.439], ["M9", 490.080, 165.439], ["M9", 490.080, 167.439], ["M9", 490.080, 169.439],
  ["M9", 544.080, 155.439], ["M9", 544.080, 157.439], ["M9", 544.080, 159.439], ["M9", 544.080, 161.439],
  ["M9", 544.080, 163.439], ["M9", 544.080, 165.439], ["M9", 544.080, 167.439], ["M9", 544.080, 169.439],
  ["M9", 538.080, 155.439], ["M9", 538.080, 157.439], ["M9", 538.080, 159.439], ["M9", 538.080, 161.439],
  ["M9", 538.080, 163.439], ["M9", 538.080, 165.439], ["M9", 538.080, 167.439], ["M9", 538.080, 169.439],
]
