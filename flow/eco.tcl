# ============================================================================
# eco.tcl  Functional ECO on the closed partition database
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/$level.tcl

set closed_dir $::env(CLOSED_DIR)
set flow_dir   [file dirname [info script]]

# Count of the router's violations, one entry each in its report
proc drc_markers {report} {
    set markers 0
    if {[file exists $report]} {
        set handle [open $report r]
        foreach line [split [read $handle] "\n"] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr markers
            }
        }
        close $handle
    }
    return $markers
}

# ----------------------------------------------------------------------------
# Antenna repair, in a session of its own
# ----------------------------------------------------------------------------

# repair_antennas crashes (signal 11 in setDiodeLoc) in the session that
# edited the database, before and after the detailed route. On the routed
# ECO database read afresh it runs as in the routing stage.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "antenna"} {
    load_clocked_checkpoint $build_dir/5_3_eco_routed.odb
    set_dont_use $dont_use_cells

    set drc_report $report_dir/5_3_eco_drc.rpt
    set route_options [list -output_drc $drc_report -verbose 1]
    set antenna_report $report_dir/5_3_eco_antennas.rpt
    for {set round 1} {$round <= 3 && [check_antennas -report_file $antenna_report]} {incr round} {
        puts "ECO: antenna repair after detailed route, round $round"
        protect_clock_network 0
        repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
        protect_clock_network 1
        detailed_route {*}$route_options
    }
    set antenna_nets [check_antennas -report_file $antenna_report]
    set markers [drc_markers $drc_report]

    set handle [open $report_dir/5_3_eco_summary.rpt a]
    puts $handle [format "%-34s %d" "antenna repair rounds" [expr {$round - 1}]]
    puts $handle [format "%-34s %d" "router DRC violations" $markers]
    puts $handle [format "%-34s %d" "nets with antenna violations" $antenna_nets]
    close $handle
    puts "ECO: router DRC violations: $markers, nets with antenna violations: $antenna_nets"

    report_utilization $report_dir/5_3_eco_utilization.rpt
    if {$markers} {
        write_db $build_dir/5_3_eco_failed.odb
        error "detailed route after the ECO left $markers DRC violations, see $drc_report"
    }
    if {$antenna_nets} {
        write_db $build_dir/5_3_eco_failed.odb
        error "$antenna_nets nets break the antenna rule after the ECO, see $antenna_report"
    }
    write_verilog $build_dir/5_3_eco.v
    save_checkpoint 5_3_eco
    file delete $build_dir/5_3_eco_routed.odb
    exit
}

# ----------------------------------------------------------------------------
# Patch plan
# ----------------------------------------------------------------------------

# The leak logic, synthesized alone, registers the leak of the held weight a
# few cycles early and flips a run of its bits ahead of the update adders,
# whose operand pins are moved onto it. The adders and their saturation stay
# as they were closed.
set plan $build_dir/5_3_eco_plan.tcl
exec python3 $flow_dir/eco_patch.py \
    --closed $closed_dir/6_final.v --block $build_dir/eco_block.v --top $level \
    --liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner(slow).lib \
    --plan $plan --report $report_dir/5_3_eco_patch.rpt >@ stdout 2>@ stderr
source $plan

if {[llength $eco_removed_registers]} {
    error "the change removes [llength $eco_removed_registers] registers, which this stage does not\
           take out of the scan chains; see $report_dir/5_3_eco_patch.rpt"
}

# ----------------------------------------------------------------------------
# Closed database
# ----------------------------------------------------------------------------

load_clocked_checkpoint $closed_dir/6_final.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

remove_fillers

# Each net's pins with their cells' masters and places, to find the nets
# whose wires must go
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set closed_masters {}
foreach inst [$block getInsts] {
    dict set closed_masters [$inst getName] [[$inst getMaster] getName]
}
set signatures_before [net_signatures]

# Gates on each hardened block's output nets in the closed database, each as
# its instance and pin, which have their diode beside them (flow/route.tcl)
proc block_output_loads {} {
    set loads {}
    foreach hardened [[ord::get_db_block] getInsts] {
        if {![[$hardened getMaster] isBlock]} continue
        foreach iterm [$hardened getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}} continue
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    dict set loads [list [$net getName] [[$load getInst] getName] [[$load getMTerm] getName]] 1
                }
            }
        }
    }
    return $loads
}
set block_loads_before [block_output_loads]

global_route -start_incremental -allow_congestion

# ----------------------------------------------------------------------------
# New cells and registers
# ----------------------------------------------------------------------------

set net_count 0
proc new_net {} {
    global block net_count
    while {[$block findNet eco_net_$net_count] ne "NULL"} {
        incr net_count
    }
    set net [odb::dbNet_create $block eco_net_$net_count]
    incr net_count
    return $net
}

# The database keeps hierarchical names with escaped brackets
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    global block
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "the plan names a missing instance $name"
    }
    return $inst
}

proc make_inst {master_name name} {
    global block db
    set name [db_name $name]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name for $name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "an instance named $name exists already"
    }
    return [odb::dbInst_create $block $master $name]
}

set new_insts {}
foreach cell $eco_cells {
    lassign $cell name master output
    set inst [make_inst $master $name]
    [$inst findITerm $output] connect [new_net]
    lappend new_insts $inst
}
foreach register $eco_registers {
    lassign $register name master sibling
    set inst [make_inst $master $name]
    [$inst findITerm Q] connect [new_net]
    lappend new_insts $inst
}

# Net of a plan reference; constants get a tie cell each
set tie_count 0
proc reference_net {reference} {
    global block tie_count new_insts
    lassign $reference kind owner pin
    switch -- $kind {
        old - new - pin {
            set inst [find_inst $owner]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
            }
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [new_net]
            }
            return [$iterm getNet]
        }
        port {
            set bterm [$block findBTerm $owner]
            if {$bterm eq "NULL"} {
                set bterm [$block findBTerm [db_name $owner]]
            }
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "the plan names a missing port $owner"
            }
            return [$bterm getNet]
        }
        const {
            set master [expr {$owner ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set output [expr {$owner ? "L_HI" : "L_LO"}]
            set inst [make_inst $master eco_tie_$tie_count]
            incr tie_count
            set net [new_net]
            [$inst findITerm $output] connect $net
            lappend new_insts $inst
            return $net
        }
    }
    error "unknown plan reference $reference"
}

foreach cell $eco_cells {
    lassign $cell name master output pins
    set inst [find_inst $name]
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [reference_net $reference]
    }
}

# A new register takes its data here. Its clock, reset and scan position
# follow once it is placed.
foreach register $eco_registers {
    lassign $register name master sibling pins
    set inst [find_inst $name]
    foreach {pin reference} $pins {
        if {$pin in {CLK RESET_B}} continue
        [$inst findITerm $pin] connect [reference_net $reference]
    }
}

# ----------------------------------------------------------------------------
# Changed register inputs and dead logic
# ----------------------------------------------------------------------------

# Cells go by name through the sweep, since a destroyed object's handle is
# gone
set sweep {}
proc driver_name {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

foreach endpoint $eco_endpoints {
    lassign $endpoint owner pin reference
    if {$owner eq "port"} {
        error "the change alters the logic of output port $pin, which this stage does not rewire"
    }
    if {$owner eq "boundary"} continue
    set iterm [[find_inst $owner] findITerm $pin]
    set net [reference_net $reference]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    if {$old ne "NULL"} {
        lappend sweep [driver_name $old]
    }
}

# A changed module port net keeps its wire and loads, and the copied cone's
# last gate takes over from the old driver
foreach endpoint $eco_endpoints {
    lassign $endpoint owner name reference old_reference
    if {$owner ne "boundary"} continue
    lassign $old_reference kind old_owner old_pin
    if {$kind ne "old"} {
        error "module port net $name is driven by $old_reference, which this stage does not replace"
    }
    set old_driver [[find_inst $old_owner] findITerm $old_pin]
    set net [$old_driver getNet]
    if {$net eq "NULL"} {
        error "the old driver of module port net $name drives nothing"
    }
    lassign $reference kind root root_pin
    set root_term [[find_inst $root] findITerm $root_pin]
    set fresh [$root_term getNet]
    $old_driver disconnect
    lappend sweep [[$old_driver getInst] getName]
    foreach iterm [$fresh getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbNet_destroy $fresh
}

proc is_diode {iterm} {
    string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]
}

proc net_is_dead {net} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode $iterm]} {
            return 0
        }
    }
    return 1
}

# Cells that drive nothing but diodes go, and then the cells behind them.
# Registers, clock gates and macros stay.
set removed_cells 0
while {[llength $sweep]} {
    set name [lindex $sweep 0]
    set sweep [lrange $sweep 1 end]
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match sg13g2_*df* $master] || [string match sg13g2_*lgcp* $master]} continue
    set dead 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![net_is_dead [$iterm getNet]]} {
            set dead 0
        }
    }
    if {!$dead} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[is_diode $load]} {
                    odb::dbInst_destroy [$load getInst]
                    incr removed_cells
                }
            }
            odb::dbNet_destroy $net
        } else {
            $iterm disconnect
            lappend sweep [driver_name $net]
        }
    }
    odb::dbInst_destroy $inst
    incr removed_cells
}
puts "ECO: [llength $eco_cells] gates and [llength $eco_registers] registers added, $removed_cells cells swept"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the centre of the placed cells that it connects
# to, in a few rounds, so that chains of new cells find their way in
proc place_near_neighbours {insts} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set started 0
    set unplaced $insts
    for {set round 0} {$round < 6 && [llength $unplaced]} {incr round} {
        set left {}
        foreach inst $unplaced {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {![llength $xs]} {
                lappend left $inst
                continue
            }
            # Cells with the same neighbours, such as the count's copies,
            # would start on one spot, so each is set a few microns apart
            incr started
            set x_offset [expr {$started % 8 * 2 * $dbu}]
            set y_offset [expr {$started / 8 % 4 * 2 * $dbu}]
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs])) + $x_offset}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys])) + $y_offset}]
            $inst setPlacementStatus PLACED
        }
        set unplaced $left
    }
    if {[llength $unplaced]} {
        error "[llength $unplaced] new cells have no placed neighbour, among them [[lindex $unplaced 0] getName]"
    }
}

# Cells of the closed database that keep their master stay where they are
proc place_changed_cells {} {
    global block closed_masters
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $closed_masters $name] &&
            [dict get $closed_masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# The new cells are spread by the global placer from their starting places,
# with every cell of the closed database held in place, and then legalized.
# Among the held cells the overflow settles at 0.10 to 0.14 by iteration 600
# while the density penalty grows until the placer diverges (GPL-0305), so it
# stops at 0.2 and leaves the local overlaps to the legalizer. Should it still
# diverge, the new cells go back to their starting places, and the legalizer
# spreads them alone.
proc place_new_cells {insts} {
    global block closed_masters
    place_near_neighbours $insts
    set starts [lmap inst $insts {$inst getLocation}]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $closed_masters [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    if {[catch {global_placement -skip_initial_place -skip_io -density 0.8 -overflow 0.2} message]} {
        puts "ECO: global placement of the new cells failed ($message), legalizing from their starting places"
        foreach inst $insts start $starts {
            $inst setLocation {*}$start
            $inst setPlacementStatus PLACED
        }
    }
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    place_changed_cells
}

place_new_cells $new_insts

# ----------------------------------------------------------------------------
# Clock, reset and scan position of the new registers
# ----------------------------------------------------------------------------

# Each new register takes the reset of the nearest closed register on its
# sibling's clock, and the scan chain just ahead of that register. Its clock
# comes from a leaf of the same clock whose sinks lie near it and which has
# room for it (8 loads at most, the kit's fanout limit). Where no such leaf
# exists, since the leaves near the new registers are full, the new registers
# get a leaf of their own: a buffer of the nearby leaves' size, driven by the
# net that drives the nearest leaf buffer with room, so that the new leaf
# stands at the depth of its neighbours. A first run joined registers to
# leaves up to 980 um away, whose wires broke the clock slew limit. The
# tree's nets are held from change, so the hold is lifted for each
# connection and then put back.
proc leaf_root {net} {
    regsub {^clknet_leaf_(eco_)?[0-9]+_} [$net getName] {} root
    return $root
}

proc connect_held {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc net_loads {net} {
    return [expr {[llength [$net getITerms]] - 1}]
}

# Centre of a net's sinks, in database units
proc sink_centre {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set dbu [$block getDbUnitsPerMicron]
# A register joins an existing leaf only within this distance of its sinks'
# centre; the closed leaves span up to about 100 um
set leaf_reach [expr {60 * $dbu}]
# New registers that share a new leaf lie within this distance of its first
set new_leaf_reach [expr {120 * $dbu}]

set candidates {}
set leaves {}
foreach inst [$block getInsts] {
    if {![dict exists $closed_masters [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    set reset [$inst findITerm RESET_B]
    if {$clock eq "NULL" || $reset eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
    if {[$clock getNet] eq "NULL" || [$reset getNet] eq "NULL" || [tied [$reset getNet]]} continue
    set leaf [$clock getNet]
    dict set leaves [$leaf getName] [leaf_root $leaf]
    lassign [$inst getLocation] x y
    lappend candidates [list $inst [leaf_root $leaf] $x $y]
}

set scan_insertions {}
set taken {}
set unclocked {}
foreach register $eco_registers {
    lassign $register name master sibling
    set inst [find_inst $name]
    set root [leaf_root [[[find_inst $sibling] findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach candidate $candidates {
        lassign $candidate other other_root other_x other_y
        if {$other_root ne $root || [dict exists $taken [$other getName]]} continue
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best ne "" && $distance >= $best_distance} continue
        set best $other
        set best_distance $distance
    }
    if {$best eq ""} {
        error "no register on the clock of $sibling is left to take $name into its scan chain"
    }
    dict set taken [$best getName] 1
    connect_held [$inst findITerm RESET_B] [[$best findITerm RESET_B] getNet]

    set best_scan_in [$best findITerm SCD]
    set chain_net [$best_scan_in getNet]
    $best_scan_in disconnect
    [$inst findITerm SCD] connect $chain_net
    $best_scan_in connect [[$inst findITerm Q] getNet]
    connect_held [$inst findITerm SCE] [[$best findITerm SCE] getNet]
    dict set scan_insertions [string map {\\[ [ \\] ]} [$best getName]] $name

    # A leaf with room whose sinks lie near
    set best_leaf ""
    set best_distance 0
    dict for {leaf_name leaf_root_name} $leaves {
        if {$leaf_root_name ne $root} continue
        set leaf [$block findNet $leaf_name]
        if {[net_loads $leaf] >= 8} continue
        lassign [sink_centre $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance > $leaf_reach || ($best_leaf ne "" && $distance >= $best_distance)} continue
        set best_leaf $leaf
        set best_distance $distance
    }
    if {$best_leaf ne ""} {
        connect_held [$inst findITerm CLK] $best_leaf
    } else {
        lappend unclocked [list $inst $root $x $y]
    }
}

# New leaves for the registers left: each takes up to 8 registers within
# reach of the first, nearest first
set new_leaves {}
set new_leaf_count 0
while {[llength $unclocked]} {
    lassign [lindex $unclocked 0] first root first_x first_y
    set group {}
    set rest {}
    foreach entry [lsort -real -index end [lmap entry $unclocked {
            lassign $entry inst entry_root x y
            list {*}$entry [expr {abs($x - $first_x) + abs($y - $first_y)}]}]] {
        lassign $entry inst entry_root x y distance
        if {$entry_root eq $root && $distance <= $new_leaf_reach && [llength $group] < 8} {
            lappend group [list $inst $x $y]
        } else {
            lappend rest [lrange $entry 0 3]
        }
    }
    set unclocked $rest
    set centre_x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]

    # The nearest leaf buffer of the same clock whose input net has room
    set best_buffer ""
    set best_distance 0
    dict for {leaf_name leaf_root_name} $leaves {
        if {$leaf_root_name ne $root} continue
        set buffer [net_driver [$block findNet $leaf_name]]
        if {$buffer eq "NULL"} continue
        set input_net NULL
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                set input_net [$iterm getNet]
            }
        }
        if {$input_net eq "NULL" || [net_loads $input_net] >= 8} continue
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $centre_x) + abs($buffer_y - $centre_y)}]
        if {$best_buffer ne "" && $distance >= $best_distance} continue
        set best_buffer $buffer
        set best_input $input_net
        set best_distance $distance
    }
    if {$best_buffer eq ""} {
        error "no leaf buffer of $root has room on its input net for a new leaf"
    }
    set buffer_name "clkbuf_leaf_eco_${new_leaf_count}_$root"
    set leaf_net [odb::dbNet_create $block "clknet_leaf_eco_${new_leaf_count}_$root"]
    $leaf_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$best_buffer getMaster] $buffer_name]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            connect_held $iterm $best_input
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $leaf_net
        }
    }
    foreach entry $group {
        [[lindex $entry 0] findITerm CLK] connect $leaf_net
    }
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
    $leaf_net setDoNotTouch 1
    $buffer setDoNotTouch 1
    dict set leaves [$leaf_net getName] $root
    lappend new_leaves $buffer
    puts [format "ECO: new leaf %s for %d registers, fed from the input of %s, %.1f um away" \
        $buffer_name [llength $group] [$best_buffer getName] [expr {$best_distance / double($dbu)}]]
    incr new_leaf_count
}
if {[llength $new_leaves]} {
    place_changed_cells
}
global_connect

# ----------------------------------------------------------------------------
# Timing repair of the new logic
# ----------------------------------------------------------------------------

# The closed logic met timing on extracted parasitics, and placement
# parasitics show its paths with slack too, so the repair works on the paths
# through the new logic. It may size the closed cells on them.
estimate_parasitics -placement
report_stage_timing 5_3_eco_before_repair "ECO before repair, placement parasitics"
repair_design -cap_margin 25 -slew_margin 10
repair_timing -setup -setup_margin $setup_margin -max_passes 20

# The setup repair strings chains of small buffers on some adder nets (37
# in a row on one write-back path) and then fails on them. New buffers that
# each drive only the next one are taken out where four or more stand in a
# row, and a second pass repairs those paths by sizing alone.
proc new_buffer_chains {shortest} {
    global block closed_masters
    set next {}
    set fed {}
    foreach inst [$block getInsts] {
        if {[dict exists $closed_masters [$inst getName]]} continue
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            $iterm getInst
        }]
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        if {[dict exists $closed_masters [$load getName]]} continue
        if {![string match sg13g2_buf_* [[$load getMaster] getName]]} continue
        dict set next [$inst getName] [$load getName]
        dict set fed [$load getName] 1
    }
    set chains {}
    dict for {head following} $next {
        if {[dict exists $fed $head]} continue
        set chain [list $head]
        while {[dict exists $next [lindex $chain end]]} {
            lappend chain [dict get $next [lindex $chain end]]
        }
        if {[llength $chain] >= $shortest} {
            lappend chains $chain
        }
    }
    return $chains
}

# The loads of a chain's last buffer move to the net ahead of its first
proc remove_chain {chain} {
    global block
    set source [[[$block findInst [lindex $chain 0]] findITerm A] getNet]
    set last [[[$block findInst [lindex $chain end]] findITerm X] getNet]
    if {[llength [$last getBTerms]]} {
        return 0
    }
    foreach iterm [$last getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $source
    }
    foreach name $chain {
        set inst [$block findInst $name]
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    return [llength $chain]
}

set chains [new_buffer_chains 4]
set chained 0
foreach chain $chains {
    incr chained [remove_chain $chain]
}
puts "ECO: $chained buffers removed from [llength $chains] chains of four or more"
if {$chained} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -max_passes 20 -skip_buffering
}
repair_timing -hold -hold_margin $hold_margin -max_passes 20

# As in the route stage (flow/route.tcl), each gate that a hardened block's
# output drives has a diode beside it, and each block input has one beside
# its pin: the new gates on those nets get theirs, and a block input whose
# net has none gets one again.
proc place_new_block_pin_diodes {master_name} {
    global block block_loads_before
    set master [[ord::get_db] findMaster $master_name]
    set count 0
    foreach hardened [$block getInsts] {
        if {![[$hardened getMaster] isBlock]} continue
        foreach iterm [$hardened getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set places {}
            if {[$iterm isInputSignal]} {
                set diodes [lmap load [$net getITerms] {
                    if {![is_diode $load]} continue
                    set load
                }]
                if {![llength $diodes]} {
                    lassign [$iterm getAvgXY] found x y
                    lappend places [list $x $y]
                }
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal] || [is_diode $load]} continue
                    set inst [$load getInst]
                    if {[[$inst getMaster] isBlock]} continue
                    if {[dict exists $block_loads_before [list [$net getName] [$inst getName] [[$load getMTerm] getName]]]} continue
                    lappend places [$inst getLocation]
                }
            }
            foreach place $places {
                lassign $place x y
                set diode [odb::dbInst_create $block $master eco_block_pin_diode_$count]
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
    puts "ECO: block pin diodes added: $count"
    return $count
}
place_new_block_pin_diodes $antenna_diode
global_connect
place_changed_cells
report_stage_timing 5_3_eco_placed "ECO after repair, placement parasitics"

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

set rerouted 0
dict for {name pins} [net_signatures] {
    if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "ECO: $rerouted nets to route"

set congestion_report $report_dir/5_3_eco_congestion.rpt
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $congestion_report

set drc_report $report_dir/5_3_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set markers [drc_markers $drc_report]
if {$markers} {
    write_db $build_dir/5_3_eco_failed.odb
    error "detailed route after the ECO left $markers DRC violations, see $drc_report"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set added 0
set resized 0
set names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set names $name 1
    if {![dict exists $closed_masters $name]} {
        incr added
    } elseif {[dict get $closed_masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set removed [llength [lmap name [dict keys $closed_masters] {
    if {[dict exists $names $name]} continue
    set name
}]]

set handle [open $report_dir/5_3_eco_summary.rpt w]
puts $handle [format "%-34s %d" "gates of the patch" [llength $eco_cells]]
puts $handle [format "%-34s %d" "registers added" [llength $eco_registers]]
puts $handle [format "%-34s %d" "adder inputs rewired" [llength $eco_endpoints]]
puts $handle [format "%-34s %d" "cells swept" $removed_cells]
puts $handle [format "%-34s %d" "instances added" $added]
puts $handle [format "%-34s %d" "instances removed" $removed]
puts $handle [format "%-34s %d" "instances resized" $resized]
puts $handle [format "%-34s %d" "nets routed again" $rerouted]
close $handle
puts "ECO: $added added, $removed removed, $resized resized ahead of antenna repair,\
      $rerouted nets routed again"

# Scan chains of the closed partition with the new registers
set handle [open $closed_dir/reports/scan_chains.txt r]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set heads {}
set members {}
set closed_members 0
foreach line $lines {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> index in out length]} {
        dict set heads $index "chain $index $in $out"
        dict set members $index {}
    } elseif {[regexp {^\s+\d+ (\S+)$} $line -> member]} {
        if {[dict exists $scan_insertions $member]} {
            dict lappend members $index [dict get $scan_insertions $member]
        }
        dict lappend members $index $member
        incr closed_members
    } else {
        error "unread line in the closed scan chain list: $line"
    }
}

# Every new register must have found its place ahead of a listed one
set listed [tcl::mathop::+ {*}[lmap chain [dict values $members] {llength $chain}]]
if {$listed != $closed_members + [dict size $scan_insertions]} {
    error "[expr {$closed_members + [dict size $scan_insertions] - $listed}] new registers are missing from the scan chain list"
}
set handle [open $report_dir/scan_chains.txt w]
dict for {index head} $heads {
    set chain [dict get $members $index]
    puts $handle "$head [llength $chain]"
    set position 0
    foreach member $chain {
        puts $handle "  $position $member"
        incr position
    }
}
close $handle

write_db $build_dir/5_3_eco_routed.odb
set ::env(ECO_STEP) antenna
set antenna_log $build_dir/logs/5_3_eco_antenna.log
set failed [catch {
    exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(FLOW_THREADS) [info script] \
        >& $antenna_log
}]
puts [exec tail -n [expr {$failed ? 30 : 3}] $antenna_log]
if {$failed} {
    error "the antenna repair session failed, see $antenna_log"
}
