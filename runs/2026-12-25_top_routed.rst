.. ============================================================================
.. 2026-12-25_top_routed.rst  The top's detailed route to its end
.. ============================================================================

=========================
Top level: the routed top
=========================

The top's detailed route had twice been stopped unfinished in its last
iterations (runs/2026-12-25_route.rst, section 6). This record routes the
committed flow's global-route database, finds why the route stops
converging, tries a fix at the correction SRAM's pin edge, and adds a
mending step for the route's last violations.

1. The database
===============

The flow of commit 2e38fa9 (reset branches) had been built from floorplan
to global route in a trial folder outside the repository, with placement
and global route at 2 threads and the tree at 1 (runs/2026-12-25_route.rst,
section 5). The flow files of that build equal those of the repository at
commit 99e437c, and the stages' content stamps of the trial folder equal
those that make computes in the repository, so the trial's databases were
taken as the repository's build up to global route. Its figures therefore
come from 2 threads, where the flow's default is 8; the build at 8 threads
has not run.

2. Detailed route of flow 2e38fa9
=================================

The route stage ran at 11 threads. Iterations 0 and 1 gave the same counts
as the trial's route at 8 threads (37,709 and 23,085).

.. table:: Detailed route, flow 2e38fa9, 11 threads

   =========  ==========  =======
   Iteration  Violations  Elapsed
   =========  ==========  =======
   0          37,709      17:29
   1          23,085      17:14
   2          22,581      15:37
   3          3,722       14:20
   4          1,264       8:21
   5          629         5:39
   6          382         4:42
   7          299         3:03
   8          192         4:37
   9          89          8:46
   10         49          4:12
   11         44          5:05
   12         44          2:30
   13         21          2:32
   14         21          15:14
   15         21          3:07
   16         14          11:26
   17 to 19   13 each     -
   =========  ==========  =======

It fell faster than the route of flow cd4f4ab (352 against 192 after
iteration 8, 91 against 44 after iteration 12), but the reports of
iterations 17, 18 and 19 list the same 13 violations at the same places,
all in the east strip's densest part (x 3,604 to 3,688 um, y 856 to 1,314
um): six Metal2 spacing violations between signal nets and the clock nets
clknet_0_clktrunk_clk_east_tap_net_regs and
clknet_1_1_1_u_correction.datapath_clk, two Metal2 shorts of
clknet_0_u_correction.datapath_clk, and five shorts between signal nets.
The route was stopped in iteration 20, 2 h 30 min after it began; no
routed database was written.

Cause. The tree builder gave 20 clock nets a non-default rule of its own
(CTS_NDR_0 to CTS_NDR_19): the trunks' tap nets and the root nets of each
tap's and each gated clock's subtree. Three of those roots run through the
east strip's densest part, where the cells fill 90% to 100% of each 20 um
square (the same place as section 3 below), and the router found no way to
keep the rule's wider spacing there against the signal wires beside them.

3. Trial: a wider keep-out at the SRAM's pin edge and the east tap off it
=========================================================================

The clock trunk put the east tap at the centre of its 763 sinks, at
(3,586.5, 1,393.3) um: over the correction SRAM, from where legalization
moved it onto the SRAM's pin edge. Cells at the same edge, measured in 20
um squares on the global-route database, fill 90% to 112% of the square
(cells counted at their origin) with 0.27 to 0.30 signal pins per um2,
against at most 0.24 pins per um2 and a mean fill of 54% in the
partition. Between global placement and global route the fill of the
strip east of the SRAM (y 800 to 1,400 um) grew from 61% to 78%, as the
repairs and the tree added their cells.

The trial kept 20 um free at the SRAM's pin edge (10 um in the flow) and
put the east tap at least 236 um east of the array, in the middle of the
strip east of the SRAM, everything else as committed, in a trial folder at
4 threads, tree at 1 thread. It was judged by the same script as the trials
of runs/2026-12-25_route.rst, section 3: global route without repair and
one iteration of the detailed route from the tree's database.

.. table:: Pin-edge trial against the committed placement

   ====================================  ===============  ===============
   Point                                 committed        trial
   ====================================  ===============  ===============
   clock tree, setup WNS / hold WNS      -0.039 / +0.038  +0.005 / +0.046
   global route (no repair), setup WNS   -0.66 ns         -0.81 ns
   router iteration 0, violations        34,633           33,944
   of them in the east strip             19,013           19,289
   worst 100 um square                   895              853
   ====================================  ===============  ===============

The committed column's tree figures come from the build of section 1 (2
threads), its other rows from the run of that script on the tree's
database of flow cd4f4ab (8 threads), which differs from flow 2e38fa9 only
in the reset tree. The violations in the east strip did not fall, and the
worst squares stay beside the SRAM (x 3,600 to 3,700 um, y 800 to 1,400
um): the pin edge and the tap are not the cause; the cells' fill is. Not
taken.

4. Mending the route's last violations
======================================

The detailed-route stage (flow/route.tcl) now takes two settings of the
level (flow/backend.mk): the top's router ends after 14 iterations, and
the violations it leaves are mended in up to three rounds. A round takes
the non-default rule off each clock net that the router's report names,
removes the wires of every net it names, routes those nets globally by an
incremental global route, and routes them again in detail. The database
before the rounds is written as 5_2_route_unmended.odb. The partition's
settings are empty, so its route runs as before.

The step was tried on the routed partition (flow e242ea9) with a report
naming its clock cfg_clk, which carries a rule of the tree builder, and
two signal nets: the rule came off, and the incremental detailed route went
from 106 violations to 0 in four iterations (about 8 minutes at 4
threads).

5. Result
=========

The route stage of commit c2034a4 ran on the same global-route database at
11 threads (-o on the global-route database, whose stamp the change of
route.tcl renewed). With the router's end at 14 iterations its schedule
differs from the first route's from iteration 9 on:

.. table:: Detailed route, flow c2034a4, 11 threads

   =========  ==========  =======
   Iteration  Violations  Elapsed
   =========  ==========  =======
   0          37,709      21:47
   1          23,085      22:34
   2          22,581      20:44
   3          3,722       17:45
   4          1,264       10:29
   5          629         8:45
   6          382         6:38
   7          299         4:12
   8          192         9:34
   9          136         16:31
   10         89          9:11
   11         49          -
   12         44          -
   13         21          about 25 min
   =========  ==========  =======

The first iterations ran slower than in section 2, since a copy of the
continuous-integration run and the ECO top's global route shared the
machine. The database after iteration 13 (21 violations) was written as
5_2_route_unmended.odb. The first mending round took 15 nets (3 clock
rules off) and its incremental detailed route read 395, 146, 106, 104 and 85
violations in its first five iterations, more than the 21 it began with,
as the incremental route ripped up the wires round the mended nets. It was
stopped there, unfinished, so that the work could land; no routed database
was written.

The mending's detailed route has no end iteration of its own, so it may
take up to the router's 64 iterations a round.

6. The top on the late change's partition
==========================================

The top was built on the ECO partition's views (make's ECO folder, flow of
commit 2e38fa9 up to the tree and of commit c2034a4 for the global-route
stage, whose route.tcl changed only in its detailed part), placement and
tree at 8 and 1 threads, global route at 4, up to the global-route stage.

.. table:: Top on the ECO partition's views, flow 2e38fa9 / c2034a4

   ==============================  ==========  ==========  ==========
   Point                           Setup WNS   Setup TNS   Hold WNS
   ==============================  ==========  ==========  ==========
   placement (ideal clocks)        -1.26 ns    -397.05 ns  -
   clock tree                      -0.338 ns   -12.08 ns   +0.043 ns
   global route, before repair     -1.446 ns   -112.07 ns  -0.390 ns
   after repair round 1            -0.606 ns   -135.15 ns  -0.099 ns
   after repair round 2            -1.410 ns   -526.60 ns  -0.084 ns
   stage end                       -1.447 ns   -562.01 ns  -0.085 ns
   ==============================  ==========  ==========  ==========

Overflow was 0 after both repair rounds and the antenna repair; the stage
took 5,007 s. The worst paths are again the rst_n max_delay paths (-1.45
ns, out_data and u_regfile resets behind the east branch), then the
correction multiplier (-0.64 ns at u_correction.u_cmul.re_im_high). The
reset branches of commit 2e38fa9 stand as built (the bypass nand2 and
o21ai 20 um above the rst_n pin, the east branch buffer in the east
strip), but the rst_n net itself, from its input buffer to that nand2,
passes 24 repeaters that wander 400 um east through the south band and
back: the same net also feeds the first stage of the core reset's copy in
the AXI domain (u_reset_core_in_axi, at 3,469, 1,538 um), and design
repair built that far branch as one chain with the near loads at its end.
At 2 threads (section 1) the same flow kept the reset paths at +4.50 ns;
the reset fix therefore does not yet hold at every thread count. A fix to
try: a buffer of its own at the pin for the far branch, so that the
bypass gates and the first synchronizer stage keep a short net.

7. Open
=======

- The top's clean detailed route: the mending as committed did not
  converge in the time there was; its incremental route needs an end
  iteration of its own, and the tree's rule should come off the clock
  roots in the east strip before the route rather than after it.

- The tree builder's non-default rules in the east strip, which the
  mending takes off only where the router fails; the tree could be built
  without them there.
- The correction unit's fill in the east strip beside the SRAM (90% to
  100% in 20 um squares), which sets the router's time.
- The build of the committed flow at its 8 threads.
- The rst_n net's far branch to u_reset_core_in_axi (section 6), which
  puts the bypass gates at the end of a 24-repeater chain on the ECO
  top's build.
