SCAN_DIR := build/scan
SCAN_LEVELS := fsa_bank fsa_reorder fsa_top
SCAN_CPUS ?= 4
# The top's shift took 3,123 s in run 21 and passed 3,600 s in run 22, beside the partitions'
# sign-off runs, so it has two hours.
SCAN_TIMEOUT ?= 7200
FLOW_HOME ?= /opt/orfs/flow
SCAN_PLATFORM := $(FLOW_HOME)/platforms/asap7

scan_netlist_fsa_bank ?= build/pnr/fsa_bank/final.v
scan_netlist_fsa_reorder ?= build/pnr/fsa_reorder/final.v
scan_netlist_fsa_top ?= build/pnr/fsa_top/final.v

# chain reports of global placement
scan_report_fsa_bank ?= build/pnr/fsa_bank/logs/5_global.log
scan_report_fsa_reorder ?= build/pnr/fsa_reorder/logs/5_global.log
scan_report_fsa_top ?= build/pnr/fsa_top/logs/5_global.log

# the top runs the partitions' chains from its own ports
scan_parts_fsa_top := 2:fsa_bank 3:fsa_bank 4:fsa_bank 5:fsa_bank 6:fsa_reorder
scan_modules_fsa_top = $(scan_netlist_fsa_bank) $(scan_netlist_fsa_reorder)
scan_width_fsa_bank := 1
scan_width_fsa_reorder := 1
scan_width_fsa_top := 7
scan_defines_fsa_top := +define+SCAN_TIMEBASE

# The kit has behavioural models of its RVT cells only. The LVT and SLVT cells behave alike, so
# their models are renamed copies, made in the build folder.
SCAN_CELLS_RVT := $(sort $(wildcard $(SCAN_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
  $(SCAN_PLATFORM)/verilog/stdcell/empty.v
SCAN_CELLS := $(SCAN_CELLS_RVT) $(SCAN_DIR)/cells/lvt.v $(SCAN_DIR)/cells/slvt.v

$(SCAN_DIR)/cells/lvt.v: $(SCAN_CELLS_RVT)
	mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^ > $@

$(SCAN_DIR)/cells/slvt.v: $(SCAN_CELLS_RVT)
	mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $^ > $@

# The kit's ICG model stands for every size, so the project's own one for ICGx1 is left out.
SCAN_MEMORIES := $(filter-out sim/ICG%,$(sort $(wildcard sim/*.v)))

# Expected lengths come from the chain reports, as plusargs, and the level's own chains must hold
# every scan flop of its netlist. SDFH has only QN, so every flop inverts. Inverters that repair
# adds on a chain are expected in pairs, so the flop count sets the expected polarity, and an odd
# number of them fails as a wrong polarity.
define scan_chain_args
@report=$(scan_report_$(1)); test -f $$report || { echo "SCAN FAIL: no chain report $$report"; exit 1; }; \
grep -E '^scan: [0-9]+ flops of .* stitched from ' $$report \
    | sed -E 's/^scan: ([0-9]+) flops of .* stitched from scan_in(\[([0-9]+)\])? .*/\3 \1/; s/^ /0 /' \
    > $(SCAN_DIR)/$(1)/chains.txt
@flops=$$(grep -cE '^ *SDFH' $(scan_netlist_$(1))); \
  chained=$$(awk '{ total += $$2 } END { print total + 0 }' $(SCAN_DIR)/$(1)/chains.txt); \
  [ "$$flops" = "$$chained" ] || { echo "SCAN FAIL: $$flops scan flops in the netlist, $$chained on its own chains"; exit 1; }
@for part in $(foreach part,$(scan_parts_$(1)),$(firstword $(subst :, ,$(part))):$(scan_report_$(lastword $(subst :, ,$(part))))); do \
    chain=$${part%%:*}; report=$${part#*:}; \
    flops=$$(sed -n -E 's/^scan: ([0-9]+) flops of .* stitched from scan_in to scan_out$$/\1/p' $$report) || exit 1; \
    [ -n "$$flops" ] || { echo "SCAN FAIL: no chain in $$report"; exit 1; }; \
    echo "$$chain $$flops" >> $(SCAN_DIR)/$(1)/chains.txt; \
done
awk '{ print "+length_" $$1 "=" $$2; print "+inversions_" $$1 "=" $$2 }' $(SCAN_DIR)/$(1)/chains.txt \
    > $(SCAN_DIR)/$(1)/chains.f
endef

.PHONY: scan-shift $(addprefix scan-shift-,$(SCAN_LEVELS)) scan-shift-bad

scan-shift: $(addprefix scan-shift-,$(SCAN_LEVELS))

# one Poppy run per level, every chain shifted at once
define scan_level
scan-shift-$(1): tb/scan_shift_tb.sv $(SCAN_CELLS) $(SCAN_MEMORIES)
	@for netlist in $$(scan_netlist_$(1)) $$(scan_modules_$(1)); do \
	  test -f $$$$netlist || { echo "SCAN FAIL: no netlist $$$$netlist"; exit 1; }; \
	done
	mkdir -p $(SCAN_DIR)/$(1)
	$$(call scan_chain_args,$(1))
	printf '%s\n' $(SCAN_CELLS) $(SCAN_MEMORIES) $$(scan_modules_$(1)) $$(scan_netlist_$(1)) tb/scan_shift_tb.sv \
	  > $(SCAN_DIR)/$(1)/files.f
	@start=$$$$(date +%s); \
	timeout $(SCAN_TIMEOUT) taskset -c $(SCAN_CPUS) poppy sim -f $(SCAN_DIR)/$(1)/files.f -f $(SCAN_DIR)/$(1)/chains.f \
	  --top scan_shift_tb --timescale 1ns/1ps -nospecify --threads 1 --build-threads 1 \
	  +define+SCAN_DUT=$(1) +define+SCAN_WIDTH=$(scan_width_$(1)) $(scan_defines_$(1)) +level=$(1) \
	  > $(SCAN_DIR)/$(1)/shift.log 2>&1; \
	status=$$$$?; echo "$(1): $$$$(( $$$$(date +%s) - start )) s, exit $$$$status"; \
	grep -h '^FIGURE\|^error' $(SCAN_DIR)/$(1)/shift.log; \
	verdict=$$$$(grep -E '^SCAN (PASS|FAIL)' $(SCAN_DIR)/$(1)/shift.log | tail -n 1); \
	echo "$$$${verdict:-SCAN FAIL: no verdict}"; \
	[ $$$$status -eq 0 ] && [ "$$$$verdict" = "SCAN PASS" ]
endef
$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_level,$(level))))

# The check must fail on a bank whose chain is cut and on one whose chain has lost a flop, each
# for its own reason.
SCAN_BAD_DIR := build/scan/bad
SCAN_BAD_CASES := cut short
scan_bad_edit_cut = sed -f tests/cases/broken_scan_link.sed $(scan_netlist_fsa_bank)
scan_bad_edit_short = awk -f tests/cases/bypass_scan_flop.awk $(scan_netlist_fsa_bank) $(scan_netlist_fsa_bank)
scan_bad_line_cut := SCAN FAIL: chain 0 pattern never seen
scan_bad_line_short := SCAN FAIL: chain 0 is [0-9]* flops long, expected

.PHONY: $(addprefix scan-shift-bad-,$(SCAN_BAD_CASES))
scan-shift-bad: $(addprefix scan-shift-bad-,$(SCAN_BAD_CASES))

$(addprefix scan-shift-bad-,$(SCAN_BAD_CASES)): scan-shift-bad-%: tests/cases/broken_scan_link.sed tests/cases/bypass_scan_flop.awk
	@test -f $(scan_netlist_fsa_bank) || { echo "no netlist $(scan_netlist_fsa_bank)"; exit 1; }
	mkdir -p $(SCAN_BAD_DIR)/$*
	$(scan_bad_edit_$*) > $(SCAN_BAD_DIR)/$*/fsa_bank.v
	cmp -s $(scan_netlist_fsa_bank) $(SCAN_BAD_DIR)/$*/fsa_bank.v && { echo "fault not planted"; exit 1; } || true
	if $(MAKE) --no-print-directory scan-shift-fsa_bank SCAN_DIR=$(SCAN_BAD_DIR)/$* \
	  scan_netlist_fsa_bank=$(SCAN_BAD_DIR)/$*/fsa_bank.v > $(SCAN_BAD_DIR)/$*/run.log 2>&1; then \
	  echo "scan check passed a bank with its chain $*"; exit 1; fi
	grep '^$(scan_bad_line_$*)' $(SCAN_BAD_DIR)/$*/fsa_bank/shift.log
