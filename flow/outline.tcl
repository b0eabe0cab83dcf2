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
# die margins. The partition's width follows from them and the ratio, and
# only S/2 - 0.8 B enters it. With strips of 300 um the correction unit and
# its multiplier spread along a 193 um east strip and into the south band
# (setup -2.62 ns at placement). A west strip of 100 um held about 390
# vertical tracks where about 440 nets of the stream ingress and the
# distribution stations cross it at the channel's height, so the strips
# take 490 um, and the bands, which hold little logic, give up the height
# that keeps the die inside its area goal.
set strips_total       490.0
set bands_total        221.25

# Share of the strips west of the array. The east strip holds the
# correction SRAM on its side and the logic beyond it.
set west_strip         160.0

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

# Core area at RTL freeze: standard cells and macros at 53%
set frozen_core_area   1681245.0
