# ------------------------------------------------------------------------------
# unit.mk: unit benches in the simulator, and their bad inputs
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Pivot bench
# ------------------------------------------------------------------------------
# pivot-bench runs both runs of the top's pivot bench on rtl/. Each bad input
# runs one of them on a copy of rtl/ with one planted fault, and must fail
# with its message: a sequencer that ends a step at once after a pivot error,
# and an ERROR register whose write no longer clears NONFINITE. Neither make
# check nor make signoff runs these, since the sign-off runs the bench itself.

PIVOT_DIR    := build/checks/pivot_bench
PIVOT_TOP    := kcp_top_pivot_tb
PIVOT_BENCH  := tests/unit/kcp_cholesky_queue_check.sv tests/unit/kcp_top_pivot_tb.sv
PIVOT_RUNS   := irq_offsets drain_check
PIVOT_RTL    := $(call json,designs/kcp_top.json,d["files"])
PIVOT_FAULTS := end_at_once nonfinite_kept

end_at_once_file    := rtl/kcp_sequencer.sv
end_at_once_edit    := s/assign end_ready = issue_finished/assign end_ready = pivot || issue_finished/
end_at_once_run     := irq_offsets
end_at_once_message := the next step's irq came

nonfinite_kept_file    := rtl/kcp_packet.sv
nonfinite_kept_edit    := s/clear_flags ? head_data\[5:0\] :/clear_flags ? head_data[5:0] \& 6'b111101 :/
nonfinite_kept_run     := drain_check
nonfinite_kept_message := after the clear: error flags 000010

.PHONY: pivot-bench pivot-bench-bad $(addprefix pivot-bad-,$(PIVOT_FAULTS))

$(PIVOT_DIR)/libraries.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(CELL_MODELS) > $@

pivot-bench: $(PIVOT_DIR)/libraries.f
	@printf '%s\n' $(SRAM_MODEL) $(PIVOT_RTL) $(PIVOT_BENCH) > $(PIVOT_DIR)/sources.f
	@failed=0; \
	for run in $(PIVOT_RUNS); do \
	    log=$(PIVOT_DIR)/$$run.log; \
	    if tools/sim_run.sh $(PIVOT_TOP) $(PIVOT_DIR)/sources.f $< $$log +test=$$run \
	       && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "PASS pivot bench $$run"; \
	    else \
	        grep 'BENCH FAIL' $$log | head -n 3; echo "FAIL pivot bench $$run, see $$log"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0

pivot-bench-bad: $(addprefix pivot-bad-,$(PIVOT_FAULTS))

$(addprefix pivot-bad-,$(PIVOT_FAULTS)): pivot-bad-%: $(PIVOT_DIR)/libraries.f
	@rm -rf $(PIVOT_DIR)/$* && mkdir -p $(PIVOT_DIR)/$*
	@cp -r rtl $(PIVOT_DIR)/$*/rtl
	@sed -e "$($*_edit)" $($*_file) > $(PIVOT_DIR)/$*/$($*_file)
	@! cmp -s $($*_file) $(PIVOT_DIR)/$*/$($*_file) || { echo "FAIL bad input $*: the edit changed nothing"; false; }
	@printf '%s\n' $(SRAM_MODEL) $(addprefix $(PIVOT_DIR)/$*/,$(PIVOT_RTL)) $(PIVOT_BENCH) > $(PIVOT_DIR)/$*/sources.f
	@log=$(PIVOT_DIR)/$*/run.log; \
	if tools/sim_run.sh $(PIVOT_TOP) $(PIVOT_DIR)/$*/sources.f $< $$log +test=$($*_run); then \
	    echo "FAIL bad input $*: run $($*_run) passed, see $$log"; false; \
	fi; \
	grep -F -- "$($*_message)" $$log | head -n 2; \
	grep -q -F -- "$($*_message)" $$log || { echo "FAIL bad input $*: no line with '$($*_message)', see $$log"; false; }; \
	echo "PASS bad input $* failed, as expected"

# ------------------------------------------------------------------------------
# Multiply-add benches
# ------------------------------------------------------------------------------
# fma-bench runs the FMA vector test and the lane testbench on rtl/, and make
# check runs it. fma-bench-bad runs both on a copy of rtl/ whose stage 4
# sticky bit leaves out c_lost, and each must fail with its message: the FMA
# vector test on an operation of its lost sticky group, the lane testbench on
# the first of its sticky jobs.

FMA_DIR      := build/checks/fma_bench
FMA_TOP      := kcp_fma_tb
FMA_BENCH    := tests/unit/kcp_fma_tb.sv
FMA_VECTORS  := tests/cases/fma/fma_vectors.hex
LANE_TOP     := kcp_lane_tb
LANE_BENCH   := tests/unit/kcp_power_checks.sv tests/unit/kcp_lane_tb.sv
LANE_VECTORS := tests/cases/lane/lane_vectors.hex
LANE_RTL     := $(call json,designs/kcp_lane.json,d["files"])

FMA_BAD_DIR      := $(FMA_DIR)/c_lost
FMA_BAD_EDIT     := s/ || stage3_c_lost;$$/;/
FMA_BAD_MESSAGE  := a c31996df b 39c00000 c 92be7c80: got bd66624e, expected bd66624f
LANE_BAD_MESSAGE := job 26 (record 35): column 0 element (0, 0) is bbfbc83c, expected bbfbc83d

.PHONY: fma-bench fma-bench-bad

# Source lists of both benches, on the RTL under a folder
# Usage: $(call fma_lists,RTL_FOLDER,LIST_FOLDER)
fma_lists = mkdir -p $(2); \
            printf '%s\n' $(1)/rtl/kcp_fma.sv $(FMA_BENCH) > $(2)/fma.f; \
            printf '%s\n' $(addprefix $(1)/,$(LANE_RTL)) $(LANE_BENCH) > $(2)/lane.f

$(FMA_DIR)/libraries.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(CELL_MODELS) > $@

fma-bench: $(FMA_DIR)/libraries.f
	@$(call fma_lists,.,$(FMA_DIR))
	@failed=0; \
	log=$(FMA_DIR)/fma.log; \
	if tools/sim_run.sh $(FMA_TOP) $(FMA_DIR)/fma.f $< $$log +vectors=$(FMA_VECTORS) \
	   && grep -Eq '^[0-9]+ passed, 0 failed$$' $$log; then \
	    grep -E 'vectors from|passed,' $$log; echo "PASS FMA vector test"; \
	else \
	    grep '^FAIL' $$log | head -n 3; echo "FAIL FMA vector test, see $$log"; failed=$$((failed + 1)); \
	fi; \
	log=$(FMA_DIR)/lane.log; \
	if tools/sim_run.sh $(LANE_TOP) $(FMA_DIR)/lane.f $< $$log +vectors=$(LANE_VECTORS) \
	   && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    grep 'passed,' $$log; echo "PASS lane testbench"; \
	else \
	    grep '^job\|^FAIL' $$log | head -n 3; echo "FAIL lane testbench, see $$log"; failed=$$((failed + 1)); \
	fi; \
	test $$failed -eq 0

fma-bench-bad: $(FMA_DIR)/libraries.f
	@rm -rf $(FMA_BAD_DIR) && mkdir -p $(FMA_BAD_DIR)
	@cp -r rtl $(FMA_BAD_DIR)/rtl
	@sed -e '$(FMA_BAD_EDIT)' rtl/kcp_fma.sv > $(FMA_BAD_DIR)/rtl/kcp_fma.sv
	@! cmp -s rtl/kcp_fma.sv $(FMA_BAD_DIR)/rtl/kcp_fma.sv || { echo "FAIL bad input c_lost: the edit changed nothing"; false; }
	@$(call fma_lists,$(FMA_BAD_DIR),$(FMA_BAD_DIR))
	@failed=0; \
	for bench in fma lane; do \
	    case $$bench in \
	        fma)  top=$(FMA_TOP);  vectors=$(FMA_VECTORS);  message='$(FMA_BAD_MESSAGE)';; \
	        lane) top=$(LANE_TOP); vectors=$(LANE_VECTORS); message='$(LANE_BAD_MESSAGE)';; \
	    esac; \
	    log=$(FMA_BAD_DIR)/$$bench.log; \
	    if tools/sim_run.sh $$top $(FMA_BAD_DIR)/$$bench.f $< $$log +vectors=$$vectors; then \
	        echo "FAIL bad input c_lost: $$top passed, see $$log"; failed=$$((failed + 1)); \
	    elif grep -q -F -- "$$message" $$log; then \
	        grep -F -- "$$message" $$log | head -n 1; grep 'passed,' $$log; \
	        echo "PASS bad input c_lost failed $$top, as expected"; \
	    else \
	        echo "FAIL bad input c_lost: no line with '$$message', see $$log"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Cholesky output queue check
# ------------------------------------------------------------------------------
# Both extra benches of the top bind kcp_cholesky_queue_check.sv into the
# Cholesky unit. It stops a run when the output queue would take a word with
# all its entries held and none leaving, which the Cholesky miter's proof of
# survivor 19 assumes never happens. queue-bench runs the power bench and both
# pivot bench runs on rtl/, and each must pass with the check bound.
# queue-bench-bad runs them on a copy of rtl/ whose arbiter never grants a
# Cholesky write, and each must stop on the check's message. make check runs
# both.

QUEUE_DIR     := build/checks/queue_bench
QUEUE_CHECK   := tests/unit/kcp_cholesky_queue_check.sv
QUEUE_RUNS    := power irq_offsets drain_check
QUEUE_BOUND   := queue check: bound to
QUEUE_MESSAGE := BENCH FAIL Cholesky output queue overflow

power_top         := kcp_top_power_tb
power_bench       := $(QUEUE_CHECK) tests/unit/kcp_power_checks.sv tests/unit/kcp_top_power_tb.sv
power_arg         := +case=tests/cases/top_power/top_power.hex
irq_offsets_top   := $(PIVOT_TOP)
irq_offsets_bench := $(PIVOT_BENCH)
irq_offsets_arg   := +test=irq_offsets
drain_check_top   := $(PIVOT_TOP)
drain_check_bench := $(PIVOT_BENCH)
drain_check_arg   := +test=drain_check

QUEUE_BAD_FILE    := rtl/kcp_bank_write.sv
QUEUE_BAD_EDIT    := s/assign chol_p0_grant = chol_p0_req \&\& !occupied\[chol_p0_bank\];/assign chol_p0_grant = chol_p0_req \&\& !occupied[chol_p0_bank] \&\& !chol_p0_we;/
QUEUE_BAD_DIR     := $(QUEUE_DIR)/no_write_grant

.PHONY: queue-bench queue-bench-bad

$(QUEUE_DIR)/libraries.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(CELL_MODELS) > $@

queue-bench: $(QUEUE_DIR)/libraries.f
	@$(foreach run,$(QUEUE_RUNS),printf '%s\n' $(SRAM_MODEL) $(PIVOT_RTL) $($(run)_bench) > $(QUEUE_DIR)/$(run).f &&) true
	@failed=0; \
	$(foreach run,$(QUEUE_RUNS),log=$(QUEUE_DIR)/$(run).log; \
	if tools/sim_run.sh $($(run)_top) $(QUEUE_DIR)/$(run).f $< $$log $($(run)_arg) \
	   && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log \
	   && test "$$(grep -c '^$(QUEUE_BOUND) ' $$log)" -eq 1; then \
	    echo "PASS queue check, $($(run)_top) $(run): at most $$(grep '^queue check: [0-9]' $$log | tail -n 1 | sed 's/^queue check: //')"; \
	else \
	    grep 'BENCH FAIL\|^queue check' $$log | head -n 3; echo "FAIL queue check, $($(run)_top) $(run), see $$log"; failed=$$((failed + 1)); \
	fi;) \
	test $$failed -eq 0

queue-bench-bad: $(QUEUE_DIR)/libraries.f
	@rm -rf $(QUEUE_BAD_DIR) && mkdir -p $(QUEUE_BAD_DIR)
	@cp -r rtl $(QUEUE_BAD_DIR)/rtl
	@sed -e '$(QUEUE_BAD_EDIT)' $(QUEUE_BAD_FILE) > $(QUEUE_BAD_DIR)/$(QUEUE_BAD_FILE)
	@! cmp -s $(QUEUE_BAD_FILE) $(QUEUE_BAD_DIR)/$(QUEUE_BAD_FILE) || { echo "FAIL bad input no_write_grant: the edit changed nothing"; false; }
	@$(foreach run,$(QUEUE_RUNS),printf '%s\n' $(SRAM_MODEL) $(addprefix $(QUEUE_BAD_DIR)/,$(PIVOT_RTL)) $($(run)_bench) > $(QUEUE_BAD_DIR)/$(run).f &&) true
	@failed=0; \
	$(foreach run,$(QUEUE_RUNS),log=$(QUEUE_BAD_DIR)/$(run).log; \
	if tools/sim_run.sh $($(run)_top) $(QUEUE_BAD_DIR)/$(run).f $< $$log $($(run)_arg); then \
	    echo "FAIL bad input no_write_grant: $($(run)_top) $(run) passed, see $$log"; failed=$$((failed + 1)); \
	elif grep -q -F -- '$(QUEUE_MESSAGE)' $$log && ! grep -q '^BENCH PASS$$' $$log; then \
	    grep -F -- '$(QUEUE_MESSAGE)' $$log | head -n 1; \
	    echo "PASS bad input no_write_grant stopped $($(run)_top) $(run), as expected"; \
	else \
	    echo "FAIL bad input no_write_grant: no line with '$(QUEUE_MESSAGE)' in $($(run)_top) $(run), see $$log"; failed=$$((failed + 1)); \
	fi;) \
	test $$failed -eq 0
