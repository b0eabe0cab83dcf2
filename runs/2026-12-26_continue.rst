.. ============================================================================
.. 2026-12-26_continue.rst  The top's continued detailed route and its stages
.. ============================================================================

==========================================
Top level: the continued detailed route
==========================================

Build A of run record "Top level: ties and density in the east strip"
(flow of commit ``ea4e231``, 8 threads, the tree stage at 1) ended its
detailed route after 14 iterations with 142 violations, 129 of them on
Metal2 in front of the upper half of the correction SRAM's data pins,
and the mending stage raised that count. This record finds what the
violations are, continues the route instead of mending it, and takes
build A through the route, routed-repair and final stages.

Every run here starts from build A's routed database of 14 iterations
(``5_2_droute.odb``) on the partition's signed-off views (flow of commit
``e242ea9``).

1. What the last violations are
===============================

Of the 142 violations, 109 are shorts and 33 spacing, all but three on
Metal2, between x = 3,640 and 3,740 um (60 to 140 um east of the SRAM's
pin edge, not at its pins). They name 61 nets: 34 join gates that keep
no unit's name (nand2, nor2, xnor2, xor2, o21ai and a21oi, the kinds of
an adder array; two to seven pins, spans of a few um to 60 um), 10 are
the correction unit's named nets (the multiplier's products, its
operands, the previous output), 12 are driven by repair buffers, and
the rest are two clock nets, a tie net and two output nets.

The zone is not short of routing in the global route's terms. Against a
zone of the same size in front of the SRAM's lower half (x 3,600 to
3,740 um, y 950 to 1,180 um) and one above the SRAM (y 1,550 to 1,780 um),
the global route's guides on build A's global-route database cover
Metal2 to 751,700, 681,900 and 611,500 um2, Metal4 to 427,700, 396,400 and
208,400 um2; the cells fill 0.720, 0.682 and 0.710 of the zones' area,
with 0.292, 0.280 and 0.280 pins per um2 (diagnostic scripts on the
database). The zone is about a tenth busier than its neighbours, and its
violations are shorts at the adder cells' pin access, which the global
route does not see.

The continued route
-------------------

A second ``detailed_route`` on the routed database (up to 30 iterations,
6 threads) keeps the wires and starts its iterations again from the
router's first settings. The violations after each iteration:

.. table:: Continued detailed route on build A's route of 14 iterations

   ==========  ==========  ==========  ==========
   Iteration   Violations  Iteration   Violations
   ==========  ==========  ==========  ==========
   0           142         11          36
   1           142         12          36
   2           142         13          12
   3           134         14          12
   4           115         15          12
   5           115         16          8
   6           106         17          8
   7           73          18          3
   8           56          19          3
   9           51          20          0
   10          38
   ==========  ==========  ==========  ==========

It ended clean after 21 iterations in 1 h 04 min (3 h 33 min of CPU). The
first route's last iterations had taken 3 a time off the count, at about
10 minutes each; its iteration schedule had reached its later settings,
and a new route goes through the early ones, whose workers rip up more
around each marker.

2. The continued route as a stage
=================================

The flow of commit ``8c22497`` makes it a stage of the top's own,
``5_2_continue`` (flow/route.tcl, step ``continue``; flow/backend.mk), at
6 threads, between the detailed-route and route stages. Run by make on
build A's database in a folder of its own, the stage read the same counts
after each iteration and wrote a database byte-identical to the
diagnostic run's (sha256 ``1038a5a6...``, 3,369 s).

3. The route stage on the continued route
=========================================

The route stage of that flow repairs antennas in up to three rounds, each
followed by a detailed route of up to 30 iterations, and no longer mends
(8 threads, 2,074 s):

.. table:: Route stage on the continued route

   =====  =====================  =====================================
   Round  Antenna repair         Detailed route, after each iteration
   =====  =====================  =====================================
   1      146 nets, 171 diodes   2,728, 416, 337, 121, 32, 28, 24, 24,
                                 1, 1, 0
   2      4 nets, 4 diodes       102, 16, 7, 0
   3      1 net, 1 diode         54, 6, 4, 0
   =====  =====================  =====================================

The routed top has 0 router violations. One net keeps an antenna
violation: station_data[106], whose Metal2 wire to the scan-data input of
``u_correction.channel[3]`` reads a ratio of 391.5 against 200; each of
the last two rounds put a diode on it without curing it.

4. The routed top measured before routed repair
===============================================

The routed repair changes the route again (section 5), so the route
stage's database was first measured as it stands: in a folder of its
own, the final stage (6 threads, 87 s) ran on it in place of the routed
repair's database, and sign-off (``signoff run`` with ``--only`` on the
timing and layout checks, and on the decks) and the project's own
checks ran on that final database. These are figures of the route
without routed repair, not of the flow's final stage.

.. table:: Sign-off checks on the route stage's database (timing and layout)

   ===========  ========  ===============================================================
   Check        Result    Worst item
   ===========  ========  ===============================================================
   routing      pass      0 rule violations, 0 shorts, 0 of 32,866 nets open (only the
                          pending row that still names the route fails)
   antenna      fail      station_data[106], Metal2, ratio 391.53 against 200
   placement    pass      check_placement clean; 33,518 cells, 502,010 um2
   grid         pass      -
   macros       pass      -
   ir           pass      VDD 0.4865%, VSS 1.3882% (16.7 mV) against 1.5%, at the 62
                          feed points; only the pending row fails
   power        pass      61.71 mW on the workload (typical): clock network 24.52,
                          registers 19.01, combinational 16.95, SRAMs 1.22 mW
   slack        fail      setup -1.322 ns (slow, func), station_data[79] to
                          u_correction.beam[21] (96 endpoints, TNS -32.35 ns);
                          recovery -0.289 ns (slow), reset synchronizer to
                          out_data[26]'s reset (14 endpoints); hold -0.0465 ns (fast),
                          station_data[125] to u_correction.previous_re[21]'s scan
                          input (10 endpoints)
   clocks       fail      port skew 0.824 ns against 0.5 (slow, clk), out_data[20] at
                          5.006 ns against a mean of 4.182 ns; clock slew 155.3 ps
                          against 150 (typical) at u_correction.u_cmul.im_re_high[1]
   electrical   fail      slew 4.401 ns against 2.507 (slow) on net _10739_, a nor4_1
                          driving 437 um (pin to pin) to an a21oi and a diode;
                          u_correction.u_sram's A_DOUT[27] 68.67 fF against 64
   others       pass      corners, parasitics, constrained, exceptions, sdc
   lvs          pass      11 of 11 (959 s); the partitions, signed off at their own
                          level, and the kit's SRAM as black boxes
   drc          fail      3 of 4 items; rule metal1_pin_Offgrid, 6,144 markers (main
                          rules, 6,600 s; the kit's extra rules left out at this size)
   ===========  ========  ===============================================================

All 6,144 DRC markers lie in the eight SRAMs RM_IHPSG13_1P_256x48 that
the partitions hold, 768 in each and none elsewhere. The kit's own GDS of
that SRAM has 513 zero-area Metal1 pin shapes off the 5 nm grid. Sign-off
leaves the same SRAM out as a black box where the top places it (the
correction SRAM) and at the partition's own level, but reads it inside the
partitions' GDS at the top. The row stays on signoff/pending as a
'tool:' row, and an own check stands in (``make check-offgrid``,
flow/check_offgrid.py): of the routed top's 6,931,461 Metal1 pin shapes,
partitions included and the kit's SRAMs left out, none is off the grid
(1 min 40 s); with the kit's SRAMs read it fails, on their shapes. The
first LVS run failed on one item only because this measurement's folder
did not hold the partition's sign-off record; run again with it, LVS
passes.

The worst setup path runs from a return station's register through four
wire buffers and a nor4_1 whose output net, 138 by 299 um between its
pins, loads it with 171 fF and a 4.4 ns slew (3.49 ns in that gate alone).
The out_data registers' clock comes 1.1 ns late at the slow corner: their
leaf behind clkbuf_4_12_0 passes through a chain of 11 delay buffers
that the tree builder put in, and then through a leaf chain of five,
three of which drive 40 fF each, far more than buffers that stand
together would.

.. table:: Own checks on the route stage's database

   ==============  ======  ==============================================================
   Check           Result  Figure
   ==============  ======  ==============================================================
   channels        pass    all within 40 um (39.84 and 39.90 um; SRAM to u_part2 20.16 um)
   electromigr.    pass    top worst ratio 0.516 (517,888 segments)
   port clocks     fail    top, func, slow: out_data[20], [21], [18], [61], [30] and [59]
                           1.095 to 1.098 ns after the mean, out_valid 0.599 ns (limit
                           0.5); axi_aclk registers within 0.223 ns; the partition
                           passes (0.267 ns)
   flat timing     fail    func, slow: setup -1.451 ns (TNS -60.45 ns) at
                           u_correction.u_cmul.im_im_low[29], boundary paths -0.017 ns;
                           hold -0.167 ns (slow) and -0.087 ns (fast) at the scan
                           input of station_data[68], boundary paths -0.026 ns (fast)
                           at u_cfg_master.rsp_data_q[52] from u_part3
   scan shift      pass    21 of 21 chains at the top (16 through partitions, longest
                           872 flops), and the partition's chains
   ==============  ======  ==============================================================

5. The port registers' clock
============================

The out_data registers were already 0.782 ns after the mean of the clk
port registers at the slow corner on build A's tree-stage database
(0.837 ns at global route; the project's port-clock check,
flow/check_port_clocks.tcl, on each database). The tree's balance of early
leaves (flow/clock_trunk.tcl) puts delay buffers ahead of the buffer that
drives a register's clock pin. Of the tree's buffers, 31 drive both
registers and other buffers of the tree; clkbuf_4_12_0 of the east tap
drives six leaf buffers and one register (u_egress.line_active[28]), and
the 11 delay buffers put ahead of it for that register came on top of the
5 that its leaf clkbuf_leaf_74 had got for the out_data registers.

The flow of commit ``dc970df`` puts the delay for the registers of such a
buffer behind it, on their own net. Its tree stage (1 thread, 464 s) on
build A's scan database:

.. table:: Tree stage with the delay behind shared buffers

   ==============================  ================  ================
   Figure                          build A           commit dc970df
   ==============================  ================  ================
   leaf buffers delayed            152               162 (10 shared)
   delay buffers                   1,353             1,265
   clk port registers, slow        +0.782 ns (fail)  +0.428 ns (pass)
   clk port registers, fast        +0.305 ns         +0.295 ns
   axi_aclk port registers, slow   +0.201 ns         +0.201 ns
   setup / hold after the tree     -0.027 / +0.041   +0.004 / +0.039
   ==============================  ================  ================

The routed stages have not run on this tree.

6. Routed repair
================

The routed repair of flow ``8c22497`` (8 threads) then ran on the route
stage's database of build A. On its extraction it read setup -1.322 ns
and hold -0.047 ns before repair. It ran without RSZ-0074 (design review
O20): design repair put in 4 buffers and resized 3 gates; setup repair,
which sizes gates only there, sized 605 gates up (-1.209 to -0.430 ns
with its 0.2 ns margin; 12 endpoints left); hold repair put in 60
buffers. Legalized with every other cell locked, 64 cells were added
and 530 resized or moved, and 1,276 nets lost their wires.

Its detailed route of those nets read 17,311, 5,644, 5,120, 1,789, 959,
705, 615, 571, 533, 418, 92, 38, 37, 37, 19, 19, 7, 8, 5 and 0
violations, clean after 20 iterations (2 h 32 min). The sized gates stand
in the full zone of section 1, where a larger cell moves to the nearest
free sites and its nets, and its neighbours' nets, are routed again.

The antenna check after it found 20 nets (32 pins); the repair put in 99
diodes and routed the 20 nets again globally, and the detailed route
that followed stopped at once with DRT-0352 ("Input route guides are
congested"). The stage failed there, so no routed-repair database was
saved and its second round did not run. The same loop in the route stage
(section 3) repaired its diodes without setting up the global router
again; here the antenna repair set up the router's grid anew (its log
reads "Global adjustment: 0%", and the grid and layer lines of a new
route) before it routed the 20 nets, and the detailed route refused
their guides. Whether those guides are congested because the new grid
lacks the routed repair's layer adjustments, or for another reason, is
not yet known.

7. Open
=======

- The routed repair's antenna round (section 6): its detailed route
  refuses the congested guides that the repair's global route leaves.
  To find: where that route is congested, and whether the guides of the
  diode nets alone can be routed without congestion.
- The routed repair's cost in the east strip (section 6): its route took
  2 h 32 min to come back to 0. To try, each judged on the route's
  counts: setup repair at the global-route stage with a margin for what
  the detailed route adds in the east strip (-0.300 ns there against
  -1.322 ns extracted on the same cells), so that less is left to size
  after routing; and sizing only where the larger cell fits in place.
- The worst setup path (section 4): a nor4_1 whose output runs 437 um
  (pin to pin) to the correction unit's operand logic, left unbuffered
  at global route and loaded with 171 fF once routed.
- The recovery misses at the out_data registers' resets, and the hold
  misses at scan inputs that flat timing shows at the slow corner too.
- The antenna net station_data[106], which diodes did not cure.
- The tree of commit ``dc970df`` through the routed stages, and the
  whole sign-off run, flat timing and own checks on the flow's final
  stage.
