# ------------------------------------------------------------------------------
# tools.mk: commands and versions of the flow's tools
# ------------------------------------------------------------------------------

# Synthesis
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>&1)

# Effort of synthesize by level. The lane's high effort gives 0.8% less cell
# area at the same clock, which its held outline needs (run record of the
# lane area, section 6); the top keeps the default.
SYNTH_EFFORT_kcp_lane := high
export SYNTH_EFFORT := $(or $(SYNTH_EFFORT_$(LEVEL)),medium)

# Placement and routing
# laypnr takes OpenROAD's Tcl, so the stage scripts under flow/ stay portable.
PNR           := laypnr -exit -no_splash -threads $(THREADS)
PNR_VERSION   := $(shell laypnr -version 2>&1)

# Simulation
SIM           := poppy
SIM_VERSION   := $(shell poppy --version 2>&1)

# Equivalence
EQUIV         := eqcheck
EQUIV_VERSION := $(shell eqcheck --version 2>&1)

# Synthesis run: writes STAGE_DIR/1_synth.v, its inner stages and reports.
# Usage: $(call run_synth,STAGE_DIR,REPORT_DIR,LOG)
run_synth = STAGE_DIR=$(1) REPORT_DIR=$(2) $(SYNTH) $(SYNTH_SCRIPT) > $(3) 2>&1

# Synthesis of an ECO cone onto the spare cells: every cell named in the
# list file is kept out, and the constraints time the cone from its inputs to
# its outputs by the base layout's times. The balanced goal keeps late inputs
# in the last gates, where the area goal let the overrun comparison run 10
# gates deep; the highest effort gave fewer cells than the default.
# Usage: $(call run_spare_synth,TOP,KEPT_OUT_LIST,OUT,LOG,FILES,SDC)
run_spare_synth = $(SYNTH) --top $(1) --lib $(SLOW_LIB) --lef $(TECH_LEF) --sdc $(6) --goal balanced --effort max \
                  $$(sed 's/^/--dont-use /' $(2)) -o $(3) $(5) > $(4) 2>&1

# Reference for equivalence: the RTL as word-level cells, scan outputs removed.
# Usage: $(call run_reference,TOP,OUT,REMOVED_PORTS,FILES)
run_reference = $(SYNTH) ref --top $(1) --lib $(SLOW_LIB) -o $(2) \
                $(foreach port,$(3),--remove-port $(port)) $(4)

# Layout stage: one Tcl script on the database named by IN, writing OUT.
# Usage: $(call run_pnr,SCRIPT,IN,OUT,LOG)
run_pnr = IN=$(2) OUT=$(3) $(PNR) -log $(4) $(1) > /dev/null

# Equivalence run: the netlist against the level's RTL.
# Usage: $(call run_equiv,DIR,NETLIST,STAGES,REMOVED_PORTS,CONSTANTS)
run_equiv = tools/equiv.sh $(1) $(TOP) $(SLOW_LIB) $(2) $(3) "$(4)" "$(5)" -- $(RTL_FILES)
