include flow/flow.mk
include flow/handoff.mk

# landing checks; the README names this target
.PHONY: test
test:
	@bash $(TSI_ROOT)/scripts/ci_checks.sh $(TSI_ROOT)/build/ci

# layout of both levels to GDS, then sign-off and the project's own checks of the layout
.PHONY: signoff
signoff:
	@bash $(TSI_ROOT)/scripts/signoff.sh $(TSI_ROOT)/build/signoff_make

# hand-off views of both levels from their final files, with the checksums, then held to each other
.PHONY: handoff
handoff: $(HANDOFF_DIR)/manifest.sha256
	$(HANDOFF_PYTHON) $(TSI_ROOT)/scripts/check_handoff.py $(HANDOFF_DIR)
	python3 $(TSI_ROOT)/scripts/check_no_256x128.py $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/$(level).v $(HANDOFF_DIR)/$(level)/$(level)_power.v)

# the top at CAL_POSITIONS = 128, and the spoiled copies of the RTL that must fail it
.PHONY: short-round short-round-cases
short-round:
	OUT=$(TSI_ROOT)/build/short_round bash $(TSI_ROOT)/tests/short_round/run.sh

short-round-cases:
	bash $(TSI_ROOT)/tests/cases/short_round/run.sh $(TSI_ROOT)/build/short_round_cases

# the slices take the top's CAL_POSITIONS and nothing else, at the default they are laid out with
.PHONY: slice-parameters slice-parameters-cases
slice-parameters:
	python3 $(TSI_ROOT)/scripts/check_slice_parameters.py $(TSI_ROOT)

slice-parameters-cases:
	bash $(TSI_ROOT)/tests/cases/slice_parameters/run.sh $(TSI_ROOT)/build/slice_parameters_cases

# the testbench's reset runs on spoiled copies of the AXI slave, each of which must fail them
.PHONY: axi-reset-cases
axi-reset-cases:
	bash $(TSI_ROOT)/tests/cases/axi_reset/run.sh $(TSI_ROOT)/build/axi_reset_cases
