# ------------------------------------------------------------------------------
# top.mk: macro views and inputs of the top level
# ------------------------------------------------------------------------------

ifeq ($(LEVEL),kcp_top)

VIEWS    := $(BUILD)/views
CORNERS  := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
KIT_LIBS := $(KIT_DIR)/lib

# ------------------------------------------------------------------------------
# SRAM
# ------------------------------------------------------------------------------
# The kit's Liberty is typical only, and its 0.04 ns transition limit on the
# address and mask pins stops electrical repair, since no cell meets it. The
# run-time copy drops that limit; the constraints set their own. The LEF copy
# gives every input a gate area, so that antenna repair sees the nets into it.

SRAM     := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIB := $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := $(VIEWS)/$(SRAM).lef

$(SRAM_LIB): $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

$(SRAM_LEF): $(SRAM_KIT)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	awk '/^ *PIN /{pin=1} pin && /DIRECTION INPUT/{print; print "      ANTENNAGATEAREA 0.06 ;"; pin=0; next} \
	     /DIRECTION/{pin=0} {print}' $< > $@

# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------
# The lane's flow writes its abstract and one timing view a corner. The top's
# flow reads the set written with scan_en held low (flow/lane/lane.mk).

LANE_VIEWS := build/kcp_lane/flow_views
LANE_LEF   := build/kcp_lane/views/kcp_lane.lef
lane_lib    = $(LANE_VIEWS)/kcp_lane_$(1).lib

$(LANE_LEF) $(foreach corner,$(CORNERS),$(call lane_lib,$(corner))):
	@echo "$@ is missing: run make LEVEL=kcp_lane views first"
	@false

TOP_VIEWS := $(SRAM_LIB) $(SRAM_LEF) $(LANE_LEF) $(foreach corner,$(CORNERS),$(call lane_lib,$(corner)))

.PHONY: views
views: $(TOP_VIEWS)

# ------------------------------------------------------------------------------
# Synthesis and layout inputs
# ------------------------------------------------------------------------------
# The lane is a hardened block, timed by its view.

BLACKBOXES := kcp_lane
EXTRA_LIBS := $(SRAM_LIB) $(call lane_lib,ss_100C_1v60)

export EXTRA_LEFS    := $(SRAM_LEF) $(LANE_LEF)
export EXTRA_LIBS_SS := $(SRAM_LIB) $(call lane_lib,ss_100C_1v60)
export EXTRA_LIBS_FF := $(SRAM_LIB) $(call lane_lib,ff_n40C_1v95)
export EXTRA_LIBS_TT := $(SRAM_LIB) $(call lane_lib,tt_025C_1v80)

LEVEL_INPUTS := $(TOP_VIEWS)

# The routed timing in the sign-off modes reads the lane views that sign-off
# reads, in which shift mode times scan_en into each lane.
SIGNOFF_LANE_VIEWS := build/kcp_lane/views
ROUTED_INPUTS      := $(foreach corner,$(CORNERS),$(SIGNOFF_LANE_VIEWS)/kcp_lane_$(corner).lib)

ROUTED_ENV         := EXTRA_LIBS_SS="$(SRAM_LIB) $(SIGNOFF_LANE_VIEWS)/kcp_lane_ss_100C_1v60.lib" \
                      EXTRA_LIBS_FF="$(SRAM_LIB) $(SIGNOFF_LANE_VIEWS)/kcp_lane_ff_n40C_1v95.lib" \
                      EXTRA_LIBS_TT="$(SRAM_LIB) $(SIGNOFF_LANE_VIEWS)/kcp_lane_tt_025C_1v80.lib"

SPARE_INPUTS  := flow/top/spare_places.tcl
CTS_INPUTS    := flow/top/clock_levels.tcl flow/top/legalize.tcl
GROUTE_INPUTS := flow/common/clock_report.tcl flow/top/clock_levels.tcl flow/top/legalize.tcl \
                 flow/common/late_nets.tcl flow/top/north_writes.tcl tools/route_hooks.tcl
ROUTE_INPUTS  := $(GROUTE_INPUTS)
ECO_INPUTS    := $(GROUTE_INPUTS) flow/top/eco_rounds.tcl
ELECTRICAL_INPUTS := flow/top/legalize.tcl flow/top/eco_rounds.tcl

# The GDS takes the lane's routed layout and the kit's bank layout as they
# stand, at run time.
LANE_GDS  := build/kcp_lane/6_final.gds
EXTRA_GDS := $(LANE_GDS) $(SRAM_KIT)/gds/$(SRAM).gds

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# The lockup latches sit only between a lane's scan output and the scan input
# of a top flop, which the proof holds unselected (scan_en at 0), and the scan
# outputs are taken off both sides. The latches are then unobservable, and the
# proof's copy of the netlist replaces each by a wire from D to Q, since the
# proof stops at a clocked cell that has no partner in the RTL. Should a latch
# ever feed anything else, the lane's scan output would reach the function and
# the proof would fail.

export EQUIV_BYPASS := scan_lockup_*

# The clock tree copies each clock gate whose registers lie under several taps,
# and the proof finds no relation between such copies and the RTL's one gate
# from an unknown start. It starts instead from a reset held for the
# specification's minimum of 8 cycles.
export EQUIV_RESET        := rst_n: 0
export EQUIV_RESET_CYCLES := 8

endif
