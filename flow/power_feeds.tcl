# ============================================================================
# power_feeds.tcl  Supply feed points at the top's strap ends
# ============================================================================

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer $::env(FEED_LAYER)
set die [$block getDieArea]

# Within a strap's half width of the die's edge
proc ends_of {wire die} {
    set ends {}
    set half [expr {min([$wire getDX], [$wire getDY]) / 2}]
    set x_middle [expr {([$wire xMin] + [$wire xMax]) / 2}]
    set y_middle [expr {([$wire yMin] + [$wire yMax]) / 2}]
    if {[$wire getDX] > [$wire getDY]} {
        if {[$wire xMin] <= [$die xMin] + $half} {
            lappend ends [list [expr {[$wire xMin] + $half}] $y_middle]
        }
        if {[$wire xMax] >= [$die xMax] - $half} {
            lappend ends [list [expr {[$wire xMax] - $half}] $y_middle]
        }
    } else {
        if {[$wire yMin] <= [$die yMin] + $half} {
            lappend ends [list $x_middle [expr {[$wire yMin] + $half}]]
        }
        if {[$wire yMax] >= [$die yMax] - $half} {
            lappend ends [list $x_middle [expr {[$wire yMax] - $half}]]
        }
    }
    return $ends
}

set lines [list \
    "# ============================================================================" \
    "# [file tail $::env(FEEDS)]  Supply feed points of the top (generated)" \
    "# ============================================================================" \
    "# Written by flow/power_feeds.tcl (make power-feeds) from the top's grid:" \
    "# one point at each end of every $layer strap that reaches the die's edge," \
    "# where the chip grid joins the block." \
    "" \
    "\[power\]"]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no supply net $net_name"
    }
    set points {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
            foreach end [ends_of $wire $die] {
                lassign $end x y
                lappend points [format {    ["%s", %.3f, %.3f],} $layer \
                    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            }
        }
    }
    if {![llength $points]} {
        error "no $layer strap of $net_name reaches the die's edge"
    }
    lappend lines "sources.$net_name = \[" {*}[lsort -unique $points] "\]"
    puts "$net_name: [llength $points] feed points on $layer"
}

set handle [open $::env(FEEDS) w]
puts $handle [join $lines "\n"]
close $handle
