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
export PDN_M6_PITCH = 10.8
export PDN_M6_OFFSET = 2.0

# scan
export SCAN_DOMAINS = clk 8
export SCAN_BLOCK_MASTER =

# placement, with the registers that the data flow ties to a zone between macro columns, west to east
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export ZONE_BOXES =
export ZONE_CELLS = \
  {u_input/write_* u_input/position_1* u_input/page_1* u_input/run_1* u_input/swap_1* u_input/config_* u_input/entry_* u_input/reset_n* u_config* u_conflict*} \
  {u_bank0/*} {u_bank1/*} {u_bank2/*} {u_bank3/*} \
  {u_read/egress_* u_read/read_data_6* u_map* u_grain/g_position*}
export SETUP_SLACK_MARGIN = 0

# routing layers
export MIN_ROUTING_LAYER = M2
export MACRO_TOTAL = 18
export MAX_ROUTING_LAYER = M6
export M6_ADJUSTMENT = 0.10

# abstract for the top, one Liberty view for each corner
export ABSTRACT_CORNERS = SS FF TT

# layout picture, pixels for each um
export PICTURE_SCALE = 5
