# Bridge top

export PLATFORM = asap7
export DESIGN_NAME = bridge
export DESIGN_NICKNAME = bridge

export VERILOG_FILES = $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/common/*.v))
export SDC_FILE = constraints/bridge/flow.sdc
export FLOW_SDC = constraints/bridge/flow.sdc

# The stripe is a hardened block, read from its views
export STRIPE_VIEWS = build/stripe/views
export SYNTH_BLACKBOXES = stripe
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
  $(STRIPE_VIEWS)/stripe.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
  $(STRIPE_VIEWS)/stripe_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners
# Flip-flops and clock buffers take the first threshold named. Synthesis maps
# at the slow corner; the platform's default is the fast one.
# SLVT serves repair alone: synthesis maps to RVT and LVT.
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_DONT_USE = *_ASAP7_75t_SL
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
  $(STRIPE_VIEWS)/stripe_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
  $(STRIPE_VIEWS)/stripe_fast.lib

# Synthesis
export SYNTH_SCRIPT = flow/scripts/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 941
# The platform's adder map would place FAx1 and HAxp5, and the half adder is
# on the don't-use list, so adders are left to the timing-driven ABC pass.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export CLOCK_GATE_MIN_FLOPS = 4

# Floorplan
export DIE_AREA = 0 0 559.71 186.57
export CORE_AREA = 1.08 1.08 558.63 185.49
export MACRO_PLACEMENT_TCL = flow/scripts/bridge_macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
# Rows stop 1.62 um below the stripes. At 1.08 the last row's VSS rail lies on
# the edge of the stripes' grid halo, where the M5 straps end, and is fed
# along 128 um of M1 from the channels (about 73 mV of drop under stripe 2).
export MACRO_ROWS_HALO_Y = 1.62
export POST_MACRO_PLACE_TCL = flow/scripts/bridge_pins.tcl
export PDN_TCL = flow/scripts/bridge_pdn.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl

# Placement
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export PRE_RESIZE_TCL = flow/scripts/bridge_place_prepare.tcl
export POST_RESIZE_TCL = flow/scripts/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = flow/scripts/bridge_place_supplies.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/place_checks.tcl
# Bit 46 is the ring_clk chain. The clk chains take bits 36 to 45 and 47 to
# 56, since ten chains would hold about 915 flip-flops each.
export SCAN_CHAINS = clk 36 37 38 39 40 41 42 43 44 45 47 48 49 50 51 52 53 54 55 56 ring_clk 46
# Chains of about 500 flip-flops, taken as at most 550
export SCAN_CHAIN_LIMIT = 500

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
