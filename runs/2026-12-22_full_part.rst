.. ============================================================================
.. 2026-12-22_full_part.rst  First full pass of the partition
.. ============================================================================

==============================
First full pass of garda_part
==============================

The partition was taken from placement through scan stitching, the clock
tree, global and detailed routing, fill and GDS by ``make garda_part-views``
(8 threads), and its LEF and Liberty views were written from the finished
database, one corner per session. Timing below is at the slow corner
(setup) and the fast corner (hold), with 5% OCV and the SDC's uncertainty,
from estimated parasitics up to the tree, global-route parasitics after
global routing, and extracted parasitics at the end.

1. Scan
=======

Every one of the 3,486 flip-flops is on one of four chains, stitched by
location on the placed database. The stage's own check fails on a flop off
every chain, a chain over 1,000 flops or a chain that ends on the reset
synchronizer's first stage, and was seen to fail with the limit lowered to
800 (``make garda_part-check-scan SCAN_CHAIN_LIMIT=800``).

.. code-block:: none

   chain 0   scan_in[0]     scan_out[0]      872  from port scan_in[0]
   chain 2   scan_in[2]     scan_out[2]      871  from port scan_in[2]
   scan chain check: 3486 scan flops on 4 chains, no faults
   reset synchronizer: u_reset_sync.stage1 at chain 2 position 676 of 871, not last

The shift simulation (``tests/scan/run.py``, Verilator on the routed
netlist) flushes zeros, ones and a random stream through all four chains and
finds each at its listed length.

2. Clock tree and repair
========================

One tree from the clk pin serves every flop, both clock gates and the four
SRAMs, with leaves of at most 8 sinks (Liberty's fanout limit) and trunk
buffers every 100 um. Repair keeps margins of 0.45 ns on setup and 0.20 ns
on hold over the SDC, because the earlier passes below lost that much from
global routing to extraction (the multipliers of lane 3 on setup, the SRAMs'
A_BM and A_DIN on hold).

.. table:: Margins of repair and the final extracted timing

   ===============  ==============  ==================================
   Setup, hold      Slow setup WNS  Fast hold WNS
   ===============  ==============  ==================================
   0.00, 0.05       -0.193          -0.045 (SRAM A_BM, A_DIN)
   0.20, 0.10       +0.278          +0.001
   0.20, 0.20       -0.221          +0.122
   0.45, 0.20       +0.275          +0.120
   ===============  ==============  ==================================

.. code-block:: none

   [INFO CTS-0018]     Created 701 clock buffers.
   [INFO RSZ-0032] Inserted 2650 hold buffers.
   clk  slow  3486 registers  least 2.085  mean 2.225  most 2.325; SRAM clock pins 2.197 .. 2.356
   clk  fast  3486 registers  least 0.876  mean 0.934  most 0.989; SRAM clock pins 0.953 .. 1.026

3. Routing and finishing
========================

.. code-block:: none

   Total           995824        266613           26.77%             0 /  0 /  0
   [INFO GRT-0015] Inserted 138 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO RCX-0045] Extract 45063 nets, 250987 rsegs, 250987 caps, 352724 ccs

.. table:: Partition by stage

   ================  ==============  =============  ==========  ==========
   Stage             Slow setup WNS  Fast hold WNS  Overflow    Cells
   ================  ==============  =============  ==========  ==========
   clock tree        +0.361          +0.186         -           44,816
   global route      +0.354          +0.155         0           -
   final, extracted  +0.275          +0.120         -           45,171
   ================  ==============  =============  ==========  ==========

The router left no DRC violation and no antenna violation. The finished
partition holds 45,171 cells (fill excluded), at 57.58% of the core with the
macros; the outline was sized at 52.96% after placement, and the tree, hold
buffers and diodes add the rest.

.. image:: images/garda_part_final.png

4. Sign-off
===========

The whole sign-off run of this layout (``signoff run
signoff/garda_part.toml``, all checks, both modes at the slow, typical and
fast corners) passed 28 checks and failed one, ``record``, because
runs/signoff.csv held no row for the partition yet. frozen, rebuilt,
levels, goals and faults had nothing to judge. The run took about 50
minutes, most of it the DRC deck.

.. table:: Sign-off figures of the finished partition

   ==================================  ==============
   Figure                              Value
   ==================================  ==============
   setup slack, func, slow             +0.275 ns
   hold slack, func, fast              +0.120 ns
   setup slack, shift, slow            +4.287 ns
   hold slack, shift, fast             +0.126 ns
   clock latency, slow (mean)          2.225 ns
   clock skew                          0.240 ns
   port skew                           0.139 ns
   clock slew                          88 ps
   DRC violations                      0
   IR drop                             0.078 %
   power (workload window)             5.80 mW
   lines, branches covered             100 %, 98.6 %
   mutants caught                      93.3 %, 100 % control
   ==================================  ==============

The rtl check proved the netlist against the RTL except for 370 compare
points, which it covered over random cycles. The density rules were not
part of the DRC run. A second whole run of the same layout with
``--record`` wrote 18 figures to runs/signoff.csv, which that command
generates, and ended in SIGNOFF PASS (28 checks passed; frozen, rebuilt,
levels, goals, faults and record had nothing to judge). Its DRC took 36
minutes.

.. code-block:: none

   PASS  lvs          11 of 11 items passed, 414 s
   PASS  drc          3 of 3 items passed, 2162 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS garda_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
