# ============================================================================
# flat_timing.tcl  Flat timing of the top with its partitions
# ============================================================================

set root [file normalize [file dirname [info script]]/..]
cd $root

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set mode       [setting MODE   func]
set corner     [setting CORNER slow]
set partitions {u_part0 u_part1 u_part2 u_part3}

# Paths may hold {corner}, which becomes slow or fast
set top_netlist  [setting TOP_NETLIST  build/garda_rfi/6_final.v]
set top_spef     [setting TOP_SPEF     build/garda_rfi/6_final_{corner}.spef]
set part_netlist [setting PART_NETLIST build/garda_part/6_final.v]
set part_spef    [setting PART_SPEF    build/garda_part/6_final_{corner}.spef]
foreach name {top_netlist top_spef part_netlist part_spef} {
    set $name [string map [list "{corner}" $corner] [set $name]]
}
set report_dir   [setting REPORT_DIR   build/checks/flat_timing]/$mode/$corner
set path_count   [setting PATH_COUNT   20]
# Further constraints, read after the mode's own, for tests of this check
set extra_sdc    [setting EXTRA_SDC    ""]
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Kit views of the corner
# ----------------------------------------------------------------------------

array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![info exists cell_corner($corner)]} {
    error "CORNER must be slow or fast, not '$corner'"
}
if {$mode ni {func shift}} {
    error "MODE must be func or shift, not '$mode'"
}

set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $cell_dir/sg13g2_stdcell_$cell_corner($corner).lib]
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    lappend libraries $sram_dir/${master}_$sram_corner($corner).lib
}
set constraints constraints/garda_rfi_$mode.sdc

set missing {}
foreach file [concat $libraries [list $top_netlist $top_spef $part_netlist $part_spef $constraints] $extra_sdc] {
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

# ----------------------------------------------------------------------------
# Both levels, linked as one hierarchy
# ----------------------------------------------------------------------------

read_verilog $part_netlist
read_verilog $top_netlist
link_design -no_black_boxes garda_rfi

foreach partition $partitions {
    set instance [get_cells -quiet $partition]
    if {![llength $instance]} {
        error "the top has no instance $partition"
    }
    if {[get_property $instance ref_name] ne "garda_part" || [get_property $instance is_hierarchical] != 1} {
        error "$partition is not linked to the garda_part netlist"
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The partition's extraction is read once for every instance
read_spef $top_spef
foreach partition $partitions {
    read_spef -path $partition $part_spef
}

sta::redirect_file_begin $report_dir/parasitics.rpt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end

# Drivers of unloaded nets (spare outputs, clock tree load cells, unused
# inputs) carry no parasitics and are left out
proc is_loaded {pin} {
    set net [$pin net]
    if {$net eq "NULL" && [$pin term] ne "NULL"} {
        set net [[$pin term] net]
    }
    if {$net eq "NULL"} {
        return 0
    }
    set pins [$net connected_pin_iterator]
    set loaded 0
    while {[$pins has_next]} {
        if {[[$pins next] is_load]} {
            set loaded 1
            break
        }
    }
    $pins finish
    return $loaded
}

set handle [open $report_dir/parasitics.rpt r]
set lines [split [read $handle] "\n"]
close $handle
set unannotated {}
set partial 0
foreach line $lines {
    set name [string trim $line]
    if {[regexp {Found (\d+) partially unannotated} $name -> partial] || $name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [is_loaded $pin]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated] || $partial > 0} {
    error "[llength $unannotated] loaded nets without parasitics and $partial partly annotated,\
           first ones: [lrange $unannotated 0 9], see $report_dir/parasitics.rpt"
}

# ----------------------------------------------------------------------------
# Constraints of the mode, as sign-off reads them
# ----------------------------------------------------------------------------

set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
read_sdc $constraints
foreach sdc $extra_sdc {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

foreach {check side} {setup max hold min} {
    report_checks -path_delay $side -group_path_count $path_count -sort_by_slack \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $report_dir/$check.rpt
}

# Paths that cross a partition edge in either direction, through every
# partition pin but the clock
set boundary {}
foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend boundary $pin
        }
    }
}
foreach {check side} {setup max hold min} {
    report_checks -path_delay $side -through $boundary -group_path_count $path_count -sort_by_slack \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $report_dir/boundary_$check.rpt
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

proc worst_path {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} {
        return [list none none]
    }
    set end [lindex $ends 0]
    list [format %.3f [get_property $end slack]] [get_full_name [get_property $end endpoint]]
}

set lines [list [format "%-6s %-5s %-6s %-9s %9s %11s  %s" mode corner check paths wns_ns tns_ns endpoint]]
set failed {}
foreach {check side} {setup max hold min} {
    lassign [worst_path $side] worst endpoint
    set total [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
    lappend lines [format "%-6s %-5s %-6s %-9s %9s %11s  %s" $mode $corner $check all $worst $total $endpoint]
    lassign [worst_path $side -through $boundary] crossing endpoint
    lappend lines [format "%-6s %-5s %-6s %-9s %9s %11s  %s" $mode $corner $check boundary $crossing - $endpoint]
    if {$worst ne "none" && $worst < 0} {
        lappend failed $check
    }
}

set summary [open $report_dir/summary.rpt w]
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]

if {[llength $failed]} {
    puts "FAIL flat timing $mode $corner: negative [join $failed { and }] slack, see $report_dir"
    exit 1
}
puts "PASS flat timing $mode $corner"
