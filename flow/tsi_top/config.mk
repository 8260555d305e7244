ifndef TSI_ROOT
export TSI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif

export DESIGN_NAME = tsi_top
export PLATFORM = asap7

# sources; the slice is a hardened block from its placed abstract
export VERILOG_FILES ?= $(foreach file,$(sort $(wildcard $(TSI_ROOT)/rtl/*.sv)),$(if $(findstring /tsi_slice,$(file))$(findstring /tsi_sram_,$(file)),,$(file)))
export SDC_FILE = $(TSI_ROOT)/constraints/tsi_top_func.sdc
export SDC_SHIFT_FILE = $(TSI_ROOT)/constraints/tsi_top_shift.sdc
export SLICE_VIEWS = $(TSI_ROOT)/build/tsi_slice
export SYNTH_BLACKBOXES = tsi_slice
export SYNTH_EXTRA_INPUTS = $(SLICE_VIEWS)/tsi_slice.lef $(SLICE_VIEWS)/tsi_slice_SS.lib

# memories and the slice
export MACRO_NAMES = fakeregfile_64x64
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(SLICE_VIEWS)/tsi_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(SLICE_VIEWS)/tsi_slice_SS.lib

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400

# floorplan
export CORE_UTILIZATION =
export DIE_WIDTH = 335.016
export DIE_HEIGHT = 405.0
export CORE_MARGIN_Y = 2.16
export SLICE_CHANNEL = 10.8
export EAST_MARGIN = 5.4
export ALIGNER_X = 2.16
export MACRO_HALO = 1.0
export ALIGNER_MACRO_REGEXP = ^u_align([0-3])/u_buffer_(low|high)/
export PIN_SIDES = ing* west egr* east * south
export MACRO_ORIENTATIONS = {^u_align} MY {^u_slice} R0

# floorplan targets held by the checks
export OUTLINE_ASPECT = 1.2
export CHANNEL_MAX = 12
export PARTITION_MASTER = tsi_slice
export PARTITION_ODB = $(TSI_ROOT)/build/tsi_slice/4_place.odb
export MACRO_TOTAL = 80

# power grid
export SUPPLY_PIN_LAYER = M9
export PDN_M5_PITCH = 5.4
export PDN_M6_PITCH = 10.8
export PDN_M6_OFFSET = 2.0
export PDN_M7_PITCH = 10.8
# each slice draws about 60 mA from M8 through its M7 straps; at 10.8 um on both, with the mesh at 21.6, the
# slices' pins dropped most (2.09% VDD, 2.26% VSS in a psm run of the placed top), at 5.4 and 10.8 1.13% and 1.00%
export PDN_M7_SLICE_PITCH = 5.4
export PDN_MESH_PITCH = 10.8

# scan: chains 0 to 7 climb through the top's own clk registers, then run through slices 0 to 3; chain 8 is axi_clk alone
export SCAN_DOMAINS = clk 8 axi_clk 1
export SCAN_BLOCK_MASTER = tsi_slice

# placement, with the register file, the AXI slave and the calendar held at the south end of the strip
# beside their pins (box in um), and
# each configuration stage in a strip along its slice's west edge
export PLACE_DENSITY = 0.60
# the strip and channels carry no routing pressure; in routability mode the cells spread and took 1,400 more buffers
export GPL_ROUTABILITY_DRIVEN = 0
# clock gates go with their registers, since a stage's gate left outside its zone drove 135 ps of clock slew
export ZONE_MASTERS = SDFH* ICG*
export ZONE_CELLS = {u_registers* u_axi* u_calendar*} {u_config_stage0*} {u_config_stage1*} {u_config_stage2*} {u_config_stage3*}
# with the stages against the slice edge, the first routed top kept four shorts at a slice pin beside a strap end
export ZONE_BOXES = {0 2.16 60 14.5} {west_of u_slice0 10 4} {west_of u_slice1 10 4} {west_of u_slice2 10 4} {west_of u_slice3 10 4}
export SETUP_SLACK_MARGIN = 0

# spare clusters for metal-only changes, about 1.75% of the routed cells, in the west strip beside each
# slice and beside the register file at the south end
export SPARE_REGIONS = {registers box 0 0 60 30} {strip0 beside u_slice0 5.4} {strip1 beside u_slice1 5.4} \
  {strip2 beside u_slice2 5.4} {strip3 beside u_slice3 5.4}
export SPARE_CLUSTERS = 24
export SPARE_REGION_MINIMUM = 2
# long wires in the strip are repeated before extraction finds their slew
export MAX_WIRE_LENGTH = 100

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export M6_ADJUSTMENT = 0.25

# clock tree: a tree for each zone and one for the clock gates, padded to the slowest at the slow corner,
# since branches of 15 and 23 pad buffers balanced at the fast corner lay 74 ps apart at the slow one, where
# setup binds, and the delay cells repair hold at the fast one; the SRAM clock pins lead the registers that
# drive them by 60 ps
export CLOCK_BALANCE_CORNER = slow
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
# bands around the slices; the roots are fed by repeaters from the port, as the slices' pins are
export CLOCK_ZONES = bands
export CLOCK_FEED = repeaters
export CTS_OTHER_CLOCKS = axi_clk
# the clock report sets axi_clk's registers against clk's in the register file
export CLOCK_MEET_GROUP = u_registers
export CLOCK_BRANCH_EARLY =
# each slice pin leads the registers by the slice's mean register arrival at the fast corner
SLICE_CLOCK_REPORT = $(SLICE_VIEWS)/reports/final_clock.rpt
export CTS_EXTRA_INPUTS = $(SLICE_CLOCK_REPORT)
export BLOCK_INSERTION_DELAY = tsi_slice $(shell awk '$$1 == "insertion" && $$2 == "fast" {print $$3}' $(SLICE_CLOCK_REPORT) 2>/dev/null)
# the slice pins are set at the mean of their offsets at both corners, and are fed by chains of the small
# buffers that pad the top's own branches, so that both slow down alike from the fast corner to the slow
export BLOCK_INSERTION_SLOW = tsi_slice $(shell awk '$$1 == "insertion" && $$2 == "slow" {print $$3}' $(SLICE_CLOCK_REPORT) 2>/dev/null)
export BLOCK_INSERTION_TYPICAL = tsi_slice $(shell awk '$$1 == "insertion" && $$2 == "typical" {print $$3}' $(SLICE_CLOCK_REPORT) 2>/dev/null)
export CLOCK_BLOCK_REPEATER = BUFx4_ASAP7_75t_L
# the ingress inputs have no minimum delay from the mean arrival, so their hold buffers go past the stock cap
export HOLD_BUFFER_PERCENT = 40

# routing: a run stops after the last iteration with its violations reported
export DETAILED_ROUTE_END_ITERATION = 30
export ROUTE_SEED = 42
# ECO on the routed database: rounds of slew, setup and hold repair, with a margin of 10% on slew and capacitance
# a round that improves nothing ends the stage; the first routed top needed one round before delay cells
# took the hold repair, and its second round, of 2,533 hold buffers, had not routed in 20 minutes
export ECO_ROUNDS = 3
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
# slice pins whose registers come out more than the tolerance off the target against the top's on the
# routed wires have their clock repeaters sized in these steps; the specification allows 30 ps. The
# estimate (the pin's arrival and the slice's insertion from its clock report) is corrected by the
# guard's flat measurement of the round, so the fit aims at the centre, on the mean of SS and FF
export ECO_BLOCK_CLOCK_TARGET = 0
export ECO_BLOCK_CLOCK_TOLERANCE = 6
export ECO_BLOCK_CLOCK_SIZES = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export ECO_LEVEL_TCL = $(TSI_ROOT)/flow/scripts/eco_blocks.tcl
# ahead of each repair and after the last round, the slices' registers are measured against the top's by
# flat timing of the ECO's database and extraction with the slice's final netlist and extraction, at SS,
# FF and TT; after the last round they must sit within 30 ps less this margin, which covers the final
# stage's extraction against the ECO's (the same extractor on the same database)
export ECO_GUARD_TCL = $(TSI_ROOT)/flow/scripts/eco_guard.tcl
export ECO_BLOCK_CLOCK_MARGIN = 2
export GUARD_SLICE_DIR = $(SLICE_VIEWS)
ECO_LEVEL_VARS = ECO_BLOCK_CLOCK_TARGET ECO_BLOCK_CLOCK_TOLERANCE ECO_BLOCK_CLOCK_SIZES BLOCK_INSERTION_DELAY BLOCK_INSERTION_SLOW \
  BLOCK_INSERTION_TYPICAL ECO_BLOCK_CLOCK_MARGIN GUARD_SLICE_DIR
export ECO_SLEW_MARGIN = 10
# the library's slew limit, and the repeater put halfway along a long wire that extraction finds over it
export ECO_MAX_SLEW = 320
export ECO_WIRE_REPEATER = BUFx4_ASAP7_75t_L
# clock slew at the registers behind a clock gate at the slow corner, in ps; sign-off holds clock pins to
# 60 ps at the typical corner
export ECO_CLOCK_GATE_SLEW = 80
# port registers more than this many ps ahead of the mean at the slow corner get a repeater; sign-off allows 47
export ECO_PORT_SKEW = 35
# the top's first ECO round stopped on a pin that a new neighbour had cut off (DRT-1231)
export ECO_NEIGHBOURS = 1

# abstract for the chip, one Liberty view for each corner
export ABSTRACT_CORNERS = SS FF TT

# GDS: the slice's stream is merged; the SRAMs and register files have no layout in the kit
export ADDITIONAL_GDS = $(SLICE_VIEWS)/final.gds
export GDS_ALLOW_EMPTY = fake.*

# layout picture, pixels for each um
export PICTURE_SCALE = 3
