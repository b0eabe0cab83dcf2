# ============================================================================
# power_breakdown.tcl  Top-level workload power by group
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {BUILD_DIR PARTITION_VIEWS ACTIVITY PARTITION_POWER WORK_DIR PDK_ROOT FLOW_HOME} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}

set build_dir $::env(BUILD_DIR)
set odb_file  $build_dir/6_final.odb
set spef_file $build_dir/6_final_typ.spef
set sdc_file  $build_dir/6_final.sdc

set cell_liberty  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macro_liberty [list \
    $sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
    $sram_dir/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib \
    $::env(PARTITION_VIEWS)/garda_part_typ.lib]

foreach file [list $odb_file $spef_file $sdc_file $::env(ACTIVITY) $::env(PARTITION_POWER) \
                  $cell_liberty {*}$macro_liberty] {
    if {![file readable $file]} {
        error "missing input $file"
    }
}

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------

# OpenSTA propagates activity only through combinational arcs and its own
# registers, so every pin behind a macro's clock-to-output arc would lose its
# annotated activity. The macros are read from copies with those arcs made
# combinational, which changes power only.
file mkdir $::env(WORK_DIR)
read_liberty $cell_liberty
foreach file $macro_liberty {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set copy $::env(WORK_DIR)/[file tail $file]
    set channel [open $copy w]
    puts -nonewline $channel [regsub -all {timing_type\s*:\s*rising_edge} $text {timing_type : combinational}]
    close $channel
    read_liberty $copy
}

read_db $odb_file
read_spef $spef_file

# Port loads and drivers from the SDC, and its clocks only to find the clock
# network. Its delays stay out, because they name the clocks deleted below.
set channel [open $sdc_file]
foreach line [split [read $channel] \n] {
    if {[regexp {^(create_clock|set_load|set_driving_cell|set_input_transition) } $line]} {
        eval $line
    }
}
close $channel

# ----------------------------------------------------------------------------
# Partition figure
# ----------------------------------------------------------------------------

# The partition's Liberty view carries no power, so each copy counts with the
# power_mw of the partition's own sign-off run
set channel [open $::env(PARTITION_POWER)]
set report_text [read $channel]
close $channel
if {![regexp {"power_mw":\s*([-0-9.eE+]+)} $report_text -> partition_mw]} {
    error "no power_mw in $::env(PARTITION_POWER)"
}

# ----------------------------------------------------------------------------
# Instance groups
# ----------------------------------------------------------------------------

set registers [dict create]
foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 1
}

# Resizer prefixes for buffers that the flow adds after synthesis
set flow_buffer_pattern {^(place|wire|fanout|rebuffer|split|hold|input|output|max_cap|max_length|load_slew)[0-9]+$}

proc clock_kind {inst name} {
    if {[get_property $inst is_clock_gate]} {
        return "clock gates"
    }
    switch -regexp -- $name {
        {^clktrunk_}  { return "trunks and taps" }
        {^clkbuf_}    { return "tree buffers" }
        {^clkload}    { return "tree dummy loads" }
        default       { return "other cells on clock nets" }
    }
}

set group_of [dict create]
set register_clock_pins [dict create]
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {[regexp {^sg13g2_(fill|decap|antenna)} $cell]} {
        continue
    }
    if {$cell eq "garda_part"} {
        dict set group_of $name partitions
        continue
    }
    if {[get_property $inst is_memory]} {
        dict set group_of $name sram
        continue
    }
    set output_clock 0
    set input_clock 0
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || ![sta::is_clock $pin]} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            set output_clock 1
        } else {
            set input_clock 1
            dict set register_clock_pins [get_full_name $pin] 1
        }
    }
    if {$output_clock || ($input_clock && ![dict exists $registers $name])} {
        dict set group_of $name [list clock [clock_kind $inst $name]]
    } elseif {[dict exists $registers $name]} {
        dict set group_of $name register
    } elseif {[regexp $flow_buffer_pattern $name]} {
        dict set group_of $name repair
    } else {
        dict set group_of $name logic
    }
}

# The clocks served only to find the clock network. Left defined, they would
# replace the workload's activity on it, gated branches included.
delete_clock -all

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------

# The file sets a density and duty on every pin that the gate-level workload
# run saw, over the window of sustained traffic. It keeps its table in ::so.
namespace eval ::so {}
source $::env(ACTIVITY)

set signal_pins 0
set annotated_pins 0
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} {
        continue
    }
    incr signal_pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
        incr annotated_pins
    }
}
set annotated_pct [expr {$signal_pins ? 100.0 * $annotated_pins / $signal_pins : 0.0}]
puts [format "Activity: %d of %d signal pins annotated (%.2f%%)" $annotated_pins $signal_pins $annotated_pct]
if {$annotated_pct < 95.0} {
    error "activity covers only [format %.2f $annotated_pct]% of the signal pins"
}

# ----------------------------------------------------------------------------
# Power of every leaf instance
# ----------------------------------------------------------------------------

proc add_power {table_name key values} {
    upvar $table_name table
    if {![dict exists $table $key]} {
        dict set table $key {0 0.0 0.0 0.0 0.0}
    }
    lassign [dict get $table $key] count internal switching leakage total
    lassign $values add_internal add_switching add_leakage add_total
    dict set table $key [list [incr count] [expr {$internal + $add_internal}] \
        [expr {$switching + $add_switching}] [expr {$leakage + $add_leakage}] \
        [expr {$total + $add_total}]]
}

set scene [sta::cmd_scene]
set groups {partitions sram clock register repair logic}
set power [dict create]
set clock_kinds [dict create]
set ranked {}

foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set group logic
    if {[dict exists $group_of $name]} {
        lassign [dict get $group_of $name] group kind
    }
    if {$group eq "partitions"} {
        set values [list 0.0 0.0 0.0 [expr {$partition_mw * 1e-3}]]
    } else {
        set values [sta::instance_power $inst $scene]
    }
    add_power power $group $values
    if {$group eq "clock"} {
        add_power clock_kinds $kind $values
    }
    if {[lindex $values 3] > 0.0} {
        lappend ranked [list [lindex $values 3] [string map {\\ {}} $name] \
                            [get_property $inst ref_name] $group]
    }
}

# ----------------------------------------------------------------------------
# Clock pins of the registers
# ----------------------------------------------------------------------------

# With every other pin of a register held still, its internal power is that of
# its clock pin. Duty stays, since the tables depend on the pin states.
set register_insts [all_registers -cells]
foreach inst $register_insts {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" ||
            [dict exists $register_clock_pins [get_full_name $pin]]} {
            continue
        }
        sta::set_power_pin_activity $pin 0.0 [lindex [get_property $pin activity] 1]
    }
}
set clock_pin_watts 0.0
foreach inst $register_insts {
    set clock_pin_watts [expr {$clock_pin_watts + [lindex [sta::instance_power $inst $scene] 0]}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set labels {
    partitions "Partitions (own sign-off run)"
    sram       "Correction SRAM"
    clock      "Clock network"
    register   "Registers"
    repair     "Flow buffers (repair, hold, ports)"
    logic      "Other logic"
}

set grand_total 0.0
foreach group $groups {
    if {![dict exists $power $group]} {
        error "no instance in group $group"
    }
    set grand_total [expr {$grand_total + [lindex [dict get $power $group] 4]}]
}

proc row {label count internal switching leakage total grand_total} {
    puts [format "%-36s %7s %10.3f %10.3f %10.4f %10.3f %7.1f" $label $count \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
        [expr {$total * 1e3}] [expr {100.0 * $total / $grand_total}]]
}

puts ""
puts [format "%-36s %7s %10s %10s %10s %10s %7s" Group Cells "Int mW" "Switch mW" "Leak mW" "Total mW" "Share %"]
puts [string repeat - 96]
foreach group $groups {
    row [dict get $labels $group] {*}[dict get $power $group] $grand_total
    if {$group eq "clock"} {
        dict for {kind values} $clock_kinds {
            row "  $kind" {*}$values $grand_total
        }
    }
}
puts [string repeat - 96]
puts [format "%-36s %7s %10s %10s %10s %10.3f" Total "" "" "" "" [expr {$grand_total * 1e3}]]

set clock_total [lindex [dict get $power clock] 4]
puts ""
puts [format "Partition figure       %8.3f mW each (%s)" $partition_mw $::env(PARTITION_POWER)]
puts [format "Register clock pins    %8.3f mW of the registers' internal power" [expr {$clock_pin_watts * 1e3}]]
puts [format "Clock network and pins %8.3f mW (%.1f%%)" [expr {($clock_total + $clock_pin_watts) * 1e3}] \
    [expr {100.0 * ($clock_total + $clock_pin_watts) / $grand_total}]]

puts ""
puts [format "%-64s %-22s %-10s %9s" "Highest instances" Cell Group "Total mW"]
foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 9] {
    lassign $entry watts name cell group
    puts [format "%-64s %-22s %-10s %9.3f" $name $cell $group [expr {$watts * 1e3}]]
}
