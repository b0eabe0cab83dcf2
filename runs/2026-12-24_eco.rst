.. ============================================================================
.. 2026-12-24_eco.rst  Late change: leak registered ahead of the adders
.. ============================================================================

================================================
Late change: leak registered ahead of the adders
================================================

The late change (block specification, section 9.1) is built by ``make eco``
on the closed partition. Its last run ended at -0.184 ns of setup at the slow
corner (runs/2026-12-23_eco.rst, section 4). The runs below started from a
copy of the partition rebuilt from synthesis with the flow of commit 19c0ef5
(unchanged at 5a4ec5d), whose final timing was again +0.018 ns of setup and
+0.099 ns of hold. They ran at 4 threads. Timing is setup at the slow corner
and hold at the fast corner, with 5% OCV and the SDC's uncertainty.

1. Cause
========

Run 1 repeated the committed ECO on this copy. Ahead of its repair, at
placement parasitics, every violating path started at the LEAK register:

.. code-block:: none

   ECO before repair, placement parasitics
   corner    setup WNS    setup TNS   hold WNS     hold TNS
   slow         -5.253    -2245.547      0.000        0.000

   u_cfg.reserved[0]  ->  g_pair[0].u_weight_store.b_din[3]           slack -5.25

After repair the same paths were still the ECO's worst. LEAK's fan-out tree
to the eight weight components took 0.74 ns (four buffers), and the shrink
gates 1.77 ns (and4, nand4, nor3, nand4, a buffer, mux2 and xnor2), ahead of
the update adder that the closed design reaches straight from entry 3 of the
weight queue:

.. code-block:: none

   3.018 ^ u_cfg.reserved[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   3.753 ^ fanout13948/X (sg13g2_buf_8)
   5.528 ^ g_lane[0].u_lane/eco_leak_im_82/Y (sg13g2_xnor2_1)
   5.971 ^ g_lane[0].u_lane/_14704_/X (sg13g2_xor2_1)
   8.853 ^ g_pair[0].u_weight_store.a_din[17]$_DFF_P_/D           slack 0.309

The repair at placement parasitics held this to +0.309 ns, which routing and
extraction took to -0.18 ns in the last record. Run 1 was stopped in its
detailed route once these paths were read, so its final figure is that of
the last record. Its global placement converged this time, at an overflow of
0.100 after 2,539 iterations.

2. Fix
======

The leak of entry 3 is now registered together with LEAK as entry 3 loads
from entry 2, so that LEAK's fan-out and the leak arithmetic end at
registers. The interface specification lets each weight update use the old
or the new LEAK between a write's acceptance and its response, and the
register takes LEAK a few cycles ahead of the update, inside that window.
Both the RTL (eco/leak_rtl.patch) and the patch logic (eco/leak_patch.v)
changed.

Run 2 registered the whole leaked weight, 16 bits for each of the eight
components. With the count copies that is 176 new sinks of the lane clock,
more than its leaves with room and a reset to share could take:

.. code-block:: none

   Error: eco.tcl, 531 no register on the clock of
   g_lane[3].u_lane/u_cmul.b_im_q[3]$_DFF_PN0_ has room on its leaf for
   g_lane[3].u_lane/leak_im[0]$_DFFE_PN0P_

Runs 3 and 4 register 8 bits for each component: the new bits 3:0, and the
number of bits from bit 4 up that the leak's carry or borrow flips (0 to
12). Only an XOR of each of bits 15:4 with a decode of that number stands
ahead of the adders, and LEAK is off the path. The change takes 112 new
registers, against 96 before.

In run 2 the global placer diverged again, after its overflow had settled at
0.136 to 0.14 from iteration 600 on while the density penalty grew to 1e31:

.. code-block:: none

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

It now stops at an overflow of 0.2, which it reached in about 380
iterations in runs 3 and 4, and the legalizer moved the new cells 0.3 um on
average and 150 um at most.

In run 3 the ten worst endpoints were all inputs of the leak registers.
After extraction they missed by up to 0.408 ns, and the routed repair's
sizing left -0.272 ns in the final database:

.. code-block:: none

   2.923 ^ g_lane[3].u_lane/w_queue[95]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   3.643 ^ fanout13965/X (sg13g2_buf_2)
   5.504 ^ g_lane[3].u_lane/eco_step_im_200/Y (sg13g2_o21ai_1)
   7.618 v g_lane[3].u_lane/eco_step_im_227/Y (sg13g2_o21ai_1)
   9.704 ^ g_lane[3].u_lane/leak_im[4]$_DFFE_PN0P_/D           slack -0.272

The sign bit's fan-out takes 0.7 ns, the carry out of the threshold sum and
the nibble 4 ns, and the count of the flipped bits, which rippled behind that
carry, the last 2.1 ns. In run 4 the count is formed from the weight alone,
beside the sums, as the length of the run of bits equal to the sign from
bit 4 up, and the carry only gates it. Timed alone at the slow corner, the
leak step's worst input-to-register delay fell from 4.29 to 3.12 ns, and it
takes 131 cells for each component instead of 153.

3. Results
==========

The table below gives each run's figures on the finished partition, with
extracted parasitics, and the change counted by flow/eco_count.py against the
closed netlist of 44,913 instances.

.. table:: ECO runs on the closed partition

   ===  ====================================  =============  ==========  ==========  ======  =========
   Run  Change                                Changed        Setup WNS   Setup TNS   Hold    DRC, ant.
   ===  ====================================  =============  ==========  ==========  ======  =========
   \-   closed partition                      \-             +0.018      0.000       +0.099  0, 0
   1    as committed (last record's final)    1,636 (3.64%)  -0.184      -0.354      +0.118  0, 0
   2    whole leaked weight registered        stopped        \-          \-          \-      \-
   3    leak registered, 8 bits a component   1,881 (4.19%)  -0.272      -1.277      +0.127  0, 0
   4    run length beside the sums            1,672 (3.72%)  -0.038      -0.093      +0.115  0, 0
   ===  ====================================  =============  ==========  ==========  ======  =========

In run 4 the ECO's own paths met setup after extraction, and none of them
is among the ten worst endpoints of the final database. Its summary and the
change count:

.. code-block:: none

   gates of the patch                 1241
   registers added                    112
   adder inputs rewired               301
   instances added                    1612
   instances resized                  19
   router DRC violations              0
   nets with antenna violations       0

   changed                      1672   3.72 % of the closed instances

What is left is the closed design's own worst path, the configuration read
from u_sequencer.token[10] to cfg_rsp_data[4], which had +0.018 ns in the
closed database:

.. code-block:: none

   Final timing, extracted parasitics, propagated clocks
   corner    setup WNS    setup TNS   hold WNS     hold TNS
   slow         -0.038       -0.093      0.000        0.000
   fast          0.000        0.000      0.000        0.000
     worst       2.451                   0.115

                          closed          run 4
   token[10]/Q            0.044 pF  0.509  0.047 pF  0.519
   _3860_/Y (nand3_1)     0.053 pF  0.771  0.058 pF  0.824
   slack                            +0.018           -0.038

Run 4's path takes another branch behind _3860_ than the closed one, and the
ECO's setup repair swapped the inputs of _3852_, but most of the 56 ps is
wire. The cells on the path stay where they were closed and their nets keep
their pins, yet _3860_'s net carries 5 fF more and token[10]'s 3 fF more,
because the incremental detailed route began with 6,075 violations around
the new cells and rerouted closed nets of the sequencer while clearing them.
The routed repair found the path at -0.030 ns and swapped pins on four
cells, which it reported as +0.072 ns, and the final extraction read
-0.038 ns again. cfg_rsp_data[3], u_cfg.read_high[9] and u_cfg.read_high[5]
miss by 0.01 to 0.03 ns on the same logic. Holding the sequencer's wires
through the ECO's route, or placing the count logic and the taps on start
and weight_shift away from the sequencer, are the next candidates. Neither
was tried.

The chains hold 903, 902, 913 and 880 flops. The global placer stopped at
iteration 381, and the ECO stage took 2,127 s, the routed repair 914 s and
the finish stage 97 s.

4. Bench and sign-off
=====================

The patched RTL of runs 3 and 4 passes all 12 bench runs, at 40 cycles of
latency and a vector interval of 4.000 cycles, LEAK's toggle run included.
The leak of the patch logic was checked against the model's rule for every
16-bit weight at 25 thresholds (0, 1, 2,047, 2,048, 4,095 and 20 drawn at
random), with LEAK set and clear, and gave no mismatch. The ECO partition's
sign-off items were then run on run 4's netlists and database, with the
results below.

.. table:: Sign-off items of the ECO partition, run 4

   ==========  ==============  ====================================================
   Item        Result          Note
   ==========  ==============  ====================================================
   lock        pass, 1 of 1
   design      pass, 14 of 14
   bench       pass, 15 of 15
   gatesim     pass, 24 of 24  synthesized and final netlists
   structure   pass, 6 of 6
   frozen      pass, 6 of 6    ports, pins, pin order, outline, clock tree
   placement   pass, 3 of 3    run with goals, for the die area
   goals       pass, 2 of 2    cells_changed 1,636 of 2,246
   faults      pass, 1 of 1    eco_count_resized
   ==========  ==============  ====================================================

Sign-off counts 1,617 added, 19 resized and 16 moved, against
flow/eco_count.py's 1,653 added and 19 resized. Without placement, goals
failed on a die area that the run had not measured. The timing items corners,
parasitics and slack were run as well. Corners and parasitics pass, and slack
passes 38 of its 39 items. It misses setup in the functional mode at slow by
0.038 ns, on the path of section 3 (4 of 7,648 endpoints, TNS -0.093 ns),
with hold at +0.115 ns. That miss stands on signoff/pending, whose row still
gives the last record's -0.184 ns.

The patched RTL now synthesizes to 31,800 cells, against 38,880 for the
frozen RTL and 41,017 for run 2's. It has the 76 new registers, and not the
32 low bits of queue entry 3, which it no longer reads. The rest of the
difference lies in ABC's mapping of the lanes (7,046 against 8,868 cells
each), and gatesim passed on that netlist. Equivalence with the patched RTL
(equiv, rtl), the other sign-off checks of the ECO partition, the ECO top and
the hand-off views were not run. The block specification (section 9.1) and
the README still describe the committed ECO, with 6-bit leak registers, LEAK
read at the update and the last record's figures.

5. On the partition of the wider west strip
===========================================

The partition was rebuilt on the outline of strips of 490 um
(runs/2026-12-24_west_strip.rst), so the ECO was run again on it with the
same scripts and patches (``make eco-final``, 4 threads, flow of commit
02b03a5). Its routed repair now keeps a setup margin of 0.20 ns and makes
no pin swaps, as the frozen partition's does.

.. table:: ECO on the rebuilt partition

   ===============================  =======================================
   Figure                           Value
   ===============================  =======================================
   closed instances                 44,942
   added, removed, resized          1,688, 0, 33
   changed                          1,721 (3.83%, limit 5%)
   setup, slow (flow's report)      +0.203 ns
   hold, fast (flow's report)       +0.112 ns
   router DRC, antenna              0, 0
   ===============================  =======================================

The configuration read path that missed by 0.038 ns in section 4 no longer
limits: the ECO's worst path runs from a leak register of lane 2 to the
weight store's write data.

The ECO partition's whole sign-off run (recorded) passed 29 checks,
equivalence with the patched RTL, gatesim, DRC, LVS, IR, frozen and goals
among them (cells_changed 1,684). Slack passed on its own (setup
+0.20257 ns, hold +0.11229 ns) and failed only on the pending row of the
last miss, which is now removed. Clocks failed at the typical corner:

.. code-block:: none

   FAIL  clocks  8 of 10 items passed
     fail slew/func/typ_1p20V_25C: 201.35 ps (at most 150),
     g_lane[3].u_lane/leak_re[5]$_DFFE_PN0P_/CLK; 11 of 3598 pins over
   SIGNOFF FAIL garda_part-eco (not signed off): 29 passed; failed: slack, clocks

The ECO joins each new leak register to the clock leaf of a nearby closed
register while the leaf holds fewer than 8 loads, and on 11 pins those
leaves then exceed the slew limit. The fix, sizing the driver of every
leaf that the ECO loads or holding fewer loads per leaf, has not been
made. The partition was rebuilt with two rounds of routed repair after
this run, so the ECO has to run again on that database.

6. Own leaves for new registers, on the two-round partition
===========================================================

Cause of the slew miss of section 5: the ECO joined each new register to
the nearest closed register's leaf that still had room, and near the
lanes' leak registers every leaf of the lane clock already held 8 loads.
In that run's database the leak registers of lane 3 stood up to 980 um
from the driver of the leaf that they joined, and 27 of the 64 leak
registers more than 300 um from it:

.. code-block:: none

   g_lane[3].u_lane/leak_re[5]  978.78 um  clknet_leaf_350_g_pair[0].u_coef_store.lane_clk
   g_lane[3].u_lane/leak_re[7]  960.36 um  clknet_leaf_348_g_pair[0].u_coef_store.lane_clk
   g_lane[3].u_lane/leak_im[6]  930.00 um  clknet_leaf_334_g_pair[0].u_coef_store.lane_clk
   (leaves of 1,021 um half-perimeter, sg13g2_buf_8 drivers)

Fix (flow/eco.tcl, commit 07624b1): a new register joins an existing leaf
only within 60 um of the centre of that leaf's sinks and while the leaf
holds fewer than 8 loads. The others are grouped, up to 8 within 120 um,
and each group gets a new leaf buffer of its neighbours' size, fed from
the input net of the nearest leaf buffer of the same clock that has room,
so the new leaf stands at the depth of its neighbours. The reset and the
scan position still come from the nearest closed register. The [frozen]
table lists the new leaf buffers (clkbuf_leaf_eco_*) as an exception with
that reason. The ECO ran again on the partition of two routed-repair
rounds (6_final.odb 0b8b3fbdce725c78), ``make eco-final`` at 8 threads (FLOW_THREADS):

.. code-block:: none

   ECO: 1241 gates and 112 registers added, 0 cells swept
   ECO: new leaf clkbuf_leaf_eco_0_g_pair[0].u_coef_store.lane_clk for 7 registers,
        fed from the input of clkbuf_leaf_117_g_pair[0].u_coef_store.lane_clk, 22.2 um away
   ... 18 new leaves in all, for 1 to 8 registers each, fed from 6.4 to 79.9 um away

.. table:: ECO on the two-round partition (flow of commit 07624b1)

   ===============================  =======================================
   Figure                           Value
   ===============================  =======================================
   closed instances                 44,942
   added, removed, resized          1,697, 0, 13
   changed                          1,710 (3.80%, limit 5%)
   setup, slow, before repair       -0.017 ns (extracted)
   setup, slow (flow's final)       +0.245 ns
   hold, fast (flow's final)        +0.096 ns
   router DRC, antenna              0, 0
   stage times                      ECO 2,129 s, repair 1,340 s, final 111 s
   ===============================  =======================================

Own checks on the ECO partition (flow of commit 07624b1): scan shift
through every chain of the final netlist passes (``python3
tests/scan/run.py --level garda_part --netlist
build/eco/garda_part/6_final.v``: 4 of 4 chains, 3,598 flops at 8
cycles, 0 misplaced, SCAN SHIFT PASS), and electromigration passes
(flow/check_em.tcl on build/eco/garda_part/6_final.odb: 456,619 segments,
worst ratio 0.386). The ECO partition's views (``make eco-views``, one
corner per session) and the partition's hand-off files of both the
frozen design and the ECO (GDS, LEF, netlist, Liberty and SPEF at slow,
typical and fast, SDC of func and shift, under build/handoff) built; in
the frozen design's, the fast view's clock-to-output of the first output arc is 1.299 ns
against 3.048 ns at slow.

The ECO partition's whole sign-off run (``signoff run
signoff/garda_part_eco.toml -j 4 --record``, flow of commit 07624b1, with
the pending row of the clock slew miss removed):

.. code-block:: none

   PASS  frozen       (ports, pins, pin order, outline, clock tree)
   PASS  clocks       (slew at typical among them)
   PASS  drc          3 of 3 items passed, 7497 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS garda_part-eco: 31 passed; not applicable: rebuilt, levels, record

Sign-off's figures: setup +0.2445 ns, hold +0.0957 ns, cells changed
1,695 (1,682 added, 13 resized, 0 removed), IR drop 0.126%, power
6.051 mW, DRC 0. The late change is therefore signed off at the partition
level; the ECO top has not run.
