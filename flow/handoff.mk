ifndef TSI_ROOT
TSI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
NUM_CORES ?= 4
export PLATFORM_DIR ?= $(TSI_ROOT)/build/platform/asap7
export TSI_ROOT NUM_CORES

HANDOFF_DIR ?= $(TSI_ROOT)/build/handoff
HANDOFF_LOGS ?= $(HANDOFF_DIR)_logs
HANDOFF_LEVELS := tsi_slice tsi_top
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_CONSTRAINTS ?= $(TSI_ROOT)/constraints

ifeq ($(HANDOFF_LEVEL),)

.PHONY: handoff-views handoff-cases

# each level in a make of its own, since the levels' settings share names
handoff-views: platform
	@$(foreach level,$(HANDOFF_LEVELS),$(MAKE) --no-print-directory -f $(TSI_ROOT)/flow/handoff.mk HANDOFF_LEVEL=$(level) \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LOGS=$(HANDOFF_LOGS) HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS) views &&) true

# the withdrawal script and the netlist check travel with the views
$(HANDOFF_DIR)/scripts/%.py: $(TSI_ROOT)/scripts/%.py
	@mkdir -p $(dir $@)
	cp $< $@

HANDOFF_SCRIPTS := $(HANDOFF_DIR)/scripts/memory_release.py $(HANDOFF_DIR)/scripts/check_no_256x128.py

# checksums of every file in the folder, paths relative to it, for sha256sum -c
$(HANDOFF_DIR)/manifest.sha256: handoff-views $(HANDOFF_SCRIPTS)
	cd $(HANDOFF_DIR) && find . -type f ! -name 'manifest.sha256*' -printf '%P\n' | LC_ALL=C sort | xargs sha256sum > manifest.sha256.new
	mv $@.new $@
	@echo "manifest $@: $$(wc -l < $@) files"

# the check on spoiled copies of the slice's views, each of which must fail
HANDOFF_CASES ?= $(TSI_ROOT)/build/handoff_cases

handoff-cases: $(HANDOFF_DIR)/manifest.sha256
	PYTHON_EXE=$(HANDOFF_PYTHON) bash $(TSI_ROOT)/tests/cases/handoff/run.sh $(HANDOFF_DIR) $(HANDOFF_CASES)

else

include $(TSI_ROOT)/flow/$(HANDOFF_LEVEL)/config.mk
include $(PLATFORM_DIR)/config.mk
export FLOW_SCRIPTS := $(TSI_ROOT)/flow/scripts

HANDOFF_SOURCE ?= $(TSI_ROOT)/build/$(HANDOFF_LEVEL)
S := $(HANDOFF_SOURCE)
O := $(HANDOFF_DIR)/$(DESIGN_NAME)
L := $(DESIGN_NAME)
export HANDOFF_SOURCE

SOURCES := $(S)/final.odb $(S)/final.gds $(S)/final.v $(S)/final.spef $(S)/$(L).lef $(foreach corner,SS TT FF,$(S)/$(L)_$(corner).lib)
VIEWS := $(O)/$(L).gds $(O)/$(L).lef $(foreach corner,SS TT FF,$(O)/$(L)_$(corner).lib) $(O)/$(L).v $(O)/$(L)_power.v \
  $(O)/$(L).spef $(O)/$(L)_func.sdc $(O)/$(L)_shift.sdc

.PHONY: views
views: $(VIEWS)

# the level's final files are made by the layout targets, never here
$(SOURCES):
	@echo "missing $@: make layout builds the level's final files"
	@exit 1

# views the flow writes, copied as they are
$(O)/$(L).gds: $(S)/final.gds
	@mkdir -p $(O)
	cp $< $@

$(O)/$(L).v: $(S)/final.v
	@mkdir -p $(O)
	cp $< $@

$(O)/$(L).spef: $(S)/final.spef
	@mkdir -p $(O)
	cp $< $@

$(O)/$(L).lef $(foreach corner,SS TT FF,$(O)/$(L)_$(corner).lib): $(O)/%: $(S)/%
	@mkdir -p $(O)
	cp $< $@

# netlist with supply pins
$(O)/$(L)_power.v: $(S)/final.odb $(TSI_ROOT)/scripts/handoff_netlist.tcl
	@mkdir -p $(O) $(HANDOFF_LOGS)
	@echo "openroad handoff_netlist.tcl -> $(HANDOFF_LOGS)/$(L)_power.log"
	@HANDOFF_NETLIST=$@ openroad -no_init -threads $(NUM_CORES) -exit -log $(HANDOFF_LOGS)/$(L)_power.log \
	  $(TSI_ROOT)/scripts/handoff_netlist.tcl > $(HANDOFF_LOGS)/$(L)_power.out 2>&1 || \
	  { tail -20 $(HANDOFF_LOGS)/$(L)_power.out; rm -f $@; exit 1; }

# constraints of each mode with the reference registers written in, then read back in plain sta against
# the hand-off netlist and SPEF, where any warning fails the view; the top's axi_clk is generated on its own
# port from clk, as the chip's divider is outside the block, so STA-1062 on that clock is expected
HANDOFF_EXPECTED_WARNING := ^Warning 1062: generated clock axi_clk source pin axi_clk missing paths from master clock clk\.$$
$(O)/$(L)_%.sdc: $(S)/final.odb $(S)/final.spef $(HANDOFF_CONSTRAINTS)/$(L)_%.sdc $(TSI_ROOT)/scripts/handoff_sdc.tcl \
  $(O)/$(L).v $(O)/$(L).spef
	@mkdir -p $(O) $(HANDOFF_LOGS)
	@echo "openroad handoff_sdc.tcl -> $(HANDOFF_LOGS)/$(L)_$*.log"
	@HANDOFF_STEP=resolve HANDOFF_MODE_SDC=$(HANDOFF_CONSTRAINTS)/$(L)_$*.sdc HANDOFF_SDC=$@.new \
	  openroad -no_init -threads $(NUM_CORES) -exit -log $(HANDOFF_LOGS)/$(L)_$*.log \
	  $(TSI_ROOT)/scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(L)_$*.out 2>&1 || \
	  { tail -20 $(HANDOFF_LOGS)/$(L)_$*.out; rm -f $@.new; exit 1; }
	@echo "sta handoff_sdc.tcl -> $(HANDOFF_LOGS)/$(L)_$*_read.log"
	@HANDOFF_STEP=read HANDOFF_SDC=$@.new \
	  HANDOFF_NETLIST=$(O)/$(L).v HANDOFF_SPEF=$(O)/$(L).spef \
	  sta -no_init -no_splash -threads $(NUM_CORES) -exit $(TSI_ROOT)/scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(L)_$*_read.log 2>&1; \
	  status=$$?; \
	  complaints=$$(sed -n '/^reading $(L)_$*.sdc/,$$p' $(HANDOFF_LOGS)/$(L)_$*_read.log | grep -E '^(Warning|Error)' | grep -vE '$(HANDOFF_EXPECTED_WARNING)'); \
	  if [ $$status -ne 0 ] || [ -n "$$complaints" ] || ! grep -q '^worst slack min' $(HANDOFF_LOGS)/$(L)_$*_read.log; then \
	    echo "$$complaints" | head -10; tail -5 $(HANDOFF_LOGS)/$(L)_$*_read.log; \
	    echo "$(L)_$*.sdc does not read cleanly (exit $$status)"; rm -f $@.new; exit 1; \
	  fi
	@grep -E '^(worst slack|clock)' $(HANDOFF_LOGS)/$(L)_$*_read.log
	@mv $@.new $@

endif
