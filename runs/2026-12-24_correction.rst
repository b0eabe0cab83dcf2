.. ============================================================================
.. 2026-12-24_correction.rst  Correction multiplier's setup and the routed top
.. ============================================================================

=====================================================
Top level: the correction multiplier and the top route
=====================================================

The top's worst setup paths after the global route run from the correction
unit's operand registers into the first stage of its complex multiplier
(runs/2026-12-24_west_strip.rst, sections 4 and 5). This record measures
where that path's time goes, tries one placement fix, and routes the top
in detail for the first time on the outline of the wider west strip.

1. Top rebuilt on the final partition views
===========================================

A clean make rebuilds the top from its floorplan, since the partition's
views changed with its second routed-repair round. The top was rebuilt from
floorplan to global route with the flow of commit e66e80d at 8 threads. Its
reports after the tree and after the global-route stage differ from those of
the earlier build (partition views of commit 02b03a5) only by 1 ps in a few
partition arcs; every figure of the table below is the same to the last
digit.

.. table:: Top, flow of commit e66e80d, 8 threads

   ========================  ==========  ==========  ==========
   Point                     Setup WNS   Setup TNS   Hold WNS
   ========================  ==========  ==========  ==========
   placement (ideal clocks)  -0.22 ns    -1.30 ns    -
   clock tree                -0.243 ns   -1.963 ns   +0.042 ns
   global route, before      -0.929 ns   -87.50 ns   -0.246 ns
   repair
   global route, stage end   -0.976 ns   -27.16 ns   -0.044 ns
   ========================  ==========  ==========  ==========

The global-route stage took 2,317 s and ended at overflow 0 after both repair
rounds and the antenna repair.

2. Where the multiplier's path spends its time
===============================================

Worst path after the global-route stage, slow corner, from
u_correction.operand_coefficient[15] to
u_correction.u_cmul.re_im_low[23] (reports/5_1_groute_timing.rpt):

.. code-block:: none

    5.229   clock network delay (propagated), launch
    0.578   clock to output, sdfrbpq_2, 5 loads, 84 fF
    7.131   32 stages to the D pin, 10 of them repeaters (2.09 ns)
    4.615   clock network delay (propagated), capture
   -0.225   clock uncertainty
   +0.412   clock reconvergence pessimism
   -0.359   setup time, sdfrbpq_1
   -0.976   slack

Clock. The launching register's clock arrives 0.614 ns after the capturing
one's, but 0.412 ns of that lies on the shared part of the tree and comes
back as reconvergence pessimism. The branch difference costs 0.202 ns. The
run record of the wider west strip (section 5) counted the whole 0.63 ns as
the cost of the gated tree's detour; that was wrong by the pessimism.

Wires. The same database timed with placement parasitics instead of the
global route's gives -0.597 ns on the same path (data 7.388 ns from the
clock pin, 0.14 ns of branch difference after the pessimism), so the global
route adds about 0.32 ns of detour and layer resistance to the data.

Logic. The multiplier (rtl/top/garda_cmul_wide.sv) was synthesized alone
with the flow's ABC script and the slow Liberty file and timed without
wires, its operand inputs driven by sg13g2_buf_4 cells at the clock edge.
Two reshapes of the first stage that keep its latency were synthesized the
same way:

.. table:: Multiplier alone, slow corner, no wires

   ====================================  =============  ===============
   Coefficient split in the first stage  First stage    Cell area
   ====================================  =============  ===============
   6 + 6 bits (as built)                 4.77 ns        159,614 um2
   4 + 4 + 4 bits                        4.51 ns        179,580 um2
   3 + 3 + 3 + 3 bits                    3.41 ns        226,256 um2
   ====================================  =============  ===============

As built, the later stages take 4.12 ns (real products) and 4.17 ns
(complex combine). In the layout the first stage's path takes 7.13 ns from
the operand register's output, against 4.77 ns of logic, so about 2.4 ns
are wires and their repeaters. A deeper pipeline would not remove that, and
the only reshape that saves more than 0.3 ns of logic costs 42% more area
in a strip that is already full.

Spread. The first stage's 560 registers and their fan-in cone (13,802
cells, found by a walk from the registers' inputs back to the next
registers) fill the east strip from its south end to about y = 1,000 um,
beside and below the correction SRAM. The worst path runs from
(3,602, 635) down to (3,467, 317) and back up to the capturing register at
(3,761, 1,032) um, about 1.7 mm of wire in all; its last two repeaters
(0.55 ns) carry the result 400 um north to its register, which global
placement drew toward the second stage's adders.

3. Trial: stronger timing-driven placement
==========================================

During the top's timing-driven global placement the placer reads a worst
slack of -7.5 ns (GPL-0106, both timing iterations), set by long
die-crossing nets that design repair buffers later. With the tool's default
of 10% of nets reweighted and a net weight of at most 1.9, the correction
unit's nets (about -1 ns) get little of the weight. The trial raised the
reweighted share to 30% and the weight to at most 4
(-timing_driven_nets_percentage 30 -timing_driven_net_weight_max 4),
everything else as in commit e66e80d, in a trial folder at 4 threads for
placement and the tree and 6 threads for the global route:

.. table:: Trial against the flow of commit e66e80d

   ==============================  =====================  =====================
   Point                           e66e80d (8 threads)    trial
   ==============================  =====================  =====================
   placement, setup WNS            -0.22 ns               -1.08 ns (reset
                                                          max_delay paths of
                                                          u_ingress; clk group
                                                          -0.26 ns)
   clock tree, setup WNS / TNS     -0.243 / -1.963 ns     -0.037 / -0.061 ns
   global route before repair      -0.929 / -87.50 ns     -0.755 / -80.48 ns
   after repair round 1            -1.010 / -29.49 ns     -0.879 / -49.13 ns
   ==============================  =====================  =====================

The trial was stopped after its first repair round, to give its cores to
the detailed route below. It gains about 0.13 to 0.2 ns at each point from
the tree on, and the first repair round makes the worst slack worse in both
(by 0.08 and 0.12 ns) while it lowers the total. The figures of the two
columns come from different thread counts, so a part of the difference may
be the placer's run-to-run spread at another count; the change was not
measured at 8 threads.

A second trial added a placement density of 0.85 for the top (0.75 in the
flow) to the first, since the east strip holds 377,729 um2 of cells in its
693,553 um2 outside the SRAM (54%) while the first stage's cone (136,550 um2
with its repeaters) spreads over about 1,000 um of its height. At one thread
it gave -0.32 ns at placement (cfg_req_data[23] and station_data[63], the
correction unit -0.18 ns) and -0.184 / -0.527 ns after the tree, the worst
path now in the multiplier's last stage (u_correction.product_re[35]). It
gains nothing over the first trial and was not taken further.

4. Detailed route
=================

The detailed route ran from the global-route database of section 1 at 14
threads (FLOW_THREADS=14 for that stage alone), to finish within the
session if it could. Its counts and times per iteration:

.. code-block:: none

   iteration   violations   elapsed    CPU time
   0           37,573       00:20:51   03:42:46
   1           24,531       00:17:28   02:53:08
   2           23,682       00:17:08   02:53:23
   3            4,636       00:16:42   02:02:01
   4            2,450       00:09:42   00:54:01
   5            1,544       00:10:24   00:33:32
   6            1,040       00:08:34   00:32:22
   7              706       00:33:35   00:53:13

Iteration 0 left 19,166 Metal2 shorts and 6,622 Metal2 spacing violations
of its 37,573. From iteration 5 on the router used fewer than four of its
14 threads (iteration 7: 53 CPU minutes in 34 minutes), so the remaining
violations lie in few regions, which it works through nearly one at a
time. The counts follow those of the 8-thread run of the earlier session
(38,069, 24,999, 22,845, 4,598, 2,017, 1,288, 922, 608), and the run was
stopped after iteration 7, 2 h 25 min in, since it could not finish with
its repair and final stages before this record had to be written. The
router writes its violation report only at its end, so where they lay is
not known; the top's route stage now writes one after every iteration
(-drc_report_iter_step 1).

5. Top with the placement change, 8 threads
===========================================

The placement change of section 3 went into the flow, and the top was
built again from its floorplan at 8 threads, the flow's count.

.. table:: Top, flow of commit cd4f4ab, 8 threads

   ==============================  ==========  ==========  ==========
   Point                           Setup WNS   Setup TNS   Hold WNS
   ==============================  ==========  ==========  ==========
   placement (ideal clocks)        -1.08 ns    -64.49 ns   -0.85 ns
   clock tree                      -0.037 ns   -0.061 ns   +0.038 ns
   global route, before repair     -0.755 ns   -80.48 ns   -0.393 ns
   after repair round 1            -0.879 ns   -49.13 ns   -0.036 ns
   after repair round 2            -1.315 ns   -95.11 ns   -0.039 ns
   global route, stage end         -1.748 ns   -127.80 ns  -0.061 ns
   ==============================  ==========  ==========  ==========

Every figure equals the trial's at 4 and 6 threads. The placement's worst
paths are u_ingress's reset max_delay paths, which the tree stage's repair
mends; the correction unit reads -0.26 ns there. After the first repair
round the worst path is again u_correction.u_cmul.re_im_low (bit 28).
The stage took 3,556 s and ended at overflow 0. At its end the correction
unit reads -0.79 ns (u_correction.u_cmul.re_im_low[33]), against -0.976 ns
in the build of commit e66e80d, but the worst paths are now u_ingress's
registers' reset max_delay paths from rst_n (u_ingress.guard[0] and others,
-1.31 ns after round 2 and -1.748 ns at the stage's end), which were met in
that build. Their cause was not looked into before this record was
written. The change therefore gains on the multiplier and loses on these
paths; the global-route database of this build is the start of the next
detailed route only once they are mended.

6. Open
=======

* The top's detailed route, its routed repair and final stage, and what
  they leave. The route's last iterations work few regions nearly
  serially; the per-iteration report of the route stage is to locate
  them.
* u_ingress's reset max_delay paths: -1.748 ns at the end of the
  global-route stage of commit cd4f4ab, met in the build before it.
* The correction multiplier: -0.79 ns at the end of the global-route stage
  of commit cd4f4ab (design review O15). Still to try: the
  three-product form of the complex multiplier, which needs less area,
  or more area beside the unit, and a tree for the unit's gated clock
  without the launching branch's detour (0.202 ns).
* The global-route stage's first repair round makes the worst setup slack
  worse in both builds (by 0.08 and 0.12 ns) while it lowers the total;
  not looked into.
* The top's sign-off run, flat timing, port clocks, electromigration and
  channels have not run on this outline.
