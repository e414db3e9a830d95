# ------------------------------------------------------------------------------
# formal.mk: equivalence proofs of surviving mutants
# ------------------------------------------------------------------------------
# Each proof must end in a k-induction proof, and each bad input, the same
# miter against a mutant that changes an output, in a failed assertion. An
# undecided run fails. Neither make check nor make signoff runs these.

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
