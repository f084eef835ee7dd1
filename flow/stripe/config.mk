# Stripe partition

export PLATFORM = asap7
export DESIGN_NAME = stripe
export DESIGN_NICKNAME = stripe

export VERILOG_FILES = $(sort $(wildcard rtl/stripe/*.v)) $(sort $(wildcard rtl/common/*.v))
export SDC_FILE = constraints/stripe/flow.sdc
export FLOW_SDC = constraints/stripe/flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Corners
# Flip-flops and clock buffers take the first threshold named. Synthesis maps
# at the slow corner; the platform's default is the fast one.
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_SCRIPT = flow/scripts/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 941
# The platform's adder map would place FAx1 and HAxp5, and the half adder is
# on the don't-use list, so adders are left to the timing-driven ABC pass.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export CLOCK_GATE_MIN_FLOPS = 4

# Floorplan
export DIE_AREA = 0 0 128.466 154.17
export CORE_AREA = 1.08 1.08 127.386 153.09
export MACRO_PLACEMENT_TCL = flow/scripts/stripe_macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS = flow/scripts/stripe_pins.tcl
export PDN_TCL = flow/scripts/stripe_pdn.tcl
# M5 straps as width, spacing, pitch and offset in um
# At a 5.4 um pitch the strap nearest each bank's halo fell inside it, and the
# rows there were fed along up to 5.3 um of M1 and M2 rail (0.61% of static
# drop against 0.5%). The 2.7 um pitch halves that run. The bank placement
# reads the straps too, to keep them off the bank pins.
export STRIPE_M5_STRAPS = 0.12 0.072 2.7 0.3
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = flow/scripts/stripe_place.tcl
export POST_RESIZE_TCL = flow/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/place_checks.tcl
export SCAN_CHAINS = clk 0 1 2 3 4 5 6 7 ring_clk 8
# Chains of about 500 flip-flops, taken as at most 550
export SCAN_CHAIN_LIMIT = 500

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
