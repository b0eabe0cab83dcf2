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
