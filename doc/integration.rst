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
synchronous path, so any offset between the two clock pins is taken from the
margin of those paths. No clock of the block is asynchronous to
another. Timing is signed off at the slow corner (1.08 V, 125 C) with 5% OCV,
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

Both inputs are brought into both clock domains, which is why each needs four
axi_aclk cycles (eight clk cycles) of low time. Because the assertion of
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

The partitions' own port budgets lie inside the block and are closed by its
flat timing with extracted parasitics, so they set nothing for the chip.

5. Floorplan
============

The outline is a rectangle 1.6 wide to 1 tall, with the data flowing west to
east. It is fixed at RTL freeze from the measured area of the frozen netlist,
at 53% utilization inside the partitions. Until then the trial outline is
about 4,250 x 2,660 um, with partitions about 1,350 um wide (set by their SRAM
rows) and 1,260 um tall, and 40 um channels between them. The block's LEF at RTL freeze gives the
outline that the chip floorplan must use.

The block routes signals on every layer up to TopMetal1, and its supply grid
covers the whole area on TopMetal1 and TopMetal2, so the chip should route no
signal across it. The pins are placed by edge as listed below.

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
   south  clk, axi_aclk, rst_n, axi_aresetn,         48
          scan_en, test_mode, scan_in[20:0],
          scan_out[20:0]
   =====  =========================================  =====  ========================

6. Power
========

The block has one supply pair, VDD and VSS, at 1.2 V nominal. Its static IR
drop limit of 3% per rail is shared between the levels, with 1.5% inside each
partition and 1.5% in the top's grid down to the partition pins. The drop is
counted from the ends of the top's TopMetal2 straps at the block's edges,
which are its feed points. The chip grid must connect to every strap end, and
its own drop up to them is outside the block's 3%. The block's grid is held
within the technology's DC electromigration limits.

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

8. Hand-off views
=================

The views are built from the repository by make for each level, once for the
frozen design and once for the late change, each after its own sign-off.

.. table:: Hand-off views per level

   =========  =====================================================================
   View       Contents
   =========  =====================================================================
   GDS        the signed-off layout
   LEF        abstract with outline, pins, obstructions and supply pins
   Liberty    timing model at slow (1.08 V, 125 C), fast (1.32 V, -40 C) and
              typical (1.2 V, 25 C)
   netlist    final gate-level Verilog
   SPEF       parasitics of the final layout, maximum and minimum RC
   SDC        constraints for func and shift
   =========  =====================================================================

The partition's views, with its port budgets, are used inside the block. The
chip uses those of ``garda_rfi``.
