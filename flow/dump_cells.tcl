# ============================================================================
# dump_cells.tcl  Standard cells of a database, one line each, for pictures
# ============================================================================
#
# Usage: openroad -exit -no_init -no_splash dump_cells.tcl
#        with DUMP_SOURCE (database) and DUMP_OUT (text file) in the
#        environment. Each line: name master x y width height (database
#        units). Fill, tap and decap cells and macros are left out.

read_db $::env(DUMP_SOURCE)
set handle [open $::env(DUMP_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[string match "*fill*" $name] || [string match "*tap*" $name] || [string match "*decap*" $name]} continue
    lassign [$inst getLocation] x y
    puts $handle "[$inst getName] $name $x $y [$master getWidth] [$master getHeight]"
}
close $handle
