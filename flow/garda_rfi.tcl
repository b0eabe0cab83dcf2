# ============================================================================
# garda_rfi.tcl  Top outline, partition array, pins and grid
# ============================================================================

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers     Metal2-TopMetal1
# The channels between partitions hold wires only, so the top keeps most of
# each layer for global routing. With 0.3 on Metal2 and Metal3 and 0.1 above,
# global route after the tree left single cells one track short at the west
# mouth of the horizontal channel, at the east end of the north band, where
# the AXI4-Lite slave stands under its pins, and in the vertical channel
# just south of the crossing, where u_part3's vector bus turns down.
set layer_adjustments {Metal2 0.2 Metal3 0.2 Metal4 0.05 Metal5 0.05 TopMetal1 0.1}
set pin_layers        {horizontal Metal5 vertical Metal4}

# Clock wires are estimated at 0.9 ohm and 0.16 fF a micron, in place of the
# kit's 2.49 ohm and 0.145 fF. On the routed top with its extracted
# parasitics, the kit's values put the taps fed by the long trunks 0.4 to
# 0.5 ns late against the south tap, whose delay is all in cells; with
# these, every tap's mean arrival came within 0.11 ns (fast) and 0.22 ns
# (slow) of the extracted one. The balance of the taps rests on them.
set clock_wire_rc {0.9e-03 1.6e-04}

rename set_parasitics_and_layers set_parasitics_and_layers_of_kit
proc set_parasitics_and_layers {} {
    global clock_wire_rc
    set_parasitics_and_layers_of_kit
    lassign $clock_wire_rc resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
}

# Global route takes less from Metal2 and Metal3 than placement does. With
# 0.2 there, the vertical channel's south half (u_part1's returns, its
# configuration ports and the scan and reset wires from the south pins) came
# close to full, and the router sent some of u_part1's returns north, along
# the horizontal channel and back down the east strip: 4.8 mm of wire for
# 1.1 mm of distance, behind gates that repair had sized for the short
# course. The nets with the least slack are routed first, and repair and
# the incremental route take turns twice.
set groute_layer_adjustments {Metal2 0.1 Metal3 0.1 Metal4 0.05 Metal5 0.05 TopMetal1 0.1}
set groute_critical_nets     10
set groute_repair_rounds     2

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

source [file dirname [info script]]/outline.tcl

set site_width         0.48
set row_height         3.78
set die_margin_x       4.80
set die_margin_y       3.78

# Least widths of the strips and bands around the array. The ratio decides
# the rest: extra height goes to the bands, extra width to the strips.
set east_strip         [expr {$strips_total - 2 * $die_margin_x - $west_strip}]
set band               [expr {($bands_total - 2 * $die_margin_y) / 2}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set partition_master   garda_part
set correction_master  RM_IHPSG13_1P_256x48_c2_bm_bist

# Gap between the array and the correction SRAM, which faces east into the
# strip's logic
set sram_gap           20.16

set keepout_other      2.0
array set keepout_pin_edge [list $correction_master 10.0]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set stream_pin_length  240.0
set axi_pin_length     480.0
set south_pin_length   240.0
set south_ports        {clk axi_aclk rst_n axi_aresetn scan_en test_mode scan_in* scan_out*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The strips are wider than their logic needs, and a higher target keeps
# each unit's cells together instead of spread along a whole strip
set place_density           0.75
set timing_driven_placement 1
set anchor_port_buffers     1
set remove_rebuffer_chains  1
# Long top nets get repeaters from the design repair, which otherwise
# leaves a band-long net to its driver's size
set max_wire_length         500

# Timing-driven placement drew the stations of u_part2 and u_part3 toward the
# crossing and into the channel rows, where their registers and gated clock
# trees took the vector bus's tracks (global-route overflow 6,020, all beside
# the horizontal channel). The stations stay in the west strip, and the bus
# runs along the channel with repeaters only.
set west_of_array_cells     u_distribution.*

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

set supply_pin_layer   TopMetal2
set rail_width         0.44
array set core_straps {
    TopMetal1 {width 2.20 pitch 75.60 offset 13.60}
    TopMetal2 {width 4.00 pitch 75.60 offset 20.00 spacing 8.00}
}
array set sram_straps {
    Metal5    {width 2.00 pitch 15.00 offset 4.00}
}

# The straps are shifted so that a TopMetal1 strap runs down the middle of
# the vertical channel and a TopMetal2 pair along the middle of the
# horizontal one. The TopMetal2 straps of a pair stand 8 um apart, so that
# both supplies fit in the 39.9 um channel. The TopMetal1 stubs that cross the horizontal channel
# every strap pitch then join its rows' rails to a strap of their own,
# where they would otherwise be fed along the rails from the strips.
proc align_core_straps {} {
    global core_straps
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    set core_left [expr {double([$core xMin]) / $dbu}]
    set core_bottom [expr {double([$core yMin]) / $dbu}]
    set lefts {}
    set rights {}
    set bottoms {}
    set tops {}
    foreach inst [instances_of garda_part] {
        set box [$inst getBBox]
        lappend lefts [expr {double([$box xMin]) / $dbu}]
        lappend rights [expr {double([$box xMax]) / $dbu}]
        lappend bottoms [expr {double([$box yMin]) / $dbu}]
        lappend tops [expr {double([$box yMax]) / $dbu}]
    }
    set x_middle [expr {([lindex [lsort -real $rights] 0] + [lindex [lsort -real $lefts] end]) / 2 - $core_left}]
    set y_middle [expr {([lindex [lsort -real $tops] 0] + [lindex [lsort -real $bottoms] end]) / 2 - $core_bottom}]
    dict with core_straps(TopMetal1) {
        set offset [format %.2f [expr {fmod($x_middle - $width / 2, $pitch)}]]
    }
    dict with core_straps(TopMetal2) {
        set offset [format %.2f [expr {fmod($y_middle - $width - $spacing / 2, $pitch)}]]
    }
}

# ----------------------------------------------------------------------------
# Outline from the partition array
# ----------------------------------------------------------------------------

proc floorplan_outline {} {
    global partition_master aspect_ratio site_width row_height die_margin_x die_margin_y
    global channel_x channel_y west_strip east_strip band report_dir
    global strip_west strip_east band_height

    lassign [master_size $partition_master] partition_width partition_height
    set array_width  [expr {2 * $partition_width + $channel_x}]
    set array_height [expr {2 * $partition_height + $channel_y}]

    # Height from the array and the bands, width from the ratio, unless the
    # strips need more
    set least_width  [expr {$west_strip + $array_width + $east_strip + 2 * $die_margin_x}]
    set least_height [expr {$array_height + 2 * $band + 2 * $die_margin_y}]
    set die_height [expr {max($least_height, $least_width / $aspect_ratio)}]
    set core_height [snap_up [expr {$die_height - 2 * $die_margin_y}] $row_height]
    set die_height [expr {$core_height + 2 * $die_margin_y}]
    set core_width [snap_up [expr {$aspect_ratio * $die_height - 2 * $die_margin_x}] $site_width]
    set die_width [expr {$core_width + 2 * $die_margin_x}]

    # Spare width goes to both strips alike, spare height to both bands
    set spare_width [expr {$core_width - $array_width - $west_strip - $east_strip}]
    set strip_west [expr {floor(($west_strip + $spare_width / 2) / $site_width) * $site_width}]
    set strip_east [expr {$core_width - $array_width - $strip_west}]
    set band_height [expr {floor(($core_height - $array_height) / 2 / 0.42) * 0.42}]

    initialize_floorplan -site CoreSite \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $die_margin_x $die_margin_y \
                        [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]

    set handle [open $report_dir/2_floorplan_outline.rpt w]
    puts $handle [format "%-28s %10.2f x %.2f um" "partition" $partition_width $partition_height]
    puts $handle [format "%-28s %10.2f x %.2f um" "partition array" $array_width $array_height]
    puts $handle [format "%-28s %10.2f um" "west strip" $strip_west]
    puts $handle [format "%-28s %10.2f um" "east strip" $strip_east]
    puts $handle [format "%-28s %10.2f um" "north and south bands" $band_height]
    puts $handle [format "%-28s %10.2f x %.2f um" "core" $core_width $core_height]
    puts $handle [format "%-28s %10.2f x %.2f um" "die" $die_width $die_height]
    puts $handle [format "%-28s %10.3f" "aspect ratio" [expr {$die_width / $die_height}]]
    close $handle
}

# ----------------------------------------------------------------------------
# Partition array and correction SRAM
# ----------------------------------------------------------------------------

# u_part0 north-west, u_part1 south-west, u_part2 north-east, u_part3
# south-east. The southern pair is mirrored about x, so that every vec_ pin
# group faces the horizontal channel and every beam_ group faces its band.
proc floorplan_macros {} {
    global partition_master correction_master channel_x channel_y sram_gap
    global strip_west band_height
    global array_left array_right array_bottom array_top channel_middle channel_x_middle

    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    set core_left   [expr {double([$core xMin]) / $dbu}]
    set core_bottom [expr {double([$core yMin]) / $dbu}]

    set partitions [instances_of $partition_master]
    if {[llength $partitions] != 4} {
        error "expected four $partition_master, found [llength $partitions]"
    }
    lassign [master_size $partition_master] partition_width partition_height

    set array_left   [expr {$core_left + $strip_west}]
    set array_bottom [expr {$core_bottom + $band_height}]
    set west_x  $array_left
    set east_x  [expr {$array_left + $partition_width + $channel_x}]
    set south_y $array_bottom
    set north_y [expr {$array_bottom + $partition_height + $channel_y}]
    set array_right [expr {$east_x + $partition_width}]
    set array_top   [expr {$north_y + $partition_height}]
    set channel_middle [expr {$north_y - $channel_y / 2}]

    foreach inst $partitions place [list \
            [list $west_x $north_y R0] [list $west_x $south_y MX] \
            [list $east_x $north_y R0] [list $east_x $south_y MX]] {
        lassign $place x y orientation
        place_macro -exact -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    }

    # The channels keep their rows under a soft blockage. Global placement
    # leaves them to the wires, and repair and the clock tree can still put
    # repeaters there, since no net may cross the array without one.
    set block [ord::get_db_block]
    foreach area [list \
            [list [expr {$west_x + $partition_width}] $south_y $east_x $array_top] \
            [list $west_x [expr {$south_y + $partition_height}] $array_right $north_y]] {
        lassign $area x0 y0 x1 y1
        set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        $blockage setSoft
    }
    set channel_x_middle [expr {$west_x + $partition_width + $channel_x / 2}]

    # Rotated a quarter turn, the SRAM stands on its side with its pin edge
    # to the east, centred on the horizontal channel
    set srams [instances_of $correction_master]
    if {[llength $srams] != 1} {
        error "expected one $correction_master, found [llength $srams]"
    }
    lassign [master_size $correction_master] sram_width sram_height
    set sram_x [expr {$array_right + $sram_gap}]
    set sram_y [expr {floor(($channel_middle - $sram_width / 2) / 0.42) * 0.42}]
    # place_macro checks the core bounds against the unrotated outline,
    # which no longer fits the narrower east strip
    set sram [lindex $srams 0]
    $sram setOrient R90
    $sram setLocation [expr {round($sram_x * $dbu)}] [expr {round($sram_y * $dbu)}]
    $sram setPlacementStatus FIRM

    # No rows in the gap between the array and the SRAM, whose short rails
    # no strap reaches
    odb::dbBlockage_create $block [expr {round($array_right * $dbu)}] [expr {round($sram_y * $dbu)}] \
        [expr {round($sram_x * $dbu)}] [expr {round(($sram_y + $sram_width) * $dbu)}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Streams enter and leave at the height of the horizontal channel, AXI4-Lite
# above the slave at the east end of the north band, and clocks, resets and
# scan below the vertical channel
proc floorplan_pins {} {
    global pin_layers stream_pin_length axi_pin_length south_pin_length south_ports
    global array_right channel_middle channel_x array_left
    lassign [master_size garda_part] partition_width

    set stream_low  [expr {$channel_middle - $stream_pin_length / 2}]
    set stream_high [expr {$channel_middle + $stream_pin_length / 2}]
    set_io_pin_constraint -group -order -pin_names [ports_matching {in_* ref_*}] \
        -region left:$stream_low-$stream_high
    set_io_pin_constraint -group -order -pin_names [ports_matching {out_*}] \
        -region right:$stream_low-$stream_high
    set_io_pin_constraint -group -order -pin_names [ports_matching {s_axi_*}] \
        -region top:[expr {$array_right - $axi_pin_length}]-$array_right

    set channel_x_middle [expr {$array_left + $partition_width + $channel_x / 2}]
    set_io_pin_constraint -group -order -pin_names [ports_matching $south_ports] \
        -region bottom:[expr {$channel_x_middle - $south_pin_length / 2}]-[expr {$channel_x_middle + $south_pin_length / 2}]

    place_pins -hor_layers [dict get $pin_layers horizontal] \
        -ver_layers [dict get $pin_layers vertical] -min_distance 2 -min_distance_in_tracks
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 15 are the partitions' own, wired port to port in the RTL.
# Chains of each clock as {clock first_chain chain_count}
set scan_chain_groups  {{clk 16 4} {axi_aclk 20 1}}
set scan_chain_limit   1000
set scan_port_buffer   sg13g2_buf_1

# The columns of the top's flops span both strips, so the snake runs through
# bands 200 um tall, and a chain crosses the array once a band, not once a
# row
set scan_row_band      200

# First stages of the reset synchronizers, which no chain may end on
set synchronizer_first_stages {u_reset_core.stage1* u_reset_axi.stage1* u_reset_core_in_axi.stage1* u_reset_axi_in_core.stage1*}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# clk and axi_aclk enter below the vertical channel. Each has its own trunk
# (flow/clock_trunk.tcl): repeaters up the vertical channel to the crossing
# of the channels, and from there along the channels and bands to one tap
# buffer for each region of sinks (west strip, east strip, the channels'
# distribution stations, the north band, the south band and the four
# partitions' clock pins). The tree builder then builds only each tap's
# subtree, which stays inside its region, and the taps are balanced
# afterwards so that the partitions' pins lead the top's registers by the
# partitions' own insertion delay. The leaf limits follow Liberty's fanout
# limit of 8.
set clock_trunks         {clk axi_aclk}
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  200
set cts_buffers          {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer      sg13g2_buf_16

set setup_margin         0.0
set hold_margin          0.05
set repair_hold          1

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

set groute_repair_timing 1

set antenna_diode        sg13g2_antennanp
# The partition's abstract has no antenna values, so a diode stands beside
# each of its inputs and beside each gate that one of its outputs drives.
# Outputs with more than one load first get a buffer at the pin
# (flow/route.tcl), which is then the only gate they drive.
set partition_output_buffer sg13g2_buf_4
set partition_pin_diodes 1
set antenna_iterations   5
set antenna_ratio_margin 30
set filler_cells         {sg13g2_fill_2 sg13g2_fill_1}
