# ============================================================================
# garda_part_shift.sdc  Scan shift mode constraints of the partition
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 40.000 [get_ports clk]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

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
    # Sign-off holds the partition in shift. The flow leaves the test
    # controls free and times shift and capture together.
    set_case_analysis 1 [get_ports {test_mode scan_en}]
}

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous. In test mode it bypasses the synchronizer and
# reaches every register directly. It is bounded from its pin and has no
# external delay of its own.
set_input_delay -clock clk 0.000 [get_ports rst_n]
set_max_delay   7.500 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on an asynchronous input
set_false_path  -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# A quarter of the shift period on every port
set inputs  [get_ports {vec_* cfg_req_* scan_en test_mode scan_in[*]}]
set outputs [get_ports {beam_* cfg_rsp_* scan_out[*]}]

set_input_delay  {*}$core -max 10.000 $inputs
set_input_delay  {*}$core -min  0.000 $inputs
set_output_delay {*}$core -max 10.000 $outputs
set_output_delay {*}$core -min  0.000 $outputs
