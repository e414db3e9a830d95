# ------------------------------------------------------------------------------
# Makefile: synthesis and layout of each level
# ------------------------------------------------------------------------------
# Each stage depends on a stamp that holds a hash of its inputs' content, so a
# stage is redone when an input changes and not when a checkout renews dates.

LEVEL   ?= kcp_lane
LEVELS  := kcp_lane kcp_top

# Threads of every tool run
THREADS ?= 4

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

include flow/common/platform.mk
include tools/tools.mk

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------
# The kit's cell LEF gives the antenna diode a gate area as well as its
# diffusion, so the router would count each diode as more gate and pass nets
# that the sign-off antenna check, which reads the cells without that area,
# fails. The run-time copy drops the gate area of antenna cells.

KIT_VIEWS := $(CELL_LEF)

$(CELL_LEF): $(KIT_CELL_LEF)
	@mkdir -p $(@D)
	awk '/^MACRO / { antenna = 0 } /CLASS CORE ANTENNACELL/ { antenna = 1 } \
	     antenna && /ANTENNAGATEAREA/ { next } { print }' $< > $@

# ------------------------------------------------------------------------------
# Level
# ------------------------------------------------------------------------------

DESIGN   := designs/$(LEVEL).json
FLOW_DIR := flow/$(patsubst kcp_%,%,$(LEVEL))
BUILD    := build/$(LEVEL)
STAMPS   := $(BUILD)/stamps
REPORTS  := $(BUILD)/reports
LOGS     := $(BUILD)/logs

json = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(2)))' $(1))

# These are set, not defaulted: a make of one level that runs another (check)
# exports its own values, which the other level would otherwise take.
RTL_FILES  := $(call json,$(DESIGN),d["files"])
SDC_FILES  := $(call json,$(DESIGN),d["flow"]["sdc"])
BLACKBOXES    :=
EXTRA_LIBS    :=
EXTRA_LEFS    :=
EXTRA_LIBS_SS :=
EXTRA_LIBS_FF :=
EXTRA_LIBS_TT :=
EXTRA_GDS     :=

# Further files that every stage of the level reads (macro views), hashed by
# content into each stamp
LEVEL_INPUTS :=
SPARE_INPUTS ?=
CTS_INPUTS   ?=
GROUTE_INPUTS ?=
ECO_INPUTS    ?=
ELECTRICAL_INPUTS ?=
ROUTE_INPUTS  ?=
ROUTED_INPUTS ?=
ROUTED_ENV    ?=

FLOW_COMMON := flow/common/load.tcl $(FLOW_DIR)/settings.tcl
PNR_WORDS   := "$(PNR_VERSION)" "$(PNR_DONT_USE)" $(TECH_LEF) $(CELL_LEF) $(SLOW_LIB) $(FAST_LIB) $(RCX_MAX)

export LEVEL THREADS RTL_FILES SDC_FILES BLACKBOXES EXTRA_LIBS
export EXTRA_LEFS EXTRA_LIBS_SS EXTRA_LIBS_FF EXTRA_LIBS_TT
export TOP := $(LEVEL)
export REPORT_DIR := $(REPORTS)
export SIGNOFF_SDC_DIR := /opt/signoff

-include flow/top/top.mk

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

SYNTH_NETLIST := $(BUILD)/1_synth.v
FLOORPLAN_DB  := $(BUILD)/2_1_floorplan.odb
SCAN_DB       := $(BUILD)/2_2_scan_swap.odb
GLOBAL_DB     := $(BUILD)/3_1_place_global.odb
CHAINS_DB     := $(BUILD)/3_2_scan_chains.odb
REPAIR_DB     := $(BUILD)/3_3_repair.odb
PLACED_DB     := $(BUILD)/3_4_place_detail.odb
PLACED_REPORT := $(REPORTS)/3_5_placed_timing.rpt

.PHONY: all synth floorplan place report clean-level check FORCE
all: report

synth:     $(SYNTH_NETLIST)
floorplan: $(SCAN_DB)
place:     $(PLACED_DB)
report:    $(PLACED_REPORT)

# Synthesis
$(STAMPS)/synth.stamp: $(KIT_VIEWS) $(LEVEL_INPUTS) FORCE
	@scripts/stamp.sh $@ $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(EXTRA_LIBS) $(KIT_VIEWS) $(LEVEL_INPUTS) -- \
	    "$(SYNTH_VERSION)" "$(SYNTH_EFFORT)" "$(SYNTH_DONT_USE)" "$(BLACKBOXES)" $(SLOW_LIB) $(TECH_LEF)

$(SYNTH_NETLIST): $(STAMPS)/synth.stamp
	@mkdir -p $(REPORTS) $(LOGS)
	@echo "synthesis of $(LEVEL)"
	@date +%s > $(LOGS)/1_synth.start
	$(call run_synth,$(BUILD),$(REPORTS),$(LOGS)/1_synth.log)
	@echo "$$(( $$(date +%s) - $$(cat $(LOGS)/1_synth.start) )) s" > $(LOGS)/1_synth.time
	@touch $@

# Layout stages: name, output, input, script, further inputs
define layout_stage
$(STAMPS)/$(1).stamp: $(3) $(KIT_VIEWS) $(LEVEL_INPUTS) FORCE
	@scripts/stamp.sh $$@ $(3) $(FLOW_DIR)/$(4) $(FLOW_COMMON) $(SDC_FILES) $(5) $(KIT_VIEWS) $(LEVEL_INPUTS) -- $(PNR_WORDS)

$(2): $(STAMPS)/$(1).stamp
	@mkdir -p $(REPORTS) $(LOGS)
	@echo "$(1) of $(LEVEL)"
	@date +%s > $(LOGS)/$(1).start
	$$(call run_pnr,$(FLOW_DIR)/$(4),$(3),$(2),$(LOGS)/$(1).log)
	@echo "$$$$(( $$$$(date +%s) - $$$$(cat $(LOGS)/$(1).start) )) s" > $(LOGS)/$(1).time
	@touch $$@
endef

$(eval $(call layout_stage,2_1_floorplan,$(FLOORPLAN_DB),$(SYNTH_NETLIST),floorplan.tcl))
$(eval $(call layout_stage,2_2_scan_swap,$(SCAN_DB),$(FLOORPLAN_DB),scan_swap.tcl))
$(eval $(call layout_stage,3_1_place_global,$(GLOBAL_DB),$(SCAN_DB),place_global.tcl))
$(eval $(call layout_stage,3_2_scan_chains,$(CHAINS_DB),$(GLOBAL_DB),scan_chains.tcl,flow/common/spare_cells.tcl $(SPARE_INPUTS)))
$(eval $(call layout_stage,3_3_repair,$(REPAIR_DB),$(CHAINS_DB),repair.tcl,flow/common/scan_enable.tcl))
$(eval $(call layout_stage,3_4_place_detail,$(PLACED_DB),$(REPAIR_DB),place_detail.tcl))

# Clock tree and routing
# Routing stages take ROUTE_THREADS, the others THREADS.
CTS_DB    := $(BUILD)/4_1_clock_tree.odb
GROUTE_DB := $(BUILD)/5_1_global_route.odb
ROUTE_DB  := $(BUILD)/5_2_detail_route.odb
FINAL_DB  := $(BUILD)/6_final.odb
FINAL_DEF := $(FINAL_DB:.odb=.def)
FINAL_GDS := $(FINAL_DB:.odb=.gds)

ROUTE_THREADS ?= 8
export ROUTE_THREADS

# A level whose flow has a detailed routing stage is built and checked through it.
ROUTES := $(wildcard $(FLOW_DIR)/detail_route.tcl)

$(eval $(call layout_stage,4_1_clock_tree,$(CTS_DB),$(PLACED_DB),clock_tree.tcl,flow/common/clock_report.tcl $(CTS_INPUTS)))
$(eval $(call layout_stage,5_1_global_route,$(GROUTE_DB),$(CTS_DB),global_route.tcl,$(GROUTE_INPUTS)))
$(eval $(call layout_stage,5_2_detail_route,$(ROUTE_DB),$(GROUTE_DB),detail_route.tcl,$(ROUTE_INPUTS)))

# A level with a timing ECO script repairs its last misses on the routed wires
# before the fill.
ECO_DB  := $(BUILD)/5_3_timing_eco.odb
FILL_IN := $(if $(wildcard $(FLOW_DIR)/timing_eco.tcl),$(ECO_DB),$(ROUTE_DB))
$(if $(wildcard $(FLOW_DIR)/timing_eco.tcl),$(eval $(call layout_stage,5_3_timing_eco,$(ECO_DB),$(ROUTE_DB),timing_eco.tcl,$(ECO_INPUTS))))

# A level with an electrical ECO script then repairs the slew and load misses
# that the timing ECO's last route left, routing only the nets it changed.
ELECTRICAL_DB := $(BUILD)/5_4_electrical_eco.odb
$(if $(wildcard $(FLOW_DIR)/electrical_eco.tcl),$(eval $(call layout_stage,5_4_electrical_eco,$(ELECTRICAL_DB),$(FILL_IN),electrical_eco.tcl,$(ELECTRICAL_INPUTS))))
FILL_IN := $(if $(wildcard $(FLOW_DIR)/electrical_eco.tcl),$(ELECTRICAL_DB),$(FILL_IN))
$(eval $(call layout_stage,6_1_fill,$(FINAL_DB),$(FILL_IN),fill.tcl))

.PHONY: cts groute route
cts:    $(CTS_DB)
groute: $(GROUTE_DB)
route:  $(FINAL_DB)

# Placed timing in each sign-off mode
MODES    := func shift
mode_sdc  = constraints/$(LEVEL)_$(1).sdc $(filter-out %_flow.sdc,$(SDC_FILES))

$(STAMPS)/3_5_placed_timing.stamp: $(PLACED_DB) $(KIT_VIEWS) $(LEVEL_INPUTS) FORCE
	@scripts/stamp.sh $@ $(PLACED_DB) flow/common/report_timing.tcl flow/common/load.tcl \
	    $(foreach mode,$(MODES),$(call mode_sdc,$(mode))) $(KIT_VIEWS) $(LEVEL_INPUTS) -- $(PNR_WORDS)

$(PLACED_REPORT): $(STAMPS)/3_5_placed_timing.stamp
	@echo "placed timing of $(LEVEL)"
	@$(foreach mode,$(MODES),MODE=$(mode) SDC_FILES="$(call mode_sdc,$(mode))" \
	    $(call run_pnr,flow/common/report_timing.tcl,$(PLACED_DB),none,$(LOGS)/3_5_timing_$(mode).log) &&) true
	@cat $(foreach mode,$(MODES),$(REPORTS)/placed_timing_$(mode).rpt) > $@
	@cat $@

# Parasitics of the routed level at each corner
# Extraction runs in OpenROAD on the routed DEF, as sign-off's does, so that
# the views and routed timing see sign-off's parasitics.
SPEF_CORNERS  := ss ff tt
FINAL_SPEF    := $(foreach corner,$(SPEF_CORNERS),$(FINAL_DB:.odb=_$(corner).spef))
ROUTED_REPORT := $(REPORTS)/6_3_routed_timing.rpt

EXTRACT_VERSION := $(strip $(shell openroad -version 2>&1))
EXTRACT_WORDS   := "$(EXTRACT_VERSION)" $(TECH_LEF) $(CELL_LEF) $(RCX_MAX) $(RCX_MIN) $(RCX_NOM)

# Usage: $(call run_extract,DEF,LOG)
run_extract = IN=$(1) openroad -exit -no_splash -no_init -threads $(THREADS) -log $(2) flow/common/extract.tcl \
    > /dev/null || { tail -n 20 $(2); false; }

$(STAMPS)/6_2_extract.stamp: $(FINAL_DB) $(KIT_VIEWS) $(LEVEL_INPUTS) FORCE
	@scripts/stamp.sh $@ $(FINAL_DEF) flow/common/extract.tcl $(KIT_VIEWS) $(LEVEL_INPUTS) -- $(EXTRACT_WORDS)

$(FINAL_SPEF) &: $(STAMPS)/6_2_extract.stamp
	@echo "extraction of $(LEVEL)"
	@$(call run_extract,$(FINAL_DEF),$(LOGS)/6_2_extract.log)

# Routed timing in each sign-off mode
$(STAMPS)/6_3_routed_timing.stamp: $(FINAL_SPEF) $(KIT_VIEWS) $(LEVEL_INPUTS) $(ROUTED_INPUTS) FORCE
	@scripts/stamp.sh $@ $(FINAL_DB) $(FINAL_SPEF) flow/common/report_timing.tcl flow/common/load.tcl \
	    flow/common/clock_report.tcl $(foreach mode,$(MODES),$(call mode_sdc,$(mode))) $(KIT_VIEWS) $(LEVEL_INPUTS) \
	    $(ROUTED_INPUTS) -- $(PNR_WORDS)

$(ROUTED_REPORT): $(STAMPS)/6_3_routed_timing.stamp
	@echo "routed timing of $(LEVEL)"
	@$(foreach mode,$(MODES),STAGE=routed MODE=$(mode) SDC_FILES="$(call mode_sdc,$(mode))" $(ROUTED_ENV) \
	    $(call run_pnr,flow/common/report_timing.tcl,$(FINAL_DB),none,$(LOGS)/6_3_timing_$(mode).log) &&) true
	@cat $(foreach mode,$(MODES),$(REPORTS)/routed_timing_$(mode).rpt) > $@
	@cat $@

.PHONY: routed-report
routed-report: $(ROUTED_REPORT)

# GDS of the routed level with the kit's cell layouts, and those of its macros
GDS_CELLS := $(KIT_DIR)/gds/sky130_fd_sc_hd.gds $(EXTRA_GDS)
GDS_MAP   := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map

$(FINAL_GDS): $(FINAL_DB) flow/common/def_to_gds.py $(GDS_CELLS) $(KIT_VIEWS)
	@echo "GDS of $(LEVEL)"
	@klayout -zz -r flow/common/def_to_gds.py -rd def=$(abspath $(FINAL_DEF)) -rd gds=$(abspath $@) \
	    -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(EXTRA_LEFS))" -rd cells="$(abspath $(GDS_CELLS))" \
	    -rd layer_map=$(GDS_MAP) > $(LOGS)/6_4_gds.log 2>&1 || { cat $(LOGS)/6_4_gds.log; rm -f $@; false; }
	@tail -n 1 $(LOGS)/6_4_gds.log

.PHONY: gds
gds: $(FINAL_GDS)

# Views of the lane for the top
include flow/lane/lane.mk

# Picture of the placed layout
PLACED_IMAGE := $(BUILD)/$(patsubst kcp_%,%,$(LEVEL))_placed.png

$(PLACED_IMAGE): $(PLACED_DB) flow/common/layout_image.tcl $(KIT_VIEWS)
	@echo "picture of $(LEVEL)"
	@DEF=$(PLACED_DB:.odb=.def) IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -threads $(THREADS) -log $(LOGS)/image.log flow/common/layout_image.tcl > /dev/null

ROUTED_IMAGE := $(BUILD)/$(patsubst kcp_%,%,$(LEVEL))_routed.png

$(ROUTED_IMAGE): $(FINAL_DB) flow/common/layout_image.tcl $(KIT_VIEWS)
	@echo "picture of routed $(LEVEL)"
	@DEF=$(FINAL_DEF) IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -threads $(THREADS) -log $(LOGS)/image_routed.log flow/common/layout_image.tcl > /dev/null

.PHONY: image
image: $(PLACED_IMAGE) $(ROUTED_IMAGE)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# The last netlist of the flow against the RTL, with scan held off and the scan
# outputs, which the RTL ties low, taken off both sides.

LAST_DB      := $(if $(ROUTES),$(FINAL_DB),$(PLACED_DB))
EQUIV_DIR    := $(BUILD)/equiv
SCAN_OUTPUTS := scan_out

$(STAMPS)/equiv.stamp: $(LAST_DB) $(SYNTH_NETLIST) FORCE
	@scripts/stamp.sh $@ $(LAST_DB) $(RTL_FILES) tools/equiv.sh flow/common/drop_ports.tcl $(KIT_VIEWS) $(LEVEL_INPUTS) -- \
	    "$(EQUIV_VERSION)" "$(SYNTH_VERSION)" $(SLOW_LIB) "$(EQUIV_BYPASS)" "$(EQUIV_RESET)" "$(EQUIV_RESET_CYCLES)"

$(EQUIV_DIR)/verdict.txt: $(STAMPS)/equiv.stamp
	@mkdir -p $(EQUIV_DIR) $(LOGS)
	@echo "equivalence of $(LEVEL)"
	@PORTS="$(SCAN_OUTPUTS)*" $(call run_pnr,flow/common/drop_ports.tcl,$(LAST_DB),$(EQUIV_DIR)/netlist.v,$(LOGS)/equiv_netlist.log)
	$(call run_equiv,$(EQUIV_DIR),$(EQUIV_DIR)/netlist.v,$(BUILD)/synth_stages,$(SCAN_OUTPUTS),scan_en: 0)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# check runs the items below on every level that has a sign-off configuration,
# counts the results and fails if any item failed. The lane's views item writes
# the views that the top's views item then requires.

CHECK_LEVELS := $(foreach level,$(LEVELS),$(if $(wildcard signoff/$(level).toml),$(level)))
PLACED_DEF   := $(PLACED_DB:.odb=.def)
SIGNOFF      := signoff run -j $(THREADS) signoff/$(LEVEL).toml

# A level is checked through detailed routing once its flow has a routing
# stage, and through placement until then.
ifneq ($(ROUTES),)
CHECK_ITEMS  := signoff-source flow views routed-slack route-check signoff-early floorplan-check equiv
FLOW_REPORT  := $(ROUTED_REPORT)
else
CHECK_ITEMS  := signoff-source flow views placed-slack signoff-early floorplan-check equiv
FLOW_REPORT  := $(PLACED_REPORT)
endif

.PHONY: flow check-items signoff-source placed-slack routed-slack route-check signoff-early \
        floorplan-check equiv signoff signoff-level signoff-slack own-checks eco-signoff own-checks-eco

flow: $(FLOW_REPORT)

check-items:
	@echo $(CHECK_ITEMS)

signoff-source:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/$(LEVEL).bench

# Negative slack fails unless signoff/pending holds a row LEVEL_placed_slack
# or LEVEL_routed_slack.
placed-slack routed-slack: %-slack: $(FLOW_REPORT)
	@awk '$$3 + 0 < 0 { print "negative $* slack: " $$0; bad = 1 } END { exit bad }' $(FLOW_REPORT) || \
	    { grep -q '^$(LEVEL)_$*_slack ' signoff/pending && echo "listed in signoff/pending"; }

# Router violations and antenna violations fail unless signoff/pending holds a
# row LEVEL_route_drc or LEVEL_antennas; an unrouted net always fails.
ROUTE_CHECK := $(REPORTS)/6_1_route_check.rpt

route-check: $(FINAL_DB)
	@cat $(ROUTE_CHECK)
	@awk '/^router violations/ { found++; if ($$3 > 0) exit 1 } END { exit found != 1 }' $(ROUTE_CHECK) || \
	    { grep -q '^$(LEVEL)_route_drc ' signoff/pending && echo "router violations listed in signoff/pending"; }
	@awk '/^antenna violations/ { found++; if ($$3 > 0) exit 1 } END { exit found != 1 }' $(ROUTE_CHECK) || \
	    { grep -q '^$(LEVEL)_antennas ' signoff/pending && echo "antenna violations listed in signoff/pending"; }
	@awk '/^unrouted nets/ { found++; if ($$3 > 0) exit 1 } END { exit found != 1 }' $(ROUTE_CHECK)

signoff-early: $(PLACED_DB)
	$(SIGNOFF) --early $(PLACED_DEF)

floorplan-check: $(PLACED_DB) $(KIT_VIEWS)
	python3 checks/floorplan_check.py --level $(LEVEL) --def $(PLACED_DEF) --flow $(FLOW_DIR) \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(EXTRA_LEFS),--lef $(lef)) --report $(REPORTS)/floorplan_check.rpt

equiv: $(EQUIV_DIR)/verdict.txt

# Sign-off of one level: every check, or timing and electrical alone between layouts
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-level: $(FINAL_GDS) $(FINAL_DEF) $(SYNTH_NETLIST)
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/$(LEVEL)

signoff-slack: $(FINAL_DEF) $(SYNTH_NETLIST)
	$(SIGNOFF) --only slack,electrical --out build/signoff/$(LEVEL).slack

# The items of every level that has a sign-off configuration and those of the
# ECO stage run as two jobs side by side: the source checks of both levels, and
# the layout chain of the lane, the top and the top's ECO stage
# (scripts/check.sh). Every item counts, and any failure fails. The ECO stage
# is checked through its stage, its routed checks, its equivalence, its move,
# pin and spare checks and those checks' bad inputs.
empty :=
space := $(empty) $(empty)
comma := ,
routes_of       = $(wildcard flow/$(patsubst kcp_%,%,$(1))/detail_route.tcl)
layout_items_of = $(if $(call routes_of,$(1)),flow views routed-slack route-check signoff-early floorplan-check equiv \
                      spare-check,flow views placed-slack signoff-early floorplan-check equiv)
job_group       = $(1):$(subst $(space),$(comma),$(strip $(2)))
ECO_CHECK_ITEMS := eco-routed-slack eco-route-check eco-equiv eco-layout-check eco-spare-check eco-lane-check eco-check-bad \
                   eco-spare-check-bad overrun-gates overrun-gates-bad

SOURCE_JOB  = $(subst $(space),;,$(foreach level,$(CHECK_LEVELS),$(call job_group,$(level),signoff-source)) \
                  $(call job_group,kcp_lane,fma-proof fma-bench formal-elaborate formal-elaborate-bad) \
                  $(call job_group,kcp_top,queue-bench queue-bench-bad bank-write-equiv overrun-bench overrun-bench-bad))
LAYOUT_JOB  = $(subst $(space),;,$(foreach level,$(CHECK_LEVELS),$(call job_group,$(level),$(call layout_items_of,$(level)))) \
                  $(call job_group,kcp_top,spare-check-bad) \
                  $(foreach level,$(ECO_LEVELS),$(call job_group,$(level),$(ECO_CHECK_ITEMS))))

check:
	@$(foreach level,$(filter-out $(CHECK_LEVELS),$(LEVELS)),echo "NOTE $(level) is not checked: it has no signoff/$(level).toml";) true
	@$(foreach level,$(CHECK_LEVELS),echo "NOTE $(level) is checked through $(if $(call routes_of,$(level)),detailed routing,placement: its flow does not route yet)";) true
	@echo "NOTE the ECO stage of $(ECO_LEVELS) is checked through its stage, its routed checks, its equivalence and its move, pin and spare checks"
	@scripts/check.sh "$(SOURCE_JOB)" "$(LAYOUT_JOB)"

# Sign-off of the block: each level from its RTL to GDS and the sign-off
# command, the lane first, since the top reads its views and its signed-off
# GDS, then the project's own checks of what the command does not measure.
OWN_CHECKS := fourstate scan-shift latency flat-timing outline-check ir-drop toggle-coverage spare-reports

signoff:
	@failed=0; \
	for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory LEVEL=$$level gds views || failed=$$((failed + 1)); \
	    if $(MAKE) --no-print-directory LEVEL=$$level signoff-level; then \
	        echo "DONE sign-off of $$level"; \
	    else \
	        echo "FAIL sign-off of $$level"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	$(MAKE) --no-print-directory own-checks || failed=$$((failed + 1)); \
	for level in $(ECO_LEVELS); do \
	    if $(MAKE) --no-print-directory LEVEL=$$level eco eco-signoff; then \
	        echo "DONE sign-off of the $$level ECO"; \
	    else \
	        echo "FAIL sign-off of the $$level ECO"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	$(MAKE) --no-print-directory own-checks-eco || failed=$$((failed + 1)); \
	echo "signoff: $$failed failed"; \
	test $$failed -eq 0

# Sign-off of an ECO level, with its own configuration
eco-signoff: $(ECO_FINAL_GDS) $(ECO_FINAL_DB) $(ECO_SYNTH)
	signoff run -j $(THREADS) signoff/$(LEVEL)_eco.toml $(SIGNOFF_FLAGS) --out build/signoff/$(LEVEL)_eco

# The base's own checks, run on the ECO layouts and netlists as they stand,
# with the patched RTL and the ECO sign-off run, into folders of their own,
# and the overrun bench on the ECO's routed netlist and, as its bad input, on
# the base's.
ECO_CHECKS := build/checks/eco
ECO_OWN    := CHECK_FLOW=0 CHECK_DIR=$(ECO_CHECKS) \
              LANE_NETLIST=build/kcp_lane/6_final.v TOP_NETLIST=build/kcp_top_eco/6_final.v \
              FOURSTATE_DESIGN=designs/kcp_top_eco.json \
              FLAT_LANE=build/kcp_lane FLAT_TOP=build/kcp_top_eco FLAT_DIR=$(ECO_CHECKS)/flat_timing \
              OUTLINE_LANE_DEF=build/kcp_lane/6_final.def OUTLINE_TOP_DEF=build/kcp_top_eco/6_final.def \
              OUTLINE_DIR=$(ECO_CHECKS)/outline IR_DIR=$(ECO_CHECKS)/ir_drop \
              IR_LANE_RUN=build/signoff/kcp_lane IR_TOP_RUN=build/signoff/kcp_top_eco IR_TOP_VARIANT=_eco \
              TOGGLE_DIR=$(ECO_CHECKS)/toggle TOGGLE_DESIGNS="designs/kcp_top_eco.json designs/kcp_lane.json"
ECO_OWN_CHECKS := fourstate scan-shift latency flat-timing outline-check ir-drop toggle-coverage \
                  overrun-gates overrun-gates-bad

own-checks-eco:
	@passed=0; failed=0; \
	for item in $(ECO_OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $(ECO_OWN) $$item; then \
	        echo "PASS ECO $$item"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL ECO $$item"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "own checks of the ECO build: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

own-checks:
	@passed=0; failed=0; \
	for item in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$item; then \
	        echo "PASS $$item"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL $$item"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# The report reads the routed level, the record of the spares as they were
# inserted and the level's last whole sign-off run as they stand, and never
# asks the flow to rebuild them, so a missing or stale input fails.

SPARE_DEF    ?= $(FINAL_DEF)
SPARE_RUN    ?= build/signoff/$(LEVEL)
SPARE_RECORD := $(REPORTS)/3_2_spare_cells.rpt
SPARE_BAD    := $(BUILD)/spares_bad
SPARE_OPTION ?= --signoff $(SPARE_RUN)

# Usage: $(call spare_report,DEF,--signoff RUN or --no-power,REPORT)
spare_report = python3 scripts/spare_report.py --level $(LEVEL) --def $(1) --record $(SPARE_RECORD) \
    --settings $(FLOW_DIR)/settings.tcl $(2) \
    $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(EXTRA_LEFS),--lef $(lef)) --report $(3)

.PHONY: spare-report spare-reports spare-report-bad spare-check spare-check-bad

spare-report: $(CELL_LEF)
	$(call spare_report,$(SPARE_DEF),--signoff $(SPARE_RUN),$(REPORTS)/spares.rpt)

# The test command's layouts have no sign-off run, so its check leaves the
# power out and says so.
spare-check: $(FINAL_DB) $(CELL_LEF)
	$(call spare_report,$(SPARE_DEF),--no-power,$(REPORTS)/spares_check.rpt)

spare-reports:
	$(MAKE) --no-print-directory LEVEL=kcp_lane spare-report
	$(MAKE) --no-print-directory LEVEL=kcp_top spare-report

# Faults, each in a copy of the routed level, on the first cluster of the
# record and the first scan flop of the layout:
#   moved    the spare flop 10 um east
#   resized  the spare nand2 as nand2_2
#   rewired  one input of the spare nand2 taken off its tie
#   far      a scan flop 150 um west of the die
#   no_run   no sign-off run to read the power from
spare_first = $(shell awk '$$1 ~ /^spare_.*_flop$$/ { sub(/_flop$$/, "", $$1); print $$1; exit }' $(SPARE_RECORD))

spare-report-bad: $(CELL_LEF)
	@rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)
	awk '$$1 == "-" && $$2 == "$(spare_first)_flop" { $$7 += 10000 } { print }' $(SPARE_DEF) > $(SPARE_BAD)/moved.def
	@$(call expect_failure,$(call spare_report,$(SPARE_BAD)/moved.def,$(SPARE_OPTION),$(SPARE_BAD)/moved.rpt),$(SPARE_BAD)/moved.log,$(spare_first)_flop moved from)
	awk '$$1 == "-" && $$2 == "$(spare_first)_nand2" { $$3 = "sky130_fd_sc_hd__nand2_2" } { print }' $(SPARE_DEF) > $(SPARE_BAD)/resized.def
	@$(call expect_failure,$(call spare_report,$(SPARE_BAD)/resized.def,$(SPARE_OPTION),$(SPARE_BAD)/resized.rpt),$(SPARE_BAD)/resized.log,$(spare_first)_nand2 is a sky130_fd_sc_hd__nand2_2)
	sed 's/ ( $(spare_first)_nand2 A )//' $(SPARE_DEF) > $(SPARE_BAD)/rewired.def
	@$(call expect_failure,$(call spare_report,$(SPARE_BAD)/rewired.def,$(SPARE_OPTION),$(SPARE_BAD)/rewired.rpt),$(SPARE_BAD)/rewired.log,$(spare_first)_nand2/A is on no net)
	awk '!done && $$1 == "-" && $$3 ~ /__sdfxtp_/ && $$2 !~ /^spare_/ { $$7 = -150000; done = 1 } { print }' \
	    $(SPARE_DEF) > $(SPARE_BAD)/far.def
	@$(call expect_failure,$(call spare_report,$(SPARE_BAD)/far.def,$(SPARE_OPTION),$(SPARE_BAD)/far.rpt),$(SPARE_BAD)/far.log,from the nearest spare flop)
	@$(call expect_failure,$(call spare_report,$(SPARE_DEF),--signoff $(SPARE_BAD)/no_run,$(SPARE_BAD)/no_run.rpt),$(SPARE_BAD)/no_run.log,cannot read $(SPARE_BAD)/no_run/report.json)
	@rm -f $(SPARE_BAD)/*.def

# The same faults with the power left out, as the test command runs them
spare-check-bad: $(FINAL_DB)
	@$(MAKE) --no-print-directory spare-report-bad SPARE_OPTION=--no-power

clean-level:
	rm -rf $(BUILD)

FORCE:

-include checks/checks.mk
-include checks/outline/outline.mk
-include checks/flat_timing/flat_timing.mk
-include checks/toggle/toggle.mk

-include eco/eco.mk
-include tests/formal/formal.mk
-include tests/unit/unit.mk
-include tests/unit/overrun.mk
-include flow/common/handoff.mk
