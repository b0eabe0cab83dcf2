# ============================================================================
# flat_timing_uncertainty.sdc  Setup uncertainty that no layout meets
# ============================================================================

# Read after the mode's own constraints, this takes most of a clk period
# from every setup check, so flat timing must fail on it
set_clock_uncertainty -setup 5.000 [all_clocks]
