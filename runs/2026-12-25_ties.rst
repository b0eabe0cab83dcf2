.. ============================================================================
.. 2026-12-25_ties.rst  Tie cells and density in the east strip; routed repair
.. ============================================================================

=================================================
Top level: ties and density in the east strip
=================================================

The top's detailed route left its last violations within 120 um east of
the correction SRAM's pin edge, over the SRAM's height (run record "Top
level: the east strip", section 4), and the routed repair stopped with
RSZ-0074 on the database of an older route (same record, section 5). This
record finds a cause in the strip's tie cells, tries a lower placement
density and a held share of the zone in front of the SRAM, routes the top
with the tie cells at their loads, and makes the routed repair run.

All builds here start from the synthesized netlist of the rebuild of that
record (flow of commit ``cd709fb``, no Booth multipliers at the top) and
the partition's signed-off views (flow of commit ``e242ea9``), at the
flow's 8 threads (the tree stage at its 1 thread), each in a folder of its
own.

1. Tie cells far from their loads
=================================

The correction SRAM has 265 signal pins on its east edge, on Metal2, and
110 of them are tied, each by a tie cell of its own (``repair_tie_fanout
-separation 0`` before global placement): its 109 test inputs low, and
A_DLY high.
On the rebuild's global-route database all 109 ``sg13g2_tielo`` cells of
these pins stood at x = 3,756 to 3,780 um, at the die's east edge, about
180 um from the pins they drive, so that 109 wires crossed the whole strip
where the router's violations stood. Across the top, the tie nets drifted
from their loads from stage to stage, as legalization moved the small tie
cells aside:

.. table:: Tie nets of the top (2,334 to 2,339), half-perimeter length

   ==================  ==========  =====  ======  ========  ======
   Stage               total (um)  < 5    5-20    20-100    > 100
   ==================  ==========  =====  ======  ========  ======
   global placement    57,351      1,621  554     45        119
   placement           72,878      620    1,412   171       136
   clock tree          83,575      479    1,351   345       159
   global route        89,015      419    1,342   388       185
   ==================  ==========  =====  ======  ========  ======

The nets over 20 um at global route drive the RESET_B pins of 463 scan
flops (2,221 flops whose register has no reset have that pin tied high)
and 103 SRAM pins.

Fix (``flow/garda_rfi.tcl``, ``place_ties_at_loads``): before each
legalization of the placement and tree stages, every tie cell moves to the
mean of its loads' pin positions, and legalization puts it on the nearest
free sites. The later stages leave them where they are, since a move there
must keep the routes. On the build of section 3:

.. table:: Tie nets with the tie cells at their loads

   ==================  ==========  =====  ======  ========  ======
   Stage               total (um)  < 5    5-20    20-100    > 100
   ==================  ==========  =====  ======  ========  ======
   global placement    57,351      1,621  554     45        119
   placement           17,850      1,144  1,044   151       0
   clock tree          23,342      1,053  978     303       0
   global route        28,346      1,227  738     356       13
   ==================  ==========  =====  ======  ========  ======

The SRAM's tie cells now stand at x = 3,607 to 3,620 um, just outside the
10 um keep-out band of its pin edge.

2. Density and routing room in the east strip
=============================================

On the rebuild's global-route database the strip east of the SRAM (x from
3,600 um to the die's edge at 3,786 um, 186 um wide) holds 247,000 um2 of
cells, at 0.57 to 0.92 of its area in every 100 um of height from 200 to
1,900 um (0.72 on average), and almost nothing below 200 or above 1,900
um. The placement target of the top is 0.75, the partition's 0.60.

Three changes were tried against it, each on top of the tie cells of
section 1. B and D repeat, on this flow, trials of run record "Top level:
the detailed route's violations and the reset" (sections 2 and 3) on an
older one, with the same outcome.

B, placement target 0.60
    The correction unit spread along the strip. Placement read -0.78 ns
    (TNS -24.75 ns) and the tree stage -0.647 ns (TNS -3.731 ns), at the
    complex multiplier's product registers
    (u_correction.u_cmul.im_im_low[34]), against -0.09 and -0.027 ns at
    0.75. Stopped in the global-route stage.

C, a quarter of the zone in front of the SRAM held during global placement
    Fixed filler cells on a quarter of the sites of the zone 110 um deep
    in front of the SRAM's pin-edge keep-out, over the SRAM's height
    (1,059 cells, 15,372 of 65,613 um2), staggered from row to row, while
    global placement runs. Placement read -2.04 ns (TNS -40.16 ns): the
    multiplier's operand registers (u_correction.beam) and its partial
    products ended on both sides of the zone, with four to six wire
    buffers on each operand. Stopped after placement.

D, the partition's global-route adjustments in the east strip
    From the tree-stage database of build A (section 3), the global route
    kept 0.65 of Metal2, 0.5 of Metal3 and 0.15 of Metal4 and Metal5 east
    of the partition array (the rest of the die at the top's 0.1, 0.1 and
    0.05). After 50 extra iterations (45 minutes) it left an overflow of
    33,471 (Metal2 11,028, Metal3 9,320, Metal4 8,354), and the stage
    stopped. The region touched the SRAM, and the router warned of
    underflow 656 times (GRT-0113) and 90 times (GRT-0114), where a gcell
    edge that the SRAM blocks wraps round; the earlier trial kept 25 um from
    the SRAM, had no such warning, and did not converge either.

The strip's logic needs more of its routing than the partition leaves
free, and spreading it or holding room in it costs the multiplier more
than the router could gain. None of the three is kept; the target stays
0.75.

3. Build A: the tie cells at their loads
========================================

.. table:: Top with the tie cells at their loads (A) against the rebuild

   ========================  ===============  ===============
   Point                     rebuild          A
   ========================  ===============  ===============
   placement, setup WNS      -0.03 ns         -0.09 ns
   tree, setup / hold WNS    +0.009 / +0.025  -0.027 / +0.041
   global route stage end    -0.132 / -0.014  -0.300 / +0.031
   overflow, stage time      0, 733 s         0, 647 s
   ========================  ===============  ===============

The worst setup path at the global-route stage is the multiplier's
(u_correction.u_cmul.im_im_low[29], -0.30 ns; TNS -1.108 ns). The pin
density of the zone in front of the SRAM (x 3,597 to 3,720 um, y 850 to
1,500 um, 20 um squares) is the rebuild's: 8 squares over 0.24 pins per
um2 in both, 61 and 60 over 0.20.

The detailed route of A (8 threads, ending after 14 iterations), against
the rebuild, which differs from A only in the tie cells, and the build of
flow ``2e38fa9`` (Booth multipliers, 11 threads, run record "Top level:
the routed top", section 2):

.. table:: Detailed route of A, violations after each iteration

   =========  ==========  ==========  ==========
   Iteration  rebuild     A           2e38fa9
   =========  ==========  ==========  ==========
   0          43,287      39,674      37,709
   1          31,687      27,617      23,085
   2          30,321      26,124      22,581
   3          7,509       5,642       3,722
   4          4,020       2,612       1,264
   5          2,868       1,510       629
   6          2,251       937         382
   7          1,704       634         299
   8          1,094       533         192
   9          845         465         89
   10         -           256         -
   11         -           184         -
   12         -           164         -
   13         -           145         -
   end        -           142         21
   =========  ==========  ==========  ==========

The rebuild was stopped after its tenth iteration (previous record); A
ran to its end, 3 h 31 min in all (13 h 23 min of CPU), and left 142
violations: 139 on Metal2, 2 on Metal5 and 1 on Metal3 (109 shorts, 33
spacing), 129 of them between y = 1,300 and 1,480 um and 13 at y = 900
to 950 um, all between x = 3,553 and 3,736 um. The tie cells at their
loads take 8% to 63% off the rebuild's count at each iteration, and the
route still converges more slowly than the build of flow ``2e38fa9``
with Booth multipliers, whose 21 at the end were counted the same way. After the third iteration 3,785 of the 5,642
violations lie within 120 um east of the SRAM's pin edge over its height,
3,770 of them between y = 1,200 and 1,500 um, in front of the upper half
of its data pins (bits 24 to 47).

That zone (x 3,600 to 3,700 um, y 1,250 to 1,480 um) holds 1,406 cells
at 0.77 of its area: 992 gates that keep no unit's name (nand2, xnor2,
nor2, a21oi above all, the kinds of an adder array), and 238 repeaters
of design repair (wire and place buffers, many of them sg13g2_buf_4 and
buf_8).
Followed back to their drivers, the repeaters carry nets that only pass
through: 46 the return stations' station_data, 21 the SRAM's outputs, 21
the configuration master's response data, 18 the multiplier's operands
(u_correction.beam), 15 the register file's access_wdata and 14 the
correction coefficients.

.. image:: images/garda_rfi_route_ties.png
   :alt: East strip of build A with the router's violations after iterations 1 and 5

The picture (flow/route_violations.py, cells from flow/dump_cells.tcl on
A's global-route database) shows the east strip from x = 3,440 um, with
the colours of the earlier pictures: the multiplier's named cells olive,
the rest of the correction unit brown, clock cells cyan, other cells grey,
the SRAM and the array's edge green, each violation red.

4. Routed repair
================

The routed repair (``flow/repair_routed.tcl``) was run on the mended
database of flow ``2e38fa9`` (run record "Top level: the east strip",
section 5; 4 threads, a diagnostic folder), in six forms:

.. table:: Routed repair of the top, forms tried

   ====  ==============================================  ========================================
   Form  Change                                          Outcome
   ====  ==============================================  ========================================
   1     none (the stage as committed)                   RSZ-0074 on _02169_ in the first design
                                                         repair (previous record)
   2     every net routed from the start before the      first design repair passes (11 nets, 1
         incremental route opens                         cell); setup repair stops with RSZ-0074
                                                         on _02169_ while rebuffering its driver
   2b    as 2, setup repair again without buffering      RSZ-0074 on net10918 (driver
         when it stops                                   place10919)
   3     as 2, and placement estimates under the         RSZ-0074 as in 2b
         extraction
   4     no incremental route open, placement            crash (signal 11) in the global router's
         estimates under the extraction                  pin positions, while rebuffering
   5     as 4, and every net's guides cleared            same crash
   6     as 2, setup repair by sizing only               passes: 229 gates resized, -0.761 ns to
                                                         -0.739 ns (TNS -26.3 to -15.4 ns); the
                                                         design repair after it stops with
                                                         RSZ-0074 and is skipped, as the stage
                                                         does; hold repair adds 34 buffers; 583
                                                         nets routed again, 5,259 violations at
                                                         first, 0 at the end
   ====  ==============================================  ========================================

The three nets named have three or four pins, one load in the driver's
routing cell and one in the next. The resizer builds the trees of such
nets from their global routes, and on the top it fails there whether the
routes come from the database or from a route from the start. The top's
routed repair is now form 6 (``flow/garda_rfi.tcl``): its incremental
route begins with a route of every net from the start, and its setup
repair sizes gates only (``-sequence sizeup``). The partition's routed
repair is unchanged.

5. Build E: Booth multipliers with the tie cells
=================================================

To see what the Booth multipliers give the router with the tie cells at
their loads, the netlist of flow ``2e38fa9`` (Booth multipliers at the
top, synthesized before commit ``6d24dd0``) was built with the flow of
this record at 7 threads (tree at 1), in a folder of its own.

.. table:: Build E against A

   ========================  ===============  ===============
   Point                     A                E
   ========================  ===============  ===============
   placement, setup WNS      -0.09 ns         -0.75 ns
   tree, setup / hold WNS    -0.027 / +0.041  -0.187 / +0.042
   global route stage end    -0.300 / +0.031  -0.909 / -0.032
   global route TNS          -1.11 ns         -33.79 ns
   stage time                647 s            1,588 s
   ========================  ===============  ===============

Its detailed route (7 threads, the flow's 14 iterations) was stopped in
its fifth iteration when the work landed:

.. table:: Detailed route of E against A and flow 2e38fa9

   =========  ==========  ==========  ==========
   Iteration  E           A           2e38fa9
   =========  ==========  ==========  ==========
   0          39,735      39,674      37,709
   1          26,257      27,617      23,085
   2          24,737      26,124      22,581
   3          6,473       5,642       3,722
   =========  ==========  ==========  ==========

With the tie cells at their loads, the Booth multipliers do not route
better than A in these iterations, so that they do not account for the
faster convergence of flow ``2e38fa9``, whose route differs from E's also
in its thread count (11 against 7) and in the three other changes of flow
``cd709fb``: the reset pin's far-load buffer, the tree without its
non-default rule and the east strip's padding at placement (run record
"Top level: the east strip", section 1).

6. Open
=======

- The top's clean detailed route: A's 142 violations in front of the
  upper half of the correction SRAM's data pins. That zone's cells fill
  0.77 of its area, and a sixth of them are
  repeaters of nets passing through (station_data, the SRAM's outputs,
  the configuration master's response, the operands). To try next: keep
  the passing nets' repeaters out of the zone, or give the zone's logic
  more room along the SRAM's lower half.
- The mending stage, routed repair and final stage on A's routed
  database. The mending stage (8 threads) was running when the work
  landed: its first antenna repair (146 nets, 171 diodes) and bounded
  route read 2,924, 552, 493, 175, 132, 101 and 89 violations, fewer
  than the 142 it began with; the second (4 nets, 4 diodes) 295, 193,
  186, 173, 169, 150 and 140; the third (1 net, 1 diode) 243, 197, 195,
  191, 191, 190 and 179. Its first mending round (179 violations, 50
  nets routed again) read 1,093, 446, 462 and 346 in its first four
  iterations. Each antenna round after the first and the mending raised
  the count.
- The top's sign-off run, flat timing, port clocks, electromigration and
  channels on a clean route of this outline.
