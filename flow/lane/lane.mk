# ------------------------------------------------------------------------------
# lane.mk: the lane's abstract and timing views for the top
# ------------------------------------------------------------------------------
# The views are written from the routed lane with its extracted parasitics,
# in two sets. Sign-off and the hand-off read views written with scan_en
# free, so that shift mode times the enable into each lane at its pin. The
# top's flow reads views written with scan_en held low, as in functional
# mode: the flow times every path at the functional period, and the enable
# tree of a lane takes about 3 ns at ss behind its pin, which that period
# does not leave after the port budget and the top's tree.

ifeq ($(LEVEL),kcp_lane)

VIEW_CORNERS := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
VIEW_DB      := $(FINAL_DB)

VIEW_DIR      := $(BUILD)/views
FLOW_VIEW_DIR := $(BUILD)/flow_views
VIEW_LEF      := $(VIEW_DIR)/kcp_lane.lef
view_lib       = $(VIEW_DIR)/kcp_lane_$(1).lib
flow_view_lib  = $(FLOW_VIEW_DIR)/kcp_lane_$(1).lib

# Constraints of each set, without drivers. They are written on every call,
# since the stamps below hash their content.
VIEW_SDC_FILES      := constraints/kcp_lane_flow.sdc constraints/kcp_lane_ports.sdc
FLOW_VIEW_SDC_FILES := constraints/kcp_lane_func.sdc constraints/kcp_lane_ports.sdc

# Usage: $(call view_constraints,FILE,SOURCES)
define view_constraints
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@grep -hv '^ *set_driving_cell' $(2) > $$@
endef

$(eval $(call view_constraints,$(VIEW_DIR)/kcp_lane_views.sdc,$(VIEW_SDC_FILES)))
$(eval $(call view_constraints,$(FLOW_VIEW_DIR)/kcp_lane_views.sdc,$(FLOW_VIEW_SDC_FILES)))

# One set of views, one corner a session. The slow corner's session of the
# sign-off set also writes the abstract.
# Usage: $(call view_set,DIR,STAMP,DB,SPEF,LEF or empty,LOG PREFIX,REPORT DIR)
define view_set
$(2): $(4) $(1)/kcp_lane_views.sdc FORCE
	@scripts/stamp.sh $$@ $(3) $(4) $(1)/kcp_lane_views.sdc flow/lane/views.tcl flow/common/load.tcl \
	    flow/common/clock_report.tcl $(KIT_VIEWS) -- $(PNR_WORDS)

$(1)/kcp_lane_%.lib: $(2)
	@mkdir -p $(dir $(6)) $(7)
	@echo "$$* view of $(LEVEL) in $(1)"
	@CORNER=$$* SDC_FILES=$(1)/kcp_lane_views.sdc REPORT_DIR=$(7) \
	    $(if $(5),$$(if $$(filter ss_100C_1v60,$$*),LEF_OUT=$(5))) \
	    $$(call run_pnr,flow/lane/views.tcl,$(3),$$@,$(6)_$$*.log)
endef

$(eval $(call view_set,$(VIEW_DIR),$(STAMPS)/views.stamp,$(VIEW_DB),$(FINAL_SPEF),$(VIEW_LEF),$(LOGS)/views,$(REPORTS)))
$(eval $(call view_set,$(FLOW_VIEW_DIR),$(STAMPS)/flow_views.stamp,$(VIEW_DB),$(FINAL_SPEF),,$(LOGS)/flow_views,$(REPORTS)/flow_views))

$(VIEW_LEF): $(call view_lib,ss_100C_1v60)

.PHONY: views
views: $(VIEW_LEF) $(foreach corner,$(VIEW_CORNERS),$(call view_lib,$(corner)) $(call flow_view_lib,$(corner)))

endif
