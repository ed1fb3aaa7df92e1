# REVISION B0 FUNCTION CHECKS
# The B0 configurations name the patched RTL under build/b0/rtl, so it is written first. The
# bench runs as for A0, with the model set to B0 by the runs' plusargs.
define ci_function_b0_rule
ci-function-$(1)_b0: b0-rtl
	signoff run signoff/$(1)_b0.toml --only $$(CI_CHECKS) --out build/ci/$(1)_b0.function
endef
$(foreach level,$(LEVELS),$(eval $(call ci_function_b0_rule,$(level))))

ci-function-b0: $(foreach level,$(LEVELS),ci-function-$(level)_b0)

.PHONY: ci-function-b0 $(foreach level,$(LEVELS),ci-function-$(level)_b0)
