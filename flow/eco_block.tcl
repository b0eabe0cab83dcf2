# ============================================================================
# eco_block.tcl  Synthesis of the ECO's patch logic
# ============================================================================

yosys -import

set cell_lib $::env(CELL_LIB)
set netlist  $::env(BLOCK_NETLIST)
read_liberty -lib $cell_lib

set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use_args -dont_use $cell
}

# ----------------------------------------------------------------------------
# Elaboration and coarse synthesis
# ----------------------------------------------------------------------------

read_verilog $::env(BLOCK_SOURCE)

synth -run :fine
opt -fast -full

# The partition's Sklansky adders are left out. The patch's sums are at most
# 16 bits wide, and the prefix trees cost a fifth more cells for 0.3 ns.
techmap
opt -fast -purge
yosys rename -wire
opt -purge

# ----------------------------------------------------------------------------
# Flops and logic
# ----------------------------------------------------------------------------

dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# ABC's default script, which maps for area. The patch must stay within the
# ECO's change limit, and only leak_shrink lies on a closed path.
abc -liberty $cell_lib {*}$dont_use_args
opt_clean -purge

select -assert-none {t:$*}
tee -o [file dirname $netlist]/eco_block_stat.txt stat -liberty $cell_lib
write_verilog -noexpr -nohex -nodec -noattr $netlist.tmp
file rename -force $netlist.tmp $netlist
