# ============================================================================
# check_macros.tcl  Macros of a changed database against the closed one
# ============================================================================

foreach name {CLOSED_SOURCE CHECK_SOURCE} {
    if {![info exists ::env($name)]} {
        error "macro check: $name is not set"
    }
}
set closed_source $::env(CLOSED_SOURCE)
set source        $::env(CHECK_SOURCE)

# No earlier report stays behind when the check can't run
if {[info exists ::env(CHECK_REPORT)]} {
    file delete -force $::env(CHECK_REPORT)
}

# ----------------------------------------------------------------------------
# Macro instances of each database
# ----------------------------------------------------------------------------

# Each file is read into a database of its own, so that both are held at once.
# A macro is any instance of a block master: SRAMs and hardened partitions.
proc read_macros {file} {
    if {![file isfile $file]} {
        error "macro check: no database $file"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        error "macro check: $file holds no design"
    }
    set block [$chip getBlock]
    set macros [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lassign [$inst getLocation] x y
            dict set macros [$inst getName] [list [$master getName] $x $y [$inst getOrient]]
        }
    }
    list [$block getName] [$block getDbUnitsPerMicron] $macros
}

lassign [read_macros $closed_source] closed_design closed_dbu closed
lassign [read_macros $source] design dbu changed
set failures {}

if {$design ne $closed_design} {
    lappend failures "the design is $design, the closed one $closed_design"
}
if {$dbu != $closed_dbu} {
    error "macro check: $dbu units per um against the closed database's $closed_dbu"
}
if {![dict size $closed]} {
    lappend failures "the closed database has no macro"
}

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set lines [list "Macros of $design in $source against the closed $closed_source" ""]
lappend lines [format "%-48s %-32s %10s %10s %-11s  %s" \
    "Instance" "Master" "X (um)" "Y (um)" "Orientation" "Result"]

foreach name [lsort [dict keys [dict merge $closed $changed]]] {
    if {![dict exists $changed $name]} {
        lassign [dict get $closed $name] master x y orient
        set result "removed"
    } elseif {![dict exists $closed $name]} {
        lassign [dict get $changed $name] master x y orient
        set result "added"
    } else {
        lassign [dict get $closed $name] closed_master closed_x closed_y closed_orient
        lassign [dict get $changed $name] master x y orient
        set differences {}
        if {$master ne $closed_master} {
            lappend differences "master was $closed_master"
        }
        if {$x != $closed_x || $y != $closed_y} {
            lappend differences [format "moved from %.3f %.3f" [microns $closed_x] [microns $closed_y]]
        }
        if {$orient ne $closed_orient} {
            lappend differences "orientation was $closed_orient"
        }
        set result [expr {[llength $differences] ? [join $differences ", "] : "unchanged"}]
    }
    if {$result ne "unchanged"} {
        lappend failures "$name: $result"
    }
    lappend lines [format "%-48s %-32s %10.3f %10.3f %-11s  %s" \
        $name $master [microns $x] [microns $y] $orient $result]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

lappend lines ""
foreach failure $failures {
    lappend lines "FAIL  $failure"
}
lappend lines [expr {[llength $failures] ? "[llength $failures] failures"
                     : "all [dict size $closed] macros unchanged"}]

set text [join $lines "\n"]
puts $text
if {[info exists ::env(CHECK_REPORT)]} {
    file mkdir [file dirname $::env(CHECK_REPORT)]
    set handle [open $::env(CHECK_REPORT) w]
    puts $handle $text
    close $handle
}
if {[llength $failures]} {
    error "macro check failed: [join $failures {; }]"
}
