.. ============================================================================
.. 2026-12-23_route_top.rst  Clock trunks, routing and GDS of the top level
.. ============================================================================

==============================================
Clock trunks, routing and GDS of garda_rfi
==============================================

The first full pass of the top stopped at global route after the clock tree,
which did not converge (2026-12-22_full_top.rst). This record follows the
top from a new clock tree to GDS. Timing is setup at the slow corner and hold
at the fast corner, with 5% OCV and the SDC's uncertainty, from estimated
parasitics and propagated clocks unless a line says otherwise. Runs were made
at 8 threads in build/, trials at 4 threads in a folder of their own.

1. Clock trunks
===============

The tree builder's register tree for clk was an H-tree of 20 levels centred
on the die, whose branch points fell in the vertical channel (203 clock
buffers there), and it clocked the partitions' pins 1.7 ns before the top's
registers at the fast corner. flow/clock_trunk.tcl replaces its top levels
with a trunk of the project's own. Each clock's sinks are split by region of
the floorplan (west strip, east strip, north band, south band, the channels,
and the partitions' clock pins), each region gets a tap buffer at the centre
of its sinks, and repeaters (sg13g2_buf_16, one every 400 um) run from a root
buffer at the clock pin along the south band and the strips to the taps.
Only the partitions' tap (and a tap for the few flip-flops in the channels)
is reached up the vertical channel. The tree builder then builds the taps'
subtrees and those behind clock gates only. Last, each tap that is early
gets delay cells and buffers ahead of it, in rounds that measure again,
until it lies within 30 ps of the latest tap of both clocks; for the
partitions' tap the time that counts is the pin's arrival plus the
partition's own insertion delay (0.89 ns fast, the mean of the clock tree
path arcs of its timing view).

The tap report of the run at commit d376962 (build/garda_rfi/reports/
5_cts_trunk.rpt), arrival at the registers of each tap, mean, in ns:

.. table:: Taps of the top's clocks

   ========  ==========  =====  ==========  ==================  ===========  ===========
   Clock     Region      Sinks  Repeaters   Fast, before delay  Fast, after  Slow, after
   ========  ==========  =====  ==========  ==================  ===========  ===========
   clk       east         2016  7           1.686               1.844        3.507
   clk       north          26  13          1.619               1.840        3.396
   clk       south          19  1           0.415               1.884        4.284
   clk       channels       12  1           0.899               1.854        3.838
   clk       west          648  8           1.674               1.832        3.403
   clk       partitions      4  0           1.831               1.831        3.640
   axi_aclk  east           61  10          1.431               1.835        3.481
   axi_aclk  north          35  11          1.426               1.846        3.495
   ========  ==========  =====  ==========  ==================  ===========  ===========

Sinks count the registers behind the tap's clock gates; the partitions'
times include their insertion (0.89 ns fast, 2.01 ns slow). The delay ahead
of the south tap is four sg13g2_dlygate4sd3_1 and twelve sg13g2_buf_2 in all,
and delay cells slow down more than buffers from the fast to the slow
corner: balanced within 0.06 ns at the fast corner, the taps spread over
0.89 ns at the slow one, with the south band's registers (u_part1's return
stations) latest. That costs their paths into the east strip setup slack
at the slow corner; it is left as it is while those paths have slack.

The tree builder gave the root of four clock gates' subtrees 16 loads, over
Liberty's fanout limit of 8; each of them now gets a level of its own kind
below it (8 buffers) before the balance. Setup repair after the tree strung
series of rebuffers again (21 sg13g2_buf_1 in one path of the correction
multiplier, -0.288 ns); the series of three or more are removed after it,
as after placement (30 cells), which gave -0.095 ns in a trial and met
setup in the run.

.. table:: Top after the clock tree, estimated parasitics

   ================================  ==============  =============  ============  ==========================
   Tree                              Slow setup WNS  Fast hold WNS  Hold buffers  Clock cells in V / H channel
   ================================  ==============  =============  ============  ==========================
   tree builder alone (da3eae4)      -0.051          -0.954         not repaired  203 / 75
   trunks, d376962                   +0.015          +0.039         351           37 / 55
   ================================  ==============  =============  ============  ==========================

The register arrival at the fast corner now spans 1.44 to 2.58 ns (mean
1.82 ns; build/garda_rfi/reports/5_cts_clock.rpt), and the partitions' pins
are clocked at 0.83 to 1.02 ns, which their own 0.89 ns brings to the
registers' mean. From the tree builder alone, a return station's register
was clocked at 3.23 ns and u_part1's pin at 1.54 ns
(2026-12-22_full_top.rst).

2. Global route
===============

With the trunks, global route after the tree no longer went through round
after round of congestion iterations for 20 minutes, but the router's
markers still flagged a few cells, each one track short. Each run below is
the tree and global route of one placement; the settings changed from row
to row as the table says.

.. table:: Global route after the tree

   ==============================================  =======  ========  ==================================
   Run                                             Flagged  Overflow  Where
   ==============================================  =======  ========  ==================================
   trunks through the channels (trial)             6        0         west mouth of the horizontal channel
   trunks along the south band (trial)             5        5         north band at x = 3,337 um
   Metal3 0.2, Metal5 0.05 (run)                   15       15        vertical channel south of the crossing
   also Metal2 0.2, Metal4 0.05, north tap up
   the east strip (run)                            13       0         -
   the same with the tree's fanout split (run)     7        0         -
   ==============================================  =======  ========  ==================================

Flagged counts the router's markers, overflow is the total of its final
congestion report. The markers are saved from the two-dimensional stage,
and layer assignment can relieve those cells, as it did in three runs. The
stage used to stop on the markers. It now parses the final report and stops
on any overflow in it, and on a report without the table (seen once, on a
route run without -verbose).

.. code-block:: none

   [INFO GRT-0096] Final congestion report:
   Total          4970400        433952            8.73%             0 /  0 /  0
   global route overflow after layer assignment: 0 (7 cells flagged before it)

The incremental route after repair stopped on GRT-0116, which judges by the
same markers. Where the first route flagged cells, the design is now routed
again from the start after repair and judged by its final report. The
partition, which flags none, keeps its incremental route.

The north band at the AXI slave and the vertical channel south of the
crossing, where u_part3's vector bus turns down, were the last cells short.
Lower layer adjustments at the top (0.2 on Metal2 and Metal3, 0.05 on
Metal4 and Metal5) and a north tap fed up the east strip instead of the
vertical channel cleared them.

A trial placed the last vector station of each partition beside the
partition's ``vec_`` pins (348 flip-flops and 4 clock gates moved into the
vertical channel after global placement). It met setup and hold after the
tree (+0.016 ns, +0.030 ns), but its global route was still in congestion
iterations after 30 minutes, with the vertical channel full, and was
stopped. The stations stay where global placement puts them, along the
horizontal channel.

3. Detailed route and GDS
=========================

Two routed tops were made. The first (flow of commit 2c14c0a) routed with
no DRC marker and one net left with an antenna violation, and gave setup
-1.299 ns at the slow corner and hold -0.157 ns at the fast corner with
extracted parasitics. Its sign-off run could not read its netlist:

.. code-block:: none

   ERROR: Cannot add cell `\clkbuf_0_u_distribution.g_pair_gate[0].u_gate.gclk_split_0'
   because a signal with the same name was already created

Every buffer that flow/clock_trunk.tcl adds drove a net of its own name,
which Verilog forbids. The project's own checks failed on it too (flat
timing on 274 nets without parasitics, Verilator on the scan netlist). The
same run showed the channel tap's registers clocked 1.36 ns after the mean
at the slow corner (port skew, limit 0.5 ns), the south tap 0.9 ns late
there, and a clock leaf buffer 1,100 um from its registers (254 ps of clock
slew at the typical corner). The second top (flow of commit 362e668) names
the nets apart, balances the taps with buffers over both corners and moves
leaf buffers to their loads, and was routed again from the tree.

.. table:: Routed top, extracted parasitics

   =================================  =========  =========  ==========
   Figure                             First      Second     Limit
   =================================  =========  =========  ==========
   setup WNS, slow (ns)               -1.299     -3.633     0
   setup TNS, slow (ns)               -6.902     -32.678    0
   hold WNS, fast (ns)                -0.157     -0.106     0
   router DRC markers                 0          0          0
   nets with antenna violations       1          1          0
   slew / capacitance pins over       36 / 21    81 / 43    0
   tap spread, fast / slow (ns)       0.06/0.89  0.10/0.59  -
   standard cells                     -          29,933     -
   =================================  =========  =========  ==========

Pins over their limits are counted at the slow corner, by sign-off for the
first top and by the flow's final report for the second.

The worst paths of the second top run from u_part1's ``beam_`` outputs to the
first return stations in the south band, where global route after repair
sent single nets round the congested band (a NAND2 driving 0.83 pF, 5.6 ns
of wire on the next buffer), and from the correction multiplier to its
product registers, which placement put 700 um from their last XNOR gate.
Repair at global route brought setup from -1.57 to -0.41 ns, and the route
after repair, from the start, undid it (-5.63 ns on its parasitics). The slew and capacitance misses are long wires that
repair never buffered, mostly from the west strip along the horizontal
channel to u_part2's and u_part3's ``vec_`` pins and from the west strip to
the east strip (3 mm behind one buffer), since the top's repair has no
wire-length limit. A trial with a 500 um limit at placement (setup -0.104
ns after the tree) was stopped before its global route finished, to free the
cores for the second top.

4. Sign-off
===========

The first whole run of the second top (``make signoff-top``, signoff/garda_rfi.toml,
func and shift at slow, typical and fast) ended SIGNOFF FAIL, with 23 checks
passed and 8 failed. Every miss stands in signoff/pending with its figure.

.. code-block:: none

   SIGNOFF FAIL garda_rfi (not signed off): 23 passed; failed: gatesim, structure,
   crossings, antenna, slack, clocks, electrical, record; not applicable: frozen,
   rebuilt, faults

.. table:: Top sign-off, by check

   ===========  ==========  ===============================================================
   Check        Result      Worst item
   ===========  ==========  ===============================================================
   slack        FAIL 29/39  setup -3.633 ns (slow, func), u_part1/beam_valid to a return station
   electrical   FAIL 7/19   slew 8.216 ns against 2.507 at a distribution station input
   clocks       FAIL 14/16  port skew 1.190 ns against 0.5 (slow), cfg_req_data[30]
   gatesim      FAIL 0/24   all-ones start stops on the SRAM model's collision assertion
   antenna      FAIL 0/1    station_data[92], ratio 455.9 against 200
   structure    FAIL 4/6    AXI response bit 0 constant, address bits 1:0 unread (passes
                            in the second run, with [[allow]])
   crossings    FAIL 2/3    rst_n reaches the partitions' rst_n pins (see below)
   drc          PASS 3/3    main rules, no marker (32 minutes); extra rules left out
   lvs          PASS 11/11  -
   ir, power    PASS        1.46% drop against 1.5%, fed at the 70 VDD and 72 VSS strap
                            ends; 79.1 mW on the workload
   levels       PASS 1/1    the partition's own whole run says PASS on this GDS
   record       ERROR       runs/signoff.csv has no row for garda_rfi yet
   others       PASS        lock, design, size, bench, coverage, mutants, equiv, rtl,
                            placement, macros, grid, routing, parasitics, corners,
                            constrained, exceptions, sdc
   ===========  ==========  ===============================================================

A second whole run on the same layout, with the AXI bits under [[allow]],
the rst_n crossing listed and the misses on signoff/pending, passed 24
checks, left gatesim, antenna, slack, clocks, electrical and record open,
and failed crossings alone:

.. code-block:: none

   SIGNOFF FAIL garda_rfi (not signed off): 24 passed; failed: crossings; open:
   gatesim, antenna, slack, clocks, electrical, record

The crossing entry for rst_n into the partitions stood behind the reset
entry, which took the crossing first. Moved ahead of it, the crossings check
passes in a run of its own; a whole run with it has not been made.

The first top's run, stopped before its decks ended, had failed parasitics
on 105 nets and could not read the netlist; with the nets named apart both
pass. The constant and unread AXI bits are what the interface specification
defines, and rst_n is synchronized inside each partition: both are now
listed in the configuration ([[allow]], [[crossing]]), after the run.

5. Own checks on the routed top
===============================

.. table:: Own checks, second top

   ==============  ======  ===================================================
   Check           Result  Figure
   ==============  ======  ===================================================
   channels        PASS    39.84 and 39.90 um
   scan shift      PASS    21 chains of the routed netlist at their lengths
   port clocks     FAIL    clk registers up to 1.583 ns from the mean (slow)
   EM              FAIL    Metal1 rail at (2031, 60.5) um, 1.042 of its limit
   flat timing     FAIL    setup -3.814 ns (func, slow); hold -0.056 ns (fast)
                           at u_part0/u_input.word_data[16]; shift setup
                           -6.679 ns at s_axi_arready
   ==============  ======  ===================================================

Flat timing finds the same worst setup path as the top's timing with the
partition's view (-3.814 against -3.633 ns) and a hold miss inside u_part0's
input stage that the view hides.

6. Open
=======

- The returns of u_part0 and u_part1 along the bands and the correction
  multiplier's product registers miss setup; the route after repair at
  global route made them worse (-0.41 to -5.63 ns on its parasitics). A
  wire-length limit for repair at the top, and placing the product
  registers with their multiplier, are the next changes.
- The taps of the south band and the channels are still 0.2 to 0.6 ns late
  at the slow corner; their trunks are short and their delay is a chain of
  small buffers.
- Of three runs of the partition's tree stage on the same input at 8
  threads, one flipped 7 delay buffers and the routing after it differed,
  so a rebuild of the partition is not always the signed-off layout.

