# ============================================================================
# channel_wide.tcl  Deliberate test bug: east partitions moved 12 um east
# ============================================================================

# The partitions east of the die's centre move 12 um further east, which
# widens the vertical channel to about 52 um. flow/check_channels.tcl must
# fail on the result.

set source $::env(FAULT_SOURCE)
set output $source
if {[info exists ::env(FAULT_OUTPUT)]} {
    set output $::env(FAULT_OUTPUT)
}
read_db $source

set block  [ord::get_db_block]
set die    [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set shift  [expr {12 * [$block getDbUnitsPerMicron]}]

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {([$box xMin] + [$box xMax]) / 2 > $middle} {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $shift}] $y
        $inst setPlacementStatus $status
        puts "moved [$inst getName] 12 um east"
    }
}

write_db $output
puts "written to $output"
