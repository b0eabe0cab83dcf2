.. ============================================================================
.. 2026-12-22_place_top.rst  Placement and global route of the top level
.. ============================================================================

=======================================
Placement and global route of garda_rfi
=======================================

The top was placed with the partitions as abstracts written from the placed
partition, and globally routed to judge the channels between the
partitions (design review R3). Timing is at the slow corner with estimated
parasitics after placement and global-route parasitics after routing, ideal
clocks, 5% OCV and the 225 ps uncertainty.

1. Channels
===========

The first global route of the trial floorplan overflowed in 23,490 cells.
More than 10,000 of them came from nets that the router took across the
blocked partitions, and most of the rest from cells that the placer had put
in the 40 um channels, whose rails and pins crowded the vector bus. The
channels were then made wires only (no rows, a hard blockage over each), and
the top's layer adjustments were lowered to 0.3 on Metal2 and Metal3 and 0.1
above. The next global route converged with no overflow.

.. table:: Global route of the top

   ===========================================  ===========  ==============
   Run                                          Overflow     WNS (ns)
   ===========================================  ===========  ==============
   trial floorplan, cells in the channels       23,490       -
   channels wires only                          0            -4.68
   Sklansky adders, rows cut beside the SRAM    0            -2.58
   second return stations moved to corners      270          -9.40
   strips cut to the logic next to the array    0            -3.31
   ===========================================  ===========  ==============

The first two rows come from the netlist before the Sklansky change, with a
working copy of the top's SDC that lacked the flow-only test_mode
exceptions, and were not committed as such. The next two are the runs at
commits df4f645 and 47e71ae of the run table, and the last a trial on
df4f645 with the strips cut, which was not committed.

The congestion map shows the horizontal channel, which carries the vector
bus, as the busiest part of the die, and the vertical channel well below its
capacity, since only the vector stubs and no return cross the centre of the
array.

.. image:: images/garda_rfi_congestion.png

2. Timing
=========

With the correction unit's adders built as prefix trees, the correction
unit's own paths left the worst ten of the clk group. The worst paths of
each group are now ones that cross the die:

.. code-block:: none

   u_correction.beam[8]/D        6.91    9.61   -2.70 (VIOLATED)
   u_part0/test_mode             3.38    5.16   -1.78 (VIOLATED)
   u_ingress.guard[0]/RESET_B    7.26    7.97   -0.70 (VIOLATED)

The first is the merge of the returned beams. Its select gate was placed in
the west strip, 3.3 mm from the merge register, because its other inputs
come from buffers that the placer left there, so the path runs across the
die and back. Two of its nets have 0.5 and 0.7 pF with no repeater, since
they cross the partition array, where the top has no rows. The trial of
moving the second return stations of u_part0 and u_part1 to the array's
outer corners after global placement did not change this path and raised
the global-route overflow to 270, so it was taken out again. Keeping rows only within 200 um west and 480 um
east of the array, with a corridor to the stream pins, made it worse (-5.11
ns placed, -3.31 ns at global route), because the returns of u_part0 and
u_part1 then had fewer places for repeaters along the bands, so that trial
was taken out as well. Moving the last taps of the vector-record delay line,
which select the merge register, next to that register after global
placement left the path at -2.73 ns, so the select is not what pulls the
merge gate west. The buffers on the gate's data inputs sit in the west
strip, and why repair puts them there is not yet known.

The second is test_mode, which is static in every mode and held by case
analysis in sign-off, reaching the partitions' test_mode pins. The third is
the reset bound of 7.5 ns from rst_n through the reset bypass to the ingress
registers, which exists only with test_mode high, as in scan shift.

3. Return merge, channel rows and the correction unit
======================================================

The merge of the returned beams gated each station's 58 data bits with its
valid bit, so the valid register of u_part1 fanned out to gates that the
placer spread between the west and east strips. The first return station
now clears every beat that is not valid, next to its partition, and the
merge is a plain OR of the four second stations. The channels kept no rows,
so no net that crossed the array could be repeated there. They now keep
their rows under a soft blockage, which global placement leaves to the
wires while repair and the clock tree can use them, and a TopMetal1 strap
runs down the middle of the vertical channel to feed its short rows.

With the merge gone from the worst paths, the correction unit's multiplier
was next. Its operand select and the shifter of the rounding constant lay
on the multiplier's and the sums' paths, and the unit's cells were spread
over 2.4 mm of the east strip. The operand and the rounding constant are
now registered a cycle ahead (the bench passes unchanged, with the same
latency), and the top is placed at a density of 0.75, which keeps each
unit's cells together. Port buffers are moved back onto their pins after
global placement, and series of three or more single-fanout rebuffer cells
that repair_timing leaves are removed again (16 cells).

test_mode reached the partitions' test_mode pins 1.3 to 1.7 ns late,
against the partition view's setup of 3.89 ns at that pin. Sign-off holds
test_mode constant in both modes, so no such path is timed there, and the
flow SDC now treats it as a false path as well. Repeating every net at
400 um (repair_design -max_wire_length) was tried for the same path, put
so many repeaters into the channels that global route overflowed in 5,641
cells, and was taken out.

.. table:: Trials on the top (slow corner, estimated parasitics)

   ============================================  ========  ========  ===========  ========
   Run                                           WNS (ns)  TNS (ns)  Groute WNS   Overflow
   ============================================  ========  ========  ===========  ========
   before (commit df4f645)                       -2.73     -91.59    -2.58        0
   OR merge, channel rows                        -1.77     -141.70   -2.97        0
   operand and constant registered, buffers      -1.32     -67.36    -3.00        0
   density 0.75, nets repeated every 400 um      -1.66     -8.66     -6.78        5,641
   density 0.75, test_mode false in the flow     -0.00     -0.00     -3.66        0
   ============================================  ========  ========  ===========  ========

The last row is commit a23be56, the others were trials on its way. Placed
setup is now within 5% of the period at the top as well. The global-route
estimate is worse by 3.66 ns; these paths are read and repaired in the
routing stage, which repairs timing again on global-route parasitics.

.. image:: images/garda_rfi_congestion.png

4. Not run here
===============

Clock trees, routing and extraction of the top are recorded with the first
full pass.
