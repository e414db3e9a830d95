# ------------------------------------------------------------------------------
# synth.tcl: gatesyn synthesis of one level
# ------------------------------------------------------------------------------

set top     $::env(TOP)
set out_dir $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)

set_thread_count $::env(THREADS)

# Libraries
# The slow corner comes first, since the first library sets the units.
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SLOW_LIB)
foreach lib $::env(EXTRA_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)

# Registers
# Registers keep their names and are never merged or stored inverted, so that
# the register-by-register checks of sign-off and equivalence can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
foreach box $::env(BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(RTL_FILES)

# Constraints
foreach sdc $::env(SDC_FILES) {
    read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc
}

# Build
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/synth_stages

# Reports
report_cell_usage -flat > $reports/synth_cells.rpt
report_design_area >> $reports/synth_cells.rpt
report_results > $reports/synth_results.rpt
report_checks -path_count 20 -format end > $reports/synth_timing.rpt
report_checks -path_count 1 >> $reports/synth_timing.rpt
report_worst_slack -max >> $reports/synth_timing.rpt
report_tns >> $reports/synth_timing.rpt

write_netlist -flat $out_dir/1_synth.v
