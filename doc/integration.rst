.. ============================================================================
.. integration.rst  Garda-RFI notes for chip integration
.. ============================================================================

================================
Garda-RFI integration notes
================================

1. Design
=========

Garda-RFI is one hard block per chip, placed beside the channelizer of its
33 MHz slice. It takes the 16 ports of the feed and a reference beam on a
64-bit and a 16-bit stream from the west, and sends two corrected beams on a
64-bit stream to the beam packetizer on the east. Every vector gives exactly
one egress word at a fixed latency of 40 clk cycles. An AXI4-Lite slave on the
north edge loads weights and coefficients and reads status. The block is built
in IHP SG13G2 as the top level ``garda_rfi`` with four copies of the hardened
partition ``garda_part``. The ports, formats and streams are given in the
block specification, and the registers and access rules in the interface
specification.

2. Clocks
=========

The block has two clock inputs, listed below for each mode.

.. table:: Clocks

   =========  ===========  ==========  ============================================
   Clock      func         shift       Source
   =========  ===========  ==========  ============================================
   clk        7.518 ns     40 ns       chip clock generator
   axi_aclk   15.036 ns    40 ns       clk's source divided by two
   =========  ===========  ==========  ============================================

The chip's clock generator derives axi_aclk from the source of clk, and every
rising edge of axi_aclk must coincide with a rising edge of clk at the block's
clock pins. The block times every transfer between the two clocks as a
synchronous path, and it tolerates an offset of up to 0.25 ns of either sign
between the rising edges at the two clock pins, at the slow and the fast
corner and in both modes. The constraints add that offset to the uncertainty
of every path between the two clocks (0.475 ns for setup, 0.300 ns for hold),
so sign-off covers it. The block uses only the rising edges of both
clocks, so their duty cycle is free within the cells' minimum pulse widths.
No clock of the block is asynchronous to another. Timing is signed off at the slow corner (1.08 V, 125 C) with 5% OCV,
225 ps setup uncertainty and 50 ps hold uncertainty, and hold also at the
fast corner. In shift mode both clock pins carry the 25 MHz shift clock.

3. Resets
=========

Each clock domain has its own active-low reset, which can be asserted alone at
any time. No order between the two is required.

.. table:: Resets

   ============  ==========  ============================  ===================
   Reset         Clears      Assertion                     Minimum low time
   ============  ==========  ============================  ===================
   rst_n         core,       synchronized, at the third    8 clk cycles
                 partitions  clk edge
   axi_aresetn   AXI slave   immediate                     8 clk cycles
   ============  ==========  ============================  ===================

Both inputs clear logic on axi_aclk, which is why each needs four axi_aclk
cycles (eight clk cycles) of low time. rst_n is also synchronized into the
clk domain, and axi_aresetn clears only the AXI slave. Because the assertion of
rst_n is synchronized, clk must run while rst_n is low, and a reset asserted
with the clock stopped takes effect only when the clock starts. At power-up,
both resets must be held low until both clocks run. rst_n is released at the
third rising clk edge after it rises, and axi_aresetn at the second rising
axi_aclk edge. The path
from each reset pin to its synchronizers is bounded at 7.5 ns.

After a core reset, the block ignores the ingress until a word with in_sos,
so the channelizer must start a spectrum before egress resumes. SRAM contents
survive every reset. A reset of one domain alone leaves the other running,
and its effect on the AXI port is given in the interface specification,
section 5.

4. Port budgets
===============

The budgets below are the input and output delays that the block assumes at
its pins, counted from the mean arrival of the clock at its registers. Every
input is assumed to be driven by an ``sg13g2_buf_4``, and every output to
drive 10 fF.

.. table:: Port budgets

   ===========================  ==========  =====  ==================================
   Ports                        Clock       Edge   Budget
   ===========================  ==========  =====  ==================================
   in_valid, in_sos, in_data    clk         west   input delay 3.4 ns
   ref_valid, ref_data          clk         west   input delay 3.8 ns
   out_valid, out_sos,          clk         east   output delay 3.0 ns
   out_data
   s_axi_*                      axi_aclk    north  input and output delay 7.5 ns
   rst_n, axi_aresetn                       south  maximum delay 7.5 ns
   scan_en, test_mode,          shift       south  25% of the shift period (10 ns)
   scan_in, scan_out
   ===========================  ==========  =====  ==================================

The partitions' own port budgets (section 8.2) lie inside the block and are
closed by its flat timing with extracted parasitics, so they set nothing for
the chip.

5. Floorplan and abstract
=========================

The outline is a rectangle 1.6 wide to 1 tall, with the data flowing west to
east. It follows from the partition array, the channels between the
partitions and the ratio, as derived in the block specification, section 8.
Its size, the pins' positions and the supply straps of the current layout
are given in section 10.

The block's LEF (``garda_rfi.lef``) is an abstract of the routed block. Every
signal pin is one rectangle on the outline's edge, on Metal5 at the west and
east edges and on Metal4 at the north and south edges. The obstructions
cover the whole outline on every layer from Metal1 to TopMetal2, so the chip
routes no signal across the block and reaches each pin from outside the
outline. The pins are placed by edge as listed below.

.. table:: Pins by edge

   =====  =========================================  =====  ========================
   Edge   Pins                                       Count  Position
   =====  =========================================  =====  ========================
   west   in_valid, in_sos, in_data[63:0],           83     at the height of the
          ref_valid, ref_data[15:0]                         horizontal channel
   east   out_valid, out_sos, out_data[63:0]         66     same height as the west
                                                            pins
   north  s_axi_* (16-bit addresses, 32-bit data)    114    over the AXI slave, at
                                                            the east end
   south  clk, axi_aclk, rst_n, axi_aresetn,         48     near the middle
          scan_en, test_mode, scan_in[20:0],
          scan_out[20:0]
   =====  =========================================  =====  ========================

The block's Liberty view (``garda_rfi_slow.lib``, ``_typ`` and ``_fast``) is
a timing model of the routed block with its extracted parasitics and
propagated clocks. Its clock pins carry the block's insertion delay as
minimum and maximum clock tree paths, which are listed in section 10. The
port budgets of section 4 count from the mean arrival of the clock at the
block's registers, which lies between the two. The model was written
without the driving cells of the constraints, so the chip's own drivers are
counted once.

6. Power
========

The block has one supply pair, VDD and VSS, at 1.2 V nominal. Its supply
pins are the top's TopMetal2 straps, which run east to west across the whole
outline with VDD and VSS in turn. Each strap ends on the west and the east
edge, and these ends are the block's feed points. The chip grid must join
every strap end on both edges. The straps' layer, width and pitch are given
in section 10.

The static IR-drop limit of 3% per rail is shared between the levels, with
1.5% inside each partition and 1.5% in the top's grid from the feed points
down to the partition pins. The chip's own drop up to the feed points is
outside the block's 3%. The block's grid is held within the technology's DC
electromigration limits.

7. Test
=======

Every flip-flop of the block is on a scan chain, and the chains are listed
below. No chain holds more than 1,000 flip-flops.

.. table:: Scan chains

   ==============  ==========================================  ======
   scan_in bits    Chains                                      Count
   ==============  ==========================================  ======
   4p + i          chain i of partition u_part\ *p*            16
   19:16           top level, clk flip-flops                   4
   20              top level, axi_aclk flip-flops              1
   ==============  ==========================================  ======

scan_out uses the same bits. scan_en enables shift and is also the test
enable of every clock gate. test_mode bypasses the reset synchronizers, so
scan sees each reset pin directly, and it holds every SRAM enable low. Timing
is signed off in two modes, func and shift. The SRAMs are not reached by
scan, and their BIST inputs are tied off inside the block.

8. Partition
============

The block holds four copies of the hardened partition ``garda_part`` in a
2 x 2 array. u_part1 and u_part3 are mirrored about the x axis. The
partition's views are built with the block's and are used inside it. A chip
team needs them only to time the block flat or to rebuild the top.

8.1 Abstract
------------

The partition's LEF is an abstract of the routed partition, written by
``write_abstract_lef -bloat_occupied_layers``. Its obstructions cover the
whole outline from Metal1 to TopMetal1, so the top routes its signals in the
channels between the partitions and reaches each pin at the edge. The signal
pins are single rectangles on Metal3 at the west and east edges and on
Metal2 at the south edge. ``vec_`` pins lie on the west edge toward its south
end, ``beam_`` and ``cfg_`` pins on the east edge toward its north end, and
clock, reset and scan pins on the south edge near its middle. The positions
are listed in section 10.

The partition's Liberty views model the routed partition with extracted
parasitics and propagated clocks. Each corner is written in a session of its
own, because with several corners loaded the timing model takes the slow
corner's delays for the fast view too, which would hide hold misses at the
top. The constraints' driving cells are left out of the model, since
``write_timing_model`` would otherwise count them into every input arc on
top of the top's own drivers.

8.2 Budgets
-----------

The partition's port budgets in functional mode leave the top 4.0 ns of
each period for its station's clock-to-output or setup and the wire between. They count
from the mean arrival of clk at the partition's registers.

.. table:: Partition port budgets

   ==============================  ======================  ==============================
   Ports                           Budget (func)           Budget (shift)
   ==============================  ======================  ==============================
   vec_*, cfg_req_*                input 4.0 ns            input 10 ns
   beam_*, cfg_rsp_*               output 4.0 ns           output 10 ns
   scan_en, test_mode, scan_in     input 1.88 ns           input 10 ns
   scan_out                        output 1.88 ns          output 10 ns
   rst_n                           bound 7.5 ns            bound 7.5 ns
   ==============================  ======================  ==============================

The top balances its clock against the partition's own insertion delay. The
time that counts for the partitions' tap is the arrival at a partition's clk
pin plus the mean of the four clock tree path values (minimum and maximum,
rise and fall) of the partition's Liberty view at that corner. These means
are the partition's Mean column of the insertion delay table in section 10.

The partition's share of the static IR-drop limit is 1.5% per rail, counted
from its TopMetal1 supply pins.

8.3 Joining the top's grid
--------------------------

The partition's grid ends in vertical TopMetal1 straps that cross its whole
height, and these straps are its supply pins. The top's horizontal TopMetal2
straps run over the partitions, and a TopMetal1 to TopMetal2 via array is
placed at every crossing of a TopMetal2 strap with a partition strap of the
same net. The top's own TopMetal1 straps, at the same 75.6 um pitch, feed
its rows in the strips, the bands and the channels, with one strap down the
middle of the vertical channel. One TopMetal2 strap runs along the middle of
the horizontal channel.

9. Hand-off
===========

The hand-off views are built from the repository by make. ``make handoff``
builds them for the frozen design and for the ECO, ``make handoff-frozen``
and ``make handoff-eco`` for one of the two. The frozen design is read from
the build root ``$(BUILD)`` and the ECO from ``$(ECO_BUILD)``
(``$(BUILD)/eco`` unless set), each with its levels in ``garda_part/`` and
``garda_rfi/`` and the partition views that the top was built against in
``garda_part/views/``. The views are written to
``$(BUILD)/handoff/frozen/`` and ``$(BUILD)/handoff/eco/``, one folder for
each level, with the tables of section 10 for that run beside them in
``integration_tables.rst``. The session logs go to
``$(BUILD)/handoff/logs/``. A missing or empty input stops the build. The
hand-off files are built, never committed. Each level's folder holds the
files listed below, where LEVEL is ``garda_part`` or ``garda_rfi``.

.. table:: Hand-off files of each level

   ==================  ======================================================
   File                Contents
   ==================  ======================================================
   LEVEL.gds           final layout (the top's holds the partition's)
   LEVEL.lef           abstract with outline, pins, obstructions and supply
                       pins
   LEVEL_CORNER.lib    timing model at one corner (slow, typ, fast)
   LEVEL.v             final gate-level netlist, without fill cells
   LEVEL_CORNER.spef   parasitics of the final layout at one extraction corner
   LEVEL_MODE.sdc      constraints of one mode (func, shift), as signed off
   ==================  ======================================================

The partition's LEF and Liberty views are copies of those in its build,
which the top was built against. The top's are written from its routed
database, one corner per session, by ``flow/handoff_views.tcl``.

9.1 Corners
-----------

Each corner pairs a library corner with an extraction corner, as listed
below. The SPEF of each corner is the nominal extraction with its
capacitance scaled by the spread of the kit's other rule sets. Resistance is
nominal in all three.

.. table:: Corners of the views

   ======  ==========================  ==================  ====================
   Corner  Standard cells              SRAMs               SPEF capacitance
   ======  ==========================  ==================  ====================
   slow    1.08 V, 125 C               1.08 V, 125 C       1.12 x nominal
   typ     1.20 V, 25 C                1.20 V, 25 C        nominal
   fast    1.32 V, -40 C               1.32 V, -55 C       0.88 x nominal
   ======  ==========================  ==================  ====================

9.2 Constraints
---------------

The constraint files in the repository are the source of each mode's SDC.
They are not handed off as they are, for two reasons. Each port budget
counts from a register near its clock's mean arrival, which the file finds
from the layout while it is read, with a helper of the sign-off tool. The
files also set the test controls (and in the top's shift mode the resets)
by case analysis only when read by sign-off, and leave them free in the
flow.

The hand-off SDC of each mode is therefore written by ``write_sdc`` from a
session that reads the routed database and the slow corner's SPEF, and
then the constraint file with the sign-off mode set and the clock tree
marked as built (``flow/handoff_sdc.tcl``). Clocks are propagated. Every
budget then names its reference register with ``-reference_pin``, and the
file needs nothing but the netlist. On the frozen layout the hand-off SDC
of every level and mode matched the constraints as sign-off reads them line
for line, except that ``set_load`` is written in the library's unit (pF).
The reference pin names a register of that layout, so the SDC is written
again from every new layout.

9.3 Flat timing
---------------

The block can be timed in the chip through its Liberty view, or flat. For
flat timing, the partition's netlist is linked under the top's as module
``garda_part``, the top's SPEF is read for the top and the partition's SPEF
once for each of u_part0 to u_part3 (``read_spef -path``), and the top's
hand-off SDC applies.

10. Layout figures
==================

These tables are of the first outline. On the present outline the
partition measures 1,625.76 x 1,050.84 um and the top 3,786.24 x 2,366.28
um (block specification, section 8.3), the top's partition chains have
their ports below the array's west and east ends, and the tables are
generated again once the top is routed on it.

The tables below are generated by ``flow/handoff_tables.tcl`` from the
hand-off views of the frozen run, with the partition of commit 5826827 and
the top of commit 008cb02, by ``make handoff-tables-frozen
HANDOFF_RUN_frozen="frozen run, partition 5826827, top 008cb02"``. Each
table names that run. They are pasted here unchanged and are generated again for every
new layout. The positions are pin centres along the edge, from the lower
left corner of the level's own outline. Straps are the supply rectangles
that cross the whole outline, and the first strap's position is its centre.
The insertion delays are the minimum and maximum clock tree paths of each
Liberty view, and the mean is that of their rise and fall values.

.. Generated by flow/handoff_tables.tcl from the hand-off views of: frozen run, partition 5826827, top 008cb02

.. table:: Abstracts (frozen run, partition 5826827, top 008cb02)

   ==========  ===================  ==============  ===========  =========================
   Level       Size (um)            Signal pins     Supply pins  Obstructions
   ==========  ===================  ==============  ===========  =========================
   garda_part  1,349.28 x 1,262.52  Metal2, Metal3  TopMetal1    Metal1 to TopMetal1 whole
   garda_rfi   4,312.32 x 2,695.14  Metal4, Metal5  TopMetal2    Metal1 to TopMetal2 whole
   ==========  ===================  ==============  ===========  =========================

.. table:: Pins of garda_part (frozen run, partition 5826827, top 008cb02)

   ==================  ===  =====  =====  ======  ==================
   Pins                Dir  Count  Edge   Layer   Centres (um)
   ==================  ===  =====  =====  ======  ==================
   vec_chan[4:0]       in   5      west   Metal3  y 298.2 to 301.56
   vec_data[63:0]      in   64     west   Metal3  y 302.4 to 355.32
   vec_first           in   1      west   Metal3  y 356.16
   vec_ref[15:0]       in   16     west   Metal3  y 357 to 369.6
   vec_valid           in   1      west   Metal3  y 370.44
   beam_data[57:0]     out  58     east   Metal3  y 892.08 to 939.96
   beam_valid          out  1      east   Metal3  y 940.8
   cfg_req_data[15:0]  in   16     east   Metal3  y 941.64 to 954.24
   cfg_req_valid       in   1      east   Metal3  y 955.08
   cfg_rsp_data[15:0]  out  16     east   Metal3  y 955.92 to 968.52
   cfg_rsp_valid       out  1      east   Metal3  y 969.36
   clk                 in   1      south  Metal2  x 710.4
   rst_n               in   1      south  Metal2  x 711.36
   scan_en             in   1      south  Metal2  x 712.32
   scan_in[3:0]        in   4      south  Metal2  x 713.28 to 716.16
   scan_out[3:0]       out  4      south  Metal2  x 717.12 to 720
   test_mode           in   1      south  Metal2  x 720.96
   ==================  ===  =====  =====  ======  ==================

.. table:: Pins of garda_rfi (frozen run, partition 5826827, top 008cb02)

   ==================  ===  =====  =====  ======  ======================
   Pins                Dir  Count  Edge   Layer   Centres (um)
   ==================  ===  =====  =====  ======  ======================
   in_data[63:0]       in   64     west   Metal5  y 1,328.04 to 1,380.96
   in_sos              in   1      west   Metal5  y 1,381.8
   in_valid            in   1      west   Metal5  y 1,382.64
   ref_data[15:0]      in   16     west   Metal5  y 1,383.48 to 1,396.08
   ref_valid           in   1      west   Metal5  y 1,396.92
   s_axi_araddr[15:0]  in   16     north  Metal4  x 3,119.04 to 3,133.44
   s_axi_arready       out  1      north  Metal4  x 3,134.4
   s_axi_arvalid       in   1      north  Metal4  x 3,135.36
   s_axi_awaddr[15:0]  in   16     north  Metal4  x 3,136.32 to 3,150.72
   s_axi_awready       out  1      north  Metal4  x 3,151.68
   s_axi_awvalid       in   1      north  Metal4  x 3,152.64
   s_axi_bready        in   1      north  Metal4  x 3,153.6
   s_axi_bresp[1:0]    out  2      north  Metal4  x 3,154.56 to 3,155.52
   s_axi_bvalid        out  1      north  Metal4  x 3,156.48
   s_axi_rdata[31:0]   out  32     north  Metal4  x 3,157.44 to 3,187.2
   s_axi_rready        in   1      north  Metal4  x 3,188.16
   s_axi_rresp[1:0]    out  2      north  Metal4  x 3,189.12 to 3,190.08
   s_axi_rvalid        out  1      north  Metal4  x 3,191.04
   s_axi_wdata[31:0]   in   32     north  Metal4  x 3,192 to 3,221.76
   s_axi_wready        out  1      north  Metal4  x 3,222.72
   s_axi_wstrb[3:0]    in   4      north  Metal4  x 3,223.68 to 3,226.56
   s_axi_wvalid        in   1      north  Metal4  x 3,227.52
   out_data[63:0]      out  64     east   Metal5  y 1,338.12 to 1,391.04
   out_sos             out  1      east   Metal5  y 1,391.88
   out_valid           out  1      east   Metal5  y 1,392.72
   axi_aclk            in   1      south  Metal4  x 2,123.52
   axi_aresetn         in   1      south  Metal4  x 2,124.48
   clk                 in   1      south  Metal4  x 2,125.44
   rst_n               in   1      south  Metal4  x 2,126.4
   scan_en             in   1      south  Metal4  x 2,127.36
   scan_in[20:0]       in   21     south  Metal4  x 2,128.32 to 2,147.52
   scan_out[20:0]      out  21     south  Metal4  x 2,148.48 to 2,167.68
   test_mode           in   1      south  Metal4  x 2,168.64
   ==================  ===  =====  =====  ======  ======================

.. table:: Supply straps (frozen run, partition 5826827, top 008cb02)

   ==========  ===  =========  ==========  ======  ==========  ==========  ==========
   Level       Net  Layer      Direction   Straps  Width (um)  Pitch (um)  First (um)
   ==========  ===  =========  ==========  ======  ==========  ==========  ==========
   garda_part  VDD  TopMetal1  vertical    18      2.2         75.6        56.2
   garda_part  VSS  TopMetal1  vertical    18      2.2         75.6        18.4
   garda_rfi   VDD  TopMetal2  horizontal  35      4           75.6        61.58
   garda_rfi   VSS  TopMetal2  horizontal  36      4           75.6        23.78
   ==========  ===  =========  ==========  ======  ==========  ==========  ==========

.. table:: Clock insertion delay (frozen run, partition 5826827, top 008cb02)

   ==========  ========  ======  ==========  =========  =========
   Level       Clock     Corner  Least (ns)  Mean (ns)  Most (ns)
   ==========  ========  ======  ==========  =========  =========
   garda_part  clk       slow    1.857       2.039      2.281
   garda_part  clk       typ     1.177       1.304      1.482
   garda_part  clk       fast    0.800       0.892      1.011
   garda_rfi   axi_aclk  slow    1.758       2.815      3.897
   garda_rfi   axi_aclk  typ     1.156       1.815      2.503
   garda_rfi   axi_aclk  fast    0.818       1.249      1.693
   garda_rfi   clk       slow    2.549       3.720      4.880
   garda_rfi   clk       typ     1.632       2.445      3.255
   garda_rfi   clk       fast    1.132       1.710      2.284
   ==========  ========  ======  ==========  =========  =========
