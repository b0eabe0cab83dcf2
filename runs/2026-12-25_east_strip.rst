.. ============================================================================
.. 2026-12-25_east_strip.rst  The east strip: multiplier, reset, tree, mending
.. ============================================================================

===========================
Top level: the east strip
===========================

The top's detailed route left its last violations in the east strip,
beside the correction SRAM, where the correction unit's logic is densest
(run record "Top level: the routed top", sections 2 and 3), and the ECO
top missed its rst_n max_delay paths by 1.45 ns (same record, section 6).
This record changes the top's synthesis, placement and tree for both, tries
the mending of the route's last violations on the routed database of that
record, and rebuilds the top at the flow's 8 threads.

1. Changes to the top's flow
============================

Synthesis without Booth multipliers
    The correction multiplier (29 x 7 bits a partial product, eight of
    them) was the top's worst setup path at placement on every build. Its
    synthesis alone, with the flow's commands, reads at the slow corner in
    ABC's own estimate (no wire load):

    .. table:: Correction multiplier, synthesized alone

       ================  ==========  ===========
       Multipliers       ABC delay   Area (um2)
       ================  ==========  ===========
       Booth (before)    4,441 ps    154,376
       array, Sklansky   2,977 ps    148,526
       ================  ==========  ===========

    The Booth pass ends each product in an adder of its own, which the
    Sklansky map of the flow never sees. The top is now synthesized
    without it (Makefile, BOOTH_garda_rfi); the partition keeps it, and its
    netlist, synthesized again with the changed script, is byte for byte
    the one before (sha256 50955a6c...). The top has 22,165 cells after
    synthesis (20,874 before), 379,965 um2 (378,659).

A branch of its own for the reset pin's far load
    The rst_n net fed the bypass gates and the core synchronizer beside
    the pin and the first stage of u_reset_core_in_axi in the east strip.
    After global placement the loads farther than 200 um from the root
    point now hang on a buffer of their own there (flow/garda_rfi.tcl,
    split_reset_port_net). On the rebuild of section 4 it took one load:
    "reset pin net net2423: 1 far loads on a branch of their own".

No non-default rule on the tree's roots
    The tree builder's default gave its root nets a rule of wider spacing,
    which half of the route's last violations stood against. The tree is
    now built with -apply_ndr none (flow/clock_trunk.tcl).

Room in the east strip at placement
    Each cell east of the partition array keeps one free site on each side
    when the placement stage legalizes it (flow/garda_rfi.tcl,
    east_strip_padding). Section 3 shows why only there.

2. Mending on the routed database
=================================

The mending was run again from 5_2_route_unmended.odb (21 violations after
14 iterations, flow 2e38fa9's global route, run record "Top level: the
routed top", section 5) by a diagnostic script that evaluates the stage's
own mending code from flow/route.tcl, at 6 threads, in five forms. The
counts are the router's after each iteration of a round; a round's route
had no end iteration in form A and six (seven iterations) in the others.

.. table:: Mending the top's last 21 violations

   ====  ===============================================  ====================================
   Form  Rounds                                           Violations by iteration
   ====  ===============================================  ====================================
   A     the 15 nets named routed again; the rule taken   174, 46, 37, 7, 7 (stopped)
         off every clock net that has one (50)
   B     the 7 cells at the violations legalized again    926, 651, 620, 410 (stopped)
         with 2 free sites each side (76 cells moved),
         168 nets routed again
   C     round 1: the 15 nets named, the rule taken off   326, 183, 172, 45, 30, 19, 19;
         the 3 clock nets named; round 2: the 7 cells     round 2: 2,368 (stopped)
         at them legalized again with 1 free site (91
         moved), 200 nets
   E     round 1 as A; round 2: every net of the 10       174, 46, 37, 7, 7, 3, 3;
         cells within 3 um of a violation (28 nets)       round 2: 82, 65, 64, 53, 53 (stopped)
   F     round 1 as A; rounds 2 and 3: each cell on a     174, 46, 37, 7, 7, 3, 3;
         named net within 1 um of a violation moves to    round 2 (1 cell moved, 4 nets):
         the nearest free place with a free site each     36, 65, 17, 3, 3, 3;
         side, and its nets are routed again              round 3 (2 nets): 17, 22, 4, 3, 3, 3
   ====  ===============================================  ====================================

Legalizing cells again in the routed strip disturbs the wires of every net
beside them, which the incremental route does not take up (B, C), and
routing again every net beside a violation gives the router more than it
had solved (E). The committed mending is form F; the tree of the flow now
gives no net a rule, which form F's first round stands for by taking the
rules off.

The 3 violations that form F leaves are Metal2 shorts between _06763_ and
_06927_ in one column at x 3,666.62 to 3,666.82 um, y 1,313.3 to 1,314.3
um: _06927_ runs up from the a21oi _20465_ to the xnor2 _20467_ across the
row of the nor2 _20295_, whose A pin is on _06763_, at the nor2's edge
where it abuts an o21ai. Round 2 moved the nor2 11 um up; the router then
put both nets back through the same column, and the same three shorts
stood. This is the database that section 5 takes through the later stages.

3. The strip's padding through the tree stage
=============================================

The first rebuild kept the padding in every legalization up to global
route. At placement the worst setup path read -0.03 ns; after the tree it
read -5.99 ns, at u_correction.u_cmul.im_im_low[29], with every gate of the
path driving 40 to 50 fF. The tree stage's legalizations had moved the
strip's cells by 185,073, 328,587 and 687,388 um in all (6.2, 10.6 and 21.3
um on average), as the tree's buffers came in, against 23,291 um (0.8 um)
on the build without padding. The padding now holds only in the placement
stage; the tree's legalizations then moved 22,135 and 30,913 um in all.

4. Rebuild at 8 threads
=======================

The top was built from synthesis in a separate folder at the flow's 8
threads (tree at the flow's 1 thread), on the partition's signed-off views.

.. table:: Top, flow of this record, 8 threads, against flow 2e38fa9 at 2

   ========================  ===============  ===============
   Point                     2e38fa9 (2 thr)  this record
   ========================  ===============  ===============
   placement, setup WNS      -0.26 ns         -0.03 ns
   tree, setup / hold WNS    -0.039 / +0.038  +0.009 / +0.025
   global route stage end    -0.671 / -0.028  -0.132 / -0.014
   overflow, stage time      0, about 54 min  0, 733 s
   ========================  ===============  ===============

The worst setup paths after the global-route stage are still the
correction unit's (u_correction.product_im[40], u_cmul.re_re_high[34]),
0.54 ns better than before. The fill of the east strip at global route is
the same as before, measured in 20 um squares: 64 squares over 0.24 pins
per um2 (66 before), 13 over 0.27 (16), 234 over 90% fill (232); the strip
holds 27,625 cells (26,345), since the multipliers without Booth trees
have more cells. The placement stage's spread does not survive the
tree's and the repairs' cells.

The detailed route of this build (8 threads, ending after 14 iterations)
converges more slowly than the route of flow 2e38fa9 (section 2 of run
record "Top level: the routed top", 11 threads):

.. table:: Detailed route, rebuild against flow 2e38fa9

   =========  ==========  ==========
   Iteration  2e38fa9     this build
   =========  ==========  ==========
   0          37,709      43,287
   1          23,085      31,687
   2          22,581      30,321
   3          3,722       7,509
   4          1,264       4,020
   5          629         2,868
   6          382         2,251
   7          299         1,704
   8          192         1,094
   9          89          845
   =========  ==========  ==========

The route was stopped in its eleventh iteration when the work landed; the
split stages of commit b2faf7b would start the next run from its global
route again. All of the rebuild's violations after iteration 6 lie in the
east strip,
2,217 of 2,251 between x 3,600 and 3,700 um, beside the SRAM's pin edge,
as before. The Booth-less multipliers add cells exactly there; which of
the four changes costs the router most has not been separated.

5. The later stages on the mended database
==========================================

The split route stage (commit b2faf7b) and the routed repair were tried
on the older build, in trial folders at 6 and 4 threads, since the
rebuild's route had not ended.

The mending stage, from form F's database (section 2) taken as the
detailed route's: antenna repair found 151 nets and put in 176 diodes;
its route, bounded at six iterations, read 2,625, 383, 306, 54, 21, 20 and
19 violations; the second round (4 nets, 4 diodes) 92, 44, 45, 38, 38, 19,
19; the third (3 nets, 3 diodes) 53, 20, 20, 20, 19, 19, 19. The first
mending round (19 violations, 17 nets) then read 563, 105, 99, 58, 58, 20
and 20, and the second found no cell on a named net within 1 um of the 20
violations left, so that it only routed the 17 nets again. It was still
running when the work landed. The diodes that antenna repair puts into
the strip beside the SRAM raise the router's count again, and the mending
does not bring it below what it began with.

The routed repair, from form F's database with its 3 shorts and without
antenna repair: before repair, setup -0.761 ns, TNS -26.29 ns (slow,
extracted; u_correction.u_cmul.re_im_high[21], the multiplier with Booth
trees), hold -0.016 ns (fast), 10 slew misses (worst 2.68 ns against
2.51, SRAM data inputs 0.64 ns against 0.60). The first design repair
then stopped with RSZ-0074 ("found route to 1 pins, expected 2") on net
_02169_ in the east strip, a stop that the partition's repair had met once
after its setup repair, where the stage skips that design repair. With
the first design repair skipped the same way, setup repair stopped so on
_02169_, _02554_ and net10918; with each such net and its driver made
dont_touch and the repair run again, the resizer stopped on net10918 each
time. The change was not kept, and the top's routed repair stays open:
the global routes that the repair reads back from the database miss pins
of some nets in the east strip.

6. Open
=======

- The top's clean detailed route. The rebuild converges more slowly than
  the build of flow 2e38fa9, all in the 100 um east of the SRAM's pin
  edge. To try next: the complex multiplier's three-product form, with
  three real multipliers instead of four (an RTL change of the top, for
  the reason of this record and design review O17); and runs that
  separate the four changes of section 1 at the router's first
  iterations. A sketch of the three-product form (k1 = b_re (a_re +
  a_im), k2 = a_re (b_im - b_re), k3 = a_im (b_re + b_im), the operand
  sums before the first stage's registers, the same three stages),
  synthesized alone with the flow's commands and without Booth trees,
  reads 128,924 um2 and 4,532 ps in ABC's estimate, against 148,526 um2
  and 2,977 ps for the committed multiplier and 154,376 um2 and 4,441 ps
  with Booth trees; it was not simulated and is not in the repository.
- The 3 shorts that the mending leaves in one column (section 2).
- The ECO top on the flow of this record.
