.. ============================================================================
.. 2026-12-24_top.rst  Top channel load on the new outline
.. ============================================================================

==========================================
Top level: channel load on the new outline
==========================================

On the new outline the top's global route did not converge in three runs
(runs/2026-12-23_outline.rst, section 4). This record follows the cause
through trial global routes and the fixes that went into the RTL and the
top's placement. The machine's build folder started empty again, so the
partition was rebuilt from synthesis first.

1. Partition rebuilt
====================

The partition was rebuilt from synthesis at 8 threads with the flow of
commit 19c0ef5 (unchanged since). Every database and netlist from
1_synth.v to 6_final.v has the SHA-256 of the two builds in
runs/2026-12-23_outline.rst, section 3 (6_final.odb ae81c2039742099d), so
this is the same layout on a third machine.

2. Cause
========

The trial global routes below ran three rounds of overflow removal on a
placed top (flow/groute.tcl with three rounds, the congestion report sorted
by place and by net). Their overflow is the figure after three rounds, not
the router's last word, and the clock nets are still ideal at placement.

With the RTL change of section 3 alone (u_part0 to u_part3 views written
from the placed partition), the horizontal channel was no longer full, and
the overflow moved into the vertical channel:

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          436050        101996           23.39%             1 /  3 / 2626
   Metal3          502415        104950           20.89%             2 /  1 / 414
   Metal4          512931         72575           14.15%             0 /  3 / 1539
   Total          2148354        321010           14.94%             4 /  8 / 4591

The vertical channel offers about 125 tracks on Metal2, Metal4 and
TopMetal1 (27, 19, 19, 28, 28 and 4 in its six global-routing columns; the
strap's via stacks take the middle two). Tracing the nets in the congestion
report to their drivers and loads gave three causes.

* Design repair spaces a long wire's repeaters evenly on the straight line
  from driver to load, and legalization puts those that fall on a partition
  into the nearest channel or band. u_part0's returns to first-station
  registers that placement had put in the east strip went that way down the
  vertical channel, and fifteen nets ran from a channel repeater to a band
  repeater straight across u_part3 (143 congested cells each).
* Global placement ignores placement blockages and rows, so the return merge
  and some stations stood in the channels near the crossing, the middle of
  their loads.
* The east pair's stations stood in the west strip above the channel's
  height, so each bus bit branched in the vertical channel's north half and
  went through it twice: 127 nets crossed y = 1,300 um in the vertical
  channel, against about 125 tracks.

3. Fixes
========

.. table:: Trial global routes, overflow after three rounds

   ====  ========================================================  ========
   Step  Change                                                    Overflow
   ====  ========================================================  ========
   1     one second station for each pair of partitions (RTL)      4,591
   2     repeater chains laid around the partitions, partition     1,352
         chains' ports below the array's ends
   3     channel rows filled with fixed cells in global            1,711
         placement, channel length counted 1.5x in the paths
   4     east pair's stations held to the channel's height         642
   ====  ========================================================  ========

Step 3 read more overflow than step 2 at this point of the route, but moved
the merge logic out of the channels. After step 4, 97 nets cross the
vertical channel at y = 1,300 um and 107 at y = 1,000 um. These trials
used views written from the placed partition and placement at 4 or 6
threads.

The RTL change (commit 5a4ec5d) gives each pair of partitions one second
distribution station, whose word, reference and channel go to both
partitions. Each partition keeps its own vec_valid and vec_first and takes
a word only with its own valid, so the partitions see the same words in the
same cycles. The top's bench passed 16 of 16 runs at 40 cycles of latency
and a vector interval of 4.000, and coverage and mutants passed
(``make ci-bench-top``). The mutants run left three survivors, all in the
partition's RTL as seen from the top: the lane clock gate's enable stuck at
1 and its reset term inverted (each leaves every output unchanged and only
clocks the lanes when idle; the proof did not finish at this size), and the
weight store's port-B enable without its reset.

4. After the tree
=================

The flow of commit b689881 (steps 1 to 4) was run at 8 threads on the
views of the finished partition. Placement read -0.38 ns of setup (TNS
-2.09 ns), all inside the correction unit's multiplier
(u_correction.u_cmul.re_im_low), and the tree stage -0.068 ns of setup with
hold at +0.134 ns (slow) and +0.043 ns (fast). Its global route ran 50
rounds, took the non-default rule off a trunk net and started again:

.. code-block:: none

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clktrunk_clk_channels_tap_net

It was stopped in its third pass, 56 minutes in. A trial route of its tree
stage (three rounds) read 3,871, with the new hot spot in the west strip at
the channel's height and spilling over u_part0 and u_part1 within 300 um of
the strip. The tree and hold repair add about 25% to the top's cell area,
and the whole distribution (680 flops with one tie cell each, the ingress
registers and four clock gates with their trees) stood in the 100 um strip
within about 450 um of the channel's height.

.. table:: Trial routes after the tree, overflow after three rounds

   =======  ==================================================  ========
   Commit   Distribution in the west strip                      Overflow
   =======  ==================================================  ========
   b689881  east pair's stations within 60 um of the channel    3,871
   c6a9b8f  as b689881, the rest of the distribution's          2,279
            distances from the channel stretched 1.6 times
   09da5c5  three fixed windows of height (east second station  8,130
            60 um, ingress and east first station 130 um, west
            pair 130 to 530 um above)
   (trial)  as c6a9b8f with a west strip of 140 um and an east  5,637
            strip of 280 um
   (trial)  as c6a9b8f with a stretch of 2.5                    2,088
   a18daf3  as c6a9b8f, and across the strip's width a          1,579
            pipeline: ingress registers within 35 um of the
            pins, first stations 30 to 65 um, second stations
            60 to 100 um from the core's edge
   =======  ==================================================  ========

In the stretched placement 439 nets cross the west strip vertically at
y = 1,250 um, against about 390 tracks on Metal2, Metal4 and TopMetal1 in
its 100 um (two strap columns take 9 tracks each); 265 cross at the
channel's own height and 106 at y = 1,000 um. The crossing wires are the
ingress words on their way from the stream pins to the registers, the pair
registers' words to the second stations, and both second stations' buses.
The fixed windows packed the west pair into 400 um of strip and tripled
the overflow. The wider west strip relieved it, but the correction unit
then stood in 280 um, read -0.603 ns after the tree, and its strip and the
vertical channel's north end overflowed. Neither is kept. The pipeline
across the width (commit a18daf3, placement and tree at 4 threads, tree
stage -0.068 ns) gave the least overflow, but 444 nets still cross the
strip at y = 1,250 um, since the stream pins span 240 um of the west edge
and the stations' buses leave toward u_part0, u_part1 and the channel.

The flow's own global route of the stretched placement (commit c6a9b8f,
placement and tree at 6 threads) ran 50 rounds five times in 70 minutes,
taking the non-default rule off one clock net before each new start (two
trunk taps and the clock nets of the east pair's two station gates), and
was stopped without converging:

.. code-block:: none

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clktrunk_clk_west_tap_net
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clktrunk_clk_channels_tap_net
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_distribution.g_pair_gate\[1\].u_gate.gclk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_distribution.g_station_gate\[1\].u_gate.gclk

5. Open
=======

The top has no routed database on the new outline. The west strip's 100
um (specification, section 8.2) holds the stream pins, the ingress
registers and four stations of 85 bits with their buses, and it has about
390 vertical tracks where about 440 nets cross it. The next step is a
wider west strip within the die-area goal: the strips' total enters the
partition's width (S / 2 - 0.8 B), so this changes the partition's outline
and takes a partition rebuild, while a wider west strip at the east strip's
expense failed on the correction unit (section 4). With the partition's
die area held and the ratio at 1.6, the outline relation of the
specification (section 8.1) gives these cases before rounding:

.. table:: Outline cases for a wider west strip

   ==========  ==========  ===================  ===================  ========
   Strips, S   Bands, B    Partition w x h      Top die              Area
   ==========  ==========  ===================  ===================  ========
   430         261.25      1,657.3 x 1,032.0    3,784.5 x 2,365.3    8.95 mm2
   490         261.25      1,642.3 x 1,041.4    3,814.6 x 2,384.1    9.10 mm2
   490         221.25      1,626.5 x 1,051.6    3,783.0 x 2,364.4    8.94 mm2
   ==========  ==========  ===================  ===================  ========

A west strip 60 um wider fits the goal of 9.0 mm2 only with bands 20 um
thinner each (about 107 um), which still have to carry u_part0's and
u_part1's returns and, in the north band, the AXI slave. Sign-off, flat
timing, port clocks, electromigration and channels of the top were not
run.

6. Partition sign-off on this machine
=====================================

The whole sign-off run of the rebuilt partition (run at commit b689881,
the partition's flow unchanged since 19c0ef5, without --record) gave the recorded slack again.
Its power figure reads 6.0886 mW against 6.0769 mW in runs/signoff.csv for
the same database; the cause was not looked into.

.. code-block:: none

   SIGNOFF PASS garda_part: 30 passed; not applicable: frozen, rebuilt,
   levels, faults
   figures: ... power_mw=6.0886 period_ns=7.518 setup_slack_ns=0.018074
   hold_slack_ns=0.098508
