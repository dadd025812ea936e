HANDOFF_BUILD := build/handoff
HANDOFF_REVISIONS := a0 b0
HANDOFF_CPUS ?= 12-14
HANDOFF_THREADS ?= 3
HANDOFF_TIMEOUT ?= 1800

ifeq ($(HANDOFF_REVISION),)

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS)) $(addprefix handoff-check-,$(HANDOFF_REVISIONS)) handoff-bad
handoff_make = $(MAKE) --no-print-directory -f tools/handoff.mk HANDOFF_REVISION=$(1)

# Both revisions are looked over before anything is written, so that a missing layout result of
# either one stops the run at once and is listed.
handoff:
	@status=0; for revision in $(HANDOFF_REVISIONS); do \
	  $(call handoff_make,$$revision) sources || status=1; \
	done; exit $$status
	@status=0; for revision in $(HANDOFF_REVISIONS); do \
	  $(call handoff_make,$$revision) views && $(call handoff_make,$$revision) check || status=1; \
	done; exit $$status

$(addprefix handoff-,$(HANDOFF_REVISIONS)): handoff-%:
	@$(call handoff_make,$*) sources
	$(call handoff_make,$*) views
	$(call handoff_make,$*) check

$(addprefix handoff-check-,$(HANDOFF_REVISIONS)): handoff-check-%:
	$(call handoff_make,$*) check

# every check must fail on a broken or missing view of A0
handoff-bad:
	$(call handoff_make,a0) bad

else

FLOW_HOME ?= /opt/orfs/flow
export FLOW_DIR := flow
PNR_BUILD := build/pnr
include flow/asap7.mk
include flow/fsa_top.mk

# The top's timing views are read from the handed-off copies of the partitions' views, so the
# settings' own list of them is emptied.
BLOCK_VIEWS :=
export NUM_CORES := $(HANDOFF_THREADS)
LAYPNR = timeout $(HANDOFF_TIMEOUT) taskset -c $(HANDOFF_CPUS) laypnr -no_init -exit -threads $(HANDOFF_THREADS)

PARTITIONS := fsa_bank fsa_reorder
TOP := fsa_top
LEVELS := $(PARTITIONS) $(TOP)
CORNERS := slow typical fast
MODES := func shift
OUT := $(HANDOFF_BUILD)/$(HANDOFF_REVISION)

# each revision's layout results and constraints
suffix_a0 :=
suffix_b0 := -b0
constraints_a0 := constraints
constraints_b0 := constraints/b0
source_dir = $(PNR_BUILD)/$(1)$(suffix_$(HANDOFF_REVISION))
TOP_SOURCE := $(call source_dir,$(TOP))
TOP_SDC := $(constraints_$(HANDOFF_REVISION))/$(TOP).sdc
TOP_SDC_FILES := $(sort constraints/$(TOP).sdc $(TOP_SDC))

ifeq ($(suffix_$(HANDOFF_REVISION))$(constraints_$(HANDOFF_REVISION)),)
$(error no revision $(HANDOFF_REVISION), only $(HANDOFF_REVISIONS))
endif

SOURCES := $(foreach level,$(LEVELS),$(addprefix $(call source_dir,$(level))/,final.odb final.def final.v final.gds)) \
  $(foreach level,$(PARTITIONS),$(call source_dir,$(level))/$(level).lef \
    $(foreach corner,$(CORNERS),$(call source_dir,$(level))/$(level)_$(corner).lib)) \
  $(TOP_SDC_FILES)

# libraries of a corner, with the partitions' views from folder $(1)
kit_libs_slow = $(SLOW_LIB_FILES)
kit_libs_typical = $(TYPICAL_LIB_FILES)
kit_libs_fast = $(FAST_LIB_FILES)
partition_views = $(foreach level,$(PARTITIONS),$(1)/$(level)/$(level)_$(2).lib)
top_libs = $(kit_libs_$(2)) $(call partition_views,$(1),$(2))
MACRO_LEFS := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
blocks_$(TOP) := $(PARTITIONS)
TOP_CLOCKS := $(foreach chain,$(SCAN_CHAINS),$(firstword $(subst :, ,$(chain))))

VIEWS := $(foreach level,$(LEVELS),$(addprefix $(OUT)/$(level)/$(level).,odb def v gds)) \
  $(foreach level,$(LEVELS),$(OUT)/$(level)/$(level).lef $(foreach corner,$(CORNERS),$(OUT)/$(level)/$(level)_$(corner).lib)) \
  $(foreach corner,$(CORNERS),$(OUT)/$(TOP)/$(TOP)_$(corner).spef) \
  $(foreach mode,$(MODES),$(OUT)/$(TOP)/$(TOP)_$(mode).sdc)

.PHONY: sources views check bad handoff-force
.DELETE_ON_ERROR:

sources:
	@missing=""; for file in $(SOURCES); do [ -f $$file ] || missing="$$missing $$file"; done; \
	  if [ -n "$$missing" ]; then \
	    echo "handoff: $(HANDOFF_REVISION) is not complete, these layout results or constraints are missing:"; \
	    for file in $$missing; do echo "  $$file"; done; exit 1; \
	  fi

views: $(VIEWS) $(OUT)/SHA256SUMS

# final databases under the level's name
define copy_level
$(addprefix $(OUT)/$(1)/$(1).,odb def v gds): $(OUT)/$(1)/$(1).%: $(call source_dir,$(1))/final.%
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(LEVELS),$(eval $(call copy_level,$(level))))

# partition views, as the layout wrote them
define copy_views
$(OUT)/$(1)/$(1).lef: $(call source_dir,$(1))/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(OUT)/$(1)/$(1)_%.lib: $(call source_dir,$(1))/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(PARTITIONS),$(eval $(call copy_views,$(level))))

# the top's own views, one corner a session
top_session = INPUT_DB=$(TOP_SOURCE)/final.odb RESULTS_DIR=$(OUT)/$(TOP) SDC_FILE=$(TOP_SDC)

$(OUT)/$(TOP)/$(TOP).lef: flow/abstract.tcl $(TOP_SOURCE)/final.odb $(call partition_views,$(OUT),slow)
	@mkdir -p $(@D) $(OUT)/logs
	$(top_session) CORNER=lef SIGNOFF_MODE=func LIB_FILES="$(call top_libs,$(OUT),slow)" \
	  $(LAYPNR) flow/abstract.tcl > $(OUT)/logs/$(TOP)_lef.log 2>&1 || (tail -20 $(OUT)/logs/$(TOP)_lef.log; exit 1)

$(OUT)/$(TOP)/$(TOP)_%.lib: flow/abstract.tcl $(TOP_SOURCE)/final.odb $(TOP_SDC_FILES) $(call partition_views,$(OUT),%)
	@mkdir -p $(@D) $(OUT)/logs
	$(top_session) CORNER=$* SIGNOFF_MODE=func SDC_NO_DRIVERS=1 LIB_FILES="$(call top_libs,$(OUT),$*)" \
	  $(LAYPNR) flow/abstract.tcl > $(OUT)/logs/$(TOP)_$*.log 2>&1 || (tail -20 $(OUT)/logs/$(TOP)_$*.log; exit 1)
	@grep -h '^abstract:' $(OUT)/logs/$(TOP)_$*.log || true

# The kit's extraction rules hold one model, so the three files carry the same parasitics.
$(foreach corner,$(CORNERS),$(OUT)/$(TOP)/$(TOP)_$(corner).spef) &: flow/write_spef.tcl $(TOP_SOURCE)/final.odb
	@mkdir -p $(OUT)/$(TOP)/spef $(OUT)/logs
	INPUT_DB=$(TOP_SOURCE)/final.odb SPEF_DIR=$(OUT)/$(TOP)/spef SPEF_CORNERS="$(CORNERS)" \
	  $(LAYPNR) flow/write_spef.tcl > $(OUT)/logs/$(TOP)_spef.log 2>&1 || (tail -20 $(OUT)/logs/$(TOP)_spef.log; exit 1)
	for corner in $(CORNERS); do mv $(OUT)/$(TOP)/spef/$$corner.spef $(OUT)/$(TOP)/$(TOP)_$$corner.spef || exit 1; done
	rmdir $(OUT)/$(TOP)/spef

# constraints of each mode with every value resolved, drivers included
$(OUT)/$(TOP)/$(TOP)_%.sdc: flow/handoff_sdc.tcl flow/open.tcl $(TOP_SOURCE)/final.odb $(TOP_SDC_FILES) \
    $(call partition_views,$(OUT),slow)
	@mkdir -p $(@D) $(OUT)/logs
	$(top_session) SIGNOFF_MODE=$* OUTPUT_SDC=$@ LIB_FILES="$(call top_libs,$(OUT),slow)" \
	  $(LAYPNR) flow/handoff_sdc.tcl > $(OUT)/logs/$(TOP)_$*_sdc.log 2>&1 || (tail -20 $(OUT)/logs/$(TOP)_$*_sdc.log; exit 1)

$(OUT)/SHA256SUMS: $(VIEWS)
	cd $(OUT) && sha256sum $(patsubst $(OUT)/%,%,$(VIEWS)) > SHA256SUMS

# checks on the views in folder $(1)
CHECKS := $(foreach level,$(LEVELS),abstract-$(level) netlist-$(level) gds-$(level)) \
  $(addprefix spef-,$(CORNERS)) $(addprefix sdc-,$(MODES))

check_abstract = LEVEL=$(2) KIND=abstract REVISION_DIR=$(1) \
  $(foreach corner,$(CORNERS),KIT_LIB_$(corner)=$(firstword $(kit_libs_$(corner)))) \
  $(LAYPNR) flow/handoff_check.tcl
check_netlist = LEVEL=$(2) KIND=netlist REVISION_DIR=$(1) MACRO_LEFS="$(MACRO_LEFS)" BLOCKS="$(blocks_$(2))" \
  $(LAYPNR) flow/handoff_check.tcl
check_spef = LEVEL=$(TOP) KIND=spef CORNER=$(2) REVISION_DIR=$(1) LIB_FILES="$(call top_libs,$(1),$(2)) $(ADDITIONAL_LIBS)" \
  $(LAYPNR) flow/handoff_check.tcl
check_sdc = LEVEL=$(TOP) KIND=sdc MODE=$(2) REVISION_DIR=$(1) LIB_FILES="$(call top_libs,$(1),slow) $(ADDITIONAL_LIBS)" \
  SOURCE_SDC=$(TOP_SDC) CLOCKS="$(TOP_CLOCKS)" $(LAYPNR) flow/handoff_check.tcl
check_gds = timeout $(HANDOFF_TIMEOUT) python3 -c "$$HANDOFF_GDS_CHECK" $(1)/$(2)/$(2).gds $(1)/$(2)/$(2).def $(blocks_$(2))
check_command = $(call check_$(word 1,$(subst -, ,$(2))),$(1),$(word 2,$(subst -, ,$(2))))

# one top cell, named for the level, with the DEF's die as its box and the partitions' layouts in it
define HANDOFF_GDS_CHECK
import os
import re
import sys

import klayout.db as db

gds, def_file = sys.argv[1:3]
level = os.path.basename(gds)[:-4]
blocks = sys.argv[3:]


def result(passed, message):
    print(("PASS" if passed else "FAIL") + " gds " + gds + ": " + message)
    sys.exit(0 if passed else 1)


for path in (gds, def_file):
    if not os.path.exists(path):
        result(False, "missing" if path == gds else "missing " + path)
with open(def_file) as stream:
    header = stream.read(200000)
units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", header)
area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", header)
if not units or not area:
    result(False, "no die area in the header of " + def_file)
x0, y0, x1, y1 = (int(value) / int(units.group(1)) for value in area.groups())

layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    result(False, "not read (" + str(error).split(", in file")[0] + ")")
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    result(False, "top cells " + (" ".join(tops) or "none") + ", not " + level)
box = layout.top_cell().dbbox()
same = max(abs(box.left - x0), abs(box.bottom - y0), abs(box.right - x1), abs(box.top - y1)) < 1e-3
empty = [block for block in blocks if layout.cell(block) is None or layout.cell(block).is_empty()]
message = "top cell %s, box %.3f x %.3f um against the DEF's %.3f x %.3f" % (level, box.width(), box.height(), x1 - x0, y1 - y0)
if blocks:
    message += ", " + ("empty or absent: " + " ".join(empty) if empty else "holds " + " ".join(blocks))
result(same and not empty, message)
endef
export HANDOFF_GDS_CHECK

handoff-force:

# A check that stops without its verdict fails too.
$(OUT)/checks/%.txt: handoff-force
	@mkdir -p $(@D)
	@$(call check_command,$(OUT),$*) > $(OUT)/checks/$*.log 2>&1; code=$$?; \
	  grep -E '^(PASS|FAIL) ' $(OUT)/checks/$*.log > $@; \
	  if [ $$code -ne 0 ] && ! grep -q '^FAIL ' $@; then echo "FAIL $*: stopped with exit $$code, see $(OUT)/checks/$*.log" >> $@; fi; \
	  if ! grep -q . $@; then echo "FAIL $*: no verdict, see $(OUT)/checks/$*.log" >> $@; fi; true

check: $(foreach check,$(CHECKS),$(OUT)/checks/$(check).txt)
	@cat $^ > $(OUT)/check.txt
	@cat $(OUT)/check.txt
	@if grep -q '^FAIL' $(OUT)/check.txt; then \
	  echo "handoff: $(HANDOFF_REVISION) failed $$(grep -c '^FAIL' $(OUT)/check.txt) of $$(grep -c . $(OUT)/check.txt) checks"; exit 1; fi
	@echo "handoff: $(HANDOFF_REVISION) passed $$(grep -c '^PASS' $(OUT)/check.txt) checks, views in $(OUT)"

# Each broken view must fail its own line, so that a crash or another miss does not pass for a
# catch. A case's folder links to the good views and holds the one broken file.
BAD := $(HANDOFF_BUILD)/bad
half_bytes = head -c $$(( $$(stat -c %s $(OUT)/$(1)) / 2 )) $(OUT)/$(1) > $(BAD)/$(2)/$(1)
half_lines = head -n $$(( $$(wc -l < $(OUT)/$(1)) / 2 )) $(OUT)/$(1) > $(BAD)/$(2)/$(1)
# the slow view under the fast one's name, as one session with several corners would leave it
slow_as_fast = sed 's/^library (fsa_reorder_slow)/library (fsa_reorder_fast)/' $(OUT)/fsa_reorder/fsa_reorder_slow.lib \
  > $(BAD)/liberty-corner/fsa_reorder/fsa_reorder_fast.lib

# $(1) case, $(2) check, $(3) view, $(4) command that writes the broken view, $(5) expected line
define bad_case
	rm -rf $(BAD)/$(1) && mkdir -p $(BAD)/$(1)
	cp -rs $(foreach level,$(LEVELS),$(abspath $(OUT)/$(level))) $(BAD)/$(1)/
	rm $(BAD)/$(1)/$(3)
	$(4)
	if $(call check_command,$(BAD)/$(1),$(2)) > $(BAD)/$(1).txt 2>&1; then echo "$(1): passed a bad view"; exit 1; fi
	grep -- '^$(5)' $(BAD)/$(1).txt || { echo "$(1): not failed on $(5)"; exit 1; }
endef

bad: views
	$(call bad_case,lef-truncated,abstract-fsa_bank,fsa_bank/fsa_bank.lef,$(call half_bytes,fsa_bank/fsa_bank.lef,lef-truncated),FAIL lef .*fsa_bank.lef: not read)
	$(call bad_case,lef-missing,abstract-fsa_reorder,fsa_reorder/fsa_reorder.lef,,FAIL lef .*fsa_reorder.lef: missing)
	$(call bad_case,liberty-truncated,abstract-fsa_bank,fsa_bank/fsa_bank_typical.lib,$(call half_bytes,fsa_bank/fsa_bank_typical.lib,liberty-truncated),FAIL liberty .*fsa_bank_typical.lib: not read)
	$(call bad_case,liberty-missing,abstract-fsa_top,fsa_top/fsa_top_fast.lib,,FAIL liberty .*fsa_top_fast.lib: missing)
	$(call bad_case,liberty-corner,abstract-fsa_reorder,fsa_reorder/fsa_reorder_fast.lib,$(slow_as_fast),FAIL liberty fsa_reorder: mean clock to output)
	$(call bad_case,netlist-truncated,netlist-fsa_top,fsa_top/fsa_top.v,$(call half_bytes,fsa_top/fsa_top.v,netlist-truncated),FAIL netlist .*fsa_top.v: not linked)
	$(call bad_case,netlist-missing,netlist-fsa_bank,fsa_bank/fsa_bank.v,,FAIL netlist .*fsa_bank.v: missing)
	$(call bad_case,gds-truncated,gds-fsa_reorder,fsa_reorder/fsa_reorder.gds,$(call half_bytes,fsa_reorder/fsa_reorder.gds,gds-truncated),FAIL gds .*fsa_reorder.gds: not read)
	$(call bad_case,gds-missing,gds-fsa_top,fsa_top/fsa_top.gds,,FAIL gds .*fsa_top.gds: missing)
	$(call bad_case,spef-truncated,spef-slow,fsa_top/fsa_top_slow.spef,$(call half_bytes,fsa_top/fsa_top_slow.spef,spef-truncated),FAIL spef .*fsa_top_slow.spef: not read)
	$(call bad_case,spef-missing,spef-fast,fsa_top/fsa_top_fast.spef,,FAIL spef .*fsa_top_fast.spef: missing)
	$(call bad_case,sdc-truncated,sdc-shift,fsa_top/fsa_top_shift.sdc,$(call half_lines,fsa_top/fsa_top_shift.sdc,sdc-truncated),FAIL sdc .*fsa_top_shift.sdc: clocks)
	$(call bad_case,sdc-missing,sdc-func,fsa_top/fsa_top_func.sdc,,FAIL sdc .*fsa_top_func.sdc: missing)

endif
