MEASURE_BUILD := build/measure
MEASURE_CPUS ?= 0-1
MEASURE_THREADS ?= 2
MEASURE_TIMEOUT ?= 1800

ifeq ($(MEASURE_STEP),)

.PHONY: flat-timing targets targets-bad
flat-timing targets targets-bad:
	$(MAKE) --no-print-directory -f tools/measure.mk MEASURE_STEP=$@ $@

else

FLOW_HOME ?= /opt/orfs/flow
include flow/asap7.mk
export SLOW_LIB_FILES FAST_LIB_FILES

MEASURE_LEVELS := fsa_bank fsa_reorder fsa_top
MEASURE_PARTITIONS := fsa_bank fsa_reorder
MEASURE_TOP := fsa_top
LAYPNR = timeout $(MEASURE_TIMEOUT) taskset -c $(MEASURE_CPUS) laypnr -no_init -exit -threads $(MEASURE_THREADS)
MACRO_LIB_FILES := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)

# a stepping's own layouts and constraints, such as B0's in build/pnr/LEVEL-b0 and constraints/b0
MEASURE_SUFFIX ?=
MEASURE_CONSTRAINTS ?= constraints

# parasitics of each level, from its final database
$(MEASURE_BUILD)/spef/%/slow.spef: build/pnr/%$(MEASURE_SUFFIX)/final.odb flow/write_spef.tcl
	@mkdir -p $(@D)
	INPUT_DB=$< SPEF_DIR=$(@D) SPEF_CORNERS="slow fast" NUM_CORES=$(MEASURE_THREADS) \
	  $(LAYPNR) flow/write_spef.tcl > $(@D)/write_spef.log 2>&1 \
	  || (tail -20 $(@D)/write_spef.log; rm -f $(@D)/*.spef; exit 1)

# flat timing across the hierarchy, one session a mode
# FLAT_TOP_NETLIST and an empty FLAT_TOP_SPEF time an earlier netlist of the top, which fails
# for want of its parasitics.
FLAT_TOP_NETLIST ?= build/pnr/$(MEASURE_TOP)$(MEASURE_SUFFIX)/final.v
FLAT_TOP_SPEF ?= $(MEASURE_BUILD)/spef/$(MEASURE_TOP)
FLAT_PARTITION_SPEF ?= $(MEASURE_BUILD)/spef
FLAT_OUT ?= $(MEASURE_BUILD)
FLAT_LIMITS ?= signoff/$(MEASURE_TOP).limits.toml
flat_partitions = $(foreach level,$(MEASURE_PARTITIONS),$(level) build/pnr/$(level)$(MEASURE_SUFFIX)/final.v $(FLAT_PARTITION_SPEF)/$(level))
flat_spefs = $(foreach level,$(MEASURE_PARTITIONS),$(FLAT_PARTITION_SPEF)/$(level)/slow.spef) \
  $(if $(FLAT_TOP_SPEF),$(FLAT_TOP_SPEF)/slow.spef)

.PHONY: flat-timing targets targets-bad
flat-timing: $(filter $(MEASURE_BUILD)/spef/%,$(flat_spefs))
	@mkdir -p $(FLAT_OUT)
	status=0; for mode in func shift; do \
	  SIGNOFF_MODE=$$mode MEASURE_DIR=$(FLAT_OUT) SDC_FILE=$(MEASURE_CONSTRAINTS)/$(MEASURE_TOP).sdc \
	    LIMITS_FILE=$(FLAT_LIMITS) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF_DIR=$(FLAT_TOP_SPEF) \
	    PARTITION_LEVELS="$(flat_partitions)" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
	    $(LAYPNR) flow/flat_timing.tcl > $(FLAT_OUT)/flat_$$mode.log 2>&1; code=$$?; \
	  grep -E '^(FIGURE|PATH|CHECK)' $(FLAT_OUT)/flat_$$mode.log > $(FLAT_OUT)/flat_$$mode.txt; \
	  cat $(FLAT_OUT)/flat_$$mode.txt; \
	  if [ $$code -ne 0 ] || [ "$$(tail -1 $(FLAT_OUT)/flat_$$mode.txt)" != "CHECK PASS" ]; then status=1; fi; \
	done; exit $$status

# targets that sign-off does not measure
# The core margin is the flow's, the utilization target the floorplan check's, and the rest are
# the specification's.
SLVT_MAX_PCT := 25
HOLD_BUFFER_MAX_PCT := 10
CHANNEL_MAX_UM := 10
IR_TOTAL_MAX_PCT := 3
PORT_SKEW_MAX_PS := 30
flow_setting = $(shell sed -n 's/^export $(2) = //p' flow/$(1).mk)
# sign-off reports named by level (--report LEVEL=FILE), where the search of build/signoff*/LEVEL
# would not find them
TARGET_REPORTS ?=
TARGET_TOP ?= build/pnr/$(MEASURE_TOP)$(MEASURE_SUFFIX)
# Utilization is judged on the synthesized netlist at the floorplan, which rounds the core up to
# whole sites and rows, hence a tolerance of half a point. A stepping reached by an ECO keeps A0's
# netlist and placement, whose figures it reports.
UTILIZATION_FLOORPLAN_TOLERANCE := 0.5
TARGET_ARGS = $(foreach level,$(MEASURE_PARTITIONS),--level $(level)=build/pnr/$(level)$(MEASURE_SUFFIX) \
    --synth $(level)=build/$(level)/synth/$(level).v --placed $(level)=build/pnr/$(level)/7_detail.def \
    --utilization $(level)=$(call flow_setting,$(level).check,UTILIZATION_TARGET):$(UTILIZATION_FLOORPLAN_TOLERANCE)) \
  --level $(MEASURE_TOP)=$(TARGET_TOP) --top $(MEASURE_TOP) \
  $(foreach level,$(MEASURE_LEVELS),--core-margin $(level)=$(call flow_setting,$(level),CORE_MARGIN)) \
  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(foreach level,$(MEASURE_PARTITIONS),build/pnr/$(level)$(MEASURE_SUFFIX)/$(level).lef) \
  --slvt-max-pct $(SLVT_MAX_PCT) --hold-buffer-max-pct $(HOLD_BUFFER_MAX_PCT) --channel-max-um $(CHANNEL_MAX_UM) \
  --ir-total-max-pct $(IR_TOTAL_MAX_PCT) --port-skew-max-ps $(PORT_SKEW_MAX_PS) \
  --clock-arrival $(MEASURE_BUILD)/clock_arrival.tsv --clock-pairs $(MEASURE_BUILD)/clock_pairs.tsv $(TARGET_REPORTS)

targets:
	@mkdir -p $(MEASURE_BUILD)
	python3 scripts/targets.py $(TARGET_ARGS) > $(MEASURE_BUILD)/targets.txt; status=$$?; \
	  cat $(MEASURE_BUILD)/targets.txt; exit $$status

# Each bad input must fail on its own line, so that a crash or another miss does not pass for a
# catch.
BAD := $(MEASURE_BUILD)/bad
expect_fail = if $(1) > $(BAD)/$(2).txt 2>&1; then echo "$(2): passed a bad input"; exit 1; fi; \
  grep '^CHECK FAIL' $(BAD)/$(2).txt > /dev/null || { echo "$(2): no CHECK FAIL line"; exit 1; }; \
  grep -- '$(3)' $(BAD)/$(2).txt || { echo "$(2): not failed on $(3)"; exit 1; }

targets-bad:
	@rm -rf $(BAD) && mkdir -p $(BAD)/top $(BAD)/spef
	python3 tests/cases/widen_channel.py $(TARGET_TOP)/final.def $(BAD)/top/final.def 8640 u_bank1 u_bank2 u_bank3
	ln -s $(abspath $(TARGET_TOP)/final.v) $(BAD)/top/final.v
	$(call expect_fail,python3 scripts/targets.py $(TARGET_ARGS) --level $(MEASURE_TOP)=$(BAD)/top,channel,channel between u_bank0 and u_bank1 is [0-9.]* um wide)
	$(call expect_fail,python3 scripts/targets.py $(TARGET_ARGS) --slvt-max-pct 1,slvt,fsa_reorder SLVT share)
	$(call expect_fail,python3 scripts/targets.py $(TARGET_ARGS) --report fsa_bank=$(BAD)/none/report.json,report,fsa_bank sign-off figures not read: \[Errno 2\])
	report=$$(ls -t build/signoff*/fsa_bank/report.json | head -1); \
	  sed 's/"utilisation_pct": [0-9][0-9.]*/"utilisation_pct": 50.0/' $$report > $(BAD)/report.json
	$(call expect_fail,python3 scripts/targets.py $(TARGET_ARGS) --report fsa_bank=$(BAD)/report.json,rows,fsa_bank utilization over the rows [0-9.]*% against sign-off.s 50.00%)
	$(call expect_fail,python3 scripts/targets.py $(TARGET_ARGS) --utilization fsa_bank=40:1,utilization,fsa_bank utilization [0-9.]*% at the floorplan against 40.0%)
	$(call expect_fail,python3 scripts/targets.py $(TARGET_ARGS) --hold-buffer-max-pct 1,hold,fsa_bank hold buffers take)
	sed '3s/\t[^\t]*$$//' $(MEASURE_BUILD)/clock_arrival.tsv > $(BAD)/clock_arrival.tsv
	$(call expect_fail,python3 scripts/targets.py $(TARGET_ARGS) --clock-arrival $(BAD)/clock_arrival.tsv,skew,port skew not measured: .* line 3 not read)
	awk -F '\t' -v OFS='\t' 'NR == 2 { $$5 = $$4 + 40 } { print }' $(MEASURE_BUILD)/clock_pairs.tsv > $(BAD)/clock_pairs.tsv
	$(call expect_fail,python3 scripts/targets.py $(TARGET_ARGS) --clock-pairs $(BAD)/clock_pairs.tsv,pairs,[0-9]* pairs of registers across a partition.s edge are clocked over 30 ps apart)
	$(call expect_fail,$(MAKE) --no-print-directory -f tools/measure.mk MEASURE_STEP=flat-timing flat-timing \
	  FLAT_PARTITION_SPEF=$(BAD)/spef FLAT_OUT=$(BAD)/flat,spef,flat timing stopped: missing file $(BAD)/spef/fsa_bank/slow.spef)
	sed 's/^uncertainty_ns = .*/uncertainty_ns = unknown/' signoff/$(MEASURE_TOP).limits.toml > $(BAD)/limits.toml
	$(call expect_fail,$(MAKE) --no-print-directory -f tools/measure.mk MEASURE_STEP=flat-timing flat-timing \
	  FLAT_LIMITS=$(BAD)/limits.toml FLAT_OUT=$(BAD)/flat,limits,flat timing stopped: $(BAD)/limits.toml line [0-9]* is not read)

endif
