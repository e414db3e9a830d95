# ------------------------------------------------------------------------------
# eco.mk: ECO stage on the signed-off layouts
# ------------------------------------------------------------------------------
# Each ECO stage starts from its level's final database, so make brings the
# frozen level up to date first. ECO_LEVELS names the levels that the change
# reaches. The top's ECO reads the lane ECO's views where the lane is among
# them, and the signed-off lane's views where it is not. A late change comes as
# patches in eco/*.patch; with none, the stage runs on the unchanged sources,
# and make check holds it to changing nothing.

ECO_LEVELS ?= kcp_top

ECO_SOURCE  ?= build/eco/src
ECO_PATCHES ?= $(wildcard eco/*.patch)
ECO_BUILD   ?= build/$(LEVEL)_eco
ECO_STAMPS  := $(ECO_BUILD)/stamps
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_LOGS    := $(ECO_BUILD)/logs

# The patched copy holds the same files as the frozen design.
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))

# Macro views: the lane's own for the lane, and at the top the ECO lane's
# views and GDS in place of the frozen ones.
ECO_EXTRA_LIBS   := $(EXTRA_LIBS)
ECO_LEVEL_INPUTS := $(LEVEL_INPUTS)
ECO_VIEW_ENV     :=

ECO_LANE_BUILD ?= $(if $(filter kcp_lane,$(ECO_LEVELS)),build/kcp_lane_eco,build/kcp_lane)
ECO_LANE_RUN   := $(if $(filter kcp_lane,$(ECO_LEVELS)),build/signoff/kcp_lane_eco,build/signoff/kcp_lane)

ifeq ($(LEVEL),kcp_top)
ECO_LANE_VIEWS := $(ECO_LANE_BUILD)/views
eco_lane_lib    = $(ECO_LANE_VIEWS)/kcp_lane_$(1).lib
ECO_LANE_LEF   := $(ECO_LANE_VIEWS)/kcp_lane.lef
ECO_LANE_GDS   := $(ECO_LANE_BUILD)/6_final.gds

ECO_EXTRA_LIBS   := $(SRAM_LIB) $(call eco_lane_lib,ss_100C_1v60)
ECO_LEVEL_INPUTS := $(SRAM_LIB) $(SRAM_LEF) $(ECO_LANE_LEF) $(foreach corner,$(CORNERS),$(call eco_lane_lib,$(corner)))
ECO_VIEW_ENV     := EXTRA_LIBS="$(ECO_EXTRA_LIBS)" EXTRA_LEFS="$(SRAM_LEF) $(ECO_LANE_LEF)" \
                    EXTRA_LIBS_SS="$(SRAM_LIB) $(call eco_lane_lib,ss_100C_1v60)" \
                    EXTRA_LIBS_FF="$(SRAM_LIB) $(call eco_lane_lib,ff_n40C_1v95)" \
                    EXTRA_LIBS_TT="$(SRAM_LIB) $(call eco_lane_lib,tt_025C_1v80)"

ifneq ($(filter kcp_lane,$(ECO_LEVELS)),)
$(ECO_LANE_LEF) $(ECO_LANE_GDS) $(foreach corner,$(CORNERS),$(call eco_lane_lib,$(corner))):
	@echo "$@ is missing: run make LEVEL=kcp_lane eco first"
	@false
endif
endif

.PHONY: eco eco-source eco-synth eco-plan eco-stage eco-views eco-gds eco-report eco-equiv \
        eco-routed-report eco-scan-shift

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

ECO_ORIGINALS    := $(sort $(shell find rtl model tests -type f))
ECO_SOURCE_STAMP := $(ECO_SOURCE).stamp

$(ECO_SOURCE_STAMP).hash: FORCE
	@scripts/stamp.sh $@ $(ECO_ORIGINALS) $(ECO_PATCHES)

$(ECO_SOURCE_STAMP): $(ECO_SOURCE_STAMP).hash
	@echo "patched sources in $(ECO_SOURCE)"
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl model tests $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	    echo "applied $$patch"; \
	done
	@touch $@

eco-source: $(ECO_SOURCE_STAMP)

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------
# Same script, settings and constraints as the frozen level, so that the logic
# that the change leaves alone comes out as it did there.

ECO_SYNTH := $(ECO_BUILD)/1_synth.v

$(ECO_STAMPS)/synth.stamp: $(ECO_SOURCE_STAMP) $(KIT_VIEWS) $(ECO_LEVEL_INPUTS) FORCE
	@scripts/stamp.sh $@ $(ECO_RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(ECO_EXTRA_LIBS) $(KIT_VIEWS) \
	    $(ECO_LEVEL_INPUTS) -- "$(SYNTH_VERSION)" "$(SYNTH_EFFORT)" "$(SYNTH_DONT_USE)" "$(BLACKBOXES)" $(SLOW_LIB) $(TECH_LEF)

$(ECO_SYNTH): $(ECO_STAMPS)/synth.stamp
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	@echo "synthesis of patched $(LEVEL)"
	RTL_FILES="$(ECO_RTL_FILES)" EXTRA_LIBS="$(ECO_EXTRA_LIBS)" \
	    $(call run_synth,$(ECO_BUILD),$(ECO_REPORTS),$(ECO_LOGS)/1_synth.log)
	@touch $@

eco-synth: $(ECO_SYNTH)

# ------------------------------------------------------------------------------
# Plan of the edit
# ------------------------------------------------------------------------------
# The endpoints whose logic the change alters, with the cones that carry the
# new logic, from the frozen and patched netlists and the signed-off layout.

ECO_PLAN     := $(ECO_BUILD)/eco_plan.txt
ECO_LEFS     := $(CELL_LEF) $(filter %.lef,$(ECO_LEVEL_INPUTS))
FROZEN_NETLIST := $(FINAL_DB:.odb=.v)

$(ECO_STAMPS)/plan.stamp: $(ECO_SYNTH) $(FINAL_DB) $(SYNTH_NETLIST) FORCE
	@scripts/stamp.sh $@ $(ECO_SYNTH) $(SYNTH_NETLIST) $(FROZEN_NETLIST) eco/cone_plan.py $(ECO_LEFS) -- \
	    $(SLOW_LIB) "$$(z3 --version)"

$(ECO_PLAN): $(ECO_STAMPS)/plan.stamp
	@echo "plan of the $(LEVEL) ECO"
	python3 eco/cone_plan.py --frozen $(SYNTH_NETLIST) --changed $(ECO_SYNTH) --layout $(FROZEN_NETLIST) \
	    $(foreach lef,$(ECO_LEFS),--lef $(lef)) --liberty $(SLOW_LIB) --ignore '$(SCAN_OUTPUTS)*' \
	    --plan $@ --report $(ECO_REPORTS)/eco_plan.rpt

eco-plan: $(ECO_PLAN)

# ------------------------------------------------------------------------------
# ECO stage
# ------------------------------------------------------------------------------
# One stage on the level's signed-off database: the cones go in, dead logic
# goes out, new cells are placed around the held ones and the changed nets are
# routed again, then fill and the route checks.

ECO_FINAL_DB  := $(ECO_BUILD)/6_final.odb
ECO_FINAL_DEF := $(ECO_FINAL_DB:.odb=.def)
ECO_FINAL_GDS := $(ECO_FINAL_DB:.odb=.gds)

$(ECO_STAMPS)/eco.stamp: $(ECO_PLAN) $(FINAL_DB) $(KIT_VIEWS) $(ECO_LEVEL_INPUTS) FORCE
	@scripts/stamp.sh $@ $(ECO_PLAN) $(FINAL_DB) eco/eco_layout.tcl $(FLOW_COMMON) $(SDC_FILES) \
	    $(KIT_VIEWS) $(ECO_LEVEL_INPUTS) -- $(PNR_WORDS)

$(ECO_FINAL_DB): $(ECO_STAMPS)/eco.stamp
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	@echo "ECO of $(LEVEL)"
	@date +%s > $(ECO_LOGS)/6_eco.start
	ECO_PLAN=$(ECO_PLAN) REPORT_DIR=$(ECO_REPORTS) $(ECO_VIEW_ENV) \
	    $(call run_pnr,eco/eco_layout.tcl,$(FINAL_DB),$@,$(ECO_LOGS)/6_eco.log)
	@echo "$$(( $$(date +%s) - $$(cat $(ECO_LOGS)/6_eco.start) )) s" > $(ECO_LOGS)/6_eco.time
	@cat $(ECO_REPORTS)/eco_layout.rpt
	@touch $@

eco-stage: $(ECO_FINAL_DB)

# ------------------------------------------------------------------------------
# Parasitics and routed timing
# ------------------------------------------------------------------------------

ECO_SPEF := $(foreach corner,$(SPEF_CORNERS),$(ECO_FINAL_DB:.odb=_$(corner).spef))
ECO_ROUTED_REPORT := $(ECO_REPORTS)/6_3_routed_timing.rpt

$(ECO_STAMPS)/extract.stamp: $(ECO_FINAL_DB) $(KIT_VIEWS) $(ECO_LEVEL_INPUTS) FORCE
	@scripts/stamp.sh $@ $(ECO_FINAL_DEF) flow/common/extract.tcl $(KIT_VIEWS) $(ECO_LEVEL_INPUTS) -- $(EXTRACT_WORDS)

$(ECO_SPEF) &: $(ECO_STAMPS)/extract.stamp
	@echo "extraction of the $(LEVEL) ECO"
	@$(ECO_VIEW_ENV) $(call run_extract,$(ECO_FINAL_DEF),$(ECO_LOGS)/6_2_extract.log)

$(ECO_STAMPS)/routed_timing.stamp: $(ECO_SPEF) $(KIT_VIEWS) $(ECO_LEVEL_INPUTS) FORCE
	@scripts/stamp.sh $@ $(ECO_FINAL_DB) $(ECO_SPEF) flow/common/report_timing.tcl flow/common/load.tcl \
	    flow/common/clock_report.tcl $(foreach mode,$(MODES),$(call mode_sdc,$(mode))) $(KIT_VIEWS) \
	    $(ECO_LEVEL_INPUTS) -- $(PNR_WORDS)

$(ECO_ROUTED_REPORT): $(ECO_STAMPS)/routed_timing.stamp
	@echo "routed timing of the $(LEVEL) ECO"
	@$(foreach mode,$(MODES),STAGE=routed MODE=$(mode) SDC_FILES="$(call mode_sdc,$(mode))" \
	    REPORT_DIR=$(ECO_REPORTS) $(ECO_VIEW_ENV) \
	    $(call run_pnr,flow/common/report_timing.tcl,$(ECO_FINAL_DB),none,$(ECO_LOGS)/6_3_timing_$(mode).log) &&) true
	@cat $(foreach mode,$(MODES),$(ECO_REPORTS)/routed_timing_$(mode).rpt) > $@
	@cat $@

eco-routed-report: $(ECO_ROUTED_REPORT)

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

ECO_GDS_CELLS := $(KIT_DIR)/gds/sky130_fd_sc_hd.gds $(if $(filter kcp_top,$(LEVEL)),$(ECO_LANE_GDS) $(SRAM_KIT)/gds/$(SRAM).gds)
ECO_GDS_LEFS  := $(TECH_LEF) $(CELL_LEF) $(if $(filter kcp_top,$(LEVEL)),$(SRAM_LEF) $(ECO_LANE_LEF))

$(ECO_FINAL_GDS): $(ECO_FINAL_DB) flow/common/def_to_gds.py $(ECO_GDS_CELLS) $(KIT_VIEWS)
	@echo "GDS of the $(LEVEL) ECO"
	@klayout -zz -r flow/common/def_to_gds.py -rd def=$(abspath $(ECO_FINAL_DEF)) -rd gds=$(abspath $@) \
	    -rd lefs="$(abspath $(ECO_GDS_LEFS))" -rd cells="$(abspath $(ECO_GDS_CELLS))" \
	    -rd layer_map=$(GDS_MAP) > $(ECO_LOGS)/6_4_gds.log 2>&1 || { cat $(ECO_LOGS)/6_4_gds.log; rm -f $@; false; }
	@tail -n 1 $(ECO_LOGS)/6_4_gds.log

eco-gds: $(ECO_FINAL_GDS)

# ------------------------------------------------------------------------------
# Lane views
# ------------------------------------------------------------------------------
# As for the frozen lane: the abstract and one Liberty view a corner, each
# corner in a session of its own, from the extracted ECO lane.

ifeq ($(LEVEL),kcp_lane)
ECO_VIEW_DIR := $(ECO_BUILD)/views
ECO_VIEW_SDC := $(ECO_VIEW_DIR)/kcp_lane_views.sdc
ECO_VIEW_LEF := $(ECO_VIEW_DIR)/kcp_lane.lef
eco_view_lib  = $(ECO_VIEW_DIR)/kcp_lane_$(1).lib
ECO_VIEWS    := $(ECO_VIEW_LEF) $(foreach corner,$(VIEW_CORNERS),$(call eco_view_lib,$(corner)))

$(ECO_VIEW_SDC): constraints/kcp_lane_func.sdc constraints/kcp_lane_ports.sdc
	@mkdir -p $(@D)
	grep -hv '^ *set_driving_cell' $^ > $@

$(ECO_STAMPS)/views.stamp: $(ECO_SPEF) $(ECO_VIEW_SDC) FORCE
	@scripts/stamp.sh $@ $(ECO_FINAL_DB) $(ECO_SPEF) $(ECO_VIEW_SDC) flow/lane/views.tcl flow/common/load.tcl \
	    flow/common/clock_report.tcl $(KIT_VIEWS) -- $(PNR_WORDS)

$(ECO_VIEW_DIR)/kcp_lane_%.lib: $(ECO_STAMPS)/views.stamp
	@echo "$* view of the $(LEVEL) ECO"
	@CORNER=$* SDC_FILES=$(ECO_VIEW_SDC) REPORT_DIR=$(ECO_REPORTS) \
	    $(if $(filter ss_100C_1v60,$*),LEF_OUT=$(ECO_VIEW_LEF)) \
	    $(call run_pnr,flow/lane/views.tcl,$(ECO_FINAL_DB),$@,$(ECO_LOGS)/views_$*.log)

$(ECO_VIEW_LEF): $(call eco_view_lib,ss_100C_1v60)

# The abstract must keep the frozen lane's outline and pins, since the top's
# layout is routed to them.
$(ECO_STAMPS)/views_pins.ok: $(ECO_VIEWS) $(VIEW_LEF)
	python3 eco/same_pins.py $(VIEW_LEF) $(ECO_VIEW_LEF)
	@touch $@

eco-views: $(ECO_VIEWS) $(ECO_STAMPS)/views_pins.ok
else
eco-views:
endif

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# The ECO layout's netlist against the patched RTL, as the frozen level's is
# proved against its own.

ECO_EQUIV_DIR := $(ECO_BUILD)/equiv

$(ECO_STAMPS)/equiv.stamp: $(ECO_FINAL_DB) $(ECO_SYNTH) FORCE
	@scripts/stamp.sh $@ $(ECO_FINAL_DB) $(ECO_RTL_FILES) tools/equiv.sh flow/common/drop_ports.tcl $(KIT_VIEWS) \
	    $(ECO_LEVEL_INPUTS) -- "$(EQUIV_VERSION)" "$(SYNTH_VERSION)" $(SLOW_LIB) "$(EQUIV_BYPASS)" \
	    "$(EQUIV_RESET)" "$(EQUIV_RESET_CYCLES)"

$(ECO_EQUIV_DIR)/verdict.txt: $(ECO_STAMPS)/equiv.stamp
	@mkdir -p $(ECO_EQUIV_DIR) $(ECO_LOGS)
	@echo "equivalence of the $(LEVEL) ECO"
	@PORTS="$(SCAN_OUTPUTS)*" $(ECO_VIEW_ENV) \
	    $(call run_pnr,flow/common/drop_ports.tcl,$(ECO_FINAL_DB),$(ECO_EQUIV_DIR)/netlist.v,$(ECO_LOGS)/equiv_netlist.log)
	EXTRA_LIBS="$(ECO_EXTRA_LIBS)" $(let RTL_FILES,$(ECO_RTL_FILES),$(call run_equiv,$(ECO_EQUIV_DIR),$(ECO_EQUIV_DIR)/netlist.v,$(ECO_BUILD)/synth_stages,$(SCAN_OUTPUTS),scan_en: 0))

eco-equiv: $(ECO_EQUIV_DIR)/verdict.txt

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
# The project's shift check on the ECO netlists: the lane alone, or the top
# with the ECO lane inside.

ECO_SCAN_DIR := $(ECO_BUILD)/scan_shift
ECO_SCAN_LANE := $(if $(filter kcp_lane,$(LEVEL)),$(ECO_FINAL_DB:.odb=.v),$(ECO_LANE_BUILD)/6_final.v)
ECO_SCAN_TOP  := $(if $(filter kcp_top,$(LEVEL)),$(ECO_FINAL_DB:.odb=.v),build/kcp_top/6_final.v)

# The check reads both netlists, and shifts the chains of this level alone.
eco-scan-shift: $(ECO_FINAL_DB)
	python3 checks/scan_shift/scan_shift.py --lane-netlist $(ECO_SCAN_LANE) --top-netlist $(ECO_SCAN_TOP) --levels $(LEVEL) \
	    --sram-model $(SRAM_MODEL) --liberty $(SLOW_LIB) --cell-models $(CELL_MODELS) \
	    --work $(ECO_SCAN_DIR) --threads $(THREADS)

# ------------------------------------------------------------------------------
# Report and level target
# ------------------------------------------------------------------------------
# The stage's figures beside the frozen level's routed timing and the ECO's.

ECO_REPORT := $(ECO_REPORTS)/eco.rpt

$(ECO_REPORT): $(ECO_FINAL_DB) $(ECO_ROUTED_REPORT) $(ROUTED_REPORT)
	@{ cat $(ECO_REPORTS)/eco_layout.rpt; \
	   echo; echo "Routed timing of the signed-off level"; sed 's/^/    /' $(ROUTED_REPORT); \
	   echo; echo "Routed timing of the ECO"; sed 's/^/    /' $(ECO_ROUTED_REPORT); } > $@
	@cat $@

eco-report: $(ECO_REPORT)

eco: $(ECO_FINAL_DB) $(ECO_FINAL_GDS) eco-views $(ECO_REPORT)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# make check runs these after the frozen level's items, the lane first, so
# that the top's ECO finds the lane's.

.PHONY: eco-routed-slack eco-route-check

# Negative slack fails unless signoff/pending holds a row LEVEL_eco_routed_slack.
eco-routed-slack: $(ECO_ROUTED_REPORT)
	@awk '$$3 + 0 < 0 { print "negative ECO slack: " $$0; bad = 1 } END { exit bad }' $(ECO_ROUTED_REPORT) || \
	    { grep -q '^$(LEVEL)_eco_routed_slack ' signoff/pending && echo "listed in signoff/pending"; }

# Router and antenna violations and unrouted nets of the ECO layout always fail.
eco-route-check: $(ECO_FINAL_DB)
	@awk '/^router violations/ { found++; if ($$3 > 0) exit 1 } \
	      /^antenna violations/ { found++; if ($$3 > 0) exit 1 } \
	      /^unrouted nets/ { found++; if ($$3 > 0) exit 1 } END { exit found != 3 }' $(ECO_REPORTS)/eco_layout.rpt

# ------------------------------------------------------------------------------
# Moves, pins and the untouched lane
# ------------------------------------------------------------------------------
# The stage's own count of moved and resized cells against its 2% limit, the
# die and pins of each ECO layout against its start, and, where the lane is
# outside ECO_LEVELS, the lane's sources in the patched copy against the
# frozen ones, so that the signed-off lane serves the ECO build unchanged.

.PHONY: eco-layout-check eco-lane-check eco-check-bad

ECO_LAYOUT_LEVELS := $(ECO_LEVELS)
LANE_SOURCES      := $(call json,designs/kcp_lane.json,d["files"])

eco-layout-check:
	@$(foreach level,$(ECO_LAYOUT_LEVELS),python3 eco/eco_check.py moves --report build/$(level)_eco/reports/eco_layout.rpt && \
	    python3 eco/eco_check.py pins --start build/$(level)/6_final.def --eco build/$(level)_eco/6_final.def &&) true

eco-lane-check: $(ECO_SOURCE_STAMP)
ifeq ($(filter kcp_lane,$(ECO_LEVELS)),)
	python3 eco/eco_check.py untouched --copy $(ECO_SOURCE) $(LANE_SOURCES)
else
	@echo "the lane has an ECO stage of its own"
endif

# Each must fail: a report one cell over its own limit, a start with one pin moved,
# and a patched copy with one lane file changed.
ECO_BAD := build/checks/eco_bad

eco-check-bad: $(ECO_SOURCE_STAMP)
	@rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	@awk 'NR == FNR { if (/^limit, 2% of placed cells/) limit = $$NF; next } \
	      /^moved and resized/ { $$NF = limit + 1 } { print }' \
	    build/kcp_top_eco/reports/eco_layout.rpt build/kcp_top_eco/reports/eco_layout.rpt > $(ECO_BAD)/eco_layout.rpt
	@$(call expect_failure,python3 eco/eco_check.py moves --report $(ECO_BAD)/eco_layout.rpt,$(ECO_BAD)/moves.log,over the limit)
	@awk '/^PINS / { pins = 1 } pins && !done && / FIXED \( / { sub(/ FIXED \( [0-9]+/, "&0"); done = 1 } { print }' \
	    build/kcp_top/6_final.def > $(ECO_BAD)/start.def
	@$(call expect_failure,python3 eco/eco_check.py pins --start $(ECO_BAD)/start.def --eco build/kcp_top_eco/6_final.def,$(ECO_BAD)/pins.log,pins differ)
	@cp -r $(ECO_SOURCE) $(ECO_BAD)/src && echo "// changed" >> $(ECO_BAD)/src/rtl/kcp_lane.sv
	@$(call expect_failure,python3 eco/eco_check.py untouched --copy $(ECO_BAD)/src $(LANE_SOURCES),$(ECO_BAD)/untouched.log,differs from its copy)
