# ------------------------------------------------------------------------------
# handoff_netlist.tcl: netlist with supplies and abstract of a level
# ------------------------------------------------------------------------------

source flow/common/load.tcl

read_views ss
read_db $::env(IN)

# Abstract
if {[info exists ::env(LEF_OUT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}

# Netlist with supplies
write_verilog -include_pwr_gnd $::env(NETLIST_OUT)
