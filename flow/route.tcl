# ============================================================================
# route.tcl  Global route, antenna repair and detailed route
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/$level.tcl

set step $::env(ROUTE_STEP)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The router's antenna check reads the LEF abstracts, which give neither the
# metal and gates inside a hardened block nor its drivers: the partition's
# abstract has no antenna values, and an SRAM's own wire takes up to 41% of
# the kit's ratio. A net across a block's edge can then break the rule in
# the GDS, where a driver or diode counts only from the metal that joins it,
# while check_antennas passes. A diode stands beside each input of every
# hardened block, SRAM or partition, and beside each gate that one of its
# outputs drives, so that the diode joins the net next to the gate on
# whatever course the route takes. Supply nets are left out. Clock inputs
# get one too: the tree's nets are held from change (flow/common.tcl), so
# the hold is lifted for the diode's connection and then put back.
#
# A level may count the diffusion that is there already
# (block_pin_diodes_known), within block_diode_reach um of an input:
# - a tie cell that alone drives the input: its drain (ANTENNADIFFAREA
#   0.30 um2 on sg13g2_tielo, 0.39 on sg13g2_tiehi, above the 0.16 um2 from
#   which the kit's antenna deck counts a diode) joins the net on Metal1
#   beside the gate, as the diode would;
# - the diode of another input on the same net;
# - an output whose LEF pin gives its diffusion area (the kit's SRAMs give
#   0.988 um2): the router's antenna repair then sees that driver as it sees
#   any cell's output, and the loads are cells whose gate areas it has. The
#   partition's abstract gives none, so its loads keep their diodes.
proc place_block_pin_diodes {master_name} {
    global block_pin_diodes_known block_diode_reach
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set known [expr {[info exists block_pin_diodes_known] && $block_pin_diodes_known}]
    set count 0
    set tied 0
    set shared 0
    set driven 0
    foreach hardened [$block getInsts] {
        if {![[$hardened getMaster] isBlock]} continue
        set drivers_known {}
        if {$known} {
            set drivers_known [lef_diffusion_outputs [$hardened getMaster]]
        }
        foreach iterm [$hardened getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set places {}
            if {[$iterm isInputSignal]} {
                if {$known && [tie_beside $iterm $net [ord::microns_to_dbu $block_diode_reach]]} {
                    incr tied
                    continue
                }
                if {$known && [diode_beside $iterm $net $master [ord::microns_to_dbu $block_diode_reach]]} {
                    incr shared
                    continue
                }
                lassign [$iterm getAvgXY] found x y
                lappend places [list $x $y]
            } elseif {[$iterm isOutputSignal]} {
                if {[[$iterm getMTerm] getName] in $drivers_known} {
                    incr driven
                    continue
                }
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set inst [$load getInst]
                    if {[[$inst getMaster] isBlock]} continue
                    lappend places [$inst getLocation]
                }
            }
            foreach place $places {
                lassign $place x y
                set diode [odb::dbInst_create $block $master block_pin_diode_$count]
                $diode setLocation $x $y
                $diode setPlacementStatus PLACED
                set held [$net isDoNotTouch]
                $net setDoNotTouch 0
                [$diode findITerm A] connect $net
                $net setDoNotTouch $held
                incr count
            }
        }
    }
    puts "block pin diodes: $count"
    if {$known} {
        puts "block inputs with their tie cell beside them: $tied"
        puts "block inputs with another input's diode beside them: $shared"
        puts "block outputs with a diffusion area in their LEF: $driven"
    }
    return $count
}

# True if a tie cell alone drives the net from within reach (database units)
# of the input
proc tie_beside {iterm net reach} {
    set drivers {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            lappend drivers $other
        }
    }
    if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
        return 0
    }
    set driver [lindex $drivers 0]
    if {[[[$driver getInst] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
        return 0
    }
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found dx dy
    return [expr {abs($dx - $x) + abs($dy - $y) <= $reach}]
}

# True if a diode of the master stands on the net within reach (database
# units) of the input
proc diode_beside {iterm net master reach} {
    lassign [$iterm getAvgXY] found x y
    foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[$inst getMaster] ne $master} continue
        lassign [$inst getLocation] dx dy
        if {abs($dx - $x) + abs($dy - $y) <= $reach} {
            return 1
        }
    }
    return 0
}

# Output pins to which a macro's LEF gives an ANTENNADIFFAREA. The kit's
# SRAMs are read from their own LEF; the partition's abstract gives none.
proc lef_diffusion_outputs {master} {
    global sram_dir sram_masters
    set name [$master getName]
    if {$name ni $sram_masters} {
        return {}
    }
    set handle [open $sram_dir/lef/$name.lef r]
    set pins {}
    set pin ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            set output 0
            set diffusion 0
        } elseif {$pin eq ""} {
            continue
        } elseif {[regexp {^\s*DIRECTION\s+OUTPUT} $line]} {
            set output 1
        } elseif {[regexp {^\s*ANTENNADIFFAREA\s} $line]} {
            set diffusion 1
        } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $pin} {
            if {$output && $diffusion} {
                lappend pins $pin
            }
            set pin ""
        }
    }
    close $handle
    return $pins
}

# The resizer does not buffer a net that a partition's output drives
# (RSZ-0075), so one such net, u_part1's beam_valid, kept 36 loads and a
# 1.3 ns slew at the slow corner. Each partition output with more than one
# load gets a buffer at its pin that drives them all; the repair then sizes
# it. Nets that also reach a top port are left as they are.
proc buffer_partition_outputs {master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set count 0
    foreach partition [instances_of garda_part] {
        foreach iterm [$partition getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getBTerms]]} continue
            set loads {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads $load
                }
            }
            if {[llength $loads] < 2} continue
            lassign [$iterm getAvgXY] found x y
            set buffer [odb::dbInst_create $block $master partition_out_buffer_$count]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set out [odb::dbNet_create $block partition_out_buffer_${count}_net]
            foreach load $loads {
                $load disconnect
                $load connect $out
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $out
            incr count
        }
    }
    puts "partition output buffers: $count"
    return $count
}

# Total overflow in the last "Final congestion report" of the router's
# output; a missing or unreadable table is an error, never a zero
proc final_overflow {output} {
    set start [string last "Final congestion report" $output]
    if {$start < 0} {
        error "global route printed no final congestion report"
    }
    foreach line [split [string range $output $start end] "\n"] {
        if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
            return $total
        }
    }
    error "no total line in the router's final congestion report"
}

# Count of cells that the last global route's two-dimensional stage flagged
proc flagged_cells {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category eq "NULL"} {
        return 0
    }
    return [$category getMarkerCount]
}

# A whole global route, judged by its final congestion report; returns the
# overflow after layer assignment
proc route_globally {report_file} {
    global groute_options
    file delete -force $report_file
    utl::teeStringBegin
    global_route {*}$groute_options -congestion_report_file $report_file
    return [final_overflow [utl::teeStringEnd]]
}

proc note_overflow {text value} {
    global report_dir
    set handle [open $report_dir/5_1_groute_overflow.rpt a]
    puts $handle [format "%-44s %d" $text $value]
    close $handle
    puts "global route, $text: $value"
}

if {$step eq "global"} {
    load_clocked_checkpoint $build_dir/5_cts.odb
    set_dont_use $dont_use_cells

    if {[info exists partition_output_buffer]} {
        buffer_partition_outputs $partition_output_buffer
    }
    if {[info exists block_pin_diodes] && $block_pin_diodes} {
        place_block_pin_diodes $antenna_diode
        global_connect
        detailed_placement
    }

    # A level may give global route its own layer adjustments
    if {[info exists groute_layer_adjustments]} {
        foreach {layer adjustment} $groute_layer_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
    }

    # Congestion is allowed so that the report is written. The router's
    # final congestion report, after layer assignment, decides the stage: its
    # markers ("congested cells") are saved from the two-dimensional stage
    # before it and can list cells that layer assignment then relieves.
    set groute_options [list -allow_congestion -congestion_iterations 50 -verbose]
    if {[info exists groute_critical_nets] && $groute_critical_nets > 0} {
        estimate_parasitics -placement
        lappend groute_options -critical_nets_percentage $groute_critical_nets
    }
    set congestion_report $report_dir/5_1_groute_congestion.rpt
    file delete -force $report_dir/5_1_groute_overflow.rpt
    set overflow [route_globally $congestion_report]
    set flagged [flagged_cells]
    note_overflow "overflow after layer assignment" $overflow
    note_overflow "cells flagged before layer assignment" $flagged
    if {$overflow} {
        error "global route left an overflow of $overflow, see $congestion_report"
    }

    estimate_parasitics -global_routing
    report_stage_timing 5_1_groute_before_repair "Global route before repair, global-route parasitics"

    # Setup repair can leave a net over the fanout limit, so the design rules
    # are repaired once more before hold. Their margins cover the slow
    # corner's higher extracted capacitance, which the SRAM outputs' 64 fF
    # limit would otherwise miss.
    #
    # Moves of the repair are routed again after legalization, by an
    # incremental route that keeps every other wire. Congestion is allowed
    # there too, since the markers of the first route's two-dimensional stage
    # would otherwise stop it (GRT-0116) even where layer assignment relieved
    # them; its final congestion report decides. The repaired nets' new
    # wires can take another course than the one the repair buffered for, so
    # a level may have repair and incremental route take turns.
    set rounds 1
    if {[info exists groute_repair_rounds]} {
        set rounds $groute_repair_rounds
    }
    # An incremental route that leaves overflow is followed by a new route
    # from the start, and then by one more round of repair
    set last $rounds
    set design_options [list -cap_margin 25 -slew_margin 10]
    if {$max_wire_length > 0} {
        lappend design_options -max_wire_length $max_wire_length
    }
    for {set round 1} {$groute_repair_timing && $round <= $last} {incr round} {
        global_route -start_incremental -allow_congestion
        repair_design {*}$design_options
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100
        # Series of rebuffers that setup repair strings on a path cost more
        # than they gain (30 of them, 4 ns, from the top's complex
        # multiplier to its product registers); they go, and the design
        # rules are repaired again
        if {$remove_rebuffer_chains} {
            remove_rebuffer_chains
        }
        repair_design {*}$design_options
        if {$repair_hold} {
            repair_timing -hold -hold_margin $hold_margin
        }
        detailed_placement
        set report $report_dir/5_1_groute_congestion_repair_$round.rpt
        file delete -force $report
        utl::teeStringBegin
        global_route -end_incremental -allow_congestion -verbose -congestion_report_file $report
        set overflow [final_overflow [utl::teeStringEnd]]
        note_overflow "overflow after repair round $round" $overflow
        if {$overflow} {
            set overflow [route_globally $report_dir/5_1_groute_congestion_new_route_$round.rpt]
            note_overflow "overflow after round $round and a new route" $overflow
            if {$overflow} {
                error "global route after repair round $round left an overflow of $overflow, see $report"
            }
            if {$round == $last && $last == $rounds} {
                incr last
            }
        }
        estimate_parasitics -global_routing
        report_stage_timing 5_1_groute_round_$round "Global route after repair round $round, global-route parasitics"
    }

    # Diodes go in where a wire collects too much metal ahead of its gate.
    # Design repair follows them, so that a net loaded by diodes gets its
    # slew and capacitance repaired (on the top, diodes put in after the last
    # repair left reset nets at 3.25 ns of slew). It runs on placement
    # parasitics: after antenna repair, global-route parasitics stop the
    # resizer (EST-0104). Diodes only slow a path, so hold is not repaired.
    protect_clock_network 0
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
    protect_clock_network 1
    estimate_parasitics -placement
    global_route -start_incremental -allow_congestion
    repair_design {*}$design_options
    detailed_placement
    set report $report_dir/5_1_groute_congestion_antennas.rpt
    file delete -force $report
    utl::teeStringBegin
    global_route -end_incremental -allow_congestion -verbose -congestion_report_file $report
    set overflow [final_overflow [utl::teeStringEnd]]
    note_overflow "overflow after antenna repair and its design repair" $overflow
    if {$overflow} {
        error "global route after antenna repair left an overflow of $overflow, see $report"
    }
    check_placement -verbose -report_file_name $report_dir/5_1_groute_check_placement.rpt
    check_antennas -report_file $report_dir/5_1_groute_antennas.rpt

    estimate_parasitics -global_routing
    check_constraints 5_1_groute
    report_stage_timing 5_1_groute "Global route after repair, global-route parasitics"
    report_utilization $report_dir/5_1_groute_utilization.rpt
    save_checkpoint 5_1_groute
    exit
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router's report of the detailed-route stage, and the mending stage's
set droute_report $report_dir/5_2_droute_drc.rpt
set drc_report $report_dir/5_2_route_drc.rpt

# Violations of a router report: the nets each names and its box
proc router_violations {report} {
    set block [ord::get_db_block]
    set violations {}
    if {![file exists $report]} {
        return {}
    }
    set nets {}
    set handle [open $report r]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set nets {}
            foreach source [split [string trim $sources]] {
                if {![regexp {^net:(.+)$} $source -> name]} continue
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    set net [$block findNet [string map {\\ {}} $name]]
                }
                if {$net eq "NULL"} {
                    close $handle
                    error "router report $report names net $name, which the database does not hold"
                }
                lappend nets $net
            }
        } elseif {[regexp {bbox = \( *([\d.]+), *([\d.]+) *\) - \( *([\d.]+), *([\d.]+) *\)} $line -> x0 y0 x1 y1]} {
            lappend violations [list $nets [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]]
        }
    }
    close $handle
    return $violations
}

# The router works on until no violation is left or until its last
# iteration. On the top, its last violations stood unchanged from the
# seventeenth iteration on, in the densest part of the east strip, half of
# them against clock nets to which the tree builder gave a non-default rule
# of wider spacing, the others shorts at cells' pins (run record "Top level:
# the routed top", section 2). A level may end the router earlier
# (route_end_iteration). What it leaves is then mended, up to
# route_mend_rounds times: the nets named lose their wires and any
# non-default rule, and are routed again from a global route of their own,
# by a detailed route of at most route_mend_end_iteration iterations. A
# violation that a round leaves is at a pin that the router cannot reach
# past its neighbours' wires: from the second round on, each cell on one of
# its nets that lies within route_mend_reach of it moves to the nearest
# free place within route_mend_window that keeps a free site on each side,
# and its nets are routed again too. No other cell moves: on the top,
# rounds that legalized the cells at the violations again with free sites
# beside them moved 76 and 91 cells and raised 21 violations to 926 and 19
# to 2,368, and a round that routed again every net of the cells beside
# three violations raised them to 53 (run record "Top level: the east
# strip", section 2). The settings come from the level's stage settings
# (flow/backend.mk).
#
# Antenna repair comes first, in up to route_antenna_rounds rounds; a level
# may bound each round's detailed route by route_antenna_end_iteration.
#
# A level whose route is not yet clean may keep the routed database with
# its violations (route_keep_violations), so that timing, power and the
# other checks can be measured on it. The stage then says how many it
# kept, and sign-off's design-rule check fails on them; by default the
# stage stops.
set route_end_iteration ""
set route_mend_rounds 0
set route_mend_end_iteration 6
set route_mend_reach 1.0
set route_mend_window 30.0
set route_antenna_rounds 3
set route_antenna_end_iteration ""
set route_keep_violations 0
set route_continue_end_iteration 30
set route_source 5_2_droute
foreach {name variable} {ROUTE_END_ITERATION route_end_iteration ROUTE_MEND_ROUNDS route_mend_rounds
                         ROUTE_CONTINUE_END_ITERATION route_continue_end_iteration
                         ROUTE_SOURCE route_source
                         ROUTE_MEND_END_ITERATION route_mend_end_iteration
                         ROUTE_ANTENNA_ROUNDS route_antenna_rounds
                         ROUTE_ANTENNA_END_ITERATION route_antenna_end_iteration
                         ROUTE_KEEP_VIOLATIONS route_keep_violations} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}
if {$step eq "detail"} {
    load_clocked_checkpoint $build_dir/5_1_groute.odb
    set_dont_use $dont_use_cells
    set route_options [list -output_drc $droute_report -verbose 1]
    file delete $droute_report
    if {$route_end_iteration ne ""} {
        lappend route_options -droute_end_iter $route_end_iteration
    }
    detailed_route {*}$route_options
    save_checkpoint 5_2_droute
    exit
}

# A level may continue the detailed route in a stage of its own: a new
# detailed route on the routed database keeps its wires, and its iterations
# start again from the router's first settings. On the top, whose first
# route ended after 14 iterations with 142 violations, falling by 3 an
# iteration, the continued route read 142 for its first three iterations,
# then 134, 115, 115, 106, 73, 56, 51, 38, 36, 36, 12, 12, 12, 8, 8, 3, 3,
# and 0 after its twenty-first (run record "Top level: the continued
# detailed route", section 1).
if {$step eq "continue"} {
    load_clocked_checkpoint $build_dir/5_2_droute.odb
    set_dont_use $dont_use_cells
    set continue_report $report_dir/5_2_continue_drc.rpt
    file delete $continue_report
    detailed_route -output_drc $continue_report -verbose 1 -droute_end_iter $route_continue_end_iteration
    save_checkpoint 5_2_continue
    exit
}

# ----------------------------------------------------------------------------
# Mending, antenna repair and the route's summary
# ----------------------------------------------------------------------------

load_clocked_checkpoint $build_dir/$route_source.odb
set_dont_use $dont_use_cells
set route_options [list -output_drc $drc_report -verbose 1]
file delete $drc_report
set source_report $report_dir/${route_source}_drc.rpt
if {$route_source eq "5_2_droute"} {
    set source_report $droute_report
}
if {[file exists $source_report]} {
    file copy -force $source_report $drc_report
}

# Each round of antenna repair routes the touched nets again. On detailed
# routes the repair takes one iteration a round. Where the level mends, the
# repair comes first and its routes end after route_mend_end_iteration
# iterations, so that the mending takes up what they leave: on the top,
# the diodes of 151 nets raised the route's violations to 2,625, and the
# router's count fell only slowly below 20 (run record "Top level: the
# east strip", section 5).
set antenna_report $report_dir/5_2_route_antennas.rpt
set antenna_options $route_options
if {$route_antenna_end_iteration ne ""} {
    lappend antenna_options -droute_end_iter $route_antenna_end_iteration
} elseif {$route_mend_rounds > 0} {
    lappend antenna_options -droute_end_iter $route_mend_end_iteration
}
for {set round 1} {$round <= $route_antenna_rounds && [check_antennas -report_file $antenna_report]} {incr round} {
    puts "antenna repair after detailed route, round $round"
    protect_clock_network 0
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
    protect_clock_network 1
    detailed_route {*}$antenna_options
}

# Nearest place for a cell within window (dbu) of where it stands, in a row
# of its height, with one free site on each side; empty if there is none
proc free_place {inst window} {
    set block [ord::get_db_block]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    set left [expr {$x - $window}]
    set right [expr {$x + $width + $window}]
    set best ""
    set least ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box dy] != $height} continue
        set row_y [$box yMin]
        if {abs($row_y - $y) > $window} continue
        if {[$box xMax] < $left || [$box xMin] > $right} continue
        set origin [$box xMin]
        set site [[$row getSite] getWidth]
        # Occupied spans of the row near the cell, the cell itself left out
        set spans {}
        foreach other [$block getInsts] {
            if {$other eq $inst} continue
            set cell [$other getBBox]
            if {[$cell yMax] <= $row_y || [$cell yMin] >= $row_y + $height} continue
            if {[$cell xMax] < $left || [$cell xMin] > $right} continue
            lappend spans [list [$cell xMin] [$cell xMax]]
        }
        foreach blockage [$block getBlockages] {
            if {[$blockage isSoft]} continue
            set cell [$blockage getBBox]
            if {[$cell yMax] <= $row_y || [$cell yMin] >= $row_y + $height} continue
            lappend spans [list [$cell xMin] [$cell xMax]]
        }
        lappend spans [list [$box xMax] [$box xMax]]
        set start $origin
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span from to
            # Site starts in the gap from start to from, a free site each side
            set first [expr {$origin + (($start + $site - $origin + $site - 1) / $site) * $site}]
            set last [expr {$origin + (($from - $site - $width - $origin) / $site) * $site}]
            set first [expr {max($first, $origin + (($left - $origin + $site - 1) / $site) * $site)}]
            set last [expr {min($last, $origin + (($right - $width - $origin) / $site) * $site)}]
            if {$first <= $last} {
                set target [expr {$origin + ((min(max($x, $first), $last) - $origin) / $site) * $site}]
                set target [expr {max($target, $first)}]
                set distance [expr {abs($target - $x) + abs($row_y - $y)}]
                if {$least eq "" || $distance < $least} {
                    set least $distance
                    set best [list $target $row_y [$row getOrient]]
                }
            }
            set start [expr {max($start, $to)}]
        }
    }
    return $best
}

# The level's global-route wrapper routes from the start in place of an
# incremental route; here only the mended nets are routed again
set incremental_global_route global_route
if {[llength [info commands global_route_of_tool]]} {
    set incremental_global_route global_route_of_tool
}
set reach [ord::microns_to_dbu $route_mend_reach]
for {set round 1} {$round <= $route_mend_rounds} {incr round} {
    set violations [router_violations $drc_report]
    if {[llength $violations] == 0} break
    set block [ord::get_db_block]
    set nets [dict create]
    set cells [dict create]
    foreach violation $violations {
        lassign $violation named box
        foreach net $named {
            dict set nets [$net getName] $net
        }
        if {$round == 1} continue
        lassign $box x0 y0 x1 y1
        foreach net $named {
            foreach term [$net getITerms] {
                set inst [$term getInst]
                if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
                set cell [$inst getBBox]
                if {[$cell xMax] + $reach < $x0 || [$cell xMin] - $reach > $x1 ||
                    [$cell yMax] + $reach < $y0 || [$cell yMin] - $reach > $y1} continue
                dict set cells [$inst getName] $inst
            }
        }
    }
    set moved 0
    foreach inst [dict values $cells] {
        set place [free_place $inst [ord::microns_to_dbu $route_mend_window]]
        if {$place eq ""} continue
        lassign $place x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        incr moved
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    set rules 0
    $incremental_global_route -start_incremental -allow_congestion
    foreach net [dict values $nets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr rules
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "mending round $round: [llength $violations] violations, [dict size $cells] cells at them, $moved moved, [dict size $nets] nets routed again, $rules non-default rules taken off"
    $incremental_global_route -end_incremental -allow_congestion \
        -congestion_report_file $report_dir/5_2_route_congestion_mend_$round.rpt
    set mend_report $report_dir/5_2_route_mend_${round}_drc.rpt
    file delete $mend_report
    detailed_route -output_drc $mend_report -verbose 1 -droute_end_iter $route_mend_end_iteration
    file copy -force $mend_report $drc_report
}

set antenna_nets [check_antennas -report_file $antenna_report]

# The router's last count of violations stands in its report, one entry each
set markers 0
if {[file exists $drc_report]} {
    set handle [open $drc_report r]
    foreach line [split [read $handle] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $handle
}
set handle [open $report_dir/5_2_route_summary.rpt w]
puts $handle [format "%-34s %d" "router DRC violations" $markers]
puts $handle [format "%-34s %d" "nets with antenna violations" $antenna_nets]
if {$markers && $route_keep_violations} {
    puts $handle [format "%-34s %s" "violations kept" "yes (ROUTE_KEEP_VIOLATIONS)"]
}
close $handle
puts "router DRC violations: $markers, nets with antenna violations: $antenna_nets"

report_utilization $report_dir/5_2_route_utilization.rpt
if {$markers} {
    if {!$route_keep_violations} {
        write_db $build_dir/5_2_route_failed.odb
        error "detailed route left $markers DRC violations, see $drc_report"
    }
    puts "detailed route left $markers DRC violations, kept for measurement (ROUTE_KEEP_VIOLATIONS=1), see $drc_report"
}
save_checkpoint 5_2_route
