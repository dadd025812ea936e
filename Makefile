LEVELS := fsa_bank fsa_reorder fsa_top
# The reorder engine's timing audit starts about an hour into its sign-off run and may take two
# (patience = 6 in its configurations), so a run gets four hours.
SIGNOFF_TIMEOUT ?= 14400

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

SIGNOFF_CHECKS ?= lock,design

signoff-design:
	signoff lock
	for level in $(LEVELS); do signoff run signoff/$$level.toml --only $(SIGNOFF_CHECKS) || exit 1; done

signoff-early: $(addprefix signoff-early-,$(LEVELS))

$(foreach level,$(LEVELS),$(eval signoff-early-$(level): $$(early_input_$(level)) ; \
	timeout $$(SIGNOFF_TIMEOUT) signoff run signoff/$(level).toml --early $$(early_input_$(level))))

# Sign-off from a clean checkout: the testbench's own runs and the faults that they must catch,
# synthesis, the layout of every level to GDS and views, the B0 ECO on the routed A0 databases,
# the command on each level and revision (partitions first, since the top reads their results),
# the project's own scripts and the hand-off views. Steps run side
# by side where their inputs allow, each on cores of its own, and every step runs even after
# another failed, so that one run lists all the open work. The target fails when any step failed.
# SIGNOFF_RECORD=1 adds each level's row to runs/signoff.csv.
SIGNOFF_RECORD ?=
SIGNOFF_JOBS ?= 6
STEPS := build/signoff-steps

step_synth :=
step_pnr-fsa_bank := synth
step_pnr-fsa_reorder := synth
step_synth-top-views := pnr-fsa_bank pnr-fsa_reorder
step_pnr-fsa_top := synth-top-views
step_signoff-fsa_bank := pnr-fsa_bank
step_signoff-fsa_reorder := pnr-fsa_reorder
step_signoff-fsa_top := pnr-fsa_top signoff-fsa_bank signoff-fsa_reorder
step_b0-fsa_bank := pnr-fsa_bank
step_b0-fsa_reorder := b0-fsa_bank pnr-fsa_reorder
step_b0-fsa_top := b0-fsa_reorder pnr-fsa_top flat-timing
step_signoff-fsa_bank-b0 := b0-fsa_bank
step_signoff-fsa_reorder-b0 := b0-fsa_reorder signoff-fsa_bank
step_signoff-fsa_top-b0 := b0-fsa_top signoff-fsa_bank-b0 signoff-fsa_reorder-b0 signoff-fsa_top
step_flat-timing := pnr-fsa_top
step_targets := flat-timing signoff-fsa_top
step_scan-shift := pnr-fsa_top
step_fourstate := pnr-fsa_top
step_flat-timing-b0 := b0-fsa_top flat-timing
step_targets-b0 := flat-timing-b0 signoff-fsa_top-b0 targets
step_scan-shift-b0 := b0-fsa_top scan-shift
step_handoff := signoff-fsa_top signoff-fsa_top-b0 targets-b0
step_bench :=
step_workload-drops-bad := bench
step_bench-bad := workload-drops-bad
SIGNOFF_STEPS := bench workload-drops-bad bench-bad synth pnr-fsa_bank pnr-fsa_reorder synth-top-views pnr-fsa_top \
  signoff-fsa_bank signoff-fsa_reorder signoff-fsa_top flat-timing targets scan-shift fourstate \
  b0-fsa_bank b0-fsa_reorder b0-fsa_top signoff-fsa_bank-b0 signoff-fsa_reorder-b0 signoff-fsa_top-b0 \
  flat-timing-b0 targets-b0 scan-shift-b0 handoff

# A partition's sign-off run takes up to 10 GB on four cores and the top's more, so at most
# three run side by side: the reorder engine's B0 run waits for the bank's A0 run, and the B0
# top's run for the A0 top's. In run 21 the two tops together with the B0 scan shift ran out of
# the machine's 47 GB, and in the first release run three partitions' runs on every core beside
# the top's layout did.

# cores of each layout step, so that steps side by side never share one
command_pnr-fsa_bank := pnr-fsa_bank PNR_CPUS=0-3
command_pnr-fsa_reorder := pnr-fsa_reorder PNR_CPUS=4-7
command_pnr-fsa_top := pnr-fsa_top PNR_CPUS=0-3
command_b0-fsa_bank := b0-fsa_bank PNR_CPUS=8-11
command_b0-fsa_reorder := b0-fsa_reorder PNR_CPUS=8-11
command_b0-fsa_top := b0-fsa_top PNR_CPUS=8-11
command_flat-timing := flat-timing MEASURE_CPUS=12-13
command_flat-timing-b0 := flat-timing-b0 MEASURE_CPUS=12-13

# The top is synthesized again once the partitions have their slow views, so that it is timed by
# them rather than by fixed budgets at their pins.
.PHONY: synth-top-views
synth-top-views:
	$(MAKE) --no-print-directory synth-fsa_top PARTITION_VIEWS="build/pnr/fsa_bank/fsa_bank_slow.lib build/pnr/fsa_reorder/fsa_reorder_slow.lib"

.PHONY: signoff signoff-steps
signoff:
	@rm -rf $(STEPS); mkdir -p $(STEPS)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-steps
	@status=0; for step in $(SIGNOFF_STEPS); do \
	  cat $(STEPS)/$$step.verdict; grep -q '^PASS' $(STEPS)/$$step.verdict || status=1; \
	done; exit $$status

signoff-steps: $(addprefix $(STEPS)/,$(addsuffix .verdict,$(SIGNOFF_STEPS)))

# A step whose input failed still runs, and its own verdict says what it found.
$(STEPS)/%.verdict: | $(STEPS)
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(or $(command_$*),$*) > $(STEPS)/$*.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict $* ($$(( $$(date +%s) - start )) s, $(STEPS)/$*.log)" | tee $@

$(STEPS):
	mkdir -p $@

$(foreach step,$(SIGNOFF_STEPS),$(eval $(STEPS)/$(step).verdict: $(addprefix $(STEPS)/,$(addsuffix .verdict,$(step_$(step))))))

# SIGNOFF_RELEASE=1 applies the release bars, under which an open item fails too, and the main
# figures must lie within 2% of the recorded ones. A partition's run takes four cores, since
# three run side by side beside a layout step; a top's run takes every core, since its DRC
# windows are most of its time and one top runs at a time.
SIGNOFF_RELEASE ?=
ifneq ($(and $(SIGNOFF_RECORD),$(SIGNOFF_RELEASE)),)
$(error a release run compares its figures with runs/signoff.csv, so SIGNOFF_RECORD and SIGNOFF_RELEASE go in runs of their own)
endif
signoff_cores_fsa_bank := 4
signoff_cores_fsa_reorder := 4

$(foreach level,$(LEVELS) $(addsuffix -b0,$(LEVELS)),$(eval signoff-$(level): ; \
	timeout $$(SIGNOFF_TIMEOUT) signoff run signoff/$(level).toml \
	  $$(if $$(signoff_cores_$(level:-b0=)),-j $$(signoff_cores_$(level:-b0=))) \
	  $$(if $$(SIGNOFF_RECORD),--record) $$(if $$(SIGNOFF_RELEASE),--release)))

# continuous integration
# scripts/ci.sh runs these steps in lanes side by side and counts their verdicts. The layout goes
# to its own folder, so that a work tree's placement is left alone.
CI_BUILD := build/ci
CI_PNR := $(CI_BUILD)/pnr
CI_TIMEOUT ?= 1800
CI_MUTANTS ?= 1
CI_FLOW_FAULT ?= unmatched
DOCS_PYTHON ?= python3

# coverage from the RTL freeze on
ci_checks_fsa_bank := lock,design,bench,coverage
ci_checks_fsa_reorder := lock,design,bench,coverage
ci_checks_fsa_top := lock,design,bench,coverage
ifeq ($(CI_MUTANTS),1)
ci_checks_fsa_top := $(ci_checks_fsa_top),mutants
endif

ci_early_fsa_bank := $(CI_PNR)/fsa_bank/5_global.def
ci_early_fsa_reorder := build/fsa_reorder/synth/fsa_reorder.v
ci_early_fsa_top := build/fsa_top/synth/fsa_top.v

.PHONY: ci $(addprefix ci-function-,$(LEVELS)) $(addprefix ci-early-,$(LEVELS))
.PHONY: ci-global ci-flow-check ci-equivalence ci-flow-fault ci-floorplan ci-floorplan-bad ci-docs

ci:
	@bash scripts/ci.sh

# signoff exits 0 on PASS, OPEN (failures listed in signoff/pending) and PARTIAL
$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	timeout $(CI_TIMEOUT) signoff run signoff/$*.toml --only $(ci_checks_$*) --out $(CI_BUILD)/signoff/$*

ci-global: build/fsa_bank/synth/fsa_bank.v
	$(MAKE) --no-print-directory global-fsa_bank PNR_BUILD=$(CI_PNR)

ci-flow-check:
	$(MAKE) --no-print-directory flow-check-fsa_bank PNR_BUILD=$(CI_PNR)

# the last netlist of the flow, scan chains stitched
ci-equivalence:
	$(MAKE) --no-print-directory equivalence-fsa_bank eq_netlist_fsa_bank=$(CI_PNR)/fsa_bank/5_global.v

ci-flow-fault:
	$(MAKE) --no-print-directory flow-check-bad-$(CI_FLOW_FAULT) PNR_BUILD=$(CI_PNR)

$(addprefix ci-early-,$(LEVELS)): ci-early-%:
	test -f $(ci_early_$*)
	timeout $(CI_TIMEOUT) signoff run signoff/$*.toml --early $(ci_early_$*) --out $(CI_BUILD)/early/$*

ci-floorplan:
	$(MAKE) --no-print-directory floorplan-check-fsa_bank PNR_BUILD=$(CI_PNR)

ci-floorplan-bad:
	$(MAKE) --no-print-directory floorplan-check-bad PNR_BUILD=$(CI_PNR)

ci-docs:
	mkdir -p $(CI_BUILD)/docs
	for document in doc/*.rst tools/README.rst; do \
	  $(DOCS_PYTHON) -m docutils --halt=warning --report=warning $$document $(CI_BUILD)/docs/$$(basename $$document .rst).html || exit 1; \
	done
