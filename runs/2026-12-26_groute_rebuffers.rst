.. ============================================================================
.. 2026-12-26_groute_rebuffers.rst  Rebuffers kept at global route
.. ============================================================================

==========================================
Top level: rebuffers kept at global route
==========================================

This record covers the top's global-route stage on the fixed RTL, the
change of the AXI side's view of rst_n (commit ``7b7b88e``) and its bench
runs, and the top runs that followed. Both tops start from the same tree-stage
databases as in run record "Top and late-change top routed on the fixed
RTL" (flow of commit ``bf5b6d3``; the rebuilt frozen top's 5_cts.odb is
byte-identical to that record's).

1. Where the global-route stage lost its slack
==============================================

The stage repairs setup in two rounds, each of which ends with an
incremental route, and then repairs antennas (flow/route.tcl). Its slow
setup had gone from -0.443 ns at the end of the first round's repair to
-1.269 ns after that round's route, and from -0.630 ns after the second
round to -1.008 ns at the end. A copy of the stage script with a timing
probe after each step (frozen top, 6 threads, the stage's own inputs)
read:

.. code-block:: none

   PROBE r1 after repair_timing      slow WNS   -0.443 TNS     -1.322
   rebuffer series removed: 21 cells
   PROBE r1 after chains             slow WNS   -0.848 TNS     -2.020
   PROBE r1 after design             slow WNS   -0.849 TNS     -4.079
   (route of round 1)                slow WNS   -1.269 TNS    -11.996
   PROBE r2 after repair_timing      slow WNS   -0.488 TNS     -1.738
   rebuffer series removed: 46 cells
   PROBE r2 after chains             slow WNS   -0.488 TNS     -3.549
   PROBE r2 after design             slow WNS   -0.549 TNS     -4.309
   (route of round 2)                slow WNS   -0.630 TNS     -4.641
   after antennas (global-route rc)  slow WNS   -0.706 TNS     -6.138
   after antennas (placement rc)     slow WNS   +0.233 TNS      0.000
   (end of the stage)                slow WNS   -1.008 TNS     -8.041

The removal of rebuffer series (three or more single-load rebuffers in a
row, flow/common.tcl) took out buffers that the worst paths in the
correction multiplier needed: 0.405 ns in the first round. The placement
estimate of the same database reads the worst path 0.94 ns better than the
global-route estimate.

Variants of the stage on the same inputs (4 threads, 3 for the last):

.. table:: Global-route stage of the frozen top, slow setup at its end

   =====  ==========================================================  ================  =================
   Run    Change                                                      WNS (ns)          TNS (ns)
   =====  ==========================================================  ================  =================
   base   none (flow ``bf5b6d3``)                                     -1.008            -8.04
   E1     rebuffer series kept                                        -0.564            -7.90
   E2     as E1, three repair rounds                                  -0.637            -6.57
   E3     as E2, setup margin 0.2 ns                                  -0.692 (round 3)  stopped
   E4     as E2, second design repair without the wire-length limit   -1.092 (round 1)  stopped
   =====  ==========================================================  ================  =================

The incremental route after each round's repair costs 0.3 to 0.7 ns on
the worst path (E1: -0.443 to -0.927 ns in round 1, -0.304 to -0.567 ns in
round 2); a third round or a margin did not recover it. Commit ``104de13`` keeps the rebuffer series in the top's global-route
stage (flow/garda_rfi.tcl); the placement and tree stages still remove
them. The frozen top rebuilt with make (8 threads) reproduced E1 exactly:
-0.564 ns (TNS -7.90 ns) slow, -0.032 ns fast hold. The late change's top
came out at -1.204 ns (TNS -7.77 ns) and -0.108 ns: -0.543 ns after the
first round, -0.628 ns after the second, and its worst path,
u_cfg_master.state[3] to cfg_req_data[23], lost 0.58 ns in the antenna
step.

2. Registers far from their nets
================================

On the late change's global-placement database cfg_req_data[23] stood at
(150, 1197) um, the mux that drives its D input at (1330, 2256) um and the
one partition pin that it drives, u_part1/cfg_req_data[7], at (1792, 427)
um: outside the box of every pin it connects to. Its output side had 2.6
ns to spare after the tree. A scan of both tops' global-placement
databases for registers standing more than 200 um outside the box of the
other pins on their signal nets (clock, scan and tie pins aside, nets of
up to 16 other pins) found 43 on the frozen top and 37 on the late
change's, among them u_correction.beam_delay[22] (3,316 um out),
cfg_req_data[18] and [19] (2.3 mm), u_return.first_data[73] to [79] (1.6
to 1.8 mm) and, in the correction multiplier, re_re_high[18] (1,983 um)
and re_im_low[30] (1,428 um), the frozen top's second worst endpoint at
global route.

Commit ``4a087e6`` moves each such register, after global placement, to
the median of those pins, which shortens each of its nets; legalization
then places it. The distribution, which the flow places on purpose, keeps
its places. Both tops rebuilt from the floorplan (8 threads, the tree at
1):

.. table:: Worst slow setup and fast hold by stage (ns)

   ==================  ===================  ===================  ========================  ========================
   Stage               frozen, ``104de13``  frozen, ``4a087e6``  late change, ``104de13``  late change, ``4a087e6``
   ==================  ===================  ===================  ========================  ========================
   registers pulled    -                    49                   -                         33
   placement           -0.25                -0.07                -0.86                     -0.62
   tree                -0.030 / +0.034      +0.008 / +0.033      -0.015 / +0.034           -0.010 / +0.041
   global-route stage  -0.564 / -0.032      **-0.505 / +0.018**  -1.204 / -0.108           **-0.263 / +0.043**
   global-route TNS    -7.90                -3.33                -7.77                     -1.56
   ==================  ===================  ===================  ========================  ========================

Both have no overflow. The worst paths left are all in the correction
multiplier: im_im_low[32] (-0.51 ns) and re_re_low[33] (-0.49 ns) on the
frozen top, re_im_high[23] (-0.26 ns) on the late change's, where
cfg_req_data[23] no longer stands among the worst. The port-clock check
(func) on the global-route databases: frozen top 0.584 ns at slow on
u_correction.u_cmul.re_im_low[9] (limit 0.5, 5 arrivals over it), late
change's 0.445 ns (pass).

A trial of a wider rule, which also moved the gate that holds a
register's value (its enable mux) with the register, left cfg_req_data[23]
in place on the pulled database: the global placer's own buffers on the
mux's data and select nets put the box of its pins around it. No flow file
carries it.

3. The AXI side's view of rst_n
===============================

Commit ``7b7b88e`` feeds the AXI side's two rising-edge stages from the
first stage of the core's synchronizer (block specification, section 2.2)
and removes the falling-edge sample. The bench can now run axi_aclk ahead
of clk (+axi_lead_ns), and the run release ends with eleven core resets
against a write of CONTROL offered just after the last rising axi_aclk
edge before edge t: five with rst_n falling 20, 60, 100, 150 and 190 ps
before edge t between the falling edge of axi_aclk and that clk edge, six
in the other phase (20 to 250 ps). The run has axi_aclk 0.2 ns ahead of
clk. It is also the late change's eco_release. The bench's run limit of
twelve left no room for a run of its own.

.. table:: Bench runs (sign-off --only lock,design,bench, Verilator)

   ====================================  ===============================  ==============================
   Bench and RTL                         release, axi_aclk 0.2 ns ahead   other runs
   ====================================  ===============================  ==============================
   top, RTL before the change            **fail**, 20 errors              11 of 11 pass
   top, RTL of ``7b7b88e``               pass                             11 of 11 pass
   late change's top, ``7b7b88e``        pass (eco_release)               11 of 11 pass
   ====================================  ===============================  ==============================

On the RTL before the change each of the five resets in the falling phase
fails the same three ways, for example at 190 ps:

.. code-block:: none

   ready high at the axi_aclk edge after clk edge t+2 of a core reset, rst_n low from 190 ps before edge t, axi_aclk falling there (awready 1 wready 1 arready 0)
   write to 0004 taken 22.354 ns after clk edge t of a core reset, before the core ran again at edge t+13
   write to 0004 taken after a core reset was lost: read back 00000016, expected 00000024

The resets in the rising phase pass on both. The bench's figures are
unchanged (vector interval 4 cycles, latency 40 cycles, 118,600 cycles).
With zero-delay RTL a lead lets clk registers take what an axi_aclk
register launched just before, one clk cycle early, which the block's
hold timing prevents in silicon. Before the resets were added to release,
every run of the bench also passed with the lead on both RTLs.

The top synthesizes to 22,062 cells (20,985 without buffers), against
22,165 before; the register of the core's first stage is named
core_rst_first, which the flow's list of synchronizer first stages now
names.

4. Both tops on the RTL of ``7b7b88e``
======================================

Both tops were built again from synthesis on the RTL of commit
``7b7b88e`` (flow of the same commit, 8 threads, the tree at 1). The
routes of section 2's databases, which had been started, were stopped.

.. table:: Worst slow setup and fast hold by stage, RTL of ``7b7b88e`` (ns)

   ==================  =======================  =======================
   Stage               frozen top               late change's top
   ==================  =======================  =======================
   registers pulled    30                       74
   placement           -0.66 (TNS -3.55)        -0.10 (TNS -0.25)
   tree                -0.435 / +0.034          -0.054 / +0.035
   round 1             -1.006                   -0.815
   round 2             -4.659                   -0.506
   global-route stage  **-7.291** / -0.106      **-1.032** / -0.013
   global-route TNS    -104.68                  -10.31
   ==================  =======================  =======================

The late change's top was routed (below). Its worst path,
u_correction.operand_coefficient[2] to u_cmul.im_re_low[12], lost 0.52 ns
in the antenna step: the design repair that follows antenna repair runs
on placement parasitics, where the path reads positive, and put
fanout18040, a buf_1, on a net that the diodes had taken over the fanout
limit (8 loads, 76 fF, 0.459 ns). No timing repair follows it in the
stage; the routed repair, which sizes gates, can size it up.

The frozen top's worst paths end at cfg_req_data[30], [23], [62] and [55]
and u_return.first_data[14] (-7.29 to -5.45 ns). On the first of them a
two-pin repeater net, net12872 from wire12873 at (3440, 1176) um in the
horizontal channel's east end to wire14883 at (3461, 869) um below the
correction SRAM, 307 um apart, has 86 guides spanning x 1,793 to 3,499
um and y 86 to 1,181 um, and 1.196 pF: global route took it west along
the channel, down the vertical channel and east along the south band.
The channel's east end opens onto the SRAM's west face across the 20.16
um gap between u_part3 and the SRAM (rows blocked), which carries the
channel's own wires. The tree stage had read -0.435 ns on one endpoint.
This database was not routed. A scan of every signal net for guides
spanning over 1 mm and over three times its pins' span plus 200 um found
these 40 nets on it, and none on the other five global-route databases of
this record.

The late change's top was routed on this flow: detailed route 39,094,
25,897, 23,751, 4,211, 1,747, 1,001, 550, 257, 134, 64, 49, 15, 10, 8 and
8 violations after iterations 0 to 14 (4,386 s), and the continued route
took the 8 shorts in the east strip to 0 in 11 iterations (1,255 s). The
route stage's antenna rounds (1,915 s) put in 221, 11 and 4 diodes for
183, 10 and 3 antenna violations, each round's route ending at 0
violations; one net was left over the antenna rule.

The routed repair then ran on the flow of commit ``17f7167``, whose change
touches only the floorplan, so its later stages' stamps differ from the
earlier ones and make will build this top again from the floorplan:

.. table:: Late change's top, routed repair (RTL of ``7b7b88e``)

   ===========================================  ========================
   Step                                         Figure
   ===========================================  ========================
   extracted before repair, slow setup          -0.632 ns (TNS -5.14 ns)
   extracted before repair, fast hold           -0.069 ns (TNS -0.11 ns)
   setup repair (gates sized, 196 up)           203, -0.371 ns in session
   hold buffers                                 34
   cells added, resized or moved                37, 188
   nets routed again                            455
   route after repair, violations by iteration  4,982 ... 26, 1 ... 0 (14)
   antenna round in a session of its own        6 nets, 10 diodes, 0 left
   round 1 result                               0 violations, 0 antenna
   ===========================================  ========================

The worst path before repair was response_rdata[20] (-0.632 ns), then the
multiplier's im_im_low[30] (-0.47 ns). Extraction read the routed top 0.40
ns better than the global-route stage's estimate (-1.032 ns); on flow
``6f25fd9``, before the scaled estimate, it had read 0.65 ns worse.

The routed repair's second round does not repair at the top. With the
antenna rounds in a session of their own (REPAIR_ANTENNAS_APART=1, the
top's setting), that session ends the first round and starts the second
with exec env REPAIR_ROUND=2 (flow/repair_routed.tcl), which passes on its
own REPAIR_STEP=antennas; the second round therefore ran the antenna step
again on the same routed database, with the same counts (6 antenna nets,
10 diodes, 300 ... 39 violations), instead of a new extraction and
repair. The partitions, which keep the rounds in the repair's session,
are not affected. The final stage then ran on the repaired database
(71 s) and read, extracted, **-5.310 ns** (TNS -78.44 ns, slow) and +0.045
ns (fast hold). Its worst path, u_correction.operand_coefficient[18] to
u_cmul.re_im_high[29], passes place10841, a buf_4 that drives 1.216 pF
(about 5 mm of wire) and gives the gates after it 1.3 ns of slew: a net
that the repair's routes took far round, as global route did on the
frozen top (section 4). Before the repair the same top read -0.632 ns.
No sign-off was run on it.

5. The channel's east end
=========================

Two trials of the frozen top on the RTL of ``7b7b88e``, each in a build
folder of its own from synthesis:

.. table:: Frozen top, global-route stage

   ================================================  ========  ========  ======  ========
   Trial                                             WNS (ns)  TNS (ns)  Hold    Detours
   ================================================  ========  ========  ======  ========
   none (flow of ``7b7b88e``)                        -7.291    -104.68   -0.106  40
   the channel's last 60 um under a hard blockage    -1.002    -8.87     -0.085  0
   gap between array and SRAM 40.32 um (not 20.16)   stopped   -         -       -
   ================================================  ========  ========  ======  ========

The trial with the wider gap stopped on an overflow of 50 after the first
repair round and a new route. The blockage trial ran at 6 and at 8 threads and gave byte-identical
global-route databases (placement -0.53 ns, tree -0.023 ns). Commit
``17f7167`` takes it; the rest of the channel keeps its soft blockage. The
frozen top's stages up to global route were copied from the 8-thread
trial's folder into the build, with their stamps, and make found them
current.
