.. ============================================================================
.. 2026-12-26_top_route.rst  Both tops routed on the fixed RTL
.. ============================================================================

==============================================
Top and late-change top routed on the fixed RTL
==============================================

This record covers the top and the late change's top on the partition
views of the fixed RTL (commit ``f8f86ec``): the clone of a clock gate on
the late change's top balanced at the tree stage, both tops' detailed
routes, and the late change's partition signed off again on the bench of
commit ``4fa5c89``. Both tops ran side by side at the flow's 8 threads
(FLOW_THREADS; the tree at 1). make was started with NUM_THREADS=7 for the
late change's top, which the stages do not read.

1. The clone of the datapath clock gate
=======================================

The late change's top had missed hold by -0.399 ns (slow) at its
global-route stage (flow of commit ``4e8301e``). The path, read on that
database:

.. code-block:: none

   Startpoint: u_correction.beam_delay[22]$_DFF_P_
   Endpoint: cfg_req_data[23]$_DFFE_PP_ (scan input)
     2.87  clkbuf_1_0_0_clktrunk_clk_east_tap_net/X
     3.34  clone_1_u_correction.u_gate_datapath.u_cell/GCLK
     3.35  u_correction.beam_delay[22]$_DFF_P_/CLK
     4.47  cfg_req_data[23]$_DFFE_PP_/CLK (west tap, 18 delay buffers)
    -0.40  slack (VIOLATED)

The tree builder had cloned u_correction's datapath clock gate for one
register, beam_delay[22], which global placement put 3.5 mm west of the
gate (x = 147 um against 3,612 um), and left the clone's clock pin open;
the flow joined it to the original's net (commit ``4e8301e``). On the tree
stage's database the clone sat at its register at the end of an
unrepaired wire of 2.9 mm from the east tap's subtree, whose delay (1.49
ns at slow under the placement estimate) put the register 0.22 ns (slow)
and 0.58 ns (fast) after the mean of the original's 922 registers; global route's repair then
buffered that wire and the register came 1.1 ns early. The earlier
record's reading, that the clone's registers ran early from a leaf net
ahead of the balance, was not the cause.

With commit ``6f25fd9`` the tree stage places each clone whose input it
joined at its registers, feeds its clock along the trunks' repeaters
(7 buf_16, one each 400 um) and puts delay buffers ahead of it until the
weighted mean arrival of its registers meets the original's:

.. code-block:: none

   Clones with joined inputs, by round (lag of the clone's registers behind the original's, ns)
     round 0: clone_1_u_correction.u_gate_datapath.u_cell      lag   0.110,  1 delay buffers
     round 1: clone_1_u_correction.u_gate_datapath.u_cell      lag   0.057,  0 delay buffers

.. table:: Late change's top, tree and global-route stages

   ============================  =====================  =====================
   Stage (slow setup, hold)      flow ``4e8301e``       flow ``6f25fd9``
   ============================  =====================  =====================
   tree                          -0.016 / +0.039 ns     -0.015 / +0.034 ns
   global route, repaired        -0.634 / -0.399 ns     -0.387 / +0.001 ns
   ============================  =====================  =====================

The worst hold is now +0.001 ns (fast) and +0.178 ns at slow, with no
overflow. The worst setup path runs from u_cfg_master.state[3] through
29 repeaters to cfg_req_data[23], as on the earlier build. The frozen top
has no clone with a joined input; its tree stage wrote the same database
as before (the global-route stage's input hash matched, so it was not run
again): -0.030 / +0.034 ns after the tree, -0.549 / +0.037 ns at global
route.

2. Late change's partition on the new leak stimulus
===================================================

The late change's whole sign-off run of the previous record predated the
bench of commit ``4fa5c89``, whose leak runs hold each power of two from
2^4 to 2^14 in every lane and component. The run was repeated with
``--record`` on the same databases (``-j 2``, beside both tops' routes):

.. code-block:: none

   PASS  bench        15 of 15 items passed, 1554 s
   PASS  gatesim      24 of 24 items passed, 2137 s
   PASS  mutants      2 of 2 items passed, 2364 s
   PASS  drc          3 of 3 items passed, 5366 s
   SIGNOFF PASS garda_part-eco: 31 passed; not applicable: rebuilt, levels, record

Its figures equal the recorded ones (setup +0.2296 ns, hold +0.1300 ns,
power 5.8635 mW, 1,646 cells changed), so runs/signoff.csv did not change.
The mutants that survive are 14 (u_cfg.write in the read-word logic) and
21 (a weight store's enable), outside the leak.

3. Antenna rounds of the top's routed repair
============================================

On build A the routed repair's antenna round stopped with DRT-0352 on the
guides of the nets that it had given diodes (run record "Top level: the
continued detailed route", section 6), while the route stage's rounds,
in a session that has run no global route, routed clean. With
``REPAIR_ANTENNAS_APART=1``, which the top's repair stage now sets, the
repair writes its routed database and repairs antennas in a session of
its own, which then writes the summary and the checkpoint and starts the
second round. The partitions keep the rounds in the repair's session.

The restructured script (with the fallback of section 6) was run on the
partitions' route databases at their threads:

.. table:: Routed repair of the partitions with the restructured script

   =====================  ========  ==========================================
   Database               Threads   Result against the signed-off database
   =====================  ========  ==========================================
   partition              8         make ran the stage again in build/; its
                                    database's hash left the final stage's
                                    input stamp unchanged (no antenna after
                                    the repair's route); a copy run of an
                                    earlier form of the script wrote a
                                    byte-identical 5_3_repair.odb and .sdc
   late change            4         copy run: 5_3_repair.odb and .sdc
                                    byte-identical (one antenna pin, repaired
                                    in the repair's session)
   late change, rounds    4         copy run: differs (round 2 then added 3
   apart                            cells and routed 9 nets, against none)
   =====================  ========  ==========================================

So the setting is the top's alone. Not yet seen on the top: the repair
stage has not been reached in this session.

4. Routes on flow ``6f25fd9`` and the estimate of the wires
===========================================================

Both tops were routed from their global-route databases of section 1
(8 threads each).

.. table:: Detailed-route violations after each iteration (flow ``6f25fd9``)

   ===================  ==========================================================  ========
   Top                  Iterations 0 to 14                                          Time
   ===================  ==========================================================  ========
   frozen (8 threads)   42,278, 28,403, 28,319, 6,556, 3,407, 2,189, 1,744, 1,297,  stopped
                        945, 698, 419, 302, 256, 224, 178
   late change          38,663, 26,164, 25,133, 5,428, 2,683, 1,660, 1,073, 727,    5,055 s
   (8 threads)          528, 250, 201, 140, 71, 19, 17
   ===================  ==========================================================  ========

The frozen top repeated the previous record's first four counts exactly
(same flow, same database); it was stopped in its last iteration when
the flow changed (below). On the late change's top the continued route
took 17 to 0 in 8 iterations (1,137 s), and the route stage's antenna
rounds routed back to 0 each time (1,228 s), leaving 2 nets over the
antenna rule (picture: runs/images/garda_rfi_eco_routed.png, drawn from
a copy of that database). The routed repair then read, on its
extraction:

.. code-block:: none

   corner    setup WNS    setup TNS   hold WNS     hold TNS
   slow         -1.037      -38.715      0.000        0.000
   fast          0.000        0.000     -0.026       -0.042

against -0.387 ns at the global-route stage. Its setup repair sized 693
gates up (-0.311 ns left, 14 endpoints), RSZ-0074 stopped the design
repair after it, and legalization with the unchanged cells locked failed
on three cells (u_correction.beam[54], place11200, wire13153: DPL-0036),
so the stage stopped.

The worst paths are the correction unit's multiplier and the
configuration master's request path. On re_im_high[25] the last gate, an
xor2_1 430 um from its register, drove 0.082 pF of wire by the
global-route estimate and 0.123 pF extracted (slow), so its delay rose
from 0.92 to 1.27 ns and the path from -0.07 to -0.99 ns. Over all 31,545
nets of that top, extracted wire capacitance (slow) against the
global-route estimate:

.. table:: Extracted (slow) over estimated wire capacitance, by estimate

   ================  ======  ============  ======  ======
   Estimate          Nets    Sum ratio     Median  90%
   ================  ======  ============  ======  ======
   under 5 fF        13,275  0.738         0.718   1.168
   5 to 20 fF        10,370  1.023         0.994   1.303
   20 to 50 fF       4,278   1.323         1.208   1.630
   50 to 100 fF      3,540   1.226         1.252   1.533
   100 fF and more   82      1.230         1.258   1.469
   ================  ======  ============  ======  ======

Of each ratio, 1.12 is the slow corner's own scale of the flow's
extraction (flow/extract.tcl). With commit ``8e73548`` the top estimates
signal wires at the slow corner with 1.25 times the kit's capacitance;
read again with it, the same global-route database gives -1.024 ns (the
extraction's -1.037 ns) and -0.88 ns on re_im_high[25] (-0.99 ns
extracted); fast hold is unchanged.

That commit scaled the placement's wire figures too, and timing-driven
global placement then split the multiplier's logic across the east
strip: the frozen top read -4.11 ns at placement (beam[51] to
u_cmul.im_im_high[27] through 32 repeaters) and the late change's -2.16
ns. Commit ``bf5b6d3`` keeps the scale on the routing layers alone, which
the global-route estimate reads; placement and tree then reproduced the
databases of flow ``6f25fd9`` (frozen top -0.25 ns at placement, -0.030 /
+0.034 ns after the tree; late change's top -0.015 / +0.034 ns).

5. Global route with the scaled estimate
========================================

Both tops were built again from the floorplan on flow ``bf5b6d3`` (8
threads, the tree at 1). Placement and tree reproduced the earlier
databases; the global-route stage's repair now works on the scaled
estimate:

.. table:: Global-route stage, slow setup and fast hold (global-route parasitics)

   =================  ============================  ============================  ======
   Top                flow ``6f25fd9``              flow ``bf5b6d3``              Time
   =================  ============================  ============================  ======
   frozen             -0.549 (TNS -2.12) / +0.037   -1.008 (TNS -8.04) / -0.062   614 s
   late change        -0.387 (TNS -0.66) / +0.001   -1.124 (TNS -6.33) / -0.001   395 s
   =================  ============================  ============================  ======

Both have no overflow. The repair sized 887 gates and put in 607 buffers
on the frozen top (793 and 489 on the late change's). The figures are
not comparable across the columns: the right one reads the slow corner
with the scale, under which the late change's global-route database of
flow ``6f25fd9`` read -1.024 ns and TNS -91.3 ns before this repair.

What is left:

- Frozen top: the correction multiplier, u_correction.beam[12] to
  u_cmul.re_re_low[34], -1.008 ns. Its cells stand along 1.3 mm of the
  east strip's height (beam[12] at y = 665 um, a nand2 at 147 um, the
  last xnor2_1 at 956 um, the register at 1,425 um); the xnor2_1, which
  the kit has in one size only, drives 0.150 pF to a buffer beside the
  register (1.49 ns). Launch and capture share the datapath clock gate's
  subtree (5.06 ns and 4.56 ns at slow with 5% OCV; 0.365 ns of
  pessimism removed).
- Late change's top: u_cfg_master.state[3] to cfg_req_data[23] through
  the read mux _38185_, -1.124 ns, 37 repeaters. Global placement put
  that register at x = 150 um, beside u_part1's configuration pin that it
  drives, while its mux stands at (1,325, 2,254) um and the configuration
  master at (3,520, 1,909) um; the other bits of cfg_req_data stand near
  x = 2,000 um. Global placement also put u_correction.beam_delay[22],
  whose every pin but its reset tie leads to the east strip, at x = 150
  um (the register of section 1's clone).

Neither is repaired by sizing or buffering; both are placement, and the
multiplier's is the one that every top build has shown.

The frozen top's detailed route was stopped after a few minutes: its 3.5
hours could not end in this session. The late change's top went on.

6. Legalization in the routed repair
====================================

The routed repair of section 4 stopped when legalization, with every
unchanged cell locked, found no site for three cells (DPL-0036). Commit
``e55f5b4`` then frees the locked cells in the same or a neighbouring 20
um tile as a new or resized cell and legalizes again. On a copy of the
late change's route (flow ``6f25fd9``) the repair, stopped after
legalization for this trial (4 threads), sized 649 gates and put in 16
hold buffers and 7 buffers; legalization failed on three cells as
before, 19,401 cells were freed, and the second legalization placed every
cell (largest move 15.8 um, HPWL unchanged to 0.1%). Only cells that
moved have their nets routed again. The repair's detailed route after it
was not run in that trial.

7. A trial not taken
====================

To bring registers such as cfg_req_data[23] back to their logic, a trial
of the placement stage (late change's top, 4 threads, a copy of its
global-placement database) moved every cell standing more than 500 um
from the median of the pins on its nets of up to 16 loads (clock and tie
nets aside) to that median before repair. It moved 686 cells, most of
them the global placer's repeaters on long nets, up to 1.7 mm, and read
-0.83 ns and TNS -130.67 ns at placement against -0.86 ns and -21.76 ns
without it. It was not taken, and no flow file carries it.

A second trial, not taken either: the multiplier kept as a module of its
own in synthesis (KEEP_MODULES_garda_rfi=garda_cmul_wide) and its 14,878
cells held by an inclusive region of 326 x 390 um below the correction
SRAM (x 3,460 to 3,786 um, y 470 to 860 um) during global placement, in
a build folder of its own (6 threads). Its worst path then stood inside
the region, operand_coefficient[19] to u_cmul/re_im_high[31]: 1.6 ns of
fanout buffers from the operand register (buf_1 and buf_2) and 5.5 ns of
the partial product and its adder. Placement -0.74 ns (TNS -3.37 ns),
tree -0.454 ns (TNS -3.19 ns) against -0.25 and -0.030 ns without the
region, and global route stopped on an overflow of 666 (550 cells
flagged) in the region. The path is one of logic depth as much as of
wire: a 29 x 7 bit product and its sum in one cycle of 7.518 ns at the
slow corner.

8. Checks on the frozen top's global-route database
===================================================

On build/garda_rfi/5_1_groute.odb of flow ``bf5b6d3`` (estimated
parasitics, propagated clocks):

- Sign-off's early run (``--early``, ``-j 4``): lock, constrained (19 of
  19), exceptions (3 of 3) and sdc (23 of 23) pass; SIGNOFF PARTIAL, as an
  early run always is.
- The port-clock check (func mode) fails on seven arrivals of clk
  registers on port paths, all in the correction multiplier:

  .. code-block:: none

     clock     corner mode   regs   mean_ns    min_ns    max_ns worst_off  limit_ns  register
     axi_aclk  slow   func     93     4.619     4.480     4.648    -0.139     0.500  u_reset_axi.stage2$_DFF_PN0_
     clk       slow   func    157     4.199     4.111     4.951     0.752     0.500  u_correction.u_cmul.re_im_low[9]$_DFF_P_

  The out_data registers that build A showed 1.098 ns late after routing
  are no longer among them (the tree stage of commit ``dc970df``). The
  multiplier's registers hang on the datapath clock gate's subtree, about
  0.75 ns deeper than the mean.

9. Not run and open
===================

- The late change's top on flow ``bf5b6d3``: its detailed route converges
  more slowly than on ``6f25fd9`` (41,334, 30,440, 29,476, 7,064, 4,329,
  2,974, 2,342, 1,724, 1,261 after iterations 0 to 8, the later ones
  about 20 minutes each) and had not ended when the session closed; so
  whether the routed top now tracks the scaled estimate is not known.
- The frozen top's detailed route on flow ``bf5b6d3`` (about 3.5 hours).
- Both tops' routed repair, final stage, whole sign-off, flat timing and
  own checks on the fixed RTL; the top's hand-off files.
- The correction multiplier's setup (about -1.0 ns at global route with
  the scaled estimate) and cfg_req_data[23]'s placement at the late
  change's top.
- The 'tool:' row metal1_pin_Offgrid was not tried again with sign-off
  1.6d: no top GDS was written in this session.
