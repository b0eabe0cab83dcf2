.. ============================================================================
.. 2026-12-27_route_hotspot.rst  The detailed route's hot spot in the east strip
.. ============================================================================

=====================================================
Top level: the detailed route's hot spot in the strip
=====================================================

This record covers the routed repair's second round at the top (commit
``f063222``), the routes of both tops on the RTL of ``7b7b88e`` and the
flow of ``17f7167``, where the detailed route spends its time, and two
trials of the floorplan. All runs use 8 threads, the tree stage 1, unless
a run says otherwise; placement and global route gave byte-identical
databases at 6, 7 and 8 threads in earlier runs, the detailed route is
repeatable only at its own thread count.

1. The routed repair's second round
===================================

At the top the routed repair repairs antennas in a session of its own
(REPAIR_ANTENNAS_APART=1), which ends the first round and starts the
second. That session ran with REPAIR_STEP=antennas in its environment and
passed it on, so the second round repeated the antenna step on the routed
database instead of repairing (run record "Top level: rebuffers kept at
global route", section 4). Commit ``f063222`` starts the next round with
REPAIR_STEP removed. The partitions have no antenna session, and there
the changed line has no effect: the partition's and the late change's
partition's routed-repair stages, run again on the changed script in a
folder of their own, wrote databases byte-identical to the signed-off
ones (830 s and 1,186 s at 8 threads), so their later stages and their
sign-off stand.

2. Both tops on the flow of ``17f7167``
=======================================

The frozen top's stages up to global route are those of the earlier
record (section 5 there); the late change's top was built again from its
floorplan on the flow of ``17f7167``.

.. table:: Worst slow setup and fast hold by stage, RTL of ``7b7b88e`` (ns)

   ==================  =======================  =======================
   Stage               frozen top               late change's top
   ==================  =======================  =======================
   placement           -0.53 (TNS -6.97)        -0.18 (TNS -2.05)
   tree                -0.023 / +0.041          -0.058 / +0.035
   global-route stage  -1.002 / -0.085          **-1.155** / -0.045
   global-route TNS    -8.87                    -33.17
   ==================  =======================  =======================

The late change's top lost 0.12 ns against the same RTL on the flow of
``7b7b88e`` (-1.032 ns, TNS -10.31), in the correction multiplier again
(u_correction.beam[56] to u_cmul.im_im_low[34]): the path climbs from
the register at y = 1,410 um down to y = 915 um and back up to the
endpoint at y = 1,497 um, whose D input is driven by a nand2_2 from
about 320 um away (0.100 pF, 0.425 ns).

Both detailed routes ran side by side and converged far more slowly than
the late change's top on the flow of ``7b7b88e`` (39,094 violations, then
8 after 14 iterations in 4,386 s):

.. table:: Detailed route, violations after each iteration

   ==========  ===================================  =====================
   Iteration   frozen top                           late change's top
   ==========  ===================================  =====================
   0           44,496                               53,554
   1           36,261 (53 min from the start)       45,283 (67 min)
   2           34,126 (80 min)                      43,605 (93 min)
   3           13,835 (120 min)                     20,628 (136 min)
   4           9,996 (155 min)                      stopped after 146 min
   5           7,294 (180 min)                      -
   6           6,617 (203 min)                      -
   ==========  ===================================  =====================

Each iteration from the second on took 23 to 43 minutes, waiting on the
few workers in one corner of the strip (section 3). Neither route could
end within the time left to this session, and both were stopped: the
frozen top's after 3 h 37 min in its seventh iteration.

3. Where the route spends its time
==================================

The violations lie in the east strip beside the correction SRAM. Of the
13,477 markers in the frozen top's report after iteration 3, the densest 40 um squares
are at x = 3,640 to 3,720 um and y = 960 to 1,040 um, east of the SRAM's
lower half (the SRAM stands at x = 3,478 to 3,597 um and y = 884 to 1,481
um, and the strip is 180 um wide beside it); the late change's top has
its hot spot in the same squares. They are Metal2 shorts and spacing
(7,138 and 3,044), then Metal3 shorts (1,877). In the window x = 3,620 to
3,760 um, y = 920 to 1,080 um, 848 of the nets with markers after the
frozen top's iteration 4 have every pin within 50 um of it (9,470
markers) and 270 reach beyond it (2,300): the hot spot is the
multiplier's own logic, packed too tightly, not wires passing through.

The window's cells by stage (area of the cells whose centres lie in it,
against the window's 22,400 um2; pins of signal nets per um2):

.. table:: Cells in the window x = 3,620 to 3,760 um, y = 920 to 1,080 um

   ======================================  ===========  ===========  ===========
   Build                                   placement    tree         global route
   ======================================  ===========  ===========  ===========
   frozen top, flow ``17f7167``            72.2%        78.6%        **90.3%**
   buffers in it                           9.8%         15.1%        24.1%
   pins per um2                            0.171        0.179        0.195
   late change's top, flow ``17f7167``     70.8%        82.0%        **91.1%**
   buffers in it                           10.1%        20.5%        29.0%
   late change's top, no mouth blockage    68.0%        73.8%        77.4%
   buffers in it                           8.2%         13.3%        16.2%
   frozen top, flow ``104de13``            -            -            79.9%
   late change's top, flow ``104de13``     -            -            83.4%
   ======================================  ===========  ===========  ===========

Placement leaves the window at 68 to 72%; the tree stage and the
global-route stage's setup repair each add buffers there. The tree stage
of the late change's top on the flow of ``17f7167`` put 1,599 delay
buffers (sg13g2_buf_2) ahead of 154 early leaves, 145 of them delayed
again in each of the three rounds, most of them in the east strip (1,108
ahead of leaves of the east tap's subtree): before the balance the
east tap arrived at 1.801 ns (fast corner) against 1.249 ns without the
mouth blockage, where the same step put in 16 delay buffers on 8 leaves.
The frozen top on ``17f7167`` had 82 delay buffers on 41 leaves, and its
window still came to 90.3% at the global-route stage. The leaf balance
chases a mean that its own delays raise; it is bounded only by 16 buffers
a leaf.

Density alone does not explain the slow routes. The densest 140 x 160 um
window east of the SRAM gap (cell area over free area, in 20 um steps)
reaches about the same in every global-route database of this record,
including the one whose route converged fast (section 4):

.. table:: Densest 140 x 160 um window in the east strip, global-route stage

   ==========================================  =============  ==================
   Build                                       Densest        At (um)
   ==========================================  =============  ==================
   frozen top, flow ``17f7167``                93.4%          (3,640, 1,400)
   late change's top, flow ``17f7167``         95.7%          (3,640, 1,420)
   late change's top, no mouth blockage        91.1%          (3,620, 1,400)
   frozen top, SRAM above the channel          90.8%          (3,620, 1,140)
   late change's top, SRAM above the channel   92.3%          (3,640, 1,140)
   ==========================================  =============  ==================

In the first three the densest window lies beside the SRAM's pin edge;
what else sets the hot spot's cost to the router was not found.

4. The late change's top without the mouth blockage
===================================================

In a folder of its own, the late change's top was built from its
floorplan on the flow of this session with commit ``17f7167`` reverted
(the horizontal channel's last 60 um without the hard blockage), that is
the flow of ``7b7b88e`` with the routed repair's fix. Placement (-0.10 ns,
TNS -0.25), tree (-0.054 ns) and global route (-1.032 ns, TNS -10.31;
hold -0.013 ns) gave the same figures as on the flow of ``7b7b88e``, and
its detailed route's first two iterations the same 39,094 and 25,897
violations, the first of them in about 22 minutes beside the frozen top's
route. The leaf balance put 16 delay buffers on 8 leaves. The run was
stopped there for the trial below.

5. The SRAM above the channel
=============================

The SRAM stood centred on the horizontal channel, so the channel's east
end opened onto the SRAM's back face and every net from there to the
strip had to pass the 20.16 um gap between the array and the SRAM, or go
round by the vertical channel and a band (section 5 of the earlier
record). In the trial the SRAM's foot stands on the channel's top edge
(y = 1,202.88 um; the SRAM spans y = 1,202.88 to 1,800.08 um), the channel
opens straight into the strip below it, and the mouth blockage of
``17f7167`` is gone. Both tops were built from the floorplan in a folder
of their own (placement, tree and detailed route at 8 threads, global
route at 7).

.. table:: SRAM above the channel, RTL of ``7b7b88e`` (ns)

   ==================  =======================  =======================
   Stage               frozen top               late change's top
   ==================  =======================  =======================
   placement           -0.24 (TNS -0.53)        -0.08 (TNS -0.67)
   tree                +0.030 / +0.038          +0.016 / +0.046
   global-route stage  **-0.271** / +0.036      **-0.339** / -0.049
   global-route TNS    -0.61                    -1.83
   overflow            0                        0
   leaf balance        16 leaves, 32 buffers    8 leaves, 16 buffers
   ==================  =======================  =======================

Both worst paths are still in the correction multiplier (frozen top:
u_correction.operand_coefficient[14] to u_cmul.re_im_low[31]; late
change's top: u_cmul.re_re_high[1] to u_cmul.re_re[35]). The global-route
stage took 341 s and 265 s (about 850 to 970 s before), since its setup
repair had less to do. The floorplan check passes on both (28 of 28).
The detailed routes then ran side by side at 8 threads (beside a CI run
for 19 minutes):

.. table:: SRAM above the channel, detailed route, violations by iteration

   ============  ==========================  ==========================
   Iteration     frozen top                  late change's top
   ============  ==========================  ==========================
   0 to 3        31,385 19,815 19,145 2,596  32,823 20,130 19,147 2,938
   4 to 7        760 503 348 308             1,430 739 483 387
   8 to 11       251 189 84 54               286 240 154 117
   12 to 14      49 49 7                     112 93 57
   stage time    5,587 s                     5,171 s
   ============  ==========================  ==========================

Both converge as the late change's top did on the flow of ``7b7b88e``
(8 after 14 iterations, 4,386 s), and unlike both tops on the flow of
``17f7167``. The frozen top's continued route (6 threads) read 7, 7, 7,
2, 2, 2 and 2 violations after its first seven iterations, and the late
change's top's 56, 57, 57 and 45 after four, when both were stopped
for the end of this session; neither route stage, routed repair or final
stage has run on this floorplan. Commit ``cb402d0`` takes the trial into the flow; the
block specification's floorplan section says where the SRAM stands.

.. figure:: images/garda_rfi_place_sram_north.png

   Frozen top placed with the SRAM above the horizontal channel (RTL of
   ``7b7b88e``, flow of commit ``cb402d0``, placement stage).

The project's port-clock check (func mode, estimated parasitics) passes
on both global-route databases: clk registers on port paths within 0.436
ns of their mean at the slow corner (limit 0.5 ns; the frozen top on the
flow of ``4a087e6`` had read 0.584 ns), axi_aclk registers within 0.308
ns.
