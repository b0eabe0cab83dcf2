# ============================================================================
# garda_part.tcl  Partition outline, macros, pins and grid
# ============================================================================

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers     Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set pin_layers        {horizontal Metal3 vertical Metal2}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

source [file dirname [info script]]/outline.tcl

set site_width         0.48
set row_height         3.78
set die_margin_x       4.80
set die_margin_y       3.78

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set weight_master      RM_IHPSG13_2P_256x32_c2_bm_bist
set coefficient_master RM_IHPSG13_1P_256x48_c2_bm_bist

# Gap between the two macros of a row, which also carries the south pins
set macro_gap          40.32

# Keep-outs around each macro. The SRAM pins lie on the bottom edge of the
# LEF, which faces the lanes once placed and gets the wider band for their
# escape routes.
set keepout_other      2.0
array set keepout_pin_edge [list \
    $weight_master      10.0 \
    $coefficient_master 10.0]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_group_length   220.0
set south_ports        {clk rst_n scan_en test_mode scan_in* scan_out*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density           0.60
set timing_driven_placement 1
set anchor_port_buffers     0
set remove_rebuffer_chains  0
set max_wire_length         0

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

set supply_pin_layer   TopMetal1
set rail_width         0.44
array set core_straps {
    TopMetal1 {width 2.20 pitch 75.60 offset 13.60}
}
array set sram_straps {
    Metal5    {width 2.00 pitch 15.00 offset 4.00}
}

# ----------------------------------------------------------------------------
# Outline from the frozen core area and the top's ratio
# ----------------------------------------------------------------------------

# The 2 x 2 array with its channels, strips and bands must fill a die of the
# top's ratio: 2 w + channel_x + strips = ratio (2 h + channel_y + bands) for
# a partition die of w x h. With the core held at its frozen area, that fixes
# both sides. The rows are rounded up, so the core keeps at least its area.
proc floorplan_outline {} {
    global weight_master coefficient_master macro_gap frozen_core_area
    global aspect_ratio channel_x channel_y strips_total bands_total
    global site_width row_height die_margin_x die_margin_y keepout_pin_edge report_dir

    lassign [master_size $weight_master] weight_width weight_height
    lassign [master_size $coefficient_master] coefficient_width

    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }

    # core width = ratio x core height + offset
    set offset [expr {$aspect_ratio * 2 * $die_margin_y - 2 * $die_margin_x
                      + ($aspect_ratio * $channel_y - $channel_x) / 2
                      - $strips_total / 2 + $aspect_ratio * $bands_total / 2}]
    set exact_height [expr {(-$offset + sqrt($offset * $offset + 4 * $aspect_ratio * $frozen_core_area))
                            / (2 * $aspect_ratio)}]
    set core_height [snap_up $exact_height $row_height]
    set core_width [snap_up [expr {$aspect_ratio * $core_height + $offset}] $site_width]

    set row_width [expr {$weight_width + $macro_gap + $coefficient_width}]
    set minimum_height [expr {2 * ($weight_height + $keepout_pin_edge($weight_master)) + 20 * $row_height}]
    if {$core_width < $row_width || $core_height < $minimum_height} {
        error "core [format %.2f $core_width] x [format %.2f $core_height] um holds no macro rows\
               of [format %.2f $row_width] um and [format %.2f $minimum_height] um of height"
    }

    set die_width  [expr {$core_width + 2 * $die_margin_x}]
    set die_height [expr {$core_height + 2 * $die_margin_y}]
    initialize_floorplan -site CoreSite \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $die_margin_x $die_margin_y \
                        [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]

    set top_width  [expr {2 * $die_width + $channel_x + $strips_total}]
    set top_height [expr {2 * $die_height + $channel_y + $bands_total}]
    set handle [open $report_dir/2_floorplan_outline.rpt w]
    puts $handle [format "%-28s %12.2f um2" "standard cell area" $cell_area]
    puts $handle [format "%-28s %12.2f um2" "macro area" $macro_area]
    puts $handle [format "%-28s %12.2f um2" "frozen core area" $frozen_core_area]
    puts $handle [format "%-28s %12.2f x %.2f um" "core" $core_width $core_height]
    puts $handle [format "%-28s %12.2f um2" "core area" [expr {$core_width * $core_height}]]
    puts $handle [format "%-28s %12.2f x %.2f um" "die" $die_width $die_height]
    puts $handle [format "%-28s %12.2f um2" "die area" [expr {$die_width * $die_height}]]
    puts $handle [format "%-28s %12.1f %%" "utilization (cells + macros)" \
                      [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
    puts $handle [format "%-28s %12.2f x %.2f um, ratio %.4f" "top die before rounding" \
                      $top_width $top_height [expr {$top_width / $top_height}]]
    close $handle
}

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

# Pair 0 (lanes 0 and 1) runs along the north edge with its pins facing
# south, pair 1 (lanes 2 and 3) along the south edge, mirrored to face north.
# Weight stores take the west end, where the vectors enter, and coefficient
# stores the east end, toward the beam outputs.
proc floorplan_macros {} {
    global weight_master coefficient_master site_width

    set core [[ord::get_db_block] getCoreArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set core_left   [expr {double([$core xMin]) / $dbu}]
    set core_right  [expr {double([$core xMax]) / $dbu}]
    set core_bottom [expr {double([$core yMin]) / $dbu}]
    set core_top    [expr {double([$core yMax]) / $dbu}]

    set weights      [instances_of $weight_master]
    set coefficients [instances_of $coefficient_master]
    if {[llength $weights] != 2 || [llength $coefficients] != 2} {
        error "expected two $weight_master and two $coefficient_master, found\
               [llength $weights] and [llength $coefficients]"
    }
    lassign [master_size $weight_master] weight_width weight_height
    lassign [master_size $coefficient_master] coefficient_width coefficient_height
    set coefficient_left [expr {floor(($core_right - $coefficient_width) / $site_width) * $site_width}]

    place_macro -exact -macro_name [[lindex $weights 0] getName] -orientation R0 \
        -location [list $core_left [expr {$core_top - $weight_height}]]
    place_macro -exact -macro_name [[lindex $coefficients 0] getName] -orientation R0 \
        -location [list $coefficient_left [expr {$core_top - $coefficient_height}]]
    place_macro -exact -macro_name [[lindex $weights 1] getName] -orientation MX \
        -location [list $core_left $core_bottom]
    place_macro -exact -macro_name [[lindex $coefficients 1] getName] -orientation MX \
        -location [list $coefficient_left $core_bottom]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc floorplan_pins {} {
    global pin_layers pin_group_length keepout_pin_edge keepout_other south_ports
    global weight_master coefficient_master

    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set die [[ord::get_db_block] getDieArea]
    set die_bottom [expr {double([$die yMin]) / $dbu}]
    set die_top    [expr {double([$die yMax]) / $dbu}]

    # Lowest and highest free heights beside the macro rows
    set south_row_top 0.0
    set north_row_bottom $die_top
    set gap_left 0.0
    set gap_right 0.0
    foreach inst [concat [instances_of $weight_master] [instances_of $coefficient_master]] {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MX"} {
            set south_row_top [expr {max($south_row_top, double([$box yMax]) / $dbu)}]
            if {[[$inst getMaster] getName] eq $weight_master} {
                set gap_left [expr {double([$box xMax]) / $dbu + $keepout_other}]
            } else {
                set gap_right [expr {double([$box xMin]) / $dbu - $keepout_other}]
            }
        } else {
            set north_row_bottom [expr {min($north_row_bottom, double([$box yMin]) / $dbu)}]
        }
    }

    set vec_bottom  [expr {$south_row_top + $keepout_pin_edge($weight_master)}]
    set beam_top    [expr {$north_row_bottom - $keepout_pin_edge($coefficient_master)}]

    set_io_pin_constraint -group -order -pin_names [ports_matching {vec_*}] \
        -region left:$vec_bottom-[expr {$vec_bottom + $pin_group_length}]
    set_io_pin_constraint -group -order -pin_names [ports_matching {beam_* cfg_*}] \
        -region right:[expr {$beam_top - $pin_group_length}]-$beam_top
    set_io_pin_constraint -group -order -pin_names [ports_matching $south_ports] \
        -region bottom:$gap_left-$gap_right

    place_pins -hor_layers [dict get $pin_layers horizontal] \
        -ver_layers [dict get $pin_layers vertical] -min_distance 2 -min_distance_in_tracks
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains of each clock as {clock first_chain chain_count}
set scan_chain_groups  {{clk 0 4}}
set scan_chain_limit   1000
set scan_port_buffer   sg13g2_buf_1
set scan_row_band      0

# First stage of the reset synchronizer, which no chain may end on
set synchronizer_first_stages {u_reset_sync.stage1*}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# One tree from the clk pin serves every flop, both clock gates and the four
# SRAMs. Liberty's fanout limit of 8 binds the tree as well, so a leaf buffer
# takes at most 8 sinks, within a cluster of 60 um, and the trunk is buffered
# every 100 um. The SRAM clock pins are balanced against the flops by the
# builder's macro tree, whose latency is checked in the skew report.
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  100
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer      sg13g2_buf_16

# Repair keeps margins over the SDC's uncertainty. The multiplier paths lose
# up to 0.35 ns of setup from global routing to extraction at the slow
# corner's maximum capacitance, and the fast corner's SRAM inputs, whose hold
# time is 0.34 ns, up to 0.13 ns of hold through antenna diodes,
# legalization and extraction.
set setup_margin         0.45
set hold_margin          0.20
set repair_hold          1

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

# Timing is repaired again on global-route parasitics, with routes patched
# incrementally around each move
set groute_repair_timing 1

set antenna_diode        sg13g2_antennanp
# A diode stands beside each input of the four SRAMs and beside each gate
# that one of their outputs drives (flow/route.tcl)
set block_pin_diodes     1
set antenna_iterations   5
set antenna_ratio_margin 30
set filler_cells         {sg13g2_fill_2 sg13g2_fill_1}
