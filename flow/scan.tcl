# ============================================================================
# scan.tcl  Scan chain stitching by location and chain check
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/$level.tcl

set step [expr {[info exists ::env(SCAN_STEP)] ? $::env(SCAN_STEP) : "stitch"}]

# A limit given on make's command line overrides the level's, so that the
# check can be seen to fail on the stitched database
if {[info exists ::env(SCAN_CHAIN_LIMIT)] && $::env(SCAN_CHAIN_LIMIT) ne ""} {
    set scan_chain_limit $::env(SCAN_CHAIN_LIMIT)
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc plain_name {name} {
    string map {\\ ""} $name
}

proc is_scan_flop {inst} {
    string match sg13g2_sdf* [[$inst getMaster] getName]
}

proc is_buffer_master {master} {
    global buffer_masters
    set name [$master getName]
    if {![info exists buffer_masters($name)]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        set buffer_masters($name) [expr {$cell ne "" && [$cell is_buffer]}]
    }
    return $buffer_masters($name)
}

# Driver of a net as a pair: {pin ITERM}, {port BTERM} or {none NULL}
proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [list pin $term]
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            return [list port $port]
        }
    }
    return {none NULL}
}

# Walks back from a net through buffers to the first driver that is no buffer
proc source_through_buffers {net} {
    while {$net ne "NULL"} {
        lassign [net_driver $net] kind term
        if {$kind ne "pin" || ![is_buffer_master [[$term getInst] getMaster]]} {
            return [list $kind $term]
        }
        set net NULL
        foreach input [[$term getInst] getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
    return {none NULL}
}

proc driver_name {driver} {
    lassign $driver kind term
    switch $kind {
        port    { return "port [plain_name [$term getName]]" }
        pin     { return "[plain_name [[$term getInst] getName]]/[[$term getMTerm] getName]" }
        default { return "nothing" }
    }
}

# Net that the scan_en port reaches through its input buffer
proc scan_enable_net {} {
    set port [[ord::get_db_block] findBTerm scan_en]
    set net [$port getNet]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [is_buffer_master [$inst getMaster]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

proc bit_of {name} {
    if {![regexp {\[(\d+)\]$} [plain_name $name] -> bit]} {
        error "no bit index in $name"
    }
    return $bit
}

# ----------------------------------------------------------------------------
# Chain check
# ----------------------------------------------------------------------------

# Each chain is traced back from its scan_out port through the netlist, so
# the check reads the database and not the order that was meant. A hardened
# partition on the way counts with the length of its own chain list.
proc partition_chain_lengths {} {
    if {![info exists ::env(PARTITION_SCAN_CHAINS)]} {
        return {}
    }
    set lengths {}
    set handle [open $::env(PARTITION_SCAN_CHAINS) r]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^chain (\d+) \S+ \S+ (\d+)$} $line -> index length]} {
            dict set lengths $index $length
        }
    }
    close $handle
    return $lengths
}

proc trace_chains {} {
    set block [ord::get_db_block]
    set outputs {}
    foreach port [$block getBTerms] {
        if {[string match scan_out* [$port getName]]} {
            lappend outputs [$port getName]
        }
    }
    set chains {}
    foreach name [lsort -dictionary $outputs] {
        set port [$block findBTerm $name]
        set members {}
        set links {}
        set length 0
        set net [$port getNet]
        while 1 {
            set driver [source_through_buffers $net]
            lassign $driver kind term
            if {$kind ne "pin"} {
                break
            }
            set inst [$term getInst]
            set pin [[$term getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "Q"} {
                set members [linsert $members 0 [plain_name [$inst getName]]]
                set links [linsert $links 0 [plain_name [$inst getName]]]
                incr length
                set net [[$inst findITerm SCD] getNet]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_out* $pin]} {
                set bit [bit_of $pin]
                if {![info exists partition_lengths]} {
                    set partition_lengths [partition_chain_lengths]
                }
                if {![dict exists $partition_lengths $bit]} {
                    error "no chain $bit in the partition's chain list for [plain_name [$inst getName]]"
                }
                set members [linsert $members 0 [plain_name [$inst getName]]]
                set links [linsert $links 0 "[plain_name [$inst getName]]/$pin"]
                incr length [dict get $partition_lengths $bit]
                set net [[$inst findITerm scan_in\[$bit\]] getNet]
            } else {
                break
            }
        }
        dict set chains [bit_of $name] [dict create \
            in     [expr {$kind eq "port" ? [plain_name [$term getName]] : ""}] \
            out    [plain_name $name] \
            start  [driver_name $driver] \
            members $members \
            links  $links \
            length $length]
    }
    return $chains
}

proc check_scan_chains {chains report} {
    global scan_chain_limit synchronizer_first_stages
    set block [ord::get_db_block]
    set faults {}

    # Chain ends, lengths and last flops
    set traced [trace_chains]
    set on_chain {}
    set lines {}
    dict for {index chain} $traced {
        dict with chain {
            lappend lines [format "chain %-3d %-14s %-14s %5d  from %s" $index $in $out $length $start]
            if {$in ne "scan_in\[$index\]"} {
                lappend faults "chain $index starts at $start, not at port scan_in\[$index\]"
            }
            if {$length > $scan_chain_limit} {
                lappend faults "chain $index holds $length flops, over the limit of $scan_chain_limit"
            }
            if {$length == 0} {
                lappend faults "chain $index holds no flop"
            }
            set last [lindex $members end]
            foreach pattern $synchronizer_first_stages {
                if {[string match $pattern $last]} {
                    lappend faults "chain $index ends on $last, a synchronizer's first stage"
                }
            }
            # A partition lies on several chains, each through its own pins
            foreach link $links {
                if {[dict exists $on_chain $link]} {
                    lappend faults "$link lies on chains [dict get $on_chain $link] and $index"
                }
                dict set on_chain $link $index
            }
            if {[dict exists $chains $index] && [dict get $chains $index members] ne $members} {
                lappend faults "chain $index as traced differs from the written chain list"
            }
        }
    }
    if {[dict size $traced] != [dict size $chains]} {
        lappend faults "[dict size $traced] scan outputs traced, [dict size $chains] chains written"
    }

    # Every scan flop on a chain and enabled by scan_en
    set scan_enable [scan_enable_net]
    set flops 0
    set off_chain 0
    set off_enable 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[is_scan_flop $inst]} {
            incr flops
            set name [plain_name [$inst getName]]
            if {![dict exists $on_chain $name]} {
                if {[incr off_chain] <= 10} {
                    lappend faults "$name is on no chain"
                }
            }
            set enable [driver_name [source_through_buffers [[$inst findITerm SCE] getNet]]]
            if {$enable ne "port scan_en"} {
                if {[incr off_enable] <= 10} {
                    lappend faults "$name/SCE comes from $enable, not from port scan_en"
                }
            }
        } elseif {[string match sg13g2_slgcp* $master_name]} {
            set enable [driver_name [source_through_buffers [[$inst findITerm SCE] getNet]]]
            if {$enable ne "port scan_en"} {
                lappend faults "clock gate [plain_name [$inst getName]] has its test enable from $enable"
            }
        }
    }
    if {$off_chain} {
        lappend faults "$off_chain scan flops on no chain"
    }
    if {$off_enable} {
        lappend faults "$off_enable scan flops with SCE off scan_en"
    }

    set handle [open $report w]
    puts $handle [format "%-30s %d" "scan flops" $flops]
    puts $handle [format "%-30s %d" "chain length limit" $scan_chain_limit]
    puts $handle [join $lines "\n"]
    puts $handle "\n[llength $faults] faults"
    foreach fault $faults {
        puts $handle "  $fault"
    }
    close $handle
    puts [join $lines "\n"]
    if {[llength $faults]} {
        puts "scan chain check: [llength $faults] faults"
        foreach fault [lrange $faults 0 19] {
            puts "  $fault"
        }
        error "scan chain check failed, see $report"
    }
    puts "scan chain check: $flops scan flops on [dict size $traced] chains, no faults"
}

proc read_chain_list {file} {
    set members {}
    set handle [open $file r]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^chain (\d+) } $line -> index]} {
            dict set members $index {}
        } elseif {[regexp {^\s+\d+ (\S+)$} $line -> name]} {
            dict lappend members $index $name
        }
    }
    close $handle
    set chains {}
    dict for {index names} $members {
        dict set chains $index members $names
    }
    return $chains
}

# ----------------------------------------------------------------------------
# Check alone on the stitched database
# ----------------------------------------------------------------------------

if {$step eq "check"} {
    read_timing_views
    read_db $build_dir/4_2_scan.odb
    set block [ord::get_db_block]
    check_scan_chains [read_chain_list $report_dir/scan_chains.txt] $report_dir/4_2_scan_check.rpt
    exit
}

load_checkpoint $build_dir/4_place.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The clock gates' test enables already come from scan_en, and the flops'
# enables join them on the same buffered net
set scan_enable [scan_enable_net]
set scan_flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        lappend scan_flops $inst
        [$inst findITerm SCE] connect $scan_enable
    }
}
puts "scan enable [plain_name [$scan_enable getName]] reaches [llength $scan_flops] scan flops"

# ----------------------------------------------------------------------------
# Flops of each chain group
# ----------------------------------------------------------------------------

set grouped {}
foreach group $scan_chain_groups {
    lassign $group clock first count
    set members {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[is_scan_flop $inst]} {
            if {[dict exists $grouped [$inst getName]]} {
                error "[plain_name [$inst getName]] is clocked by two chain groups"
            }
            dict set grouped [$inst getName] $clock
            lappend members $inst
        }
    }
    dict set group_members $clock $members
}
if {[dict size $grouped] != [llength $scan_flops]} {
    error "[expr {[llength $scan_flops] - [dict size $grouped]}] scan flops belong to no chain group"
}

# A pattern that names no flop would let the end rule pass unseen
foreach pattern $synchronizer_first_stages {
    set found 0
    foreach inst $scan_flops {
        if {[string match $pattern [plain_name [$inst getName]]]} {
            incr found
        }
    }
    if {!$found} {
        error "no scan flop matches the synchronizer pattern $pattern"
    }
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Each chain takes two columns of equal flop count: it climbs the western one
# row by row and comes back down the eastern one, snaking through each row,
# so that both of its ends lie on the south edge next to the scan pins. A
# level may snake through bands of several rows instead, where a column
# spans strips on both sides of a macro array and each row would cross it.
proc snake {flops upward} {
    global scan_row_band
    set band [expr {max(1, round($scan_row_band * [[ord::get_db_block] getDbUnitsPerMicron]))}]
    set rows {}
    foreach inst $flops {
        dict lappend rows [expr {[lindex [$inst getLocation] 1] / $band}] $inst
    }
    set heights [lsort -integer [dict keys $rows]]
    if {!$upward} {
        set heights [lreverse $heights]
    }
    set order {}
    set eastward 1
    foreach height $heights {
        set row [lsort -integer -command {apply {{a b} {
            expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [dict get $rows $height]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set eastward [expr {!$eastward}]
    }
    return $order
}

set chains {}
foreach group $scan_chain_groups {
    lassign $group clock first count
    set members [lsort -integer -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [dict get $group_members $clock]]
    set total [llength $members]
    set taken 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set length [expr {$total / $count + ($chain < $total % $count)}]
        set climb [expr {($length + 1) / 2}]
        set west [lrange $members $taken [expr {$taken + $climb - 1}]]
        set east [lrange $members [expr {$taken + $climb}] [expr {$taken + $length - 1}]]
        incr taken $length
        set order [concat [snake $west 1] [snake $east 0]]

        # Where the chain would end on a synchronizer's first stage, the
        # nearest other flop before it moves to the end
        for {set position [expr {[llength $order] - 1}]} {$position > 0} {incr position -1} {
            set name [plain_name [[lindex $order $position] getName]]
            set first_stage 0
            foreach pattern $synchronizer_first_stages {
                if {[string match $pattern $name]} {
                    set first_stage 1
                }
            }
            if {!$first_stage} {
                break
            }
        }
        set moved [lindex $order $position]
        set order [lreplace $order $position $position]
        lappend order $moved
        dict set chains [expr {$first + $chain}] members $order
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst} {
    set term [$inst findITerm Q]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $term connect $net
    }
    return $net
}

set buffer_master [[ord::get_db] findMaster $scan_port_buffer]
dict for {index chain} $chains {
    set order [dict get $chain members]

    # Input buffer at the scan_in pin
    set port [$block findBTerm scan_in\[$index\]]
    set port_net [$port getNet]
    if {[llength [$port_net getITerms]]} {
        error "scan_in\[$index\] already drives [llength [$port_net getITerms]] pins"
    }
    lassign [$port getFirstPinLocation] found pin_x pin_y
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
    set core [$block getCoreArea]
    $buffer setLocation $pin_x [$core yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $port_net
    set net [odb::dbNet_create $block scan_in_buffered_$index]
    [$buffer findITerm X] connect $net

    foreach inst $order {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }

    # The output buffer at scan_out is fed by the last flop in place of the
    # tie that the RTL left, which goes once nothing else needs it
    set port [$block findBTerm scan_out\[$index\]]
    set driver [net_driver [$port getNet]]
    lassign $driver kind term
    if {$kind ne "pin" || ![is_buffer_master [[$term getInst] getMaster]]} {
        error "scan_out\[$index\] is driven by [driver_name $driver], not by a port buffer"
    }
    set input [[$term getInst] findITerm A]
    set tie_net [$input getNet]
    $input connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
            error "scan_out\[$index\] was fed by [plain_name [$tie getName]], not by a tie cell"
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}
global_connect

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

# Chains through a hardened partition come from the trace, with one line for
# the partition and the length of its own chain
set chain_list $report_dir/scan_chains.txt
set listed {}
set handle [open $chain_list w]
dict for {index chain} [trace_chains] {
    if {[dict exists $chains $index]} {
        set members [lmap inst [dict get $chains $index members] {plain_name [$inst getName]}]
        set length [llength $members]
    } else {
        set members [dict get $chain members]
        set length [dict get $chain length]
    }
    dict set listed $index members $members
    puts $handle "chain $index [dict get $chain in] [dict get $chain out] $length"
    set position 0
    foreach name $members {
        puts $handle "  $position $name"
        incr position
    }
}
close $handle

# ----------------------------------------------------------------------------
# Buffering and legalization
# ----------------------------------------------------------------------------

# The scan enable now reaches every flop and some flop outputs gained a far
# load, so both are buffered before the cells are legalized
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/4_2_scan_check_placement.rpt

# ----------------------------------------------------------------------------
# Check and reports
# ----------------------------------------------------------------------------

check_scan_chains $listed $report_dir/4_2_scan_check.rpt

estimate_parasitics -placement
check_constraints 4_2_scan

set timing_report $report_dir/4_2_scan_timing.rpt
set handle [open $timing_report w]
puts $handle "Scan stitching timing, estimated parasitics, ideal clocks\n"
close $handle
report_wns -max >> $timing_report
report_tns -max >> $timing_report
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report
report_checks -path_delay max -scenes slow -format end -group_path_count 10 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/4_2_scan_electrical.rpt

report_utilization $report_dir/4_2_scan_utilization.rpt
write_verilog $build_dir/4_2_scan.v
save_checkpoint 4_2_scan
