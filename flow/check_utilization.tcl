# ============================================================================
# check_utilization.tcl  Utilization bounds and cell counts of a database
# ============================================================================

foreach name {CHECK_SOURCE UTILIZATION_MIN UTILIZATION_MAX} {
    if {![info exists ::env($name)]} {
        error "utilization check: $name is not set"
    }
}
set source $::env(CHECK_SOURCE)
set low    $::env(UTILIZATION_MIN)
set high   $::env(UTILIZATION_MAX)
if {![file isfile $source]} {
    error "utilization check: no database $source"
}
read_db $source

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Buffers, inverters and clock gates reached from the clock ports
set clock_ports {clk axi_aclk}
if {[info exists ::env(CLOCK_PORTS)]} {
    set clock_ports $::env(CLOCK_PORTS)
}
set pending {}
foreach name $clock_ports {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend pending [$bterm getNet]
    }
}
if {![llength $pending]} {
    error "utilization check: none of the clock ports $clock_ports is connected"
}

set clock_cells [dict create]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $clock_cells [$inst getName]]
            || ![regexp {^sg13g2_(buf|inv|lgcp|slgcp)_} $master]} {
            continue
        }
        dict set clock_cells [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------------

set kinds {
    macro       "macros"
    scan        "scan flops"
    flop        "flops without scan"
    latch       "latches"
    gate        "clock gates"
    clock       "clock buffers and inverters"
    buffer      "other buffers and inverters"
    delay       "delay cells"
    tie         "tie cells"
    antenna     "antenna diodes"
    logic       "other logic"
    filler      "fill cells"
    decap       "decap cells"
}
foreach {kind label} $kinds {
    set count($kind) 0
    set area($kind) 0.0
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match sg13g2_decap_* $name]} {
        set kind decap
    } elseif {[$master isFiller]} {
        set kind filler
    } elseif {[string match sg13g2_sdf* $name]} {
        set kind scan
    } elseif {[string match sg13g2_df* $name]} {
        set kind flop
    } elseif {[regexp {^sg13g2_dl[hl]} $name]} {
        set kind latch
    } elseif {[regexp {^sg13g2_s?lgcp_} $name]} {
        set kind gate
    } elseif {[regexp {^sg13g2_(buf|inv)_} $name]} {
        set kind [expr {[dict exists $clock_cells [$inst getName]] ? "clock" : "buffer"}]
    } elseif {[string match sg13g2_dlygate* $name]} {
        set kind delay
    } elseif {[string match sg13g2_tie* $name]} {
        set kind tie
    } elseif {[string match sg13g2_antenna* $name]} {
        set kind antenna
    } else {
        set kind logic
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Fill and decap cells are left out, as the floorplan counts
set cell_area 0.0
set cells 0
foreach {kind label} $kinds {
    if {$kind ni {macro filler decap}} {
        set cell_area [expr {$cell_area + $area($kind)}]
        incr cells $count($kind)
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    error "utilization check: $source has no core area"
}
set utilization [expr {100.0 * ($cell_area + $area(macro)) / $core_area}]
set passed [expr {$utilization >= $low && $utilization <= $high}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines [list "Utilization of [$block getName], [file tail $source]" ""]
lappend lines [format "%-30s %10s %14s" "Kind" "Cells" "Area (um2)"]
foreach {kind label} $kinds {
    lappend lines [format "%-30s %10d %14.1f" $label $count($kind) $area($kind)]
}
lappend lines "" \
    [format "%-30s %10d %14.1f" "standard cells without fill" $cells $cell_area] \
    [format "%-30s %10d %14.1f" "macros" $count(macro) $area(macro)] \
    [format "%-30s %10s %14.1f" "core" "" $core_area] \
    "" \
    [format "%-30s %9.2f %%   bounds %.2f to %.2f %%   %s" "utilization" $utilization $low $high \
        [expr {$passed ? "PASS" : "FAIL"}]]

set text [join $lines "\n"]
puts $text
if {[info exists ::env(CHECK_REPORT)]} {
    file mkdir [file dirname $::env(CHECK_REPORT)]
    set handle [open $::env(CHECK_REPORT) w]
    puts $handle $text
    close $handle
}
if {!$passed} {
    error [format "utilization check failed: %.2f %% is outside %.2f to %.2f %%" $utilization $low $high]
}
