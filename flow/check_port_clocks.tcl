# ============================================================================
# check_port_clocks.tcl  Clock arrival at the registers on port paths
# ============================================================================

set root [file normalize [file dirname [info script]]/..]
cd $root

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set level [setting LEVEL garda_part]
set mode  [setting MODE  func]
set odb   [setting ODB   build/$level/5_cts.odb]
# A final database is timed on its extraction, {corner} in the path
# becoming slow or fast. Any other is timed on estimated parasitics.
set default_spef [expr {[file tail $odb] eq "6_final.odb" ? "[file rootname $odb]_{corner}.spef" : ""}]
set spef            [setting SPEF $default_spef]
set partition_views [setting PARTITION_VIEWS build/garda_part/views]
set report_dir      [setting REPORT_DIR build/checks/port_clocks]/$level/$mode
file mkdir $report_dir

set_thread_count [setting THREADS 2]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set corners {slow fast}
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set constraints constraints/${level}_$mode.sdc

set libraries {}
foreach corner $corners {
    lappend libraries $corner $cell_dir/sg13g2_stdcell_$cell_corner($corner).lib
    foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
        lappend libraries $corner $sram_dir/${master}_$sram_corner($corner).lib
    }
    if {$level eq "garda_rfi"} {
        lappend libraries $corner $partition_views/garda_part_$corner.lib
    }
}

set missing {}
set inputs [list $odb $constraints]
foreach {corner library} $libraries {
    lappend inputs $library
}
if {$spef ne ""} {
    foreach corner $corners {
        lappend inputs [string map [list "{corner}" $corner] $spef]
    }
}
foreach file $inputs {
    if {![file readable $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    error "missing inputs:\n  [join $missing "\n  "]"
}

define_corners {*}$corners
foreach {corner library} $libraries {
    read_liberty -corner $corner $library
}
read_db $odb

if {[llength [get_cells -quiet clkbuf_*]] == 0} {
    error "$odb has no clock tree"
}

if {$spef eq ""} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
} else {
    foreach corner $corners {
        read_spef -corner $corner [string map [list "{corner}" $corner] $spef]
    }
}

set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set block_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set block_masters [[$inst getMaster] getName] 1
    }
}
set has_macros [expr {[dict size $block_masters] > 0}]

# A register may lie this far from the mean of the port registers: the larger
# of a share of the period and a fixed time
set limit_pct [setting SKEW_PCT [expr {$has_macros ? 3.0 : 2.0}]]
set limit_ns  [setting SKEW_NS  [expr {$has_macros ? 0.500 : 0.300}]]

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------

# Clock gates and other cells that pass the clock on are no sinks. Macros
# and partitions are left out too, since their own insertion delay is not
# seen at their pins.
set registers {}
foreach inst [all_registers -cells] {
    set skipped [dict exists $block_masters [get_property $inst ref_name]]
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} {
            set skipped 1
        }
    }
    if {!$skipped} {
        dict set registers [get_full_name $inst] 1
    }
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc owner {pin_name} {
    string range $pin_name 0 [expr {[string last / $pin_name] - 1}]
}

# Only timed paths count, so case analysis, false paths and bounds that
# ignore the clock latency (the reset inputs) leave their registers out
proc path_registers {args} {
    global registers
    set found {}
    foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 {*}$args] {
        if {[$end is_path_delay] || [$end is_unconstrained]} {
            continue
        }
        foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
            set inst_name [owner [get_full_name $pin]]
            if {[dict exists $registers $inst_name]} {
                dict set found $inst_name 1
            }
        }
    }
    dict keys $found
}

set port_registers {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_ports} {
        foreach inst_name [path_registers -from $port] {
            dict set port_registers $name $inst_name 1
        }
    }
}
foreach port [all_outputs] {
    foreach inst_name [path_registers -to $port] {
        dict set port_registers [get_full_name $port] $inst_name 1
    }
}
if {![dict size $port_registers]} {
    error "no port reaches a register in $mode"
}

# ----------------------------------------------------------------------------
# Clock arrival at each register
# ----------------------------------------------------------------------------

# The edge that clocks the register, from its clock-to-output arc
proc active_edge {inst} {
    foreach pin [get_pins -of_objects $inst -filter "is_register_clock == 1"] {
        set edges [[lindex [$pin vertices] 0] out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
                set arc [lindex [$edge timing_arcs] 0]
                $edges finish
                return [list $pin [$arc from_edge_name]]
            }
        }
        $edges finish
    }
    return {}
}

# {clock {corner nanoseconds}}: midway between the early and the late
# arrival, so that the derates cancel
proc arrival {pin edge} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock mark]} {
                continue
            }
            set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
            dict lappend found $clock $corner $time
        }
        $paths finish
    }
    set result {}
    dict for {clock times} $found {
        set by_corner {}
        foreach {corner time} $times {
            dict lappend by_corner $corner $time
        }
        dict for {corner values} $by_corner {
            set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
            dict set result $clock $corner [sta::time_sta_ui $middle]
        }
    }
    return $result
}

set arrivals {}
set unclocked {}
foreach inst_name [lsort -unique [concat {*}[lmap {port found} $port_registers {dict keys $found}]]] {
    set clocking [active_edge [get_cells $inst_name]]
    if {![llength $clocking]} {
        lappend unclocked $inst_name
        continue
    }
    lassign $clocking pin edge
    set times [arrival $pin $edge]
    if {![dict size $times]} {
        lappend unclocked $inst_name
        continue
    }
    dict set arrivals $inst_name $times
}
if {[llength $unclocked]} {
    error "[llength $unclocked] port registers have no propagated clock, first ones: [lrange $unclocked 0 9]"
}

# ----------------------------------------------------------------------------
# Means and offsets by clock and corner
# ----------------------------------------------------------------------------

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set samples {}
dict for {inst_name times} $arrivals {
    dict for {clock by_corner} $times {
        dict for {corner time} $by_corner {
            dict lappend samples $clock,$corner $time
        }
    }
}
set means [dict map {key values} $samples {mean $values}]

set limits {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    dict set limits $name [expr {max($limit_pct / 100.0 * $period, $limit_ns)}]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set handle [open $report_dir/ports.rpt w]
puts $handle [format "%-28s %-4s %-9s %5s  %-6s %9s %9s %9s %9s %9s" \
    port dir clock regs corner mean_ns min_ns max_ns spread_ns worst_off]
dict for {port found} $port_registers {
    set direction [get_property [get_ports $port] direction]
    set by_key {}
    foreach inst_name [dict keys $found] {
        dict for {clock by_corner} [dict get $arrivals $inst_name] {
            dict for {corner time} $by_corner {
                dict lappend by_key [list $clock $corner] $time
            }
        }
    }
    foreach key [lsort [dict keys $by_key]] {
        lassign $key clock corner
        set times [dict get $by_key $key]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set reference [dict get $means $clock,$corner]
        set off [expr {max(abs($low - $reference), abs($high - $reference))}]
        puts $handle [format "%-28s %-4s %-9s %5d  %-6s %9.3f %9.3f %9.3f %9.3f %9.3f" \
            $port [string range $direction 0 2] $clock [llength $times] $corner \
            [mean $times] $low $high [expr {$high - $low}] $off]
    }
}
close $handle

set failures {}
set worst {}
set handle [open $report_dir/registers.rpt w]
puts $handle [format "%-60s %-9s %-6s %9s %9s %9s" register clock corner arrival_ns off_ns limit_ns]
dict for {inst_name times} $arrivals {
    dict for {clock by_corner} $times {
        dict for {corner time} $by_corner {
            set off [expr {$time - [dict get $means $clock,$corner]}]
            set limit [dict get $limits $clock]
            puts $handle [format "%-60s %-9s %-6s %9.3f %9.3f %9.3f" $inst_name $clock $corner $time $off $limit]
            set key $clock,$corner
            if {![dict exists $worst $key] || abs($off) > abs([lindex [dict get $worst $key] 0])} {
                dict set worst $key [list $off $inst_name]
            }
            if {abs($off) > $limit} {
                lappend failures [list $clock $corner $inst_name $off]
            }
        }
    }
}
close $handle

set lines [list [format "%-9s %-6s %-5s %5s %9s %9s %9s %9s %9s  %s" \
    clock corner mode regs mean_ns min_ns max_ns worst_off limit_ns register]]
foreach key [lsort [dict keys $samples]] {
    lassign [split $key ,] clock corner
    set times [dict get $samples $key]
    lassign [dict get $worst $key] off inst_name
    lappend lines [format "%-9s %-6s %-5s %5d %9.3f %9.3f %9.3f %9.3f %9.3f  %s" \
        $clock $corner $mode [llength $times] [dict get $means $key] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $off [dict get $limits $clock] $inst_name]
}
set handle [open $report_dir/summary.rpt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]

if {[llength $failures]} {
    puts "FAIL port clocks $level $mode: [llength $failures] register arrivals beyond the limit, see $report_dir"
    set ranked {}
    foreach failure $failures {
        lassign $failure clock corner inst_name off
        lappend ranked [list [expr {abs($off)}] $clock $corner $inst_name $off]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 9] {
        lassign $entry size clock corner inst_name off
        puts [format "  %-9s %-6s %+.3f ns  %s" $clock $corner $off $inst_name]
    }
    exit 1
}
puts "PASS port clocks $level $mode: [dict size $port_registers] ports, [dict size $arrivals] registers"
