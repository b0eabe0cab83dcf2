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

The mending of commit c2034a4 was run again from 5_2_route_unmended.odb
(21 violations after 14 iterations, flow 2e38fa9's global route) by a
diagnostic script that evaluates the stage's own mending code, at 6
threads, in four forms:

.. table:: Mending the top's last 21 violations

   ====  ==========================================  =================================
   Form  Round 1                                     Violations by iteration
   ====  ==========================================  =================================
   A     15 nets routed again, every clock net's     174, 46, 37, 7, 7, 7 (stopped)
         rule taken off (50 nets)
   B     7 cells at the violations legalized again   926, 651, 620, 410 (stopped)
         with 2 free sites each side: 76 cells
         moved, 168 nets routed again
   C     15 nets, the rules of the 3 clock nets      172, 45, 30, 19, 19, 19; round 2
         named taken off; round 2 moves the cells    (7 cells, 1 free site, 91 moved,
         at the violations                           200 nets): 2,368
   E     as A, round 2 routes every net of a cell    see below
         within 3 um of a violation again
   ====  ==========================================  =================================

Moving cells in the routed strip disturbs the wires of every net beside
them, which the incremental route does not take up, so the committed
mending moves none. The 7 left by form A are all at one place, (3,667.1,
1,313.3) um, a Metal2 short of _06763_ and _06927_ at the A pin of a nor2
(_20295_) that abuts an o21ai: a pin that the router reaches only through
its neighbours' wires.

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
   ========================  ===============  ===============
