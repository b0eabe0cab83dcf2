# ============================================================================
# check_channels.tcl  Channel widths of the top's partition array
# ============================================================================

foreach name {CHECK_SOURCE CHANNEL_MAX} {
    if {![info exists ::env($name)]} {
        error "channel check: $name is not set"
    }
}
set source $::env(CHECK_SOURCE)
set limit  $::env(CHANNEL_MAX)
if {![file isfile $source]} {
    error "channel check: no database $source"
}
read_db $source

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lines [list "Channels of [$block getName], [file tail $source]" ""]
set failures {}

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# ----------------------------------------------------------------------------
# Hard blocks
# ----------------------------------------------------------------------------

# Every block that is not an SRAM is a hardened partition
set partitions {}
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend srams $inst
    } else {
        lappend partitions $inst
    }
}

lappend lines [format "%-30s %-32s %9s %9s %9s %9s  %s" \
    "Block" "Master" "West" "South" "East" "North" "Orientation"]
foreach inst [concat $partitions $srams] {
    set box [$inst getBBox]
    lappend lines [format "%-30s %-32s %9.2f %9.2f %9.2f %9.2f  %s" [$inst getName] \
        [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]] [$inst getOrient]]
}
lappend lines ""

proc overlap {first second} {
    set a [$first getBBox]
    set b [$second getBBox]
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set blocks [concat $partitions $srams]
for {set i 0} {$i < [llength $blocks]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $blocks]} {incr j} {
        set first [lindex $blocks $i]
        set second [lindex $blocks $j]
        if {[overlap $first $second]} {
            lappend failures "[$first getName] overlaps [$second getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# Array of two columns and two rows
# ----------------------------------------------------------------------------

proc center_x {inst} {
    set box [$inst getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0}
}

proc center_y {inst} {
    set box [$inst getBBox]
    expr {([$box yMin] + [$box yMax]) / 2.0}
}

proc by_x {first second} {
    expr {[center_x $first] < [center_x $second] ? -1 : 1}
}

proc by_y {first second} {
    expr {[center_y $first] < [center_y $second] ? -1 : 1}
}

# Two boxes share a column (row) when their spans in x (y) overlap
proc share_span {first second axis} {
    set a [$first getBBox]
    set b [$second getBBox]
    if {$axis eq "x"} {
        expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]}
    } else {
        expr {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
    }
}

set channels {}
if {[llength $partitions] != 4} {
    lappend failures "[llength $partitions] partitions, not a 2 x 2 array"
} else {
    set sorted [lsort -command by_x $partitions]
    lassign [lsort -command by_y [lrange $sorted 0 1]] south_west north_west
    lassign [lsort -command by_y [lrange $sorted 2 3]] south_east north_east

    set array_ok [expr {[share_span $south_west $north_west x] && [share_span $south_east $north_east x]
                        && [share_span $south_west $south_east y] && [share_span $north_west $north_east y]
                        && ![share_span $south_west $south_east x] && ![share_span $north_west $north_east x]
                        && ![share_span $south_west $north_west y] && ![share_span $south_east $north_east y]}]
    if {!$array_ok} {
        lappend failures "the partitions do not form two columns and two rows"
    } else {
        lappend lines [format "%-30s %s, %s" "north row" [$north_west getName] [$north_east getName]]
        lappend lines [format "%-30s %s, %s" "south row" [$south_west getName] [$south_east getName]] ""
        foreach {label west east} [list \
                "vertical channel, north row" $north_west $north_east \
                "vertical channel, south row" $south_west $south_east] {
            lappend channels $label [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        }
        foreach {label south north} [list \
                "horizontal channel, west column" $south_west $north_west \
                "horizontal channel, east column" $south_east $north_east] {
            lappend channels $label [microns [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]]
        }
    }
}

# ----------------------------------------------------------------------------
# Gap from each SRAM to the nearest partition
# ----------------------------------------------------------------------------

foreach sram $srams {
    set box [$sram getBBox]
    set nearest ""
    foreach partition $partitions {
        set other [$partition getBBox]
        set dx [expr {max(0, [$box xMin] - [$other xMax], [$other xMin] - [$box xMax])}]
        set dy [expr {max(0, [$box yMin] - [$other yMax], [$other yMin] - [$box yMax])}]
        set gap [microns [expr {max($dx, $dy)}]]
        if {$nearest eq "" || $gap < [lindex $nearest 1]} {
            set nearest [list [$partition getName] $gap]
        }
    }
    if {$nearest ne ""} {
        lassign $nearest name gap
        lappend channels "gap from [$sram getName] to $name" $gap
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

lappend lines [format "%-60s %10s %10s  %s" "Channel" "Width (um)" "Limit (um)" "Result"]
foreach {label width} $channels {
    set passed [expr {$width <= $limit + 1e-6}]
    lappend lines [format "%-60s %10.2f %10.2f  %s" $label $width $limit [expr {$passed ? "PASS" : "FAIL"}]]
    if {!$passed} {
        lappend failures [format "%s is %.2f um, over %.2f um" $label $width $limit]
    }
}
lappend lines ""
foreach failure $failures {
    lappend lines "FAIL  $failure"
}
lappend lines [expr {[llength $failures] ? "[llength $failures] failures" : "all channels within $limit um"}]

set text [join $lines "\n"]
puts $text
if {[info exists ::env(CHECK_REPORT)]} {
    file mkdir [file dirname $::env(CHECK_REPORT)]
    set handle [open $::env(CHECK_REPORT) w]
    puts $handle $text
    close $handle
}
if {[llength $failures]} {
    error "channel check failed: [join $failures {; }]"
}
