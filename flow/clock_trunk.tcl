# ============================================================================
# clock_trunk.tcl  Clock trunks by region, tap subtrees and balance
# ============================================================================

namespace eval clock_trunk {
    variable repeater       sg13g2_buf_16
    variable trunk_step     400.0
    # Up the east strip beyond the SRAM and its pin keep-out, which end
    # 149 um from the array
    variable east_strip_offset 170.0
    variable delay_buffer   sg13g2_buf_2
    variable balance_corner fast
    variable balance_corners {fast slow}
    # Weight of each corner in a lag. A chain of small buffers slows down
    # from the fast to the slow corner more than a trunk of large buffers
    # and wire, so no count of them serves both corners; the slow corner,
    # where the port skew came out worst, weighs three times the fast one.
    variable balance_weights {fast 1.0 slow 3.0}
    variable tolerance      0.030
    variable most_delays    60
    # Early leaves: least lag that gets delay, and most delay buffers a leaf
    variable leaf_tolerance  0.150
    variable leaf_most       16
    variable delay_counts   {}
    variable prefix         clktrunk
    variable fanout_limit   8

    # {clock {group {tap_inst tap_net}}}
    variable taps {}
    variable report_lines {}
    # {clone original} of the clones whose inputs connect_clones joined
    variable joined_clones {}
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

proc clock_trunk::dbu {} {
    return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc clock_trunk::um {value} {
    return [expr {double($value) / [dbu]}]
}

# Array edges, channel centres and macro boxes in um
proc clock_trunk::floorplan {} {
    variable plan
    set lefts {}; set rights {}; set bottoms {}; set tops {}
    foreach inst [instances_of garda_part] {
        set box [$inst getBBox]
        lappend lefts [um [$box xMin]]
        lappend rights [um [$box xMax]]
        lappend bottoms [um [$box yMin]]
        lappend tops [um [$box yMax]]
    }
    set lefts [lsort -real $lefts]; set rights [lsort -real $rights]
    set bottoms [lsort -real $bottoms]; set tops [lsort -real $tops]
    dict set plan left   [lindex $lefts 0]
    dict set plan right  [lindex $rights end]
    dict set plan bottom [lindex $bottoms 0]
    dict set plan top    [lindex $tops end]
    # Channel centres
    dict set plan x_middle [expr {([lindex $rights 0] + [lindex $lefts end]) / 2.0}]
    dict set plan y_middle [expr {([lindex $tops 0] + [lindex $bottoms end]) / 2.0}]

    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    dict set plan macros $macros
}

proc clock_trunk::region {x y} {
    variable plan
    dict with plan {
        if {$x < $left}   {return west}
        if {$x > $right}  {return east}
        if {$y > $top}    {return north}
        if {$y < $bottom} {return south}
    }
    return channels
}

proc clock_trunk::inside_macro {x y} {
    variable plan
    foreach box [dict get $plan macros] {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - 2 && $x < $x1 + 2 && $y > $y0 - 2 && $y < $y1 + 2} {
            return 1
        }
    }
    return 0
}

# Repeater sites along a polyline. A site that falls on a macro moves on
# along the line until it is clear.
proc clock_trunk::points_along {polyline step} {
    set points {}
    set travelled 0.0
    set next 0.0
    set segments {}
    for {set i 0} {$i + 3 < [llength $polyline]} {incr i 2} {
        lappend segments [lrange $polyline $i [expr {$i + 3}]]
    }
    set total 0.0
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        while {$next <= $travelled + $length && $next < $total - $step / 2.0} {
            set t [expr {$length > 0 ? ($next - $travelled) / $length : 0.0}]
            set x [expr {$x0 + $t * ($x1 - $x0)}]
            set y [expr {$y0 + $t * ($y1 - $y0)}]
            while {[inside_macro $x $y] && $t < 1.0} {
                set t [expr {$t + 10.0 / max($length, 10.0)}]
                set x [expr {$x0 + min($t, 1.0) * ($x1 - $x0)}]
                set y [expr {$y0 + min($t, 1.0) * ($y1 - $y0)}]
            }
            lappend points [list $x $y]
            set next [expr {$next + $step}]
        }
        set travelled [expr {$travelled + $length}]
    }
    return $points
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

proc clock_trunk::new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Buffer from net `in` to a new net
proc clock_trunk::add_buffer {master_name name x y in} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "clock_trunk: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * [dbu])}] [expr {round($y * [dbu])}]
    $inst setPlacementStatus PLACED
    set out [new_net ${name}_net]
    [$inst findITerm A] connect $in
    [$inst findITerm X] connect $out
    return $out
}

# Repeaters along a polyline
proc clock_trunk::repeat_along {name polyline in} {
    variable repeater
    variable trunk_step
    set net $in
    set index 0
    foreach point [points_along $polyline $trunk_step] {
        lassign $point x y
        set net [add_buffer $repeater ${name}_$index $x $y $net]
        incr index
    }
    return $net
}

proc clock_trunk::clock_input {inst} {
    foreach name {CLK A clk A_CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Trunk of one clock
# ----------------------------------------------------------------------------

proc clock_trunk::build {clock} {
    variable plan
    variable prefix
    variable repeater
    variable taps
    variable report_lines
    variable east_strip_offset

    set block [ord::get_db_block]
    set net [$block findNet $clock]
    if {$net eq "NULL"} {
        error "clock_trunk: no net $clock"
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
        error "clock_trunk: net $clock has [llength $bterms] pins, expected one"
    }
    set pin_box [[lindex $bterms 0] getBBox]
    set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

    # Sinks by region
    set groups {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "garda_part"} {
            set group partitions
        } else {
            lassign [$iterm getAvgXY] found x y
            set group [region [um $x] [um $y]]
        }
        dict lappend groups $group $iterm
    }

    dict with plan {
        set crossing [list $x_middle $y_middle]
        set band_y [expr {max($pin_y, 3.78 + 1.89)}]
        set stem [list $pin_x $band_y $x_middle $band_y $x_middle $y_middle]
    }

    # Root at the pin, stem up the vertical channel
    foreach group [dict keys $groups] {
        foreach iterm [dict get $groups $group] {
            $iterm disconnect
        }
    }
    set root [add_buffer $repeater ${prefix}_${clock}_root $pin_x $band_y $net]
    set node ""
    if {[llength [lsearch -all -inline -not -regexp [dict keys $groups] {^(west|east|south|north)$}]]} {
        set stem_net [repeat_along ${prefix}_${clock}_stem $stem $root]
        set node [add_buffer $repeater ${prefix}_${clock}_crossing {*}$crossing $stem_net]
    }

    lappend report_lines "" "Trunk of $clock from its pin at ([format %.1f $pin_x], [format %.1f $pin_y]) um"
    lappend report_lines [format "  %-12s %7s %20s %10s" region sinks "tap at (um)" repeaters]
    dict for {group iterms} $groups {
        # Tap at the centre of the sinks
        if {$group eq "partitions"} {
            lassign $crossing tap_x tap_y
        } else {
            set sum_x 0.0; set sum_y 0.0
            foreach iterm $iterms {
                lassign [$iterm getAvgXY] found x y
                set sum_x [expr {$sum_x + [um $x]}]
                set sum_y [expr {$sum_y + [um $y]}]
            }
            set tap_x [expr {$sum_x / [llength $iterms]}]
            set tap_y [expr {$sum_y / [llength $iterms]}]
        }
        # Branch from the root or the crossing
        lassign $crossing cross_x cross_y
        switch -- $group {
            west - east - south {
                set source $root
                set polyline [list $pin_x $band_y $tap_x $band_y $tap_x $tap_y]
            }
            north {
                set source $root
                set strip_x [expr {max($tap_x, [dict get $plan right] + $east_strip_offset)}]
                set polyline [list $pin_x $band_y $strip_x $band_y $strip_x $tap_y $tap_x $tap_y]
            }
            default {
                set source $node
                set polyline [list $cross_x $cross_y $tap_x $cross_y $tap_x $tap_y]
            }
        }
        set branch_name ${prefix}_${clock}_${group}
        set branch [repeat_along $branch_name $polyline $source]
        set repeaters [llength [points_along $polyline $::clock_trunk::trunk_step]]
        set tap_name ${prefix}_${clock}_${group}_tap
        set tap_net [add_buffer $repeater $tap_name $tap_x $tap_y $branch]
        foreach iterm $iterms {
            $iterm connect $tap_net
        }
        dict set taps $clock $group [list [$block findInst $tap_name] $tap_net]
        lappend report_lines [format "  %-12s %7d %20s %10d" $group [llength $iterms] \
            "([format %.1f $tap_x], [format %.1f $tap_y])" $repeaters]
    }
}

# Tap nets and the nets behind their clock gates
proc clock_trunk::tree_nets {} {
    variable taps
    set nets {}
    dict for {clock groups} $taps {
        dict for {group entry} $groups {
            lappend nets [lindex $entry 1]
        }
    }
    set queue $nets
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match *gcp* [[$inst getMaster] getName]]} continue
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL" && $gated ni $nets} {
                lappend nets $gated
                lappend queue $gated
            }
        }
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Partition insertion delay from its timing view
proc clock_trunk::partition_insertion {corner} {
    set file $::env(PARTITION_VIEWS)/garda_part_$corner.lib
    set handle [open $file r]
    set text [read $handle]
    close $handle
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set start [string first "timing_type : $kind" $text]
        if {$start < 0} {
            error "clock_trunk: no $kind in $file"
        }
        set chunk [string range $text $start [expr {$start + 400}]]
        foreach {match value} [lrange [regexp -all -inline {values\("([0-9.eE+-]+)"\)} $chunk] 0 3] {
            lappend values $value
        }
    }
    if {[llength $values] != 4} {
        error "clock_trunk: expected four clock tree path values in $file, found [llength $values]"
    }
    return [expr {[tcl::mathop::+ {*}$values] / 4.0}]
}

# Tap that clocks a sink
proc clock_trunk::tap_of {inst tap_names} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set iterm [clock_input $inst]
        if {$iterm eq "NULL"} {return ""}
        set net [$iterm getNet]
        if {$net eq "NULL"} {return ""}
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
                break
            }
        }
        if {$driver eq ""} {return ""}
        set name [$driver getName]
        if {[dict exists $tap_names $name]} {
            return [dict get $tap_names $name]
        }
        set inst $driver
    }
    return ""
}

# Mean arrival by tap
proc clock_trunk::arrivals {corner} {
    variable taps
    estimate_parasitics -placement
    set insertion [partition_insertion $corner]
    set tap_names {}
    dict for {clock groups} $taps {
        dict for {group entry} $groups {
            dict set tap_names [[lindex $entry 0] getName] [list $clock $group]
        }
    }
    set sums {}
    set block [ord::get_db_block]
    dict for {clock pins} [::clock_arrival::latencies] {
        if {![dict exists $taps $clock]} continue
        dict for {pin times} $pins {
            if {![dict exists $times $corner]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || $inst eq ""} continue
            set found [tap_of $inst $tap_names]
            if {$found eq ""} continue
            lassign $found tap_clock group
            set time [sta::time_sta_ui [dict get $times $corner]]
            if {$group eq "partitions"} {
                set time [expr {$time + $insertion}]
            }
            dict lappend sums [list $tap_clock $group] $time
        }
    }
    set result {}
    dict for {key times} $sums {
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set result {*}$key [list [llength $times] $mean]
    }
    return $result
}

proc clock_trunk::report_arrivals {title corner result} {
    variable report_lines
    lappend report_lines "" "$title, $corner corner (ns; the partitions' with their own insertion)"
    dict for {clock groups} $result {
        dict for {group entry} $groups {
            lassign $entry count mean
            lappend report_lines [format "  %-10s %-12s %6d sinks %8.3f" $clock $group $count $mean]
        }
    }
}

# Delay ahead of a tap
proc clock_trunk::delay_tap {clock group count master} {
    variable taps
    lassign [dict get $taps $clock $group] tap
    set input [$tap findITerm A]
    set net [$input getNet]
    lassign [$tap getLocation] x y
    set base [$tap getName]_delay
    set index 0
    while {[[ord::get_db_block] findInst ${base}_$index] ne "NULL"} {
        incr index
    }
    $input disconnect
    for {set i 0} {$i < $count} {incr i} {
        set net [add_buffer $master ${base}_[expr {$index + $i}] [um $x] [um $y] $net]
    }
    $input connect $net
}

# Lag behind the latest tap of all clocks, at each corner, in the fast
# corner's scale (times the ratio of the latest taps' arrivals); the mean
# of the corners, weighted
proc clock_trunk::lags {} {
    variable balance_corners
    variable balance_weights
    variable tolerance
    set sums {}
    set reference 0.0
    foreach corner $balance_corners {
        set result [arrivals $corner]
        set latest 0.0
        dict for {clock groups} $result {
            dict for {group entry} $groups {
                set latest [expr {max($latest, [lindex $entry 1])}]
            }
        }
        if {$reference == 0.0} {
            set reference $latest
        }
        dict for {clock groups} $result {
            dict for {group entry} $groups {
                set lag [expr {($latest - [lindex $entry 1]) * $reference / $latest}]
                dict lappend sums [list $clock $group] $lag
            }
        }
    }
    set lags {}
    set weights [lmap corner $balance_corners {dict get $balance_weights $corner}]
    dict for {key values} $sums {
        set lag [expr {[tcl::mathop::+ {*}[lmap value $values weight $weights {expr {$value * $weight}}]] / [tcl::mathop::+ {*}$weights]}]
        if {$lag > $tolerance} {
            dict set lags {*}$key $lag
        }
    }
    return $lags
}

# One round of delay. The estimate is at least a cell's delay, so a round
# undershoots and the next one measures again.
proc clock_trunk::balance_round {master estimate least} {
    variable balance_corner
    variable most_delays
    variable report_lines
    variable delay_counts
    set changed 0
    dict for {clock groups} [lags] {
        dict for {group lag} $groups {
            if {$lag <= $least} continue
            set key [list $clock $group]
            set done [expr {[dict exists $delay_counts $key] ? [dict get $delay_counts $key] : 0}]
            set count [expr {min($most_delays - $done, max(1, int(floor($lag / $estimate))))}]
            if {$count <= 0} continue
            delay_tap $clock $group $count $master
            dict incr delay_counts $key $count
            lappend report_lines [format "  %-10s %-12s lag %.3f ns: %d x %s" $clock $group $lag $count $master]
            incr changed
        }
    }
    return $changed
}

# Balance over the fast and the slow corner. Delay cells, and a long chain
# of small buffers, slow down more than the tree from the fast to the slow
# corner: balanced at the fast corner alone, the south tap was 1.0 ns late
# at the slow one.
proc clock_trunk::balance {} {
    variable balance_corner
    variable delay_buffer
    variable tolerance
    variable report_lines
    variable delay_counts {}
    report_arrivals "Arrival by tap before the balance" $balance_corner [arrivals $balance_corner]
    lappend report_lines "" "Delay ahead of the taps, by round"
    for {set round 0} {$round < 8} {incr round} {
        if {![balance_round $delay_buffer 0.060 $tolerance]} break
    }
    report_arrivals "Arrival by tap after the balance" $balance_corner [arrivals $balance_corner]
}

# ----------------------------------------------------------------------------
# Early leaves
# ----------------------------------------------------------------------------

# The tree builder balances each tap's subtree, but not the branches behind a
# clock gate against the free ones: behind the distribution stations' gates
# the west tap's registers came out up to 1.7 ns after those on its shortest
# free branches (the input registers, whose ports count the skew). A leaf
# buffer, one that drives registers, whose registers arrive earlier than the
# mean of its tap's registers gets delay buffers ahead of it. The lag is the
# weighted mean over the fast and the slow corner in the fast corner's scale,
# as the taps' is.
proc clock_trunk::leaf_lags {} {
    variable taps
    variable balance_corners
    variable balance_weights
    variable leaf_tolerance
    estimate_parasitics -placement
    set tap_names {}
    dict for {clock groups} $taps {
        dict for {group entry} $groups {
            dict set tap_names [[lindex $entry 0] getName] [list $clock $group]
        }
    }
    # Arrivals by leaf and by tap, per corner
    set by_leaf {}
    set by_tap {}
    set leaf_tap {}
    dict for {clock pins} [::clock_arrival::latencies] {
        if {![dict exists $taps $clock]} continue
        dict for {pin times} $pins {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || $inst eq ""} continue
            if {[[$inst getMaster] isBlock]} continue
            set iterm [clock_input $inst]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set leaf ""
            foreach candidate [[$iterm getNet] getITerms] {
                if {[$candidate isOutputSignal]} {
                    set leaf [$candidate getInst]
                }
            }
            if {$leaf eq "" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} continue
            set tap [tap_of $inst $tap_names]
            if {$tap eq ""} continue
            foreach corner $balance_corners {
                if {![dict exists $times $corner]} continue
                set time [sta::time_sta_ui [dict get $times $corner]]
                dict lappend by_leaf [list [$leaf getName] $corner] $time
                dict lappend by_tap [list $tap $corner] $time
            }
            dict set leaf_tap [$leaf getName] $tap
        }
    }
    set reference [lindex $balance_corners 0]
    set lags {}
    dict for {leaf tap} $leaf_tap {
        set sum 0.0
        set total_weight 0.0
        foreach corner $balance_corners {
            set tap_times [dict get $by_tap [list $tap $corner]]
            set tap_mean [expr {[tcl::mathop::+ {*}$tap_times] / [llength $tap_times]}]
            set ref_times [dict get $by_tap [list $tap $reference]]
            set ref_mean [expr {[tcl::mathop::+ {*}$ref_times] / [llength $ref_times]}]
            set leaf_times [dict get $by_leaf [list $leaf $corner]]
            set leaf_mean [expr {[tcl::mathop::+ {*}$leaf_times] / [llength $leaf_times]}]
            set weight [dict get $balance_weights $corner]
            set sum [expr {$sum + $weight * ($tap_mean - $leaf_mean) * $ref_mean / $tap_mean}]
            set total_weight [expr {$total_weight + $weight}]
        }
        set lag [expr {$sum / $total_weight}]
        if {$lag > $leaf_tolerance} {
            dict set lags $leaf $lag
        }
    }
    return $lags
}

# Delay ahead of a leaf buffer, beside it
proc clock_trunk::delay_leaf {name count master} {
    set leaf [[ord::get_db_block] findInst $name]
    set input [$leaf findITerm A]
    set net [$input getNet]
    lassign [$leaf getLocation] x y
    set index 0
    while {[[ord::get_db_block] findInst ${name}_delay_$index] ne "NULL"} {
        incr index
    }
    $input disconnect
    for {set i 0} {$i < $count} {incr i} {
        set net [add_buffer $master ${name}_delay_[expr {$index + $i}] [um $x] [um $y] $net]
    }
    $input connect $net
}

# Delay behind a buffer that drives both registers and buffers of the
# tree: only its registers move to the end of the chain, beside it
proc clock_trunk::delay_sinks {name count master} {
    set leaf [[ord::get_db_block] findInst $name]
    set net [[$leaf findITerm X] getNet]
    set sinks [sink_terms $net]
    lassign [$leaf getLocation] x y
    set index 0
    while {[[ord::get_db_block] findInst ${name}_sinks_delay_$index] ne "NULL"} {
        incr index
    }
    foreach iterm $sinks {
        $iterm disconnect
    }
    for {set i 0} {$i < $count} {incr i} {
        set net [add_buffer $master ${name}_sinks_delay_[expr {$index + $i}] [um $x] [um $y] $net]
    }
    foreach iterm $sinks {
        $iterm connect $net
    }
}

# Clock inputs on a net that are not buffers of the tree: registers,
# clock gates and macros (the tree builder's dummy loads stay)
proc clock_trunk::sink_terms {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_buf_* [$master getName]]} continue
        if {[string match sg13g2_inv_* [$master getName]]} continue
        lappend sinks $iterm
    }
    return $sinks
}

# Whether a buffer's output also feeds buffers of the tree
proc clock_trunk::drives_tree {name} {
    set leaf [[ord::get_db_block] findInst $name]
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# A leaf is the buffer that drives a register's clock pin. Where that
# buffer also drives other buffers of the tree, a delay ahead of it would
# delay their leaves too, which have lags of their own: on the top, 11
# delay buffers ahead of clkbuf_4_12_0 of the east tap, for the one
# register it drives, came on top of the 5 ahead of its leaf
# clkbuf_leaf_74, and the out_data registers there were 0.78 ns after the
# mean after the tree and 1.1 ns at the final stage (run record "Top
# level: the continued detailed route", section 4). Such a buffer's
# registers get the delay behind it instead.
proc clock_trunk::balance_leaves {} {
    variable delay_buffer
    variable leaf_most
    variable report_lines
    set done {}
    set total 0
    set shared 0
    for {set round 0} {$round < 3} {incr round} {
        set lags [leaf_lags]
        set changed 0
        dict for {leaf lag} $lags {
            set before [expr {[dict exists $done $leaf] ? [dict get $done $leaf] : 0}]
            set count [expr {min($leaf_most - $before, max(1, int(floor($lag / 0.060))))}]
            if {$count <= 0} continue
            if {[drives_tree $leaf]} {
                delay_sinks $leaf $count $delay_buffer
                incr shared
            } else {
                delay_leaf $leaf $count $delay_buffer
            }
            dict incr done $leaf $count
            incr total $count
            incr changed
        }
        lappend report_lines [format "  round %d: %d early leaf buffers delayed" $round $changed]
        if {!$changed} break
    }
    lappend report_lines "Early leaves: [dict size $done] leaf buffers, $total delay buffers ($shared behind buffers that also drive the tree)"
}

# ----------------------------------------------------------------------------
# Clones of the tree builder
# ----------------------------------------------------------------------------

# The tree builder clones a clock gate or tap whose sinks lie far apart, and
# on the top of the late change it left the clone of u_correction's
# datapath clock gate with its clock pin unconnected, so a register went
# unclocked. An input of a clone that is left open joins the net of the same
# input of the cell it was cloned from.
proc clock_trunk::connect_clones {} {
    variable report_lines
    variable joined_clones
    set block [ord::get_db_block]
    set joined {}
    foreach inst [$block getInsts] {
        if {![regexp {^clone_\d+_(.+)$} [$inst getName] -> original_name]} continue
        set original [$block findInst $original_name]
        if {$original eq "NULL"} {
            error "clock tree: no cell $original_name for its clone [$inst getName]"
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            set net [[$original findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "clock tree: $original_name/$pin is open as well as its clone's"
            }
            $iterm connect $net
            lappend joined "[$inst getName]/$pin"
            dict set joined_clones [$inst getName] $original_name
        }
    }
    lappend report_lines "" "Open inputs of the tree builder's clones joined: [llength $joined] [join $joined { }]"
}

# Registers and macros that a cell's output clocks, through buffers and
# inverters of the tree
proc clock_trunk::subtree_sinks {inst} {
    set sinks {}
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
                set out [$load findITerm Y]
                if {$out eq "NULL"} {
                    set out [$load findITerm X]
                }
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Mean arrival of a list of clock pins at each balance corner
proc clock_trunk::mean_arrivals {iterms arrivals} {
    variable balance_corners
    set means {}
    foreach corner $balance_corners {
        set times {}
        foreach iterm $iterms {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[dict exists $arrivals $pin $corner]} {
                lappend times [dict get $arrivals $pin $corner]
            }
        }
        if {![llength $times]} {
            return {}
        }
        dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $means
}

# The tree builder balances a clone's subtree only from the clone's own
# clock pin, and where it leaves that pin open (connect_clones), once it
# joins the original's net the clone's registers run ahead of the
# original's by the difference of the two subtrees. On the top of the late
# change the clone clocks one register, beam_delay[22], that stood far from
# it: the long wire hid the difference after the tree, and once global
# route's repair had buffered it, the register was clocked 1.1 ns early and
# missed hold by 0.399 ns. The clone moves to its registers, and delay
# buffers ahead of its clock pin bring their mean arrival to that of the
# original's registers, weighted over the balance corners as the leaves
# are.
proc clock_trunk::balance_clones {} {
    variable delay_buffer
    variable balance_corners
    variable balance_weights
    variable leaf_most
    variable report_lines
    variable joined_clones
    set block [ord::get_db_block]
    set clones {}
    dict for {clone_name original_name} $joined_clones {
        lappend clones [list [$block findInst $clone_name] [$block findInst $original_name]]
    }
    lappend report_lines "" "Clones with joined inputs, by round (lag of the clone's registers behind the original's, ns)"
    if {![llength $clones]} {
        lappend report_lines "  none"
        return
    }
    # Each clone stands at the centre of its own registers, and its clock
    # reaches it along a chain of the trunks' repeaters: the tree builder
    # repaired no wire to the open pin, and the wire on the late change's
    # top ran 2.9 mm from the east tap's subtree.
    foreach pair $clones {
        set clone [lindex $pair 0]
        set xs {}
        set ys {}
        foreach iterm [subtree_sinks $clone] {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs]} {
            $clone setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        }
        set input [clock_input $clone]
        set net [$input getNet]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "clock tree: no driver on the clock net of [$clone getName]"
        }
        lassign [$driver getAvgXY] found x0 y0
        lassign [$clone getLocation] x1 y1
        set polyline [lmap value [list $x0 $y0 $x1 $y0 $x1 $y1] {expr {$value / double([dbu])}}]
        set touch [$net isDoNotTouch]
        $net setDoNotTouch 0
        $input disconnect
        $input connect [repeat_along [$clone getName]_repeater $polyline $net]
        $net setDoNotTouch $touch
    }
    detailed_placement
    set reference [lindex $balance_corners 0]
    set done {}
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set arrivals {}
        dict for {clock pins} [::clock_arrival::latencies] {
            dict for {pin times} $pins {
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL" || $iterm eq ""} continue
                set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                dict for {corner time} $times {
                    dict set arrivals $key $corner [sta::time_sta_ui $time]
                }
            }
        }
        set changed 0
        foreach pair $clones {
            lassign $pair clone original
            set name [$clone getName]
            set clone_means [mean_arrivals [subtree_sinks $clone] $arrivals]
            set original_means [mean_arrivals [subtree_sinks $original] $arrivals]
            if {![llength $clone_means] || ![llength $original_means]} {
                error "clock tree: no clocked sinks behind $name or its original"
            }
            set sum 0.0
            set total_weight 0.0
            foreach corner $balance_corners {
                set weight [dict get $balance_weights $corner]
                set scale [expr {[dict get $original_means $reference] / [dict get $original_means $corner]}]
                set sum [expr {$sum + $weight * $scale * ([dict get $original_means $corner] - [dict get $clone_means $corner])}]
                set total_weight [expr {$total_weight + $weight}]
            }
            set lag [expr {$sum / $total_weight}]
            set before [expr {[dict exists $done $name] ? [dict get $done $name] : 0}]
            set count [expr {min(4 * $leaf_most - $before, int(floor($lag / 0.060)))}]
            lappend report_lines [format "  round %d: %-48s lag %7.3f, %2d delay buffers" $round $name $lag [expr {max(0, $count)}]]
            if {$count <= 0} continue
            delay_input $clone [clock_input $clone] $count $delay_buffer
            dict incr done $name $count
            incr changed
        }
        if {!$changed} break
        detailed_placement
    }
}

# A chain of delay buffers ahead of one input pin, beside its cell
proc clock_trunk::delay_input {inst input count master} {
    set name [$inst getName]
    set net [$input getNet]
    set first $net
    set touch [$first isDoNotTouch]
    lassign [$inst getLocation] x y
    set index 0
    while {[[ord::get_db_block] findInst ${name}_delay_$index] ne "NULL"} {
        incr index
    }
    $first setDoNotTouch 0
    $input disconnect
    for {set i 0} {$i < $count} {incr i} {
        set net [add_buffer $master ${name}_delay_[expr {$index + $i}] [um $x] [um $y] $net]
    }
    $input connect $net
    $first setDoNotTouch $touch
}

# ----------------------------------------------------------------------------
# Fanout of the tree
# ----------------------------------------------------------------------------

# The tree builder gives the root of a clock gate's subtree up to 16 loads,
# over Liberty's fanout limit of 8. Such a buffer gets a level of its own
# kind below it.
proc clock_trunk::split_fanout {limit} {
    variable report_lines
    set block [ord::get_db_block]
    set split 0
    set added 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $x $y $iterm]
            }
        }
        if {[llength $loads] <= $limit} continue
        # Neighbours by x
        set groups [expr {int(ceil([llength $loads] / double($limit)))}]
        set size [expr {int(ceil([llength $loads] / double($groups)))}]
        set loads [lsort -integer -index 0 $loads]
        set master [[$inst getMaster] getName]
        for {set g 0} {$g < $groups} {incr g} {
            set group [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
            if {![llength $group]} continue
            set sum_x 0; set sum_y 0
            foreach load $group {
                lassign $load x y
                incr sum_x $x; incr sum_y $y
            }
            set name [$inst getName]_split_$g
            set new [add_buffer $master $name [um [expr {$sum_x / [llength $group]}]] \
                [um [expr {$sum_y / [llength $group]}]] $net]
            foreach load $group {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $new
            }
            incr added
        }
        incr split
    }
    lappend report_lines "" "Clock buffers over the fanout limit of $limit: $split, split by $added buffers"
}

# Leaf buffers that the tree builder left far from their registers (one
# stood 1,100 um from its sinks along the horizontal channel) go to the
# centre of their loads
proc clock_trunk::pull_leaf_buffers {distance} {
    variable report_lines
    set block [ord::get_db_block]
    set limit [expr {round($distance * [dbu])}]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        set xs {}; set ys {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[string match clkbuf_* [[$iterm getInst] getName]]} {
                set xs {}
                break
            }
            lassign [$iterm getAvgXY] found x y
            lappend xs $x; lappend ys $y
        }
        if {![llength $xs]} continue
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lassign [$inst getLocation] x0 y0
        if {abs($x - $x0) + abs($y - $y0) > $limit} {
            $inst setLocation $x $y
            incr moved
        }
    }
    lappend report_lines "" "Leaf buffers moved to their loads: $moved"
}

# ----------------------------------------------------------------------------
# Driver
# ----------------------------------------------------------------------------

# Trunks, subtrees and balance
proc clock_trunk::run {clocks report} {
    variable report_lines
    variable fanout_limit
    global cts_cluster_size cts_cluster_diameter cts_buffer_distance cts_buffers cts_root_buffer
    floorplan
    foreach clock $clocks {
        build $clock
    }
    set nets [tree_nets]
    lappend report_lines "" "Nets given to the tree builder: [llength $nets]"
    # The builder's wider-spacing rule on its root nets (its default) stood
    # against half of the detailed route's last violations, which no later
    # iteration moved, beside the correction SRAM (run record "Top level: the
    # routed top", section 2). The trunks above are this script's own
    # repeaters; the builder's roots are the taps' and the gated clocks'
    # nets, and they are routed with the default rule.
    clock_tree_synthesis \
        -clk_nets [join [lmap net $nets {$net getName}] " "] \
        -sink_clustering_enable \
        -sink_clustering_size $cts_cluster_size \
        -sink_clustering_max_diameter $cts_cluster_diameter \
        -distance_between_buffers $cts_buffer_distance \
        -buf_list $cts_buffers \
        -root_buf $cts_root_buffer \
        -apply_ndr none \
        -repair_clock_nets
    connect_clones
    set_propagated_clock [all_clocks]
    pull_leaf_buffers 100.0
    split_fanout $fanout_limit
    detailed_placement
    balance_clones
    lappend report_lines "" "Early leaves, by round"
    balance_leaves
    detailed_placement
    balance
    detailed_placement

    foreach corner $::corners {
        report_arrivals "Arrival by tap" $corner [arrivals $corner]
    }
    set handle [open $report w]
    puts $handle "Clock trunks and taps\n[join $report_lines \n]"
    close $handle
    puts [join $report_lines "\n"]
}
