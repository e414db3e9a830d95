# ------------------------------------------------------------------------------
# unit.mk: pivot bench in the simulator, and its bad inputs
# ------------------------------------------------------------------------------
# pivot-bench runs both runs of the top's pivot bench on rtl/. Each bad input
# runs one of them on a copy of rtl/ with one planted fault, and must fail
# with its message: a sequencer that ends a step at once after a pivot error,
# and an ERROR register whose write no longer clears NONFINITE. Neither make
# check nor make signoff runs these, since the sign-off runs the bench itself.

PIVOT_DIR    := build/checks/pivot_bench
PIVOT_TOP    := kcp_top_pivot_tb
PIVOT_BENCH  := tests/unit/kcp_top_pivot_tb.sv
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
