# ============================================================================
# place.tcl  Global placement, repair, detailed placement, reports
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/$level.tcl

set step $::env(PLACE_STEP)

# ----------------------------------------------------------------------------
# Picture of the placed design
# ----------------------------------------------------------------------------

# Drawn by the GUI on Qt's offscreen platform, without a display
if {$step eq "image"} {
    read_db $build_dir/4_place.odb
    set die [[ord::get_db_block] getDieArea]
    set resolution [expr {[ord::dbu_to_microns [$die dx]] / 1400.0}]
    gui::show [list apply {{image resolution} {
        gui::fit
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
        save_image -resolution $resolution $image
    }} [file normalize $::env(IMAGE)] $resolution] false
    exit
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

if {$step eq "global"} {
    load_checkpoint $build_dir/3_pdn.odb
    set_dont_use $dont_use_cells

    # Synthesis leaves one tie cell of each kind
    foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
        repair_tie_fanout -separation 0 [lindex [get_lib_pins */$tie] 0]
    }

    buffer_ports -inputs -outputs

    set placement_options [list -density $place_density -routability_driven]
    if {$timing_driven_placement} {
        lappend placement_options -timing_driven
    }
    global_placement {*}$placement_options

    # Port buffers that the placer drew toward their loads leave the port to
    # drive the whole wire. Where the level asks for it, each goes back to its
    # pin, and repair then buffers the wire from there.
    if {$anchor_port_buffers} {
        anchor_port_buffers
    }

    estimate_parasitics -placement
    check_constraints 4_1_global_place
    report_utilization $report_dir/4_1_global_place_utilization.rpt
    save_checkpoint 4_1_global_place
    exit
}

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------

load_checkpoint $build_dir/4_1_global_place.odb
set_dont_use $dont_use_cells

# Global placement does not keep cells out of soft blockages, so a level can
# name cells that belong west of its partition array. Those found east of
# the array's west edge go back to it, and legalization spreads them.
if {[info exists west_of_array_cells]} {
    set edge [tcl::mathfunc::min {*}[lmap inst [instances_of $partition_master] {lindex [$inst getLocation] 0}]]
    set gap [ord::microns_to_dbu $keepout_other]
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $west_of_array_cells [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        if {$x + $width + $gap <= $edge} continue
        $inst setLocation [expr {$edge - $width - $gap}] $y
        incr moved
    }
    puts "cells moved west of the array: $moved"
}

estimate_parasitics -placement

set repair_options {}
if {$max_wire_length > 0} {
    lappend repair_options -max_wire_length $max_wire_length
}
repair_design {*}$repair_options
detailed_placement

# Setup repair with both corners loaded, so each move is judged against hold
# at the fast corner as well. Hold itself is repaired after the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
if {$remove_rebuffer_chains} {
    remove_rebuffer_chains
    estimate_parasitics -placement
    repair_design {*}$repair_options
}
detailed_placement
optimize_mirroring

check_placement -verbose -report_file_name $report_dir/4_place_check_placement.rpt
estimate_parasitics -placement
check_constraints 4_place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set timing_report $report_dir/4_place_timing.rpt
set handle [open $timing_report w]
puts $handle "Placement timing, estimated parasitics, ideal clocks\n"
close $handle
report_wns -max >> $timing_report
report_tns -max >> $timing_report
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report
report_checks -path_delay max -scenes slow -format end -group_path_count 10 >> $timing_report
report_checks -path_delay max -scenes slow -format full_clock_expanded -sort_by_slack \
    -group_path_count 10 -fields {slew capacitance fanout} -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/4_place_electrical.rpt

report_design_area
report_utilization $report_dir/4_place_utilization.rpt
save_checkpoint 4_place
