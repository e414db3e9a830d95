# ------------------------------------------------------------------------------
# overrun.mk: OVERRUN bench of the top, RTL and netlists
# ------------------------------------------------------------------------------
# Needs the Makefile's json and FORCE, CELL_MODELS and SRAM_MODEL from
# checks/checks.mk, and eco-source and ECO_SOURCE from eco/eco.mk.

OVERRUN_DIR     := build/checks/overrun_bench
OVERRUN_TOP     := kcp_top_overrun_tb
OVERRUN_BENCH   := tests/unit/kcp_top_overrun_tb.sv
OVERRUN_RUNS    := wrap meetings
OVERRUN_RTL     := $(call json,designs/kcp_top.json,d["files"])
OVERRUN_MESSAGE := OVERRUN 0, expected 1

# Routed netlists. The ECO changes the top alone, so both tops take the
# signed-off lane.
OVERRUN_NETLIST      ?= build/kcp_top_eco/6_final.v
OVERRUN_BASE_NETLIST ?= build/kcp_top/6_final.v
OVERRUN_LANE_NETLIST ?= build/kcp_lane/6_final.v

.PHONY: overrun-bench overrun-bench-bad overrun-gates overrun-gates-bad overrun-bench-verilator

# Seconds since a start time taken with date +%s.%N
overrun_seconds = awk -v start=$(1) -v finish=$$(date +%s.%N) 'BEGIN { printf "%.1f", finish - start }'

# Each run of the bench on FOLDER/sources.f. With pass, every run must end
# with BENCH PASS; with fail, every run must fail and print the message.
# Usage: $(call overrun_runs,FOLDER,pass|fail,WHAT)
define overrun_runs
failed=0; \
for run in $(OVERRUN_RUNS); do \
    log=$(1)/$$run.log; \
    start=$$(date +%s.%N); \
    if tools/sim_run.sh $(OVERRUN_TOP) $(1)/sources.f $(OVERRUN_DIR)/libraries.f $$log +test=$$run \
       && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; else verdict=fail; fi; \
    seconds=$$($(call overrun_seconds,$$start)); \
    grep -E "^(step|two events|IRQ_CLEAR|ERROR payload|ERROR write|STATUS|READBACK|reserved|reset|$$run:)" $$log || true; \
    if [ $(2) = pass ] && [ $$verdict = pass ]; then \
        echo "PASS overrun bench $$run on $(3), $$seconds s"; \
    elif [ $(2) = pass ]; then \
        grep 'BENCH FAIL' $$log | head -n 4; \
        echo "FAIL overrun bench $$run on $(3), $$seconds s, see $$log"; failed=$$((failed + 1)); \
    elif [ $$verdict = pass ]; then \
        echo "FAIL overrun bench $$run passed on $(3), $$seconds s, see $$log"; failed=$$((failed + 1)); \
    elif grep -q -F -- '$(OVERRUN_MESSAGE)' $$log; then \
        grep -F -- '$(OVERRUN_MESSAGE)' $$log | head -n 2; \
        echo "overrun bench $$run failed on $(3) as expected, $$seconds s"; \
    else \
        grep 'BENCH FAIL' $$log | head -n 4; \
        echo "FAIL overrun bench $$run failed on $(3) without '$(OVERRUN_MESSAGE)', see $$log"; failed=$$((failed + 1)); \
    fi; \
done
endef

# Fails unless every netlist named exists
# Usage: $(call overrun_netlists,TARGET,NETLIST ...)
overrun_netlists = for netlist in $(2); do \
    test -f $$netlist || { echo "FAIL $(1): no netlist $$netlist"; exit 1; }; \
done

$(OVERRUN_DIR)/libraries.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(CELL_MODELS) > $@

# ------------------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------------------
# overrun-bench runs the bench on the patched copy of the sources, and
# overrun-bench-bad on rtl/, which lacks the flag.

overrun-bench: eco-source $(OVERRUN_DIR)/libraries.f
	@$(if $(ECO_PATCHES),,echo "NOTE no patch in eco/, so $(ECO_SOURCE)/rtl is the base RTL")
	@mkdir -p $(OVERRUN_DIR)/eco_rtl
	@printf '%s\n' $(SRAM_MODEL) $(addprefix $(ECO_SOURCE)/,$(OVERRUN_RTL)) $(OVERRUN_BENCH) > $(OVERRUN_DIR)/eco_rtl/sources.f
	@$(call overrun_runs,$(OVERRUN_DIR)/eco_rtl,pass,$(ECO_SOURCE)/rtl); \
	if [ $$failed -eq 0 ]; then echo "PASS overrun-bench"; else echo "FAIL overrun-bench: $$failed runs failed"; exit 1; fi

overrun-bench-bad: $(OVERRUN_DIR)/libraries.f
	@mkdir -p $(OVERRUN_DIR)/base_rtl
	@printf '%s\n' $(SRAM_MODEL) $(OVERRUN_RTL) $(OVERRUN_BENCH) > $(OVERRUN_DIR)/base_rtl/sources.f
	@$(call overrun_runs,$(OVERRUN_DIR)/base_rtl,fail,rtl); \
	if [ $$failed -eq 0 ]; then echo "PASS overrun-bench-bad: rtl/ failed every run on the missing flag"; \
	else echo "FAIL overrun-bench-bad: $$failed runs did not fail as expected"; exit 1; fi

# ------------------------------------------------------------------------------
# Routed netlists
# ------------------------------------------------------------------------------
# The cell models run without timing, as in the other netlist simulations.
# overrun-gates runs the ECO top and overrun-gates-bad the frozen one.

overrun-gates: $(OVERRUN_DIR)/libraries.f
	@$(call overrun_netlists,overrun-gates,$(OVERRUN_NETLIST) $(OVERRUN_LANE_NETLIST))
	@mkdir -p $(OVERRUN_DIR)/eco_gates
	@printf '%s\n' $(OVERRUN_NETLIST) $(OVERRUN_LANE_NETLIST) $(SRAM_MODEL) $(OVERRUN_BENCH) > $(OVERRUN_DIR)/eco_gates/sources.f
	@$(call overrun_runs,$(OVERRUN_DIR)/eco_gates,pass,$(OVERRUN_NETLIST)); \
	if [ $$failed -eq 0 ]; then echo "PASS overrun-gates"; else echo "FAIL overrun-gates: $$failed runs failed"; exit 1; fi

overrun-gates-bad: $(OVERRUN_DIR)/libraries.f
	@$(call overrun_netlists,overrun-gates-bad,$(OVERRUN_BASE_NETLIST) $(OVERRUN_LANE_NETLIST))
	@mkdir -p $(OVERRUN_DIR)/base_gates
	@printf '%s\n' $(OVERRUN_BASE_NETLIST) $(OVERRUN_LANE_NETLIST) $(SRAM_MODEL) $(OVERRUN_BENCH) > $(OVERRUN_DIR)/base_gates/sources.f
	@$(call overrun_runs,$(OVERRUN_DIR)/base_gates,fail,$(OVERRUN_BASE_NETLIST)); \
	if [ $$failed -eq 0 ]; then echo "PASS overrun-gates-bad: $(OVERRUN_BASE_NETLIST) failed every run on the missing flag"; \
	else echo "FAIL overrun-gates-bad: $$failed runs did not fail as expected"; exit 1; fi

# ------------------------------------------------------------------------------
# Verilator build
# ------------------------------------------------------------------------------
# The sign-off command builds extra benches in Verilator, so the bench is
# built there too, with the clock gate cell taken from the kit's models, and
# both runs must pass on the patched RTL.

OVERRUN_VERILATOR := $(OVERRUN_DIR)/verilator

overrun-bench-verilator: eco-source
	@rm -rf $(OVERRUN_VERILATOR) && mkdir -p $(OVERRUN_VERILATOR)
	@start=$$(date +%s.%N); \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= \
	    --top-module $(OVERRUN_TOP) --Mdir $(OVERRUN_VERILATOR)/obj -o bench -j $(THREADS) \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(foreach model,$(CELL_MODELS),-v $(model)) \
	    $(SRAM_MODEL) $(addprefix $(ECO_SOURCE)/,$(OVERRUN_RTL)) $(OVERRUN_BENCH) > $(OVERRUN_VERILATOR)/build.log 2>&1 \
	    || { tail -n 15 $(OVERRUN_VERILATOR)/build.log; echo "FAIL overrun-bench-verilator: the build failed"; exit 1; }; \
	echo "overrun bench built in Verilator, $$($(call overrun_seconds,$$start)) s"
	@failed=0; \
	for run in $(OVERRUN_RUNS); do \
	    log=$(OVERRUN_VERILATOR)/$$run.log; \
	    start=$$(date +%s.%N); \
	    if $(OVERRUN_VERILATOR)/obj/bench +verilator+seed+1 +test=$$run +period_ns=10 > $$log 2>&1 \
	       && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "PASS overrun bench $$run in Verilator, $$($(call overrun_seconds,$$start)) s"; \
	    else \
	        grep 'BENCH FAIL' $$log | head -n 4; echo "FAIL overrun bench $$run in Verilator, see $$log"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS overrun-bench-verilator"; else echo "FAIL overrun-bench-verilator: $$failed runs failed"; exit 1; fi
