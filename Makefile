include flow/flow.mk

# landing checks; the README names this target
.PHONY: test
test:
	@bash $(TSI_ROOT)/scripts/ci_checks.sh $(TSI_ROOT)/build/ci

# layout of both levels to GDS, then sign-off and the project's own checks of the layout
.PHONY: signoff
signoff:
	@bash $(TSI_ROOT)/scripts/signoff.sh $(TSI_ROOT)/build/signoff_make
