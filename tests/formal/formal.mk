# ------------------------------------------------------------------------------
# formal.mk: equivalence proofs of surviving mutants
# ------------------------------------------------------------------------------
# Each proof must end in a k-induction proof, and each bad input, the same
# miter against a mutant that changes an output, in a failed assertion. An
# undecided run fails. Neither make check nor make signoff runs these; make
# check runs the proof of the multiply-add and the elaboration of every miter
# below.

FORMAL_DIR    := build/formal
FORMAL_PROVED := lane_miter:lane_job_end:job_end lane_miter:lane_start_ready:start_ready \
                 chol_miter:chol_forward_c:forward_c chol_miter:chol_last_452:last_452
FORMAL_BAD    := lane_miter:lane_reset_hold:reset_hold lane_miter:lane_kstep_set:kstep_set \
                 chol_miter:chol_forward_a:forward_a chol_miter:chol_last_8:last_8

.PHONY: mutant-proofs

mutant-proofs:
	@mkdir -p $(FORMAL_DIR)
	@failed=0; \
	for run in $(FORMAL_PROVED); do \
	    set -- $$(echo $$run | tr : ' '); \
	    tests/formal/run_proof.sh $$1 $$2 $$3 > /dev/null 2>&1 || true; \
	    log=$(FORMAL_DIR)/$${1}_$$3.log; \
	    if grep -q 'successful proof by k-induction' $$log && grep -q 'DONE (PASS' $$log; then \
	        echo "PASS proof $$3 ($$2)"; \
	    else \
	        echo "FAIL proof $$3 ($$2): no k-induction proof, see $$log"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	for run in $(FORMAL_BAD); do \
	    set -- $$(echo $$run | tr : ' '); \
	    tests/formal/run_proof.sh $$1 $$2 $$3 > /dev/null 2>&1 || true; \
	    log=$(FORMAL_DIR)/$${1}_$$3.log; \
	    if grep -q 'failed assertion' $$log && grep -q 'DONE (FAIL' $$log; then \
	        echo "PASS bad input $$3 ($$2) failed, as expected"; \
	    else \
	        echo "FAIL bad input $$3 ($$2) gave no counterexample, see $$log"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "mutant proofs: $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Multiply-add against release 1.2's
# ------------------------------------------------------------------------------
# The multiply-add keeps only 32 bits and a sticky bit of stage 4, and release
# 1.2's kept all 74 (tests/formal/fma_reference.sv). The miter must end in a k-induction
# proof, and the bad input, whose sticky bit leaves out bit 41, in a failed
# assertion. make check runs it.

FMA_BAD := $(FORMAL_DIR)/fma_bad/kcp_fma.sv

.PHONY: fma-proof

$(FMA_BAD): rtl/kcp_fma.sv
	@mkdir -p $(@D)
	sed "s/coarse\[WINDOW-33:0\] != '0/coarse[WINDOW-34:0] != '0/" $< > $@
	@! cmp -s $< $@ || { echo "fma-proof: the bad input equals the RTL"; false; }

fma-proof: $(FMA_BAD)
	@mkdir -p $(FORMAL_DIR)
	@failed=0; \
	(cd tests/formal && timeout 1000 sby -f -d ../../$(FORMAL_DIR)/fma_miter_current fma_miter.sby current) \
	    > $(FORMAL_DIR)/fma_miter_current.log 2>&1 || true; \
	if grep -q 'successful proof by k-induction' $(FORMAL_DIR)/fma_miter_current.log && \
	   grep -q 'DONE (PASS' $(FORMAL_DIR)/fma_miter_current.log; then \
	    echo "PASS proof of the multiply-add against release 1.2"; \
	else \
	    echo "FAIL proof of the multiply-add: no k-induction proof, see $(FORMAL_DIR)/fma_miter_current.log"; failed=1; \
	fi; \
	(cd tests/formal && timeout 1000 sby -f -d ../../$(FORMAL_DIR)/fma_miter_bad fma_miter.sby bad) \
	    > $(FORMAL_DIR)/fma_miter_bad.log 2>&1 || true; \
	if grep -q 'failed assertion' $(FORMAL_DIR)/fma_miter_bad.log && \
	   grep -q 'DONE (FAIL' $(FORMAL_DIR)/fma_miter_bad.log; then \
	    echo "PASS bad input of the multiply-add proof failed, as expected"; \
	else \
	    echo "FAIL bad input of the multiply-add proof gave no counterexample"; failed=1; \
	fi; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Elaboration of every miter
# ------------------------------------------------------------------------------
# formal-elaborate sets up each task of each .sby file in tests/formal as the
# prover would and runs the task's script up to the model, with no proof. A
# task that is not set up, not elaborated or not found in its file fails.
# The bad input runs the same check on a copy of tests/formal whose Cholesky
# multiply-add model is empty, and must fail exactly the tasks of the files
# that list that model, each on the missing kcp_fma. make check runs both.

ELABORATE_DIR       := build/formal_elaborate
ELABORATE_BAD_DIR   := build/formal_elaborate_bad
ELABORATE_BAD_ROOT  := $(ELABORATE_BAD_DIR)/root
ELABORATE_BAD_MODEL := chol_fma_model.sv
ELABORATE_BAD_ERROR := unknown module 'kcp_fma'

.PHONY: formal-elaborate formal-elaborate-bad

formal-elaborate: $(FMA_BAD)
	@python3 tests/formal/elaborate.py --formal tests/formal --work $(ELABORATE_DIR) --jobs $(THREADS)

formal-elaborate-bad: $(FMA_BAD)
	@rm -rf $(ELABORATE_BAD_DIR)
	@mkdir -p $(ELABORATE_BAD_ROOT)/tests $(dir $(ELABORATE_BAD_ROOT)/$(FMA_BAD))
	@cp -r tests/formal $(ELABORATE_BAD_ROOT)/tests/formal
	@ln -s $(abspath rtl) $(ELABORATE_BAD_ROOT)/rtl
	@cp $(FMA_BAD) $(ELABORATE_BAD_ROOT)/$(FMA_BAD)
	@: > $(ELABORATE_BAD_ROOT)/tests/formal/$(ELABORATE_BAD_MODEL)
	@log=$(ELABORATE_BAD_DIR)/elaborate.log; \
	if python3 tests/formal/elaborate.py --formal $(ELABORATE_BAD_ROOT)/tests/formal \
	       --work $(ELABORATE_BAD_DIR)/work --jobs $(THREADS) > $$log 2>&1; then \
	    echo "FAIL bad input $(ELABORATE_BAD_MODEL): every miter elaborated, see $$log"; false; \
	fi; \
	expected=0; failed=0; \
	for sby in tests/formal/*.sby; do \
	    miter=$$(basename $$sby .sby); \
	    tasks=$$(cd tests/formal && sby --dumptasks $$miter.sby); \
	    test -n "$$tasks" || { echo "FAIL bad input $(ELABORATE_BAD_MODEL): no tasks in $$sby"; failed=1; }; \
	    for task in $$tasks; do \
	        if grep -q "^$(ELABORATE_BAD_MODEL)\b" $$sby; then \
	            expected=$$((expected + 1)); \
	            grep -q -F "FAIL elaboration of $$miter task $$task: " $$log && \
	            grep -F "FAIL elaboration of $$miter task $$task: " $$log | grep -q -F "$(ELABORATE_BAD_ERROR)" || \
	                { echo "FAIL bad input $(ELABORATE_BAD_MODEL): no failure of $$miter task $$task on $(ELABORATE_BAD_ERROR)"; failed=1; }; \
	        else \
	            grep -q -F "PASS elaboration of $$miter task $$task " $$log || \
	                { echo "FAIL bad input $(ELABORATE_BAD_MODEL): $$miter task $$task did not pass"; failed=1; }; \
	        fi; \
	    done; \
	done; \
	grep '^FAIL' $$log | head -n 2; \
	tail -n 1 $$log; \
	test $$expected -gt 0 || { echo "FAIL bad input $(ELABORATE_BAD_MODEL): no .sby file lists it"; failed=1; }; \
	test $$failed -eq 0 || { echo "see $$log"; false; }; \
	echo "PASS bad input $(ELABORATE_BAD_MODEL) failed the $$expected tasks that read it, as expected"

# ------------------------------------------------------------------------------
# Bank write against release 1.3's
# ------------------------------------------------------------------------------
# Each north bank keeps its owner lane in a register of its own, where release
# 1.3 decoded it from one rotation counter. The induction must prove every
# matched register and wire, and the bad input, whose owner registers reset
# one lane late, must leave some unproven. make check runs it.

BANK_WRITE_DIR   := $(FORMAL_DIR)/bank_write
BANK_WRITE_FILES := tests/formal/bank_write_equiv.ys tests/formal/bank_write_reference.sv \
                    tests/formal/kcp_clock_gate_model.sv
BANK_WRITE_BAD   := s/north_write_owner\[c\] <= 2'(c) - 2'd1;/north_write_owner[c] <= 2'(c);/

.PHONY: bank-write-equiv

bank-write-equiv: rtl/kcp_bank_write.sv $(BANK_WRITE_FILES)
	@rm -rf $(BANK_WRITE_DIR) && mkdir -p $(BANK_WRITE_DIR)/current $(BANK_WRITE_DIR)/bad
	@cp $(BANK_WRITE_FILES) rtl/kcp_bank_write.sv $(BANK_WRITE_DIR)/current/
	@cp $(BANK_WRITE_FILES) $(BANK_WRITE_DIR)/bad/
	@sed "$(BANK_WRITE_BAD)" rtl/kcp_bank_write.sv > $(BANK_WRITE_DIR)/bad/kcp_bank_write.sv
	@! cmp -s rtl/kcp_bank_write.sv $(BANK_WRITE_DIR)/bad/kcp_bank_write.sv || \
	    { echo "FAIL bank-write-equiv: the bad input equals the RTL"; false; }
	@failed=0; \
	(cd $(BANK_WRITE_DIR)/current && timeout 600 yosys -q -l equiv.log bank_write_equiv.ys) > /dev/null 2>&1 || true; \
	if grep -q 'Equivalence successfully proven' $(BANK_WRITE_DIR)/current/equiv.log && \
	   grep -q 'north_write_owner_gold' $(BANK_WRITE_DIR)/current/equiv.log; then \
	    echo "PASS proof of the bank write against release 1.3, north_write_owner matched"; \
	else \
	    echo "FAIL proof of the bank write: not proven, see $(BANK_WRITE_DIR)/current/equiv.log"; failed=1; \
	fi; \
	(cd $(BANK_WRITE_DIR)/bad && timeout 600 yosys -q -l equiv.log bank_write_equiv.ys) > /dev/null 2>&1 || true; \
	if grep -q 'Unproven .*north_write_owner_gold' $(BANK_WRITE_DIR)/bad/equiv.log; then \
	    echo "PASS bad input of the bank write proof left north_write_owner unproven, as expected"; \
	else \
	    echo "FAIL bad input of the bank write proof: north_write_owner not left unproven"; failed=1; \
	fi; \
	test $$failed -eq 0
