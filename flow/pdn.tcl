# ============================================================================
# pdn.tcl  Supply nets and power grid
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/$level.tcl

load_checkpoint $build_dir/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# SRAMs bring their own names, and VDDARRAY! shares the core supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

if {[info procs align_core_straps] ne ""} {
    align_core_straps
}
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
set layers_below Metal1
# Only the straps of the pin layer reach the die edge, where they are fed
foreach layer [lsort [array names core_straps]] {
    set extension [expr {$layer eq $supply_pin_layer ? "-extend_to_boundary" : "-extend_to_core_ring"}]
    set pair {}
    if {[dict exists $core_straps($layer) spacing]} {
        set pair [list -spacing [dict get $core_straps($layer) spacing]]
    }
    dict with core_straps($layer) {
        add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset $extension {*}$pair
    }
    add_pdn_connect -grid core -layers [list [lindex $layers_below end] $layer]
    lappend layers_below $layer
}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins stand upright on Metal4. Metal5 straps cross them and
# reach the TopMetal1 straps of the core grid above.
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary
dict with sram_straps(Metal5) {
    add_pdn_stripe -grid sram -layer Metal5 -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------

# A hardened partition brings its own grid with TopMetal1 pins, which the
# top's TopMetal2 straps join from above
if {[llength [instances_of garda_part]]} {
    define_pdn_grid -name partition -macro -cells garda_part -grid_over_boundary
    add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
}

pdngen

# ----------------------------------------------------------------------------
# Supply checks
# ----------------------------------------------------------------------------

global_connect
set faults {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$term getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend faults "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
if {[llength $faults]} {
    error "[llength $faults] supply pins not on VDD or VSS, first ones:\n  [join [lrange $faults 0 19] "\n  "]"
}

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/3_pdn_$net.rpt
}

save_checkpoint 3_pdn
