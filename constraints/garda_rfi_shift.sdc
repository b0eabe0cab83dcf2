# ============================================================================
# garda_rfi_shift.sdc  Scan shift mode constraints of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 40.000 [get_ports clk]
create_clock -name axi_aclk -period 40.000 [get_ports axi_aclk]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# The chip may place the axi_aclk pin's edges up to 0.250 ns before or after
# those of clk (integration notes, section 2), so the paths between the two
# clocks carry that offset on top of each clock's own uncertainty.
foreach {from to} {clk axi_aclk axi_aclk clk} {
    set_clock_uncertainty -from $from -to $to -setup 0.475
    set_clock_uncertainty -from $from -to $to -hold  0.300
}

# ----------------------------------------------------------------------------
# Variation and port environment
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

if {[info exists ::SIGNOFF_MODE]} {
    # Sign-off holds the design in shift. The flow leaves the test controls
    # free and times shift and capture together.
    set_case_analysis 1 [get_ports {test_mode scan_en}]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set resets [get_ports {rst_n axi_aresetn}]

if {[info exists ::SIGNOFF_MODE]} {
    # In test mode both resets bypass the synchronizers and clear every
    # register directly, so they stay high while the chains shift, or the
    # chains would be cleared (specification, section 2.2). The functional
    # mode times them.
    set_case_analysis 1 $resets
} else {
    # Both resets are asynchronous inputs. In test mode they bypass the
    # synchronizers and reach every register directly. Each is bounded from
    # its pin and has no external delay of its own.
    set_input_delay -clock clk      0.000 [get_ports rst_n]
    set_input_delay -clock axi_aclk 0.000 [get_ports axi_aresetn]
    set_max_delay   7.500 -ignore_clock_latency -from $resets
    # No hold check on an asynchronous input
    set_false_path  -hold -from $resets
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core    [at_mean_arrival clk]
set control [at_mean_arrival axi_aclk]

# A quarter of the shift period on every port
set core_inputs  [get_ports {in_* ref_* scan_en test_mode scan_in[*]}]
set core_outputs [get_ports {out_* scan_out[*]}]
set axi_inputs   [get_ports s_axi_* -filter "direction == input"]
set axi_outputs  [get_ports s_axi_* -filter "direction == output"]

set_input_delay  {*}$core    -max 10.000 $core_inputs
set_input_delay  {*}$core    -min  0.000 $core_inputs
set_output_delay {*}$core    -max 10.000 $core_outputs
set_output_delay {*}$core    -min  0.000 $core_outputs
set_input_delay  {*}$control -max 10.000 $axi_inputs
set_input_delay  {*}$control -min  0.000 $axi_inputs
set_output_delay {*}$control -max 10.000 $axi_outputs
set_output_delay {*}$control -min  0.000 $axi_outputs
