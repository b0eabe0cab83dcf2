# ============================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ============================================================================

set level $::env(LEVEL)

# A level file may wrap flow procedures that this check never calls
if {[info commands set_parasitics_and_layers] eq ""} {
    proc set_parasitics_and_layers {} {}
}
source [file dirname [info script]]/$level.tcl
read_db $::env(CHECK_SOURCE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set results {}

proc record {name passed measured expected} {
    global results
    lappend results [list [expr {$passed ? "PASS" : "FAIL"}] $name $measured $expected]
}

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Pin sides: edge, then the part of that edge in die coordinates (fractions
# of its length from the west or south end)
set targets(garda_part) {
    utilization      {53.0 2.0}
    die_area         1720000
    pin_sides        {
        vec_*        {west  0.0 0.5}
        beam_*       {east  0.5 1.0}
        cfg_*        {east  0.5 1.0}
        clk          {south 0.0 1.0}
        rst_n        {south 0.0 1.0}
        scan_*       {south 0.0 1.0}
        test_mode    {south 0.0 1.0}
    }
    sram_keepout     {pin_edge 10.0 other 2.0}
    sram_rows        {north R0 south MX}
    signal_layer     Metal5
    supply_layer     TopMetal1
    grid_layers      {Metal1 Metal5 TopMetal1}
}
set targets(garda_rfi) {
    aspect_ratio     {1.6 0.01}
    die_area         9000000
    channel_width    40.0
    pin_sides        {
        in_*         {west  0.35 0.65}
        ref_*        {west  0.35 0.65}
        out_*        {east  0.35 0.65}
        s_axi_*      {north 0.5 1.0}
        clk          {south 0.0 1.0}
        axi_aclk     {south 0.0 1.0}
        rst_n        {south 0.0 1.0}
        axi_aresetn  {south 0.0 1.0}
        scan_*       {south 0.0 1.0}
        test_mode    {south 0.0 1.0}
    }
    partitions       {u_part0 {north west R0} u_part1 {south west MX}
                      u_part2 {north east R0} u_part3 {south east MX}}
    sram_keepout     {pin_edge 10.0 other 2.0}
    sram_strip       {east R90}
    signal_layer     TopMetal1
    supply_layer     TopMetal2
    grid_layers      {Metal1 Metal5 TopMetal1 TopMetal2}
}
set target $targets($level)

# ----------------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
set srams {}
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[string match RM_IHPSG13_* [$master getName]]} {
            lappend srams $inst
        } else {
            lappend partitions $inst
        }
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

if {[dict exists $target utilization]} {
    lassign [dict get $target utilization] goal tolerance
    record utilization [expr {abs($utilization - $goal) <= $tolerance}] \
        [format "%.2f %%" $utilization] [format "%.1f +- %.1f %%" $goal $tolerance]
} else {
    record utilization 1 [format "%.2f %%" $utilization] "reported only"
}

if {[dict exists $target aspect_ratio]} {
    lassign [dict get $target aspect_ratio] goal tolerance
    set ratio [expr {double([$die dx]) / [$die dy]}]
    record aspect_ratio [expr {abs($ratio - $goal) <= $tolerance}] [format "%.3f" $ratio] \
        "$goal +- $tolerance"
}

if {[dict exists $target die_area]} {
    set limit [dict get $target die_area]
    set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
    record die_area [expr {$die_area <= $limit}] [format "%.0f um2" $die_area] "at most $limit um2"
}

# ----------------------------------------------------------------------------
# SRAM keep-outs and orientation
# ----------------------------------------------------------------------------

array set pin_side {
    R0 south  MY south  MX north  R180 north
    R90 east  MYR90 east  R270 west  MXR90 west
}

# The keep-out must be free of rows, or covered by a hard blockage, in every
# database. Cells are counted only once they are legalized, since global
# placement still lets them overlap blockages.
set row_heights {}
foreach row [$block getRows] {
    dict set row_heights [[$row getBBox] yMin] 1
}
set legalized 1
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![dict exists $row_heights [lindex [$inst getLocation] 1]]} {
        set legalized 0
        break
    }
}

proc covered_by_blockage {x0 y0 x1 y1} {
    global block
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
            return 1
        }
    }
    return 0
}

set pin_edge [dict get $target sram_keepout pin_edge]
set other [dict get $target sram_keepout other]
foreach sram $srams {
    set box [$sram getBBox]
    set side $pin_side([$sram getOrient])
    set margins {}
    foreach edge {west south east north} {
        dict set margins $edge [expr {round(($edge eq $side ? $pin_edge : $other) * $dbu)}]
    }
    set x0 [expr {[$box xMin] - [dict get $margins west]}]
    set y0 [expr {[$box yMin] - [dict get $margins south]}]
    set x1 [expr {[$box xMax] + [dict get $margins east]}]
    set y1 [expr {[$box yMax] + [dict get $margins north]}]

    set open_rows 0
    foreach row [$block getRows] {
        set area [$row getBBox]
        set rx0 [expr {max([$area xMin], $x0)}]
        set ry0 [expr {max([$area yMin], $y0)}]
        set rx1 [expr {min([$area xMax], $x1)}]
        set ry1 [expr {min([$area yMax], $y1)}]
        if {$rx0 < $rx1 && $ry0 < $ry1 && ![covered_by_blockage $rx0 $ry0 $rx1 $ry1]} {
            incr open_rows
        }
    }
    set intruders 0
    if {$legalized} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
                continue
            }
            set cell [$inst getBBox]
            if {[$cell xMin] < $x1 && $x0 < [$cell xMax] && [$cell yMin] < $y1 && $y0 < [$cell yMax]} {
                incr intruders
            }
        }
    }
    record "keepout [$sram getName]" [expr {$open_rows == 0 && $intruders == 0}] \
        "$open_rows open rows, [expr {$legalized ? "$intruders cells" : "cells not legalized"}]" \
        "none within $pin_edge um of the pin edge ($side), $other um elsewhere"
}

if {[dict exists $target sram_rows]} {
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    foreach sram $srams {
        set box [$sram getBBox]
        set row [expr {([$box yMin] + [$box yMax]) / 2 > $middle ? "north" : "south"}]
        set expected [dict get $target sram_rows $row]
        record "orientation [$sram getName]" [expr {[$sram getOrient] eq $expected}] \
            "[$sram getOrient] in the $row row" "$expected in the $row row"
    }
}

if {[dict exists $target sram_strip]} {
    lassign [dict get $target sram_strip] strip expected
    set array_east 0
    foreach partition $partitions {
        set array_east [expr {max($array_east, [[$partition getBBox] xMax])}]
    }
    foreach sram $srams {
        set in_strip [expr {[[$sram getBBox] xMin] >= $array_east}]
        record "placement [$sram getName]" [expr {$in_strip && [$sram getOrient] eq $expected}] \
            "[$sram getOrient], [expr {$in_strip ? "in" : "outside"}] the $strip strip" \
            "$expected in the $strip strip"
    }
}

# ----------------------------------------------------------------------------
# Partition array
# ----------------------------------------------------------------------------

if {[dict exists $target partitions]} {
    set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set center_y [expr {([$die yMin] + [$die yMax]) / 2}]
    dict for {name place} [dict get $target partitions] {
        lassign $place north_south east_west expected
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            record "partition $name" 0 "missing" "$north_south-$east_west, $expected"
            continue
        }
        set box [$inst getBBox]
        set found_ns [expr {([$box yMin] + [$box yMax]) / 2 > $center_y ? "north" : "south"}]
        set found_ew [expr {([$box xMin] + [$box xMax]) / 2 > $center_x ? "east" : "west"}]
        record "partition $name" \
            [expr {$found_ns eq $north_south && $found_ew eq $east_west && [$inst getOrient] eq $expected}] \
            "$found_ns-$found_ew, [$inst getOrient]" "$north_south-$east_west, $expected"
    }

    # Channels: the gaps between neighbouring partitions
    set limit [dict get $target channel_width]
    set boxes {}
    foreach name {u_part0 u_part1 u_part2 u_part3} {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            dict set boxes $name [$inst getBBox]
        }
    }
    if {[dict size $boxes] == 4} {
        set vertical [microns [expr {[[dict get $boxes u_part2] xMin] - [[dict get $boxes u_part0] xMax]}]]
        set horizontal [microns [expr {[[dict get $boxes u_part0] yMin] - [[dict get $boxes u_part1] yMax]}]]
        foreach {name width} [list "vertical channel" $vertical "horizontal channel" $horizontal] {
            record $name [expr {$width > 0 && $width <= $limit + 1e-6}] [format "%.2f um" $width] \
                "at most $limit um"
        }
    }
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_place {bterm} {
    global die
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set x [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
            if {[$shape xMin] <= [$die xMin]} {
                return [list west [expr {($y - [$die yMin]) / [$die dy]}] [[$shape getTechLayer] getName]]
            }
            if {[$shape xMax] >= [$die xMax]} {
                return [list east [expr {($y - [$die yMin]) / [$die dy]}] [[$shape getTechLayer] getName]]
            }
            if {[$shape yMin] <= [$die yMin]} {
                return [list south [expr {($x - [$die xMin]) / [$die dx]}] [[$shape getTechLayer] getName]]
            }
            if {[$shape yMax] >= [$die yMax]} {
                return [list north [expr {($x - [$die xMin]) / [$die dx]}] [[$shape getTechLayer] getName]]
            }
            return [list inside 0 [[$shape getTechLayer] getName]]
        }
    }
    return {unplaced 0 none}
}

set signal_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lappend signal_pins $bterm
}

dict for {pattern place} [dict get $target pin_sides] {
    lassign $place side low high
    set matched 0
    set misplaced {}
    foreach bterm $signal_pins {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        incr matched
        lassign [pin_place $bterm] found position
        if {$found ne $side || $position < $low || $position > $high} {
            lappend misplaced "[$bterm getName] ($found [format %.2f $position])"
        }
    }
    record "pins $pattern" [expr {$matched > 0 && ![llength $misplaced]}] \
        [expr {$matched ? "[expr {$matched - [llength $misplaced]}] of $matched in place [lrange $misplaced 0 2]" : "no pin"}] \
        "$side edge, [format %.2f $low] to [format %.2f $high] of its length"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech [ord::get_db_tech]
set ceiling [[$tech findLayer [dict get $target signal_layer]] getRoutingLevel]
set setting_ceiling [lindex [split $signal_layers -] end]
record "signal layer setting" [expr {$setting_ceiling eq [dict get $target signal_layer]}] \
    $setting_ceiling [dict get $target signal_layer]

set too_high {}
foreach bterm $signal_pins {
    lassign [pin_place $bterm] side position layer
    if {$layer eq "none" || [[$tech findLayer $layer] getRoutingLevel] > $ceiling} {
        lappend too_high "[$bterm getName] ($layer)"
    }
}
record "signal pin layers" [expr {![llength $too_high]}] \
    "[llength $too_high] above [dict get $target signal_layer] [lrange $too_high 0 2]" \
    "none above [dict get $target signal_layer]"

foreach net_name {VDD VSS} {
    set layers {}
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach shape [$pin getBoxes] {
                    lappend layers [[$shape getTechLayer] getName]
                }
            }
        }
    }
    set layers [lsort -unique $layers]
    record "supply pins $net_name" [expr {$layers eq [list [dict get $target supply_layer]]}] \
        [expr {[llength $layers] ? $layers : "none"}] [dict get $target supply_layer]

    set grid {}
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    lappend grid [[$shape getTechLayer] getName]
                }
            }
        }
    }
    set grid [lsort -unique $grid]
    record "grid layers $net_name" [expr {$grid eq [lsort [dict get $target grid_layers]]}] \
        [expr {[llength $grid] ? $grid : "none"}] [lsort [dict get $target grid_layers]]
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $name]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $name]} {
        lappend plain_flops [$inst getName]
    }
}
record "scan flops" [expr {$scan_flops > 0 && ![llength $plain_flops]}] \
    "$scan_flops scan, [llength $plain_flops] plain [lrange $plain_flops 0 2]" "every flop scanned"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set lines [list "Floorplan check of $level, [file tail $::env(CHECK_SOURCE)]" ""]
set failed 0
foreach result $results {
    lassign $result verdict name measured expected
    lappend lines [format "%-5s %-58s %-36s %s" $verdict $name $measured $expected]
    if {$verdict eq "FAIL"} {
        incr failed
    }
}
lappend lines "" "[expr {[llength $results] - $failed}] passed, $failed failed"
set handle [open $::env(CHECK_REPORT) w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
if {$failed} {
    error "floorplan check failed: $failed of [llength $results] items"
}
