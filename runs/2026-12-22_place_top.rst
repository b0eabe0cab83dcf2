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

3. What follows
===============

The cells of each strip have to be kept near the array (most of each strip
is spare width that the 1.6:1 ratio adds), so that no gate of the return
merge can drift across the die. The return merge also needs its selects
from registers in the east strip alone. The placed top is therefore not yet
within 5% of the period, and this stays open.

Not run here: clock trees, routing and extraction.
