# ============================================================================
# repair_routed.tcl  Timing and design repair on extracted parasitics
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/$level.tcl
source [file dirname [info script]]/extract.tcl

# Rounds after the first start from the last round's database
set repair_round 1
if {[info exists ::env(REPAIR_ROUND)]} {
    set repair_round $::env(REPAIR_ROUND)
}
set source_odb $build_dir/5_2_route.odb
if {$repair_round > 1} {
    set source_odb $build_dir/5_3_repair.odb
}

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

# Sign-off extracts with rules of its own, and the new cells' wires are only
# estimated here, so the repair keeps a margin at both sides. The nets that
# it touches are routed again, and on the partition of strips of 490 um the
# final extraction read up to 0.17 ns less setup slack than the repair had
# left, so the setup margin is 0.20 ns.
set routed_setup_margin 0.20
set routed_hold_margin  0.05
set design_options [list -cap_margin 10 -slew_margin 10]

# The nets that a round touches are routed again, and their new wires can
# be slower than the repair assumed. A second round reads their extraction
# (partition: -0.001 ns after one round, +0.232 ns after two).
set routed_repair_rounds 2

# ----------------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------------

# A level whose route is not yet clean bounds these routes
# (REPAIR_ROUTE_END_ITERATION) and may keep their violations
# (ROUTE_KEEP_VIOLATIONS, as in flow/route.tcl), so that the routed
# database can be measured; by default the stage stops on them.
#
# REPAIR_ANTENNAS_APART=1 repairs antennas in a session of its own on the
# routed database (below).
set repair_route_end_iteration ""
set route_keep_violations 0
set repair_antennas_apart 0
foreach {name variable} {REPAIR_ROUTE_END_ITERATION repair_route_end_iteration
                         ROUTE_KEEP_VIOLATIONS route_keep_violations
                         REPAIR_ANTENNAS_APART repair_antennas_apart} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set $variable $::env($name)
    }
}
set drc_report $report_dir/5_3_repair_drc.rpt
set route_options [list -output_drc $drc_report -verbose 1]
if {$repair_route_end_iteration ne ""} {
    lappend route_options -droute_end_iter $repair_route_end_iteration
}

# ----------------------------------------------------------------------------
# Antennas, summary and checkpoint
# ----------------------------------------------------------------------------

# Antenna rounds, each with a detailed route of the touched nets, then the
# summary and the checkpoint; a further repair round, if any, follows in a
# session of its own
proc finish_repair {counts} {
    global report_dir build_dir route_options antenna_diode antenna_ratio_margin \
        route_keep_violations capacitance_scale repair_round routed_repair_rounds
    set drc_report $report_dir/5_3_repair_drc.rpt
    set antenna_report $report_dir/5_3_repair_antennas.rpt
    for {set round 1} {$round <= 3 && [check_antennas -report_file $antenna_report]} {incr round} {
        puts "antenna repair after the routed repair, round $round"
        protect_clock_network 0
        repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
        protect_clock_network 1
        detailed_route {*}$route_options
    }
    set antenna_nets [check_antennas -report_file $antenna_report]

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
    set handle [open $report_dir/5_3_repair_summary.rpt w]
    puts $handle [format "%-34s %d" "cells added" [dict get $counts added]]
    puts $handle [format "%-34s %d" "cells resized or moved" [dict get $counts changed]]
    puts $handle [format "%-34s %d" "cells removed" [dict get $counts removed]]
    puts $handle [format "%-34s %d" "nets routed again" [dict get $counts touched]]
    puts $handle [format "%-34s %d" "router DRC violations" $markers]
    puts $handle [format "%-34s %d" "nets with antenna violations" $antenna_nets]
    if {$markers && $route_keep_violations} {
        puts $handle [format "%-34s %s" "violations kept" "yes (ROUTE_KEEP_VIOLATIONS)"]
    }
    close $handle
    puts "router DRC violations: $markers, nets with antenna violations: $antenna_nets"

    foreach corner [array names capacitance_scale] {
        file delete $build_dir/5_3_repair_input_$corner.spef
    }
    report_utilization $report_dir/5_3_repair_utilization.rpt
    if {$markers} {
        if {!$route_keep_violations} {
            write_db $build_dir/5_3_repair_failed.odb
            error "detailed route after the routed repair left $markers DRC violations, see $drc_report"
        }
        puts "detailed route after the routed repair left $markers DRC violations, kept for measurement (ROUTE_KEEP_VIOLATIONS=1), see $drc_report"
    }
    save_checkpoint 5_3_repair

    # The next round starts as a whole repair session, also from the
    # antenna session, whose step setting it must not inherit
    if {$repair_round < $routed_repair_rounds} {
        set next [expr {$repair_round + 1}]
        puts "routed repair round $next, log in $build_dir/logs/5_3_repair_round_$next.log"
        exec env -u REPAIR_STEP REPAIR_ROUND=$next [info nameofexecutable] -exit -no_init -no_splash \
            -threads $::env(FLOW_THREADS) [info script] >& $build_dir/logs/5_3_repair_round_$next.log
    }
}

# ----------------------------------------------------------------------------
# Steps in sessions of their own
# ----------------------------------------------------------------------------

if {[info exists ::env(REPAIR_STEP)] && $::env(REPAIR_STEP) eq "antennas"} {
    load_clocked_checkpoint $build_dir/5_3_repair_routed.odb
    set_dont_use $dont_use_cells
    set handle [open $build_dir/5_3_repair_counts.txt r]
    set counts [string trim [read $handle]]
    close $handle
    finish_repair $counts
    exit
}

# Extraction drops the router's patches from the database it runs on, so the
# parasitics come from a session of their own
if {[info exists ::env(REPAIR_STEP)] && $::env(REPAIR_STEP) eq "extract"} {
    load_clocked_checkpoint $source_odb
    extract_corners 5_3_repair_input
    exit
}

set extract_log $build_dir/logs/5_3_repair_extract.log
exec env REPAIR_STEP=extract [info nameofexecutable] -exit -no_init -no_splash \
    -threads $::env(FLOW_THREADS) [info script] >& $extract_log

load_clocked_checkpoint $source_odb
set_dont_use $dont_use_cells
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_3_repair_input_$corner.spef
}
if {$repair_round == 1} {
    report_stage_timing 5_3_repair_before "Routed, before repair, extracted parasitics"
} else {
    report_stage_timing 5_3_repair_round_${repair_round}_before \
        "Routed, before repair round $repair_round, extracted parasitics"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

proc placement_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc connection_state {} {
    set state {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set state [$net getName] [net_pins $net]
    }
    return $state
}

set placement_before [placement_state]
set connections_before [connection_state]

global_route -start_incremental -allow_congestion
protect_clock_network
repair_design {*}$design_options
# Pin swaps made other paths through the swapped gates slower once their
# nets were routed again (partition: -0.068 ns with swaps, -0.001 ns
# without, at the same margin)
set setup_options [list -setup -setup_margin $routed_setup_margin -repair_tns 100 -skip_pin_swap]

# The partition's setup repair stopped with RSZ-0074 in its first move, on a
# fanout buffer's net whose global route reached one of its five pins.
# Buffering, buffer removal and cloning build trees from those routes, so
# the repair then runs again with gate sizing alone.
if {[catch {repair_timing {*}$setup_options} message]} {
    if {![string match "*RSZ-0074*" $message]} {
        error $message
    }
    puts "setup repair repeated with sizing alone: $message"
    repair_timing {*}$setup_options -skip_buffering -skip_buffer_removal -skip_gate_cloning
}

# On the partition of strips of 490 um, design repair after setup repair
# stopped with RSZ-0074 on a net whose global route reached only one of its
# two pins. The stage then goes on without that round of design repair,
# and the electrical report below and sign-off show what it left.
if {[catch {repair_design {*}$design_options} message]} {
    if {![string match "*RSZ-0074*" $message]} {
        error $message
    }
    puts "design repair after setup repair skipped: $message"
}
repair_timing -hold -hold_margin $routed_hold_margin

# Only new and resized cells move: every other cell is locked while the
# placement is made legal
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placement_before $name]} continue
    if {[lindex [dict get $placement_before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
# On the late change's top (flow of commit 6f25fd9), 693 gates sized up in
# the full east strip left three cells without a legal site among the
# locked ones (DPL-0036). The locked cells in the same or a neighbouring
# 20 um tile as a new or resized cell are then freed too, and the
# placement is made legal again.
if {[catch {detailed_placement} message]} {
    if {![string match "*DPL-0036*" $message]} {
        error $message
    }
    set tile [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
    set moving {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        lassign [$inst getLocation] x y
        dict set moving [expr {$x / $tile}],[expr {$y / $tile}] 1
    }
    set freed 0
    foreach inst $locked {
        lassign [$inst getLocation] x y
        set column [expr {$x / $tile}]
        set row [expr {$y / $tile}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                if {[dict exists $moving [expr {$column + $dx}],[expr {$row + $dy}]]} {
                    $inst setPlacementStatus PLACED
                    incr freed
                    break
                }
            }
            if {[$inst getPlacementStatus] eq "PLACED"} break
        }
    }
    puts "legalization with unchanged cells locked failed; $freed cells beside new or resized ones freed"
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $report_dir/5_3_repair_check_placement.rpt

# Wires of every net whose pins changed or whose cells moved are routed anew
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set added 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placement_before $name]} {
        incr added
    } elseif {[dict get $placement_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr changed
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set removed [expr {[dict size $placement_before] + $added - [llength [$block getInsts]]}]
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "routed repair: $added cells added, $changed resized or moved, $removed removed, [dict size $touched] nets to route"

set report $report_dir/5_3_repair_congestion.rpt
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $report

# ----------------------------------------------------------------------------
# Detailed route of the touched nets, antennas
# ----------------------------------------------------------------------------

detailed_route {*}$route_options

set antenna_report $report_dir/5_3_repair_antennas.rpt
set counts [dict create added $added changed $changed removed $removed touched [dict size $touched]]
if {$repair_antennas_apart && [check_antennas -report_file $antenna_report]} {
    # On the top's build A, the first antenna round in this session (after
    # the repair's incremental global route) set up the global router
    # anew, and the detailed route of its 20 nets stopped with DRT-0352 on
    # their guides. The route stage repairs antennas in a session that has
    # run no global route, and its rounds routed clean, so at the top they
    # run in a session of their own on the routed database. The partition's
    # rounds route clean in this session, and a session of their own would
    # give its late change another layout.
    write_db $build_dir/5_3_repair_routed.odb
    set handle [open $build_dir/5_3_repair_counts.txt w]
    puts $handle $counts
    close $handle
    puts "antenna repair in a session of its own, log in $build_dir/logs/5_3_repair_antennas_$repair_round.log"
    exec env REPAIR_STEP=antennas REPAIR_ROUND=$repair_round [info nameofexecutable] -exit -no_init -no_splash \
        -threads $::env(FLOW_THREADS) [info script] >& $build_dir/logs/5_3_repair_antennas_$repair_round.log
    file delete $build_dir/5_3_repair_routed.odb $build_dir/5_3_repair_counts.txt
    exit
}
finish_repair $counts
