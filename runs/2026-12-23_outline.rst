.. ============================================================================
.. 2026-12-23_outline.rst  New outline, partition and top rebuilt
.. ============================================================================

=====================================================
New outline: partition and top rebuilt on it
=====================================================

The first full pass left a nearly square 2 x 2 array inside the 1.6:1 die,
36% of the die empty in the strips, and the top's worst setup, slew and
capacitance misses on the long strip and band wires. The partition now keeps
its frozen core area and takes the width that makes the array, channels,
strips and bands fill the die (block specification, section 8). This record
follows both levels from synthesis on that outline, on a machine whose
build folder started empty. Timing is setup at the slow corner and hold at
the fast corner, with 5% OCV and the SDC's uncertainty. Flow runs were made
at 8 threads (the tree stage at one), sign-off runs at 5 to 8 jobs.

1. Outline
==========

The partition's floorplan report (commit 13cb6f5, unchanged since):

.. code-block:: none

   frozen core area               1681245.00 um2
   core                              1647.84 x 1024.38 um
   core area                      1688014.34 um2
   die                               1657.44 x 1031.94 um
   die area                       1710378.63 um2
   utilization (cells + macros)         52.7 %
   top die before rounding           3784.72 x 2365.03 um, ratio 1.6003

The first top placement on the new outline had strips of 300 um and bands
of 180 um in all (die 3,659.04 x 2,286.90 um, 8.37 mm2). Its placement read
-2.62 ns of setup, all in the correction unit, whose complex multiplier and
product registers were spread along the 193 um east strip, partly beside the
SRAM and partly in the south band. The strips now take 430 um and the bands
261.25 um. Only S / 2 - 0.8 B enters the partition's width, so the
partition's floorplan stayed bit-identical (2_floorplan.odb 003527cb...).
The top's floorplan report (commit 0b838d5):

.. code-block:: none

   partition                       1657.44 x 1031.94 um
   partition array                 3354.72 x 2103.78 um
   west strip                       100.32 um
   east strip                       321.60 um
   north and south bands            127.26 um
   die                             3786.24 x 2366.28 um
   aspect ratio                      1.600

.. table:: Outline before and after

   =====================  ===========================  ===========================
   Item                   First outline                New outline
   =====================  ===========================  ===========================
   partition die (um)     1,349.28 x 1,262.52          1,657.44 x 1,031.94
   partition die area     1,703,493 um2                1,710,379 um2
   top die (um)           4,312.32 x 2,695.14          3,786.24 x 2,366.28
   top die area           11,622,306 um2               8,959,304 um2
   strips, bands          1,564 um, 122 um             422 um, 255 um
   =====================  ===========================  ===========================

The revised section was reviewed before the first run; the findings and their
answers are rows O5 to O9 of the design review. The floorplan check holds
both die-area goals; tests/faults/outline_wide_die.tcl widens the partition's
die by 10%, and the check then fails (die_area 1,881,416 um2 against at most
1,720,000).

The first top floorplan on the new outline stopped:

.. code-block:: none

   [ERROR MPL-0034] Cannot place u_correction.u_sram.u_macro at (3481.44, 844.62)
   (4077.92, 963.4), outside of the core (4.8, 3.78) (3654.24, 2283.12).

place_macro checks the core bounds against the SRAM's unrotated outline; the
SRAM is now rotated and placed through odb. The first grid put only the VSS
strap of the TopMetal2 pair (37.8 um apart) inside the 39.9 um horizontal
channel; the pair now stands 8 um apart, centred on the channel, and the
TopMetal1 stubs that cross the channel every 75.6 um join its rails to both.

2. Partition
============

The partition routed without overflow, DRC or antenna faults, and lost
0.14 ns of setup from global route to extraction, most of it on
u_sequencer.token[10] to the port register cfg_rsp_data[4], whose clock
arrives 0.35 ns before the token's.

.. code-block:: none

   Routed, before repair, extracted parasitics
   corner    setup WNS    setup TNS   hold WNS     hold TNS
   slow         -0.132       -0.773      0.000        0.000

A trial with a second round of repair at global route (+0.446 ns there)
gave -0.143 ns after extraction, so more repair on estimated wires was not
the fix. A new stage (5_3_repair) now repairs the routed database on
extracted parasitics: the extraction runs in a session of its own, since it
drops the router's patches from the database it runs on; design, setup and
hold repair read its SPEF with margins of 0.05 ns, only new and resized
cells move, and the touched nets are routed again. That run added one
buffer and resized two cells, and the final setup was +0.103 ns.

Its sign-off run then failed three checks:

.. code-block:: none

   FAIL  grid   fail pins: 1820 supply pins are on no net of their kind
                (global_connect ties cells that were added late):
                clkbuf_leaf_56_g_pair[0].u_coef_store.lane_clk/VDD, ...
   ERROR ir     the current of clkbuf_leaf_56_g_pair[0].u_coef_store.lane_clk ...
                and 907 more cannot be counted
   FAIL  clocks fail slew/func/typ_1p20V_25C: 153.64 ps (at most 150),
                beam_valid$_DFF_PN0_/CLK; 1 of 3486 pins over

All 910 cells without supply were clock-network cells, which the flow marks
dont_touch after the tree so that no repair clones or buffers them, and
global_connect skips such cells. The finish stage now clears the mark
before it connects the supplies. beam_valid's register sits at the east
edge, and the tree builder had hung it straight on a level-4 net, 600 um
from its buffer. The tree stage now gives each register more than 250 um
from its clock driver a buffer beside it (6 in the partition, 32 at the
top). The same change leaves clock gates unmarked: their enable and
scan-enable pins are data pins, and at the top repair_design stopped on one
(RSZ-3006, u_distribution.g_station_gate[2].u_gate.u_cell/SCE).

.. table:: Partition, flow of commit 19c0ef5

   ===================  ==========  ==========  ========  =====  =======
   Stage                Setup WNS   Setup TNS   Hold WNS  DRC    Cells
   ===================  ==========  ==========  ========  =====  =======
   clock tree           +0.265      0.000       +0.176    -      -
   global route         +0.163      0.000       +0.144    -      -
   detailed route       +0.022      0.000       +0.097    0      -
   routed repair        -           -           -         0      +1
   final, extracted     +0.018      0.000       +0.099    0      see 5
   ===================  ==========  ==========  ========  =====  =======

The routed repair predicted +0.080 ns after four pin swaps and gave +0.018
ns once extracted: the swapped nets are only estimated there.

3. Repeatable rebuild
=====================

The partition was built twice from synthesis, in build/ and in a second
folder, both at 8 threads from one checkout. Every database and netlist is
bit-identical, and the GDS files differ only in their BGNLIB and BGNSTR
dates (SHA-256 with the dates cleared: 97d76a3e1ca20482 for both).

.. table:: SHA-256 of each stage, first 16 digits, both builds

   ====================  ================
   File                  Both builds
   ====================  ================
   1_synth.v             50955a6c067a4231
   2_floorplan.odb       003527cbc603b572
   3_pdn.odb             821a3e98a4a2ccaf
   4_1_global_place.odb  4b3c4994ede6705e
   4_place.odb           2570dc10f97df002
   4_2_scan.odb          7b71606527be9e29
   5_cts.odb             c4031e80f6670fa6
   5_1_groute.odb        292725bd896a56fe
   5_2_route.odb         64ddd59da8ffcba2
   5_3_repair.odb        8cb14a0e56e376dc
   6_final.odb           ae81c2039742099d
   6_final.v             160d1efdcb617121
   ====================  ================

The tree stage runs at one thread (commit b16209e), since its closing
optimize_mirroring settled ties on straight buffer chains in an order that
the threaded repair before it left, and 7 delay buffers flipped from run to
run at 8 threads.

4. Top
======

The top was placed and its tree built on the new outline twice, and its
global route did not converge either time. Both runs are on the partition
of section 2.

In the first run (flow of commit 19c0ef5) placement read -0.54 ns of setup
and the tree stage -0.044 ns after repair (hold -0.030 ns at slow). The
first global route ran 50 rounds of overflow removal and ended:

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          475105        131200           27.61%             1 /  3 / 1134
   Metal3          579881        159533           27.51%             3 /  1 / 4105
   Metal4          512931         91293           17.80%             0 /  2 / 266
   Metal5          621372         60748            9.78%             4 /  0 / 499
   TopMetal1        75586          4569            6.04%             0 /  1 / 16
   Total          2264875        447343           19.75%             8 /  7 / 6020
   [INFO GRT-0303] Global routing runtime = 00:39:17

Of the 6,020 units of overflow in the congestion report, 5,762 lie over
u_part0 and u_part1 within about 350 um of the horizontal channel, where the
partitions leave no track below TopMetal1, 241 in the channel itself and 17
elsewhere. The router had pushed the channel's wires out over the
partitions.
The nets named there are repeater nets (5,880 mentions), the gated clock nets
of the distribution stations (1,895) and the stations' data and reference
registers. Placement had spread the stations of u_part2 and u_part3 from
the west strip to the east strip, 68 of each station's data registers in
the channels, since global placement does not keep cells out of the soft
blockage over the channel rows.

The second run (commit b896f1c) moves every u_distribution cell that global
placement leaves east of the array's west edge back to that edge before
legalization (222 cells), so the stations stay in the west strip and the
vector bus runs along the channel with repeaters only. Placement then read
-0.22 ns of setup (TNS -0.35 ns), and the tree stage +0.021 ns of setup
and -0.177 ns of hold at slow. Its first global route ran the 50 rounds, then took the
non-default rules off the station and trunk clock nets (GRT-0273) and
started again; it was stopped 44 minutes in, without a congestion report.

The cause is the horizontal channel's capacity, which section 8 of the block
specification overstates. West of the crossing the channel carries the
vector buses of both u_part2 and u_part3 (87 pins each: vec_data 64, vec_ref
16, vec_chan 5, vec_first and vec_valid), and the twelve south-edge pins of
u_part0 and of u_part1 (clock, reset, scan enable, test mode and four scan
chains each) face it as well, so about 198 nets against 190 horizontal
tracks (Metal3 and Metal5 at 0.42 um in 39.9 um), 176 after the router's
adjustments. The strap along the channel (design review, O2) costs more:
each TopMetal1 stub, every 75.6 um, joins the channel's nine rails with a
via stack 1.93 um wide from Metal1 to TopMetal1, which takes about two
tracks a rail on Metal3 and on Metal5, so about 140 tracks are left where a
stub crosses. The partitions offer no horizontal track below TopMetal1, the
top may not route on TopMetal2 (top_layer TopMetal1 in the locked limits),
and a channel may be at most 40 um wide. The bands have room, but a bus that
turned into the vertical channel from a band would meet the returns of
u_part0 or u_part1 (93 wires) at that channel's ends.

A third trial, not kept, sent u_part3's second station (g_station[3] and
its clock gate, 172 cells) to the east strip, so that its stub to u_part3
would take the channel's east half. Placement read -1.32 ns (a reset path to
that gate across the die), the tree stage -0.310 ns. A global route of its
tree stage with three rounds of overflow removal left 23,455 of overflow,
now in both halves: the first station of the east pair (g_pair[1]) stays in
the west strip, so its 87 wires to g_station[3] took the channel's west half
as well, and the channel then carried three buses. The flow's own global
route of that trial was stopped after 78 rounds.

Fixes still open, to be judged at global route: staggered feeds in the
channel (each stub joining two or three of the rails, so that a stub column
keeps about 175 tracks), a vector bus in two beats like the beam bus (an RTL
change, for which this report is the reason), or part of one bus along a
band and down the vertical channel with u_part0's and u_part1's returns
moved to the channel's outer ends only.

5. Partition sign-off
=====================

The whole sign-off run of the partition of section 2 (flow of commit
19c0ef5, RTL of commit 8e3e881), with --record:

.. code-block:: none

   SIGNOFF PASS garda_part: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record
   figures: die_area_um2=1.7104e+06 core_area_um2=1.688e+06
   cell_area_um2=6.3057e+05 power_mw=6.0769 setup_slack_ns=0.018074
   hold_slack_ns=0.098508

.. table:: Partition's own checks on the routed partition

   =========================  =============================================  ======
   Check                      Figure                                         Result
   =========================  =============================================  ======
   utilization                52.80% placed (51 to 55), 57.16% final          PASS
                              (51 to 60)
   port clocks, func          worst 0.213 ns from the mean at slow (0.5)     PASS
   port clocks, shift         worst 0.213 ns at slow (1.2)                   PASS
   scan shift                 4 of 4 chains, 3,486 flops                     PASS
   electromigration           worst ratio 0.385                              PASS
   =========================  =============================================  ======

DRC took 3,325 s of a run at 6 jobs beside the flow. The top was not signed
off, and flat timing, the top's port clocks, electromigration and channels
were not run on the new outline, since the top was not routed.

6. Power of the first-outline top
=================================

flow/power_breakdown.tcl splits the top's power by kind of cell, at the
typical corner, with the sign-off run's activity over the workload's traffic
window. It was run on the routed top of the first outline (flow of commit
008cb02) and took 27 minutes, most of it in loops over the fill cells. Its
total, 80.105 mW, matches sign-off's 79.85 mW.

.. table:: Top power by kind, first outline, typical corner

   ===========================  ==========  =======
   Kind                         Power (mW)  Share
   ===========================  ==========  =======
   four partitions              23.197      29%
   clock network cells          21.669      27%
   registers                    19.675      25%
   other logic                  8.268       10%
   repeaters and buffers        6.068       8%
   correction SRAM              1.228       2%
   leakage                      0.007       -
   ===========================  ==========  =======

The clock drives the figure. The tree's buffers take 17.68 mW, and 11.07 mW
of the registers' 16.95 mW of internal power is on their clock pins, so the
clock costs about 32.7 mW (41%). Each partition is counted at 5.799 mW from
its own run, whose activity covers the whole bench run rather than the
traffic window, so their share is likely understated. The breakdown was not
repeated on the new outline, whose top is not routed.
