.. ============================================================================
.. 2026-12-23_eco.rst  Late change as an ECO on the closed partition
.. ============================================================================

====================================
Late change (leaky LMS) as an ECO
====================================

The late change (block specification, section 9.1) is built by ``make eco``
on the closed partition: make applies the patches of eco/ to a copy of the
RTL, model and bench, synthesizes the leak logic alone (flow/eco_block.tcl),
inserts it into the closed database between the weight queue and the update
adders (flow/eco_patch.py, flow/eco.tcl), places the new and resized cells,
routes incrementally, and then runs the frozen flow's repair on extracted
parasitics and its finish stage. These runs used a copy of the partition
closed at 18:16 (flow of commit 505c128), at 4 threads.

1. Cone copy
============

The first attempt copied the fan-in cones of the changed registers from a
synthesis of the patched RTL (flow/eco_cones.py). It changed 14.18% of the
instances (4,827 added, 1,496 removed, 72 resized of 45,100), against the
limit of 5%, and setup was -5.8 ns after repair, so the patch is now a block
of its own.

2. Patch block
==============

With the whole leak on the write-back path, its logic took 2.1 to 4.2 ns at
slow, where the adders' inputs had 0.78 to 3.4 ns of slack. The leak is now
computed one cycle early into two 6-bit registers per lane, and only a select
and a carry or borrow (0.5 to 1.8 ns) stand ahead of the adders.

.. table:: ECO runs, finished partition, extracted parasitics

   ===  =================================================  =======================  ==========  ========
   Run  Change                                             Added / removed /        Setup slow  Hold
                                                           resized (of 44,924)
   ===  =================================================  =======================  ==========  ========
   2    leak registers fed from entry 3's next value       1,476 / 0 / 113 (3.54%)  -0.511      +0.119
   3    leak registers load with the queue shift           1,623 / 0 / 103 (3.84%)  -0.493      +0.110
   5    count copies per lane, buffer chains removed       1,593 / 0 / 109 (3.79%)  -0.836      +0.123
   ===  =================================================  =======================  ==========  ========

Run 3 missed on the count's fan-out (about 3 ns of buf_1 buffers to the leak
registers), and the ECO's repair strung 32 to 37 buffers on the adder nets.
Run 5 gave each lane a copy of the count and removes such chains, but its
global placement diverged:

.. code-block:: none

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The stage then legalizes the new cells from their starting places, which
spreads them, and the long wires cost more than the two fixes gained. Run 5
routed with 0 DRC and 0 antenna faults; its chains hold 894, 902, 910 and
876 flops. The count, from flow/eco_count.py on the finished netlists, is
within the limit in every run; tests/faults/eco_count_resized.py shows the
count failing on a netlist with resized cells added.

3. Bench and sign-off
=====================

All 12 bench runs pass on the patched RTL, at 40 cycles of latency and a
vector interval of 4.000 cycles. Five frozen runs set LEAK and fail under the
patched RTL as they should; their eco_ variants carry the late change's
expectations. A check of the leak rule over every weight and threshold value
gave no mismatch against the model. On run 5, the ECO partition's sign-off
items design, bench, gatesim (24 of 24), frozen, structure and faults passed,
and goals gave cells_changed 1,654 within 2,246; the other checks, the
equivalence of the ECO netlist with the patched RTL, the ECO top and the
hand-off views were not run.

4. On the closed partition
==========================

``make eco-final`` then ran at 8 threads on the partition closed at commit
19c0ef5. Its antenna session first stopped on a diode for a clock net that
the closed database keeps dont_touch (ODB-0373, on
clknet_leaf_46_g_pair[0].u_coef_store.lane_clk); the session now releases
the clock nets around antenna repair, as the routing stage does.

.. code-block:: none

   gates of the patch                 1145
   registers added                    96
   adder inputs rewired               301
   instances added                    1534
   instances resized                  83
   antenna repair rounds              2
   router DRC violations              0
   nets with antenna violations       0

.. table:: ECO on the closed partition, slow corner setup, fast corner hold

   =========================  ==========  ==========  ========
   Stage                      Setup WNS   Setup TNS   Hold WNS
   =========================  ==========  ==========  ========
   ECO routed, extracted      -0.187      -0.394      +0.119
   final, extracted           -0.184      -0.354      +0.118
   =========================  ==========  ==========  ========

flow/eco_count.py on the final netlist against the closed one: 1,552 added,
0 removed, 84 resized, 1,636 changed of 44,913 (3.64%, limit 5%), PASS. The
bench was not run again on this netlist, and sign-off, the ECO top and the
hand-off views were not run.
