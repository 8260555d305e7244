TSI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export TSI_ROOT FLOW_HOME NUM_CORES

PLATFORM_COPY := $(TSI_ROOT)/build/platform
export PLATFORM_DIR := $(PLATFORM_COPY)/asap7

# DFFHQx4 has no scan twin; the platform sets this list itself, so it goes on make's command line
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# rewrite the stamp $@ only when the hash of the files $(1) and the words $(2) changes
define stamp
@mkdir -p $(dir $@)
@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp $(notdir $@) changed"; fi
endef

.PHONY: FORCE
FORCE:

ifeq ($(LEVEL),)

LEVEL_MAKE = $(MAKE) --no-print-directory -f $(TSI_ROOT)/flow/flow.mk "DONT_USE_CELLS=$(FLOW_DONT_USE)"

.PHONY: platform test-release check-release slice-synth slice-place slice top-synth top-place ci-slice \
  slice-final top-final layout flat-timing flat-timing-cases \
  slice-abstract slice-check top-check slice-early top-early ci-slice-check ci-top-synth pictures routed-pictures

# memory release
# the kit is judged by its listing of names, sizes and dates
$(PLATFORM_COPY)/release.stamp: FORCE
	$(call stamp,$(TSI_ROOT)/scripts/memory_release.py,$(shell find $(FLOW_HOME)/platforms/asap7 -type f -printf '%P %s %T@ ' | sha256sum))

$(PLATFORM_COPY)/asap7.sha256: $(PLATFORM_COPY)/release.stamp
	python3 $(TSI_ROOT)/scripts/memory_release.py --kit $(FLOW_HOME)/platforms/asap7 --out $(PLATFORM_COPY)

platform: $(PLATFORM_COPY)/asap7.sha256

test-release: platform
	bash $(TSI_ROOT)/tests/cases/fakeram_256x128/map.sh $(PLATFORM_DIR)

# every netlist of both levels, synthesized and placed
check-release: slice-place top-place
	python3 $(TSI_ROOT)/scripts/check_no_256x128.py $(foreach level,tsi_slice tsi_top,\
	  $(TSI_ROOT)/build/$(level)/1_synth.v $(TSI_ROOT)/build/$(level)/4_place.v)

# slice
slice-synth: platform
	$(LEVEL_MAKE) LEVEL=tsi_slice synth

slice-place: platform
	$(LEVEL_MAKE) LEVEL=tsi_slice place

slice-abstract: platform
	$(LEVEL_MAKE) LEVEL=tsi_slice abstract

slice: slice-place slice-abstract slice-check
	$(LEVEL_MAKE) LEVEL=tsi_slice checks-4_place
	$(LEVEL_MAKE) LEVEL=tsi_slice picture

slice-check: slice-place
	$(LEVEL_MAKE) LEVEL=tsi_slice check

slice-early: slice-place
	signoff run $(TSI_ROOT)/signoff/tsi_slice.toml --early $(TSI_ROOT)/build/tsi_slice/4_place.odb \
	  --out $(TSI_ROOT)/build/tsi_slice/signoff_early -j $(NUM_CORES)

# top
top-synth: slice-abstract
	$(LEVEL_MAKE) LEVEL=tsi_top synth

top-place: slice-abstract
	$(LEVEL_MAKE) LEVEL=tsi_top place

top: top-place top-check
	$(LEVEL_MAKE) LEVEL=tsi_top checks-4_place
	$(LEVEL_MAKE) LEVEL=tsi_top picture

pictures:
	$(LEVEL_MAKE) LEVEL=tsi_slice picture
	$(LEVEL_MAKE) LEVEL=tsi_top picture

# pictures of the routed levels, wires on M4 and above drawn over the cells
routed-pictures: layout
	$(LEVEL_MAKE) LEVEL=tsi_slice routed-picture
	$(LEVEL_MAKE) LEVEL=tsi_top routed-picture

top-check: top-place
	$(LEVEL_MAKE) LEVEL=tsi_top check

top-early: top-place
	signoff run $(TSI_ROOT)/signoff/tsi_top.toml --early $(TSI_ROOT)/build/tsi_top/4_place.odb \
	  --out $(TSI_ROOT)/build/tsi_top/signoff_early -j $(NUM_CORES)

# clock tree, routing, GDS and the routed abstract of the slice, then of the top
slice-final: platform
	$(LEVEL_MAKE) LEVEL=tsi_slice final abstract

top-final: slice-final
	$(LEVEL_MAKE) LEVEL=tsi_top final abstract

layout: slice-final top-final

# flat timing of the routed top with the routed slice netlist and parasitics in all four instances
flat-timing: platform
	bash $(TSI_ROOT)/scripts/flat_timing.sh $(TSI_ROOT)/build/tsi_slice $(TSI_ROOT)/build/tsi_top $(TSI_ROOT)/build/flat_timing

# the same check on spoiled inputs, each of which must fail
flat-timing-cases: platform
	bash $(TSI_ROOT)/tests/cases/flat_timing/run.sh $(TSI_ROOT)/build/tsi_slice $(TSI_ROOT)/build/tsi_top $(TSI_ROOT)/build/flat_timing_cases

# clean slice build through global placement, with the landing checks
ci-slice:
	rm -rf $(TSI_ROOT)/build/tsi_slice $(PLATFORM_COPY)
	$(MAKE) --no-print-directory -f $(TSI_ROOT)/flow/flow.mk test-release
	$(LEVEL_MAKE) LEVEL=tsi_slice ci

# floorplan and scan targets on the legal placement that follows the CI's global placement
ci-slice-check: platform
	$(LEVEL_MAKE) LEVEL=tsi_slice check

# the top's netlist for its early sign-off, against the placed slice's views
ci-top-synth:
	$(MAKE) --no-print-directory -f $(TSI_ROOT)/flow/flow.mk ABSTRACT_SOURCE=4_place top-synth

else

include $(TSI_ROOT)/flow/$(LEVEL)/config.mk
include $(PLATFORM_DIR)/config.mk

B := $(TSI_ROOT)/build/$(LEVEL)

# a spare cluster of either level, its inputs tied low
export SPARE_CELL_MIX ?= INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
  AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
export SPARE_TIE_CELL ?= TIELOx1_ASAP7_75t_L
export SPARE_TIE_PIN ?= L
export SPARE_TIE_FANOUT ?= 8
ORFS_RESULTS := $(B)/orfs/results/asap7/$(DESIGN_NAME)/base
export LEVEL_DIR := $(B)
export FLOW_SCRIPTS := $(TSI_ROOT)/flow/scripts
export NETLIST := $(B)/1_synth.v
LEVEL_CONFIG := $(TSI_ROOT)/flow/$(LEVEL)/config.mk
COMMON_TCL := $(FLOW_SCRIPTS)/load.tcl

# the settings that each stage reads, hashed by value
SYNTH_VARS := DESIGN_NAME VERILOG_FILES SYNTH_HDL_FRONTEND SYNTH_ARGS SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE \
  SYNTH_BLACKBOXES CORNER ASAP7_USE_VT ADDER_MAP_FILE ADDITIONAL_LEFS ADDITIONAL_LIBS DONT_USE_CELLS
FLOORPLAN_VARS := CORE_UTILIZATION CORE_HEIGHT CORE_MARGIN_Y MACRO_HALO CHANNEL_WIDTH INPUT_STRIP_WIDTH \
  READ_STRIP_MIN_WIDTH PAGE_MACRO_REGEXP DIE_WIDTH DIE_HEIGHT SLICE_CHANNEL EAST_MARGIN ALIGNER_X ALIGNER_MACRO_REGEXP
PDN_VARS := SUPPLY_PIN_LAYER PDN_M5_PITCH PDN_M5_CORE_PITCH PDN_M6_PITCH PDN_M6_OFFSET PDN_M7_PITCH PDN_M7_SLICE_PITCH PDN_MESH_PITCH
GLOBAL_VARS := SUPPLY_PIN_LAYER PLACE_DENSITY GPL_ROUTABILITY_DRIVEN M6_ADJUSTMENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER ZONE_CELLS ZONE_BOXES ZONE_MASTERS SCAN_DOMAINS SCAN_BLOCK_MASTER
SPARE_VARS := SPARE_REGIONS SPARE_CLUSTERS SPARE_REGION_MINIMUM SPARE_CELL_MIX SPARE_TIE_CELL SPARE_TIE_PIN SPARE_TIE_FANOUT MACRO_HALO
PLACE_VARS := SETUP_SLACK_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER M6_ADJUSTMENT MAX_WIRE_LENGTH $(SPARE_VARS)
CTS_VARS := CTS_ROOT_BUFFER CTS_BUFFERS CTS_ARGS CTS_OTHER_CLOCKS CLOCK_ZONES CLOCK_ZONE_SPAN CLOCK_FEED \
  CLOCK_BALANCE_CORNER CLOCK_BRANCH_EARLY CLOCK_REPEATER CLOCK_BLOCK_REPEATERS CLOCK_CHAIN_BUFFER CLOCK_CHAIN_LAST \
  CLOCK_CHAIN_STEP CLOCK_CHAIN_PASSES CLOCK_CHAIN_TOLERANCE BLOCK_INSERTION_DELAY SRAM_CLOCK_OFFSET \
  SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_BUFFER_PERCENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER M6_ADJUSTMENT \
  MAX_WIRE_LENGTH HOLD_CELLS CLOCK_MEET_GROUP BLOCK_INSERTION_SLOW CLOCK_BLOCK_REPEATER
ROUTE_VARS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER M6_ADJUSTMENT SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
  HOLD_BUFFER_PERCENT DETAILED_ROUTE_END_ITERATION ROUTE_SEED MAX_WIRE_LENGTH HOLD_CELLS
# a level's own ECO steps and the settings that they read, named in its config.mk
export ECO_LEVEL_TCL ?=
export ECO_GUARD_TCL ?=
ECO_VARS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER M6_ADJUSTMENT SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
  HOLD_BUFFER_PERCENT DETAILED_ROUTE_END_ITERATION ROUTE_SEED ECO_ROUNDS ECO_SLEW_MARGIN ECO_CLOCK_GATE_SLEW CLOCK_REPEATER \
  ECO_PORT_SKEW CLOCK_CHAIN_BUFFER ECO_NEIGHBOURS MAX_WIRE_LENGTH HOLD_CELLS ECO_MAX_SLEW ECO_WIRE_REPEATER ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_MEND_SETUP_ROOM ECO_TRIM_HOLD_ROOM ECO_SETUP_LADDER $(ECO_LEVEL_VARS)
FINAL_VARS := FILL_CELLS GDS_FILES ADDITIONAL_GDS GDS_ALLOW_EMPTY
values = $(foreach name,$(1),$(name)=$($(name)))

LEVEL_SHORT := $(patsubst tsi_%,%,$(LEVEL))

# the stages after placement keep a failed stage's database as NAME_failed.odb, so that make runs it again
STAGE_RUN = @mkdir -p $(B)/logs && echo "openroad $(notdir $(1)) -> $(B)/logs/$(2).log" && \
  $(3) openroad -no_init -threads $(NUM_CORES) -exit -log $(B)/logs/$(2).log $(1) > $(B)/logs/$(2).out 2>&1 || \
  { tail -20 $(B)/logs/$(2).out; [ ! -f $@ ] || mv -f $@ $(basename $@)_failed.odb; echo "stage $(2) failed"; exit 1; }

# openroad on script $(1), logging to $(2), with the environment words $(3)
OPENROAD_RUN = @mkdir -p $(B)/logs && echo "openroad $(notdir $(1)) -> $(B)/logs/$(2).log" && \
  $(3) openroad -no_init -threads $(NUM_CORES) -exit -log $(B)/logs/$(2).log $(1) > $(B)/logs/$(2).out 2>&1 || \
  { tail -20 $(B)/logs/$(2).out; echo "stage $(2) failed"; exit 1; }

.PHONY: synth place abstract check ci cts route eco final

synth: $(B)/1_synth.v
place: $(B)/4_place.odb $(B)/reports/4_place.rpt

# synthesis by ORFS; it judges by dates, so a changed stamp starts it from an empty folder
$(B)/synth.stamp: FORCE
	$(call stamp,$(VERILOG_FILES) $(SDC_FILE) $(PLATFORM_COPY)/asap7.sha256 $(SYNTH_EXTRA_INPUTS),$(call values,$(SYNTH_VARS)))

$(B)/1_synth.v: $(B)/synth.stamp
	rm -rf $(B)/orfs
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(LEVEL_CONFIG) WORK_HOME=$(B)/orfs \
	  PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) "DONT_USE_CELLS=$(DONT_USE_CELLS)" \
	  $(ORFS_RESULTS)/1_2_yosys.v > $(B)/synth.log 2>&1 || { tail -30 $(B)/synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(B)/orfs/reports/asap7/$(DESIGN_NAME)/base/synth_stat.txt $(B)/synth_stat.txt
	python3 $(TSI_ROOT)/scripts/check_no_256x128.py $@

# scan swap
# a block's LEF is read here into the database, so a new abstract starts the level again even where
# synthesis gave the same netlist
$(B)/2_1_scan.stamp: $(B)/1_synth.v FORCE
	$(call stamp,$< $(FLOW_SCRIPTS)/scan_swap.tcl $(COMMON_TCL) $(SYNTH_EXTRA_INPUTS))

$(B)/2_1_scan.odb: $(B)/2_1_scan.stamp
	$(call OPENROAD_RUN,$(FLOW_SCRIPTS)/scan_swap.tcl,2_1_scan)

# floorplan
$(B)/2_floorplan.stamp: $(B)/2_1_scan.odb FORCE
	$(call stamp,$< $(FLOW_SCRIPTS)/floorplan_$(LEVEL_SHORT).tcl $(COMMON_TCL),$(call values,$(FLOORPLAN_VARS)))

$(B)/2_floorplan.odb: $(B)/2_floorplan.stamp
	$(call OPENROAD_RUN,$(FLOW_SCRIPTS)/floorplan_$(LEVEL_SHORT).tcl,2_floorplan)

# power grid
$(B)/3_pdn.stamp: $(B)/2_floorplan.odb FORCE
	$(call stamp,$< $(FLOW_SCRIPTS)/pdn_$(LEVEL_SHORT).tcl $(COMMON_TCL),$(call values,$(PDN_VARS)))

$(B)/3_pdn.odb: $(B)/3_pdn.stamp
	$(call OPENROAD_RUN,$(FLOW_SCRIPTS)/pdn_$(LEVEL_SHORT).tcl,3_pdn)

# global placement and chain stitching
$(B)/4_1_global.stamp: $(B)/3_pdn.odb FORCE
	$(call stamp,$< $(FLOW_SCRIPTS)/global_place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/zones.tcl $(COMMON_TCL) $(SDC_FILE),$(call values,$(GLOBAL_VARS)))

$(B)/4_1_global.odb: $(B)/4_1_global.stamp
	$(call OPENROAD_RUN,$(FLOW_SCRIPTS)/global_place.tcl,4_1_global)

# repair and detailed placement
$(B)/4_place.stamp: $(B)/4_1_global.odb FORCE
	$(call stamp,$< $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/spares.tcl $(COMMON_TCL) $(SDC_FILE),$(call values,$(PLACE_VARS)))

$(B)/4_place.odb: $(B)/4_place.stamp
	$(call OPENROAD_RUN,$(FLOW_SCRIPTS)/place.tcl,4_place)

# reports
$(B)/reports.stamp: $(B)/4_place.odb FORCE
	$(call stamp,$< $(FLOW_SCRIPTS)/reports.tcl $(COMMON_TCL) $(SDC_FILE),$(call values,$(PLACE_VARS)))

$(B)/reports/4_place.rpt: $(B)/reports.stamp
	$(call OPENROAD_RUN,$(FLOW_SCRIPTS)/reports.tcl,reports)

# abstract of the routed slice, one session for each corner; the landing checks take the placed one
ABSTRACT_SOURCE ?= final
ABSTRACT_SCRIPT := $(FLOW_SCRIPTS)/$(if $(filter final,$(ABSTRACT_SOURCE)),abstract_routed.tcl,abstract.tcl)
abstract: $(B)/$(DESIGN_NAME).lef $(foreach corner,$(ABSTRACT_CORNERS),$(B)/$(DESIGN_NAME)_$(corner).lib)

$(B)/abstract.stamp: $(B)/$(ABSTRACT_SOURCE).odb FORCE
	$(call stamp,$< $(ABSTRACT_SCRIPT) $(COMMON_TCL) $(SDC_FILE))

$(B)/$(DESIGN_NAME).lef: $(B)/abstract.stamp
	$(call OPENROAD_RUN,$(ABSTRACT_SCRIPT),abstract_lef,ABSTRACT_CORNER=LEF)

$(B)/$(DESIGN_NAME)_%.lib: $(B)/abstract.stamp
	$(call OPENROAD_RUN,$(ABSTRACT_SCRIPT),abstract_$*,ABSTRACT_CORNER=$*)

# clock tree, with setup repaired at the slow corner and hold at the fast one
cts: $(B)/5_cts.odb
route: $(B)/7_route.odb
eco: $(B)/8_eco.odb
final: $(B)/final.odb $(B)/final.gds $(B)/reports/final_clock.rpt

$(B)/5_cts.stamp: $(B)/4_place.odb FORCE
	$(call stamp,$< $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/corners.tcl $(COMMON_TCL) $(SDC_FILE) $(CTS_EXTRA_INPUTS),$(call values,$(CTS_VARS)))

$(B)/5_cts.odb: $(B)/5_cts.stamp
	$(call STAGE_RUN,$(FLOW_SCRIPTS)/cts.tcl,5_cts)

# global route with its repair, then detailed route
$(B)/6_groute.stamp: $(B)/5_cts.odb FORCE
	$(call stamp,$< $(FLOW_SCRIPTS)/route.tcl $(FLOW_SCRIPTS)/corners.tcl $(COMMON_TCL) $(SDC_FILE),$(call values,$(ROUTE_VARS)))

$(B)/6_groute.odb: $(B)/6_groute.stamp
	$(call STAGE_RUN,$(FLOW_SCRIPTS)/route.tcl,6_groute,ROUTE_STAGE=global)

$(B)/7_route.stamp: $(B)/6_groute.odb FORCE
	$(call stamp,$< $(FLOW_SCRIPTS)/route.tcl $(FLOW_SCRIPTS)/corners.tcl $(COMMON_TCL) $(SDC_FILE),$(call values,$(ROUTE_VARS)))

$(B)/7_route.odb: $(B)/7_route.stamp
	$(call STAGE_RUN,$(FLOW_SCRIPTS)/route.tcl,7_route,ROUTE_STAGE=detail)

# slew, setup and hold repaired on extracted parasitics, in rounds, with only the touched nets routed again
$(B)/8_eco.stamp: $(B)/7_route.odb FORCE
	$(call stamp,$< $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SCRIPTS)/eco_rounds.sh $(FLOW_SCRIPTS)/corners.tcl $(COMMON_TCL) $(SDC_FILE) $(ECO_LEVEL_TCL) $(ECO_GUARD_TCL),$(call values,$(ECO_VARS)))

$(B)/8_eco.odb: $(B)/8_eco.stamp
	@bash $(FLOW_SCRIPTS)/eco_rounds.sh

# fill, the final database, DEF, netlist and SPEF, then the stream and the clock report
$(B)/final.stamp: $(B)/8_eco.odb FORCE
	$(call stamp,$< $(FLOW_SCRIPTS)/finish.tcl $(FLOW_SCRIPTS)/corners.tcl $(COMMON_TCL) $(SDC_FILE),$(call values,$(FINAL_VARS)))

$(B)/final.odb: $(B)/final.stamp
	$(call STAGE_RUN,$(FLOW_SCRIPTS)/finish.tcl,final)

$(B)/final.gds: $(B)/final.odb $(FLOW_SCRIPTS)/gds.py $(ADDITIONAL_GDS)
	@echo "klayout gds.py -> $(B)/logs/gds.log"
	@GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -r $(FLOW_SCRIPTS)/gds.py > $(B)/logs/gds.log 2>&1 || \
	  { tail -20 $(B)/logs/gds.log; rm -f $@; exit 1; }
	@tail -1 $(B)/logs/gds.log

$(B)/reports/final_clock.rpt: $(B)/final.odb $(TSI_ROOT)/scripts/report_clock.tcl
	@echo "openroad report_clock.tcl -> $(B)/logs/clock_final.log"
	@CLOCK_REPORT_STAGE=final openroad -no_init -threads $(NUM_CORES) -exit -log $(B)/logs/clock_final.log \
	  $(TSI_ROOT)/scripts/report_clock.tcl > $(B)/logs/clock_final.out 2>&1 || \
	  { grep '^FAIL' $(B)/logs/clock_final.log; tail -5 $(B)/logs/clock_final.out; rm -f $@; exit 1; }

# layout picture
picture: $(B)/$(DESIGN_NAME)_placed.png

$(B)/picture.stamp: $(B)/4_place.odb FORCE
	$(call stamp,$< $(FLOW_SCRIPTS)/picture.py,$(PICTURE_SCALE))

$(B)/$(DESIGN_NAME)_placed.png: $(B)/picture.stamp $(B)/4_place.odb
	PICTURE_ODB=$(B)/4_place.odb PICTURE_PNG=$@ PICTURE_PIXELS_PER_UM=$(PICTURE_SCALE) \
	  openroad -python -no_init -exit $(FLOW_SCRIPTS)/picture.py > $(B)/logs/picture.out 2>&1 || { tail -5 $(B)/logs/picture.out; exit 1; }
	@echo "picture $@"

.PHONY: routed-picture
routed-picture: $(B)/final.odb
	PICTURE_ODB=$< PICTURE_PNG=$(B)/$(DESIGN_NAME)_routed.png PICTURE_PIXELS_PER_UM=$(PICTURE_SCALE) \
	  openroad -python -no_init -exit $(FLOW_SCRIPTS)/picture.py > $(B)/logs/routed_picture.out 2>&1 || { tail -5 $(B)/logs/routed_picture.out; exit 1; }
	@echo "picture $(B)/$(DESIGN_NAME)_routed.png"

# floorplan and scan targets on the placed design
check: $(B)/4_place.odb
	@mkdir -p $(B)/logs
	openroad -no_init -threads $(NUM_CORES) -exit -log $(B)/logs/check_floorplan.log \
	  $(TSI_ROOT)/scripts/check_floorplan.tcl > $(B)/logs/check_floorplan.out 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|INFO|  - )' $(B)/logs/check_floorplan.log; \
	  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(B)/logs/check_floorplan.log; then tail -5 $(B)/logs/check_floorplan.out; fi; \
	  exit $$status

ci: $(B)/4_1_global.odb
	$(MAKE) --no-print-directory -f $(TSI_ROOT)/flow/flow.mk checks-4_1_global
	python3 $(TSI_ROOT)/scripts/check_no_256x128.py $(NETLIST)

# any script in the level's environment, for reports and inquiries: SCRIPT=file LOG=name
.PHONY: tcl
tcl:
	$(call OPENROAD_RUN,$(SCRIPT),$(LOG))

# landing checks on the database of any stage: constraints, endpoints, macros and supplies
checks-%:
	@mkdir -p $(B)/logs
	CHECK_STAGE=$* openroad -no_init -threads $(NUM_CORES) -exit -log $(B)/logs/flow_checks_$*.log \
	  $(FLOW_SCRIPTS)/flow_checks.tcl > $(B)/logs/flow_checks_$*.out 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|  - )' $(B)/logs/flow_checks_$*.log; \
	  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(B)/logs/flow_checks_$*.log; then tail -5 $(B)/logs/flow_checks_$*.out; fi; \
	  exit $$status

endif
