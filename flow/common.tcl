# ============================================================================
# common.tcl  Technology, libraries, corners and parasitics
# ============================================================================

set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

set_thread_count $::env(FLOW_THREADS)

# Clock gates are placed by the RTL alone, and the larger reset flops have no
# scan twin
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2}

# ----------------------------------------------------------------------------
# Kit files
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# Corner names as the Liberty files spell them
array set cell_corner {
    slow    slow_1p08V_125C
    fast    fast_1p32V_m40C
    typ     typ_1p20V_25C
}
array set sram_corner {
    slow    slow_1p08V_125C
    fast    fast_1p32V_m55C
    typ     typ_1p20V_25C
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

proc read_physical_views {} {
    global platform_dir sram_dir sram_masters level
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach master $sram_masters {
        read_lef $sram_dir/lef/$master.lef
    }
    if {$level eq "garda_rfi"} {
        read_lef $::env(PARTITION_VIEWS)/garda_part.lef
    }
}

# ----------------------------------------------------------------------------
# Timing views, one scene per corner
# ----------------------------------------------------------------------------

set corners $::env(FLOW_CORNERS)

proc read_timing_views {} {
    global corners platform_dir sram_dir sram_masters cell_corner sram_corner level
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib
        foreach master $sram_masters {
            read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner($corner).lib
        }
        if {$level eq "garda_rfi"} {
            read_liberty -corner $corner $::env(PARTITION_VIEWS)/garda_part_$corner.lib
        }
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# An SDC command that matches nothing only warns in OpenSTA. These are the
# "not found" warnings of get_ports, get_pins, get_cells, get_nets,
# get_clocks and get_lib_cells, made fatal while the constraints are read.
set unmatched_warnings {349 351 352 354 361 363 366}

proc read_constraints {} {
    global unmatched_warnings
    rename ::sta::sta_warn ::sta::sta_warn_relaxed
    proc ::sta::sta_warn {id message} {
        if {$id in $::unmatched_warnings} {
            error "STA-[format %04d $id] $message (a constraint matches nothing)"
        }
        ::sta::sta_warn_relaxed $id $message
    }
    set status [catch {
        foreach sdc $::env(FLOW_SDC) {
            read_sdc $sdc
        }
    } message]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_relaxed ::sta::sta_warn
    if {$status} {
        error $message
    }

    # Project margins: 5% OCV on cells and nets, early and late
    set_timing_derate -early 0.95 -cell_delay -net_delay
    set_timing_derate -late  1.05 -cell_delay -net_delay
}

# ----------------------------------------------------------------------------
# Parasitics and routing layers
# ----------------------------------------------------------------------------

proc set_parasitics_and_layers {} {
    global platform_dir signal_layers layer_adjustments
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# ----------------------------------------------------------------------------
# Loading and saving a stage
# ----------------------------------------------------------------------------

proc load_netlist {netlist} {
    global level
    read_physical_views
    read_timing_views
    read_verilog $netlist
    link_design $level
    read_constraints
}

proc load_checkpoint {odb} {
    read_timing_views
    read_db $odb
    read_constraints
    set_parasitics_and_layers
}

# The database is written under a temporary name and renamed, so that a
# stage that stops half way leaves no checkpoint for make to trust.
proc save_checkpoint {name} {
    global build_dir
    set odb $build_dir/$name.odb
    write_db $odb.tmp
    file rename -force $odb.tmp $odb
    write_sdc -no_timestamp $build_dir/$name.sdc
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -dictionary -command compare_names $found]
}

proc compare_names {first second} {
    string compare -nocase [$first getName] [$second getName]
}

# Ports are listed by name, so that each bus keeps its bit order on the edge
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    lsort -dictionary $names
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# Utilization as the floorplan counts it: standard cells and macros over the
# core, without fill
proc report_utilization {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set lines [list \
        [format "%-30s %12d" "standard cells" $cells] \
        [format "%-30s %12.1f um2" "standard cell area" $cell_area] \
        [format "%-30s %12.1f um2" "macro area" $macro_area] \
        [format "%-30s %12.1f um2" "core area" $core_area] \
        [format "%-30s %12.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]]
    set handle [open $file w]
    puts $handle [join $lines "\n"]
    close $handle
    puts [join $lines "\n"]
}

# ----------------------------------------------------------------------------
# Setup checks
# ----------------------------------------------------------------------------

# Scan data and enable pins stay unconnected until the chains are stitched,
# and scan outputs have no path until then, so these unconstrained endpoints
# are left out while no scan enable is connected. Any other warning of
# check_setup fails the stage.
proc check_constraints {stage} {
    global report_dir
    set report $report_dir/${stage}_check_setup.rpt
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
        -loops -generated_clocks > $report

    # Names compare without the escapes that the database keeps
    set unconnected {}
    set stitched 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL"} {
                if {[[$term getMTerm] getName] eq "SCE" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
                    set stitched 1
                }
            } elseif {[$term isInputSignal]} {
                dict set unconnected [string map {\\ ""} "[$inst getName]/[[$term getMTerm] getName]"] 1
            }
        }
    }
    if {!$stitched} {
        foreach port [get_ports -quiet scan_out*] {
            dict set unconnected [get_full_name $port] 1
        }
    }

    set faults {}
    set header ""
    set listed 0
    set handle [open $report r]
    set lines [split [read $handle] "\n"]
    close $handle
    lappend lines "Warning: end of report"
    foreach line $lines {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {[string match "Warning:*" $line]} {
            if {$header ne "" && !$listed} {
                lappend faults $header
            }
            set header $line
            set listed 0
            continue
        }
        incr listed
        if {![dict exists $unconnected [string map {\\ ""} $line]]} {
            lappend faults "$header $line"
        }
    }

    puts "check_setup at $stage: [llength $faults] faults"
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 19] {
            puts "  $fault"
        }
        error "check_setup failed at $stage, see $report"
    }
}

# ----------------------------------------------------------------------------
# Placement fixes
# ----------------------------------------------------------------------------

# Moves each port buffer onto its port's pin, where detailed placement then
# finds it a legal site
proc anchor_port_buffers {} {
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[$inst isFixed] || ![string match {input*} [$inst getName]] &&
                ![string match {output*} [$inst getName]]} {
                continue
            }
            $inst setLocation [$box xMin] [$box yMin]
        }
    }
}

# repair_timing can string long series of single-fanout rebuffer cells on a
# side path. Every series of three or more is taken out again.
proc remove_rebuffer_chains {} {
    set block [ord::get_db_block]
    set next_of [dict create]
    set has_previous [dict create]
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set output [$inst getFirstOutput]
        if {$output eq "NULL"} {
            continue
        }
        set loads {}
        foreach term [[$output getNet] getITerms] {
            if {[$term isInputSignal]} {
                lappend loads [$term getInst]
            }
        }
        if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
            dict set next_of [$inst getName] [[lindex $loads 0] getName]
            dict set has_previous [[lindex $loads 0] getName] 1
        }
    }
    set names {}
    foreach first [dict keys $next_of] {
        if {[dict exists $has_previous $first]} {
            continue
        }
        set chain [list $first]
        set name $first
        while {[dict exists $next_of $name]} {
            set name [dict get $next_of $name]
            lappend chain $name
        }
        if {[llength $chain] >= 3} {
            lappend names {*}$chain
        }
    }
    puts "rebuffer series removed: [llength $names] cells"
    # An empty list would strip every buffer
    if {[llength $names]} {
        remove_buffers {*}$names
    }
}

# ----------------------------------------------------------------------------
# Stages after the clock tree
# ----------------------------------------------------------------------------

# Timing and design repair must not clone, size or buffer the clock network.
# On the routed top, setup repair had cloned an axi_aclk tap buffer ahead of
# its delay buffers, so registers hung on the clone were clocked 1.8 ns
# early, and design repair put a small buffer on a leaf net. Every net from
# a clock port through buffers, inverters and clock gates, and every such
# cell, is marked dont_touch once the tree is built; the mark is kept in the
# database. Antenna repair takes the nets' mark off while it runs.
proc clock_network {} {
    set block [ord::get_db_block]
    set nets {}
    set insts {}
    set queue {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set net [$block findNet [get_full_name $source]]
            if {$net ne "NULL" && $net ni $queue} {
                lappend queue $net
            }
        }
    }
    if {![llength $queue]} {
        error "no clock source net found"
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net in $nets} {
            continue
        }
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv|s?lgcp)_} [[$inst getMaster] getName]]} {
                continue
            }
            if {$inst ni $insts} {
                lappend insts $inst
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [list $nets $insts]
}

# Clock gates stay free: their enable and scan-enable inputs are data nets,
# and the resizer stops (RSZ-3006) on a net whose load is marked
proc protect_clock_network {{nets_too 1}} {
    lassign [clock_network] nets insts
    foreach inst $insts {
        if {[regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
    }
    foreach net $nets {
        $net setDoNotTouch $nets_too
    }
    puts "clock network: [llength $nets] nets and [llength $insts] cells kept from repair"
}

# Port budgets then count from a register near the clock's mean arrival,
# which the constraints find once the tree is marked as built
proc load_clocked_checkpoint {odb} {
    set ::clock_tree_built 1
    read_timing_views
    read_db $odb
    read_constraints
    set_propagated_clock [all_clocks]
    set_parasitics_and_layers
}

# Setup and hold at every corner into one report, with the worst paths
proc report_stage_timing {stage title} {
    global report_dir corners
    set report $report_dir/${stage}_timing.rpt
    set lines [list $title "" [format "%-8s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]]
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach side {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        lassign $figures setup_worst setup_total hold_worst hold_total
        lappend lines [format "%-8s %10.3f %12.3f %10.3f %12.3f" $corner \
            [expr {min(0.0, $setup_worst)}] $setup_total [expr {min(0.0, $hold_worst)}] $hold_total]
        lappend lines [format "%-8s %10.3f %12s %10.3f" "  worst" $setup_worst "" $hold_worst]
    }
    set handle [open $report w]
    puts $handle [join $lines "\n"]
    puts $handle ""
    close $handle
    puts [join $lines "\n"]
    foreach corner $corners {
        foreach side {max min} {
            report_checks -path_delay $side -scenes $corner -format end -group_path_count 10 >> $report
            report_checks -path_delay $side -scenes $corner -sort_by_slack -group_path_count 10 \
                -fields {slew capacitance fanout} -digits 3 >> $report
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt
}

# Insertion delay at the flops (least, mean, most) and at each macro clock
# pin, per clock and corner, as the constraints' mean arrival counts it
proc report_insertion_delay {file} {
    set lines [list "" [format "%-8s %-8s %-44s %8s %8s %8s" clock corner sinks least mean most]]
    dict for {clock pins} [::clock_arrival::latencies] {
        set flops {}
        set macros {}
        dict for {pin times} $pins {
            set master [[[$pin instance] cell] name]
            dict for {corner time} $times {
                set time [sta::time_sta_ui $time]
                if {[string match sg13g2_* $master]} {
                    dict lappend flops $corner $time
                } else {
                    dict lappend macros $corner [list [sta::get_full_name $pin] $time]
                }
            }
        }
        dict for {corner times} $flops {
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            lappend lines [format "%-8s %-8s %-44s %8.3f %8.3f %8.3f" $clock $corner \
                "[llength $times] registers" [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
            if {[dict exists $macros $corner]} {
                foreach entry [dict get $macros $corner] {
                    lassign $entry name time
                    lappend lines [format "%-8s %-8s %-44s %8s %8.3f" $clock $corner $name "" $time]
                }
            }
        }
    }
    set handle [open $file a]
    puts $handle [join $lines "\n"]
    close $handle
    puts [join $lines "\n"]
}
