# ------------------------------------------------------------------------------
# handoff.mk: hand-off views of the signed-off design
# ------------------------------------------------------------------------------
# Every file is copied from, or written on, the routed database of its level as
# it stands, and the parasitics from the level's whole sign-off run. Every
# timing session reads those files, which sign-off timed, and not the flow's
# own extraction, whose values equal them on the same DEF. Nothing here asks
# the flow to rebuild a level, so a missing build or view fails the set.
# make handoff writes one set, release, from the signed-off builds; a late
# change's ECO build can be written as a set of its own by naming its builds
# and runs in the HANDOFF_BUILD_ and HANDOFF_SIGNOFF_ variables.

HANDOFF_ROOT    ?= build/handoff
HANDOFF_SET     ?= release
HANDOFF_LEVELS  := kcp_lane kcp_top
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80

# Builds and the folders of their whole sign-off runs
HANDOFF_BUILD_kcp_lane   ?= build/kcp_lane
HANDOFF_BUILD_kcp_top    ?= build/kcp_top
HANDOFF_SIGNOFF_kcp_lane ?= build/signoff/kcp_lane
HANDOFF_SIGNOFF_kcp_top  ?= build/signoff/kcp_top

# The bank views are the top flow's run-time copies of the kit's.
HANDOFF_BANK_LEF := build/kcp_top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
HANDOFF_BANK_LIB := build/kcp_top/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

SET_DIR     := $(HANDOFF_ROOT)/$(HANDOFF_SET)
SET_WORK    := $(HANDOFF_ROOT)/work/$(HANDOFF_SET)

LANE_BUILD := $(HANDOFF_BUILD_kcp_lane)
TOP_BUILD  := $(HANDOFF_BUILD_kcp_top)

.PHONY: handoff handoff-eco handoff-set handoff-port-arrival port-arrival handoff-port-slacks handoff-bad

# Sessions run THREADS at a time on one thread each, since the timer's sessions
# use little more than one.
handoff:
	$(MAKE) --no-print-directory -j $(THREADS) --output-sync=target THREADS=1 HANDOFF_SET=release handoff-set

# The ECO top's set, with the base lane: the same views, written on the ECO
# build and its whole sign-off run
handoff-eco:
	$(MAKE) --no-print-directory -j $(THREADS) --output-sync=target THREADS=1 HANDOFF_SET=eco \
	    HANDOFF_BUILD_kcp_top=build/kcp_top_eco HANDOFF_SIGNOFF_kcp_top=build/signoff/kcp_top_eco handoff-set

port-arrival: handoff-port-arrival

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

handoff_layout = $(addprefix $(1)/,6_final.odb 6_final.def 6_final.gds 6_final.v)

HANDOFF_LANE_VIEWS := $(LANE_BUILD)/views/kcp_lane.lef \
                      $(foreach corner,$(HANDOFF_CORNERS),$(LANE_BUILD)/views/kcp_lane_$(corner).lib)

# Constraints as the sign-off run's timer held them, which name its reference
# registers
# Usage: $(call handoff_reference,LEVEL,MODE,CORNER)
handoff_reference = $(HANDOFF_SIGNOFF_$(1))/timing/$(2)/$(3)/effective.sdc

# Report and extraction of the level's whole sign-off run
handoff_signoff = $(HANDOFF_SIGNOFF_$(1))/report.json \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF_$(1))/parasitics/$(corner).spef \
                      $(foreach mode,$(HANDOFF_MODES),$(call handoff_reference,$(1),$(mode),$(corner))))

HANDOFF_INPUTS_kcp_lane := $(call handoff_layout,$(LANE_BUILD)) $(HANDOFF_LANE_VIEWS) $(call handoff_signoff,kcp_lane)
HANDOFF_INPUTS_kcp_top  := $(call handoff_layout,$(TOP_BUILD)) $(HANDOFF_LANE_VIEWS) $(call handoff_signoff,kcp_top) \
                           $(HANDOFF_BANK_LEF) $(HANDOFF_BANK_LIB)

# Views that a session of each level reads besides the kit's
HANDOFF_ENV_kcp_lane := EXTRA_LEFS= EXTRA_LIBS_SS= EXTRA_LIBS_FF= EXTRA_LIBS_TT=
HANDOFF_ENV_kcp_top  := EXTRA_LEFS="$(HANDOFF_BANK_LEF) $(LANE_BUILD)/views/kcp_lane.lef" \
    EXTRA_LIBS_SS="$(HANDOFF_BANK_LIB) $(LANE_BUILD)/views/kcp_lane_ss_100C_1v60.lib" \
    EXTRA_LIBS_FF="$(HANDOFF_BANK_LIB) $(LANE_BUILD)/views/kcp_lane_ff_n40C_1v95.lib" \
    EXTRA_LIBS_TT="$(HANDOFF_BANK_LIB) $(LANE_BUILD)/views/kcp_lane_tt_025C_1v80.lib"

# Sign-off constraints of each mode, as the flow's routed timing reads them
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval HANDOFF_SDC_$(level)_$(mode) := \
    constraints/$(level)_$(mode).sdc $(filter-out %_flow.sdc,$(call json,designs/$(level).json,d["flow"]["sdc"])))))
handoff_mode_sdc = $(HANDOFF_SDC_$(1)_$(2))

# Every input present, or each missing one named
# Usage: $(call handoff_require,FILES)
handoff_require = missing=0; for file in $(1); do \
    [ -f $$file ] || { echo "hand-off: $$file is missing"; missing=1; }; done; \
    test $$missing -eq 0 || { echo "hand-off: a build or sign-off run is missing or incomplete"; false; }

# What a hand-off file was made from, for the manifest
# Usage: $(call handoff_source,FILE,SOURCE)
handoff_source = mkdir -p $(dir $(SET_WORK)/sources/$(patsubst $(SET_DIR)/%,%,$(1))) && \
    echo "$(2)" > $(SET_WORK)/sources/$(patsubst $(SET_DIR)/%,%,$(1))

# The build and the commit of its inputs, for file headers, at run time
# Usage: $(call handoff_build_source,BUILD)
handoff_build_source = $$(python3 flow/common/handoff_manifest.py source $(1))

# Usage: $(call handoff_session,LEVEL,SCRIPT,IN,OUT,LOG)
handoff_session = $(HANDOFF_ENV_$(1)) $(call run_pnr,$(2),$(3),$(4),$(5))

# Timing sessions run in OpenROAD, which sign-off times with, on the routed DEF
# (flow/common/handoff_load.tcl says why).
# Usage: $(call handoff_timing,LEVEL,SCRIPT,BUILD,OUT,LOG)
handoff_timing = $(HANDOFF_ENV_$(1)) IN=$(3)/6_final.def OUT=$(4) \
    openroad -exit -no_splash -threads $(THREADS) $(2) > $(5) 2>&1 || { tail -n 20 $(5); false; }

# Sign-off parasitics of a level at one corner, as the set holds them
# Usage: $(call handoff_spef,LEVEL,CORNER)
handoff_spef = $(SET_DIR)/$(1)/$(1)_$(2).spef

# Scripts that every timing session sources
HANDOFF_TCL := flow/common/handoff_load.tcl

# ------------------------------------------------------------------------------
# Each level
# ------------------------------------------------------------------------------
# Usage: $(call handoff_level,LEVEL,BUILD)

define handoff_level
$(SET_WORK)/$(1).stamp: $(KIT_VIEWS) FORCE
	@mkdir -p $$(@D)
	@$$(call handoff_require,$(HANDOFF_INPUTS_$(1)))
	@python3 flow/common/handoff_manifest.py run $(HANDOFF_SIGNOFF_$(1)) $(2)
	@scripts/stamp.sh $$@ $(HANDOFF_INPUTS_$(1)) -- $(PNR_WORDS)

# Layout and routed netlist as the flow wrote them
$(SET_DIR)/$(1)/$(1).gds: $(SET_WORK)/$(1).stamp
	@mkdir -p $$(@D)
	cp $(2)/6_final.gds $$@
	@$$(call handoff_source,$$@,copy of $(2)/6_final.gds)

$(SET_DIR)/$(1)/$(1).v: $(SET_WORK)/$(1).stamp
	@mkdir -p $$(@D)
	cp $(2)/6_final.v $$@
	@$$(call handoff_source,$$@,copy of $(2)/6_final.v)

# Netlist with supplies, written from the final database
$(SET_DIR)/$(1)/$(1)_pg.v $(if $(filter kcp_top,$(1)),$(SET_DIR)/$(1)/$(1).lef) &: \
        $(SET_WORK)/$(1).stamp flow/common/handoff_netlist.tcl flow/common/load.tcl
	@mkdir -p $$(@D) $(SET_WORK)/logs
	@echo "netlist with supplies$(if $(filter kcp_top,$(1)), and abstract) of $(2)"
	@NETLIST_OUT=$(SET_DIR)/$(1)/$(1)_pg.v $(if $(filter kcp_top,$(1)),LEF_OUT=$(SET_DIR)/$(1)/$(1).lef) \
	    $$(call handoff_session,$(1),flow/common/handoff_netlist.tcl,$(2)/6_final.odb,none,$(SET_WORK)/logs/$(1)_netlist.log)
	@$$(call handoff_source,$(SET_DIR)/$(1)/$(1)_pg.v,flow/common/handoff_netlist.tcl on $(2)/6_final.odb)
	$(if $(filter kcp_top,$(1)),@$$(call handoff_source,$(SET_DIR)/$(1)/$(1).lef,flow/common/handoff_netlist.tcl on $(2)/6_final.odb))
endef

# Parasitics of one corner from the sign-off run
# Usage: $(call handoff_corner,LEVEL,RUN,CORNER)
define handoff_corner
$(SET_DIR)/$(1)/$(1)_$(3).spef: $(SET_WORK)/$(1).stamp
	@mkdir -p $$(@D)
	cp $(2)/parasitics/$(3).spef $$@
	@$$(call handoff_source,$$@,copy of $(2)/parasitics/$(3).spef from the whole sign-off run)
endef

# Usage: $(call handoff_mode,LEVEL,BUILD,MODE,CORNER)
define handoff_mode
$(SET_DIR)/$(1)/$(1)_$(3)_$(4).sdc $(SET_WORK)/sdc/$(1)_$(3)_$(4)_views.sdc &: \
        $(SET_WORK)/$(1).stamp $(call handoff_mode_sdc,$(1),$(3)) $(call handoff_spef,$(1),$(4)) \
        flow/common/standalone_sdc.tcl flow/common/clock_arrival.tcl $(HANDOFF_TCL) flow/common/handoff_manifest.py
	@mkdir -p $(SET_DIR)/$(1) $(SET_WORK)/sdc $(SET_WORK)/logs
	@echo "stand-alone $(3) constraints of $(2) at $(4)"
	@origin="$$(call handoff_build_source,$(2))" && \
	    CORNER=$(4) MODE=$(3) SOURCE="$$$$origin" SDC_FILES="$(call handoff_mode_sdc,$(1),$(3))" SPEF=$(call handoff_spef,$(1),$(4)) \
	    REFERENCE_SDC=$(call handoff_reference,$(1),$(3),$(4)) \
	    VIEW_OUT=$(SET_WORK)/sdc/$(1)_$(3)_$(4)_views.sdc \
	    $$(call handoff_timing,$(1),flow/common/standalone_sdc.tcl,$(2),$(SET_DIR)/$(1)/$(1)_$(3)_$(4).sdc,$(SET_WORK)/logs/$(1)_$(3)_$(4)_sdc.log)
	@$$(call handoff_source,$(SET_DIR)/$(1)/$(1)_$(3)_$(4).sdc,flow/common/standalone_sdc.tcl from $(call handoff_mode_sdc,$(1),$(3)) on $(2)/6_final.def, \
	    its reference registers as in $(call handoff_reference,$(1),$(3),$(4)))

# Port slacks with the source constraints and with the stand-alone ones
$(SET_WORK)/slacks/$(1)_$(3)_$(4)_source.rpt: $(SET_WORK)/$(1).stamp $(call handoff_mode_sdc,$(1),$(3)) \
        $(call handoff_spef,$(1),$(4)) flow/common/port_slacks.tcl $(HANDOFF_TCL)
	@mkdir -p $$(@D) $(SET_WORK)/logs
	@CORNER=$(4) MODE=$(3) SDC_FILES="$(call handoff_mode_sdc,$(1),$(3))" SPEF=$(call handoff_spef,$(1),$(4)) \
	    $$(call handoff_timing,$(1),flow/common/port_slacks.tcl,$(2),$$@,$(SET_WORK)/logs/$(1)_$(3)_$(4)_source.log)

$(SET_WORK)/slacks/$(1)_$(3)_$(4)_standalone.rpt: $(SET_DIR)/$(1)/$(1)_$(3)_$(4).sdc \
        $(call handoff_spef,$(1),$(4)) flow/common/port_slacks.tcl $(HANDOFF_TCL)
	@mkdir -p $$(@D) $(SET_WORK)/logs
	@CORNER=$(4) MODE=$(3) SDC_FILES=$$< SPEF=$(call handoff_spef,$(1),$(4)) \
	    $$(call handoff_timing,$(1),flow/common/port_slacks.tcl,$(2),$$@,$(SET_WORK)/logs/$(1)_$(3)_$(4)_standalone.log)

# The same in the timer that writes the views
$(SET_WORK)/slacks/$(1)_$(3)_$(4)_view_timer.rpt: $(SET_DIR)/$(1)/$(1)_$(3)_$(4).sdc \
        $(call handoff_spef,$(1),$(4)) flow/common/port_slacks.tcl $(HANDOFF_TCL)
	@mkdir -p $$(@D) $(SET_WORK)/logs
	@CORNER=$(4) MODE=$(3) SDC_FILES=$$< SPEF=$(call handoff_spef,$(1),$(4)) \
	    $$(call handoff_session,$(1),flow/common/port_slacks.tcl,$(2)/6_final.odb,$$@,$(SET_WORK)/logs/$(1)_$(3)_$(4)_view_timer.log)
endef

# Lane abstract as the top read it
$(SET_DIR)/kcp_lane/kcp_lane.lef: $(SET_WORK)/kcp_lane.stamp
	@mkdir -p $(@D)
	cp $(LANE_BUILD)/views/kcp_lane.lef $@
	@$(call handoff_source,$@,copy of $(LANE_BUILD)/views/kcp_lane.lef)

# Timing view of one corner, from the shift constraints of that corner, in
# which scan_en is free, so that the view holds its checks at the pin. Every
# other arc is as the functional constraints give it, to the last digit.
# The lane's are written anew from its sign-off parasitics. The top's session
# reads the lane views that the top's sign-off reads, so that its figures are
# those of the top's sign-off run.
# Usage: $(call handoff_view,LEVEL,BUILD,CORNER)
define handoff_view
$(SET_DIR)/$(1)/$(1)_$(3).lib: $(SET_WORK)/sdc/$(1)_shift_$(3)_views.sdc $(call handoff_spef,$(1),$(3)) \
        flow/common/handoff_views.tcl $(HANDOFF_TCL)
	@mkdir -p $$(@D) $(SET_WORK)/logs
	@echo "$(3) timing view of $(2)"
	@CORNER=$(3) SDC_FILES=$$< SPEF=$(call handoff_spef,$(1),$(3)) LIB_OUT=$$@ \
	    $$(call handoff_session,$(1),flow/common/handoff_views.tcl,$(2)/6_final.odb,none,$(SET_WORK)/logs/$(1)_$(3)_lib.log)
	@$$(call handoff_source,$$@,flow/common/handoff_views.tcl on $(2)/6_final.odb with $$< and $(call handoff_spef,$(1),$(3)))
endef

$(foreach level,$(HANDOFF_LEVELS), \
    $(eval $(call handoff_level,$(level),$(HANDOFF_BUILD_$(level)))) \
    $(foreach corner,$(HANDOFF_CORNERS), \
        $(eval $(call handoff_corner,$(level),$(HANDOFF_SIGNOFF_$(level)),$(corner))) \
        $(foreach mode,$(HANDOFF_MODES), \
            $(eval $(call handoff_mode,$(level),$(HANDOFF_BUILD_$(level)),$(mode),$(corner))))))

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_view,$(level),$(HANDOFF_BUILD_$(level)),$(corner)))))

# ------------------------------------------------------------------------------
# Stand-alone constraints against their source
# ------------------------------------------------------------------------------
# Every port's worst setup and hold slack and the mean clock arrival must
# agree within 1 ps at each corner and mode, and no file may source or look up
# anything.

HANDOFF_SESSIONS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
                        $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(mode)_$(corner))))
handoff_level_of  = $(firstword $(subst _func_, ,$(subst _shift_, ,$(1))))

HANDOFF_SDC_CHECK := $(SET_DIR)/reports/sdc_check.rpt

$(HANDOFF_SDC_CHECK): flow/common/compare_port_slacks.py \
        $(foreach session,$(HANDOFF_SESSIONS),$(SET_WORK)/slacks/$(session)_source.rpt $(SET_WORK)/slacks/$(session)_standalone.rpt)
	@mkdir -p $(@D)
	@echo "stand-alone constraints against their source"
	@python3 flow/common/compare_port_slacks.py --out $(SET_WORK)/sdc_check.rpt \
	    $(foreach session,$(HANDOFF_SESSIONS),--pair $(SET_WORK)/slacks/$(session)_source.rpt \
	        $(SET_WORK)/slacks/$(session)_standalone.rpt $(SET_DIR)/$(call handoff_level_of,$(session))/$(session).sdc)
	@cp $(SET_WORK)/sdc_check.rpt $@
	@$(call handoff_source,$@,flow/common/compare_port_slacks.py on flow/common/port_slacks.tcl reports)

# ------------------------------------------------------------------------------
# Hand-off timing against the sign-off runs
# ------------------------------------------------------------------------------
# With the set's constraints and parasitics, each session must give the run's
# worst setup and hold slack, mean clock arrival and the slack of every port
# path that the run names, within the tolerance that compare_signoff.py
# states.

HANDOFF_SIGNOFF_CHECK := $(SET_DIR)/reports/signoff_check.rpt
HANDOFF_PORT_GROUPS   := $(SET_DIR)/reports/port_slacks.rpt
HANDOFF_SET_SLACKS    := $(foreach session,$(HANDOFF_SESSIONS),$(SET_WORK)/slacks/$(session)_standalone.rpt)

# Usage: $(call handoff_signoff_compare,OUT,REPORTS[,OPTIONS])
handoff_signoff_compare = python3 flow/common/compare_signoff.py --out $(1) $(3) \
    $(foreach level,$(HANDOFF_LEVELS),--run $(level)=$(HANDOFF_SIGNOFF_$(level))) --slacks $(2)

$(HANDOFF_SIGNOFF_CHECK): flow/common/compare_signoff.py flow/common/compare_port_slacks.py $(HANDOFF_SET_SLACKS) \
        $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_SIGNOFF_$(level))/report.json)
	@mkdir -p $(@D)
	@echo "hand-off timing against the sign-off runs"
	@$(call handoff_signoff_compare,$(SET_WORK)/signoff_check.rpt,$(HANDOFF_SET_SLACKS))
	@cp $(SET_WORK)/signoff_check.rpt $@
	@$(call handoff_source,$@,flow/common/compare_signoff.py on flow/common/port_slacks.tcl reports of the set's constraints and report.json of each run)

# The timer that writes the views, on the same files: its output slacks stand
# apart (flow/common/handoff_load.tcl says why), and the views hold no port
# delay.
HANDOFF_VIEW_CHECK  := $(SET_DIR)/reports/view_timer_check.rpt
HANDOFF_VIEW_SLACKS := $(foreach session,$(HANDOFF_SESSIONS),$(SET_WORK)/slacks/$(session)_view_timer.rpt)
HANDOFF_VIEW_APART  := "the router's timer reads output delays with a reference pin from the early clock arrival"

$(HANDOFF_VIEW_CHECK): flow/common/compare_signoff.py flow/common/compare_port_slacks.py $(HANDOFF_VIEW_SLACKS) \
        $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_SIGNOFF_$(level))/report.json)
	@mkdir -p $(@D)
	@echo "view timer against the sign-off runs"
	@$(call handoff_signoff_compare,$(SET_WORK)/view_timer_check.rpt,$(HANDOFF_VIEW_SLACKS),--timer router --outputs-apart $(HANDOFF_VIEW_APART))
	@cp $(SET_WORK)/view_timer_check.rpt $@
	@$(call handoff_source,$@,flow/common/compare_signoff.py on flow/common/port_slacks.tcl reports of the view timer and report.json of each run)

$(HANDOFF_PORT_GROUPS): flow/common/port_groups.py flow/common/compare_port_slacks.py $(HANDOFF_SET_SLACKS)
	@mkdir -p $(@D)
	@echo "port slacks by group"
	@python3 flow/common/port_groups.py --out $@ --slacks $(HANDOFF_SET_SLACKS) > /dev/null
	@$(call handoff_source,$@,flow/common/port_groups.py on flow/common/port_slacks.tcl reports of the set's constraints)

handoff-port-slacks: $(HANDOFF_PORT_GROUPS)
	@cat $<

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# Each must fail: a stand-alone file with one input delay 2 ps off, the lane's
# own port constraints, which still look the arrival up, a set whose lane
# parasitics of ss and ff are swapped, a set whose lane GDS is the top's, a
# lane sign-off run that left a check out, lane timing with the ff parasitics
# at ss, top timing with the typical parasitics at ss, the lane's parasitics
# read on the top, lane parasitics that lack one loaded net, and a lane
# session at ss given the reference register of the sign-off run at ff.

HANDOFF_BAD := $(SET_WORK)/bad

# Usage: $(call handoff_bad_set,FOLDER,SWAP_FROM,SWAP_TO)
handoff_bad_set = rm -rf $(1) && mkdir -p $(1) && cp -rs $(abspath $(SET_DIR))/. $(1)/ && rm -f $(1)/MANIFEST && \
    ln -sf $(abspath $(SET_DIR))/$(2) $(1)/$(3)

# Usage: $(call handoff_bad_manifest,FOLDER)
handoff_bad_manifest = python3 flow/common/handoff_manifest.py manifest --set bad --root $(1) --out $(1).manifest \
    --sources $(SET_WORK)/sources $(foreach level,$(HANDOFF_LEVELS),--build $(level)=$(HANDOFF_BUILD_$(level)))

# Port slacks of the set's func constraints at ss with other parasitics, and
# the set's sessions against the runs with that one in place of its own
# Usage: $(call handoff_bad_slacks,LEVEL,SPEF,OUT)
handoff_bad_slacks = CORNER=ss_100C_1v60 MODE=func SDC_FILES=$(SET_DIR)/$(1)/$(1)_func_ss_100C_1v60.sdc SPEF=$(2) \
    $(call handoff_timing,$(1),flow/common/port_slacks.tcl,$(HANDOFF_BUILD_$(1)),$(3),$(3:.rpt=.log))
# Usage: $(call handoff_bad_compare,LEVEL,SLACKS,OUT)
handoff_bad_compare = $(call handoff_signoff_compare,$(3),$(2) \
    $(filter-out $(SET_WORK)/slacks/$(1)_func_ss_100C_1v60_standalone.rpt,$(HANDOFF_SET_SLACKS)))

handoff-bad: $(SET_WORK)/slacks/kcp_lane_func_ss_100C_1v60_source.rpt $(SET_DIR)/MANIFEST $(HANDOFF_SET_SLACKS)
	@mkdir -p $(HANDOFF_BAD) $(SET_WORK)/logs
	@awk '!done && /^set_input_delay/ && / -max / { for (i = 1; i < NF; i++) if ($$i == "-max") { $$(i + 1) += 0.002; done = 1; break } } { print }' \
	    $(SET_DIR)/kcp_lane/kcp_lane_func_ss_100C_1v60.sdc > $(HANDOFF_BAD)/kcp_lane_func_ss_100C_1v60.sdc
	@! cmp -s $(SET_DIR)/kcp_lane/kcp_lane_func_ss_100C_1v60.sdc $(HANDOFF_BAD)/kcp_lane_func_ss_100C_1v60.sdc
	@CORNER=ss_100C_1v60 MODE=func SDC_FILES=$(HANDOFF_BAD)/kcp_lane_func_ss_100C_1v60.sdc SPEF=$(call handoff_spef,kcp_lane,ss_100C_1v60) \
	    $(call handoff_timing,kcp_lane,flow/common/port_slacks.tcl,$(LANE_BUILD),$(HANDOFF_BAD)/slacks.rpt,$(SET_WORK)/logs/bad.log)
	@$(call expect_failure,python3 flow/common/compare_port_slacks.py --out $(HANDOFF_BAD)/delay.rpt \
	    --pair $< $(HANDOFF_BAD)/slacks.rpt $(HANDOFF_BAD)/kcp_lane_func_ss_100C_1v60.sdc,$(HANDOFF_BAD)/delay.log,slack differs by)
	@$(call expect_failure,python3 flow/common/compare_port_slacks.py --out $(HANDOFF_BAD)/lookup.rpt \
	    --pair $< $< constraints/kcp_lane_ports.sdc,$(HANDOFF_BAD)/lookup.log,holds a source command)
	@$(call handoff_bad_set,$(HANDOFF_BAD)/spef,kcp_lane/kcp_lane_ff_n40C_1v95.spef,kcp_lane/kcp_lane_ss_100C_1v60.spef)
	@$(call expect_failure,$(call handoff_bad_manifest,$(HANDOFF_BAD)/spef),$(HANDOFF_BAD)/spef.log,is not ordered ff < tt < ss)
	@$(call handoff_bad_set,$(HANDOFF_BAD)/gds,kcp_top/kcp_top.gds,kcp_lane/kcp_lane.gds)
	@$(call expect_failure,$(call handoff_bad_manifest,$(HANDOFF_BAD)/gds),$(HANDOFF_BAD)/gds.log,not kcp_lane)
	@rm -rf $(HANDOFF_BAD)/run && mkdir -p $(HANDOFF_BAD)/run && \
	    ln -s $(abspath $(HANDOFF_SIGNOFF_kcp_lane))/parasitics $(HANDOFF_BAD)/run/parasitics
	@python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["not_run"] = ["slack"]; json.dump(r, open(sys.argv[2], "w"))' \
	    $(HANDOFF_SIGNOFF_kcp_lane)/report.json $(HANDOFF_BAD)/run/report.json
	@$(call expect_failure,python3 flow/common/handoff_manifest.py run $(HANDOFF_BAD)/run $(LANE_BUILD),$(HANDOFF_BAD)/run.log,not a whole run)
	@echo "lane timing at ss with the ff parasitics"
	@$(call handoff_bad_slacks,kcp_lane,$(call handoff_spef,kcp_lane,ff_n40C_1v95),$(HANDOFF_BAD)/corner.rpt)
	@$(call expect_failure,$(call handoff_bad_compare,kcp_lane,$(HANDOFF_BAD)/corner.rpt,$(HANDOFF_BAD)/corner_check.rpt),$(HANDOFF_BAD)/corner_check.log,setup WNS .*FAIL)
	@echo "top timing at ss with the typical parasitics"
	@$(call handoff_bad_slacks,kcp_top,$(call handoff_spef,kcp_top,tt_025C_1v80),$(HANDOFF_BAD)/typical.rpt)
	@$(call expect_failure,$(call handoff_bad_compare,kcp_top,$(HANDOFF_BAD)/typical.rpt,$(HANDOFF_BAD)/typical_check.rpt),$(HANDOFF_BAD)/typical_check.log,clock arrival clk (mean) .*FAIL)
	@$(call expect_failure,$(call handoff_bad_slacks,kcp_top,$(call handoff_spef,kcp_lane,ss_100C_1v60),$(HANDOFF_BAD)/level.rpt),$(HANDOFF_BAD)/level_check.log,describes .kcp_lane.)
	@awk '/^\*D_NET / { nets++ } nets == 1000 && !/^\*END/ { next } nets == 1000 && /^\*END/ { nets++; next } { print }' \
	    $(call handoff_spef,kcp_lane,ss_100C_1v60) > $(HANDOFF_BAD)/missing_net.spef
	@$(call expect_failure,$(call handoff_bad_slacks,kcp_lane,$(HANDOFF_BAD)/missing_net.spef,$(HANDOFF_BAD)/missing_net.rpt),$(HANDOFF_BAD)/missing_net_check.log,leaves 1 loaded nets without parasitics)
	@$(call expect_failure,CORNER=ss_100C_1v60 MODE=func SOURCE=bad SDC_FILES="$(call handoff_mode_sdc,kcp_lane,func)" \
	    SPEF=$(call handoff_spef,kcp_lane,ss_100C_1v60) REFERENCE_SDC=$(call handoff_reference,kcp_lane,func,ff_n40C_1v95) \
	    $(call handoff_timing,kcp_lane,flow/common/standalone_sdc.tcl,$(LANE_BUILD),$(HANDOFF_BAD)/reference.sdc,$(HANDOFF_BAD)/reference.log),$(HANDOFF_BAD)/reference_check.log,and the sign-off run named)

# ------------------------------------------------------------------------------
# Clock arrival at the top's port registers
# ------------------------------------------------------------------------------

HANDOFF_ARRIVAL := $(SET_DIR)/reports/port_arrival.rpt

# Usage: $(call handoff_arrival_session,CORNER)
handoff_arrival_session = CORNER=$(1) SDC_FILES="$(call handoff_mode_sdc,kcp_top,func)" SPEF=$(call handoff_spef,kcp_top,$(1)) \
    $(call handoff_timing,kcp_top,flow/common/port_arrival.tcl,$(TOP_BUILD),$(SET_WORK)/port_arrival_$(1).rpt,$(SET_WORK)/logs/port_arrival_$(1).log)

$(HANDOFF_ARRIVAL): $(SET_WORK)/kcp_top.stamp flow/common/port_arrival.tcl flow/common/clock_arrival.tcl \
        $(HANDOFF_TCL) flow/common/handoff_manifest.py $(call handoff_mode_sdc,kcp_top,func) \
        $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,kcp_top,$(corner)))
	@mkdir -p $(@D) $(SET_WORK)/logs
	@$(foreach corner,$(HANDOFF_CORNERS),echo "clock arrival at the port registers of $(TOP_BUILD) at $(corner)" && \
	    $(call handoff_arrival_session,$(corner)) &&) true
	@origin="$(call handoff_build_source,$(TOP_BUILD))" && { \
	    echo "Clock arrival at the port registers of kcp_top, func mode"; \
	    echo "Build: $$origin"; \
	    echo "Midway between early and late, in ns from the clock edge at the clk port, with the parasitics"; \
	    echo "of the top's sign-off run, $(HANDOFF_SIGNOFF_kcp_top)."; \
	    echo "Budget origin is the mean that the port budgets count from, as sign-off's procedure measures it,"; \
	    echo "over the registers and the scan lockup latches. All registers leaves the latches out."; \
	    echo; \
	    printf '%-14s %-22s %5s %9s %10s %10s %10s\n' corner group ports registers earliest mean latest; \
	    cat $(foreach corner,$(HANDOFF_CORNERS),$(SET_WORK)/port_arrival_$(corner).rpt); } > $@
	@$(call handoff_source,$@,flow/common/port_arrival.tcl on $(TOP_BUILD)/6_final.def)

handoff-port-arrival: $(HANDOFF_ARRIVAL)
	@cat $<

# ------------------------------------------------------------------------------
# Set
# ------------------------------------------------------------------------------

HANDOFF_FILES := \
    $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(SET_DIR)/$(level)/$(level), \
        .gds .lef .v _pg.v \
        $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef \
            $(foreach mode,$(HANDOFF_MODES),_$(mode)_$(corner).sdc)))) \
    $(HANDOFF_SDC_CHECK) $(HANDOFF_SIGNOFF_CHECK) $(HANDOFF_VIEW_CHECK) $(HANDOFF_PORT_GROUPS) $(HANDOFF_ARRIVAL)

$(SET_DIR)/MANIFEST: $(HANDOFF_FILES) flow/common/handoff_manifest.py
	@echo "manifest of $(SET_DIR)"
	@python3 flow/common/handoff_manifest.py manifest --set $(HANDOFF_SET) --root $(SET_DIR) --out $@ \
	    --sources $(SET_WORK)/sources \
	    $(foreach level,$(HANDOFF_LEVELS),--build $(level)=$(HANDOFF_BUILD_$(level)) \
	        --signoff $(level)=$(HANDOFF_SIGNOFF_$(level)))

handoff-set: $(SET_DIR)/MANIFEST
	@echo "hand-off views in $(SET_DIR):"
	@cd $(SET_DIR) && find . -type f | sort | xargs ls -l | awk '{ printf "%12d  %s\n", $$5, $$9 }'
	@du -sh $(SET_DIR)
