# ------------------------------------------------------------------------------
# outline.mk: outline and summed static drop of the routed levels
# ------------------------------------------------------------------------------
# Both checks read the routed layouts and sign-off runs as they stand and never
# ask the flow to rebuild them, so a missing or stale input fails. The floorplan
# check holds the placed layout to the same outline targets in CI.

OUTLINE_DIR := build/checks/outline
IR_DIR      := build/checks/ir_drop

OUTLINE_LANE_DEF ?= build/kcp_lane/6_final.def
OUTLINE_SWAP_DEF ?= build/kcp_lane/2_2_scan_swap.def
OUTLINE_TOP_DEF  ?= build/kcp_top/6_final.def
OUTLINE_LEFS     := $(TECH_LEF) $(CELL_LEF) build/kcp_top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                    build/kcp_lane/views/kcp_lane.lef

IR_LANE_RUN ?= build/signoff/kcp_lane
IR_TOP_RUN  ?= build/signoff/kcp_top
IR_LANE_DEF ?= $(OUTLINE_LANE_DEF)
IR_TOP_DEF  ?= $(OUTLINE_TOP_DEF)

OUTLINE_PENDING ?= signoff/pending

outline_check = python3 checks/outline/outline_check.py --lane-def $(1) --lane-swap-def $(OUTLINE_SWAP_DEF) \
    --top-def $(2) $(foreach lef,$(OUTLINE_LEFS),--lef $(lef)) --report $(3) --pending $(OUTLINE_PENDING)
IR_VARIANT      ?=
IR_LANE_VARIANT ?= $(IR_VARIANT)
IR_TOP_VARIANT  ?= $(IR_VARIANT)
ir_drop = python3 checks/ir_drop/ir_drop.py --lane-run $(1) --top-run $(IR_TOP_RUN) \
    --lane-def $(IR_LANE_DEF) --top-def $(IR_TOP_DEF) --report $(2) \
    --lane-variant "$(IR_LANE_VARIANT)" --top-variant "$(IR_TOP_VARIANT)"

.PHONY: outline-check outline-check-bad ir-drop ir-drop-bad

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

outline-check: $(CELL_LEF)
	@mkdir -p $(OUTLINE_DIR)
	$(call outline_check,$(OUTLINE_LANE_DEF),$(OUTLINE_TOP_DEF),$(OUTLINE_DIR)/outline.rpt)

ir-drop:
	@mkdir -p $(IR_DIR)
	$(call ir_drop,$(IR_LANE_RUN),$(IR_DIR)/ir_drop.rpt)

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# Each fault is made in a copy of the real input, which is removed after its run.

# Faults of the outline check:
#   moved       third lane 10 um east, which widens the channel to its west
#   grown       die 5% larger each way, 7.6 mm2 at the same aspect
#   narrowed    die at 85% of its width, under 7 mm2 but near 1.23:1
#   short_lane  lane core cut to 275 of its rows, so the same cells fill more of it

OUTLINE_BAD := $(OUTLINE_DIR)/bad

# No row of signoff/pending applies to a bad input.
outline-check-bad: OUTLINE_PENDING := /dev/null
outline-check-bad: $(CELL_LEF)
	@mkdir -p $(OUTLINE_BAD)
	awk '$$1 == "-" && $$2 == "u_lane2" && $$3 == "kcp_lane" { $$7 += 10000 } { print }' \
	    $(OUTLINE_TOP_DEF) > $(OUTLINE_BAD)/moved.def
	@$(call expect_failure,$(call outline_check,$(OUTLINE_LANE_DEF),$(OUTLINE_BAD)/moved.def,$(OUTLINE_BAD)/moved.rpt),$(OUTLINE_BAD)/moved.log,channel 2 between u_lane1 and u_lane2 is)
	@rm -f $(OUTLINE_BAD)/moved.def

	awk '$$1 == "DIEAREA" { for (i = 2; i <= NF; i++) if ($$i ~ /^[0-9]+$$/) $$i = int($$i * 1.05) } { print }' \
	    $(OUTLINE_TOP_DEF) > $(OUTLINE_BAD)/grown.def
	@$(call expect_failure,$(call outline_check,$(OUTLINE_LANE_DEF),$(OUTLINE_BAD)/grown.def,$(OUTLINE_BAD)/grown.rpt),$(OUTLINE_BAD)/grown.log,mm2 is not under)
	@rm -f $(OUTLINE_BAD)/grown.def

	awk '$$1 == "DIEAREA" { n = 0; for (i = 2; i <= NF; i++) if ($$i ~ /^[0-9]+$$/ && n++ % 2 == 0) $$i = int($$i * 0.85) } { print }' \
	    $(OUTLINE_TOP_DEF) > $(OUTLINE_BAD)/narrowed.def
	@$(call expect_failure,$(call outline_check,$(OUTLINE_LANE_DEF),$(OUTLINE_BAD)/narrowed.def,$(OUTLINE_BAD)/narrowed.rpt),$(OUTLINE_BAD)/narrowed.log,is outside 1.4 to 1.6)
	@rm -f $(OUTLINE_BAD)/narrowed.def

	awk '$$1 == "ROW" && ++rows > 275 { next } { print }' $(OUTLINE_LANE_DEF) > $(OUTLINE_BAD)/short_lane.def
	@$(call expect_failure,$(call outline_check,$(OUTLINE_BAD)/short_lane.def,$(OUTLINE_TOP_DEF),$(OUTLINE_BAD)/short_lane.rpt),$(OUTLINE_BAD)/short_lane.log,cells at the scan swap fill)
	@rm -f $(OUTLINE_BAD)/short_lane.def

# Faults of the static drop check:
#   missing  the lane's ground item taken out of a copy of its report
#   raised   the lane's power rail drop raised to 3.2%, over the whole limit by itself

IR_BAD := $(IR_DIR)/bad

ir-drop-bad:
	@rm -rf $(IR_BAD) && mkdir -p $(IR_BAD)/missing
	sed 's#"drop/VGND"#"drop/VGND_removed"#' $(IR_LANE_RUN)/report.json > $(IR_BAD)/missing/report.json
	ln -s $(abspath $(IR_LANE_RUN))/ir $(IR_BAD)/missing/ir
	@$(call expect_failure,$(call ir_drop,$(IR_BAD)/missing,$(IR_BAD)/missing.rpt),$(IR_BAD)/missing.log,has no drop/VGND item)

	python3 checks/ir_drop/raise_drop.py --run $(IR_LANE_RUN) --out $(IR_BAD)/raised --rail VPWR --percent 3.2
	@$(call expect_failure,$(call ir_drop,$(IR_BAD)/raised,$(IR_BAD)/raised.rpt),$(IR_BAD)/raised.log,over the 3% limit)
	@rm -rf $(IR_BAD)/raised/ir
