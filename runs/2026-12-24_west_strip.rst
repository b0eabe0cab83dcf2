.. ============================================================================
.. 2026-12-24_west_strip.rst  Wider west strip, partition and top rebuilt
.. ============================================================================

=================================================
Wider west strip: partition and top rebuilt
=================================================

The top's global route had not converged on the outline of strips of
430 um (runs/2026-12-24_top.rst). Its last hot spot was the 100 um west
strip at the channel's height, where about 440 nets crossed about 390
vertical tracks. This record covers the outline change that widens the
strip, the partition rebuilt on it, and the top placed and routed on the
new partition.

1. Outline
==========

The strips take 490 um in all (west strip 160 um, east strip unchanged at
about 323 um) and the bands 221.25 um (each band about 108 um). Only
S / 2 - 0.8 B enters the partition's width, so the partition becomes
31.68 um narrower and 18.90 um taller at the frozen core area, and the top
die keeps its size (block specification, sections 8.1 to 8.3).

.. table:: Outline before and after

   ====================  ======================  ======================
   Item                  Strips 430, bands 261   Strips 490, bands 221
   ====================  ======================  ======================
   partition die (um)    1,657.44 x 1,031.94     1,625.76 x 1,050.84
   partition die area    1,710,379 um2           1,708,414 um2
   west strip            100.32 um               162.24 um
   each band             127.26 um               108.36 um
   top die (um)          3,786.24 x 2,366.28     3,786.24 x 2,366.28
   ====================  ======================  ======================

Before the first run, the revised section 8 was given, with the
requirements only, to a fresh review that worked track counts, row fit,
one-hop timing and IR on it (design review, rows O12 to O14). It found no
case that fails because of the change. The north band keeps a margin of
about 69 tracks where it crosses the AXI slave, and the west strip about
660 vertical tracks for its 440 crossing nets.

2. Partition
============

The partition was rebuilt from floorplan at 8 threads (commit 02b03a5).
Placement and global route were clean (global route +0.278 ns setup,
+0.135 ns hold), and the detailed route left 0 violations. The routed
repair then stopped with an error on a net whose global route reached
only one of its two pins:

.. code-block:: none

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'g_lane\[1\].u_lane/_13117_/Y' and net 'g_lane\[1\].u_lane/_05444_' at
   grid (990000, 1011600): found route to 1 pins, expected 2

The same fault made setup repair give up on buffering four drivers
(RSZ-0075), among them the sequencer's token decode (_5040_, a nand4_1
driving 0.094 pF). The second round of design repair now stops on that
error and the stage goes on, which the stage's log states. With the
repair's margin of 0.05 ns the final extraction read -0.077 ns on
u_sequencer.token[10] to g_lane[0].u_lane/u_cmul.b_im_q[4], 0.17 ns less
than the repair had left. Two trials of the routed repair were run side
by side from the same routed database at 3 threads:

.. table:: Routed repair trials, final setup slack (slow)

   =======================================  ==============
   Routed repair                            Setup slack
   =======================================  ==============
   margin 0.05 ns, pin swaps (first run)    -0.077 ns
   margin 0.20 ns, pin swaps                -0.068 ns
   margin 0.20 ns, no pin swaps             -0.001 ns
   =======================================  ==============

Pin swaps made other paths through the swapped gates slower once their
nets were routed again. The flow now uses the third setting, and the
rebuild at 8 threads gave -0.001 ns as well (6_final.odb 57166eb8915507e7,
hold +0.089 ns fast). The path is the one above: the decode gate has no
larger size in the kit and could not be buffered.

The whole sign-off run of that partition (commit 02b03a5, recorded in
runs/signoff.csv) passed 28 checks and failed slack alone:

.. code-block:: none

   FAIL  slack  38 of 39 items passed
     fail setup/func/slow_1p08V_125C: -0.000719 ns (at least 0),
     u_sequencer.token[10]$_DFF_PN0_/Q to
     g_lane[0].u_lane/u_cmul.b_im_q[4]$_DFF_PN0_/D; 1 of 7424 endpoints miss
   SIGNOFF FAIL garda_part (not signed off): 28 passed; failed: slack
   figures: ... power_mw=6.0173 setup_slack_ns=-0.000719 hold_slack_ns=0.088974

Its own checks passed: scan shift through all four chains, utilization
52.83% placed and 57.23% finished, port-register skew within 0.266 ns of
the mean (slow), electromigration at 0.386 of the limit. The kit's extra
DRC rules alone took 7,177 s of the run.

A fourth attempt ran the routed repair a second time on the first round's
database, at 3 threads, so that it reads the extraction of the nets that
the first round routed again. It resized three more cells, and the final
report read +0.232 ns of setup and +0.090 ns of hold. The routed repair
now runs two rounds (REPAIR_ROUND, second round logged apart).

The partition was rebuilt with it from the routed database at 8 threads
(commit e242ea9; 6_final.odb 0b8b3fbdce725c78). The
second round resized two cells and routed four nets again, and the final
report gave the same figures as the trial. A sign-off run of the timing,
extraction, electrical, clock, routing, antenna and equivalence checks
(``signoff run --only``, not recorded) passed all of them, and LVS too; its slack
failed only on the pending row, which is now removed:

.. table:: Partition sign-off timing after two rounds of routed repair

   ======  =====  ==============  =============
   Mode    Check  Corner          Worst slack
   ======  =====  ==============  =============
   func    setup  slow            +0.2323 ns
   func    hold   fast            +0.0897 ns
   shift   setup  slow            +4.2336 ns
   shift   hold   fast            +0.0897 ns
   ======  =====  ==============  =============

The whole sign-off run of this database, whose DRC with the kit's extra
rules takes about two hours, has not run, so the partition is not yet
SIGNOFF PASS on it.

3. Top placement
================

Trial routes of three rounds on the top placed on the new partition (views
written after its clock tree) showed the west strip clear, with the
overflow left at the channels' crossing and on a few nets straight across
the partitions:

.. table:: Trial routes on the new outline, overflow after three rounds

   ===============================================  =========  =========
   Top placement                                    Placement  Tree
   ===============================================  =========  =========
   flow of the old outline (commit a18daf3)         -          1,579
   west strip 160 um, same flow                     449        855
   cells off the array, chains laid after the tree  -          148
   ===============================================  =========  =========

Global placement left 164 cells over the partitions' edges and in the
channels, and legalization then put them, return registers and the return
merge's gates among them, into the channel rows: 50 logic cells stood in
the channels. The flow now moves every cell that global placement leaves
over the array to the array's nearest edge. Three nets of 146 congested
cells each ran straight across u_part1, u_part2 and u_part3: repeaters that
the tree stage's repair had put on scan nets, and chains that end in
several loads. The repeater chains are now laid around the partitions
after the tree stage's repair as well, and a chain with several loads ends
at their centre. The overflow left after three rounds was one scan net
across u_part1.

4. Top route
============

The flow's global route of the top converged in its first pass:

.. code-block:: none

   [INFO GRT-0101] Running extra iterations to remove overflow.
   global route, overflow after layer assignment: 0

The incremental route that follows each repair round then failed. After
the first round it read an overflow of 196,566 where a route from the
start read 0, and in the second round it stopped:

.. code-block:: none

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
   (499, 71) usage=65535 limit=3400

A route from the start takes about 40 s on the top, so the top's
global-route stage now routes from the start wherever an incremental
route would end (commit 1f9abe1). Both repair rounds and the antenna
repair then ended at overflow 0. The repair rounds read the setup of the top after the global-route stage
as below (global-route parasitics). The worst paths are all in the
correction unit's complex multiplier, from the operand registers to
u_correction.u_cmul.re_im_low, through about 35 gate levels. Its 2,100
named cells and their unnamed neighbours spread over 1.3 mm of the east
strip's height in a column of about 180 um, and the launching and
capturing registers stood 0.63 ns apart in clock arrival.

.. table:: Top global-route stage, slow setup and fast hold

   ======================  ==========  ==========  ==========
   Point                   Setup WNS   Setup TNS   Hold WNS
   ======================  ==========  ==========  ==========
   before repair           -0.929 ns   -87.50 ns   -0.246 ns
   after repair round 1    -1.010 ns   -29.49 ns   -0.066 ns
   after the stage         -0.976 ns   -27.16 ns   -0.044 ns
   ======================  ==========  ==========  ==========

The detailed route (8 threads) runs from that database. Its violations,
nearly all Metal2 shorts and spacing at first, fell slowly for two
iterations and then quickly:

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 38069.   (initial route)
   Short   Metal2 19732  Metal3 3243  Metal4 1267
   [INFO DRT-0199]   Number of violations = 24999.
   [INFO DRT-0199]   Number of violations = 22845.
   [INFO DRT-0199]   Number of violations = 4598.
   [INFO DRT-0199]   Number of violations = 2017.
   [INFO DRT-0199]   Number of violations = 1288.
   [INFO DRT-0199]   Number of violations = 922.
   [INFO DRT-0199]   Number of violations = 608.
   [INFO DRT-0199]   Number of violations = 467.
   [INFO DRT-0199]   Number of violations = 366.
   [INFO DRT-0199]   Number of violations = 166.
   [INFO DRT-0199]   Number of violations = 105.     (after 11 iterations)

It was still running when this record was written.

The top is placed and its tree built on the partition views of commit
02b03a5 before the partition's second repair round. The two views differ
only in the last digit of some Liberty values (about 0.01 ps), since the
round changed cells inside the partition alone. The stages before the
global route were not run again after commit 1f9abe1, whose change acts
only in the global-route stage.

5. Second session on this outline
=================================

Partition sign-off. The whole sign-off run (``signoff run
signoff/garda_part.toml -j 4 --record``) on the partition of two
routed-repair rounds (flow of commit e242ea9, 6_final.odb
0b8b3fbdce725c78):

.. code-block:: none

   PASS  slack        39 of 39 items passed, 362 s
   PASS  ir           2 of 2 items passed, 1810 s
   PASS  gatesim      24 of 24 items passed, 4043 s
   PASS  mutants      2 of 2 items passed, 4278 s
   PASS  drc          3 of 3 items passed, 7817 s
   SIGNOFF PASS garda_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Partition sign-off figures (flow of commit e242ea9)

   ==============================  ==========================
   Figure                          Value
   ==============================  ==========================
   setup, slow / typ / fast        +0.2323 / +2.0328 / +2.4973 ns
   hold, slow / typ / fast         +0.4243 / +0.2215 / +0.0897 ns
   placed cells, utilization       44,938, 57.23%
   IR drop                         0.126% (1.508 mV)
   power (clock 3.509 mW)          6.017 mW
   DRC (kit's extra rules too)     0
   ==============================  ==========================

Detailed route of the top, again. The first session's detailed route
was stopped by that session's end before it wrote a database, so it ran
again from the same global-route database (8 threads). Its first four
iterations gave the same violation counts as before (38,069, 24,999,
22,845, 4,598), so the stage repeats at its thread count. It ran with the
partition's and the ECO's sign-off runs beside it and would not have
finished before this record had to be written, so it was stopped after
the fourth iteration, and its cores went to the trial below.

Trial: the correction unit held in a region (not committed). The
multiplier's worst path after the global-route stage has 32 stages, 10 of
them repeaters (place*, rebuffer*, wire*) that take 2.09 ns of its
7.11 ns, and the unit's 1,025 registers spread from y = 192 to 1,663 um
(10th to 90th percentile) in the east strip, which the correction SRAM
(x 3,478.56 to 3,597.34 um, y 884.52 to 1,481.00 um) splits at the middle.
A placement region (odb::dbRegion_create, INCLUSIVE, a group of the
unit's registers) was tried twice at 8 threads: 319 x 600 um at the
strip's middle, over the SRAM, and then 182 x 800 um east of the SRAM.
In both, the global placer computed a negative target density for the
region (GPL-0302: "adjusting to uniform density -0.9700", then -0.5500,
although the region holds 58,550 um2 of registers in 145,680 um2) and
diverged (GPL-0305) after about 520 iterations. A likely cause, not confirmed, is
that the placer counts fixed instances outside the region against its
free area. Regions in the global
placer do not serve here as tried; the next attempts are to place the
unit's registers after global placement and place again incrementally, or
to give the unit a fence with the SRAM's rows removed from it.

Size of the correction unit. On the placed top (4_place.odb, flow of
commit 1f9abe1), the unit's 1,024 registers and the 17,311 cells whose
every sink lies in the unit (found by a fixpoint over the netlist, ports
excluded) come to 18,335 cells and 234,504 um2. At the top's placement
density of 0.75 that needs about 313,000 um2, which in the east strip
(about 320 um wide, 184 um beside the SRAM) is about 1,000 um of its
height. Their spread (10th to 90th percentile of y: 249 to 1,512 um) is
therefore not much more than the unit's own size, and holding it
together would shorten the multiplier's wires by a third at most. The
remaining causes are the multiplier's depth (about 35 levels in one
cycle) and the clock arrival difference of 0.63 ns across the unit. Fixes
to weigh: a pipeline stage inside the correction multiplier (an RTL change
after the freeze, with this report as its reason, and a latency that the
bench and the interface specification must then state), or clock
arrival at the capture registers set later by the tree.

Clock arrival difference in the correction unit. Both registers of the
worst path hang on the unit's gated clock (u_correction.datapath_clk,
gate u_correction.u_gate_datapath.u_cell at x 3,625, y 926 um) through six
tree buffers each (tree database 5_cts.odb; places in um):

.. code-block:: none

   launch  operand_coefficient[15] at y 971:
     gate (926) -> clkbuf_0 (907) -> clkbuf_1_0_0 (763) -> clkbuf_1_0_1 (536)
     -> clkbuf_3_3_0 (661) -> clkbuf_5_13 (873) -> clkbuf_leaf_31 (1,115)
   capture re_im_low[23] at y 1,379:
     gate (926) -> clkbuf_0 (907) -> clkbuf_1_1_0 (1,077) -> clkbuf_1_1_1 (1,304)
     -> clkbuf_3_6_0 (1,364) -> clkbuf_5_24 (1,372) -> clkbuf_leaf_37 (1,364)

The launching leaf's branch runs 390 um south of the gate and back north
to 1,115 um, about 1 mm of clock wire more than the capturing branch.
The tree builder seems to have split the unit's 1.3 mm-tall sink region
in halves and put the launching leaf, near the split, into the southern
half (inferred from the places, not from the builder's log). The two
paths share the trunk and the gate, so the detour is the likely source
of the 0.63 ns. A fix to weigh: build
the unit's gated tree with sink clusters that follow the data path, or
bring the unit's registers to one side of the split.

6. Open
=======

* The top's detailed route, its routed repair and final stage, and what
  they leave.
* The correction unit's multiplier: about 1 ns of setup after the global
  route. Causes to work on are its spread along the east strip and the
  clock arrival difference across it.
* The top's sign-off run, flat timing, port clocks, electromigration and
  channels have not run on this outline.

