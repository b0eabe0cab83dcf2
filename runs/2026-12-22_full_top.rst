.. ============================================================================
.. 2026-12-22_full_top.rst  First full pass of the top level, up to global route
.. ============================================================================

=====================================
First full pass of garda_rfi
=====================================

The top was placed again with the views of the finished partition, its
chains were stitched and its clock trees built. Its global route after the
tree did not converge in this session, so the top has no detailed route,
GDS or sign-off run yet. Timing is at the slow corner (setup) and the fast
corner (hold), with 5% OCV and the SDC's uncertainty, from estimated
parasitics and propagated clocks.

1. Placement and scan
=====================

Placed with the partition's routed views, the top's worst setup slack is
-0.01 ns (TNS -0.01 ns). The chains were stitched on the placed database:
chains 0 to 15 run through the partitions (871 or 872 flip-flops each), four
chains of the top's clk flip-flops hold 680 each and the axi_aclk chain 96.
The stage's check found every flip-flop on a chain, none over 1,000 and none
ending on a synchronizer's first stage, and the shift simulation found all
21 chains at their listed lengths on the stitched netlist (with the
partition's routed netlist).

2. Clock trees
==============

One tree from clk serves the top's flip-flops, its clock gates, the
correction SRAM and the four partitions' clock pins, and axi_aclk has its
own. The tree builder made a macro tree for the partitions, the SRAM and the
clock gates, and a register tree of 20 levels for the rest.

.. code-block:: none

   [INFO CTS-0011]  Clock net "clk" for macros has 17 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1074 sinks.
     1.542 ^ u_part1/clk (garda_part)                                 fast corner
     3.225 ^ u_return.first_data[70]$_SDFF_PN0_/CLK (sg13g2_sdfrbpq_1)  fast corner

The partitions' pins are clocked about 1.7 ns before the top's registers at
the fast corner (the partition's own tree adds 0.8 to 1.0 ns inside), so
every path from a partition's ``beam_`` outputs into the return stations misses
hold. Repairing it took 614 hold buffers, or 3,200 with the vertical channel
kept free of rows, and they crowded the channels. In the last run hold was
left unrepaired.

.. table:: Top after the clock tree

   ========================================  ==============  =============  ===========
   Run                                       Slow setup WNS  Fast hold WNS  Hold repair
   ========================================  ==============  =============  ===========
   both channels with rows                   -0.236          +0.041         614 buffers
   vertical channel wires only               -0.963          -0.039         3,200
   both channels with rows, no hold repair   -0.051          -0.954         none
   ========================================  ==============  =============  ===========

3. Global route
===============

Before the tree, the top routed globally with no overflow (3.6 minutes).
After the tree, global route of the first and the last run above went
through round after round of 50 congestion iterations, for 20 and 16
minutes, without converging, and was stopped. The second run was stopped
once its hold repair was known. A count of the cells in the channels of the last run shows why:

.. table:: Cells in the channels after the tree

   ======================  ==================  ====================
   Kind                    Vertical channel    Horizontal channel
   ======================  ==================  ====================
   clock buffers           203                 75
   flip-flops              16                  237
   repeaters and buffers   75                  115
   ======================  ==================  ====================

The soft blockage kept global placement out of the channels, but detailed
placement and the tree builder put flip-flops and clock buffers there, whose
pins and rails take the tracks that the vector bus and the returns need. The
scan order was changed to snake through bands 200 um tall instead of single
rows, so that a chain crosses the array once a band; this did not change the
outcome, so the channels' cells are the cause to remove next.

A last trial made both channels wires only again, but for their crossing.
Its detailed placement failed, because global placement had put flip-flops
of u_part3's distribution station in the vertical channel, more than the
legalizer's reach from any row:

.. code-block:: none

   [INFO DPL-0035]  u_distribution.g_station\[3\].data_q\[36\]$_DFF_P_
   [INFO DPL-0035]  u_distribution.g_station\[3\].ref_q\[1\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

So global placement does not keep cells out of the channels under either
kind of blockage here. The stations of u_part2 and u_part3 are pulled toward
those partitions' ``vec_`` pins, which face the vertical channel.

4. Open
=======

- The channels must hold repeaters only: the distribution stations of
  u_part2 and u_part3 need a fence (or region) outside the channels, and the
  tree builder's branch buffers must stay out of them too.
- The tree must clock the partitions' pins later, by their own insertion
  delay, than the top's registers, or the returns need a hold margin in
  their stations.
- Detailed route, fill, GDS and the whole sign-off run of the top, and flat
  timing across both levels, are not run.
