include flow/flow.mk

# landing checks; the README names this target
.PHONY: test
test:
	@bash $(TSI_ROOT)/scripts/ci_checks.sh $(TSI_ROOT)/build/ci
