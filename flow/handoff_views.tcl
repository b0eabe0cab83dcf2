# ============================================================================
# handoff_views.tcl  Routed level's LEF and Liberty for one corner
# ============================================================================

source [file dirname [info script]]/common.tcl

set corner   [lindex $corners 0]
set source   $::env(HANDOFF_SOURCE)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

if {[llength $corners] != 1} {
    error "views are written one corner per session, got: $corners"
}

# Left out for the same reason as in the partition's views: write_timing_model
# would count each input's driving cell into its arcs, and the chip's own
# drivers count it again.
rename ::set_driving_cell ::set_driving_cell_of_constraints
proc ::set_driving_cell {args} {}

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------

read_timing_views
read_db $source

set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Only extracted parasitics will do for a view
set spef [file rootname $source]_$corner.spef
if {![file exists $spef]} {
    error "no parasitics for the $corner corner: $spef"
}
read_spef $spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ${level}_$corner -cell_name $level \
    $view_dir/${level}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
