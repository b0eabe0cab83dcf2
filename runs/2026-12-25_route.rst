.. ============================================================================
.. 2026-12-25_route.rst  Where the top's detailed route spends its time
.. ============================================================================

========================================================
Top level: the detailed route's violations and the reset
========================================================

The top's detailed route had been stopped twice unfinished, its last
iterations running nearly serially (runs/2026-12-24_correction.rst,
section 5). This record locates its violations, tries two fixes at their
cause, traces the reset max_delay misses that the global-route stage of
commit cd4f4ab left, and routes the committed database in detail.

Trials ran on copies of the build outside the repository; the flow of each
is the committed flow of commit a3d16ba with the one change named. The
router's violation reports were binned by region with the partitions' and
the SRAM's outlines from the database (west strip x < 167.04 um, east strip
x > 3,458.4 um, bands below 112.14 and above 2,253.72 um, channels between
the partitions).

1. Where the violations lie
===========================

The committed global-route database (flow cd4f4ab, 8 threads) was routed
in detail for two iterations at 12 threads. Iteration 0 took 26 minutes
(3 h 47 min of CPU) and left 38,185 violations: 20,014 Metal2 shorts and
6,510 Metal2 spacing violations. By region, after the second iteration:

.. table:: Router violations by region, flow cd4f4ab, after iteration 1

   ==================  ==========
   Region              Violations
   ==================  ==========
   east strip          15,450
   west strip          827
   vertical channel    245
   north band          118
   south band          48
   crossing            30
   horizontal channel  23
   ==================  ==========

92% lie in the east strip, in 100 um squares of 300 to 1,237 violations
each, between x = 3,500 and 3,800 um over the strip's whole height and
worst just east of the correction SRAM (x 3,600 to 3,700 um, y 800 to
1,300 um). In that square 1,391 of the nets named are unnamed gates' nets
and 1,044 repair nets, against 28 SRAM output nets and 79 clock leaf nets:
the violations are the correction unit's own logic, mostly its complex
multiplier. Cells fill 66% to 92% of each 100 um square there (placement
density 0.75); the partition, which routes in four minutes an iteration,
is placed at 0.60 and globally routed with 0.65 of Metal2 held back
against 0.1 at the top.

2. Less Metal2 for the global route in the east strip
=====================================================

The global router takes a region adjustment over the layer adjustment
(set_global_routing_region_adjustment).

- Over the whole strips and bands, with the regions' edges on the
  partitions' and SRAM's edges, the router warned GRT-0114 (underflow,
  capacity 0 read as 65,535) more than 1,000 times: a region's reduction
  is taken from the original capacity, so a gcell edge already blocked by
  a macro wraps round. The regions must keep 15 um from the partitions and
  25 um from the SRAM; then no warning.
- Metal2 0.61, Metal3 0.44, Metal4 and Metal5 0.105 (so that the strips
  keep what the partition keeps), over all strips and bands: the
  two-dimensional route was still at its 24th of 50 extra iterations after
  6 minutes, where the committed route needs 4. Stopped.
- The same over the east strip only: 32nd extra iteration. Stopped.
- Metal2 0.3 and Metal3 0.2 over the east strip only: 24th extra
  iteration. Stopped.

The east strip's wires do not fit in less Metal2 and Metal3, so no
global-route setting moves the detailed router's work out of it.

3. A lower placement density
============================

With the top's placement density at 0.60, as in the partition (4 threads,
floorplan to tree):

.. table:: Placement density 0.75 (committed) against 0.60

   ====================================  ==============  ===============
   Point                                 0.75            0.60
   ====================================  ==============  ===============
   placement, multiplier (ideal clocks)  -0.26 ns        -1.01 ns
   placement, reset paths                -1.08 ns        +0.28 ns
   clock tree, setup WNS / TNS           -0.037 / -0.06  -0.891 / -28.64
   clock-tree stage time                 545 s           2,222 s
   global route (no repair), setup WNS   -0.66 ns        -1.40 ns
   router iteration 0, violations        34,633          31,505
   of them in the east strip             19,013          18,070
   ====================================  ==============  ===============

The last three rows come from a global route without repair and one
detailed-route iteration from the tree's database, in the same script for
both. At 0.60 the correction multiplier's paths lose 0.74 to 0.85 ns, and
the router's first iteration is hardly lighter (-9%; east strip -5%): the
timing-driven placement keeps the multiplier's cone as tight at 0.60. Not
taken.

4. The reset max_delay misses
=============================

After the global-route stage of flow cd4f4ab the worst setup paths run from
rst_n through the reset bypass to u_ingress.guard[*]/RESET_B: -1.748 ns
against the 7.5 ns bound. Their slack, stage by stage (slow corner):

.. table:: u_ingress reset paths, flow cd4f4ab

   ===========================  =========
   Point                        Slack
   ===========================  =========
   clock tree (placement RC)    +0.19 ns
   global route, before repair  +0.80 ns
   after repair round 1         -0.63 ns
   after repair round 2         -1.31 ns
   stage end                    -1.748 ns
   ===========================  =========

Cause. The bypass gates sit at the die's east edge (x = 3,776 um), beside
the correction unit, and the placement's design repair built the reset's
fanout tree as a chain of buffers round the die: north-east corner, along
the north band, down the vertical channel, the south band, up the west
strip. At the tree stage the branch from the crossing to the south band
went straight down the vertical channel. After the repair rounds, each of
which routes the whole design again from the start, that branch took the
horizontal channel west, the west strip down and the south band east and
back (about 5 mm for 1.4 mm), since the vertical channel's south half is
nearly full and the reset nets, with slack to spare when the round began,
are not among the nets routed first; the next repair then spaced
repeaters along the detour. The path now passes 45 buffers.

The fix belongs before the tree: a reset distribution whose root stands
by the rst_n pin under the vertical channel, with one branch for each
region, as the clock trunks have, rather than one chain round the die. It
is not built yet.

5. Reset branches by region
===========================

The top's global-placement step now rebuilds the reset distribution
(flow/garda_rfi.tcl, build_reset_branches). It walks up from every RESET_B
pin through buffers to the first driver that is no buffer. Of the roots,
only core_rst_n (the bypass output of the core reset synchronizer, driver
an o21ai) has at least 64 reset pins behind it: 371, under 68 buffers of
the placer's tree. The others are axi_rst_n (55) and the tie cells of the
registers without a reset (one pin each). The tree's buffers go; the
o21ai, the bypass nand2 and the synchronizer's stages (13 cells) move
above the rst_n pin in the south band; and the root drives one
sg13g2_buf_16 for each region at the centre of that region's reset pins:
east strip 276, west strip 66, north band 26, south band 3. Design repair
then builds each region's tree and the repeaters from the root.

A trial on the committed flow with this one change, floorplan to global
route (placement and global-route stages at 2 threads, the tree at 2):

.. table:: Committed flow (cd4f4ab, 8 threads) against reset branches

   ===========================  ===================  =====================
   Point                        cd4f4ab              reset branches
   ===========================  ===================  =====================
   placement, worst setup       -1.08 ns (reset)     -0.26 ns (multiplier)
   placement, reset paths       -1.08 ns             +0.12 ns
   clock tree, setup WNS / TNS  -0.037 / -0.061 ns   -0.039 / -0.208 ns
   clock tree, reset paths      +0.19 ns             +4.56 ns
   global route before repair   -0.755 / -80.48 ns   -0.722 / -79.63 ns
   after repair round 1         -0.879 / -49.13 ns   -0.795 / -14.53 ns
   after repair round 2         -1.315 / -95.11 ns   -0.624 / -10.72 ns
   stage end, setup WNS / TNS   -1.748 / -127.80 ns  -0.671 / -12.39 ns
   stage end, hold (fast)       -0.061 ns            -0.028 ns
   stage end, reset paths       -1.748 ns            +4.50 ns or more
   stage time                   3,556 s              3,253 s
   ===========================  ===================  =====================

The reset paths no longer limit anything, and the stage ends with the
correction multiplier as its worst setup (-0.671 ns) and hold at -0.028
ns, the best top figures so far. Overflow stayed 0 after layer assignment,
both repair rounds and the antenna repair. The change is taken.

6. Detailed route of the committed database
===========================================

The global-route database of flow cd4f4ab (build of the last record, 8
threads) was routed in detail by the flow's route stage at 14 threads,
with a violation report after every iteration. Its reset paths still miss
by 1.748 ns; it was routed to see where and how the route ends, while the
reset branches of section 5 were tried beside it.

.. table:: Detailed route, flow cd4f4ab, 14 threads

   =========  ==========  =======  =======
   Iteration  Violations  Elapsed  CPU
   =========  ==========  =======  =======
   0          38,185      22:43    3:29:16
   1          22,525      19:36    3:03:34
   2          23,292      18:42    3:01:36
   3          3,848       13:10    1:30:43
   4          1,503       8:13     0:32:06
   5          908         6:35     0:18:32
   6          664         5:33     0:13:24
   7          435         5:08     0:10:28
   8          352         8:51     0:14:20
   9          286         20:58    0:26:46
   10         227         14:20    0:19:59
   11         130         7:42     0:11:32
   12         91          9:11     0:12:23
   =========  ==========  =======  =======

Pin access took 1:15 (16:41 of CPU) and track assignment 0:22. From the
fourth iteration on, CPU time is one to two times the elapsed time: the
router works on few regions at once. Every violation of the ninth
iteration's report (352) lies in the east strip: 77% of them within 70 um
east of the correction SRAM's east edge (x = 3,597.34 um), between y = 800
and 1,400 um, and the rest within 140 um. Their nets: 300 unnamed gates'
nets and 132 repair nets, the complex multiplier's im_im_low and
im_im_high register nets (58), the east clock tap's trunk and leaf nets
(54), and the correction unit's gated clocks datapath_clk and config_clk
(77), counted once for each violation that names them.

.. image:: images/garda_rfi_route_east.png
   :alt: East strip with the router's violations after iterations 1 and 8

The picture (flow/route_violations.py, cells from flow/dump_cells.tcl on
the global-route database) shows the east strip from x = 3,440 um: the
complex multiplier's cells olive, the rest of the correction unit brown,
clock cells cyan, other cells grey, the SRAM and the array's edge green,
and each violation red, after iterations 1 and 8.

The route was in its fourteenth iteration (13), after 2 h 42 min, when it
was stopped unfinished; no routed database was written. From iteration 9
on each iteration removed 20% to 43% of what was left, at 8 to 21 minutes
each.

7. Detailed route of the reset-branch trial
===========================================

The trial's global-route database (flow 2e38fa9, section 5) was routed in
detail at 8 threads beside the route of section 6: iteration 0 left
37,709 violations and iteration 1 23,085, about as many as the committed
database (38,185 and 22,525). It was stopped with the other. The reset
change does not touch the east strip's logic, so its route is not expected
to be lighter there.

8. Open
=======

- The top's detailed route: the east strip beside the correction SRAM's
  pin edge (design review O17). Next: a wider keep-out at the SRAM's pin
  edge and the east clock tap off it, judged by the router's first
  iterations there.
- The correction multiplier's setup (-0.671 ns at the global-route stage
  with the reset branches; design review O15).
- The build of the committed flow at its 8 threads, which this record's
  trial ran at 2 threads up to global route.
