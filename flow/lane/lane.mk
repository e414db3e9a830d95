# ------------------------------------------------------------------------------
# lane.mk: the lane's abstract and timing views for the top
# ------------------------------------------------------------------------------
# The views are written from the routed lane with its extracted parasitics.

ifeq ($(LEVEL),kcp_lane)

VIEW_DIR     := $(BUILD)/views
VIEW_CORNERS := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
VIEW_DB      := $(FINAL_DB)
VIEW_SDC     := $(VIEW_DIR)/kcp_lane_views.sdc
VIEW_LEF     := $(VIEW_DIR)/kcp_lane.lef
view_lib      = $(VIEW_DIR)/kcp_lane_$(1).lib

# Functional mode constraints without drivers
$(VIEW_SDC): constraints/kcp_lane_func.sdc constraints/kcp_lane_ports.sdc
	@mkdir -p $(@D)
	grep -hv '^ *set_driving_cell' $^ > $@

$(STAMPS)/views.stamp: $(FINAL_SPEF) $(VIEW_SDC) FORCE
	@scripts/stamp.sh $@ $(VIEW_DB) $(FINAL_SPEF) $(VIEW_SDC) flow/lane/views.tcl flow/common/load.tcl \
	    flow/common/clock_report.tcl $(KIT_VIEWS) -- $(PNR_WORDS)

# The slow corner's session also writes the abstract.
$(VIEW_DIR)/kcp_lane_%.lib: $(STAMPS)/views.stamp
	@mkdir -p $(LOGS)
	@echo "$* view of $(LEVEL)"
	@CORNER=$* SDC_FILES=$(VIEW_SDC) \
	    $(if $(filter ss_100C_1v60,$*),LEF_OUT=$(VIEW_LEF)) \
	    $(call run_pnr,flow/lane/views.tcl,$(VIEW_DB),$@,$(LOGS)/views_$*.log)

$(VIEW_LEF): $(call view_lib,ss_100C_1v60)

.PHONY: views
views: $(VIEW_LEF) $(foreach corner,$(VIEW_CORNERS),$(call view_lib,$(corner)))

endif
