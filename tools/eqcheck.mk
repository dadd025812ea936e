EQCHECK_TIMEOUT ?= 3600
EQCHECK_THREADS ?= 4

# an x of the RTL must match both values unless this is dont_care
EQ_GOLDEN_X ?= free

eq_clocks_fsa_bank := clk
eq_clocks_fsa_reorder := clk
eq_clocks_fsa_top := clk ts_clk

# glitches and crossings are left unchecked where two clocks meet
eq_rules_fsa_top := control_rule: off

# the layout may hand a later netlist in place of the synthesized one
eq_netlist_fsa_bank ?= build/fsa_bank/synth/fsa_bank.v
eq_netlist_fsa_reorder ?= build/fsa_reorder/synth/fsa_reorder.v
eq_netlist_fsa_top ?= build/fsa_top/synth/fsa_top.v

.PHONY: equivalence $(addprefix equivalence-,$(LEVELS))
equivalence: $(addprefix equivalence-,$(LEVELS))

# The checker refuses a path through a link and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. Stitched chains change what scan_out carries, so the port
# is taken off the reference and turned into a wire in the copy of the netlist.
define eqcheck_level
equivalence-$(1): build/$(1)/synth/$(1).v $(eq_netlist_$(1))
	rm -rf build/$(1)/eqcheck
	mkdir -p build/$(1)/eqcheck/in
	gatesyn ref --top $(1) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) $(addprefix --blackbox ,$(boxes_$(1))) \
	  --remove-port scan_out --threads $(EQCHECK_THREADS) --findings build/$(1)/eqcheck/in/findings.txt -o build/$(1)/eqcheck/in/ref.v $(rtl_$(1)) \
	  > build/$(1)/eqcheck/ref.log 2>&1 || (tail -20 build/$(1)/eqcheck/ref.log; exit 1)
	sed -E -e '1,/\);/{s/\<scan_out\>,[[:space:]]*//;s/,[[:space:]]*\<scan_out\>[[:space:]]*\)/)/}' \
	  -e 's/^([[:space:]]*)output([^;]*)\<scan_out\>;/\1wire\2scan_out;/' \
	  $(eq_netlist_$(1)) > build/$(1)/eqcheck/in/net.v
	cp -r build/$(1)/synth/stages build/$(1)/eqcheck/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(CELL_LIBS) $(MACRO_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: $(EQ_GOLDEN_X)" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(eval) ,$(comma) ,$(eq_clocks_$(1)))]" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: $(EQCHECK_TIMEOUT)" \
	  "threads: $(EQCHECK_THREADS)" \
	  "report_json: report.json" \
	  $(if $(eq_rules_$(1)),"$(eq_rules_$(1))") \
	  > build/$(1)/eqcheck/job.yaml
	cd $$$$(realpath build/$(1)/eqcheck) && timeout $$$$(($(EQCHECK_TIMEOUT) + 300)) eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$$$?; tail -5 eqcheck.log; exit $$$$status
endef

comma := ,
$(foreach level,$(LEVELS),$(eval $(call eqcheck_level,$(level))))
