# ------------------------------------------------------------------------------
# formal.mk: equivalence proofs of surviving mutants
# ------------------------------------------------------------------------------
# Each proof must end in a k-induction proof, and each bad input, the same
# miter against a mutant that changes an output, in a failed assertion. An
# undecided run fails. Neither make check nor make signoff runs these; make
# check runs the proof of the multiply-add below.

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
