FOURSTATE_DIR := build/fourstate
FOURSTATE_THREADS ?= 2
FOURSTATE_TIMEOUT ?= 120

FOURSTATE_FILES := rtl/common/fsa_pkg.sv \
  $(filter-out rtl/common/fsa_pkg.sv,$(sort $(wildcard rtl/common/*.sv rtl/bank/*.sv rtl/reorder/*.sv rtl/top/*.sv))) \
  $(sort $(wildcard sim/*.v)) model/fsa_ref_pkg.sv tb/fsa_tb.sv

.PHONY: fourstate

# four-state xcheck run of the bench, which fails on any unknown control output once reset has
# acted and offers a descriptor in the first cycle after reset
fourstate: $(FOURSTATE_FILES)
	mkdir -p $(FOURSTATE_DIR)
	printf '%s\n' $(FOURSTATE_FILES) > $(FOURSTATE_DIR)/files.f
	timeout $(FOURSTATE_TIMEOUT) poppy sim -f $(FOURSTATE_DIR)/files.f --top fsa_tb --timescale 1ns/1ps \
	  --threads $(FOURSTATE_THREADS) --build-threads $(FOURSTATE_THREADS) \
	  +test=xcheck +period_ns=0.941 > $(FOURSTATE_DIR)/xcheck.log 2>&1; \
	  status=$$?; tail -n 3 $(FOURSTATE_DIR)/xcheck.log; \
	  grep -q '^BENCH PASS' $(FOURSTATE_DIR)/xcheck.log && [ $$status -eq 0 ]
