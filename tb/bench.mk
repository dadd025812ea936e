BENCH_DIR := build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 0.941
BENCH_OPT ?= -O0

BENCH_RTL := rtl/common/fsa_pkg.sv \
  $(filter-out rtl/common/fsa_pkg.sv,$(sort $(wildcard rtl/common/*.sv rtl/bank/*.sv rtl/reorder/*.sv rtl/top/*.sv)))
BENCH_MODELS := $(sort $(wildcard sim/*.v))
BENCH_FILES := model/fsa_ref_pkg.sv tb/fsa_tb.sv

BENCH_RUNS := workload latency resets ecc config bandwidth deadlock backpressure \
  restart,restarts_streaming,drops_streaming,parallel_skips,restart_burst,restart_burst_pair,restart_queue_depth,drops_every_page,stale_slot_arrivals \
  window,intake_stall,staggered_skips,every_source,link_before_ready,sweep_free_cycle,skip_span_8192 random \
  models,intake_full_rate,restart_streaming,resync_release,skip_streaming,empty_skip_streaming,empty_skip_timeout_write,own_stream_skip,held_skip_streaming workload_drops
BENCH_ARGS_random := +seed=1
BENCH_ARGS_workload_drops := +drops=tests/cases/workload_drops.hex

BENCH_PROGRAM := $(BENCH_DIR)/obj/Vfsa_tb

.PHONY: bench bench-build

bench-build: $(BENCH_PROGRAM)

BENCH_VERILATE = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j $(BENCH_THREADS) --output-groups $(BENCH_THREADS) --output-split-cfuncs 1000 \
  --top-module fsa_tb -o Vfsa_tb -MAKEFLAGS "OPT_FAST=$(BENCH_OPT) OPT_GLOBAL=$(BENCH_OPT)"

$(BENCH_PROGRAM): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATE) --Mdir $(BENCH_DIR)/obj \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1)

# every run goes ahead after a failure, and its verdict is its last BENCH line
bench: $(BENCH_PROGRAM)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  args="+test=$$run"; \
	  [ "$$run" = random ] && args="$$args $(BENCH_ARGS_random)"; \
	  [ "$$run" = workload_drops ] && args="$$args $(BENCH_ARGS_workload_drops)"; \
	  start=$$(date +%s.%N); \
	  timeout 300 $(BENCH_PROGRAM) $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  [ -n "$$verdict" ] || verdict="BENCH FAIL: no verdict"; \
	  printf '%-20s %6.1f s  %s\n' $$run $$seconds "$$verdict"; \
	  grep -h '^FIGURE' $(BENCH_DIR)/$$run.log | sed 's/^/                     /'; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1; grep -m 3 '^error' $(BENCH_DIR)/$$run.log | sed 's/^/                     /';; esac; \
	done; \
	exit $$status

# an expectation without the drop of frame 28 of source 34 must fail on that frame
.PHONY: workload-drops-bad
workload-drops-bad: $(BENCH_PROGRAM) tests/cases/workload_drops_bad.hex
	@if timeout 300 $(BENCH_PROGRAM) +test=workload_drops +drops=tests/cases/workload_drops_bad.hex \
	  +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/workload_drops_bad.log 2>&1; then \
	  echo "workload_drops passed a bad expectation"; exit 1; fi
	@grep '^BENCH FAIL' $(BENCH_DIR)/workload_drops_bad.log > /dev/null || { echo "workload_drops: no BENCH FAIL line"; exit 1; }
	@grep 'src 34 seq 28 dropped, which the expectation does not allow' $(BENCH_DIR)/workload_drops_bad.log \
	  || { echo "workload_drops: not failed on frame 28 of source 34"; exit 1; }

# each fault, planted in a copy of one RTL file, must fail the run that checks it with its own message.
# The design's assertions are left out, as in sign-off's mutant runs, so that the bench's own checks
# are what fails.
BENCH_FAULTS := reset_sync_short drop_first_page skip_waits own_step_off stale_overwritten timer_shared \
  overrun_unseen drop_wrong_page link_wrong_entry stale_kept_after_walk stale_never_set due_unlatched \
  skip_counted_twice queue_one_entry count_wrong_source count_turn_stuck jump_not_applied \
  stale_write_unseen stale_kept_after_write
bench_fault_file_reset_sync_short := rtl/common/fsa_reset_sync.sv
bench_fault_run_reset_sync_short := resets
bench_fault_says_reset_sync_short := pl0_ready first sampled high at edge 6
bench_fault_file_drop_first_page := rtl/bank/fsa_bank_drop_walker.sv
bench_fault_run_drop_first_page := restart,restarts_streaming,drops_streaming
bench_fault_says_drop_first_page := test drops_streaming: FAIL
bench_fault_file_skip_waits := rtl/reorder/fsa_reorder.sv
bench_fault_run_skip_waits := held_skip_streaming
bench_fault_says_skip_waits := test held_skip_streaming: FAIL
bench_fault_file_own_step_off := rtl/reorder/fsa_reorder_window.sv
bench_fault_run_own_step_off := own_stream_skip
bench_fault_says_own_step_off := test own_stream_skip: FAIL
bench_fault_file_stale_overwritten := rtl/reorder/fsa_reorder_window.sv
bench_fault_run_stale_overwritten := restarts_streaming
bench_fault_says_stale_overwritten := test restarts_streaming: FAIL
bench_fault_file_timer_shared := rtl/reorder/fsa_reorder_window.sv
bench_fault_run_timer_shared := staggered_skips
bench_fault_says_timer_shared := cycles after its last link beat,
bench_fault_file_overrun_unseen := rtl/reorder/fsa_reorder_window.sv
bench_fault_run_overrun_unseen := every_source
bench_fault_says_overrun_unseen := test every_source: FAIL
bench_fault_file_drop_wrong_page := rtl/bank/fsa_bank_drop_walker.sv
bench_fault_run_drop_wrong_page := drops_every_page
bench_fault_says_drop_wrong_page := test drops_every_page: FAIL
bench_fault_file_link_wrong_entry := rtl/bank/fsa_bank_link_table.sv
bench_fault_run_link_wrong_entry := drops_every_page
bench_fault_says_link_wrong_entry := test drops_every_page: FAIL
bench_fault_file_stale_kept_after_walk := rtl/reorder/fsa_reorder_walk.sv
bench_fault_run_stale_kept_after_walk := restart_burst
bench_fault_says_stale_kept_after_walk := matches no frame sent and not yet delivered
bench_fault_file_stale_never_set := rtl/reorder/fsa_reorder_walk.sv
bench_fault_run_stale_never_set := restart_burst
bench_fault_says_stale_never_set := bank 0 FREE_PAGES 104 at rest
bench_fault_file_due_unlatched := rtl/reorder/fsa_reorder_window.sv
bench_fault_run_due_unlatched := empty_skip_timeout_write
bench_fault_says_due_unlatched := src 60 delivered 0 frames, expected seq 6022 to 6022
bench_fault_file_skip_counted_twice := rtl/reorder/fsa_reorder_window.sv
bench_fault_run_skip_counted_twice := empty_skip_streaming
bench_fault_says_skip_counted_twice := 1 drops, 18 skips, 0 restarts, expected 1 9 0
bench_fault_file_queue_one_entry := rtl/reorder/fsa_reorder_intake.sv
bench_fault_run_queue_one_entry := restart_queue_depth
bench_fault_says_queue_one_entry := src 0 seq 2035 dropped with at most 0 frames queued in bank 0
bench_fault_file_count_wrong_source := rtl/reorder/fsa_reorder_window.sv
bench_fault_run_count_wrong_source := empty_skip_streaming
bench_fault_says_count_wrong_source := under four streams, timeout 4: SKIP_COUNT grew by
bench_fault_file_count_turn_stuck := rtl/reorder/fsa_reorder_window.sv
bench_fault_run_count_turn_stuck := empty_skip_streaming
bench_fault_says_count_turn_stuck := SKIP_COUNT has not grown
bench_fault_file_jump_not_applied := rtl/reorder/fsa_reorder_window.sv
bench_fault_run_jump_not_applied := empty_skip_streaming
bench_fault_says_jump_not_applied := src 60 delivered 0 frames, expected seq 6010 to 6010
bench_fault_file_stale_write_unseen := rtl/reorder/fsa_reorder_walk.sv
bench_fault_run_stale_write_unseen := stale_slot_arrivals
bench_fault_says_stale_write_unseen := bank 0 FREE_PAGES 120 at rest
bench_fault_file_stale_kept_after_write := rtl/reorder/fsa_reorder_walk.sv
bench_fault_run_stale_kept_after_write := stale_slot_arrivals
bench_fault_says_stale_kept_after_write := bank 2 FREE_PAGES 129 at rest

BENCH_BAD_DIR := build/bench-bad

.PHONY: bench-bad $(addprefix bench-bad-,$(BENCH_FAULTS))

bench-bad: $(addprefix bench-bad-,$(BENCH_FAULTS))

$(addprefix bench-bad-,$(BENCH_FAULTS)): bench-bad-%: tests/cases/bench_%.sed $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	rm -rf $(BENCH_BAD_DIR)/$*
	mkdir -p $(BENCH_BAD_DIR)/$*
	sed -f $< $(bench_fault_file_$*) > $(BENCH_BAD_DIR)/$*/$(notdir $(bench_fault_file_$*))
	cmp -s $(bench_fault_file_$*) $(BENCH_BAD_DIR)/$*/$(notdir $(bench_fault_file_$*)) && { echo "$*: fault not planted"; exit 1; } || true
	$(BENCH_VERILATE) --no-assert --Mdir $(BENCH_BAD_DIR)/$*/obj \
	  $(filter-out $(bench_fault_file_$*),$(BENCH_RTL)) $(BENCH_BAD_DIR)/$*/$(notdir $(bench_fault_file_$*)) \
	  $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_BAD_DIR)/$*/build.log 2>&1 \
	  || (grep -m 5 '%Error' $(BENCH_BAD_DIR)/$*/build.log; exit 1)
	timeout 300 $(BENCH_BAD_DIR)/$*/obj/Vfsa_tb +test=$(bench_fault_run_$*) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_BAD_DIR)/$*/run.log 2>&1 || true
	if grep -q '^BENCH PASS' $(BENCH_BAD_DIR)/$*/run.log; then echo "$*: $(bench_fault_run_$*) passed with the fault"; exit 1; fi
	grep -m 1 -F '$(bench_fault_says_$*)' $(BENCH_BAD_DIR)/$*/run.log \
	  || { echo "$*: the log of $(bench_fault_run_$*) lacks '$(bench_fault_says_$*)'"; exit 1; }
	grep -E '^(test .*: (PASS|FAIL)|BENCH FAIL)' $(BENCH_BAD_DIR)/$*/run.log
