# ------------------------------------------------------------------------------
# place_global.tcl: timing-driven global placement of the top
# ------------------------------------------------------------------------------

source flow/common/load.tcl
load_stage
source flow/top/settings.tcl

# The scan enable and the scan-input tie stay single nets until the chains are
# stitched and the enable tree is built, so placement must not buffer them.
set scan_nets [get_nets -of_objects [get_ports scan_en]]
lappend scan_nets {*}[get_nets scan_tie_lo]
set_dont_touch $scan_nets

# Each bank output feeds one read register, which is later moved under its
# pin, so these nets stay single wires too.
set_dont_touch [get_nets -of_objects [get_pins -hierarchical u_bank*/dout*]]

# Until its tree is built the enable has one driver for every register, which
# would swamp timing-driven placement, so it is held low for this step alone.
set_case_analysis 0 [get_ports scan_en]

global_placement -timing_driven -routability_driven -density 0.65

# The floorplan's density cap on the north band serves global placement alone.
# Left in place it would stand over the band's taps and keep repair buffers
# out, so it goes now.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# ------------------------------------------------------------------------------
# Bank read registers
# ------------------------------------------------------------------------------
# The read registers of both bank ports take the SRAM's output after the
# falling edge, so each moves to the row just outside its own dout pin, where
# detailed placement makes it legal. Left to the placer, some stay a few
# hundred um away along their region, more wire than the SRAM's output may
# drive. Each half's register groups count banks from 0, north after south.

set dbu [$block getDbUnitsPerMicron]
set read_registers {
    {^u_crossbar\.(south|north)_bank\[(\d+)\]\.data\[(\d+)\]}  dout1
    {^u_bank_write\.(south|north)_read\[(\d+)\]\.data\[(\d+)\]} dout0
}
set moved 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach {pattern pin} $read_registers {
        if {![regexp $pattern $name -> half index bit]} {
            continue
        }
        set bank [expr {$index + ($half eq "north" ? 4 : 0)}]
        set macro [$block findInst u_bank$bank.u_macro]
        set pin_box [[$macro findITerm $pin\[$bit\]] getBBox]
        set bank_box [$macro getBBox]
        set height [[$inst getMaster] getHeight]
        set x [expr {([$pin_box xMin] + [$pin_box xMax] - [[$inst getMaster] getWidth]) / 2}]
        if {[$pin_box yMin] > ([$bank_box yMin] + [$bank_box yMax]) / 2} {
            set y [expr {[$bank_box yMax] + $dbu}]
        } else {
            set y [expr {[$bank_box yMin] - $dbu - $height}]
        }
        $inst setLocation $x $y
        incr moved
    }
}
if {$moved != 512} {
    error "place_global: moved $moved bank read registers, not 512"
}

save_stage
