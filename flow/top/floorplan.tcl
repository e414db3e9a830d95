# ------------------------------------------------------------------------------
# floorplan.tcl: top die, macros, rows, regions, pins and power grid
# ------------------------------------------------------------------------------

source flow/common/load.tcl
read_views
read_verilog $::env(IN)
link_design kcp_top
read_constraints

set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(REPORT_DIR)

proc snap_up   {value step} { expr {ceil($value / $step - 1e-6) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc dbu       {value}      { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }
proc microns   {value}      { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set bank_master sky130_sram_2kbyte_1rw1r_32x512_8
set lane_master kcp_lane

# Block instances of one master, by the number in their names
proc blocks_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            regexp {(\d+)} [$inst getName] -> index
            lappend found [list $index $inst]
        }
    }
    lmap item [lsort -integer -index 0 $found] {lindex $item 1}
}

set banks [blocks_of $bank_master]
set lanes [blocks_of $lane_master]
if {[llength $banks] != 8 || [llength $lanes] != 4} {
    error "floorplan: found [llength $banks] banks and [llength $lanes] lanes"
}

set bank_width  [microns [[$db findMaster $bank_master] getWidth]]
set bank_height [microns [[$db findMaster $bank_master] getHeight]]
set lane_width  [microns [[$db findMaster $lane_master] getWidth]]
set lane_height [microns [[$db findMaster $lane_master] getHeight]]

# ------------------------------------------------------------------------------
# Size
# ------------------------------------------------------------------------------
# The core is a stack of rows from south to north: a strip for the port 0
# registers, the south banks, the south band, the lanes, the north band, the
# north banks and another strip. Its width is that of the lane row, four lanes
# with plain channels between them and a corridor at each end for the top's
# south-north wires. The die follows from the rows and the lane's abstract.

set site       [[lindex [$db getLibs] 0] findSite unithd]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set edge_margin 10.0
set strip       40.0
set bank_gap    60.0
# The south band holds most of the top's logic and all its east-west buses.
# At 220 um the routes of the placed and clocked top could not finish, so it
# is 280 um, which keeps the die under the 7 mm2 slot.
set south_band  280.0
set north_band  120.0
set channel     [snap_down 40.0 $site_width]
set corridor    [snap_up   80.0 $site_width]

# A bank's top edge sits 0.8 um above a multiple of 6.9 um, which keeps its
# pins on the router's grid.
set bank_grid   6.9
set bank_offset 0.8
proc bank_top_up {y} {
    expr {[snap_up [expr {$y - $::bank_offset}] $::bank_grid] + $::bank_offset}
}

set core_left   [snap_up $edge_margin $site_width]
set core_bottom [snap_up $edge_margin $row_height]

set lane_row_width [expr {4 * $lane_width + 3 * $channel + 2 * $corridor}]
set bank_row_width [expr {4 * $bank_width + 5 * $bank_gap}]
set core_width     [snap_up [expr {max($lane_row_width, $bank_row_width)}] $site_width]

set south_bank_top [bank_top_up [expr {$core_bottom + $strip + $bank_height}]]
set south_bank_y   [expr {$south_bank_top - $bank_height}]

# The lanes sit between row edges with equal gaps above and below, so that no
# cell rail touches a lane's power halo.
set lane_rows [expr {ceil($lane_height / $row_height)}]
if {$lane_rows * $row_height - $lane_height < 1.0} {
    set lane_rows [expr {$lane_rows + 1}]
}
set lane_row_edge  [expr {$core_bottom + [snap_up [expr {$south_bank_top + $south_band - $core_bottom}] $row_height]}]
set lane_y         [expr {$lane_row_edge + [snap_down [expr {($lane_rows * $row_height - $lane_height) / 2}] 0.01]}]
set north_bank_top [bank_top_up [expr {$lane_y + $lane_height + $north_band + $bank_height}]]
set north_bank_y   [expr {$north_bank_top - $bank_height}]
set core_top       [expr {$core_bottom + [snap_up [expr {$north_bank_top + $strip - $core_bottom}] $row_height]}]

set core_right  [expr {$core_left + $core_width}]
set die_width   [expr {$core_right + $core_left}]
set die_height  [expr {$core_top + $core_bottom}]

initialize_floorplan -site unithd \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
make_tracks
source flow/top/settings.tcl

# ------------------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------------------
# South banks are R0 and north banks MX, so both turn their port 1 edge (dout1,
# clk1) toward their band and their port 0 data edge toward the core edge. All
# lanes are R0, so one abstract serves every position.

set bank_x0 [snap_down [expr {$core_left + ($core_width - 4 * $bank_width - 3 * $bank_gap) / 2}] $site_width]
set bank_places {}
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$bank_x0 + $column * ($bank_width + $bank_gap)}]
    lappend bank_places [list $x $south_bank_y R0]
}
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$bank_x0 + $column * ($bank_width + $bank_gap)}]
    lappend bank_places [list $x $north_bank_y MX]
}
foreach inst $banks place $bank_places {
    lassign $place x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

set lane_x0 [expr {$core_left + $corridor}]
for {set index 0} {$index < 4} {incr index} {
    set x [expr {$lane_x0 + $index * ($lane_width + $channel)}]
    place_macro -macro_name [[lindex $lanes $index] getName] -location [list $x $lane_y] -orientation R0 -exact
    [lindex $lanes $index] setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Rows, channels and taps
# ------------------------------------------------------------------------------
# In the lane row, rows remain only in the two end corridors, so no cell and
# no tap lands in a channel. A hard blockage over each channel keeps it so
# through every later step.

set lane_row_left   [expr {$lane_x0}]
set lane_row_right  [expr {$lane_x0 + 4 * $lane_width + 3 * $channel}]
set lane_row_bottom [expr {$lane_y}]
set lane_row_top    [expr {$lane_y + $lane_height}]

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMax]] <= $lane_row_bottom || [microns [$box yMin]] >= $lane_row_top} {
        continue
    }
    set name    [$row getName]
    set site    [$row getSite]
    set orient  [$row getOrient]
    set x_start [$box xMin]
    set x_end   [$box xMax]
    set y       [$box yMin]
    odb::dbRow_destroy $row
    set step [$site getWidth]
    set west_sites [expr {([dbu $lane_row_left] - $x_start) / $step}]
    set east_start [expr {$x_start + int(ceil(double([dbu $lane_row_right] - $x_start) / $step)) * $step}]
    set east_sites [expr {($x_end - $east_start) / $step}]
    odb::dbRow_create $block ${name}_west $site $x_start $y $orient HORIZONTAL $west_sites $step
    odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $step
}

for {set index 0} {$index < 3} {incr index} {
    set x [expr {$lane_x0 + ($index + 1) * $lane_width + $index * $channel}]
    odb::dbBlockage_create $block [dbu $x] [dbu $lane_row_bottom] \
        [dbu [expr {$x + $channel}]] [dbu $lane_row_top]
}

# Rows keep a small margin from every macro, and pieces under 14 um, which
# would get no tap, are dropped.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x 1.38 -halo_width_y 1.36 -row_min_width 14

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------
# Registers that must sit at a bank's pins get a region there. The placer
# keeps a region for its own registers alone, so the gaps between banks and
# the strips hold nothing else and their mouths stay clear for wires. The bank
# read registers lie along the dout1 edge, the port 1 address registers
# (addr1[2:6] and csb1 face east) in the gap east of their bank, and the port 0
# registers in the strip at the core edge. Register names carry the bank as a
# bit index: port 1 address bits come 9 to a bank and data bits 32 to a bank.

set read_depth 20.0

# Rectangles beside bank (south 0-3, north 4-7): along its band edge, in the gap
# east of it, and in the strip under it
proc band_edge {bank} {
    lassign [lindex $::bank_places $bank] x y orient
    if {$orient eq "R0"} {
        list $x [expr {$y + $::bank_height}] [expr {$x + $::bank_width}] [expr {$y + $::bank_height + $::read_depth}]
    } else {
        list $x [expr {$y - $::read_depth}] [expr {$x + $::bank_width}] $y
    }
}
proc east_gap {bank} {
    lassign [lindex $::bank_places $bank] x y orient
    set left [expr {$x + $::bank_width}]
    list $left $y [expr {$left + $::bank_gap}] [expr {$y + $::bank_height}]
}
proc edge_strip {bank} {
    lassign [lindex $::bank_places $bank] x y orient
    if {$orient eq "R0"} {
        list [expr {$x - $::bank_gap / 2}] $::core_bottom [expr {$x + $::bank_width}] $y
    } else {
        list [expr {$x - $::bank_gap / 2}] [expr {$y + $::bank_height}] [expr {$x + $::bank_width}] $::core_top
    }
}

# North crossings
# Every south-north wire of the top passes the lane row in the west corridor
# (crossing 0), a channel (1 to 3) or the east corridor (4). Without guidance
# the north crossbar half gathers in the middle of the north band and most
# crossings crowd channel 2. The registers at each lane's north pins (launch,
# crossbar and capture) therefore get a region in front of those pins, which
# lie on the lane's east half, and the registers that drive a crossing (a
# lane's north tags and a north bank's port 1 address stage) sit at the south
# mouth of the crossing that the tables below give them. Channel 2 is left to
# the port 0 request bus, whose path from the grant to the north port 0
# registers is too tight for a detour. The port 0 return register of the north
# half sits at the north mouth of the west corridor, so the read data crosses
# there, beside the packet interface that takes it.

set tag_crossings     {1 1 3 4}
set address_crossings {1 2 3 4}

set lane_pins_x {}
foreach mterm [[$db findMaster $lane_master] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[microns [$shape yMax]] > $lane_height - 1.0} {
                lappend lane_pins_x [microns [$shape xMin]] [microns [$shape xMax]]
            }
        }
    }
}
set north_pins_west [tcl::mathfunc::min {*}$lane_pins_x]
set north_pins_east [tcl::mathfunc::max {*}$lane_pins_x]

set front_depth 27.2
set south_front_depth 13.6
set mouth_depth 21.76
set mouth_width 80.0

# West and east edge of crossing 0 to 4
proc crossing_span {crossing} {
    set first [expr {$::lane_x0 - $::corridor}]
    if {$crossing == 0} {
        return [list $first $::lane_x0]
    }
    set west [expr {$::lane_x0 + $crossing * $::lane_width + ($crossing - 1) * $::channel}]
    set east [expr {$crossing == 4 ? $west + $::corridor : $west + $::channel}]
    list $west $east
}

# Rectangles in front of a lane's north or south pins, and at the south or
# north mouth of a crossing
proc north_front {lane} {
    set x [expr {$::lane_x0 + $lane * ($::lane_width + $::channel)}]
    set top [expr {$::lane_y + $::lane_height}]
    list [expr {$x + $::north_pins_west}] $top [expr {$x + $::north_pins_east}] [expr {$top + $::front_depth}]
}
proc south_front {lane} {
    set x [expr {$::lane_x0 + $lane * ($::lane_width + $::channel)}]
    list $x [expr {$::lane_y - $::south_front_depth}] [expr {$x + $::lane_width}] $::lane_y
}
proc mouth {crossing y1 y2} {
    lassign [crossing_span $crossing] west east
    set middle [expr {($west + $east) / 2}]
    set x1 [expr {max($::core_left, $middle - $::mouth_width / 2)}]
    set x2 [expr {min($::core_right, $x1 + $::mouth_width)}]
    list $x1 $y1 $x2 $y2
}
# The reset synchronizer drives the stream handshakes on the west edge as well
# as registers all over the die, and the placer pulled it to the middle of
# the south band, 1.8 mm from those outputs. It keeps a region at the west end
# of the band, beside the stream pins.
set reset_size 120.0
proc reset_corner {index} {
    set top [expr {$::lane_y - $::south_front_depth}]
    list $::core_left [expr {$top - $::reset_size}] [expr {$::core_left + $::reset_size}] $top
}

# The reset register of the top's units drives registers all over the die,
# so it keeps a region in the middle of the south band, from which its tree
# reaches both ends.
proc reset_middle {index} {
    set top [expr {$::lane_y - $::south_front_depth}]
    set middle [expr {($::core_left + $::core_right) / 2}]
    list [expr {$middle - $::reset_size / 2}] [expr {$top - $::reset_size}] [expr {$middle + $::reset_size / 2}] $top
}

proc south_mouth {crossing} {
    mouth $crossing [expr {$::lane_y - $::mouth_depth}] $::lane_y
}
proc tag_mouth {lane} {
    south_mouth [lindex $::tag_crossings $lane]
}
proc address_mouth {pair} {
    south_mouth [lindex $::address_crossings $pair]
}
proc region_name {place index} {
    switch $place {
        tag_mouth     { return south_mouth_[lindex $::tag_crossings $index] }
        address_mouth { return south_mouth_[lindex $::address_crossings $index] }
        default       { return ${place}_$index }
    }
}
proc north_mouth {crossing} {
    set top [expr {$::lane_y + $::lane_height}]
    mouth $crossing $top [expr {$top + $::mouth_depth}]
}

# Instances whose names, without the escapes of the netlist, match the
# pattern, by place: the index that the pattern takes (a bit, or the place of
# a gated register group) divided by the bits per place, plus offset
proc registers_by_place {pattern bits offset} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp $pattern $name -> bit]} {
            dict lappend found [expr {$bit / $bits + $offset}] $inst
        }
    }
    return $found
}

# Place, register pattern, bits per place, first place, places
set region_groups {
    band_edge   {^u_crossbar\.south_bank\[(\d+)\]\.data\[}      1 0 4
    band_edge   {^u_crossbar\.north_bank\[(\d+)\]\.data\[}      1 4 4
    east_gap    {^u_crossbar\.south_addr1\[(\d+)\]}            9 0 4
    east_gap    {^u_crossbar\.south_csb1\[(\d+)\]}             1 0 4
    east_gap    {^u_crossbar\.north_addr1\[(\d+)\]}            9 4 4
    east_gap    {^u_crossbar\.north_csb1\[(\d+)\]}             1 4 4
    edge_strip  {^u_bank_write\.south_write\[(\d+)\]\.data\[}   1 0 4
    edge_strip  {^u_bank_write\.south_read\[(\d+)\]\.data\[}    1 0 4
    edge_strip  {^u_bank_write\.south_write\[(\d+)\]\.addr\[}   1 0 4
    edge_strip  {^u_bank_write\.south_csb0\[(\d+)\]}           1 0 4
    edge_strip  {^u_bank_write\.south_web0\[(\d+)\]}           1 0 4
    edge_strip  {^u_bank_write\.north_write\[(\d+)\]\.data\[}   1 4 4
    edge_strip  {^u_bank_write\.north_read\[(\d+)\]\.data\[}    1 4 4
    edge_strip  {^u_bank_write\.north_write\[(\d+)\]\.addr\[}   1 4 4
    edge_strip  {^u_bank_write\.north_csb0\[(\d+)\]}           1 4 4
    edge_strip  {^u_bank_write\.north_web0\[(\d+)\]}           1 4 4
    north_front {^u_crossbar\.north_launch\[(\d+)\]\.data\[}    1 0 4
    north_front {^u_crossbar\.opd_n_valid\[(\d+)\]}            1 0 4
    north_front {^u_crossbar\.opd_n_dest\[(\d+)\]}             3 0 4
    north_front {^u_crossbar\.opd_n_pos\[(\d+)\]}              4 0 4
    north_front {^u_crossbar\.north_select\[(\d+)\]\.data\[}    1 0 4
    north_front {^u_bank_write\.north_capture_valid\[(\d+)\]}  1 0 4
    north_front {^u_bank_write\.north_capture\[(\d+)\]\.addr\[} 1 0 4
    north_front {^u_bank_write\.north_capture\[(\d+)\]\.data\[} 1 0 4
    south_front {^cmd_valid\[(\d+)\]}                          1 0 4
    south_front {^command\[(\d+)\]\.code\[}                     1 0 4
    south_front {^command\[(\d+)\]\.data\[}                     1 0 4
    south_front {^lane_rst_n\[(\d+)\]}                         1 0 4
    south_front {^lane_(?:busy|fault|free|ready)\[(\d+)\]}     1 0 4
    south_front {^u_crossbar\.south_launch\[(\d+)\]\.data\[}    1 0 4
    south_front {^u_crossbar\.opd_s_(?:valid|last)\[(\d+)\]}   1 0 4
    south_front {^u_crossbar\.opd_s_dest\[(\d+)\]}             3 0 4
    south_front {^u_crossbar\.opd_s_pos\[(\d+)\]}              4 0 4
    south_front {^u_crossbar\.south_select\[(\d+)\]\.data\[}    1 0 4
    south_front {^u_bank_write\.south_capture_(?:valid|last)\[(\d+)\]} 1 0 4
    south_front {^u_bank_write\.south_capture\[(\d+)\]\.addr\[} 1 0 4
    south_front {^u_bank_write\.south_capture\[(\d+)\]\.data\[} 1 0 4
    tag_mouth     {^u_crossbar\.north_tag_valid\[(\d+)\]}      1 0 4
    tag_mouth     {^u_crossbar\.north_tag_dest\[(\d+)\]}       3 0 4
    tag_mouth     {^u_crossbar\.north_tag_pos\[(\d+)\]}        4 0 4
    address_mouth {^u_crossbar\.north_stage_valid\[(\d+)\]}    1 0 4
    address_mouth {^u_crossbar\.north_stage_addr\[(\d+)\]}     9 0 4
    north_mouth {^u_bank_write\.north_return_data\[(\d+)\]}   32 0 1
    reset_corner {^u_reset\.stages\[(\d+)\]}                  2 0 1
    reset_middle {^core_rst_n\$_DFF_PN(0)_}                     1 0 1
}

set regions [dict create]
set region_report [open $reports/floorplan_regions.rpt w]
puts $region_report [format "%-14s %-44s %5s" region registers count]
foreach {place pattern bits offset count} $region_groups {
    set members [registers_by_place $pattern $bits $offset]
    if {[dict size $members] != $count} {
        error "floorplan: $pattern matches registers of [dict size $members] places, not $count"
    }
    dict for {index insts} $members {
        set name [region_name $place $index]
        if {![dict exists $regions $name]} {
            set region [odb::dbRegion_create $block $name]
            $region setRegionType INCLUSIVE
            lassign [$place $index] x1 y1 x2 y2
            odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
            dict set regions $name $region
        }
        set region [dict get $regions $name]
        foreach inst $insts {
            $region addInst $inst
        }
        puts $region_report [format "%-14s %-44s %5d" $name [string range $pattern 1 end] [llength $insts]]
    }
}

close $region_report

# North write select
# Each north bank's write register takes the word of one of the four lanes'
# north captures, or of the client stage in the south band. Left free, the
# placer put part of that select in the south band beside the client stage,
# so the selected bits crossed the lane row twice through the channels'
# crowded mouths, and those paths missed by up to 1.3 ns at global route
# (run record of the north bank writes). The logic cells that serve one
# north bank alone therefore keep a region in the north band, in front of
# the gap west of that bank, through which its write wires climb to the
# strip, with the bank's owner register. Cells shared by several banks stay
# free.

set band_bottom [expr {$lane_y + $lane_height}]
set band_top    [expr {$north_bank_y - $read_depth}]
set front_top   [expr {$band_bottom + $front_depth}]
set select_width 240.0

proc select_front {bank} {
    lassign [lindex $::bank_places $bank] x y orient
    list [expr {$x - $::bank_gap}] $::front_top [expr {$x + $::select_width}] $::band_top
}

# Register and gate inputs that the write of north bank 4 + index loads
proc north_write_inputs {index} {
    set inputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp "^u_bank_write\\.north_write\\\[$index\\\]\\.(data|addr|u_gate)" $name]
            || [regexp "^u_bank_write\\.north_(csb0|web0)\\\[$index\\\]" $name]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
                    lappend inputs $iterm
                }
            }
        }
    }
    return $inputs
}

# Logic cells in the fan-in cone of some inputs, up to registers, macros
# and blocks
proc logic_cone {iterms} {
    set cone [dict create]
    while {[llength $iterms]} {
        set iterm [lindex $iterms end]
        set iterms [lrange $iterms 0 end-1]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {![$driver isOutputSignal] || [$master isSequential] || [$master isBlock]
                || [dict exists $cone [$inst getName]]} {
                continue
            }
            dict set cone [$inst getName] $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend iterms $input
                }
            }
        }
    }
    return $cone
}

set select_owner [dict create]
foreach index {0 1 2 3} {
    dict for {name inst} [logic_cone [north_write_inputs $index]] {
        dict lappend select_owner $name $index
    }
}
set select_regions [dict create]
set select_counts [dict create]
dict for {name owners} $select_owner {
    if {[llength $owners] != 1} {
        continue
    }
    set bank [expr {$owners + 4}]
    if {![dict exists $select_regions $bank]} {
        set region [odb::dbRegion_create $block north_select_$bank]
        $region setRegionType INCLUSIVE
        lassign [select_front $bank] x1 y1 x2 y2
        odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
        dict set select_regions $bank $region
    }
    [dict get $select_regions $bank] addInst [$block findInst $name]
    dict incr select_counts $bank
}
# Each bank's owner register, which its select decodes, joins the region.
set owners [registers_by_place {^u_bank_write\.north_write_owner\[(\d+)\]} 2 4]
if {[dict size $owners] != 4} {
    error "floorplan: found the owner registers of [dict size $owners] north banks, not 4"
}
dict for {bank insts} $owners {
    foreach inst $insts {
        [dict get $select_regions $bank] addInst $inst
    }
}

set region_report [open $reports/floorplan_regions.rpt a]
foreach bank {4 5 6 7} {
    if {![dict exists $select_counts $bank] || [dict get $select_counts $bank] < 41} {
        error "floorplan: the write select of bank $bank has too few cells of its own"
    }
    puts $region_report [format "%-14s %-44s %5d" north_select_$bank "logic of bank $bank's write select alone" \
        [dict get $select_counts $bank]]
}
puts $region_report [format "%-14s %-44s %5d" none "logic shared by north bank writes" \
    [llength [lsearch -all -not [lmap owners [dict values $select_owner] {llength $owners}] 1]]]
close $region_report

# North band density
# The north band holds only the north crossbar half and the north bank write
# logic, a small share of its area. Left open, its free rows draw in south band
# logic (the Cholesky unit's register file) whose wires then cross the lane
# row, so partial blockages cap its density around the regions in it. Global
# placement removes them once it is done.
set north_band_density 5.0

# Spans of the core's width that no region covers between two heights
proc open_spans {y1 y2} {
    set spans [list [list $::core_left $::core_right]]
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            set west [microns [$box xMin]]
            set east [microns [$box xMax]]
            if {[microns [$box yMin]] >= $y2 || [microns [$box yMax]] <= $y1} {
                continue
            }
            set next {}
            foreach span $spans {
                lassign $span left right
                if {$east <= $left || $west >= $right} {
                    lappend next $span
                    continue
                }
                if {$west > $left} {
                    lappend next [list $left $west]
                }
                if {$east < $right} {
                    lappend next [list $east $right]
                }
            }
            set spans $next
        }
    }
    return $spans
}

set caps {}
foreach {y1 y2} [list $band_bottom $front_top $front_top $band_top] {
    foreach span [open_spans $y1 $y2] {
        lassign $span left right
        lappend caps [list $left $y1 $right $y2]
    }
}
foreach cap $caps {
    lassign $cap x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    $blockage setMaxDensity $north_band_density
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Every port is on the west edge, on met3. The clock is at the south-west
# corner; reset and scan lie between it and the south band, and the two
# streams and the interrupt beside the south band, where the packet interface
# sits.

set track_pitch 0.68

# Ports whose names match the patterns, in the order given and in bus order
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend group [$bterm getName]
            }
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# Places the ports evenly on the west edge between two heights, on whole tracks
proc place_west {names bottom top} {
    set tracks [expr {int(($top - $bottom) / [llength $names] / $::track_pitch)}]
    if {$tracks < 2} {
        error "floorplan: [llength $names] pins do not fit between $bottom and $top um"
    }
    set pitch [expr {$tracks * $::track_pitch}]
    set y [expr {$bottom + ($top - $bottom - ([llength $names] - 1) * $pitch) / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer met3 -location [list 0 $y] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
}

set clock_y 20.0
place_pin -pin_name clk -layer met3 -location [list 0 $clock_y] -force_to_die_boundary

set test_ports [ports_of {rst_n scan_en scan_in* scan_out*}]
place_west $test_ports [expr {$clock_y + 20.0}] [expr {$south_bank_top - 20.0}]

set stream_ports [ports_of {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tready
                            m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tready irq}]
place_west $stream_ports $south_bank_top $lane_y

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports left without a pin: $unplaced"
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# Horizontal met5 straps run over the whole die, and end at supply pins on the
# west and east edges. They join the lanes' vertical met4 straps and the
# banks' met4 rings where they cross. The top's own met4 straps lie only in
# the bands, gaps, strips and corridors: the macros block met4 over their
# area, and a halo on the lane grids keeps them out of the channels.
#
# The met5 pitch is stretched so that the first and last pairs fall inside
# the strips at the south and north core edges, which have no met4 path to
# the rest of the grid.
#
# Width and pitch hold the top's share of static drop, 2%, with margin. Each
# strap is fed at both ends and loaded about evenly along its length, so its
# middle drops I R / 8. A 5 um strap across the 3.2 mm die has 18 ohm. The
# heaviest straps cross the lane row: four lanes at an estimated 55 mW each
# (vectorless, 10% activity) over 15 straps a net give 8 mA a strap and 1.0%
# at the middle. A bank row (8 banks at 5.5 mW plus the 5 mW that sign-off
# adds, 84 mW) gives 0.4%. The rest of the 2% is left to vias, met4 and rails.

add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set met5_width  5.0
set met5_target 56.0
set met5_margin 4.0
set met5_span   [expr {$core_top - $core_bottom - 2 * $met5_margin - $met5_width}]
set met5_pairs  [expr {int(round(($met5_span / $met5_target * 2 + 1) / 2))}]
set met5_pitch  [snap_down [expr {2 * $met5_span / (2 * $met5_pairs - 1)}] 0.01]

set met4_width  1.6
set met4_pitch  40.0

set_voltage_domain -power VPWR -ground VGND
define_pdn_grid -name top_grid -pins met5 -starts_with POWER
add_pdn_stripe -grid top_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top_grid -layer met4 -width $met4_width -pitch $met4_pitch \
    -spacing [expr {$met4_pitch / 2 - $met4_width}] -offset 10.0
add_pdn_stripe -grid top_grid -layer met5 -width $met5_width -pitch $met5_pitch \
    -spacing [expr {$met5_pitch / 2 - $met5_width}] -offset $met5_margin -extend_to_boundary
add_pdn_connect -grid top_grid -layers {met1 met4}
add_pdn_connect -grid top_grid -layers {met4 met5}

# The halo east of each lane but the last covers the channel; a halo may not
# reach into rows, so the end lanes have none toward their corridors.
set west_lanes [lmap inst [lrange $lanes 0 2] {$inst getName}]
set east_lane  [[lindex $lanes 3] getName]
define_pdn_grid -macro -name lane_grid -instances $west_lanes -grid_over_boundary \
    -halo [list 0 0 $channel 0]
add_pdn_connect -grid lane_grid -layers {met4 met5}
define_pdn_grid -macro -name end_lane_grid -instances [list $east_lane] -grid_over_boundary
add_pdn_connect -grid end_lane_grid -layers {met4 met5}

define_pdn_grid -macro -name bank_grid -cells $bank_master -grid_over_boundary -halo 1.0
add_pdn_connect -grid bank_grid -layers {met4 met5}

pdngen

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $reports/floorplan_size.rpt w]
puts $report [format "%-24s %10.2f x %.2f um" die $die_width $die_height]
puts $report [format "%-24s %10.2f x %.2f um" core $core_width [expr {$core_top - $core_bottom}]]
puts $report [format "%-24s %10.3f mm2" "die area" [expr {$die_width * $die_height / 1e6}]]
puts $report [format "%-24s %10.2f x %.2f um" lane $lane_width $lane_height]
puts $report [format "%-24s %10.2f um" channel $channel]
puts $report [format "%-24s %10.2f um" corridor $corridor]
puts $report [format "%-24s %10.2f um" "south strip" [expr {$south_bank_y - $core_bottom}]]
puts $report [format "%-24s %10.2f um" "south band" [expr {$lane_y - $south_bank_top}]]
puts $report [format "%-24s %10.2f um" "north band" [expr {$north_bank_y - $lane_y - $lane_height}]]
puts $report [format "%-24s %10.2f um" "north strip" [expr {$core_top - $north_bank_top}]]
puts $report [format "%-24s %10.2f um, pitch %.2f um, %d pairs" "met5 straps" $met5_width $met5_pitch $met5_pairs]
puts $report [format "%-24s %10.2f um, pitch %.2f um" "met4 straps" $met4_width $met4_pitch]
foreach inst [concat $banks $lanes] {
    lassign [$inst getLocation] x y
    puts $report [format "%-24s %10.2f %10.2f %s" [$inst getName] [microns $x] [microns $y] [$inst getOrient]]
}
close $report

save_stage
