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
