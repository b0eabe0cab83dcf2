# ============================================================================
# utilization_extra_macro.tcl  Deliberate test bug: one weight store too many
# ============================================================================

# A fifth two-port SRAM is placed at the core's centre, which raises a
# partition's utilization by about six points. flow/check_utilization.tcl
# must fail on the result.

set source $::env(FAULT_SOURCE)
set output $source
if {[info exists ::env(FAULT_OUTPUT)]} {
    set output $::env(FAULT_OUTPUT)
}
read_db $source

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set core   [$block getCoreArea]

set inst [odb::dbInst_create $block $master fault_extra_sram]
$inst setLocation [expr {([$core xMin] + [$core xMax] - [$master getWidth]) / 2}] \
    [expr {([$core yMin] + [$core yMax] - [$master getHeight]) / 2}]
$inst setPlacementStatus PLACED

write_db $output
puts "placed [$inst getName] ([$master getName]) in [$block getName], written to $output"
