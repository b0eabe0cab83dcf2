# ============================================================================
# groute.tcl  Trial global route and channel congestion map
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/$level.tcl

load_checkpoint $build_dir/4_place.odb

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Congestion is allowed here so that the map and the report are written; the
# overflow count below decides the stage
set congestion_report $report_dir/4_groute_congestion.rpt
file delete -force $congestion_report
global_route -allow_congestion -congestion_iterations 50 -verbose \
    -congestion_report_file $congestion_report

estimate_parasitics -global_routing
report_worst_slack -max > $report_dir/4_groute_timing.rpt
report_tns -max >> $report_dir/4_groute_timing.rpt

# ----------------------------------------------------------------------------
# Congestion map
# ----------------------------------------------------------------------------

set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 1400.0}]
set image [file normalize $build_dir/images/4_groute_congestion.png]
file mkdir [file dirname $image]
gui::show [list apply {{image resolution} {
    gui::fit
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    save_image -resolution $resolution $image
}} $image $resolution] false

# ----------------------------------------------------------------------------
# Overflow
# ----------------------------------------------------------------------------

# Each congested global-routing cell is one marker of the report
set overflow_cells 0
set category [[ord::get_db_block] findMarkerCategory "Global route"]
if {$category ne "NULL"} {
    set overflow_cells [$category getMarkerCount]
}
set handle [open $report_dir/4_groute_overflow.rpt w]
puts $handle [format "%-34s %d" "congested global-routing cells" $overflow_cells]
close $handle
puts "congested global-routing cells: $overflow_cells"

save_checkpoint 4_groute
if {$overflow_cells} {
    error "global route left $overflow_cells congested cells, see $congestion_report"
}
