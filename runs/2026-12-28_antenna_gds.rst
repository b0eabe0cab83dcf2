.. ============================================================================
.. 2026-12-28_antenna_gds.rst  Antenna ratios on the partition's GDS
.. ============================================================================

==============================================
Partition: antenna ratios at the SRAMs' pins
==============================================

This record covers the antenna ratios of the partition's GDS measured with
the SRAMs' own metal and gates, the diodes that the global-route stage now
places at every hardened block's pins (commit ``bc69093``), the GDS check
that measures them (commit ``7c907c1``), and the partition and the late
change's partition rebuilt and signed off on that flow. The RTL is that of
``7b7b88e`` (the partition's RTL of ``f8f86ec``). Runs use 8 threads and
the tree stage 1, unless a run says otherwise.

1. Antenna ratios on the GDS
============================

Sign-off's antenna check runs check_antennas on the routed wires. It reads
the LEF abstracts, which give an SRAM input's gate area and its partial
metal but not the wire inside the SRAM's layout, and no driver at all
behind a block's output. Sign-off's design-rule check runs the kit's
antenna deck, which marks a gate as protected as soon as a diode is on its
net at any layer, so a net whose diode or driver is joined only through a
higher metal passes with the ratio of 20,000 for protected gates.

``make check-antenna-gds-part`` (``flow/check_antenna_gds.py``) runs a
stricter copy of the kit's deck, made at run time from the kit's file by
three edits: the diode flag is always 0, so every gate is held to the
ratios without a diode (200 for cumulative metal, 20 for vias); each
layer's ratio is evaluated with the diodes in reach; and a layer whose
connectivity joins a diode to the gate adds nothing. A diode or driver
then counts only from the metal layer that joins it. Every marker fails
the check.

The partition of flow ``d20cf60`` (rebuilt from a clean checkout in a
folder of its own at 6 threads, final stage +0.222 ns slow setup and
+0.132 ns fast hold) passes both of sign-off's checks as before. On its GDS
the stricter deck marks 10 gates (44 markers, 460 s at 3 threads), all
inside the two weight SRAMs (RM_IHPSG13_2P_256x32_c2_bm_bist), in pairs
of one input each:

.. table:: Gates over the limit on the partition's GDS, flow ``d20cf60``

   ======================  ==================  ===========  ==========
   Gates, x and y (um)     SRAM                Metal ratio  From layer
   ======================  ==================  ===========  ==========
   357.7; 86.6 and 88.2    g_pair[1] weights   263.5        Metal4
   381.7; 90.9 and 92.9    g_pair[1] weights   262.5        Metal4
   122.6; 923.8 and 925.4  g_pair[0] weights   214.8        Metal3
   660.5; 923.8 and 925.4  g_pair[0] weights   210.9        Metal4
   140.3; 923.8 and 925.4  g_pair[0] weights   200.8        Metal3
   ======================  ==================  ===========  ==========

The metal ratio is the largest cumulative one, from Metal1 to TopMetal2.
It first crosses the limit at the layer given, so those gates' driver is
joined to them only through a higher layer, and the SRAM's own wire and
the route's lower layers count against the SRAM's gates. check_antennas
found none of them (0 nets after the route stage and the routed repair).

2. Diodes at the hardened blocks' pins
======================================

The global-route stage (flow/route.tcl) now places an sg13g2_antennanp
beside each input of every block instance and beside each gate that a
block output drives, before the first global route, then runs
global_connect and legalizes. At the partition that is the four SRAMs; at
the top the four partitions and the correction SRAM (before, only the
partitions' inputs and the gates their outputs drive, clock pins left
out). Clock inputs get a diode too, with the tree's hold lifted for the
connection. The ECO (flow/eco.tcl) gives a diode to each new gate on a
block output net and to each block input whose net has none; on the
current patch it added none.

.. table:: Partition by stage, flow ``d20cf60`` (6 threads) against ``bc69093`` (ns)

   =============================  ===================  ===================
   Stage                          ``d20cf60``          ``bc69093``
   =============================  ===================  ===================
   block pin diodes               -                    1,276
   global-route stage             +0.254 / +0.133      +0.393 / +0.153
   detailed route, violations     8,960 ... 0          8,874 ... 0
   final stage                    +0.222 / +0.132      +0.232 / +0.101
   antenna diodes in all          -                    1,312
   utilization, finished          57.17%               57.56%
   stricter deck's markers        44 (10 gates)        **0**
   =============================  ===================  ===================

Setup is at the slow corner and hold at the fast one. The stages of
``bc69093`` took 106 s (global route), 390 s (detailed route), 176 s
(route stage), 488 s (routed repair) and 42 s (final stage). Its
route-stage and routed-repair antenna checks found 0 nets. Rebuilt in a
folder of its own on the committed scripts (8 threads), the global-route,
detailed-route and route-stage databases came out byte-identical, so make
found the routed repair's and final stage's inputs unchanged.

3. The check's own test
=======================

``make ci-antenna`` (a step of ``make ci``) writes three small layouts
with ``tests/cases/antenna_gds/gen_antenna_gds.py``, each one gate of
0.12 um2 whose poly is contacted to 45 um2 of Metal1 (ratio 375), and runs
the check on each (``tests/antenna/run.sh``):

- no diode: fails, one Ant.b_Metal1 marker (and one at each higher step);
- a diode joined on Metal1: passes;
- a diode joined only through Metal2: fails with Ant.b_Metal1. The kit's
  own deck passes this layout (0 markers), and fails the first (7).

4. The late change's partition
==============================

``make eco-final`` on the partition of ``bc69093``: 1,241 gates and 112
registers of the patch, 16 new clock leaves, no block pin diode added,
2,220 nets routed again; 1,648 instances added, 0 removed and 3 resized,
1,651 of the closed partition's 46,147 (3.58%, limit 5%). Final stage
+0.365 ns slow setup, +0.101 ns fast hold.

5. Sign-off
===========

Both whole sign-off runs (``-j 6``, side by side with each other and the
GDS checks, each with ``--record``, which renewed their rows of
runs/signoff.csv) end in **SIGNOFF PASS**:

.. table:: Sign-off of the two partitions, flow ``bc69093``

   ==========================  =====================  =====================
   Figure                      partition              late change's part.
   ==========================  =====================  =====================
   checks passed               29                     31
   setup, slow (func)          +0.3980 ns             +0.3897 ns
   hold, fast (func)           +0.1008 ns             +0.1012 ns
   power (workload, typical)   5.831 mW               5.858 mW
   IR drop, worst              0.103% (1.23 mV)       0.103% (1.23 mV)
   DRC (862 rules)             0, 2,261 s             0, 2,042 s
   LVS                         clean                  clean
   antenna (check_antennas)    0 nets                 0 nets
   cells changed (goal)        -                      1,639 (at most 2,246)
   ==========================  =====================  =====================

The flow's own final report of the partition reads +0.232 ns at the
slow corner, at the scan-enable pins of lane 2's w_queue registers: the
flow's constraints leave scan_en free, and sign-off's func mode holds it
by case analysis (shift mode reads +3.83 ns on the late change's
partition). Before, on flow ``8c53a22``, sign-off read +0.2296 ns (setup)
and +0.1299 ns (hold) on the partition.

The own checks of both partitions pass on these builds: scan shift
through all four chains, utilization 57.56% and 58.91% finished (52.93%
placed), port-register skew within 0.093 and 0.087 ns of the mean (slow),
electromigration at 0.233 of the limit, the macro check (4 of 4 unchanged)
and the GDS antenna check (0 markers; 463 s and 496 s at 3 threads).

The CI run (``.ci/run`` on a clean clone of ``5f7fcf6``, empty HOME)
passed 9 of 9 steps in 8 min 54 s, ``make ci-antenna`` among them.

6. The top on this partition
============================

The frozen top was built on the views of this partition to its
global-route stage (8 threads, tree at 1; floorplan of ``cb402d0``):
placement 100 s and 21 s, tree 148 s, tree stage -0.012 ns (slow setup)
and +0.026 ns (fast hold). The global-route stage placed 1,066 diodes
(legalization moved cells 16,563 um in all, 71.6 um at most) and stopped
on an overflow of 45 after layer assignment: 42 of the congested cells lie
in the east strip beside the correction SRAM's pin face (the SRAM stands
R90, its 266 signal pins on its east edge at x = 3,597 um, 110 of them
tied), at x 3,456 to 3,765 um and y 1,490 to 1,584 um, and 3 at the
channels' crossing (x 1,793 to 1,836 um, y 1,202 um).

The same stage on the same tree database, with diodes at the partitions'
non-clock pins only as the flow placed them before (764 diodes; a trial
copy of the script in a folder of its own, not committed), also stopped:
overflow 4 (3 at the crossing, 1 in the east strip). On the partition of
flow ``8c53a22`` the frozen top's global-route stage had passed with
overflow 0 (run record "Top level: the detailed route's hot spot in the
strip", section 5).

7. Open
=======

- The top's global route on this partition (overflow 45 with the diodes
  at the correction SRAM, 4 without); no top has been routed with the
  diodes, and check-antenna-gds has not run on a top GDS.
