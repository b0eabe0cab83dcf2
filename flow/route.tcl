# ============================================================================
# route.tcl  Global route, antenna repair and detailed route
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/$level.tcl

set step $::env(ROUTE_STEP)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The partition's abstract has no antenna values, so the router and the
# antenna check see no gate behind its inputs and no metal ahead of the gates
# that its outputs drive. A diode stands beside each of its inputs and
# beside each gate that one of its outputs drives.
proc place_partition_pin_diodes {master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set count 0
    foreach partition [instances_of garda_part] {
        foreach iterm [$partition getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set places {}
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend places [list $x $y]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set inst [$load getInst]
                    if {[[$inst getMaster] isBlock]} continue
                    lappend places [$inst getLocation]
                }
            }
            foreach place $places {
                lassign $place x y
                set diode [odb::dbInst_create $block $master partition_diode_$count]
                $diode setLocation $x $y
                $diode setPlacementStatus PLACED
                [$diode findITerm A] connect $net
                incr count
            }
        }
    }
    puts "partition pin diodes: $count"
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

if {$step eq "global"} {
    load_clocked_checkpoint $build_dir/5_cts.odb
    set_dont_use $dont_use_cells

    if {[info exists partition_pin_diodes] && $partition_pin_diodes} {
        place_partition_pin_diodes $antenna_diode
        detailed_placement
    }

    # Congestion is allowed so that the report is written. The router's
    # final congestion report, after layer assignment, decides the stage: its
    # markers ("congested cells") are saved from the two-dimensional stage
    # before it and can list cells that layer assignment then relieves.
    set congestion_report $report_dir/5_1_groute_congestion.rpt
    file delete -force $congestion_report
    utl::teeStringBegin
    global_route -allow_congestion -congestion_iterations 50 -verbose \
        -congestion_report_file $congestion_report
    set route_output [utl::teeStringEnd]

    set overflow [final_overflow $route_output]
    set flagged 0
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        set flagged [$category getMarkerCount]
    }
    set handle [open $report_dir/5_1_groute_overflow.rpt w]
    puts $handle [format "%-44s %d" "overflow after layer assignment" $overflow]
    puts $handle [format "%-44s %d" "cells flagged before layer assignment" $flagged]
    close $handle
    puts "global route overflow after layer assignment: $overflow ($flagged cells flagged before it)"
    if {$overflow} {
        error "global route left an overflow of $overflow, see $congestion_report"
    }

    estimate_parasitics -global_routing
    report_stage_timing 5_1_groute_before_repair "Global route before repair, global-route parasitics"

    # Setup repair can leave a net over the fanout limit, so the design rules
    # are repaired once more before hold. Their margins cover the slow
    # corner's higher extracted capacitance, which the SRAM outputs' 64 fF
    # limit would otherwise miss.
    if {$groute_repair_timing} {
        repair_design -cap_margin 25 -slew_margin 10
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100
        repair_design -cap_margin 25 -slew_margin 10
        if {$repair_hold} {
            repair_timing -hold -hold_margin $hold_margin
        }

        # Moves of the repair are routed again after legalization. Where the
        # first route's two-dimensional stage flagged no cell, an
        # incremental route serves. Where it flagged some, which layer
        # assignment then relieved, an incremental route stops on those
        # markers (GRT-0116), so the design is routed again from the start
        # and judged by the final congestion report, as the first route is.
        if {$flagged == 0} {
            global_route -start_incremental
            detailed_placement
            global_route -end_incremental -congestion_report_file $report_dir/5_1_groute_congestion_repair.rpt
        } else {
            detailed_placement
            utl::teeStringBegin
            global_route -allow_congestion -congestion_iterations 50 -verbose \
                -congestion_report_file $report_dir/5_1_groute_congestion_repair.rpt
            set overflow [final_overflow [utl::teeStringEnd]]
            set handle [open $report_dir/5_1_groute_overflow.rpt a]
            puts $handle [format "%-44s %d" "overflow after repair and a new route" $overflow]
            close $handle
            puts "global route overflow after repair: $overflow"
            if {$overflow} {
                error "global route after repair left an overflow of $overflow"
            }
        }
    }

    # Diodes go in where a wire collects too much metal ahead of its gate
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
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

load_clocked_checkpoint $build_dir/5_1_groute.odb
set_dont_use $dont_use_cells

set drc_report $report_dir/5_2_route_drc.rpt
set route_options [list -output_drc $drc_report -verbose 1]
detailed_route {*}$route_options

# Each round of antenna repair routes the touched nets again. On detailed
# routes the repair takes one iteration a round.
set antenna_report $report_dir/5_2_route_antennas.rpt
for {set round 1} {$round <= 3 && [check_antennas -report_file $antenna_report]} {incr round} {
    puts "antenna repair after detailed route, round $round"
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
    detailed_route {*}$route_options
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
close $handle
puts "router DRC violations: $markers, nets with antenna violations: $antenna_nets"

report_utilization $report_dir/5_2_route_utilization.rpt
if {$markers} {
    write_db $build_dir/5_2_route_failed.odb
    error "detailed route left $markers DRC violations, see $drc_report"
}
save_checkpoint 5_2_route
