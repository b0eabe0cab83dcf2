.. ============================================================================
.. 2026-12-23_close_top.rst  Partition rebuilt from the checkout; top closure
.. ============================================================================

====================================================================
Partition rebuilt from the checkout, and the top's timing closure
====================================================================

The top's last whole sign-off run (2026-12-23_route_top.rst) missed setup by
3.633 ns, slew and capacitance on long wires, port skew by 0.69 ns and hold
on a scan input, and the signed-off partition had been built from scripts
between commits. This record follows the partition's rebuild from synthesis
with the committed flow and the top's new clock balance, global route and
routing. Timing is setup at the slow corner and hold at the fast corner,
with 5% OCV and the SDC's uncertainty. Runs were made at 8 threads in
build/, trials at 3 to 6 threads in folders of their own, on the previous
scan database and partition views.

1. Gate-level runs from the all-ones start
==========================================

Every gate-level run of the top from the all-ones start stopped at 4 ns:

.. code-block:: none

   [4000] %Error: garda_sram_2p_256x32.sv:80: Assertion failed in
   garda_tb.dut.u_u_part3.g_pair[0].u_weight_store.u_sram: both ports of a
   two-port SRAM address one word

The assertion stood in the SRAM wrapper, and with every register at one the
enables and both addresses were equal at the first edge, before the reset
synchronizer (two stages with no reset of their own) had turned the enables
off. The SRAM's words are undefined until written and kept over a reset, so
that edge matters to nothing. The check now stands in garda_weight_store,
which sees rst_n_early, and starts at the first edge with rst_n_early low
(commit a8d568f; RTL changed for the reason of this report, after the
freeze). ``signoff run --only design,bench,gatesim`` on the routed top then
passed 25 of 25 items.

2. Resets in shift mode
=======================

Sign-off's shift mode timed rst_n through the test-mode bypass to the AXI
ready outputs against the 7.5 ns reset bound less the outputs' 10 ns budget
(-6.654 ns). A larger bound for that path is refused (``limits/shift:
set_max_delay: 30 (at most 7.5)``). Both resets stay high while the chains
shift, since a low reset clears them through the bypass; the shift-mode
constraints now hold them so by case analysis (commit be88266), and the
functional mode still times them. sdc, constrained and exceptions pass, and
no shift output miss is left.

3. Clock balance
================

On the routed top of commit 362e668, the taps' mean arrivals from the
placement estimate and from extraction were, in ns (build/garda_rfi,
6_final, the same database):

.. table:: Tap arrivals, estimated against extracted

   ========  =====  ================  ================  ================
   Tap       Sinks  Kit's clock RC    0.9 ohm, 0.16 fF  Extracted
                    fast / slow       fast / slow       fast / slow
   ========  =====  ================  ================  ================
   east       1982  2.043 / 3.943     1.667 / 3.611     1.558 / 3.547
   west        563  2.096 / 3.970     1.661 / 3.563     1.557 / 3.535
   north        26  2.062 / 3.916     1.642 / 3.540     1.568 / 3.571
   channels     12  1.994 / 4.149     1.771 / 3.950     1.765 / 4.125
   south        19  1.961 / 4.508     1.928 / 4.506     1.959 / 4.728
   ========  =====  ================  ================  ================

The kit's clock wire values (2.49 ohm, 0.145 fF a micron) put every
trunk-fed tap about 0.5 ns late, so the balance gave the south tap, whose
delay is all in a chain of small buffers, 35 of them, and it came out 1.2 ns
after the mean at the slow corner; its registers (the heads of two scan
chains) failed port skew and hold on the scan input. The top now estimates
clock wires at 0.9 ohm and 0.16 fF a micron, and weighs the slow corner
three times the fast one in the taps' lags. Within the west tap the input
registers were 0.7 ns ahead of the tap's mean (the tree builder does not
balance free branches against those behind clock gates), so early leaf
buffers now get buffers ahead of them first.

.. table:: Top after the tree, estimated parasitics

   ===============================  ==========  =========  ============  ================  ================
   Run                              Setup WNS   Hold WNS   Hold buffers  Taps fast (ns)    Taps slow (ns)
   ===============================  ==========  =========  ============  ================  ================
   commit 362e668                   +0.029      +0.039     401           1.83 to 1.93      3.92 to 4.51
   trial, lags weighed 1:1          +0.010      +0.045     193           1.58 to 1.68      3.52 to 3.94
   trial, lags weighed 1:3          +0.010      +0.045     223           1.59 to 1.68      3.52 to 3.85
   run, this checkout               +0.016      +0.044     232           1.62 to 1.74      3.56 to 3.86
   ===============================  ==========  =========  ============  ================  ================

Early leaves took 250 delay buffers on 64 leaf buffers in the trial and 198
on 56 in the run.

4. Global route
===============

The previous top's worst path ran from u_part1's beam_valid through a NAND2
and an inverter in the vertical channel to a return register in the east
strip. The inverter's net was routed 4,812 um for 1,074 um of distance:
north up the vertical channel, east along the horizontal channel, down the
east strip and back west along the south band, since the channel's south
half, which carries u_part1's returns, its configuration ports and the
south pins' scan and reset wires, was close to full (111 wires crossed it
at y = 200 um). Repair at global route had buffered such nets for the short
course, and the route from the start after it undid that (-5.633 ns).

The global-route stage now takes 0.1 from Metal2 and Metal3 (0.2 at
placement), routes the 10% of nets with the least slack first, and follows
repair with an incremental route, congestion allowed and judged by its
final report, twice. An incremental route that leaves overflow is followed
by a route from the start and one more round. Rebuffer series are removed
after each setup repair, and each partition output with more than one load
gets a buffer at its pin, since the resizer does not buffer a net that a
partition drives (RSZ-0075; u_part1's beam_valid had 36 loads and a 1.3 ns
slew).

A trial that kept 0.16 on Metal2 and Metal3 in the strips by region
adjustment was stopped: the router's report gave Metal3 24,124,206 tracks
against 1,525,748, and the incremental route left an overflow of 1.

.. table:: Global route, setup and hold with global-route parasitics

   ===========================  ========  =======================  =======================  ======================
   Run                          Overflow  Before repair            Round 1                  Round 2
   ===========================  ========  =======================  =======================  ======================
   commit 362e668               0, 0      -1.570 / -0.427          -5.633 / +0.024          -
                                                                   (new route after it)
   trial, old views             0, 0, 0   -3.689 / -0.489          -1.499 / -0.012          -0.308 / +0.003
   run, this checkout           0, 4, 0   -1.455 / -0.696          -1.732 / -0.339 (new     -0.178 / +0.039
                                          (2 cells flagged)        route after it)
   ===========================  ========  =======================  =======================  ======================

Overflow is listed for the first route, the route after round 1 and the
route after round 2. In the run the incremental route after round 1 left an
overflow of 4 (Metal4 1, Metal5 2 and so on), and the route from the start
after it none. Antenna repair after the last round put diodes on the reset
nets; the stage's last report shows setup -0.178 ns on the clocks and
-1.242 ns on the reset bound from rst_n (a 0.63 pF net with diodes, slew
3.25 ns), a path that exists only through the test-mode bypass.

5. Timing ECO on the routed database
====================================

A scripted ECO stage was tried on the trial's routed database: parasitics
extracted, repair, the changed nets' wires removed, an incremental global
route and a detailed route. Extraction in the same session rewrote the
routes in memory, and the detailed route stopped on them:

.. code-block:: none

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2064.96, 1006.74)
   end=(2070.72, 1007.16), layer Metal3 on net net16850

With the extraction in a session of its own, the repair changed 411 nets,
the incremental route reported an overflow of 322 (it counts the wires
already drawn), and the detailed route ended with no violation but 36 nets
over the antenna rule. Antenna repair on those guides then stopped the
detailed router (``[ERROR DRT-0352] Input route guides are congested.``).
The stage is not in the flow; the misses of the final database stand in
signoff/pending.

6. Partition rebuilt from the checkout
======================================

The partition was built again from synthesis with the committed flow
(commit 5826827): tree, global route (overflow 0, no cell flagged) and
detailed route (0 DRC, 0 antenna nets), fill and its three views, each
written in a session of its own.

.. table:: Partition, extracted parasitics

   ============================  =============  =============
   Figure                        Signed off     Rebuilt
                                 2026-12-22     2026-12-23
   ============================  =============  =============
   setup WNS, slow (ns)          +0.275         +0.421
   hold WNS, fast (ns)           +0.120         +0.124
   standard cells                45,171         45,096
   utilization, finished         57.58%         57.55%
   ============================  =============  =============

.. code-block:: none

   SIGNOFF PASS garda_part: 28 passed; not applicable: frozen, rebuilt,
   levels, goals, faults, record

The run was made with ``--record``, so runs/signoff.csv holds its figures.
Its rtl check leaves 371 of 11,699 compare points to 20,000 random cycles
rather than proof, and its DRC notes that density was not checked. The
partition's fill and extraction stage was run once more afterwards with a
script that was then withdrawn; its database, DEF, netlists and views came
out identical, but the GDS was written anew, so the whole run was repeated
on it (SIGNOFF PASS again, 28 checks, the same figures), since the top's LVS
reads the partition's own sign-off of the GDS that it merges.
The own checks on it pass: utilization 52.95% placed and 57.55% finished,
port-register skew within 0.149 ns at the slow corner, electromigration at
0.217 of the limit at worst.

7. Routed top
=============

The top was built again from its floorplan with the partition's new views
(flow of commit 008cb02 from global route on; its tree stage is that of
commit 5826827, unchanged since). Detailed route left 121 nets over the
antenna rule after its first pass, 8 after one round of diodes and none
after the second.

.. table:: Routed top, extracted parasitics

   =================================  ==============  ==============  ==========
   Figure                             commit 362e668  commit 008cb02  Limit
   =================================  ==============  ==============  ==========
   setup WNS, slow (ns)               -3.633          -0.828          0
   setup TNS, slow (ns)               -32.678         -1.888          0
   hold WNS, fast (ns)                -0.106          -0.079          0
   hold WNS, slow (ns)                -0.176          -0.112          0
   router DRC markers                 0               0               0
   nets with antenna violations       1               0               0
   standard cells                     29,933          30,281          -
   utilization                        63.52%          63.58%          -
   =================================  ==============  ==============  ==========

The worst setup path now runs from u_part0's beam_valid through its pin
buffer and five levels of sg13g2_buf_1 and sg13g2_buf_2 fan-out buffers
(0.4 ns each), a NAND2 and a long north-band wire to u_return.first_data[37]
in the east strip (-0.828 ns); the correction multiplier's worst endpoint
has -0.02 ns. The worst hold path in the flow's report is scan_in[17] to
cfg_req_data[24] (SCD) at the slow corner, -0.112 ns: that register, the
head of a top chain in the south band, is clocked at 4.23 ns against the
mean's 3.31 ns.

Own checks on this top (each run as its own make target):

.. table:: Own checks, routed top of commit 008cb02

   ==============  ======  ============================================================
   Check           Result  Figure
   ==============  ======  ============================================================
   channels        PASS    all channels within 40 um
   scan shift      PASS    21 chains (16 through the partitions), longest 872 flops
   port clocks     FAIL    axi_aclk -1.888 ns from the mean (u_reset_core_in_axi), clk
                           +0.606 ns (cfg_req_data[24]), slow corner, limit 0.5 ns
   EM              FAIL    Metal1 VSS 1.149 at (628.3, 1364.6) um, VDD 1.044 at
                           (2057.7, 60.5) um; partition 0.217 at worst
   flat timing     FAIL    setup -1.025 ns (func, slow) at u_return.first_data[37];
                           hold -0.067 ns (slow) and -0.083 ns (fast, shift) at
                           cfg_req_data[24] SCD, -0.085 ns (fast, func) at the
                           s_axi_rdata registers' resets
   ==============  ======  ============================================================

The project's port-clock check takes the mean over the port registers,
sign-off's port skew the mean over all registers of the clock, so they
disagree on clk: sign-off passes it (the reference register at 3.31 ns,
slow), the own check fails it by 0.106 ns.

A ``make own-checks`` run with ``-o`` on the stage databases rebuilt the
top's floorplan to tree stages underneath, since make does not hand ``-o``
to the recursive makes of that target; it was stopped before global route,
and the routed databases of the run above were not touched. The own checks
were then run one target at a time.

8. Sign-off
===========

The first whole run on this layout (``signoff run signoff/garda_rfi.toml
--record``, func and shift at slow, typical and fast) was stopped during
DRC, after lvs had stopped on the partition: its GDS had been written anew
after its own sign-off run (section 6), and sign-off found no run that
passed it.

.. code-block:: none

   ERROR lvs          11 of 12 items passed, 893 s
           error inside/garda_part: nothing shows that this macro is clean:
           give its SPICE as netlist, or give its gds and sign that off first

With the partition signed off again, the second whole run ended OPEN, every
miss on signoff/pending, and wrote the top's figures to runs/signoff.csv:

.. code-block:: none

   SIGNOFF OPEN garda_rfi (not signed off): 26 passed; open: ir, slack, clocks,
   electrical; not applicable: frozen, rebuilt, faults, record

.. table:: Top sign-off, by check

   ===========  ==========  ===============================================================
   Check        Result      Worst item
   ===========  ==========  ===============================================================
   slack        OPEN 32/36  setup -0.828 ns (slow, func), u_part0/beam_valid to
                            u_return.first_data[37], 8 endpoints; removal -0.066 ns and
                            hold -0.023 ns (fast) on the s_axi_rdata registers
   electrical   OPEN 11/19  slew 4.048 ns against 2.507 (43 pins, slow); capacitance
                            798.6 fF against 600 (24 pins, slow)
   clocks       OPEN 10/16  axi_aclk port skew 1.831 ns against 0.5 (slow); clock slew
                            316 ps against 150 on 6 registers (typical)
   ir           OPEN 1/2    VSS 3.15% against 1.5% (37.8 mV at wire17597)
   drc          PASS 3/3    main rules, no marker (1,599 s); extra rules left out
   lvs          PASS 11/11  the partition's GDS passed in its own run
   gatesim      PASS 24/24  both netlists, three random starts and all ones
   crossings    PASS 4/4    -
   antenna      PASS 1/1    -
   others       PASS        lock, design, size, bench, coverage, mutants, structure,
                            equiv, rtl, placement, grid, parasitics, macros, corners,
                            constrained, exceptions, sdc, power (79.9 mW), routing,
                            levels, goals
   ===========  ==========  ===============================================================

Against the previous whole run (2026-12-23_route_top.rst), setup went from
-3.633 to -0.828 ns, clk port skew from 1.190 ns over to passing, slew
misses from 81 to 43 and capacitance misses from 43 to 24, and gatesim,
antenna and crossings pass. New misses are the axi_aclk port skew, the
clock slew at one station and the IR drop at the east end of the
horizontal channel.

9. Open
=======

- Setup: the beam_valid fan-out from u_part0 and u_part1 is built of small
  buffers (five levels at 0.4 ns each) ahead of a long band wire.
- Timing repair after the tree copied the axi_aclk east tap's buffer and
  put a repeater on a station's clock net; the clock network should be kept
  out of the repairs.
- The horizontal channel's rows have no strap of their own: a TopMetal2
  strap down its middle, as the vertical channel has in TopMetal1, would
  feed them (IR drop and both EM misses).
- Antenna repair after the last timing repair at global route adds load
  that no repair follows; it should come before the last round.
- The south tap's registers are 0.6 ns after the mean at the slow corner,
  and two top scan chains begin there (hold on scan_in[17] in the flow's
  and the flat report).
- A timing ECO on the routed database (section 5).
