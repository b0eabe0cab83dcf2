.. ============================================================================
.. design_review.rst  Garda-RFI design review findings
.. ============================================================================

=========================
Garda-RFI design review
=========================

1. Findings
===========

The architecture of Garda-RFI was reviewed before design work began, and the
block specification was reviewed again before the RTL. Each finding below is a
concrete case that was worked through the design and shown to fail. Rows R1 to
R8 come from the first review and S1 to S5 from the second. A finding is high
where a requirement of the block fails in every case of its kind, and medium
where it fails only in a narrow case, or where a budget or the late change is
at risk.

Every finding has its fix in the block specification, except R8, which is
answered by other means. Bench runs are named as the sign-off command names
them, and flow runs by the record that runs/ keeps of them. The findings,
their fixes and their coverage are listed below.

.. list-table:: Design review findings
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A reset of one domain alone breaks the transfer between the AXI slave
       and the core. If axi_aresetn pulses while a write is in the core, the
       next write can be answered OKAY and never performed, and after rst_n
       alone the core can repeat the last write. The slave also raised its
       ready outputs while the core was in reset.
     - high
     - rst_n is brought into both domains from one sample: the AXI side's
       view takes the first stage of the core's synchronizer into two
       rising-edge axi_aclk stages, so it falls before the core is cleared
       in either phase of axi_aclk and at any offset of the clock pins
       within their tolerance. The AXI
       reset leaves the request toggle and its fields alone, so an
       accepted access always completes in the core. The ready outputs stay low until both domains
       are out of reset and the transfer is idle (block specification,
       sections 2.2 and 2.3).
     - test=reset_core and test=reset_axi, each in mid-traffic with an AXI
       access in the first cycle after release, and test=release with
       axi_aclk 0.2 ns ahead of clk and rst_n falling just before edge t
   * - R2
     - An early in_sos starts a partition's next vector 8 cycles into its
       frame and mixes the write-backs of two channels. A core reset released
       mid-spectrum lets a word from the middle of a vector train channel 0
       without a reference.
     - high
     - After a core reset, ingress is ignored until in_sos. A vector that
       would overrun its partition, or that has a gap or no reference, gives
       a zero word at the fixed latency and sets a STATUS bit (block
       specification, section 5.2).
     - test=errors (early in_sos at every phase, gap, missing reference) and
       test=release (rst_n released mid-spectrum)
   * - R3
     - With the beam\_ and cfg\_ pins of u_part0 and the vec\_ pins of
       u_part2 near the crossing, up to 156 nets pass one 40 um stretch of the
       vertical channel, which offers about 116 usable tracks.
     - high
     - beam\_ and cfg\_ pins are placed at the outer end of each partition's
       east edge, u_part0 and u_part1 return through the north and south
       bands, and the beam bus is sent in two beats. Only the vector bus
       crosses the centre (block specification, sections 8.1 and 8.2).
     - the top's global route with the channel congestion map on the first
       outline (0 overflow); on the outline of section 2 the route overflows
       beside the horizontal channel, which is O10
       (runs/2026-12-23_outline.rst)
   * - R4
     - A host write to a weight of the channel in flight, landing between the
       loop's read and its write-back, is overwritten although it was
       answered OKAY (about one write in 64 under traffic). A host access and
       a loop access to one word on the two ports of a weight store in one
       cycle give undefined data.
     - medium
     - An access to a channel whose frame is running waits until the frame
       ends (block specification, section 6.3).
     - test=collide, and an assertion in garda_weight_store that the two
       ports of a weight store never address one word in one cycle
   * - R5
     - A leak formed as w >>> 12 is zero for positive weights below
       4,096 LSB and -1 for every negative weight, so the two signs decay
       differently.
       Separately, the weight sum wraps (0x7FF0 plus an update of 0x0020).
     - medium
     - The update saturates at the Q1.15 limits (block specification,
       section 4.2). The leak rounding is fixed by S4.
     - test=saturate, and the late change's bench for the leak
   * - R6
     - An asynchronous rst_n within about 1 ns of a write edge clears the
       address and write-enable registers while the macro samples them, and
       the macro writes a word at a half-changed address that survives the
       reset.
     - medium
     - SRAM enables, write enables and addresses come from registers that
       are reset synchronously, and SRAM contents survive every reset (block
       specification, sections 2.2 and 2.3).
     - test=reset_core, with rst_n asserted during write-backs and
       coefficient writes and every word read back
   * - R7
     - With the partition width fixed near 1,340 um by its macro rows,
       16 um\ :sup:`2` per cell gives a partition 854 um tall and a die
       1,817 um tall, and the 1.6:1 ratio leaves 158 um for both strips, too
       little for the top's SRAM.
     - medium
     - The partition's core area follows its cells at 53%, and its width
       follows the top's ratio with strip and band budgets (O1 and O3 in
       section 2; block specification, sections 8.1 and 8.2).
     - the partition's and the top's floorplan reports,
       ``make check-utilization`` and ``make check-channels`` on the outline
       of section 2 (runs/2026-12-23_outline.rst)
   * - R8
     - The cell check accepts 1.5 times its setting, so a partition of
       51,000 cells and a top of 39,000 would pass.
     - medium
     - None in the ceilings. They stay at twice each level's estimate
       because synthesis settings alone move the count by about half. Area
       is held by the 53% utilization and the outline fixed at RTL freeze.
     - the first synthesis cell counts (runs/ record of the first synthesis),
       against 17,000 and 13,000
   * - S1
     - A core reset alone leaves an access that the slave has accepted
       without a response, and the master hangs. Clearing the AXI side as
       well would withdraw a bvalid that was already raised.
     - high
     - Accepted requests and pending responses are cleared by axi_aresetn
       alone. An access cut short by a core reset is answered SLVERR, and a
       pending response stays until it is taken (block specification,
       section 2.3).
     - test=reset_core
   * - S2
     - An asynchronous assertion of rst_n can clear the write-data register
       during a write, or let the address register capture a half-cleared
       counter, so a wrong word or wrong data is written.
     - medium
     - Resets are asserted as well as released synchronously. SRAM enables
       turn off first, and address, data and control registers are cleared
       one cycle later (block specification, section 2.2).
     - test=reset_core
   * - S3
     - One vector without its reference sends the ingress into the state
       that waits for in_sos, and the rest of the spectrum gives no egress
       words.
     - high
     - A missing reference voids only its own vector. After a gap, each group
       of four valid words gives a zero word at the fixed latency until
       in_sos (block specification, section 5.2).
     - test=errors
   * - S4
     - No fixed rounding of a 16-bit weight leaks 2^-12 of it, because a
       stateless rounding cannot average a fraction such as 0.244 LSB.
     - medium
     - The leak's magnitude is rounded against a 12-bit threshold, the
       bit-reversed spectrum count, which takes every value once in 4,096
       spectra. Its logic counts in the change's 5% instance budget (block
       specification, section 9.1). The change is built as an ECO in eco/.
     - the late change's bench runs leak_decay, leak_sign and
       leak_saturate (weights of both signs and below 4,096 LSB at zero
       error over 4,096 spectra, against the model), which pass on the
       patched RTL and on the ECO's final netlist
   * - S5
     - After an early in_sos, a vector of the same channel 16 cycles after
       the last could read its weights before their write-back.
     - medium
     - Write-backs end at edge 14, before the next frame's first weight read
       at edge 17 (block specification, section 6.2).
     - test=repeat16

The SRAMs' clock-to-output is 5.32 ns in their datasheet and 5.26 ns in their
Liberty. The specification uses about 5.3 ns and places a register at every
SRAM output pin.

2. Outline after the first full pass
====================================

The outline fixed at RTL freeze was reviewed against the first full pass of
both levels (runs/2026-12-23_close_top.rst), and the revised outline of the
block specification, section 8, was then reviewed on its own against the
requirements before its first run. Rows O1 to O4 come from the first review
and O5 to O9 from the second. O10 was found on the first global route
of the new outline, and O11 on its later global routes. Rows O12 to O14
come from a review of the strips and bands of O11, which was given only the
requirements and the revised section 8, before their first run. O15 was
found on the top's global route of that outline, O16 on the global-route
stage of a later build, O17 and O18 on the top's detailed route, O19
and O20 on the top's placement and routed repair, O21 on the first
routed top of this outline, O22 on the partition's GDS, and O23 on the
tops' global-route stage with the diodes of O22.

.. list-table:: Outline review findings
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - The partition grew only in height when its cell count doubled, so
       the 2 x 2 array was nearly square (2,738 x 2,565 um) inside a 1.6:1
       die of 4,312.32 x 2,695.14 um. The strips took about 1.5 mm of the
       width and held the top's cells at about 11% of the area outside the
       partitions, and the top's long strip and band wires carried its worst
       setup, slew and capacitance misses.
     - high
     - The partition keeps its frozen core area and takes the width that
       makes the array fill the die: w = 1.6 h + 12 - S/2 + 0.8 B, solved in
       the floorplan script (block specification, section 8.1). Macro rows,
       pin sides, the mirrored south row, channels and layers are unchanged.
     - the partition's floorplan report and ``make check-channels`` on the
       rebuilt top (runs/2026-12-23_outline.rst)
   * - O2
     - The channel rows were fed along about 1.4 mm of Metal1 rail, which gave
       3.15% VSS drop against the top's 1.5% and Metal1 rails over their DC
       limit at the channel mouths. A wider partition lengthens that rail by
       about 22%.
     - high
     - A TopMetal2 strap runs along the middle of the horizontal channel, and
       the TopMetal1 stubs that cross it every 75.6 um join its rails to the
       strap. The vertical channel keeps its TopMetal1 strap (block
       specification, section 8.2).
     - sign-off ``ir`` and ``make check-em`` on the rebuilt top
       (runs/2026-12-23_outline.rst)
   * - O3
     - With strips of 400 um and bands of 240 um the die came to 8.9 mm2, and
       only a partition of 1.56:1 to 1.61:1 met the top's area goal. At 1.6:1
       the goal allows at most about 450 um of strips and 270 um of bands.
     - medium
     - Strips and bands are budgets in the block specification, section
       8.2, sized from the correction SRAM, the returns, the clock trunks and
       the repeaters. Strips of 300 um and bands of 180 um (8.37 mm2) left the
       correction unit spread along a 193 um east strip (setup -2.62 ns at
       placement), so the strips take 430 um and the bands 261.25 um, which
       keeps the partition's shape. The top die is 8.96 mm2.
     - the top's floorplan report and sign-off ``goals`` on the rebuilt top
   * - O4
     - The partition's area goal holds its area, not its shape, and the
       square partition passed it. Only the top's goal forces the reshape,
       since any 1.6:1 die around the square array is at least 10.5 mm2.
     - medium
     - Both die areas are goals of the sign-off limits (1,720,000 um2 for the
       partition, 9,000,000 um2 for the top).
     - sign-off ``goals`` at both levels
   * - O5
     - u_part0's beam\_ and cfg\_ pins leave its east edge below the
       coefficient macro, so their wires run north in the 39.84 um vertical
       channel before they reach the north band (and u_part1's south). At the
       widths the requirements allow, 148 to 184 wires were counted against
       about 113 usable tracks.
     - high
     - None in the floorplan. The partition has 93 such pins (beam_data 58,
       cfg_req_data and cfg_rsp_data 16 each, three valid bits), and u_part2's
       vec\_ pins face the channel's other end, near the crossing, so about
       93 wires share one section of the channel, against 166 vertical tracks
       on Metal2 and Metal4 and 9 on TopMetal1. The first outline had the same
       pins and channel and routed without overflow.
     - the top's global-route overflow (runs/2026-12-23_outline.rst)
   * - O6
     - The horizontal channel carries the vector bus and faces the south
       pins of all four partitions (clock, reset, test mode and four scan
       chains each), about 128 wires against about 124 usable horizontal
       tracks on Metal3 and Metal5 at 65%.
     - medium
     - None in the floorplan. Global route uses 90% of Metal3 and Metal5 in
       the channels, and the first outline, with the same channel, pins and
       bus, routed without overflow. The channel is longer, not narrower.
     - the top's global-route overflow and congestion map
   * - O7
     - A west strip of 100 um and bands of 86.22 um would put the partition
       origins off the top's sites and tracks, and every partition pin off
       its routing track.
     - medium
     - None needed. The top's floorplan script rounds the strips down to
       whole sites and the bands to whole Metal3 tracks, and gives the rest
       to the other strip and the channel rows: the array starts at 106.56 um
       (222 sites) and 91.56 um (218 tracks), and the partition's die of
       1,657.44 x 1,031.94 um and the channels are whole multiples of both
       pitches.
     - the top's detailed route (0 violations) and sign-off ``drc``
   * - O8
     - The outline is replaced after RTL freeze with no recorded reason.
     - medium
     - The block specification, section 8.3, records the reason (this
       review) and the new outline, and the sign-off limits carry the new
       area goals.
     - this table
   * - O9
     - Three clock drivers in one span of a channel row, fed from one side,
       would draw about 480 uA through a Metal1 rail with a DC limit of
       about 440 uA. Also, the arithmetic of section 8 gave 345.21 um for the
       extra core width (308.21 um) and 190.4 um for the east strip's items
       (189.94 um plus the trunk's lane).
     - low
     - Each channel row is joined to a strap every 75.6 um. The arithmetic
       is corrected.
     - ``make check-em`` on the rebuilt top
   * - O10
     - West of the crossing the horizontal channel carried the vector buses
       of both u_part2 and u_part3 (87 pins each) and faced the 12 south
       pins of u_part0 and of u_part1, about 198 nets against 190
       horizontal tracks on Metal3 and Metal5 (176 after the router's
       adjustments). The vertical channel (about 125 tracks) carried the
       returns of u_part0 and u_part1 and the return merge, which placement
       had drawn toward the crossing, and long-wire repeaters spaced on
       straight lines across the partitions. R3 counted one bus.
     - high
     - Open. One second distribution station for each pair of partitions
       drives both (RTL change, block specification, section 8.3). The
       channels' rows are filled with fixed cells during global placement,
       repeater chains that cross a partition are laid around it, the east
       pair's stations sit at the channel's height, the partitions' chains
       reach ports below the array's ends, and the distribution is laid
       across the west strip's width (block specification, section
       8.2). Overflow after three rounds on the tree stage fell to 1,579,
       now mostly in the 100 um west strip at the channel's height, and the
       flow's global route has not yet converged.
     - the top's global route (runs/2026-12-24_top.rst)
   * - O11
     - The west strip of 100 um held about 390 vertical tracks on Metal2,
       Metal4 and TopMetal1 where about 440 nets of the stream ingress and
       the four stations cross it at the channel's height, and the flow's
       global route of the top did not converge there. A west strip of
       140 um at the east strip's expense left the correction unit at
       -0.603 ns.
     - high
     - The strips take 490 um (west strip 160 um, east strip unchanged)
       and the bands 221.25 um, so the die keeps its size and the
       partition becomes 1,625.76 x 1,050.84 um at the same core area
       (block specification, sections 8.1 to 8.3). The partition is
       rebuilt on the new outline.
     - the partition's sign-off and the top's global route
       (runs/2026-12-24_west_strip.rst)
   * - O12
     - The bands lose 16% of their horizontal tracks. Where the north band
       crosses the AXI slave and the register file, about 196 tracks on
       Metal3 and Metal5 remain for about 127 through-nets (u_part0's
       returns and configuration requests).
     - low
     - None needed. The margin is 69 tracks, and the south band has about
       200 to spare.
     - the top's global route (runs/2026-12-24_west_strip.rst)
   * - O13
     - u_part0's beam\_ and cfg\_ pins climb the vertical channel's north
       end to reach the north band, at least 127 nets against about 125
       tracks (u_part1's at the south end alike). Not caused by O11.
     - medium
     - None in the floorplan. The channel is at its 40 um width and its
       pins are fixed by the partition. The repeater chains of these nets
       leave the channel at its ends (block specification, section 8.2),
       and the top's global route is the judge.
     - the top's global route (runs/2026-12-24_west_strip.rst)
   * - O14
     - Section 8.2 gave the horizontal channel's 190 tracks as the count
       after the router's adjustments, where that count is 176.
     - low
     - Corrected.
     - this table
   * - O15
     - The correction unit's complex multiplier misses setup on the top by
       0.976 ns after the global-route stage, from the operand registers
       to the first stage (u_correction.u_cmul.re_im_low). Its first stage
       has 4.77 ns of logic at the slow corner but takes 7.13 ns in the
       layout: its 560 registers and 13,802-cell cone fill about 1,000 um
       of the 320 um east strip's height, so about 2.4 ns are wires and
       repeaters. The clock branches differ by 0.202 ns after the
       reconvergence pessimism.
     - high
     - Not closed. A deeper pipeline does not reach the wires, and the
       reshape of the first stage that saves 1 ns of logic costs 42% more
       area. Timing-driven placement that weighs 30% of the nets up to 4
       (the flow's setting since this row) gave -0.79 ns at the end of the
       global-route stage, but u_ingress's reset paths then missed by
       1.748 ns; a denser placement gained nothing. Still to try: the
       multiplier's three-product form, which needs less area, or more
       area beside the unit. With the reset branches of O16 the stage
       ends at -0.671 ns, the multiplier again the worst. The Booth
       multipliers were then found to be the logic's cost: synthesized
       alone, the multiplier reads 4,441 ps in ABC's estimate with them and
       2,977 ps without, at 4% less area. The top is now synthesized without
       them (the partition keeps them, its netlist unchanged); on the
       rebuild at 8 threads the global-route stage ends at -0.132 ns, TNS
       -0.80 ns (u_correction.product_im[40]). Not closed until the top is
       routed.
     - the top's global-route stage (runs/2026-12-24_correction.rst;
       runs/2026-12-25_route.rst, section 5; runs/2026-12-25_east_strip.rst,
       sections 1 and 4)
   * - O16
     - The core reset's fanout tree (371 reset pins) was built by the
       placer's repair as one chain of buffers round the die from the
       bypass gates at the east edge. After the global-route stage's
       repair rounds, each of which routes the design again from the
       start, one branch detoured about 5 mm round the full south half of
       the vertical channel, and the rst_n max_delay paths missed by
       1.748 ns.
     - high
     - The global-placement step rebuilds each reset tree of at least 64
       pins: the bypass gates and synchronizer stages stand above the
       rst_n pin, and the root drives one buffer for each strip and band
       at the centre of its pins; design repair builds the rest. The reset
       paths then keep +4.50 ns or more, and the stage's worst setup is
       -0.671 ns (from -1.748). On the ECO top the rst_n net itself then
       ran through 24 repeaters to the bypass gates, since it also feeds
       u_reset_core_in_axi in the east strip: the reset pin's loads beyond
       200 um of the root point now hang on a buffer of their own there.
     - the top's global-route stage, trial on the committed flow
       (runs/2026-12-25_route.rst, section 5; runs/2026-12-25_east_strip.rst,
       sections 1 and 4)
   * - O17
     - The top's detailed route runs nearly serially for its last
       iterations. 92% of its violations in the first iterations, and all
       of them from the ninth on, lie in the east strip; the last ones
       within 70 um east of the correction SRAM's pin edge, among the
       complex multiplier's nets, the east clock tap's nets and the
       correction unit's gated clocks.
     - high
     - Not closed. Less Metal2 and Metal3 for the global route in the
       east strip left the global route unable to remove its overflow,
       and a placement density of 0.60 cost 0.74 to 0.85 ns on the
       multiplier for 5% fewer violations there. A keep-out of 20 um at
       the SRAM's pin edge with the east clock tap moved off it left the
       router's first iteration as heavy in the east strip (19,289
       against 19,013). The cells there fill 90% to 100% of each 20 um
       square. A free site each side of every east-strip cell through the
       tree stage stretched the multiplier to -5.99 ns; kept at the
       placement stage only, the tree's and the repairs' cells fill the
       gaps again, and at global route the strip holds as many 20 um
       squares over 0.24 pins per um2 as before (64 against 66). On the
       flow with the tie cells of O19, the density of 0.60 read -0.647 ns
       after the tree, a quarter of the zone in front of the SRAM held by
       fixed cells during global placement -2.04 ns at placement, and the
       partition's global-route adjustments over the east strip left an
       overflow of 33,471. The last 142 violations of build A (O19)
       are shorts and spacing at the pin access of adder-array cells, in
       a zone that the global route sees only about a tenth busier than
       its neighbours. A second detailed route on the routed database
       (stage 5_2_continue) takes them to 0 in 21 iterations, and the
       route stage's antenna rounds route back to 0 each time. Closed for
       the route stage on build A; the zone's density stays, and the
       routed repair's moves there reopen it (O20).
     - the detailed-route stage's reports of each iteration
       (runs/2026-12-25_route.rst, sections 1 to 3 and 6;
       runs/2026-12-25_top_routed.rst, section 3;
       runs/2026-12-25_ties.rst, section 2;
       runs/2026-12-26_continue.rst, sections 1 to 3)
   * - O18
     - The top's detailed route stops converging: from its seventeenth
       iteration it keeps the same 13 violations in the east strip's
       densest part, half of them against clock roots to which the tree
       builder gave its default non-default rule of wider spacing.
     - high
     - The tree is built without the rule (-apply_ndr none). The top's
       router ends after 14 iterations, and a stage of its own mends what
       is left: the named nets lose their wires and are routed again,
       six iterations a round; from the second round on, the cells at a
       violation left move to the nearest free place. Not closed: on the
       21 violations of the build of flow 2e38fa9, with every rule taken
       off, the mending left 3 shorts between two signal nets at one place
       (3,666.7, 1,313.8 um), which moving the cell at them did not clear;
       the antenna repair after it (151 nets, 176 diodes) raised the count
       to 2,625, and its bounded routes and the mending came back to 20.
       The rebuild without Booth trees converged more slowly (1,094 after
       ten iterations against 89). On build A the mending raised 179
       violations to about 1,000 and is no longer used; a second detailed
       route from the router's first settings (stage 5_2_continue, 6
       threads) takes the route of 14 iterations from 142 to 0, and the
       stage repeats byte for byte. Closed on build A.
     - the detailed-route stage's report and summary
       (runs/2026-12-25_top_routed.rst, sections 2, 4 and 5;
       runs/2026-12-25_east_strip.rst, section 2;
       runs/2026-12-26_continue.rst, sections 1 and 2)
   * - O19
     - The correction SRAM's 110 tied inputs each have a tie cell of
       their own, and global placement put the 109 of its test inputs at
       the die's east edge, about 180 um from their pins, so that their
       wires crossed the east strip where the router's violations stood.
       Across the top, legalization drew tie cells from their loads from
       stage to stage: the tie nets' length grew from 57,351 um after
       global placement to 89,015 um at global route, 185 of them over
       100 um.
     - medium
     - Before each legalization of the placement and tree stages, every
       tie cell moves to the mean of its loads' pins. At global route the
       tie nets come to 28,346 um, 13 over 100 um, and the SRAM's tie
       cells stand just outside its pin-edge keep-out. The router's
       iterations then read 8% to 63% fewer violations than on the same
       flow without the move (39,674 against 43,287 at first, 465 against
       845 after ten iterations), and it ended at 142 after 14, all in
       front of the upper half of the SRAM's data pins (O17).
     - placement and global-route stages, the detailed route's reports
       (runs/2026-12-25_ties.rst, sections 1 and 3)
   * - O20
     - The routed repair of the top stops with RSZ-0074 ("found route to
       1 pins, expected 2") on nets of three or four pins with a load in
       the driver's routing cell, where the resizer builds a net's tree
       from its global route; with placement estimates under the
       extraction it crashed in the global router instead.
     - high
     - On the top the routed repair routes every net from the start before
       its incremental route opens, and its setup repair sizes gates only.
       On the mended database of flow 2e38fa9 the stage then ran through:
       229 gates resized (-0.761 to -0.739 ns), 34 hold buffers, 583 nets
       routed again to 0 violations. The design repair after setup repair
       stopped once and was skipped, as the stage does. On build A's
       clean route it ran without RSZ-0074 (605 gates sized up, -1.209 to
       -0.430 ns with its 0.2 ns margin, 60 hold buffers), but the sized
       gates and the cells they displaced in the full east strip put
       1,276 nets to be routed again; its detailed route read 17,311
       violations after its first iteration and 0 after its twentieth
       (2 h 32 min). Its antenna round (99 diodes on 20 nets) then
       stopped with DRT-0352 on the congested guides of the repair's own
       global route. Not closed.
     - the routed-repair stage (runs/2026-12-25_ties.rst, section 4;
       runs/2026-12-26_continue.rst, section 6)
   * - O21
     - On the first routed top of this outline the out_data port
       registers' clock came 1.1 ns after the mean of the clk port
       registers at the slow corner (limit 0.5 ns), and 0.78 ns already
       after the tree. The balance of early leaves put delay ahead of
       each buffer that drives a register; where that buffer also drives
       leaf buffers, the delay came on top of theirs (11 ahead of
       clkbuf_4_12_0 of the east tap, 5 ahead of its leaf).
     - high
     - The registers of a buffer that also drives the tree get their
       delay behind it, on a net of their own. After the tree on build
       A's scan database the clk port registers come within 0.428 ns of
       their mean (slow). Not yet routed.
     - the tree stage and the port-clock check
       (runs/2026-12-26_continue.rst, sections 4 and 5)
   * - O22
     - Measured on the partition's GDS with the SRAMs' own metal and
       gates, and a driver or diode counting only from the metal layer
       that joins it, 10 gates inside the weight SRAMs broke the antenna
       rule (cumulative metal ratio up to 263.5 against 200, from Metal3
       or Metal4), while sign-off's antenna check (check_antennas on the
       LEF abstracts) and the kit's antenna deck passed.
     - high
     - The global-route stage places a diode beside each input of every
       hardened block and beside each gate that a block output drives,
       at the partition and at the top, and the ECO does the same for its
       new gates. On the partition and the late change's partition the
       stricter deck then finds no marker. Closed for both partitions;
       the top has not been built with it.
     - make check-antenna-gds, make ci-antenna
       (runs/2026-12-28_antenna_gds.rst, sections 1 to 4)
   * - O23
     - With a diode at every pin of the correction SRAM and at every load
       of its outputs as well as at the partitions' pins (1,066 in all),
       the frozen top's global-route stage stopped on an overflow of 45
       in the east strip before the SRAM's pin edge. The late change's
       top passed, but its rst_n max_delay paths missed by 1.54 ns: a
       buffer that the placer's repair had put on the reset pin's net
       drove the bypass gates beside the pin from the east end of the
       horizontal channel.
     - high
     - The SRAM's tied inputs count their tie cell's drain as the diode,
       its outputs' loads the diffusion area that its LEF gives, and
       inputs on one net within 40 um share a diode (840 diodes);
       TopMetal1 keeps all its tracks at global route and Metal2 loses
       one of fifteen; the reset pin's net is split through the placer's
       buffers. The late change's top's stage then passes (overflow 0,
       -0.270 ns, hold met), though its detailed route still held
       1,825 violations in the strip after eight iterations. Open for
       the frozen top, whose repair rounds' routes still detour and
       overflow in the same strip, which is full.
     - the global-route stage of both tops
       (runs/2026-12-28_top_diodes.rst)
