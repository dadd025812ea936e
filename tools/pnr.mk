PNR_LEVELS := fsa_bank fsa_reorder fsa_top
PNR_BUILD := build/pnr
PNR_CPUS ?= 0-3
PNR_TIMEOUT ?= 3600

ifeq ($(PNR_LEVEL),)

.PHONY: pnr $(addprefix pnr-,$(PNR_LEVELS)) $(addprefix floorplan-check-,$(PNR_LEVELS)) floorplan-check-bad
pnr: $(addprefix pnr-,$(PNR_LEVELS))

# the top places the partitions from their views
pnr-fsa_bank pnr-fsa_reorder: pnr-%:
	$(MAKE) --no-print-directory -f tools/pnr.mk PNR_LEVEL=$* place route abstract

pnr-fsa_top: pnr-fsa_bank pnr-fsa_reorder
	$(MAKE) --no-print-directory -f tools/pnr.mk PNR_LEVEL=fsa_top place route routed-picture

$(addprefix floorplan-check-,$(PNR_LEVELS)): floorplan-check-%:
	$(MAKE) --no-print-directory -f tools/pnr.mk PNR_LEVEL=$* floorplan-check

floorplan-check-bad:
	$(MAKE) --no-print-directory -f tools/pnr.mk PNR_LEVEL=fsa_bank floorplan-check-bad

# flow check on the global placement, and the faults that it must catch
FLOW_FAULTS := unconstrained unmatched macro supply
.PHONY: $(addprefix global-,$(PNR_LEVELS)) $(addprefix flow-check-,$(PNR_LEVELS)) $(addprefix flow-check-bad-,$(FLOW_FAULTS))

$(addprefix global-,$(PNR_LEVELS)): global-%:
	$(MAKE) --no-print-directory -f tools/pnr.mk PNR_LEVEL=$* global

$(addprefix flow-check-,$(PNR_LEVELS)): flow-check-%:
	$(MAKE) --no-print-directory -f tools/pnr.mk PNR_LEVEL=$* flow-check

$(addprefix flow-check-bad-,$(FLOW_FAULTS)): flow-check-bad-%:
	$(MAKE) --no-print-directory -f tools/pnr.mk PNR_LEVEL=fsa_bank FAULT=$* flow-check-bad

else

FLOW_HOME ?= /opt/orfs/flow
export FLOW_DIR := flow
include flow/asap7.mk
include flow/$(PNR_LEVEL).mk
include flow/$(PNR_LEVEL).check.mk

export NETLIST ?= build/$(PNR_LEVEL)/synth/$(PNR_LEVEL).v
export SDC_FILE ?= constraints/$(PNR_LEVEL).sdc
export RESULTS_DIR := $(PNR_BUILD)/$(PNR_LEVEL)
export FLOORPLAN_TCL := flow/$(PNR_LEVEL).floorplan.tcl

# The stages through placement time the functional mode alone, with scan_en held at 0 as sign-off
# holds it. Shift paths are hold paths at 10 ns and are repaired with the clock tree.
export SIGNOFF_MODE ?= func

# repair settings of the router's own
export PRE_RESIZE_TCL := tools/pnr/resize.tcl
export HOLD_OPTIONS_TCL := tools/pnr/hold.tcl

RESULTS := $(RESULTS_DIR)
SETTINGS := flow/asap7.mk flow/$(PNR_LEVEL).mk flow/open.tcl $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS) $(BLOCK_VIEWS)
LAYPNR = timeout $(PNR_TIMEOUT) taskset -c $(PNR_CPUS) laypnr -no_init -exit -threads $(NUM_CORES)

# Each stage reruns only when the sum of its inputs changes: the .inputs file is rewritten only
# then, so its time stamp follows the content and not the file dates.
PNR_STAGES := 1_floorplan 2_grid 3_tap 4_scan 5_global 6_resize 7_detail
stage_inputs_1_floorplan := flow/floorplan.tcl flow/tracks.tcl $(FLOORPLAN_TCL) $(IO_CONSTRAINTS) $(NETLIST) $(SDC_FILE)
stage_inputs_2_grid := flow/grid.tcl $(PDN_TCL)
stage_inputs_3_tap := flow/tap.tcl
stage_inputs_4_scan := flow/scan.tcl
stage_inputs_5_global := flow/global.tcl
stage_inputs_6_resize := flow/resize.tcl flow/vt_cap.tcl $(PRE_RESIZE_TCL)
stage_inputs_7_detail := flow/detail.tcl
stage_input_db_2_grid := $(RESULTS)/1_floorplan.odb
stage_input_db_3_tap := $(RESULTS)/2_grid.odb
stage_input_db_4_scan := $(RESULTS)/3_tap.odb
stage_input_db_5_global := $(RESULTS)/4_scan.odb
stage_input_db_6_resize := $(RESULTS)/5_global.odb
stage_input_db_7_detail := $(RESULTS)/6_resize.odb

# clock tree, routing and the final database at the slow and fast corners
export SLOW_LIB_FILES FAST_LIB_FILES
ROUTE_STAGES := 8_cts 9_groute 10_droute 11_final 12_eco
stage_inputs_8_cts := flow/cts.tcl flow/vt_cap.tcl flow/open_corners.tcl flow/budgets.tcl $(CTS_TRIM_TCL) $(PRE_RESIZE_TCL)
stage_inputs_9_groute := flow/groute.tcl flow/vt_cap.tcl flow/open_corners.tcl flow/budgets.tcl flow/eco_cells.tcl $(PRE_RESIZE_TCL) $(HOLD_REPAIR_TCL) \
  $(if $(HOLD_MISSED_ONLY),$(HOLD_OPTIONS_TCL))
stage_inputs_10_droute := flow/droute.tcl flow/open_corners.tcl
stage_inputs_11_final := flow/final.tcl flow/open_corners.tcl flow/budgets.tcl
stage_inputs_12_eco := flow/eco.tcl flow/vt_cap.tcl flow/eco_cells.tcl flow/open_corners.tcl flow/budgets.tcl $(CTS_TRIM_TCL) flow/align.tcl \
  $(if $(HOLD_MISSED_ONLY),$(HOLD_OPTIONS_TCL))
stage_input_db_8_cts := $(RESULTS)/7_detail.odb
stage_input_db_9_groute := $(RESULTS)/8_cts.odb
stage_input_db_10_droute := $(RESULTS)/9_groute.odb
stage_input_db_11_final := $(RESULTS)/10_droute.odb
stage_input_db_12_eco := $(RESULTS)/11_final.odb

.PHONY: global place route routed-picture abstract floorplan-check floorplan-check-bad flow-check flow-check-bad script pnr-force
global: $(RESULTS)/5_global.odb
place: $(RESULTS)/7_detail.odb $(RESULTS)/reports/timing.rpt $(RESULTS)/layout.png
route: $(RESULTS)/final.odb $(RESULTS)/final.def $(RESULTS)/final.gds $(RESULTS)/reports/final_timing.txt

pnr-force:

define pnr_stage
$(RESULTS)/$(1).inputs: pnr-force $(stage_input_db_$(1))
	@mkdir -p $(RESULTS)/logs
	@sum=$$@.$$$$$$$$; md5sum $(stage_inputs_$(1)) $(stage_input_db_$(1)) $(SETTINGS) > $$$$sum; \
	  if cmp -s $$$$sum $$@; then rm $$$$sum; else mv $$$$sum $$@; fi

$(RESULTS)/$(1).odb: $(RESULTS)/$(1).inputs
	INPUT_DB=$(stage_input_db_$(1)) $(LAYPNR) flow/$(word 2,$(subst _, ,$(1))).tcl \
	  > $(RESULTS)/logs/$(1).log 2>&1 || (tail -20 $(RESULTS)/logs/$(1).log; exit 1)
	@grep -h '^floorplan:\|^pins:\|^scan:\|^cts:\|^groute:\|^droute:\|^final:\|^eco:' $(RESULTS)/logs/$(1).log || true
endef
$(foreach stage,$(PNR_STAGES) $(ROUTE_STAGES),$(eval $(call pnr_stage,$(stage))))

# The final database is timed again on the extraction that sign-off makes, from the DEF by
# openroad. The router's own extraction read the top's long nets up to 9 ps more optimistic.
$(RESULTS)/%.spef: flow/extract.tcl $(RESULTS)/%.odb
	DEF_FILE=$(RESULTS)/$*.def SPEF_FILE=$@ timeout 1200 taskset -c $(PNR_CPUS) \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/extract.tcl > $(RESULTS)/logs/extract_$*.log 2>&1 \
	  || (tail -20 $(RESULTS)/logs/extract_$*.log; rm -f $@; exit 1)

# timing of the final database on that extraction
$(RESULTS)/reports/final_timing.txt: flow/final_timing.tcl $(RESULTS)/12_eco.spef
	INPUT_DB=$(RESULTS)/12_eco.odb SPEF_FILE=$(RESULTS)/12_eco.spef $(LAYPNR) flow/final_timing.tcl \
	  > $(RESULTS)/logs/final_timing.log 2>&1 || (tail -20 $(RESULTS)/logs/final_timing.log; exit 1)
	@grep -h '^final_timing:' $(RESULTS)/logs/final_timing.log | tee $@

# timing at the slow corner
$(RESULTS)/reports/timing.rpt: flow/report.tcl $(RESULTS)/7_detail.odb
	@mkdir -p $(RESULTS)/reports
	INPUT_DB=$(RESULTS)/7_detail.odb $(LAYPNR) flow/report.tcl > $(RESULTS)/logs/8_report.log 2>&1 \
	  || (tail -20 $(RESULTS)/logs/8_report.log; exit 1)
	@grep -h '^report:' $(RESULTS)/logs/8_report.log || true

# final database under the names that sign-off reads, after the timing ECO on the routed database
$(RESULTS)/final.odb: $(RESULTS)/12_eco.odb
	cp $< $@

$(RESULTS)/final.def: $(RESULTS)/12_eco.odb
	cp $(RESULTS)/12_eco.def $@

# the GDS is streamed by KLayout from the final DEF and the cells' own layouts
$(RESULTS)/final.gds: flow/merge_gds.py $(RESULTS)/final.def $(BLOCK_GDS_FILES)
	DEF_FILE=$(RESULTS)/final.def GDS_FILE=$@ LEF_FILES="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  timeout 1200 klayout -zz -r flow/merge_gds.py > $(RESULTS)/logs/12_gds.log 2>&1 \
	  || (tail -20 $(RESULTS)/logs/12_gds.log; rm -f $@; exit 1)
	@grep -h '^merge:' $(RESULTS)/logs/12_gds.log | tail -3

# partition views for the top, one corner a session, from the constraints without drivers
abstract: $(RESULTS)/$(DESIGN_NAME).lef $(foreach corner,slow typical fast,$(RESULTS)/$(DESIGN_NAME)_$(corner).lib)

$(RESULTS)/$(DESIGN_NAME).lef: flow/abstract.tcl $(RESULTS)/final.odb
	INPUT_DB=$(RESULTS)/final.odb CORNER=lef $(LAYPNR) flow/abstract.tcl \
	  > $(RESULTS)/logs/abstract_lef.log 2>&1 || (tail -20 $(RESULTS)/logs/abstract_lef.log; exit 1)

corner_libs_slow = $(SLOW_LIB_FILES)
corner_libs_typical = $(TYPICAL_LIB_FILES)
corner_libs_fast = $(FAST_LIB_FILES)
$(RESULTS)/$(DESIGN_NAME)_%.lib: flow/abstract.tcl $(RESULTS)/final.odb
	INPUT_DB=$(RESULTS)/final.odb CORNER=$* SDC_NO_DRIVERS=1 LIB_FILES="$(corner_libs_$*)" $(LAYPNR) flow/abstract.tcl \
	  > $(RESULTS)/logs/abstract_$*.log 2>&1 || (tail -20 $(RESULTS)/logs/abstract_$*.log; exit 1)

# the picture is drawn by openroad from the DEF
$(RESULTS)/layout.png: flow/picture.tcl $(RESULTS)/7_detail.odb
	DEF_FILE=$(RESULTS)/7_detail.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen timeout 600 \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(RESULTS)/logs/picture.log 2>&1 \
	  || (tail -20 $(RESULTS)/logs/picture.log; exit 1)

routed-picture: $(RESULTS)/routed.png

$(RESULTS)/routed.png: flow/picture.tcl $(RESULTS)/final.def
	DEF_FILE=$(RESULTS)/final.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen timeout 900 \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(RESULTS)/logs/routed_picture.log 2>&1 \
	  || (tail -20 $(RESULTS)/logs/routed_picture.log; exit 1)

floorplan-check: $(RESULTS)/7_detail.odb
	INPUT_DB=$< timeout 600 laypnr -no_init -exit flow/check_floorplan.tcl \
	  > $(RESULTS)/logs/check_floorplan.log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(RESULTS)/logs/check_floorplan.log; exit $$status

# the check must fail on a bank with a memory turned away from the datapath
floorplan-check-bad: $(RESULTS)/7_detail.odb
	INPUT_DB=$< OUTPUT_DB=$(RESULTS)/rotated.odb laypnr -no_init -exit tests/cases/rotated_macro.tcl \
	  > $(RESULTS)/logs/rotated.log 2>&1
	if INPUT_DB=$(RESULTS)/rotated.odb timeout 600 laypnr -no_init -exit flow/check_floorplan.tcl \
	  > $(RESULTS)/logs/check_rotated.log 2>&1; then \
	  echo "floorplan check passed a rotated macro"; exit 1; fi
	grep '^FAIL' $(RESULTS)/logs/check_rotated.log

flow-check: $(RESULTS)/5_global.odb
	INPUT_DB=$< SIGNOFF_MODE=func $(LAYPNR) flow/check_flow.tcl > $(RESULTS)/logs/check_flow.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(RESULTS)/logs/check_flow.log; exit $$status

# Each fault must fail its own line of the check, so that a crash or another failure does not
# pass for a catch.
fault_line_unconstrained := FAIL no unconstrained endpoint
fault_line_unmatched := FAIL constraints of
fault_line_macro := FAIL macro
fault_line_supply := FAIL [0-9]* supply pins
flow-check-bad: $(RESULTS)/5_global.odb
	INPUT_DB=$< FAULT=$(FAULT) OUTPUT_DB=$(RESULTS)/fault_$(FAULT).odb OUTPUT_SDC=$(RESULTS)/fault_$(FAULT).sdc \
	  $(LAYPNR) tests/cases/flow_faults.tcl > $(RESULTS)/logs/fault_$(FAULT).log 2>&1 \
	  || (tail -20 $(RESULTS)/logs/fault_$(FAULT).log; exit 1)
	@grep '^fault:' $(RESULTS)/logs/fault_$(FAULT).log
	if INPUT_DB=$(RESULTS)/fault_$(FAULT).odb SDC_FILE=$(RESULTS)/fault_$(FAULT).sdc SIGNOFF_MODE=func \
	  $(LAYPNR) flow/check_flow.tcl > $(RESULTS)/logs/check_fault_$(FAULT).log 2>&1; then \
	  echo "flow check passed the $(FAULT) fault"; exit 1; fi
	grep '^check_flow: ' $(RESULTS)/logs/check_fault_$(FAULT).log
	grep '^$(fault_line_$(FAULT))' $(RESULTS)/logs/check_fault_$(FAULT).log

# any script on a stage's database, for a look by hand
script:
	INPUT_DB=$(RESULTS)/$(STAGE).odb laypnr -no_init -exit -threads $(NUM_CORES) $(SCRIPT)

endif
