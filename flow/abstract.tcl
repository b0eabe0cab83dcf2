# ============================================================================
# abstract.tcl  Partition LEF and Liberty view for one corner
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/$level.tcl

set corner   [lindex $corners 0]
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

if {[llength $corners] != 1} {
    error "views are written one corner per session, got: $corners"
}

# write_timing_model counts an input's driving cell into every arc from that
# input, which the top's own drivers then count again. The views are
# therefore written with the constraints' driving cells left out.
rename ::set_driving_cell ::set_driving_cell_of_constraints
proc ::set_driving_cell {args} {}

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------

read_timing_views
read_db $::env(ABSTRACT_SOURCE)

# A database from after the tree keeps its insertion delay in the model
set clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_constraints
set_parasitics_and_layers
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# A routed database comes with one SPEF for each corner
set spef [file rootname $::env(ABSTRACT_SOURCE)]_$corner.spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name garda_part_$corner -cell_name garda_part \
    $view_dir/garda_part_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/garda_part.lef
}
