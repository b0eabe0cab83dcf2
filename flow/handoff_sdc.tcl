# ============================================================================
# handoff_sdc.tcl  One mode's constraints as sign-off reads them
# ============================================================================

source [file dirname [info script]]/common.tcl

set corner  [lindex $corners 0]
set source  $::env(HANDOFF_SOURCE)
set mode    $::env(MODE)
set sdc     $::env(SDC_FILE)
set written $sdc.written

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

read_timing_views
read_db $source

# The port budgets count from a register near the clock's mean arrival, which
# is found while the constraints are read, so the parasitics come first
set spef [file rootname $source]_$corner.spef
if {![file exists $spef]} {
    error "no parasitics for the $corner corner: $spef"
}
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints as at sign-off
# ----------------------------------------------------------------------------

set SIGNOFF_MODE     $mode
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 6 $written

# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------

set handle [open $written r]
set body [read $handle]
close $handle
file delete $written

set header [list \
    "# [file tail $sdc]  $level, $mode mode, as signed off" \
    "#" \
    "# Written by flow/handoff_sdc.tcl from $::env(FLOW_SDC)" \
    "# on [file tail $source], with clocks propagated. Every port budget" \
    "# counts from the clock pin of one register near its clock's mean" \
    "# arrival (-reference_pin), which this layout alone defines."]
set handle [open $sdc w]
puts $handle [join $header "\n"]
puts -nonewline $handle $body
close $handle
