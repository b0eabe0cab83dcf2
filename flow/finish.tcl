# ============================================================================
# finish.tcl  Fill, extraction, final timing, netlists and GDS
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/$level.tcl
source [file dirname [info script]]/extract.tcl

load_clocked_checkpoint $build_dir/5_3_repair.odb

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

# global_connect skips cells marked dont_touch, the clock network's among them
foreach inst [[ord::get_db_block] getInsts] {
    $inst setDoNotTouch 0
}
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $report_dir/6_final_check_placement.rpt
report_utilization $report_dir/6_final_utilization.rpt

# ----------------------------------------------------------------------------
# Database, DEF and netlists
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
save_checkpoint 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells $filler_cells $build_dir/6_final.v
write_verilog -remove_cells $filler_cells -include_pwr_gnd $build_dir/6_final_pg.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

extract_corners 6_final

# ----------------------------------------------------------------------------
# Final timing
# ----------------------------------------------------------------------------

report_stage_timing 6_final "Final timing, extracted parasitics, propagated clocks"

set clock_report $report_dir/6_final_clock.rpt
set handle [open $clock_report w]
puts $handle "Clock skew and insertion delay, extracted parasitics\n"
close $handle
foreach corner $corners {
    report_clock_skew -setup -scenes $corner -digits 3 >> $clock_report
    report_clock_skew -hold -scenes $corner -digits 3 >> $clock_report
}
report_insertion_delay $clock_report

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# A run-time copy of the platform's layer technology names every LEF by its
# absolute path, since KLayout would count relative ones from the DEF's folder
set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
    lappend lef_files $sram_dir/lef/$master.lef
    lappend gds_files $sram_dir/gds/$master.gds
}
if {$level eq "garda_rfi"} {
    lappend lef_files [file normalize $::env(PARTITION_VIEWS)/garda_part.lef]
    lappend gds_files [file normalize $build_dir/../garda_part/6_final.gds]
}

set handle [open $platform_dir/sg13g2.lyt r]
set technology [read $handle]
close $handle
set lef_entries ""
foreach lef $lef_files {
    append lef_entries "<lef-files>$lef</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology
regsub {<map-file>[^<]*</map-file>} $technology "<map-file>$platform_dir/sg13g2.map</map-file>" technology
set layer_technology [file normalize $build_dir/6_final.lyt]
set handle [open $layer_technology w]
puts -nonewline $handle $technology
close $handle

# The SRAMs' bit-cell kit leaves some cells empty in their GDS
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
set gds $build_dir/6_final.gds
set partial_gds $build_dir/6_final.partial.gds
exec $::env(KLAYOUT) -zz -rd design_name=$level \
    -rd in_def=[file normalize $build_dir/6_final.def] \
    -rd in_files=[join $gds_files " "] \
    -rd seal_file= \
    -rd out_file=[file normalize $partial_gds] \
    -rd tech_file=$layer_technology \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >& $build_dir/logs/6_final_gds.log
file rename -force $partial_gds $gds

# ----------------------------------------------------------------------------
# Picture of the routed design
# ----------------------------------------------------------------------------

set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 1400.0}]
set image [file normalize $build_dir/images/6_final.png]
file mkdir [file dirname $image]
gui::show [list apply {{image resolution} {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -resolution $resolution $image
}} $image $resolution] false
