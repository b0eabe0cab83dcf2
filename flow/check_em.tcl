# ============================================================================
# check_em.tcl  Supply grid currents against the DC current limits
# ============================================================================

set root [file normalize [file dirname [info script]]/..]
cd $root

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set level  [setting LEVEL  garda_part]
set corner [setting CORNER typ]
set mode   [setting MODE   func]
set odb    [setting ODB    build/$level/6_final.odb]
# A final database is powered on its extraction. Any other gets estimated
# parasitics from placement.
set default_spef [expr {[file tail $odb] eq "6_final.odb" ? "[file rootname $odb]_$corner.spef" : ""}]
set spef       [setting SPEF $default_spef]
# Toggles per clock cycle on every net that is not a clock, unless a VCD of
# the workload is given
set activity   [setting ACTIVITY 0.2]
set vcd        [setting VCD ""]
set vcd_scope  [setting VCD_SCOPE ""]
set report_dir [setting REPORT_DIR build/checks/em]/$level
file mkdir $report_dir

set_thread_count [setting THREADS 2]

# The partition is fed over its TopMetal1 pins, the top at the ends of its
# TopMetal2 straps on the die edge
array set feed_layer {garda_part TopMetal1 garda_rfi TopMetal2}
array set feed_kind  {garda_part pins garda_rfi ends}
set feed [setting FEED $feed_kind($level)]

# ----------------------------------------------------------------------------
# Current limits of the technology LEF
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef

# mA per um of width on routing layers, mA per cut on cut layers
set handle [open $tech_lef r]
set layer ""
set limits {}
foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer $name
    } elseif {$layer ne "" && [regexp {^DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
        dict set limits $layer $value
    } elseif {$layer ne "" && [regexp {^DCCURRENTDENSITY} $line]} {
        error "$tech_lef: $layer has a DCCURRENTDENSITY table, which this check does not read"
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    }
}
close $handle
if {![dict size $limits]} {
    error "$tech_lef holds no DCCURRENTDENSITY"
}

# ----------------------------------------------------------------------------
# Design and power
# ----------------------------------------------------------------------------

array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
array set supply      {slow 1.08 fast 1.32 typ 1.20}
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $cell_dir/sg13g2_stdcell_$cell_corner($corner).lib]
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    lappend libraries $sram_dir/${master}_$sram_corner($corner).lib
}
set constraints constraints/${level}_$mode.sdc

# The partitions draw the power of the partition's own check
set partition_report [setting PARTITION_REPORT build/checks/em/garda_part/power_$corner.rpt]
set inputs [concat $libraries [list $odb $constraints] $spef $vcd]
if {$level eq "garda_rfi"} {
    lappend inputs $partition_report
}
set missing {}
foreach file $inputs {
    if {![file readable $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    error "missing inputs:\n  [join $missing "\n  "]"
}

foreach library $libraries {
    read_liberty $library
}
read_db $odb
if {$spef eq ""} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $spef
}
set ::SIGNOFF_MODE $mode
read_sdc $constraints
# Before the tree a propagated clock would see one buffer drive every sink
if {[llength [get_cells -quiet clkbuf_*]]} {
    set_propagated_clock [all_clocks]
}

if {$vcd ne ""} {
    read_vcd {*}[expr {$vcd_scope eq "" ? "" : [list -scope $vcd_scope]}] $vcd
} else {
    set_power_activity -global -activity $activity
    set_power_activity -input -activity $activity
}
report_power > $report_dir/power_$corner.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$level eq "garda_rfi"} {
    set handle [open $partition_report r]
    set text [read $handle]
    close $handle
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> partition_watts]} {
        error "$partition_report has no total power"
    }
    set partitions 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "garda_part"} {
            set_pdnsim_inst_power -inst [$inst getName] -power $partition_watts
            incr partitions
        }
    }
    puts "each of $partitions partitions draws [format %.2f [expr {$partition_watts * 1e3}]] mW"
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# With ends, each pin shape is cut down to a square of its width where it
# meets the die edge, and the rest of the strap becomes plain wire
proc edge_ends {box die} {
    lassign $box layer x0 y0 x1 y1
    lassign $die left bottom right top
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    set ends {}
    if {$x0 <= $left}   { lappend ends [list $layer $x0 $y0 [expr {$x0 + $width}] $y1] }
    if {$x1 >= $right}  { lappend ends [list $layer [expr {$x1 - $width}] $y0 $x1 $y1] }
    if {$y0 <= $bottom} { lappend ends [list $layer $x0 $y0 $x1 [expr {$y0 + $width}]] }
    if {$y1 >= $top}    { lappend ends [list $layer $x0 [expr {$y1 - $width}] $x1 $y1] }
    return $ends
}

set die_box [$block getDieArea]
set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
set tech [ord::get_db_tech]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no supply net $net_name"
    }
    set boxes {}
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer eq $feed_layer($level)} {
                    lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            if {$feed eq "ends"} {
                odb::dbBPin_destroy $pin
            }
        }
    }
    if {$feed eq "ends"} {
        set sources [lsort -unique [concat {*}[lmap box $boxes {edge_ends $box $die}]]]
        set port [lindex [$net getBTerms] 0]
        set pin [odb::dbBPin_create $port]
        foreach source $sources {
            lassign $source layer x0 y0 x1 y1
            odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
        }
        $pin setPlacementStatus FIRM
    } else {
        set sources $boxes
    }
    if {![llength $sources]} {
        error "$net_name has no pin on $feed_layer($level)"
    }
    dict set feed_count $net_name [llength $sources]
}

# ----------------------------------------------------------------------------
# Grid solution
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply($corner)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -enable_em -em_outfile $report_dir/$net_name.current.csv \
        -voltage_file $report_dir/$net_name.voltage.csv
}

# ----------------------------------------------------------------------------
# Shapes of each supply net
# ----------------------------------------------------------------------------

# Wires, vias and macro supply pins, binned on a coarse grid so that every
# segment end finds its shapes quickly
set bin [expr {25 * $dbu}]

proc add_shape {key shape} {
    global bin shapes
    lassign $shape kind layer x0 y0 x1 y1
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
            dict lappend shapes $key,$i,$j $shape
        }
    }
}

proc index_net {net} {
    global shapes
    set shapes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set cuts 0
                foreach cut [$via getBoxes] {
                    if {[[$cut getTechLayer] getType] eq "CUT"} {
                        set cut_layer [[$cut getTechLayer] getName]
                        incr cuts
                    }
                }
                if {$cuts == 0} {
                    continue
                }
                set pair [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                add_shape $pair [list via:$cuts $cut_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                set layer [[$box getTechLayer] getName]
                add_shape $layer [list wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach term [$net getITerms] {
        if {[[[$term getInst] getMaster] isBlock]} {
            foreach geometry [$term getGeometries] {
                lassign $geometry layer rect
                set name [$layer getName]
                add_shape $name [list pin $name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        } else {
            set box [$term getBBox]
            foreach name [cell_pin_layers [$term getMTerm]] {
                add_shape $name [list cell $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

proc cell_pin_layers {mterm} {
    global pin_layers
    if {![dict exists $pin_layers $mterm]} {
        set names {}
        foreach pin [$mterm getMPins] {
            foreach box [$pin getGeometry] {
                lappend names [[$box getTechLayer] getName]
            }
        }
        dict set pin_layers $mterm [lsort -unique $names]
    }
    dict get $pin_layers $mterm
}
set pin_layers {}

proc shapes_at {key x y} {
    global bin shapes
    set found {}
    set cell $key,[expr {$x / $bin}],[expr {$y / $bin}]
    if {[dict exists $shapes $cell]} {
        foreach shape [dict get $shapes $cell] {
            lassign $shape kind layer x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                lappend found $shape
            }
        }
    }
    return $found
}

# Shapes that overlap the box spanned by two nodes, for a via whose nodes
# lie beside its cuts
proc shapes_across {key ax ay bx by} {
    global bin shapes
    lassign [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]] left bottom right top
    set found {}
    for {set i [expr {$left / $bin}]} {$i <= $right / $bin} {incr i} {
        for {set j [expr {$bottom / $bin}]} {$j <= $top / $bin} {incr j} {
            if {![dict exists $shapes $key,$i,$j]} {
                continue
            }
            foreach shape [dict get $shapes $key,$i,$j] {
                lassign $shape kind layer x0 y0 x1 y1
                if {$x0 <= $right && $x1 >= $left && $y0 <= $top && $y1 >= $bottom} {
                    lappend found $shape
                }
            }
        }
    }
    lsort -unique $found
}

# ----------------------------------------------------------------------------
# Currents against the limits
# ----------------------------------------------------------------------------

set worst {}
set unmatched {}
set segments 0
set cell_segments 0
foreach net_name {VDD VSS} {
    index_net [$block findNet $net_name]
    set handle [open $report_dir/$net_name.current.csv r]
    gets $handle
    set via_currents {}
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amps
        set amps [expr {abs($amps)}]
        incr segments
        set points [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                         [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        lassign $points ax ay bx by

        if {$layer0 ne $layer1} {
            # Every segment through one via array counts toward that array
            set pair [list $layer0 $layer1]
            if {[[$tech findLayer $layer0] getRoutingLevel] > [[$tech findLayer $layer1] getRoutingLevel]} {
                set pair [list $layer1 $layer0]
            }
            set found [concat [shapes_at $pair $ax $ay] [shapes_at $pair $bx $by]]
            if {![llength $found]} {
                set found [shapes_across $pair $ax $ay $bx $by]
            }
            if {![llength $found]} {
                lappend unmatched [list $net_name $line]
                continue
            }
            set shape [lindex $found 0]
            dict set via_currents $shape [expr {[dict exists $via_currents $shape] ? [dict get $via_currents $shape] + $amps : $amps}]
            continue
        }

        # Along a wire, the widest shape that holds both ends sets the width.
        # Segments between the supply pins of standard cells carry only those
        # cells' current and are not judged.
        set width 0
        set kind ""
        set cell_ends 0
        foreach end [list [list $ax $ay] [list $bx $by]] {
            foreach shape [shapes_at $layer0 {*}$end] {
                if {[lindex $shape 0] eq "cell"} {
                    incr cell_ends
                    break
                }
            }
        }
        foreach shape [shapes_at $layer0 $ax $ay] {
            lassign $shape shape_kind layer sx0 sy0 sx1 sy1
            if {$shape_kind eq "cell" || $bx < $sx0 || $bx > $sx1 || $by < $sy0 || $by > $sy1} {
                continue
            }
            set across [expr {$ay == $by ? $sy1 - $sy0 : $sx1 - $sx0}]
            if {$ax == $bx && $ay == $by} {
                set across [expr {min($sx1 - $sx0, $sy1 - $sy0)}]
            }
            if {$across > $width} {
                set width $across
                set kind $shape_kind
            }
        }
        if {$width == 0} {
            if {$cell_ends == 2} {
                incr cell_segments
            } else {
                lappend unmatched [list $net_name $line]
            }
            continue
        }
        if {![dict exists $limits $layer0]} {
            error "$tech_lef gives $layer0 no current limit"
        }
        set limit [expr {[dict get $limits $layer0] * double($width) / $dbu * 1e-3}]
        set ratio [expr {$amps / $limit}]
        set key [list $net_name $layer0]
        if {![dict exists $worst $key] || $ratio > [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $ratio $amps [expr {double($width) / $dbu}] $kind "$x0 $y0 $x1 $y1"]
        }
    }
    close $handle

    dict for {shape amps} $via_currents {
        lassign $shape kind layer sx0 sy0 sx1 sy1
        set cuts [lindex [split $kind :] 1]
        if {![dict exists $limits $layer]} {
            error "$tech_lef gives $layer no current limit"
        }
        set ratio [expr {$amps / ($cuts * [dict get $limits $layer] * 1e-3)}]
        set key [list $net_name $layer]
        if {![dict exists $worst $key] || $ratio > [lindex [dict get $worst $key] 0]} {
            set where [format "%.3f %.3f" [expr {($sx0 + $sx1) / 2.0 / $dbu}] [expr {($sy0 + $sy1) / 2.0 / $dbu}]]
            dict set worst $key [list $ratio $amps $cuts "cuts" $where]
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines [list [format "%-4s %-10s %9s %10s %10s %-5s  %s" net layer ratio current_ma size kind at_um]]
set failed 0
foreach key [lsort [dict keys $worst]] {
    lassign $key net_name layer
    lassign [dict get $worst $key] ratio amps size kind where
    set shown_size [expr {$kind eq "cuts" ? "$size cuts" : [format "%.2f um" $size]}]
    lappend lines [format "%-4s %-10s %9.3f %10.4f %10s %-5s  %s" $net_name $layer $ratio \
        [expr {$amps * 1e3}] $shown_size $kind $where]
    if {$ratio > 1.0} {
        incr failed
    }
}
set handle [open $report_dir/em.rpt w]
puts $handle "level $level, corner $corner, mode $mode, feed $feed on $feed_layer($level) ([dict get $feed_count VDD] VDD and [dict get $feed_count VSS] VSS shapes)"
puts $handle "segments $segments, inside cell pins $cell_segments, unmatched [llength $unmatched]"
puts $handle [join $lines "\n"]
foreach entry [lrange $unmatched 0 49] {
    puts $handle "unmatched [join $entry { }]"
}
close $handle
puts [join $lines "\n"]

if {$segments == 0} {
    puts "FAIL electromigration $level: no current was read"
    exit 1
}
if {[llength $unmatched]} {
    puts "FAIL electromigration $level: [llength $unmatched] of $segments segments match no shape, see $report_dir/em.rpt"
    exit 1
}
if {$failed} {
    puts "FAIL electromigration $level: $failed layers above their limit, see $report_dir/em.rpt"
    exit 1
}
puts "PASS electromigration $level: $segments segments, worst ratio\
      [format %.3f [tcl::mathfunc::max {*}[lmap {key value} $worst {lindex $value 0}]]]"
