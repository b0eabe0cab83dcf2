# ============================================================================
# outline.tcl  Die ratio, channels and the top's strip budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Top die
# ----------------------------------------------------------------------------

set aspect_ratio       1.6

# Channels of the partition array, on the track pitches of Metal2 and Metal3
set channel_x          39.84
set channel_y          39.90

# Strips beside the array and bands above and below it, as totals with the
# die margins. The partition's width follows from them and the ratio.
set strips_total       300.0
set bands_total        180.0

# Share of the strips west of the array. The east strip holds the
# correction SRAM on its side and the logic beyond it.
set west_strip         100.0

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

# Core area at RTL freeze: standard cells and macros at 53%
set frozen_core_area   1681245.0
