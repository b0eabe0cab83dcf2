# ============================================================================
# garda_rfi_func.sdc  Functional mode constraints of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# axi_aclk is derived from the source of clk and its rising edges coincide
# with those of clk, so the two clocks are timed together and every crossing
# between them is an ordinary synchronous path.
create_clock -name clk      -period  7.518 [get_ports clk]
create_clock -name axi_aclk -period 15.036 [get_ports axi_aclk]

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
    # Sign-off holds the test controls at their functional values. The flow
    # leaves them free, so that hold repair also covers the shift paths.
    set_case_analysis 0 [get_ports {test_mode scan_en}]
} else {
    # test_mode and scan_en are static in each mode, and sign-off holds them
    # at their values by case analysis, so no path from either pin is timed
    # there. The flow leaves them free only so that the paths that each value
    # selects (capture, shift and the reset bypass) are all repaired. Both
    # change only in test, with the clock at the shift period, which bounds
    # their own paths here.
    set_max_delay 40.000 -from [get_ports {test_mode scan_en}]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set resets [get_ports {rst_n axi_aresetn}]

# Both resets are asynchronous inputs, synchronized in every domain that they
# clear. Each is bounded from its pin, to the synchronizers and through the
# test_mode bypass to every register, and has no external delay of its own.
set_input_delay -clock clk      0.000 [get_ports rst_n]
set_input_delay -clock axi_aclk 0.000 [get_ports axi_aresetn]
set_max_delay   7.500 -ignore_clock_latency -from $resets
# No hold check on an asynchronous input
set_false_path  -hold -from $resets

if {![info exists ::SIGNOFF_MODE]} {
    # With test_mode free, the reset bypass passes each reset pin straight to
    # the AXI readies. With test_mode low no such path exists, since every
    # output comes from a register, so the flow leaves these paths untimed.
    set_false_path -from $resets -to [all_outputs]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core    [at_mean_arrival clk]
set control [at_mean_arrival axi_aclk]

# Ingress, reference and egress
set_input_delay  {*}$core    -max 3.400 [get_ports in_*]
set_input_delay  {*}$core    -min 0.000 [get_ports in_*]
set_input_delay  {*}$core    -max 3.800 [get_ports ref_*]
set_input_delay  {*}$core    -min 0.000 [get_ports ref_*]
set_output_delay {*}$core    -max 3.000 [get_ports out_*]
set_output_delay {*}$core    -min 0.000 [get_ports out_*]

# AXI4-Lite
set axi_inputs  [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay  {*}$control -max 7.500 $axi_inputs
set_input_delay  {*}$control -min 0.000 $axi_inputs
set_output_delay {*}$control -max 7.500 $axi_outputs
set_output_delay {*}$control -min 0.000 $axi_outputs

# Scan and test, a quarter of the clk period
set_input_delay  {*}$core    -max 1.880 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$core    -min 0.000 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core    -max 1.880 [get_ports scan_out[*]]
set_output_delay {*}$core    -min 0.000 [get_ports scan_out[*]]
