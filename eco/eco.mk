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

# The stage reads the lane views of the top's flow, and its routed timing in
# the sign-off modes those of sign-off (flow/lane/lane.mk).
ifeq ($(LEVEL),kcp_top)
ECO_LANE_VIEWS := $(ECO_LANE_BUILD)/flow_views
eco_lane_lib    = $(ECO_LANE_VIEWS)/kcp_lane_$(1).lib
eco_signoff_lib = $(ECO_LANE_BUILD)/views/kcp_lane_$(1).lib
ECO_LANE_LEF   := $(ECO_LANE_BUILD)/views/kcp_lane.lef
ECO_LANE_GDS   := $(ECO_LANE_BUILD)/6_final.gds

ECO_EXTRA_LIBS   := $(SRAM_LIB) $(call eco_lane_lib,ss_100C_1v60)
ECO_LEVEL_INPUTS := $(SRAM_LIB) $(SRAM_LEF) $(ECO_LANE_LEF) $(foreach corner,$(CORNERS),$(call eco_lane_lib,$(corner)))
ECO_VIEW_ENV     := EXTRA_LIBS="$(ECO_EXTRA_LIBS)" EXTRA_LEFS="$(SRAM_LEF) $(ECO_LANE_LEF)" \
                    EXTRA_LIBS_SS="$(SRAM_LIB) $(call eco_lane_lib,ss_100C_1v60)" \
                    EXTRA_LIBS_FF="$(SRAM_LIB) $(call eco_lane_lib,ff_n40C_1v95)" \
                    EXTRA_LIBS_TT="$(SRAM_LIB) $(call eco_lane_lib,tt_025C_1v80)"
ECO_ROUTED_INPUTS := $(foreach corner,$(CORNERS),$(call eco_signoff_lib,$(corner)))
ECO_ROUTED_ENV    := EXTRA_LIBS_SS="$(SRAM_LIB) $(call eco_signoff_lib,ss_100C_1v60)" \
                     EXTRA_LIBS_FF="$(SRAM_LIB) $(call eco_signoff_lib,ff_n40C_1v95)" \
                     EXTRA_LIBS_TT="$(SRAM_LIB) $(call eco_signoff_lib,tt_025C_1v80)"

ifneq ($(filter kcp_lane,$(ECO_LEVELS)),)
$(ECO_LANE_LEF) $(ECO_LANE_GDS) $(foreach corner,$(CORNERS),$(call eco_lane_lib,$(corner))):
	@echo "$@ is missing: run make LEVEL=kcp_lane eco first"
	@false
endif
endif

.PHONY: eco eco-source eco-synth eco-plan eco-spares eco-base-arrivals eco-stage eco-layout-report eco-views eco-gds eco-report eco-equiv \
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
# Metal only, on the level's signed-off database and its spare cells. The
# plan's cone is synthesized again onto the free spare kinds, and each patch
# cell takes a free spare of its function near the pins that it joins. The
# routing session moves pins of spares and of the changed endpoints, holds
# every other wire and routes the changed nets on met1 to met3; their wiring
# goes into the signed-off DEF, and a last session checks that and writes the
# database. No cell is added, removed, moved or resized.

ECO_FINAL_DB  := $(ECO_BUILD)/6_final.odb
ECO_FINAL_DEF := $(ECO_FINAL_DB:.odb=.def)
ECO_FINAL_GDS := $(ECO_FINAL_DB:.odb=.gds)

ECO_CONE     := $(ECO_BUILD)/patch_cone.v
ECO_CONE_MAP := $(ECO_BUILD)/patch_cone.json
ECO_KEPT_OUT := $(ECO_BUILD)/patch_kept_out.txt
ECO_CONE_SDC := $(ECO_BUILD)/patch_cone.sdc
ECO_MAPPED   := $(ECO_BUILD)/patch_mapped.v
ECO_EDITS    := $(ECO_BUILD)/patch_edits.txt
ECO_BINDING  := $(ECO_BUILD)/patch_spares.json
ECO_SCRATCH  := $(ECO_BUILD)/scratch/routed
ECO_TRIMMED  := $(ECO_BUILD)/scratch/trimmed.def
ECO_SPLICED  := $(ECO_BUILD)/scratch/spliced.def
ECO_TECH_LEF := $(TECH_LEF)

SPARE_PLAN_INPUTS := eco/spare_plan.py eco/spare_timing.py eco/cone_plan.py eco/layout_def.py

ECO_TIMING_REQUESTS := $(ECO_BUILD)/base_timing.req
ECO_BASE_TIMING     := $(ECO_BUILD)/base_timing.txt

# Spares within reach: the patch's logic takes spares within ECO_RADIUS of
# the median of its pins, and its registers and repeaters spares within
# ECO_FAR_RADIUS, since the four free-clock spare flops nearest the packet
# interface lie 20 to 540 um from it and the others run on clock gates.
ECO_RADIUS     ?= 290

# Starts of the timed assignment from seeds in turn, the best of which
# stands. They run side by side, a process each, and give the same result
# at any count of processes.
ECO_STARTS ?= 8
ECO_FAR_RADIUS ?= 560

# Cone as a module, with the cells that its synthesis keeps out, and a flat
# constraint of ECO_CONE_PERIOD between its ports for a cone without base
# times.
ECO_CONE_PERIOD := 2.0

$(ECO_STAMPS)/cone.stamp: $(ECO_PLAN) $(FINAL_DB) $(KIT_VIEWS) $(ECO_LEVEL_INPUTS) FORCE
	@scripts/stamp.sh $@ $(ECO_PLAN) $(FINAL_DEF) $(SPARE_PLAN_INPUTS) $(ECO_LEFS) -- $(SLOW_LIB) $(ECO_CONE_PERIOD)

$(ECO_CONE) $(ECO_CONE_MAP) $(ECO_KEPT_OUT) $(ECO_CONE_SDC) $(ECO_TIMING_REQUESTS) &: $(ECO_STAMPS)/cone.stamp
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	python3 eco/spare_plan.py cone --plan $(ECO_PLAN) --def $(FINAL_DEF) $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
	    --liberty $(SLOW_LIB) --verilog $(ECO_CONE) --sdc $(ECO_CONE_SDC) --period $(ECO_CONE_PERIOD) \
	    --map $(ECO_CONE_MAP) --dont-use $(ECO_KEPT_OUT) --requests $(ECO_TIMING_REQUESTS)

# Arrival, slack and load at ss of every base net that the cone may tap, the
# required times of the pins that it drives and the clock pins of the spare
# flops, from the level's final layout and its extracted parasitics.
$(ECO_BASE_TIMING): $(ECO_TIMING_REQUESTS) eco/base_timing.tcl flow/common/load.tcl $(FINAL_DB) \
                    $(FINAL_DB:.odb=_ss.spef) $(FINAL_DB:.odb=_ff.spef)
	@echo "base timing of the $(LEVEL) cone"
	@REQUESTS=$(ECO_TIMING_REQUESTS) SPEF_SS=$(FINAL_DB:.odb=_ss.spef) SPEF_FF=$(FINAL_DB:.odb=_ff.spef) \
	    MODE=func SDC_FILES="$(call mode_sdc,func)" $(ECO_VIEW_ENV) \
	    $(call run_pnr,eco/base_timing.tcl,$(FINAL_DB),$@,$(ECO_LOGS)/base_timing.log)

# Constraints from the base's times, scaled by ECO_CONE_SCALE
ECO_CONE_SCALE     ?= 0.15
ECO_CONE_TIMED_SDC := $(ECO_BUILD)/patch_cone_timed.sdc

$(ECO_CONE_TIMED_SDC): $(ECO_CONE_MAP) $(ECO_BASE_TIMING)
	python3 eco/spare_plan.py constraints --map $(ECO_CONE_MAP) --timing $(ECO_BASE_TIMING) --sdc $@ \
	    --scale $(ECO_CONE_SCALE)

# The record's arrival times of the base nets that the overrun logic may read
# (event count, handled number, IRQ_CLEAR number and decode, packet event,
# step end, irq_q and the STATUS bit 14 data net), from the signed-off
# layout's sign-off parasitics.
ECO_ARRIVALS_REQUESTS := eco/overrun_arrivals.req
ECO_ARRIVALS          := $(ECO_REPORTS)/base_arrivals.txt
ECO_SIGNOFF_SPEF       = build/signoff/$(LEVEL)/parasitics/$(1).spef

$(ECO_ARRIVALS): $(ECO_ARRIVALS_REQUESTS) eco/base_timing.tcl $(FINAL_DB) $(call ECO_SIGNOFF_SPEF,ss_100C_1v60)
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	@REQUESTS=$(ECO_ARRIVALS_REQUESTS) SPEF_SS=$(call ECO_SIGNOFF_SPEF,ss_100C_1v60) \
	    SPEF_FF=$(call ECO_SIGNOFF_SPEF,ff_n40C_1v95) MODE=func SDC_FILES="$(call mode_sdc,func)" $(ECO_VIEW_ENV) \
	    $(call run_pnr,eco/base_timing.tcl,$(FINAL_DB),$@,$(ECO_LOGS)/base_arrivals.log)
	@cat $@

eco-base-arrivals: $(ECO_ARRIVALS)

# Cone on the spare kinds. Where it needs more cells of a kind than the base
# has free, the fit writes some of them out in other free kinds.
$(ECO_MAPPED): $(ECO_CONE) $(ECO_KEPT_OUT) $(ECO_CONE_TIMED_SDC)
	@echo "synthesis of the $(LEVEL) patch onto the spare cells"
	@$(call run_spare_synth,eco_patch,$(ECO_KEPT_OUT),$@,$(ECO_LOGS)/patch_synth.log,$(ECO_CONE),$(ECO_CONE_TIMED_SDC)) || \
	    { tail -n 5 $(ECO_LOGS)/patch_synth.log; rm -f $@; false; }
	python3 eco/spare_plan.py fit --mapped $@ --map $(ECO_CONE_MAP) --def $(FINAL_DEF) \
	    $(foreach lef,$(ECO_LEFS),--lef $(lef)) --liberty $(SLOW_LIB) --radius $(ECO_RADIUS) || { rm -f $@; false; }

# Spares for the patch cells, and the edits
ECO_EXCLUDED := $(ECO_BUILD)/patch_excluded.txt
ECO_ASSIGN    = python3 eco/spare_plan.py assign --mapped $(ECO_MAPPED) --map $(ECO_CONE_MAP) --def $(FINAL_DEF) \
                $(foreach lef,$(ECO_LEFS),--lef $(lef)) --liberty $(SLOW_LIB) --edits $(ECO_EDITS) \
                --binding $(ECO_BINDING) --exclude $(ECO_EXCLUDED) --report $(ECO_REPORTS)/eco_spares.rpt \
                --timing $(ECO_BASE_TIMING) --radius $(ECO_RADIUS) --flop-radius $(ECO_FAR_RADIUS) \
                --starts $(ECO_STARTS) --threads $(ECO_STARTS)

$(ECO_EDITS) $(ECO_BINDING) &: $(ECO_MAPPED) $(ECO_CONE_MAP) $(ECO_BASE_TIMING)
	@rm -f $(ECO_EXCLUDED)
	$(ECO_ASSIGN)

eco-spares: $(ECO_EDITS)

$(ECO_STAMPS)/eco.stamp: $(ECO_EDITS) $(FINAL_DB) $(KIT_VIEWS) $(ECO_LEVEL_INPUTS) FORCE
	@scripts/stamp.sh $@ $(ECO_EDITS) $(FINAL_DEF) eco/spare_route.tcl eco/splice_def.py eco/layout_def.py \
	    eco/spare_final.tcl tools/route_hooks.tcl $(FLOW_COMMON) $(SDC_FILES) $(KIT_VIEWS) $(ECO_LEVEL_INPUTS) -- $(PNR_WORDS)

# Where the router finds no way into pins of some spares, those spares are
# left out and the assignment and routing run again, three times at most.
# Where the final route keeps violations at the pins of taken spares, those
# spares are left out in the same way, in up to two more rounds.
ECO_NEAR = python3 eco/spare_plan.py near --def $(FINAL_DEF) $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
           --binding $(ECO_BINDING) --drc $(ECO_REPORTS)/eco_final_route_drc.rpt

$(ECO_FINAL_DB): $(ECO_STAMPS)/eco.stamp
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS) $(dir $(ECO_SCRATCH))
	@echo "ECO of $(LEVEL)"
	@date +%s > $(ECO_LOGS)/6_eco.start
	@rm -f $(ECO_SCRATCH).tap_skip
	@for round in 1 2 3; do \
	    for attempt in 1 2 3 4 5; do \
	        rm -f $(ECO_SCRATCH).no_access; \
	        python3 eco/splice_def.py trim --base $(FINAL_DEF) --edits $(ECO_EDITS) $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
	            --tech-lef $(ECO_TECH_LEF) --out $(ECO_TRIMMED) --whole $(ECO_SCRATCH).whole \
	            --report $(ECO_REPORTS)/eco_stubs.rpt || exit 1; \
	        if ECO_EDITS=$(ECO_EDITS) WHOLE_NETS=$(ECO_SCRATCH).whole SCRATCH=$(ECO_SCRATCH) \
	                REPORT_DIR=$(ECO_REPORTS) $(ECO_VIEW_ENV) \
	                $(call run_pnr,eco/spare_route.tcl,$(ECO_TRIMMED),none,$(ECO_LOGS)/6_1_route.log); then \
	            break; \
	        fi; \
	        sed -n 's/.*No access point for \(spare_[a-z][0-9]*_[a-z0-9]*\)\/.*/\1/p' $(ECO_LOGS)/6_1_route.log | \
	            sort -u > $(ECO_SCRATCH).unreached; \
	        taps=$$(sed -n 's/.*No access point for PIN\/\(eco_tap_[0-9]*\)[^0-9].*/\1/p' $(ECO_LOGS)/6_1_route.log); \
	        for tap in $$taps; do \
	            sed -n "s/^spare_route: tap $$tap of \([^ ]*\) on \([0-9 ]*\) serves .*/\1 \2/p" $(ECO_LOGS)/6_1_route.log; \
	        done >> $(ECO_SCRATCH).tap_skip; \
	        [[ -e $(ECO_SCRATCH).no_access && ( -s $(ECO_SCRATCH).unreached || -n "$$taps" ) && $$attempt -lt 5 ]] || \
	            { tail -n 3 $(ECO_LOGS)/6_1_route.log; exit 1; }; \
	        if [[ -n "$$taps" ]]; then echo "no way into taps $$taps; their wire pieces are left out in the next try"; fi; \
	        if [[ -s $(ECO_SCRATCH).unreached ]]; then \
	            echo "no way into $$(wc -l < $(ECO_SCRATCH).unreached) spares; assignment again without them"; \
	            cat $(ECO_SCRATCH).unreached >> $(ECO_EXCLUDED); \
	            $(ECO_ASSIGN) || exit 1; \
	        fi; \
	    done; \
	    python3 eco/splice_def.py splice --base $(FINAL_DEF) --trimmed $(ECO_TRIMMED) --routed $(ECO_SCRATCH).def \
	        --nets $(ECO_SCRATCH).nets --notes $(ECO_SCRATCH).notes --tech-lef $(ECO_TECH_LEF) --out $(ECO_SPLICED) \
	        --report $(ECO_REPORTS)/eco_nets.rpt || exit 1; \
	    REPORT_DIR=$(ECO_REPORTS) $(ECO_VIEW_ENV) \
	        $(call run_pnr,eco/spare_final.tcl,$(ECO_SPLICED),$@,$(ECO_LOGS)/6_2_final.log) || exit 1; \
	    violations=$$(awk '/^router violations/ { print $$3 }' $(ECO_REPORTS)/eco_route_check.rpt); \
	    [[ -n "$$violations" ]] || { echo "no router violation count in the route check"; exit 1; }; \
	    [[ $$violations -gt 0 && $$round -lt 3 ]] || break; \
	    $(ECO_NEAR) > $(ECO_SCRATCH).near || exit 1; \
	    [[ -s $(ECO_SCRATCH).near ]] || break; \
	    echo "$$violations router violations at $$(wc -l < $(ECO_SCRATCH).near) taken spares; assignment again without them"; \
	    cat $(ECO_SCRATCH).near >> $(ECO_EXCLUDED); \
	    rm -f $(ECO_SCRATCH).tap_skip; \
	    $(ECO_ASSIGN) || exit 1; \
	done
	@echo "$$(( $$(date +%s) - $$(cat $(ECO_LOGS)/6_eco.start) )) s" > $(ECO_LOGS)/6_eco.time
	@cat $(ECO_REPORTS)/eco_route_check.rpt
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

$(ECO_STAMPS)/routed_timing.stamp: $(ECO_SPEF) $(KIT_VIEWS) $(ECO_LEVEL_INPUTS) $(ECO_ROUTED_INPUTS) FORCE
	@scripts/stamp.sh $@ $(ECO_FINAL_DB) $(ECO_SPEF) flow/common/report_timing.tcl flow/common/load.tcl \
	    flow/common/clock_report.tcl $(foreach mode,$(MODES),$(call mode_sdc,$(mode))) $(KIT_VIEWS) \
	    $(ECO_LEVEL_INPUTS) $(ECO_ROUTED_INPUTS) -- $(PNR_WORDS)

$(ECO_ROUTED_REPORT): $(ECO_STAMPS)/routed_timing.stamp
	@echo "routed timing of the $(LEVEL) ECO"
	@$(foreach mode,$(MODES),STAGE=routed MODE=$(mode) SDC_FILES="$(call mode_sdc,$(mode))" \
	    REPORT_DIR=$(ECO_REPORTS) $(ECO_VIEW_ENV) $(ECO_ROUTED_ENV) \
	    $(call run_pnr,flow/common/report_timing.tcl,$(ECO_FINAL_DB),none,$(ECO_LOGS)/6_3_timing_$(mode).log) &&) true
	@cat $(foreach mode,$(MODES),$(ECO_REPORTS)/routed_timing_$(mode).rpt) > $@
	@cat $@

eco-routed-report: $(ECO_ROUTED_REPORT)

# Paths through the patch on the extracted layout, and the stage's report:
# the route checks, cells and nets of the stage, the spares taken and these
# paths.
ECO_PATHS_REPORT  := $(ECO_REPORTS)/eco_paths.rpt
ECO_LAYOUT_REPORT := $(ECO_REPORTS)/eco_layout.rpt

$(ECO_STAMPS)/paths.stamp: $(ECO_SPEF) $(KIT_VIEWS) $(ECO_LEVEL_INPUTS) FORCE
	@scripts/stamp.sh $@ $(ECO_FINAL_DB) $(ECO_SPEF) eco/patch_paths.tcl flow/common/load.tcl \
	    $(call mode_sdc,func) $(KIT_VIEWS) $(ECO_LEVEL_INPUTS) -- $(PNR_WORDS)

$(ECO_PATHS_REPORT): $(ECO_STAMPS)/paths.stamp
	@MODE=func SDC_FILES="$(call mode_sdc,func)" $(ECO_VIEW_ENV) \
	    $(call run_pnr,eco/patch_paths.tcl,$(ECO_FINAL_DB),$@,$(ECO_LOGS)/6_5_paths.log)

$(ECO_LAYOUT_REPORT): $(ECO_PATHS_REPORT)
	@{ echo "$(LEVEL) metal-only ECO"; echo; cat $(ECO_REPORTS)/eco_route_check.rpt $(ECO_REPORTS)/eco_nets.rpt; \
	   echo; cat $(ECO_REPORTS)/eco_spares.rpt; echo; cat $(ECO_PATHS_REPORT); } > $@

eco-layout-report: $(ECO_LAYOUT_REPORT)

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
# As for the frozen lane: the abstract and both sets of Liberty views, one
# corner a session, from the extracted ECO lane.

ifeq ($(LEVEL),kcp_lane)
ECO_VIEW_DIR      := $(ECO_BUILD)/views
ECO_FLOW_VIEW_DIR := $(ECO_BUILD)/flow_views
ECO_VIEW_LEF      := $(ECO_VIEW_DIR)/kcp_lane.lef
eco_view_lib       = $(ECO_VIEW_DIR)/kcp_lane_$(1).lib
ECO_VIEWS         := $(ECO_VIEW_LEF) $(foreach corner,$(VIEW_CORNERS),$(call eco_view_lib,$(corner)) \
                         $(ECO_FLOW_VIEW_DIR)/kcp_lane_$(corner).lib)

$(eval $(call view_constraints,$(ECO_VIEW_DIR)/kcp_lane_views.sdc,$(VIEW_SDC_FILES)))
$(eval $(call view_constraints,$(ECO_FLOW_VIEW_DIR)/kcp_lane_views.sdc,$(FLOW_VIEW_SDC_FILES)))
$(eval $(call view_set,$(ECO_VIEW_DIR),$(ECO_STAMPS)/views.stamp,$(ECO_FINAL_DB),$(ECO_SPEF),$(ECO_VIEW_LEF),$(ECO_LOGS)/views,$(ECO_REPORTS)))
$(eval $(call view_set,$(ECO_FLOW_VIEW_DIR),$(ECO_STAMPS)/flow_views.stamp,$(ECO_FINAL_DB),$(ECO_SPEF),,$(ECO_LOGS)/flow_views,$(ECO_REPORTS)/flow_views))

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

$(ECO_REPORT): $(ECO_LAYOUT_REPORT) $(ECO_ROUTED_REPORT) $(ROUTED_REPORT)
	@{ cat $(ECO_LAYOUT_REPORT); \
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
eco-route-check: $(ECO_LAYOUT_REPORT)
	@awk '/^router violations/ { found++; if ($$3 > 0) exit 1 } END { exit found != 1 }' $(ECO_REPORTS)/eco_layout.rpt || \
	    { grep -q '^$(LEVEL)_eco_route_drc ' signoff/pending && echo "router violations listed in signoff/pending"; }
	@awk '/^antenna violations/ { found++; if ($$3 > 0) exit 1 } END { exit found != 1 }' $(ECO_REPORTS)/eco_layout.rpt || \
	    { grep -q '^$(LEVEL)_eco_antennas ' signoff/pending && echo "antenna violations listed in signoff/pending"; }
	@awk '/^unrouted nets/ { found++; if ($$3 > 0) exit 1 } END { exit found != 1 }' $(ECO_REPORTS)/eco_layout.rpt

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

# ------------------------------------------------------------------------------
# Spares and metal
# ------------------------------------------------------------------------------
# The metal-only stage's own record: each patch cell on a free spare of its
# function, pin moves only on spares taken and on the plan's endpoints, its
# count of added, removed, moved and resized cells at zero, and a reason for
# each net whose met4, via4 or met5 shapes changed. The sign-off command's
# frozen check judges the layout itself.

.PHONY: eco-spare-check eco-spare-check-bad

ECO_SPARE_CHECK = python3 eco/eco_check.py spares --binding $(1) --edits $(2) --start $(FINAL_DEF) --report $(3)

eco-spare-check: $(ECO_LAYOUT_REPORT)
	@$(call ECO_SPARE_CHECK,$(ECO_BINDING),$(ECO_EDITS),$(ECO_LAYOUT_REPORT))

# Each must fail: a report that counts one moved cell, one that counts a net
# with other met4 shapes and names none, an edit on a cell that is neither a
# spare nor an endpoint, and a patch cell bound to such a cell.
ECO_SPARE_BAD := build/checks/eco_spare_bad

eco-spare-check-bad: $(ECO_LAYOUT_REPORT)
	@rm -rf $(ECO_SPARE_BAD) && mkdir -p $(ECO_SPARE_BAD)
	@sed 's/^\(cells moved  *\)0$$/\11/' $(ECO_LAYOUT_REPORT) > $(ECO_SPARE_BAD)/moved.rpt
	@$(call expect_failure,$(call ECO_SPARE_CHECK,$(ECO_BINDING),$(ECO_EDITS),$(ECO_SPARE_BAD)/moved.rpt),$(ECO_SPARE_BAD)/moved.log,counts 1 cells moved)
	@awk '/^nets with other met4, via4, met5/ { $$NF = $$NF + 1 } { print }' $(ECO_LAYOUT_REPORT) > $(ECO_SPARE_BAD)/held.rpt
	@$(call expect_failure,$(call ECO_SPARE_CHECK,$(ECO_BINDING),$(ECO_EDITS),$(ECO_SPARE_BAD)/held.rpt),$(ECO_SPARE_BAD)/held.log,are named with a reason)
	@other=$$(awk '/^COMPONENTS/ { inside = 1; next } inside && $$1 == "-" && $$2 !~ /^spare_/ { print $$2; exit }' $(FINAL_DEF)); \
	    { cat $(ECO_EDITS); echo "connect $$other A eco_bad"; } > $(ECO_SPARE_BAD)/edits.txt; \
	    python3 -c 'import json, sys; binding = json.load(open(sys.argv[1])); \
	        binding["cells"]["eco_bad"] = {"kind": "cell", "master": "sky130_fd_sc_hd__nand2_1", "spare": sys.argv[2], \
	                                       "spare_master": "sky130_fd_sc_hd__nand2_1"}; \
	        json.dump(binding, open(sys.argv[3], "w"))' $(ECO_BINDING) "$$other" $(ECO_SPARE_BAD)/binding.json
	@$(call expect_failure,$(call ECO_SPARE_CHECK,$(ECO_BINDING),$(ECO_SPARE_BAD)/edits.txt,$(ECO_LAYOUT_REPORT)),$(ECO_SPARE_BAD)/edits.log,neither a spare taken nor a changed endpoint)
	@$(call expect_failure,$(call ECO_SPARE_CHECK,$(ECO_SPARE_BAD)/binding.json,$(ECO_EDITS),$(ECO_LAYOUT_REPORT)),$(ECO_SPARE_BAD)/binding.log,which is no spare)
