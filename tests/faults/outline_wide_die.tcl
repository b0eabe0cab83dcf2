# ============================================================================
# outline_wide_die.tcl  Deliberate test bug: die one tenth too wide
# ============================================================================

# The die is widened by 10% to the east, past the partition's area goal.
# flow/check_floorplan.tcl must fail its die_area line on the result.

set source $::env(FAULT_SOURCE)
set output $::env(FAULT_OUTPUT)
read_db $source

set block [ord::get_db_block]
set die   [$block getDieArea]
set wider [expr {[$die xMax] + [$die dx] / 10}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {int($wider)}] [$die yMax]]

write_db $output
puts "die of [$block getName] widened to [expr {double($wider - [$die xMin]) / [$block getDbUnitsPerMicron]}] um, written to $output"
