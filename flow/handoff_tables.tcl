# ============================================================================
# handoff_tables.tcl  Integration tables from the hand-off views
# ============================================================================

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh handoff_tables.tcl HANDOFF_VARIANT_DIR RUN"
    exit 2
}
lassign $argv handoff run

set levels  {garda_part garda_rfi}
set corners {slow typ fast}
set edges   {west north east south}

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

proc read_file {file} {
    if {![file exists $file] || [file size $file] == 0} {
        error "handoff_tables: missing or empty $file"
    }
    set handle [open $file r]
    set text [read $handle]
    close $handle
    return $text
}

# {size {W H} pins {NAME {direction D use U rects {{LAYER x1 y1 x2 y2} ...}}} obstructions {{LAYER x1 y1 x2 y2} ...}}
proc parse_lef {file} {
    set lef [dict create pins {} obstructions {}]
    set pin ""
    set in_obstructions 0
    set layer ""
    set number 0
    foreach line [split [read_file $file] "\n"] {
        incr number
        set words [regexp -all -inline {\S+} [string map {";" " "} $line]]
        switch -- [lindex $words 0] {
            SIZE {
                dict set lef size [list [lindex $words 1] [lindex $words 3]]
            }
            PIN {
                set pin [lindex $words 1]
                dict set lef pins $pin [dict create direction "" use "" rects {}]
            }
            DIRECTION {
                if {$pin ne ""} {
                    dict set lef pins $pin direction [lindex $words 1]
                }
            }
            USE {
                if {$pin ne ""} {
                    dict set lef pins $pin use [lindex $words 1]
                }
            }
            OBS {
                set in_obstructions 1
            }
            LAYER {
                set layer [lindex $words 1]
            }
            RECT {
                if {[llength $words] != 5} {
                    error "handoff_tables: $file:$number: unparsed rectangle: $line"
                }
                set rect [list $layer {*}[lrange $words 1 4]]
                if {$in_obstructions} {
                    dict lappend lef obstructions $rect
                } elseif {$pin ne ""} {
                    dict with lef {
                        dict with pins $pin {
                            lappend rects $rect
                        }
                    }
                } else {
                    error "handoff_tables: $file:$number: rectangle outside a pin or OBS"
                }
            }
            END {
                if {$pin ne "" && [lindex $words 1] eq $pin} {
                    set pin ""
                } elseif {$in_obstructions && [llength $words] == 1} {
                    set in_obstructions 0
                }
            }
        }
    }
    if {![dict exists $lef size] || ![dict size [dict get $lef pins]]} {
        error "handoff_tables: no SIZE or no PIN in $file"
    }
    return $lef
}

# {CLOCK {min_rise min_fall max_rise max_fall}} from the clock tree path arcs
proc parse_insertion {file} {
    set text [read_file $file]
    set pins [regexp -all -indices -inline {pin\s*\(\s*"?([^")\s]+)"?\s*\)} $text]
    set found {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        foreach start [regexp -all -indices -inline "timing_type\\s*:\\s*$kind" $text] {
            set at [lindex $start 0]
            set clock ""
            foreach {whole name} $pins {
                if {[lindex $whole 0] > $at} {
                    break
                }
                set clock [string range $text {*}$name]
            }
            set chunk [string range $text $at [expr {$at + 400}]]
            set values {}
            foreach {match value} [regexp -all -inline {values\s*\(\s*"([0-9.eE+-]+)"\s*\)} $chunk] {
                lappend values $value
            }
            if {$clock eq "" || [llength $values] < 2} {
                error "handoff_tables: unparsed $kind arc in $file"
            }
            dict lappend found $clock {*}[lrange $values 0 1]
        }
    }
    dict for {clock values} $found {
        if {[llength $values] != 4} {
            error "handoff_tables: clock $clock in $file has [llength $values] tree path values, not 4"
        }
    }
    if {![dict size $found]} {
        error "handoff_tables: no clock tree path in $file"
    }
    return $found
}

# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------

# Microns with thousands separated, as the documents write them
proc microns {value} {
    set text [format %.2f $value]
    regsub {\.?0+$} $text "" text
    lassign [split $text .] whole fraction
    while {[regsub {^(-?\d+)(\d{3})} $whole {\1,\2} whole]} {}
    expr {$fraction eq "" ? $whole : "$whole.$fraction"}
}

# An RST simple table under its caption
proc print_table {caption header rows} {
    set widths {}
    foreach column $header {
        lappend widths [string length $column]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set format [join [lmap width $widths {format "%%-%ds" $width}] "  "]
    puts ".. table:: $caption"
    puts ""
    puts "   $rule"
    puts "   [string trimright [format $format {*}$header]]"
    puts "   $rule"
    foreach row $rows {
        puts "   [string trimright [format $format {*}$row]]"
    }
    puts "   $rule"
    puts ""
}

proc layer_range {layers} {
    set order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
    foreach layer $layers {
        if {$layer ni $order} {
            error "handoff_tables: unknown layer $layer"
        }
    }
    set sorted [lsort -command [list apply {{order a b} {
        expr {[lsearch $order $a] - [lsearch $order $b]}
    }} $order] [lsort -unique $layers]]
    set first [lsearch $order [lindex $sorted 0]]
    set last [lsearch $order [lindex $sorted end]]
    if {[llength $sorted] > 2 && $last - $first + 1 == [llength $sorted]} {
        return "[lindex $sorted 0] to [lindex $sorted end]"
    }
    return [join $sorted ", "]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set epsilon 0.005

# Edge of a pin rectangle and its centre along that edge
proc pin_place {rect width height} {
    global epsilon
    lassign $rect layer x1 y1 x2 y2
    if {$x1 <= $epsilon} {
        return [list west [expr {($y1 + $y2) / 2.0}]]
    }
    if {$x2 >= $width - $epsilon} {
        return [list east [expr {($y1 + $y2) / 2.0}]]
    }
    if {$y1 <= $epsilon} {
        return [list south [expr {($x1 + $x2) / 2.0}]]
    }
    if {$y2 >= $height - $epsilon} {
        return [list north [expr {($x1 + $x2) / 2.0}]]
    }
    error "handoff_tables: pin rectangle $rect lies on no edge"
}

proc pin_rows {lef} {
    global edges
    lassign [dict get $lef size] width height
    set groups {}
    dict for {name pin} [dict get $lef pins] {
        if {[dict get $pin use] in {POWER GROUND}} {
            continue
        }
        set rects [dict get $pin rects]
        if {[llength $rects] != 1} {
            error "handoff_tables: pin $name has [llength $rects] rectangles, not 1"
        }
        set layer [lindex $rects 0 0]
        lassign [pin_place [lindex $rects 0] $width $height] edge position
        set base $name
        set bit ""
        regexp {^(.*)\[(\d+)\]$} $name -> base bit
        set key [list $edge $base $layer]
        dict lappend groups $key [list $bit $position]
        dict set direction_of $key [string tolower [dict get $pin direction]]
    }

    set rows {}
    dict for {key members} $groups {
        lassign $key edge base layer
        set bits [lsearch -all -inline -not [lmap member $members {lindex $member 0}] ""]
        set positions [lsort -real [lmap member $members {lindex $member 1}]]
        set label $base
        if {[llength $bits]} {
            set bits [lsort -integer $bits]
            set label "$base\[[lindex $bits end]:[lindex $bits 0]\]"
            if {[llength $bits] == 1} {
                set label "$base\[[lindex $bits 0]\]"
            }
        }
        set first [lindex $positions 0]
        set last [lindex $positions end]
        set axis [expr {$edge in {west east} ? "y" : "x"}]
        if {[llength $positions] == 1} {
            set place "$axis [microns $first]"
        } else {
            set place "$axis [microns $first] to [microns $last]"
        }
        set direction [dict get $direction_of $key]
        set direction [expr {$direction eq "input" ? "in" : $direction eq "output" ? "out" : $direction}]
        lappend rows [list [lsearch $edges $edge] $first $label $direction [llength $members] $edge $layer $place]
    }
    set rows [lsort -real -index 1 $rows]
    set rows [lsort -integer -index 0 $rows]
    return [lmap row $rows {lrange $row 2 end}]
}

# ----------------------------------------------------------------------------
# Supply straps and blockages
# ----------------------------------------------------------------------------

# Straps are the supply rectangles that cross the whole outline
proc supply_rows {level lef} {
    global epsilon
    lassign [dict get $lef size] width height
    set rows {}
    dict for {name pin} [dict get $lef pins] {
        if {[dict get $pin use] ni {POWER GROUND}} {
            continue
        }
        set straps {}
        foreach rect [dict get $pin rects] {
            lassign $rect layer x1 y1 x2 y2
            if {$y1 <= $epsilon && $y2 >= $height - $epsilon && $x2 - $x1 < $width / 2} {
                dict lappend straps [list $layer vertical] [list [expr {$x2 - $x1}] [expr {($x1 + $x2) / 2.0}]]
            } elseif {$x1 <= $epsilon && $x2 >= $width - $epsilon && $y2 - $y1 < $height / 2} {
                dict lappend straps [list $layer horizontal] [list [expr {$y2 - $y1}] [expr {($y1 + $y2) / 2.0}]]
            }
        }
        if {![dict size $straps]} {
            error "handoff_tables: supply pin $name of $level has no strap across the outline"
        }
        dict for {key found} $straps {
            lassign $key layer orientation
            set strap_widths [lsort -unique -real [lmap strap $found {format %.2f [lindex $strap 0]}]]
            set centres [lsort -unique -real [lmap strap $found {format %.3f [lindex $strap 1]}]]
            set pitches {}
            foreach previous [lrange $centres 0 end-1] next [lrange $centres 1 end] {
                lappend pitches [format %.2f [expr {$next - $previous}]]
            }
            set pitch [join [lmap value [lsort -unique -real $pitches] {microns $value}] ", "]
            if {$pitch eq ""} {
                set pitch -
            }
            lappend rows [list $level $name $layer $orientation [llength $centres] \
                [join [lmap value $strap_widths {microns $value}] ", "] $pitch [microns [lindex $centres 0]]]
        }
    }
    return [lsort -index 1 $rows]
}

# Layers that an obstruction covers across the whole outline, and any other
proc blockage_text {lef} {
    global epsilon
    lassign [dict get $lef size] width height
    set whole {}
    set partial {}
    foreach rect [dict get $lef obstructions] {
        lassign $rect layer x1 y1 x2 y2
        if {$x1 <= $epsilon && $y1 <= $epsilon && $x2 >= $width - $epsilon && $y2 >= $height - $epsilon} {
            lappend whole $layer
        } else {
            lappend partial $layer
        }
    }
    set parts {}
    if {[llength $whole]} {
        lappend parts "[layer_range $whole] whole"
    }
    if {[llength $partial]} {
        lappend parts "[layer_range $partial] in part"
    }
    if {![llength $parts]} {
        return none
    }
    return [join $parts ", "]
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

foreach level $levels {
    set lef_of($level) [parse_lef $handoff/$level/$level.lef]
    foreach corner $corners {
        set insertion($level,$corner) [parse_insertion $handoff/$level/${level}_$corner.lib]
    }
}

puts ".. Generated by flow/handoff_tables.tcl from the hand-off views of: $run"
puts ""

set rows {}
foreach level $levels {
    set lef $lef_of($level)
    lassign [dict get $lef size] width height
    set pin_layers {}
    set supply_layers {}
    dict for {name pin} [dict get $lef pins] {
        foreach rect [dict get $pin rects] {
            if {[dict get $pin use] in {POWER GROUND}} {
                lappend supply_layers [lindex $rect 0]
            } else {
                lappend pin_layers [lindex $rect 0]
            }
        }
    }
    lappend rows [list $level "[microns $width] x [microns $height]" [layer_range $pin_layers] \
        [layer_range $supply_layers] [blockage_text $lef]]
}
print_table "Abstracts ($run)" {Level "Size (um)" "Signal pins" "Supply pins" "Obstructions"} $rows

foreach level $levels {
    print_table "Pins of $level ($run)" {Pins Dir Count Edge Layer "Centres (um)"} [pin_rows $lef_of($level)]
}

set rows {}
foreach level $levels {
    lappend rows {*}[supply_rows $level $lef_of($level)]
}
print_table "Supply straps ($run)" {Level Net Layer Direction Straps "Width (um)" "Pitch (um)" "First (um)"} $rows

set rows {}
foreach level $levels {
    foreach clock [dict keys $insertion($level,slow)] {
        foreach corner $corners {
            if {![dict exists $insertion($level,$corner) $clock]} {
                error "handoff_tables: no clock tree path of $clock in the $corner view of $level"
            }
            lassign [dict get $insertion($level,$corner) $clock] min_rise min_fall max_rise max_fall
            lappend rows [list $level $clock $corner \
                [format %.3f [expr {min($min_rise, $min_fall)}]] \
                [format %.3f [expr {($min_rise + $min_fall + $max_rise + $max_fall) / 4.0}]] \
                [format %.3f [expr {max($max_rise, $max_fall)}]]]
        }
    }
}
print_table "Clock insertion delay ($run)" {Level Clock Corner "Least (ns)" "Mean (ns)" "Most (ns)"} $rows
