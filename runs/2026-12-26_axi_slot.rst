.. ============================================================================
.. 2026-12-26_axi_slot.rst  AXI port and slot-grant fixes, partition rebuilt
.. ============================================================================

========================================================
AXI port and slot-grant fixes: partition and ECO rebuilt
========================================================

Three bugs of the RTL were shown by directed top-level simulations against
the documents: the AXI slave accepted a write one clk cycle after the core
was cleared, an AXI reset lost a write that the slave had accepted, and a
host access of a channel whose frames ran every 16 cycles waited for as
long as they ran. This record covers the fixes, the tests that show them,
the partition and its late change rebuilt on the fixed RTL, and the top up
to its tree stage. The top's paths between clk and axi_aclk now also carry
a tolerated pin offset of 0.25 ns (commit ``aa9951a``).

1. Fixes and tests
==================

Each fix has a check in the bench that fails on the RTL of ``b26ed5b`` and
passes after it. The bench keeps its twelve runs (1.8 s together).

.. table:: Bench checks of the three fixes

   ==========  =======================  =============================================
   Run         Fix (commit)             Message on the RTL of b26ed5b
   ==========  =======================  =============================================
   reset_core  view of rst_n on the     ready high while the core is cleared (awready
               AXI side (f8f86ec)       1 wready 1 arready 0), 6 of 32 pulses in one
                                        phase of axi_aclk
   reset_axi   request toggle kept      write to 0004 accepted before axi_aresetn
               across an AXI reset      fell was lost: read back 00000016, expected
               (0dc920c)                0000001b
   repeat16    slot grant ends after    write to 880c held off too long: answered 286
               frame cycle 13           cycles after its acceptance, limit 46
               (0dc920c)
   ==========  =======================  =============================================

On the fixed RTL the write to 0x880C is answered about 29 cycles after its
acceptance. Coverage and mutants pass at both levels (top: the three
survivors of earlier runs). The late change's bench patch was made again
on the new bench, and its bench passes.

2. The readies and their output budget
======================================

The first fix of the readies (``0dc920c``) gated them with the core's early
reset stage, a clk register. The top's placement on it read -3.73 ns:

.. code-block:: none

   Startpoint: u_reset_core.stage2$_DFF_P_ (clocked by clk)
   Endpoint: s_axi_awready (output port clocked by axi_aclk)
     7.518  clock clk (rise edge)
    10.792  data arrival time
    -0.475  inter-clock uncertainty
    -7.500  output external delay
    -3.731  slack (VIOLATED)

Launched at the clk edge between two axi_aclk edges, the path has
7.518 ns to the next axi_aclk edge, of which the AXI outputs' budget takes
7.5 ns. In that phase of axi_aclk the readies would change 7.5 ns before
the master samples them, so the path is not false either. A first stage on
clk feeding an axi_aclk stage failed sign-off's crossing check ("stage 1
of 2 (core_first_clk) must feed one flip-flop of its own clock and nothing
else"), and Yosys merged that stage with the core's own first stage.

The view now samples rst_n on the falling edge of axi_aclk, which falls
on the clk edge between two rising edges, and then in two registers on the
rising edge (``f8f86ec``; block specification, section 2.2). It falls at
the first rising axi_aclk edge after edge t, in either phase before the
core is cleared, and the readies are gated by axi_aclk registers only. On
the synthesized top the crossing check passes (6 of 6) and placement reads
-1.02 ns, at the correction unit as before. In a chain of rising-edge flops
the falling-edge flop (core_first_axi) would pass its bit on in the same
cycle, and test_mode bypasses it, so the floorplan stage keeps it out of the
chains (``1115be0``). The partition's floorplan stage, run again with that
script, wrote a byte-identical database, so its later stages stand.

3. Partition
============

The partition was rebuilt from synthesis on the fixed RTL (its RTL is that
of ``0dc920c``) at 8 threads, the tree at 1. Its stages took 269 s (global
placement), 98 s (tree), 121 s (global route), 468 s and 199 s (detailed
route and route stage), 527 s (routed repair) and 49 s (final).

The routed repair read -0.524 ns before repair (21 endpoints at the lanes'
multiplier operands) and its setup repair stopped in its first move:

.. code-block:: none

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'fanout10602/X' and net 'net10601' at grid (802800, 507600): found route
   to 1 pins, expected 5

Buffering, buffer removal and cloning build trees from the incremental
global route, and sizing does not. The stage now repeats setup repair
with sizing alone after that error (``8c53a22``), which resized four gates.

.. table:: Partition timing by stage (slow setup, fast hold)

   ==========================  ==========  ==========
   Stage                       Setup (ns)  Hold (ns)
   ==========================  ==========  ==========
   tree                        +0.269      +0.188
   global route, repaired      +0.254      +0.139
   routed, before repair       -0.524      +0.130
   final, extracted            +0.230      +0.130
   ==========================  ==========  ==========

The whole sign-off run (``-j 8``, 44 min, the DRC with the kit's extra
rules 2,648 s) passed 29 checks and failed 'record' alone:

.. code-block:: none

   FAIL  record       19 of 20 items passed
           fail power_mw: 5.8372, recorded as 6.0172 (within 0.12)
   SIGNOFF FAIL garda_part (not signed off): 29 passed; failed: record

Setup +0.2296 ns (slow), hold +0.1299 ns (fast), IR drop 0.103%, DRC 0,
LVS clean, power 5.837 mW. The run was repeated with ``--record`` to
renew the recorded figures (section 6). The own checks pass: scan shift
through four chains, utilization 52.93% placed and 57.17% finished,
port-register skew within 0.114 ns of the mean (slow), electromigration at
0.232 of the limit.

4. Late change
==============

``make eco-final`` on that partition (4 threads): the ECO stage 844 s, the
routed repair 814 s, final 52 s. It changed 1,656 of 44,888 instances
(3.69%, limit 5%), and the final report reads +0.230 ns setup and
+0.130 ns hold. Every macro is unchanged (``make check-macros`` on the
routed pair, 4 of 4). Scan shift (four chains), utilization 58.53%,
port clocks and electromigration (0.232) pass on it. Its whole sign-off
run is in section 6.

5. Top
======

The top was built on the rebuilt partition's views (flow of commit
``1115be0``, RTL of ``f8f86ec``, 8 threads, the tree at 1). The scan stage
leaves the falling-edge flop out of the chains (section 2).

.. table:: Top timing by stage (slow setup, fast hold)

   ==========================  ==========  ==========  ========
   Stage                       Setup (ns)  Hold (ns)   Time (s)
   ==========================  ==========  ==========  ========
   placement (ideal clocks)    -0.25       -0.88       362
   tree                        -0.030      +0.034      266
   global route, repaired      -0.549      +0.037      400
   ==========================  ==========  ==========  ========

The global route has no overflow. Its worst paths are the correction
unit's multiplier operands (u_correction.beam[17] to
u_cmul.re_re_low[30], 34 endpoints under zero), as on earlier builds
(-0.300 ns on flow ``ea4e231``); none is a path between clk and axi_aclk,
which now carry the 0.25 ns offset in their uncertainty. The tree's balance
put in 1,675 delay buffers (build A: 1,353). The top's detailed route was
started on this database at 10 threads for measurement and stopped after
four iterations, since its later stages could not finish within the
session: 42,278, 28,403, 28,319 and 6,556 violations after iterations 0
to 3, about 14 min each (build A at 11 threads: 37,709, 23,085, 22,581 and
3,722).

6. Results at the end of the session
====================================

The partition's sign-off run with ``--record`` (``-j 6``, 56 min, the DRC
with the kit's extra rules 3,246 s) passed every check and renewed
runs/signoff.csv:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 3246 s
   SIGNOFF PASS garda_part: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

The late change's first whole sign-off run passed 31 checks, its faults
(the change count and the moved macro) among them, and failed 'record'
alone:

.. code-block:: none

   FAIL  record       19 of 21 items passed
           fail cells_changed: 1646, recorded as 1695 (within 33.9)
           fail power_mw: 5.8635, recorded as 6.0506 (within 0.121)
   SIGNOFF FAIL garda_part-eco (not signed off): 31 passed; failed: record

Setup +0.2296 ns, hold +0.1300 ns, IR drop 0.103%, DRC 0, 1,646 cells
changed by sign-off's count. Its run with ``--record`` (``-j 6``) passed
every check:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 2861 s
   SIGNOFF PASS garda_part-eco: 31 passed; not applicable: rebuilt,
   levels, record

The top on the late change's views
----------------------------------

The ECO top (``make`` in build/eco, flow of ``1115be0``) stopped at its
tree stage's check_setup:

.. code-block:: none

   check_setup at 5_cts: 7 faults
     Warning: There is 1 unclocked register/latch pin.
     u_correction.beam_delay[22]$_DFF_P_/CLK
     Warning: There are 6 unconstrained endpoints.
     clone_1_u_correction.u_gate_datapath.u_cell/GATE

Probes after each step of the stage showed the clone made inside
``clock_tree_synthesis``: the tree builder clones a clock gate or tap whose
sinks lie far apart (the frozen top gets clone_1_clktrunk_clk_partitions_tap
the same way), and it left this clone's CLK pin on no net, while the
original's CLK hangs on clknet_1_0_0_clktrunk_clk_east_tap_net. Skipping
gate cloning in the repair after the tree changed nothing, since the clone
exists before any repair. The tree stage now joins each open input of a
clone to the net of the same input of its original (``4e8301e``). The
ECO top then passed its tree stage (one input joined, -0.016 ns setup,
+0.039 ns hold) and reached global route without overflow:

.. table:: Top on the late change's views, global-route stage

   ====================  ==========  ==========================================
   Corner                Worst (ns)  Path
   ====================  ==========  ==========================================
   slow, setup           -0.634      access_address[14] to cfg_req_data[23],
                                     29 repeaters
   slow, hold            -0.399      u_correction.beam_delay[22] to
                                     cfg_req_data[23]'s scan input
   fast, hold            -0.081
   ====================  ==========  ==========================================

The clone's registers now take their clock from a leaf net of the east tap
ahead of the tree's balance, 1.1 ns earlier than cfg_req_data[23], which
the placement put beside them, 2.4 mm from the register file. A trial that
gave the clone's loads back to the original gate and removed the clone
left the datapath clock's subtree unbalanced (tree stage -1.553 ns setup,
u_correction.operand_coefficient[9] to u_cmul.re_re_high[33], launch
clock 6.180 ns against 5.569 ns) and was not taken. A second trial let
the leaf balance of the tree stage also delay registers driven straight by
a clock gate; it changed neither top (the frozen top's tree came out the
same, 1,675 delay buffers, and the ECO top read -0.634 ns and -0.399 ns
again), since the balance takes only registers that it traces to a tap
through buffers. The joined clock needs the balance of its original's
subtree.

7. Not run and open
===================

- The top's route, routed repair and final stage, its whole sign-off,
  flat timing and own checks, on the fixed RTL and the offset constraints.
  The earlier open items of the top stand (runs/2026-12-26_continue.rst,
  section 7).
- The ECO top's route and sign-off, the balance of the clone's clock
  (section 6), and ``make signoff`` as a whole.
- Mutant 16 of the late change's partition run ('w[i] == negative' stuck
  at 1 in g_lane[0].u_lane.leak_im) survived within the bar. The leak runs
  now hold each power of two from 2^4 to 2^14 (and its negative less one)
  in every lane and component, which the mutant reads wrongly: on the
  patched sources the mutation check then catches 28 of 30 (survivors 14
  and 21, outside the leak). The whole sign-off run of the late change
  above predates that stimulus.
- The four-state reset simulation of the late change's RTL (Icarus 13
  does not read its streaming concatenation).
