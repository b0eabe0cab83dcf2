# ============================================================================
# eco_generic.tcl  Generic-gate netlist for comparing register cones
# ============================================================================

# The steps of flow/synth.tcl up to logic mapping, so that logic that the
# change leaves alone reads the same in both netlists. ABC's mapping is
# global and is left out.

yosys -import

set cell_lib $::env(CELL_LIB)
read_liberty -lib $cell_lib
foreach lib $::env(MACRO_LIBS) {
    read_liberty -lib $lib
}

set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use_args -dont_use $cell
}

# ----------------------------------------------------------------------------
# Elaboration and coarse synthesis
# ----------------------------------------------------------------------------

set design $::env(DESIGN)
read_slang --threads $::env(NUM_THREADS) --top $design --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

if {[llength $::env(KEEP_MODULES)]} {
    synth -top $design -booth -run :fine
    foreach module $::env(KEEP_MODULES) {
        select -assert-any "=$module\$*"
        setattr -mod -set keep_hierarchy 1 "=$module\$*"
    }
}
synth -top $design -flatten -booth -run coarse:fine

opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/sklansky.v
opt -fast -purge
yosys rename -wire
opt -purge

# ----------------------------------------------------------------------------
# Flops and netlist
# ----------------------------------------------------------------------------

dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero
delete t:\$scopeinfo
opt_clean -purge

write_verilog -noexpr -nohex -nodec -noattr $::env(GENERIC_NETLIST).tmp
file rename -force $::env(GENERIC_NETLIST).tmp $::env(GENERIC_NETLIST)
