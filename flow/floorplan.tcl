# ============================================================================
# floorplan.tcl  Outline, macros, keep-outs, pins and scan flops
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/$level.tcl

load_netlist $::env(NETLIST)
check_constraints 2_floorplan

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# On this kit scan_replace crashes once the grid exists, so every flop takes
# its scan twin here, before the outline is sized from the cell area. The
# enables and chains are connected after placement. A level may keep some
# flops out of the chains (scan_excluded_flops in its settings).
set excluded_flops {}
if {[info exists scan_excluded_flops]} {
    set excluded_flops [get_cells $scan_excluded_flops]
    set_dont_touch $excluded_flops
}
scan_replace
if {[llength $excluded_flops]} {
    unset_dont_touch $excluded_flops
}

# ----------------------------------------------------------------------------
# Outline and tracks
# ----------------------------------------------------------------------------

floorplan_outline

# The platform's tracks miss the cell pins. These follow the 0.48 um site in x
# and a ninth of the 3.78 um row in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00
set_parasitics_and_layers

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

floorplan_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Legality: placed and fixed, inside the core, on the manufacturing grid and
# clear of every other macro
set faults {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "$name at ($x, $y) is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] < 0} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}
if {[llength $faults]} {
    error "illegal macro placement:\n  [join $faults "\n  "]"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows are cut around every macro, and a hard blockage covers the wider band
# along each SRAM pin edge. The edge that the LEF puts at the bottom faces
# the side below after each orientation.
cut_rows -halo_width_x $keepout_other -halo_width_y $keepout_other

array set pin_side {
    R0 south  MY south  MX north  R180 north
    R90 east  MYR90 east  R270 west  MXR90 west
}
set margin [expr {round($keepout_other * $dbu)}]
foreach inst $macros {
    set master_name [[$inst getMaster] getName]
    if {![info exists keepout_pin_edge($master_name)]} {
        continue
    }
    set band [expr {round($keepout_pin_edge($master_name) * $dbu)}]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    switch $pin_side([$inst getOrient]) {
        south { set area [list $x0 [expr {[$box yMin] - $band}] $x1 [$box yMin]] }
        north { set area [list $x0 [$box yMax] $x1 [expr {[$box yMax] + $band}]] }
        east  { set area [list [$box xMax] $y0 [expr {[$box xMax] + $band}] $y1] }
        west  { set area [list [expr {[$box xMin] - $band}] $y0 [$box xMin] $y1] }
    }
    odb::dbBlockage_create $block {*}$area
}

# Rows that a hard blockage covers over their full height are cut as well, so
# that blocked areas carry no rails and leave their tracks to the wires. Rows
# under a soft blockage stay for the repeaters and clock buffers.
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
    set box [$row getBBox]
    set segments [list [list [$box xMin] [$box xMax]]]
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set area [$blockage getBBox]
        if {[$area yMin] > [$box yMin] || [$area yMax] < [$box yMax]} {
            continue
        }
        set kept {}
        foreach segment $segments {
            lassign $segment x0 x1
            if {[$area xMax] <= $x0 || [$area xMin] >= $x1} {
                lappend kept $segment
                continue
            }
            if {[$area xMin] > $x0} {
                lappend kept [list $x0 [$area xMin]]
            }
            if {[$area xMax] < $x1} {
                lappend kept [list [$area xMax] $x1]
            }
        }
        set segments $kept
    }
    if {[llength $segments] == 1 && $segments eq [list [list [$box xMin] [$box xMax]]]} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set part 0
    foreach segment $segments {
        lassign $segment x0 x1
        set first [expr {int(ceil(double($x0 - [$core xMin]) / $site_dbu)) * $site_dbu + [$core xMin]}]
        set sites [expr {($x1 - $first) / $site_dbu}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_[incr part] $site $first $y $orient HORIZONTAL $sites $site_dbu
        }
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

floorplan_pins

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------

report_design_area
save_checkpoint 2_floorplan
