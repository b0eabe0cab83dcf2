# ============================================================================
# cts.tcl  Clock tree, timing repair after the tree, reports
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/$level.tcl

load_checkpoint $build_dir/4_2_scan.odb
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# A level that names its clock trunks builds them first, and the tree
# builder then builds only the taps' subtrees (flow/clock_trunk.tcl)
if {[info exists clock_trunks]} {
    source [file dirname [info script]]/clock_trunk.tcl
    clock_trunk::run $clock_trunks $report_dir/5_cts_trunk.rpt
} else {
    clock_tree_synthesis \
        -sink_clustering_enable \
        -sink_clustering_size $cts_cluster_size \
        -sink_clustering_max_diameter $cts_cluster_diameter \
        -distance_between_buffers $cts_buffer_distance \
        -buf_list $cts_buffers \
        -root_buf $cts_root_buffer \
        -repair_clock_nets
    set_propagated_clock [all_clocks]
    detailed_placement
}

# The builder hangs a few registers far from the rest (port registers at the
# partition's east edge) straight on an upper net, 600 um from its buffer,
# where their clock slew passed 150 ps at the typical corner. Each register
# more than 250 um from its clock driver gets a buffer beside it.
proc buffer_far_clock_sinks {distance master} {
    lassign [clock_network] nets insts
    set limit [ord::microns_to_dbu $distance]
    set count 0
    foreach net $nets {
        set driver NULL
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_} [set master_name [[[$iterm getInst] getMaster] getName]]]
                      && ![regexp {^sg13g2_(buf|inv|s?lgcp)_} $master_name]} {
                lappend sinks $iterm
            }
        }
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set far {}
        set sum_x 0
        set sum_y 0
        foreach sink $sinks {
            lassign [$sink getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
                lappend far [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
                incr sum_x $x
                incr sum_y $y
            }
        }
        if {![llength $far]} continue
        set x [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]]
        set y [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]
        puts "far clock sinks: [llength $far] of [llength $sinks] on [$net getName]"
        insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $far \
            -location [list $x $y] -buffer_name clkbuf_far_$count -net_name clknet_far_$count
        incr count
    }
    puts "far clock sinks: $count buffers"
    return $count
}

buffer_far_clock_sinks 250 [lindex $cts_buffers 0]
detailed_placement

estimate_parasitics -placement
report_cts -out_file $report_dir/5_cts_tree.rpt
report_stage_timing 5_cts_tree "Clock tree before repair, estimated parasitics, propagated clocks"

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets now count from a register near the mean clock arrival, which
# the constraints pick once the tree is marked as built
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

protect_clock_network
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# Series of rebuffers that setup repair strings on a path cost more than
# they gain; they go, and the design rules are repaired again
if {$remove_rebuffer_chains} {
    remove_rebuffer_chains
    estimate_parasitics -placement
    repair_design
}
if {$repair_hold} {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/5_cts_check_placement.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
check_constraints 5_cts
report_stage_timing 5_cts "Clock tree and repair, estimated parasitics, propagated clocks"

set clock_report $report_dir/5_cts_clock.rpt
set handle [open $clock_report w]
puts $handle "Clock skew and insertion delay, estimated parasitics\n"
close $handle
foreach corner $corners {
    report_clock_skew -setup -scenes $corner -digits 3 >> $clock_report
    report_clock_skew -hold -scenes $corner -digits 3 >> $clock_report
    report_clock_latency -scenes $corner -digits 3 >> $clock_report
}
report_insertion_delay $clock_report

report_utilization $report_dir/5_cts_utilization.rpt
save_checkpoint 5_cts
