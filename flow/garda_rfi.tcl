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

# Signal wires on the routing layers are estimated at the slow corner with
# 1.25 times the kit's capacitance. On the late change's top (flow of
# commit 6f25fd9), the slow corner's extraction of the detailed route
# against the global-route estimate of the same nets read a median of 1.21 for nets estimated at 20
# to 50 fF and 1.25 for 50 fF and more (1.32 and 1.23 on their sums; 1.12
# of it is the slow corner's own scale in flow/extract.tcl), while nets
# under 5 fF read 0.72. The longest paths there, estimated within 0.1 ns
# of their limit, came out up to 0.9 ns over it, and the routed repair
# then sized 693 gates in the east strip. The scale is on the layers,
# which the global-route estimate reads; the placement estimate (the kit's
# wire figures) stays, since timing-driven global placement with it scaled
# too split the multiplier's logic across the east strip (-4.11 ns at
# placement on the frozen top, -0.25 ns before). The fast corner keeps the
# kit's figures, which leave its hold checks on the safe side.
set slow_signal_capacitance_scale 1.25

rename set_parasitics_and_layers set_parasitics_and_layers_of_kit
proc set_parasitics_and_layers {} {
    global clock_wire_rc platform_dir slow_signal_capacitance_scale
    set_parasitics_and_layers_of_kit
    lassign $clock_wire_rc resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
    # The kit's figures, read from its own script, scaled at the slow corner
    set handle [open $platform_dir/setRC.tcl r]
    set script [read $handle]
    close $handle
    set scaled 0
    foreach line [split $script "\n"] {
        if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer resistance capacitance]} {
            set_layer_rc -corner slow -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * $slow_signal_capacitance_scale}]
            incr scaled
        }
    }
    if {$scaled != 5} {
        error "set_parasitics_and_layers: read $scaled of the kit's 5 routing layers' RC lines in $platform_dir/setRC.tcl"
    }
}

# Global route takes less from Metal2 and Metal3 than placement does. With
# 0.2 there, the vertical channel's south half (u_part1's returns, its
# configuration ports and the scan and reset wires from the south pins) came
# close to full, and the router sent some of u_part1's returns north, along
# the horizontal channel and back down the east strip: 4.8 mm of wire for
# 1.1 mm of distance, behind gates that repair had sized for the short
# course. The router rounds each 7.2 um cell's tracks down after the
# adjustment. Metal2's pitch of 0.48 um gives 15 tracks a cell, of which
# 0.1 takes two and 0.065 one, as 0.05 does on Metal4; with two taken, the
# east strip beside the correction SRAM's pin edge and the vertical
# channel's north mouth came out one track short after repair. TopMetal1's
# pitch of 2.28 um gives three tracks a cell, so that any adjustment takes
# one of three (0.1 derates the layer by 34.55%, not 10%), and over the
# SRAM, where TopMetal1 is the only free upright layer, leaves two: it
# keeps all its tracks. The nets with the least slack are routed first, and
# repair and the incremental route take turns twice.
set groute_layer_adjustments {Metal2 0.065 Metal3 0.1 Metal4 0.05 Metal5 0.05 TopMetal1 0.0}
set groute_critical_nets     10
set groute_repair_rounds     2

# The top's incremental global route failed after the first repair round:
# it read an overflow of 196,566 where a new route from the start read 0,
# and in the next round it stopped on an edge usage of 65535 (GRT-0228). A
# route from the start takes about 40 s here, so in the global-route stage
# the top routes from the start wherever an incremental route would end.
#
# The routed repair's resizer builds the trees of the nets it changes from
# their global routes, and on the top it stopped with RSZ-0074 ("found
# route to 1 pins, expected 2") on nets of three or four pins with a load in
# the driver's routing cell (_02169_, _02554_, net10918), in its design
# repair on the routes read back from the database. There the incremental
# route begins with a route of every net from the start, which leaves the
# wires alone; the first design repair and the hold repair then passed,
# and the design repair after setup repair stopped so once, which the stage
# skips (run record "Top level: ties and density in the east strip",
# section 4).
rename global_route global_route_of_tool
proc global_route {args} {
    if {[file tail [info script]] eq "repair_routed.tcl" && "-start_incremental" in $args} {
        global_route_of_tool -allow_congestion
        return [global_route_of_tool {*}$args]
    }
    if {[file tail [info script]] ne "route.tcl"} {
        return [global_route_of_tool {*}$args]
    }
    if {"-start_incremental" in $args} {
        return
    }
    if {"-end_incremental" in $args} {
        set report [lindex $args [expr {[lsearch -exact $args -congestion_report_file] + 1}]]
        return [global_route_of_tool {*}$::groute_options -congestion_report_file $report]
    }
    return [global_route_of_tool {*}$args]
}

# The routed setup repair still stopped with RSZ-0074 when rebuffering
# _02169_'s driver, and without buffering moves on net10918; with placement
# estimates under the extraction, and with the guides cleared, it crashed
# in the global router while rebuffering (same record, section 4). On the
# top it sizes gates only.
rename repair_timing repair_timing_of_tool
proc repair_timing {args} {
    if {[file tail [info script]] eq "repair_routed.tcl" && "-setup" in $args} {
        return [repair_timing_of_tool {*}$args -sequence sizeup]
    }
    return [repair_timing_of_tool {*}$args]
}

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
set south_ports        {clk axi_aclk rst_n axi_aresetn scan_en test_mode}
foreach chain {16 17 18 19 20} {
    lappend south_ports scan_in\[$chain\] scan_out\[$chain\]
}

# The partitions' chains leave the channels at the array's west and east
# ends, since the vertical channel's south half has no room for them beside
# u_part3's vector bus and u_part1's returns
set west_scan_ports    {}
set east_scan_ports    {}
foreach chain {0 1 2 3 4 5 6 7} {
    lappend west_scan_ports scan_in\[$chain\] scan_out\[$chain\]
    lappend east_scan_ports scan_in\[[expr {$chain + 8}]\] scan_out\[[expr {$chain + 8}]\]
}
set scan_pin_length    60.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A higher target keeps each unit's cells together instead of spread along
# a whole strip. At the partition's 0.60 the correction unit spread along
# the east strip and its multiplier read -0.65 ns after the tree, against
# -0.03 ns at 0.75 (run record "Top level: ties and density in the east
# strip", section 2).
set place_density           0.75
set timing_driven_placement 1
# In the timing-driven placement the placer reads a worst slack of about
# -7.5 ns, set by long die-crossing nets that design repair buffers later.
# With the tool's default of 10% of the nets weighed up to 1.9, the
# correction multiplier's nets (about -1 ns) got little weight; 30% weighed
# up to 4 gained 0.13 to 0.2 ns on the multiplier from the tree on (run
# record "Top level: the correction multiplier and the top route", section 3).
set timing_driven_options {-timing_driven_nets_percentage 30 -timing_driven_net_weight_max 4}

# A report of the detailed route's violations after every iteration, so that
# a route stopped early still shows where they lie
rename detailed_route detailed_route_of_tool
proc detailed_route {args} {
    detailed_route_of_tool {*}$args -drc_report_iter_step 1
}
set anchor_port_buffers     1
# Series of three or more rebuffers that setup repair strings are taken out
# after the repairs of placement and of the tree stage, but kept in the
# global-route stage: on the frozen top (flow of commit bf5b6d3) taking out
# 21 such cells after the stage's first repair round lowered the worst slack
# from -0.443 to -0.848 ns in the correction multiplier, and with them kept
# the stage ended at -0.564 ns against -1.008 ns (run record "Top level:
# rebuffers kept at global route", section 1).
set remove_rebuffer_chains  [expr {!([info exists ::env(ROUTE_STEP)] && $::env(ROUTE_STEP) eq "global")}]
# Long top nets get repeaters from the design repair, which otherwise
# leaves a band-long net to its driver's size
set max_wire_length         500

# Timing-driven placement drew the stations of u_part2 and u_part3 toward the
# crossing and into the channel rows, where their registers and gated clock
# trees took the vector bus's tracks (global-route overflow 6,020, all beside
# the horizontal channel). The stations stay in the west strip, and the bus
# runs along the channel with repeaters only.
set west_of_array_cells     u_distribution.*

# Global placement ignores placement blockages and rows, and drew the return
# merge and some stations into the channels near the crossing, the middle of
# their loads. While it runs, the channels' rows are filled with fixed filler
# cells, which it does respect, so that only the repair buffers inserted
# after it stand in the channels.
set channel_keepout_cell sg13g2_fill_8

# The east pair's stations sit in the west strip at the horizontal channel's
# height, so that each bit of the vector bus runs straight along the channel
# and branches at the crossing. Placed higher, the bus branched in the
# vertical channel's north half and took its tracks there twice.
set channel_height_cells {^u_distribution\.g_(pair|station)\\\[1\\\]\.}
set channel_height_span  120.0

# The rest of the distribution fills the west strip beside them. Its
# distances from the channel's height are stretched, so that the strip keeps
# routing room after the tree and hold repair add their buffers.
set spread_cells         {^u_distribution\.}
set spread_factor        1.6

# Across the strip's width the distribution is a pipeline: ingress
# registers beside the stream pins, first stations in the middle, second
# stations at the array's edge, as shares of the west strip's width
set distribution_columns {
    {^u_distribution\.word_}                           0.00 0.35
    {^u_distribution\.g_pair(_gate)?\\\[}             0.30 0.65
    {^u_distribution\.g_station(_gate)?\\\[}          0.60 1.00
}

# The correction unit's logic packs the east strip beside its SRAM's pin
# edge to 0.27 to 0.30 pins per um2 in 20 um squares (at most 0.24 in the
# partition), and the detailed router left its last violations there, at
# the cells' pin access (run record "Top level: the routed top", sections 3
# and 7). Every cell east of the partition array keeps east_strip_padding
# free sites on each side when the placement stage legalizes it, so that
# the strip's cells spread along it and their pins have room. Later stages
# legalize without it: with the padding kept through the tree stage, each
# of its legalizations moved the strip's cells by 6 to 21 um on average, as
# the tree's buffers came in, and the correction multiplier's paths went
# from -0.03 ns to -5.99 ns (run record "Top level: the east strip",
# section 3).
set east_strip_padding 1

# Tie cells go to their loads before each legalization of the placement
# and tree stages. Global placement put the 109 tie cells of the correction
# SRAM's test inputs at the die's east edge, about 180 um from the SRAM's
# pin edge, so that their wires crossed the strip where the router left its
# last violations; and the legalizations after it drew tie cells away from
# their loads, from 45 tie nets of 20 to 100 um and 119 over 100 um after
# global placement to 388 and 185 at global route (run record "Top level:
# ties and density in the east strip", section 1). The later stages keep
# them where legalization puts them, since their moves must keep the routes.
set ties_at_loads 1

rename detailed_placement detailed_placement_of_tool
proc detailed_placement {args} {
    pad_east_strip
    place_ties_at_loads
    detailed_placement_of_tool {*}$args
}

# Each tie cell moves to the mean of its loads' pin positions; legalization
# then puts it on the nearest free sites
proc place_ties_at_loads {} {
    if {!$::ties_at_loads} return
    if {[file tail [info script]] ni {place.tcl cts.tcl}} return
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
        if {[$inst isFixed] || ![$inst isPlaced]} continue
        set sum_x 0
        set sum_y 0
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {$load eq $iterm} continue
                lassign [$load getAvgXY] found x y
                if {!$found} continue
                incr sum_x $x
                incr sum_y $y
                incr loads
            }
        }
        if {$loads == 0} continue
        set x [expr {$sum_x / $loads - [$master getWidth] / 2}]
        set y [expr {$sum_y / $loads - [$master getHeight] / 2}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    puts "tie cells moved to their loads: $moved"
}

proc pad_east_strip {} {
    if {$::east_strip_padding <= 0} return
    if {[file tail [info script]] ne "place.tcl"} return
    set edge ""
    foreach inst [instances_of $::partition_master] {
        set right [[$inst getBBox] xMax]
        if {$edge eq "" || $right > $edge} {
            set edge $right
        }
    }
    set padded 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        if {[lindex [$inst getLocation] 0] < $edge} continue
        dpl::set_padding_inst $inst $::east_strip_padding $::east_strip_padding
        incr padded
    }
    puts "cells padded in the east strip: $padded"
}

# Global placement left single registers far from every pin on their nets.
# On the late change's top (flow of commit 104de13) cfg_req_data[23] stood
# at (150, 1197) um, the mux that drives its D input at (1330, 2256) um and
# the partition pin that it drives at (1792, 427) um; the global-route
# stage read its D input at -1.20 ns through 37 repeaters, while its output
# had 2.6 ns to spare. A register that stands more than
# outlier_register_distance outside the box of the other pins on its
# signal nets (clock, scan and tie pins aside, nets of up to
# outlier_register_fanout other pins) moves to their median, which
# shortens each of those nets; legalization then places it. The
# distribution, which is placed on purpose below, keeps its places.
set outlier_register_distance 200
set outlier_register_fanout   16

proc pull_outlier_registers {} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $::outlier_register_distance]
    set moved {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
        if {[regexp $::channel_height_cells [$inst getName]] || [regexp $::spread_cells [$inst getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set others {}
            set tied 0
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                    set tied 1
                }
                lassign [$other getAvgXY] found x y
                if {$found} {
                    lappend others [list $x $y]
                }
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {$found} {
                    lappend others [list $x $y]
                }
            }
            if {$tied || [llength $others] == 0 || [llength $others] > $::outlier_register_fanout} continue
            foreach point $others {
                lappend xs [lindex $point 0]
                lappend ys [lindex $point 1]
            }
        }
        if {[llength $xs] == 0} continue
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set outside [expr {max([lindex $xs 0] - $cx, $cx - [lindex $xs end], 0) +
                           max([lindex $ys 0] - $cy, $cy - [lindex $ys end], 0)}]
        if {$outside <= $limit} continue
        set middle [expr {[llength $xs] / 2}]
        set x [expr {[lindex $xs $middle] - [$box getDX] / 2}]
        set y [expr {[lindex $ys $middle] - [$box getDY] / 2}]
        lappend moved [format "%s (%.0f um)" [$inst getName] [ord::dbu_to_microns $outside]]
        $inst setLocation $x $y
    }
    puts "registers pulled to their nets' pins: [llength $moved]"
    foreach line $moved {
        puts "  $line"
    }
}

rename global_placement global_placement_of_tool
proc global_placement {args} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::channel_keepout_cell]
    set width [$master getWidth]
    set channels {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            lappend channels [$blockage getBBox]
        }
    }
    set keepouts {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach channel $channels {
            if {[$box yMin] >= [$channel yMin] && [$box yMax] <= [$channel yMax]} {
                set left [expr {max([$box xMin], [$channel xMin])}]
                set right [expr {min([$box xMax], [$channel xMax])}]
                for {set x $left} {$x + $width <= $right} {incr x $width} {
                    set inst [odb::dbInst_create $block $master channel_keepout_[llength $keepouts]]
                    $inst setOrient [$row getOrient]
                    $inst setLocation $x [$box yMin]
                    $inst setPlacementStatus FIRM
                    lappend keepouts $inst
                }
            }
        }
    }
    puts "channel keep-out cells during global placement: [llength $keepouts]"
    global_placement_of_tool {*}$args {*}$::timing_driven_options
    foreach inst $keepouts {
        odb::dbInst_destroy $inst
    }

    # Stations held to the horizontal channel's height, and the rest of the
    # distribution spread away from it
    foreach channel $channels {
        if {[$channel getDX] > [$channel getDY]} {
            set middle [expr {([$channel yMin] + [$channel yMax]) / 2}]
        }
    }
    set core [$block getCoreArea]
    set half_span [ord::microns_to_dbu [expr {$::channel_height_span / 2}]]
    set moved 0
    set spread 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        lassign [$inst getLocation] x y
        set height [[$inst getMaster] getHeight]
        if {[regexp $::channel_height_cells $name]} {
            set held [expr {min(max($y, $middle - $half_span), $middle + $half_span - $height)}]
            incr moved
        } elseif {[regexp $::spread_cells $name]} {
            set offset [expr {$::spread_factor * ($y - $middle)}]
            set side [expr {$offset < 0 ? -$half_span : $half_span}]
            set held [expr {round($middle + $side + $offset)}]
            set held [expr {min(max($held, [$core yMin]), [$core yMax] - $height)}]
            incr spread
        } else {
            continue
        }
        foreach {pattern left right} $::distribution_columns {
            if {[regexp $pattern $name]} {
                set width [[$inst getMaster] getWidth]
                set left [expr {[$core xMin] + [ord::microns_to_dbu [expr {$left * $::west_strip}]]}]
                set right [expr {[$core xMin] + [ord::microns_to_dbu [expr {$right * $::west_strip}]] - $width}]
                set x [expr {min(max($x, $left), $right)}]
                break
            }
        }
        $inst setLocation $x $held
    }
    puts "cells held to the horizontal channel's height: $moved, spread away from it: $spread"

    pull_outlier_registers

    # Cells left over the array go to its nearest edge. Global placement
    # left about 160 of them over the partitions' edges and in the channels,
    # and legalization then put them, return registers among them, into the
    # channel rows nearest to them.
    set array_box {}
    foreach inst [instances_of $::partition_master] {
        set box [$inst getBBox]
        if {$array_box eq ""} {
            set array_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign $array_box left bottom right top
        set array_box [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
                            [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
    }
    lassign $array_box left bottom right top
    set cleared 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        set box [$inst getBBox]
        if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top} {
            continue
        }
        lassign [$inst getLocation] x y
        set to_west  [expr {[$box xMax] - $left}]
        set to_east  [expr {$right - [$box xMin]}]
        set to_south [expr {[$box yMax] - $bottom}]
        set to_north [expr {$top - [$box yMin]}]
        set least [expr {min($to_west, $to_east, $to_south, $to_north)}]
        if {$least == $to_west} {
            set x [expr {$left - [$box getDX]}]
        } elseif {$least == $to_east} {
            set x $right
        } elseif {$least == $to_south} {
            set y [expr {$bottom - [$box getDY]}]
        } else {
            set y $top
        }
        $inst setLocation $x $y
        incr cleared
    }
    puts "cells moved off the array to its nearest edge: $cleared"

    build_reset_branches
}

# ----------------------------------------------------------------------------
# Reset distribution
# ----------------------------------------------------------------------------

# The placer's own repair gave each reset bypass output one fanout tree, a
# chain of buffers round the die from wherever the bypass gates fell (the
# east edge). After the global-route stage's repair rounds one branch of it
# ran about 5 mm for 1.4 mm and the rst_n max_delay paths missed by 1.75 ns
# (run record "Top level: the detailed route's violations and the reset",
# section 4). Each bypass output with at least reset_least_sinks reset pins
# behind it loses that tree: its gates and the synchronizer stages before
# them go beside the rst_n pin, under the vertical channel, and it drives
# one branch buffer per region (strips and bands) at the centre of that
# region's reset pins. Design repair then builds each region's tree and
# the repeaters of each branch.
set reset_port          rst_n
set reset_least_sinks   64
set reset_branch_buffer sg13g2_buf_16
set reset_cone_depth    6

proc reset_is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc reset_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

# Sinks of a net through its buffers; the buffers go to buffers_var
proc reset_tree_sinks {net buffers_var} {
    upvar $buffers_var buffers
    set sinks {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[reset_is_buffer $inst] && ![$inst isFixed]} {
            lappend buffers $inst
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend sinks {*}[reset_tree_sinks $out buffers]
            }
        } else {
            lappend sinks $term
        }
    }
    return $sinks
}

proc reset_region {x y} {
    global reset_plan
    lassign $reset_plan left bottom right top
    if {$x < $left}   {return west}
    if {$x > $right}  {return east}
    if {$y > $top}    {return north}
    if {$y < $bottom} {return south}
    # Channels: the nearest of the four
    set distances [list [expr {$x - $left}] west [expr {$right - $x}] east \
                        [expr {$top - $y}] north [expr {$y - $bottom}] south]
    set best ""
    set least ""
    foreach {distance name} $distances {
        if {$least eq "" || $distance < $least} {
            set least $distance
            set best $name
        }
    }
    return $best
}

proc build_reset_branches {} {
    global reset_port reset_least_sinks reset_branch_buffer reset_cone_depth reset_plan
    set block [ord::get_db_block]
    set left ""; set bottom ""; set right ""; set top ""
    foreach inst [instances_of $::partition_master] {
        set box [$inst getBBox]
        foreach {name value op} [list left [$box xMin] min bottom [$box yMin] min right [$box xMax] max top [$box yMax] max] {
            if {[set $name] eq ""} {
                set $name $value
            } else {
                set $name [expr "${op}([set $name], $value)"]
            }
        }
    }
    set reset_plan [list $left $bottom $right $top]

    # Roots: drivers that are no buffer, found upward from every reset pin
    set roots [dict create]
    foreach inst [$block getInsts] {
        set term [$inst findITerm RESET_B]
        if {$term eq "NULL"} continue
        set net [$term getNet]
        while {$net ne "NULL"} {
            set driver [reset_driver $net]
            if {$driver eq "" || ![reset_is_buffer [$driver getInst]] || [[$driver getInst] isFixed]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$net ne "NULL" && $driver ne ""} {
            dict set roots [$net getName] $net
        }
    }

    # Root point: above the reset pin, in the south band
    set bterm [$block findBTerm $reset_port]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set root_y [expr {$bottom / 2}]

    set master [[ord::get_db] findMaster $reset_branch_buffer]
    set made 0
    dict for {name net} $roots {
        set buffers {}
        set sinks [reset_tree_sinks $net buffers]
        set resets 0
        foreach sink $sinks {
            if {[[$sink getMTerm] getName] eq "RESET_B"} {
                incr resets
            }
        }
        if {$resets < $reset_least_sinks} continue

        # The old tree goes
        foreach sink $sinks {
            $sink disconnect
            $sink connect $net
        }
        set outs {}
        foreach buffer $buffers {
            set out [[$buffer findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend outs $out
            }
            odb::dbInst_destroy $buffer
        }
        foreach out $outs {
            if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
                odb::dbNet_destroy $out
            }
        }

        # The root's gates and the registers before them go to the root point
        set driver [[reset_driver $net] getInst]
        set cone [list $driver]
        set frontier [list $driver]
        for {set depth 0} {$depth < $reset_cone_depth} {incr depth} {
            set next {}
            foreach inst $frontier {
                foreach term [$inst getITerms] {
                    if {![$term isInputSignal]} continue
                    set in [$term getNet]
                    if {$in eq "NULL" || [$in getSigType] in {POWER GROUND CLOCK}} continue
                    if {[llength [$in getBTerms]]} continue
                    set from [reset_driver $in]
                    if {$from eq ""} continue
                    set source [$from getInst]
                    if {[$source isFixed] || [string match input* [$source getName]]} continue
                    if {$source in $cone} continue
                    # Only the reset's own logic: nets of few loads
                    if {[llength [$in getITerms]] > 4} continue
                    lappend cone $source
                    lappend next $source
                }
            }
            set frontier $next
        }
        foreach inst $cone {
            $inst setLocation $root_x $root_y
        }

        # One branch for each region
        set groups [dict create]
        foreach sink $sinks {
            lassign [$sink getAvgXY] found x y
            if {!$found} {
                lassign [[$sink getInst] getLocation] x y
            }
            dict lappend groups [reset_region $x $y] [list $sink $x $y]
        }
        foreach region [lsort [dict keys $groups]] {
            set members [dict get $groups $region]
            set sx 0.0; set sy 0.0
            foreach member $members {
                lassign $member sink x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
            set n [llength $members]
            set buffer [odb::dbInst_create $block $master reset_branch_${made}_$region]
            $buffer setLocation [expr {round($sx / $n)}] [expr {round($sy / $n)}]
            $buffer setPlacementStatus PLACED
            set out [odb::dbNet_create $block reset_branch_${made}_${region}_net]
            foreach member $members {
                set sink [lindex $member 0]
                $sink disconnect
                $sink connect $out
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $out
            puts [format "reset branch %s from %s: %d sinks" $region $name $n]
        }
        puts [format "reset tree %s: %d reset pins, %d buffers removed, %d cells moved to the root point" \
                  $name $resets [llength $buffers] [llength $cone]]
        incr made
    }
    puts "reset trees rebuilt: $made"
    split_reset_port_net $root_x $root_y
}

# The reset pin's own net feeds the bypass gates and the core synchronizer
# beside the pin and also the core reset's synchronizer in the AXI domain in
# the east strip. Design repair buffered it as one chain that ran to the far
# load first and reached the near gates at its end, 24 repeaters on, and the
# rst_n max_delay paths missed by 1.45 ns (run record "Top level: the routed
# top", section 6). Loads farther than reset_near_distance from the root
# point get a buffer of their own there, so that the near gates keep a short
# net and repair buffers the far branch alone.
set reset_near_distance 200.0

proc split_reset_port_net {root_x root_y} {
    global reset_port reset_branch_buffer reset_near_distance
    set block [ord::get_db_block]
    set bterm [$block findBTerm $reset_port]
    set net [$bterm getNet]
    # Past the port's input buffer, where there is one
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [reset_is_buffer $inst] && [llength [$net getITerms]] == 1} {
            set net [[$inst findITerm X] getNet]
        }
    }
    # A buffer that the placer's repair puts on the net can serve near and
    # far loads together, such as one in the east strip that drives the
    # bypass gates beside the pin, so the net's loads are taken through such
    # buffers and the buffers go
    set buffers {}
    set sinks [reset_tree_sinks $net buffers]
    foreach sink $sinks {
        $sink disconnect
        $sink connect $net
    }
    set outs {}
    foreach buffer $buffers {
        set out [[$buffer findITerm X] getNet]
        if {$out ne "NULL"} {
            lappend outs $out
        }
        odb::dbInst_destroy $buffer
    }
    foreach out $outs {
        if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
            odb::dbNet_destroy $out
        }
    }
    set limit [ord::microns_to_dbu $reset_near_distance]
    set far {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        lassign [[$term getInst] getLocation] x y
        if {abs($x - $root_x) + abs($y - $root_y) > $limit} {
            lappend far $term
        }
    }
    if {[llength $far] == 0} {
        puts "reset pin net [$net getName]: no far loads"
        return
    }
    set master [[ord::get_db] findMaster $reset_branch_buffer]
    set buffer [odb::dbInst_create $block $master reset_far_branch]
    $buffer setLocation $root_x $root_y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block reset_far_branch_net]
    foreach term $far {
        $term disconnect
        $term connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    puts "reset pin net [$net getName]: [llength $buffers] buffers removed, [llength $far] far loads on a branch of their own"
}

# Design repair spaces a long wire's repeaters evenly along the straight line
# from driver to load, and legalization then puts those over a partition or
# the SRAM into the nearest channel or band. The wire between two such
# repeaters has no route but a detour of up to 2 mm, and the returns of
# u_part0 and u_part1 came down the vertical channel that way. At placement
# and after the clock tree, whose repair buffers the scan nets, each
# repeater chain that crosses a partition is spaced again along the
# shortest path around the partitions, with one bend or with two bends
# through a channel, band or strip. Length inside a channel counts half
# again, so that u_part0's and u_part1's returns take their bands, while the
# vector bus, which has no other way, keeps the horizontal channel.
set channel_path_weight 0.5
rename repair_design repair_design_of_tool
proc repair_design {args} {
    repair_design_of_tool {*}$args
    set placing [expr {[info exists ::env(PLACE_STEP)] && $::env(PLACE_STEP) eq "detail"}]
    if {$placing || [file tail [info script]] eq "cts.tcl"} {
        route_repeaters_around_partitions
    }
}

proc repeater_point {object} {
    if {[string match "*dbBTerm*" $object]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$object getAvgXY] found x y
    if {!$found} {
        set box [[$object getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

proc leg_is_clear {from to obstacles} {
    lassign $from x0 y0
    lassign $to x1 y1
    set left [expr {min($x0, $x1)}]
    set right [expr {max($x0, $x1)}]
    set bottom [expr {min($y0, $y1)}]
    set top [expr {max($y0, $y1)}]
    foreach box $obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$left < $bx1 && $right > $bx0 && $bottom < $by1 && $top > $by0} {
            return 0
        }
    }
    return 1
}

proc path_length {points} {
    set length 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

# Length of a path, with its stretches inside the channels counted half again
proc path_cost {points channels} {
    set cost [path_length $points]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        foreach box $channels {
            lassign $box bx0 by0 bx1 by1
            if {$x0 == $x1 && $x0 >= $bx0 && $x0 <= $bx1} {
                set inside [expr {min(max($y0, $y1), $by1) - max(min($y0, $y1), $by0)}]
            } elseif {$y0 == $y1 && $y0 >= $by0 && $y0 <= $by1} {
                set inside [expr {min(max($x0, $x1), $bx1) - max(min($x0, $x1), $bx0)}]
            } else {
                continue
            }
            if {$inside > 0} {
                set cost [expr {$cost + $::channel_path_weight * $inside}]
            }
        }
    }
    return $cost
}

proc path_is_clear {points obstacles} {
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        if {![leg_is_clear $from $to $obstacles]} {
            return 0
        }
    }
    return 1
}

proc route_repeaters_around_partitions {} {
    set block [ord::get_db_block]
    set margin [ord::microns_to_dbu 1.0]

    # Partitions, shrunk a little so that a path along an edge stays clear.
    # The SRAM leaves Metal5 and TopMetal1 free, so wires may cross it.
    set obstacles {}
    foreach inst [instances_of $::partition_master] {
        set box [$inst getBBox]
        lappend obstacles [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
                               [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
    }

    set channels {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Lines that a two-bend path may follow: the middles of the gaps between
    # partitions and between the partitions and the core's edges
    set core [$block getCoreArea]
    set xs [list [$core xMin] [$core xMax]]
    set ys [list [$core yMin] [$core yMax]]
    foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        lappend xs [expr {$x0 - $margin}] [expr {$x1 + $margin}]
        lappend ys [expr {$y0 - $margin}] [expr {$y1 + $margin}]
    }
    set corridors_x {}
    set xs [lsort -integer -unique $xs]
    foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
        set middle [expr {($a + $b) / 2}]
        if {[leg_is_clear [list $middle [$core yMin]] [list $middle [$core yMin]] $obstacles]} {
            lappend corridors_x $middle
        }
    }
    set corridors_y {}
    set ys [lsort -integer -unique $ys]
    foreach a [lrange $ys 0 end-1] b [lrange $ys 1 end] {
        lappend corridors_y [expr {($a + $b) / 2}]
    }

    # Chains of long-wire repeaters
    set repeaters {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {([string match "wire*" $name] || [string match "max_length*" $name])
            && [string match "sg13g2_buf*" [[$inst getMaster] getName]]} {
            dict set repeaters $name $inst
        }
    }
    set moved_chains 0
    set moved_repeaters 0
    set unsolved 0
    foreach name [dict keys $repeaters] {
        set first [dict get $repeaters $name]
        set input [[$first findITerm A] getNet]

        # Start only at the chain's first repeater
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver ne "" && [dict exists $repeaters [[$driver getInst] getName]]
            && [llength [$input getITerms]] + [llength [$input getBTerms]] == 2} {
            continue
        }
        if {$driver eq ""} {
            set bterms [$input getBTerms]
            if {[llength $bterms] != 1} continue
            set driver [lindex $bterms 0]
        }

        set chain [list $first]
        set inst $first
        while 1 {
            set output [[$inst findITerm X] getNet]
            set loads {}
            foreach iterm [$output getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend loads $iterm
                }
            }
            set loads [concat $loads [$output getBTerms]]
            if {[llength $loads] != 1} break
            set load [lindex $loads 0]
            if {[string match "*dbBTerm*" $load]} break
            set next [$load getInst]
            if {![dict exists $repeaters [$next getName]]} break
            lappend chain $next
            set inst $next
        }
        if {[llength $loads] == 0} continue

        # A chain that ends in several loads ends at their centre. Leave
        # chains whose repeaters can be joined without a detour.
        set start [repeater_point $driver]
        set end_x 0
        set end_y 0
        foreach load $loads {
            lassign [repeater_point $load] x y
            incr end_x $x
            incr end_y $y
        }
        set end [list [expr {$end_x / [llength $loads]}] [expr {$end_y / [llength $loads]}]]
        set points [list $start]
        foreach repeater $chain {
            lappend points [repeater_point [$repeater findITerm A]]
        }
        lappend points $end
        set blocked 0
        foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
            lassign $from x0 y0
            lassign $to x1 y1
            if {![path_is_clear [list $from [list $x1 $y0] $to] $obstacles]
                && ![path_is_clear [list $from [list $x0 $y1] $to] $obstacles]} {
                set blocked 1
                break
            }
        }
        if {!$blocked} continue

        # Shortest clear path with one bend, or two bends along a corridor
        lassign $start x0 y0
        lassign $end x1 y1
        set candidates [list [list $start [list $x1 $y0] $end] [list $start [list $x0 $y1] $end]]
        foreach x $corridors_x {
            lappend candidates [list $start [list $x $y0] [list $x $y1] $end]
        }
        foreach y $corridors_y {
            lappend candidates [list $start [list $x0 $y] [list $x1 $y] $end]
        }
        set best ""
        foreach candidate $candidates {
            if {![path_is_clear $candidate $obstacles]} continue
            set cost [path_cost $candidate $channels]
            if {$best eq "" || $cost < $best_cost} {
                set best $candidate
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            incr unsolved
            continue
        }

        # Equal spacing along the path
        set best_length [path_length $best]
        set count [llength $chain]
        set index 0
        foreach repeater $chain {
            incr index
            set distance [expr {$best_length * $index / ($count + 1.0)}]
            foreach from [lrange $best 0 end-1] to [lrange $best 1 end] {
                lassign $from ax ay
                lassign $to bx by
                set leg [expr {abs($bx - $ax) + abs($by - $ay)}]
                if {$distance <= $leg} {
                    set fraction [expr {$leg > 0 ? $distance / double($leg) : 0.0}]
                    set x [expr {round($ax + ($bx - $ax) * $fraction)}]
                    set y [expr {round($ay + ($by - $ay) * $fraction)}]
                    break
                }
                set distance [expr {$distance - $leg}]
            }
            set master [$repeater getMaster]
            $repeater setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            incr moved_repeaters
        }
        incr moved_chains
    }
    puts "repeater chains led around the partitions: $moved_chains ($moved_repeaters repeaters), without a clear path: $unsolved"
}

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
    # to the east, above the horizontal channel, whose east end then opens
    # onto the strip
    set srams [instances_of $correction_master]
    if {[llength $srams] != 1} {
        error "expected one $correction_master, found [llength $srams]"
    }
    lassign [master_size $correction_master] sram_width sram_height
    set sram_x [expr {$array_right + $sram_gap}]
    set sram_y [expr {ceil($north_y / 0.42) * 0.42}]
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
# above the slave at the east end of the north band, clocks, resets and the
# top's chains below the vertical channel, and the partitions' chains below
# the array's west and east ends
proc floorplan_pins {} {
    global pin_layers stream_pin_length axi_pin_length south_pin_length south_ports
    global west_scan_ports east_scan_ports scan_pin_length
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
    set_io_pin_constraint -group -order -pin_names [ports_matching $west_scan_ports] \
        -region bottom:[expr {$array_left - $scan_pin_length - 10}]-[expr {$array_left - 10}]
    set_io_pin_constraint -group -order -pin_names [ports_matching $east_scan_ports] \
        -region bottom:[expr {$array_right + 10}]-[expr {$array_right + 10 + $scan_pin_length}]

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

# First stages of the reset synchronizers, which no chain may end on. The
# core synchronizer's first stage takes the name of the top's signal that it
# drives, core_rst_first.
set synchronizer_first_stages {core_rst_first* u_reset_axi.stage1*}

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
# A diode stands beside each input of the partitions and the correction SRAM
# and beside each gate that a partition's output drives (flow/route.tcl).
# Partition outputs with more than one load first get a buffer at the pin,
# which is then the only gate they drive. The SRAM's tied inputs have their
# tie cells beside them (ties_at_loads), and its outputs' loads are judged by
# the router's antenna repair against the diffusion area that the SRAM's LEF
# gives, so neither gets a diode of its own.
set partition_output_buffer sg13g2_buf_4
set block_pin_diodes     1
set block_pin_diodes_known 1
set block_diode_reach    40.0
set antenna_iterations   5
set antenna_ratio_margin 30
set filler_cells         {sg13g2_fill_2 sg13g2_fill_1}
