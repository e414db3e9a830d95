# ------------------------------------------------------------------------------
# toggle.mk: toggle coverage of the RTL over the bench runs
# ------------------------------------------------------------------------------
# The build and the runs are read from the design files at run time, so a new
# bench run is counted without a change here.

TOGGLE_DIR     := build/checks/toggle
TOGGLE_DESIGNS := designs/kcp_top.json designs/kcp_lane.json

# At most four threads, for the build and for runs side by side
TOGGLE_THREADS := $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)

# The bank model is read as a source. The kit's cell models are read as
# libraries, from which only the clock gate cell is taken.
TOGGLE_MODELS    := tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
TOGGLE_LIBRARIES := $(KIT_DIR)/verilog/primitives.v $(KIT_DIR)/verilog/sky130_fd_sc_hd.v

toggle_check = python3 checks/toggle/toggle.py --design $(TOGGLE_DESIGNS) --models $(TOGGLE_MODELS) \
    --libraries $(TOGGLE_LIBRARIES) --exclusions checks/toggle/exclusions.txt --work $(1) --threads $(TOGGLE_THREADS)

.PHONY: toggle-coverage toggle-coverage-bad

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

toggle-coverage:
	$(call toggle_check,$(TOGGLE_DIR))

# ------------------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------------------
# The first run alone, stopped by the testbench's watchdog soon after reset,
# must take the total under the limit.

toggle-coverage-bad:
	@$(if $(value expect_failure),,$(error expect_failure is not defined and checks/checks.mk must be included))
	@$(call expect_failure,$(call toggle_check,$(TOGGLE_DIR)/bad) --fault,$(TOGGLE_DIR)/bad.log,under the 85% limit)
