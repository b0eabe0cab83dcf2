# ============================================================================
# garda_part_func.sdc  Functional mode constraints of the partition
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 7.518 [get_ports clk]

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
    # Sign-off holds the test controls at their functional values. The flow
    # leaves them free, so that hold repair also covers the shift paths.
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous and synchronized inside the partition. It is bounded
# from its pin, to the synchronizer and through the test_mode bypass to every
# register, and has no external delay of its own.
set_input_delay -clock clk 0.000 [get_ports rst_n]
set_max_delay   7.500 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on an asynchronous input
set_false_path  -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Vector, beam and configuration buses
set_input_delay  {*}$core -max 4.000 [get_ports {vec_* cfg_req_*}]
set_input_delay  {*}$core -min 0.000 [get_ports {vec_* cfg_req_*}]
set_output_delay {*}$core -max 4.000 [get_ports {beam_* cfg_rsp_*}]
set_output_delay {*}$core -min 0.000 [get_ports {beam_* cfg_rsp_*}]

# Scan and test, a quarter of the clk period
set_input_delay  {*}$core -max 1.880 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$core -min 0.000 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core -max 1.880 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0.000 [get_ports scan_out[*]]
