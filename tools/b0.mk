B0_LEVELS := fsa_bank fsa_reorder fsa_top

ifeq ($(B0_LEVEL),)

.PHONY: b0 $(addprefix b0-,$(B0_LEVELS)) flat-timing-b0 targets-b0 scan-shift-b0
b0: $(addprefix b0-,$(B0_LEVELS))

# the top is timed by the partitions' B0 views
b0-fsa_bank b0-fsa_reorder: b0-%:
	$(MAKE) --no-print-directory -f tools/b0.mk B0_LEVEL=$* layout views

b0-fsa_top: b0-fsa_bank b0-fsa_reorder
	$(MAKE) --no-print-directory -f tools/b0.mk B0_LEVEL=fsa_top layout

# the project's own scripts on the B0 layouts and constraints
# Flat timing takes its uncertainties from a limits file, and B0's hold uncertainty stands in its
# constraints, so the script reads a copy of the top's limits with the hold figure of B0.
B0_MEASURE := build/measure-b0
B0_MEASURE_ARGS := MEASURE_BUILD=$(B0_MEASURE) MEASURE_SUFFIX=-b0 MEASURE_CONSTRAINTS=constraints/b0 \
  FLAT_LIMITS=$(B0_MEASURE)/limits.toml \
  TARGET_REPORTS="$(foreach level,$(B0_LEVELS),--report $(level)=build/signoff/$(level)-b0/report.json)"

$(B0_MEASURE)/limits.toml: signoff/fsa_top.limits.toml
	@mkdir -p $(@D)
	sed 's/^uncertainty_ns = \[0\.005, /uncertainty_ns = [0.010, /' $< > $@
	@if grep '^uncertainty_ns' $@ | grep -qv '^uncertainty_ns = \[0\.010, '; then \
	  echo "$@: a hold uncertainty is not B0's"; rm $@; exit 1; fi

flat-timing-b0: $(B0_MEASURE)/limits.toml
	$(MAKE) --no-print-directory -f tools/measure.mk MEASURE_STEP=flat-timing flat-timing $(B0_MEASURE_ARGS)

targets-b0:
	$(MAKE) --no-print-directory -f tools/measure.mk MEASURE_STEP=targets targets $(B0_MEASURE_ARGS)

# The ECO leaves the scan chains as they are, so the chain reports of the A0 placement still hold.
scan-shift-b0:
	$(MAKE) --no-print-directory scan-shift SCAN_DIR=build/scan-b0 \
	  $(foreach level,$(B0_LEVELS),scan_netlist_$(level)=build/pnr/$(level)-b0/final.v)

else

# PNR_BUILD, PNR_CPUS, PNR_TIMEOUT and LAYPNR as in pnr.mk, which is not included, since its stage
# rules would come with it
FLOW_HOME ?= /opt/orfs/flow
PNR_BUILD ?= build/pnr
PNR_CPUS ?= 0-3
PNR_TIMEOUT ?= 3600
export FLOW_DIR := flow
include flow/asap7.mk
include flow/$(B0_LEVEL).mk

# The top is timed by the partitions' B0 views and takes their B0 layouts into its GDS.
ifeq ($(B0_LEVEL),fsa_top)
B0_PARTITIONS := fsa_bank fsa_reorder
BLOCK_VIEWS = $(foreach level,$(B0_PARTITIONS),$(foreach corner,slow typical fast,$(PNR_BUILD)/$(level)-b0/$(level)_$(corner).lib))
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(foreach level,$(B0_PARTITIONS),$(PNR_BUILD)/$(level)-b0/$(level).lef)
export BLOCK_GDS_FILES = $(foreach level,$(B0_PARTITIONS),$(PNR_BUILD)/$(level)-b0/final.gds)
START_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(foreach level,$(B0_PARTITIONS),$(PNR_BUILD)/$(level)/$(level).lef)

# The ECO takes the hold at the top's outputs from the A0 chip timed flat (see b0_eco.tcl), and
# flat timing writes these tables whether it passes or not.
export FLAT_PORTS_DIR := build/measure
FLAT_PORTS := $(FLAT_PORTS_DIR)/ports_flat_func.tsv $(FLAT_PORTS_DIR)/ports_flat_shift.tsv
$(FLAT_PORTS) &: $(PNR_BUILD)/fsa_top/final.odb $(foreach level,$(B0_PARTITIONS),$(PNR_BUILD)/$(level)/final.odb)
	-$(MAKE) --no-print-directory flat-timing
	test -s $(FLAT_PORTS_DIR)/ports_flat_func.tsv && test -s $(FLAT_PORTS_DIR)/ports_flat_shift.tsv
else
START_LEFS = $(ADDITIONAL_LEFS)
endif

export SLOW_LIB_FILES FAST_LIB_FILES
export SDC_FILE := constraints/b0/$(B0_LEVEL).sdc
export SIGNOFF_MODE ?= func
export RESULTS_DIR := $(PNR_BUILD)/$(B0_LEVEL)-b0
A0 := $(PNR_BUILD)/$(B0_LEVEL)
B0 := $(RESULTS_DIR)
LAYPNR = timeout $(PNR_TIMEOUT) taskset -c $(PNR_CPUS) laypnr -no_init -exit -threads $(NUM_CORES)

.DELETE_ON_ERROR:
.PHONY: layout views b0-force
layout: $(B0)/final.odb $(B0)/final.def $(B0)/final.v $(B0)/final.gds $(B0)/start.odb
views: $(B0)/$(DESIGN_NAME).lef $(foreach corner,slow typical fast,$(B0)/$(DESIGN_NAME)_$(corner).lib)

b0-force:

# The ECO reruns only when the sum of its inputs changes, as the stages of pnr.mk do.
B0_INPUTS := flow/b0_eco.tcl flow/vt_cap.tcl flow/open_corners.tcl $(SDC_FILE) constraints/$(B0_LEVEL).sdc $(A0)/final.odb $(FLAT_PORTS) \
  flow/asap7.mk flow/$(B0_LEVEL).mk $(ADDITIONAL_LIBS) $(BLOCK_VIEWS)

$(B0)/eco.inputs: b0-force $(B0_INPUTS)
	@mkdir -p $(B0)/logs
	@sum=$@.$$$$; md5sum $(B0_INPUTS) > $$sum || { rm -f $$sum; exit 1; }; \
	  if cmp -s $$sum $@; then rm $$sum; else mv $$sum $@; fi

$(B0)/final.odb $(B0)/final.def $(B0)/final.v &: $(B0)/eco.inputs
	INPUT_DB=$(A0)/final.odb $(LAYPNR) flow/b0_eco.tcl > $(B0)/logs/eco.log 2>&1 \
	  || (grep -h '^b0:' $(B0)/logs/eco.log; tail -20 $(B0)/logs/eco.log; exit 1)
	@grep -h '^b0:' $(B0)/logs/eco.log

# The frozen check's start is the routed A0 layout, read from its DEF by OpenROAD and written in
# the database schema that sign-off reads (0.129; the router's databases are 0.139). Sign-off
# refuses a start DEF whose content equals the final DEF, as an ECO that changes nothing leaves.
$(B0)/start.odb: flow/start_db.tcl $(A0)/final.def $(START_LEFS)
	@mkdir -p $(B0)/logs
	LEF_FILES="$(TECH_LEF) $(SC_LEF) $(START_LEFS)" DEF_FILE=$(A0)/final.def DB_FILE=$@ \
	  timeout 1200 openroad -no_init -no_splash -exit flow/start_db.tcl > $(B0)/logs/start.log 2>&1 \
	  || (tail -20 $(B0)/logs/start.log; rm -f $@; exit 1)

# the GDS as the A0 flow streams it, with the partitions' B0 layouts at the top
$(B0)/final.gds: flow/merge_gds.py $(B0)/final.def $(BLOCK_GDS_FILES)
	DEF_FILE=$(B0)/final.def GDS_FILE=$@ LEF_FILES="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  timeout 1200 klayout -zz -r flow/merge_gds.py > $(B0)/logs/gds.log 2>&1 \
	  || (tail -20 $(B0)/logs/gds.log; rm -f $@; exit 1)
	@grep -h '^merge:' $(B0)/logs/gds.log | tail -3

# partition views, one corner a session, from the constraints without drivers
$(B0)/$(DESIGN_NAME).lef: flow/abstract.tcl $(B0)/final.odb
	INPUT_DB=$(B0)/final.odb CORNER=lef $(LAYPNR) flow/abstract.tcl \
	  > $(B0)/logs/abstract_lef.log 2>&1 || (tail -20 $(B0)/logs/abstract_lef.log; exit 1)

corner_libs_slow = $(SLOW_LIB_FILES)
corner_libs_typical = $(TYPICAL_LIB_FILES)
corner_libs_fast = $(FAST_LIB_FILES)
$(B0)/$(DESIGN_NAME)_%.lib: flow/abstract.tcl $(B0)/final.odb
	INPUT_DB=$(B0)/final.odb CORNER=$* SDC_NO_DRIVERS=1 LIB_FILES="$(corner_libs_$*)" $(LAYPNR) flow/abstract.tcl \
	  > $(B0)/logs/abstract_$*.log 2>&1 || (tail -20 $(B0)/logs/abstract_$*.log; exit 1)

endif
