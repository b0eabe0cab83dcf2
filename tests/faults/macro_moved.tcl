# ============================================================================
# macro_moved.tcl  Deliberate test bug: one macro moved 2 um north
# ============================================================================

# The first macro by name moves 2 um north and keeps its placement status,
# a shift too small to see in a layout picture. flow/check_macros.tcl must
# fail on the result against the source database.

set source $::env(FAULT_SOURCE)
set output $::env(FAULT_OUTPUT)
read_db $source

set block  [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [$inst getName] $inst]
    }
}
if {![llength $macros]} {
    error "$source has no macro"
}
set inst  [lindex [lsort -index 0 $macros] 0 1]
set shift [expr {2 * [$block getDbUnitsPerMicron]}]

lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + $shift}]
$inst setPlacementStatus $status

write_db $output
puts "moved [$inst getName] ([[$inst getMaster] getName]) 2 um north, written to $output"
