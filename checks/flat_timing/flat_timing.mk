# ------------------------------------------------------------------------------
# flat_timing.mk: flat timing and clock over both levels
# ------------------------------------------------------------------------------

FLAT_DIR   := build/checks/flat_timing
CHECK_FLOW ?= 1

# Routed levels as read. A copy of either can stand in by FLAT_LANE or FLAT_TOP,
# with CHECK_FLOW=0.
FLAT_LANE    ?= build/kcp_lane
FLAT_TOP     ?= build/kcp_top
FLAT_PENDING ?= signoff/pending

# Clock tree limits of the specification (ns)
FLAT_INSERTION := 6.8
FLAT_SKEW      := 0.8

# Sessions as mode:corner, one corner a session. ss is the setup corner and ff
# the hold corner, and both checks are reported at each.
FLAT_SESSIONS ?= func:ss shift:ss func:ff shift:ff

FLAT_BAD_TARGETS := flat-bad-lane-spef flat-bad-missing flat-bad-unconstrained flat-bad-reset \
                    flat-bad-period flat-bad-insertion flat-bad-skew flat-bad-slew

.PHONY: flat-timing flat-timing-bad flat-inputs $(FLAT_BAD_TARGETS)

# The bank's run-time Liberty and the mode constraints are the top's, so every
# target runs with LEVEL=kcp_top.
ifneq ($(LEVEL),kcp_top)

flat-timing flat-timing-bad flat-inputs $(FLAT_BAD_TARGETS):
	@$(MAKE) --no-print-directory LEVEL=kcp_top $@

else

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------
# A bad-input target replaces the mode constraints (FLAT_SDC), adds a file to
# them (FLAT_EXTRA_SDC), names another top SPEF (FLAT_TOP_SPEF) or sets FAULT.

FLAT_SDC       :=
FLAT_EXTRA_SDC :=
FLAT_TOP_SPEF  :=
FLAT_FAULT     :=

flat_lib = $(or $(if $(filter ss,$(1)),$(SLOW_LIB)),$(if $(filter ff,$(1)),$(FAST_LIB)), \
    $(error flat timing has no cell library for corner $(1)))

# Usage: $(call flat_session,MODE,CORNER,OUT)
flat_session = mkdir -p $(3) && rm -f $(3)/summary.rpt && \
    CORNER=$(2) MODE=$(1) CELL_LIB=$(call flat_lib,$(2)) MACRO_LIBS="$(SRAM_LIB)" \
    LANE_NETLIST=$(FLAT_LANE)/6_final.v TOP_NETLIST=$(FLAT_TOP)/6_final.v \
    LANE_SPEF=$(FLAT_LANE)/6_final_$(2).spef TOP_SPEF=$(or $(FLAT_TOP_SPEF),$(FLAT_TOP)/6_final_$(2).spef) \
    SDC_FILES="$(or $(FLAT_SDC),$(call mode_sdc,$(1))) $(FLAT_EXTRA_SDC)" PENDING=$(FLAT_PENDING) \
    FAULT=$(FLAT_FAULT) INSERTION_LIMIT=$(FLAT_INSERTION) SKEW_LIMIT=$(FLAT_SKEW) \
    $(call run_pnr,checks/flat_timing/flat_timing.tcl,$(FLAT_TOP)/6_final.v,$(3),$(3)/session.log)

# A session that ends without its result line shows the end of its log.
# Usage: $(call flat_check,MODE,CORNER,OUT)
flat_check = ( $(call flat_session,$(1),$(2),$(3)); status=$$?; \
    if [ -f $(3)/summary.rpt ]; then cat $(3)/summary.rpt; fi; \
    grep -q '^RESULT' $(3)/summary.rpt 2> /dev/null || tail -n 20 $(3)/session.log; exit $$status )

flat_out = $(FLAT_DIR)/$(subst :,_,$(1))

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# The top's flow reads the lane's views, so the lane is made first.

flat-inputs:
ifeq ($(CHECK_FLOW),1)
	$(MAKE) --no-print-directory LEVEL=kcp_lane views build/kcp_lane/6_final_ss.spef build/kcp_lane/6_final_ff.spef
	$(MAKE) --no-print-directory LEVEL=kcp_top build/kcp_top/6_final_ss.spef build/kcp_top/6_final_ff.spef
else
	@echo "NOTE routed netlists and parasitics taken as they stand: $(FLAT_LANE) $(FLAT_TOP)"
endif

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
# Every session runs, and the target fails if any of them failed.

flat-timing: flat-inputs $(SRAM_LIB)
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	$(foreach session,$(FLAT_SESSIONS), \
	    echo "flat timing $(session)"; \
	    if $(call flat_check,$(word 1,$(subst :, ,$(session))),$(word 2,$(subst :, ,$(session))),$(call flat_out,$(session))); \
	    then :; else failed=1; fi; echo;) \
	cat $(foreach session,$(FLAT_SESSIONS),$(call flat_out,$(session))/summary.rpt) > $(FLAT_DIR)/summary.rpt; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# No entry of signoff/pending applies to a bad input. The clock faults run at
# ff, where the routed top meets both clock limits, and the period fault runs
# in shift mode, where it meets setup.

FLAT_BAD := $(FLAT_DIR)/bad

$(FLAT_BAD_TARGETS): FLAT_PENDING := /dev/null

# One lane instance's SPEF is not read, so its nets have no parasitics.
flat-bad-lane-spef: FLAT_FAULT := lane_spef
flat-bad-lane-spef: $(SRAM_LIB)
	@$(call expect_failure,$(call flat_check,func,ff,$(FLAT_BAD)/lane_spef),$(FLAT_BAD)/lane_spef.log,FAIL unannotated nets)

# The top's SPEF is named but absent.
flat-bad-missing: FLAT_TOP_SPEF := $(FLAT_BAD)/absent.spef
flat-bad-missing: $(SRAM_LIB)
	@rm -f $(FLAT_BAD)/absent.spef
	@$(call expect_failure,$(call flat_check,func,ff,$(FLAT_BAD)/missing),$(FLAT_BAD)/missing.log,FAIL missing input)

# The port constraints are left out, so the outputs have no output delay.
flat-bad-unconstrained: FLAT_SDC := constraints/kcp_top_func.sdc
flat-bad-unconstrained: $(SRAM_LIB)
	@$(call expect_failure,$(call flat_check,func,ff,$(FLAT_BAD)/unconstrained),$(FLAT_BAD)/unconstrained.log,unconstrained endpoints)

# The reset's path bound is left out, so rst_n is timed by nothing.
flat-bad-reset: FLAT_SDC := constraints/kcp_top_func.sdc $(FLAT_BAD)/kcp_top_ports_unbound.sdc
flat-bad-reset: $(SRAM_LIB)
	@mkdir -p $(FLAT_BAD)
	@grep -v '^set_max_delay .* -from $$reset_port' constraints/kcp_top_ports.sdc > $(FLAT_BAD)/kcp_top_ports_unbound.sdc
	@! grep -q '^set_max_delay' $(FLAT_BAD)/kcp_top_ports_unbound.sdc
	@$(call expect_failure,$(call flat_check,func,ff,$(FLAT_BAD)/reset),$(FLAT_BAD)/reset.log,no input delay and no timed path)

# The shift clock at 8 ns in place of 40 ns
flat-bad-period: FLAT_SDC := $(FLAT_BAD)/kcp_top_shift_8ns.sdc $(filter-out %_flow.sdc,$(SDC_FILES))
flat-bad-period: $(SRAM_LIB)
	@mkdir -p $(FLAT_BAD)
	@sed 's/-period 40\.0 /-period 8.0 /' constraints/kcp_top_shift.sdc > $(FLAT_BAD)/kcp_top_shift_8ns.sdc
	@grep -q -- '-period 8.0 ' $(FLAT_BAD)/kcp_top_shift_8ns.sdc
	@$(call expect_failure,$(call flat_check,shift,ss,$(FLAT_BAD)/period),$(FLAT_BAD)/period.log,FAIL negative setup slack)

# The far lane's clock pin held at 9 ns, past the insertion limit
flat-bad-insertion: FLAT_EXTRA_SDC := $(FLAT_BAD)/lane_clock_9ns.sdc
flat-bad-insertion: $(SRAM_LIB)
	@mkdir -p $(FLAT_BAD)
	@echo 'set_clock_latency 9.0 [get_pins u_lane3/clk]' > $(FLAT_BAD)/lane_clock_9ns.sdc
	@$(call expect_failure,$(call flat_check,func,ff,$(FLAT_BAD)/insertion),$(FLAT_BAD)/insertion.log,FAIL clock insertion)

# The far lane's clock pin held at 3.5 ns, within the insertion limit but
# over a nanosecond after the other sinks at ff
flat-bad-skew: FLAT_EXTRA_SDC := $(FLAT_BAD)/lane_clock_3ns5.sdc
flat-bad-skew: $(SRAM_LIB)
	@mkdir -p $(FLAT_BAD)
	@echo 'set_clock_latency 3.5 [get_pins u_lane3/clk]' > $(FLAT_BAD)/lane_clock_3ns5.sdc
	@$(call expect_failure,$(call flat_check,func,ff,$(FLAT_BAD)/skew),$(FLAT_BAD)/skew.log,FAIL clock skew)

# A clock-path slew limit, which the check does not measure
flat-bad-slew: FLAT_EXTRA_SDC := $(FLAT_BAD)/clock_slew.sdc
flat-bad-slew: $(SRAM_LIB)
	@mkdir -p $(FLAT_BAD)
	@echo 'set_max_transition 0.5 -clock_path [get_clocks clk]' > $(FLAT_BAD)/clock_slew.sdc
	@$(call expect_failure,$(call flat_check,func,ff,$(FLAT_BAD)/slew),$(FLAT_BAD)/slew.log,FAIL clock-path slew limit)

flat-timing-bad: flat-inputs
	@$(MAKE) --no-print-directory -k $(FLAT_BAD_TARGETS)

endif
