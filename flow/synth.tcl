# ============================================================================
# synth.tcl  Yosys synthesis of one design level
# ============================================================================

yosys -import

set design     $::env(DESIGN)
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $result_dir $report_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set cell_lib $::env(CELL_LIB)
set liberty_args [list -liberty $cell_lib]
read_liberty -lib $cell_lib
foreach lib $::env(MACRO_LIBS) {
    read_liberty -lib $lib
    lappend liberty_args -liberty $lib
}

set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use_args -dont_use $cell
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

# Each black box is elaborated alone for its ports, and then emptied
foreach module $::env(BLACKBOXES) {
    read_slang --threads $::env(NUM_THREADS) --top $module --ignore-assertions {*}$::env(BLACKBOX_FILES)
    blackbox $module
}

read_slang --threads $::env(NUM_THREADS) --top $design --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)

# Yosys-slang leaves init attributes on registers, which no ASIC flop honours
setattr -unset init
hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Coarse synthesis
# ----------------------------------------------------------------------------

# Slang makes a module for every instance, named after its path, so kept
# modules are found by the name that the RTL gives them.
set booth [expr {$::env(BOOTH) ? "-booth" : ""}]
if {[llength $::env(KEEP_MODULES)]} {
    synth -top $design {*}$booth -run :fine
    foreach module $::env(KEEP_MODULES) {
        select -assert-any "=$module\$*"
        setattr -mod -set keep_hierarchy 1 "=$module\$*"
    }
}
synth -top $design -flatten {*}$booth -run coarse:fine

select -assert-none {t:$dlatch} {t:$adlatch} {t:$dlatchsr}

opt -fast -full
memory_map
opt -full

# Wide adders as Sklansky prefix trees. The default carry chain ripples at
# about 0.15 ns a bit at the slow corner, so a 44-bit sum took 7 ns.
techmap -map +/techmap.v -map +/choices/sklansky.v
opt -fast -purge

# Registers named after the signals they hold
yosys rename -wire
opt -purge

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

# The plain flops left to dfflibmap, sg13g2_dfrbp_1 and sg13g2_dfrbpq_1, each
# have a scan twin (sg13g2_sdfrbp_1, sg13g2_sdfrbpq_1) for scan_replace.
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
select -assert-none {t:$_*FF*} {t:$_DLATCH*} t:sg13g2_dl* t:sg13g2_sdf* t:sg13g2_dfrbp_2 t:sg13g2_dfrbpq_2

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

setundef -zero

# Delay-oriented mapping with buffering and sizing. ABC's default script
# recovers area at the cost of slow logic on this kit.
set abc_script $result_dir/abc.script
set handle [open $abc_script w]
puts $handle "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $handle

set abc_constr $result_dir/abc.constr
set handle [open $abc_constr w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)\nset_load $::env(ABC_LOAD_FF)"
close $handle

abc -script $abc_script -liberty $cell_lib {*}$dont_use_args -constr $abc_constr

# ABC's buffer trees are rebuilt by repair_design after placement, where
# wire loads are known, so they are taken out here when asked for.
if {$::env(REMOVE_BUFFERS)} {
    set buffer_map $result_dir/remove_buffers.v
    set handle [open $buffer_map w]
    foreach cell $::env(BUFFER_CELLS) {
        puts $handle "module $cell (input A, output X);\n    assign X = A;\nendmodule"
    }
    close $handle
    techmap -map $buffer_map
    opt_clean
}

splitnets
opt_clean -purge

# ----------------------------------------------------------------------------
# Ties and ports
# ----------------------------------------------------------------------------

hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(PORT_BUFFER_CELL)

# ----------------------------------------------------------------------------
# Module names
# ----------------------------------------------------------------------------

# Kept modules take the RTL's name, numbered where there are several copies
set copies {}
foreach module [lsort [tee -q -s result.string select -list-mod =* =A:blackbox %d]] {
    if {[regexp {^([^$]+)\$} $module -> base]} {
        dict lappend copies $base $module
    }
}
dict for {base modules} $copies {
    set index 0
    foreach module $modules {
        set name [expr {[llength $modules] == 1 ? $base : "${base}_$index"}]
        yosys rename $module $name
        chtype -map $module $name
        incr index
    }
}

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat -top $design {*}$liberty_args

write_verilog -noexpr -nohex -nodec -noattr $result_dir/1_synth.v.tmp

# Cell counts with and without buffers, over the flattened hierarchy
design -save mapped
setattr -mod -unset keep_hierarchy
flatten
hierarchy -top $design
set all_cells [llength [tee -q -s result.string select -list t:* {t:$scopeinfo} %d]]
set buffers 0
foreach cell $::env(BUFFER_CELLS) {
    incr buffers [llength [tee -q -s result.string select -list t:$cell]]
}
design -load mapped

set handle [open $report_dir/synth_stat.txt a]
puts $handle [format "Total cells (flat):            %7d" $all_cells]
puts $handle [format "Total cells without buffers:   %7d" [expr {$all_cells - $buffers}]]
close $handle

file rename -force $result_dir/1_synth.v.tmp $result_dir/1_synth.v
