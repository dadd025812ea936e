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

# the same run on a copy whose egress valid has lost its reset must fail
FOURSTATE_BAD_DIR := build/fourstate-bad
.PHONY: fourstate-bad

fourstate-bad: $(FOURSTATE_FILES) tests/cases/unreset_egress_valid.sed
	rm -rf $(FOURSTATE_BAD_DIR)
	mkdir -p $(FOURSTATE_BAD_DIR)/rtl
	sed -f tests/cases/unreset_egress_valid.sed rtl/top/fsa_egress_buffer.sv > $(FOURSTATE_BAD_DIR)/rtl/fsa_egress_buffer.sv
	cmp -s rtl/top/fsa_egress_buffer.sv $(FOURSTATE_BAD_DIR)/rtl/fsa_egress_buffer.sv && { echo "fault not planted"; exit 1; } || true
	printf '%s\n' $(filter-out rtl/top/fsa_egress_buffer.sv,$(FOURSTATE_FILES)) $(FOURSTATE_BAD_DIR)/rtl/fsa_egress_buffer.sv \
	  > $(FOURSTATE_BAD_DIR)/files.f
	if timeout $(FOURSTATE_TIMEOUT) poppy sim -f $(FOURSTATE_BAD_DIR)/files.f --top fsa_tb --timescale 1ns/1ps \
	  --threads $(FOURSTATE_THREADS) --build-threads $(FOURSTATE_THREADS) \
	  +test=xcheck +period_ns=0.941 > $(FOURSTATE_BAD_DIR)/xcheck.log 2>&1 \
	  && grep -q '^BENCH PASS' $(FOURSTATE_BAD_DIR)/xcheck.log; then \
	  echo "four-state check passed an egress valid without reset"; exit 1; fi
	grep -m 3 -i 'unknown\|BENCH FAIL' $(FOURSTATE_BAD_DIR)/xcheck.log
