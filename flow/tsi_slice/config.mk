ifndef TSI_ROOT
export TSI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif

export DESIGN_NAME = tsi_slice
export PLATFORM = asap7

# sources
export VERILOG_FILES ?= $(sort $(wildcard $(TSI_ROOT)/rtl/tsi_slice*.sv $(TSI_ROOT)/rtl/tsi_sram_*.sv) $(TSI_ROOT)/rtl/tsi_clock_gate.sv)
export SDC_FILE = $(TSI_ROOT)/constraints/tsi_slice_func.sdc
export SDC_SHIFT_FILE = $(TSI_ROOT)/constraints/tsi_slice_shift.sdc

# memories
export MACRO_NAMES = fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400

# floorplan
export CORE_UTILIZATION = 56
export CORE_HEIGHT = 84.24
export CORE_MARGIN_Y = 2.16
export MACRO_HALO = 1.0
export CHANNEL_WIDTH = 20.0
export INPUT_STRIP_WIDTH = 24.0
export READ_STRIP_MIN_WIDTH = 16.0
export PAGE_MACRO_REGEXP = ^u_bank([0-3])/u_page([01])_(low|high)/
export PIN_SIDES = egr* east * west
export MACRO_ORIENTATIONS = {_low/} MY {_high/} R0 {^u_map} MY

# power grid
export SUPPLY_PIN_LAYER = M6
export PDN_M5_PITCH = 5.4
# the first routed slice dropped 1.0% at the cells beside the high macros' halos with 5.4 um
export PDN_M5_CORE_PITCH = 2.7
export PDN_M6_PITCH = 10.8
export PDN_M6_OFFSET = 2.0

# scan
export SCAN_DOMAINS = clk 8
export SCAN_BLOCK_MASTER =

# placement, with the registers that the data flow ties to a zone between macro columns, west to east
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export ZONE_BOXES =
export ZONE_MASTERS = SDFH*
export ZONE_CELLS = \
  {u_input/write_* u_input/position_1* u_input/page_1* u_input/run_1* u_input/swap_1* u_input/config_* u_input/entry_* u_input/reset_n* u_config* u_conflict*} \
  {u_bank0/*} {u_bank1/*} {u_bank2/*} {u_bank3/*} \
  {u_read/egress_* u_read/read_data_6* u_map* u_grain/g_position*}
export SETUP_SLACK_MARGIN = 0

# spare clusters for metal-only changes, about 1.75% of the routed cells, more where the logic is
export SPARE_REGIONS = {input west u_bank0/*} {group0 over u_bank0/*} {group1 over u_bank1/*} {group2 over u_bank2/*} \
  {group3 over u_bank3/*} {read east u_map*}
export SPARE_CLUSTERS = 29
export SPARE_REGION_MINIMUM = 2
# a 130 um wire from a 16x buffer to a port register reached 397 ps of slew on extracted parasitics, where
# the estimates had it within the limit
export MAX_WIRE_LENGTH = 100

# routing layers
export MIN_ROUTING_LAYER = M2
export MACRO_TOTAL = 18
export MAX_ROUTING_LAYER = M6
export M6_ADJUSTMENT = 0.10

# abstract for the top, one Liberty view for each corner
export ABSTRACT_CORNERS = SS FF TT

# clock tree: a tree for each zone and one for the clock gates, padded to the slowest at the fast
# corner, where hold binds; the SRAM clock pins lead the registers that drive them by 60 ps
export CLOCK_BALANCE_CORNER = fast
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable
export CLOCK_ZONE_SPAN = 0.85
export CLOCK_REPEATER = BUFx12_ASAP7_75t_L
export CLOCK_BLOCK_REPEATERS = 8
export CLOCK_CHAIN_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_CHAIN_LAST = BUFx8_ASAP7_75t_L
export CLOCK_CHAIN_STEP = 12
export CLOCK_CHAIN_PASSES = 5
export CLOCK_CHAIN_TOLERANCE = 4
export SRAM_CLOCK_OFFSET = 60
export HOLD_SLACK_MARGIN = 5
export HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export CLOCK_ZONES = columns
export CLOCK_FEED = tree
export CTS_OTHER_CLOCKS =
export BLOCK_INSERTION_DELAY =
export BLOCK_INSERTION_SLOW =
export CLOCK_BLOCK_REPEATER = $(CLOCK_REPEATER)
# every branch meets the mean; the input strip's hold is met by delay cells on its inputs, since an early
# strip left 17 port registers 0.13 ps over the port skew limit at the slow corner
export CLOCK_BRANCH_EARLY =
export HOLD_BUFFER_PERCENT = 20

# routing: a run stops after the last iteration with its violations reported
export DETAILED_ROUTE_END_ITERATION = 30
export ROUTE_SEED = 42
# ECO on the routed database: rounds of slew, setup and hold repair, with a margin of 10% on slew and capacitance
export ECO_ROUNDS = 5
# the repair's own aim past zero, since changed nets are timed on estimates until the next extraction,
# and a hold miss that the repair leaves gets a delay cell if its register has this much setup to spare
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 5
export ECO_MEND_SETUP_ROOM = 100
# a delay cell on a path short of setup is sized down a step where the path keeps this much hold slack at the fast corner
export ECO_TRIM_HOLD_ROOM = 15
# buffers that the ECO sizes up on paths that its repair leaves short of setup (clock-gate enables)
export ECO_SETUP_LADDER = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export ECO_SLEW_MARGIN = 10
# the library's slew limit, and the repeater put halfway along a long wire that extraction finds over it
export ECO_MAX_SLEW = 320
export ECO_WIRE_REPEATER = BUFx4_ASAP7_75t_L
# clock slew at the registers behind a clock gate at the slow corner, in ps; sign-off holds clock pins to
# 60 ps at the typical corner
export ECO_CLOCK_GATE_SLEW = 80
# port registers more than this many ps ahead of the mean at the slow corner get a repeater; sign-off allows 47
export ECO_PORT_SKEW = 35
# a new cell can take the access points of a neighbour's pin (DRT-1231 on the rebuilt slice's first round),
# so the nets beside new and moved cells are routed again too
export ECO_NEIGHBOURS = 1

# layout picture, pixels for each um
export PICTURE_SCALE = 5
