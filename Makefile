LEVELS := fsa_bank fsa_reorder fsa_top
SIGNOFF_TIMEOUT ?= 7200

.PHONY: all
all: synth

# tool steps: synthesis first, since the others read its library lists
include tools/synth.mk
include $(filter-out tools/synth.mk,$(sort $(wildcard tools/*.mk)))
-include tb/bench.mk
-include model/model.mk

# early checks read the placed DEF once the layout has written one
$(foreach level,$(LEVELS),$(eval early_input_$(level) ?= \
  $(firstword $(wildcard build/pnr/$(level)/7_detail.def) build/$(level)/synth/$(level).v)))

.PHONY: signoff-validate signoff-design signoff-early signoff $(addprefix signoff-early-,$(LEVELS)) $(addprefix signoff-,$(LEVELS))

signoff-validate:
	for level in $(LEVELS); do signoff validate signoff/$$level.limits.toml && signoff validate signoff/$$level.toml || exit 1; done

# CI adds the bench to these
SIGNOFF_CHECKS ?= lock,design

signoff-design:
	signoff lock
	for level in $(LEVELS); do signoff run signoff/$$level.toml --only $(SIGNOFF_CHECKS) || exit 1; done

signoff-early: $(addprefix signoff-early-,$(LEVELS))

$(foreach level,$(LEVELS),$(eval signoff-early-$(level): $$(early_input_$(level)) ; \
	timeout $$(SIGNOFF_TIMEOUT) signoff run signoff/$(level).toml --early $$(early_input_$(level))))

# partitions first, since the top reads their results
signoff: $(addprefix signoff-,$(LEVELS))
signoff-fsa_top: signoff-fsa_bank signoff-fsa_reorder
$(foreach level,$(LEVELS),$(eval signoff-$(level): ; timeout $$(SIGNOFF_TIMEOUT) signoff run signoff/$(level).toml))

.PHONY: ci
ci: SIGNOFF_CHECKS = lock,design,bench
ci: signoff-validate signoff-design synth equivalence signoff-early $(CI_TARGETS)
