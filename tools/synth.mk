FLOW_HOME ?= /opt/orfs/flow
SYNTH_THREADS ?= 4
SYNTH_TIMEOUT ?= 3600

# slow corner, RVT first for the flops, then LVT and SLVT
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach flavour,RVT LVT SLVT,\
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(ASAP7_LIB)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_211120.lib.gz))
MACRO_LIBS := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(ASAP7_LIB)/$(macro).lib)

COMMON_RTL := rtl/common/fsa_pkg.sv $(filter-out rtl/common/fsa_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))

# Without views the top takes the partitions' outputs at 0.4 of the period and their inputs due at
# 0.6. Name the slow views here (build/pnr/LEVEL/LEVEL_slow.lib) to time the top by them instead.
PARTITION_VIEWS ?=

rtl_fsa_bank := $(COMMON_RTL) $(sort $(wildcard rtl/bank/*.sv))
rtl_fsa_reorder := $(COMMON_RTL) $(sort $(wildcard rtl/reorder/*.sv))
rtl_fsa_top := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/bank/fsa_bank.sv rtl/reorder/fsa_reorder.sv
boxes_fsa_top := fsa_bank fsa_reorder

# The partitions stay black boxes at the top. Their views, once read, give the cells and their
# timing, and the RTL of a box would then stand in front of that.
synth_files_fsa_bank := $(rtl_fsa_bank)
synth_files_fsa_reorder := $(rtl_fsa_reorder)
ifeq ($(PARTITION_VIEWS),)
synth_files_fsa_top := $(rtl_fsa_top)
synth_boxes_fsa_top := $(boxes_fsa_top)
else
synth_files_fsa_top := $(filter-out rtl/bank/fsa_bank.sv rtl/reorder/fsa_reorder.sv,$(rtl_fsa_top))
synth_views_fsa_top := $(PARTITION_VIEWS)
endif

.PHONY: synth $(addprefix synth-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))

define synth_level
synth-$(1): build/$(1)/synth/$(1).v

build/$(1)/synth/$(1).v: tools/synth.tcl constraints/$(1).sdc $(synth_files_$(1)) $(synth_views_$(1))
	rm -rf build/$(1)/synth
	mkdir -p build/$(1)/synth/stages
	SYNTH_FILES="$(synth_files_$(1))" SYNTH_BOXES="$(synth_boxes_$(1))" SYNTH_VIEWS="$(synth_views_$(1))" \
	SYNTH_CELL_LIBS="$(CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_THREADS=$(SYNTH_THREADS) FLOW_HOME=$(FLOW_HOME) \
	timeout $(SYNTH_TIMEOUT) gatesyn tools/synth.tcl $(1) build/$(1)/synth > build/$(1)/synth/synth.log 2>&1 \
	  || (tail -20 build/$(1)/synth/synth.log; exit 1)
	grep -h FLOW-040 build/$(1)/synth/synth.log || true
	awk '$$$$NF ~ /_ASAP7_75t_/ { flavour = $$$$NF; sub(/.*_75t_/, "", flavour); count[flavour] += $$$$1; total += $$$$1 } \
	  END { for (flavour in count) printf "%s cells %d (%.1f%%)\n", flavour, count[flavour], 100 * count[flavour] / total }' \
	  build/$(1)/synth/cells.txt | sort > build/$(1)/synth/flavours.txt
	cat build/$(1)/synth/flavours.txt
endef

$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))
