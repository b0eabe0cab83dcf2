.. ============================================================================
.. 2026-12-28_top_diodes.rst  The tops' global route with block pin diodes
.. ============================================================================

=====================================================
Top level: block pin diodes, global route and reset
=====================================================

This record covers both tops' global-route stage on the partition with a
diode at every SRAM pin (flow of commit ``bc69093``), the failure that the
diodes brought there, and the flow of commit ``5fdca49`` that answers it
at the late change's top and not yet at the frozen top. The RTL is that
of ``7b7b88e``; the floorplan that of ``cb402d0``. Every run uses 8
threads and the tree stage 1. Trials ran the stage scripts directly, in
folders of their own, from a tree-stage database of the build named; runs
marked "make" were built by make in the build folder.

1. The failure, rebuilt
=======================

From a clean checkout of ``de9b66a`` (the cache of earlier sessions was
gone), by make: the partition's final stage read +0.232 / +0.101 ns, the
late change's partition 1,651 of 46,147 instances changed (3.58%), as
before. The frozen top's tree stage read -0.012 / +0.026 ns; its
global-route stage placed 1,066 diodes and stopped on an overflow of 45.
The late change's top's tree stage read +0.044 / +0.038 ns; its
global-route stage passed with overflow 0 and ended at -1.544 ns (TNS
-489.53) slow setup, hold -0.021 ns (slow) and -0.029 ns (fast). Both
agree with the figures reported against ``de9b66a``.

2. Where the diodes go
======================

The 1,066 diodes of the frozen top's stage, by the pins they protect
(counted on its tree database):

.. table:: Block pin diodes at the frozen top, flow of ``de9b66a``

   ====================================  =====
   Pins                                  Diodes
   ====================================  =====
   partition inputs (4 of them clocks)   448
   loads of partition outputs            320
   SRAM inputs driven by a tie cell      110
   SRAM inputs driven by a cell          107
   SRAM clock input                      1
   loads of the SRAM's 48 outputs        80
   ====================================  =====

The flow before ``bc69093`` placed the first two rows only (764). The 110
tied inputs (the BIST and test inputs) each have their own tie cell,
which the tree stage puts at its load: all 110 stood 13 to 40 um from
their pins. A tie cell's output is a drain (ANTENNADIFFAREA 0.30 um2 on
sg13g2_tielo, 0.39 on sg13g2_tiehi), above the 0.16 um2 from which the
kit's antenna deck counts a diode, and it joins the net on Metal1 beside
the gate, as the diode would. The SRAM's LEF gives each output a
diffusion area (0.988 um2), so the router's antenna repair judges the
loads of those outputs as it judges any cell's; the partition's abstract
gives none. These two kinds need no diode of their own (commit
``5fdca49``), and an input whose net already has another input's diode
within 40 um shares it (36 pins). The frozen top's stage then places 840
diodes, the late change's top's 841.

3. The frozen top's overflow
============================

With those diodes (876 before the sharing), the stage on the tree database
of ``de9b66a`` still stopped: overflow 8, five in the east strip (two of
them over the SRAM, where a cell had a capacity of 2) and three at the
vertical channel's north mouth, beside the crossing. Every congested
cell was over by one.

The router rounds each 7.2 um cell's tracks down after the layer
adjustment. TopMetal1's pitch of 2.28 um gives three tracks a cell, so
the adjustment of 0.1 took one of three: the routing-resource table read
a derating of 34.55% on TopMetal1, and over the SRAM, where TopMetal1 is
the only free upright layer, two tracks were left. Metal2 (15 tracks a
cell) lost two to its 0.1 (13.95%), Metal4 one to its 0.05 (7.10%).

.. table:: Frozen top, global-route stage, trials on one tree database

   ================================================  ===========  ==============================
   Trial                                             First route  Repair rounds
   ================================================  ===========  ==============================
   diodes as in ``de9b66a`` (make)                   45           -
   tied inputs and SRAM output loads left out        8            -
   the same, diodes into free sites only             10           -
   the same, TopMetal1 adjustment 0                  0            round 1: 45, all in the strip
   ================================================  ===========  ==============================

In the last trial the stage read -1.685 ns (TNS -170.8) and -0.243 ns
fast hold before repair; the first round's repair and new route left 45
congested cells, all in the east strip beside the SRAM's pin edge (x
3,477 to 3,737 um, y 1,504 to 1,533 um), and the stage stopped.

The same trials on the tree database rebuilt with the reset change of
section 4 (its tree stage the same, -0.012 / +0.026 ns):

.. table:: Frozen top, global-route stage after the reset change

   ================================================  ======  ===========================================================
   Trial                                             First   Repair rounds
   ================================================  ======  ===========================================================
   TopMetal1 0                                       0       round 1: 9 (six over and beside the SRAM, three at the
                                                             crossing), stop
   the same, diodes into free sites only             0       round 1: 67, stop
   the same, shared diodes                           0       round 1: 81, stop
   shared diodes, Metal2 0.065 (``5fdca49``)         0       round 1: 0, -6.347 ns; round 2: 499, stop
   the same, Metal4 0                                0       0 and 0, antenna step 0; -5.125 ns, hold -1.892 ns
   ================================================  ======  ===========================================================

Small changes move the outcome a long way: 36 fewer diodes took the first
round from 9 to 81. On the flow of ``5fdca49`` the first round passed,
but its new route sent nets far round: a 0.998 pF net from a nand2_1 at
(3,622, 1,554) um to its load at (3,630, 1,126) um in the east strip, 430
um apart, set the worst path at -6.347 ns, with hold at -2.369 ns; the
second round's repair then filled the strip and its route overflowed
(499). With Metal4's adjustment at 0 as well, every route of the stage
passed, but the stage ended at -5.125 ns (TNS -55.3) and -1.892 ns hold:
axi_aclk reached the AXI registers 3.1 ns after its pin, where the tree
stage had it in balance, so its trunk took a far course. That setting
was not taken. The frozen top's stage by make on ``5fdca49`` gave the
trial's figures: 840 diodes, -1.564 ns (TNS -162.6) and -0.307 ns fast
hold before repair, first route 0, round 1 0 (-6.347 ns, hold -2.369
ns), round 2 499 and again 499 on a new route, and the stage stopped.

The top's global-route stage routes from the start where an incremental
route would end, since the incremental route had failed there (the
top's settings say so). Tried again on this tree database, the
incremental route after the first round read an overflow of 2,227,662,
and the trial was stopped.

The strip has no room to spare: in a trial from the frozen top's
floorplan with two free sites kept beside each cell of the strip in the
placement stage's legalization (one in the flow), that legalization
failed (DPL-0036, on correction and return registers).

4. The late change's top: the reset pin net
===========================================

On the late change's top (the tree database of ``de9b66a``, with the
diodes of section 3 and TopMetal1 at 0) the stage ended at -1.262 ns
(TNS -446.1) with overflow 0: the rst_n max_delay paths still missed.
The worst path ran from rst_n through the pin's buffer and the far
branch's buffer (beside the pin), 19 repeaters up the vertical channel,
east along the horizontal channel to x = 3,067 um and back, down the
vertical channel and east along the south band, to the bypass gate
``_38302_`` at (1,885, 53) um, beside the pin; from there 17 repeaters
led to the east region's branch buffer (arrival 8.545 ns against 7.283
ns). The global-placement stage's database shows the cause: the placer's
repair had put buffers on the pin's net before the reset trees were
rebuilt, and one of them (at 3,458, 1,133 um, east end of the channel)
drove the bypass gate together with loads in the east strip. The split
of the pin's net (split_reset_port_net) saw only those buffers, and put
them, with the bypass gate behind one, on the far branch.

Commit ``5fdca49`` takes the pin net's loads through such buffers,
removes the buffers (three at each top), and then splits near from far
loads. With that and the diodes and TopMetal1 of section 3, the stage
read -0.347 ns (TNS -3.03), -0.036 ns fast hold, overflow 0; every rst_n
path met (worst +0.32 ns), and the worst path was in the correction
multiplier (u_cmul.im_im[1] to product_re[38]). With Metal2 at 0.065 as
well (``5fdca49``), by make:

.. table:: Late change's top, global-route stage, flow of ``5fdca49`` (make)

   ==============================  ======================
   Figure                          Value
   ==============================  ======================
   tree stage                      +0.038 / +0.037 ns
   diodes                          841
   overflow, every route           0
   setup, slow                     **-0.270 ns** (TNS -1.49)
   hold, fast                      met (+0.016 ns)
   ==============================  ======================

Its database is byte-identical to the trial's. Before, on the floorplan
of ``cb402d0`` and the partition of ``8c53a22``, the README gave -0.339
ns (TNS -1.83) and -0.049 ns fast hold.

.. figure:: images/garda_rfi_eco_groute.png

   Late change's top after its global-route stage (RTL of ``7b7b88e``,
   flow of commit ``5fdca49``), block pin diodes highlighted: at the
   partitions' pins along the channels and the array's west edge, and
   along the correction SRAM's pin edge on the right.

.. figure:: images/garda_rfi_eco_groute_east.png

   The same database, the correction SRAM and the east strip (x 3,380 to
   3,786 um, y 1,150 to 1,850 um). The strip beside the SRAM's pin edge
   is packed to its rows' ends; the dark column between them is the
   10 um band kept free of cells for pin access.

5. The partition
================

The partition takes none of these changes (block_pin_diodes_known is the
top's setting). With the changed route script its global-route,
detailed-route and route-stage databases rebuilt byte-identical by make
in the build folder, so its routed repair, final stage, views and
sign-off stand.

6. Detailed route
=================

The late change's top's detailed route (make, 8 threads, 14 iterations):

.. table:: Late change's top, detailed route, violations by iteration

   ============  ==============================  ==============================
   Iteration     flow ``5fdca49``                floorplan ``cb402d0``, partition ``8c53a22``
   ============  ==============================  ==============================
   0 to 3        39,276 25,266 24,015 5,515      32,823 20,130 19,147 2,938
   4 to 7        2,883 2,587 2,117 1,825         1,430 739 483 387
   ============  ==============================  ==============================

The first three iterations took 11 to 14 minutes each, the next ones 4
to 8; eight took about 1 h 47 min. After the eighth every one of the
1,825 violations lay in the east strip (x beyond 3,597 um), 1,069 of them
at y 1,500 to 1,600 um beside the middle of the SRAM's pin edge, where
the frozen top's global route overflowed. The stage was still running
when this was written; the route stage has not run.

7. Open
=======

- The frozen top's global-route stage: the first route passes, the
  repair rounds' new routes do not (section 3). The east strip beside the
  SRAM's pin edge is where every trial's congestion lay, and it is full
  (section 3); the cells or the room there have to change, which is a
  change of the top's floorplan or of where the correction unit's logic
  stands.
- Neither top has been through the route stage, routed repair, final
  stage, sign-off, flat timing or the GDS antenna check on this flow.
