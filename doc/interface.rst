.. ============================================================================
.. interface.rst  Garda-RFI ports, registers and access rules
.. ============================================================================

==============================
Garda-RFI interface
==============================

1. Ports
========

The ports, their formats and budgets are given in the block specification,
sections 3.1 and 3.2.

2. AXI4-Lite slave
==================

The slave has a 16-bit byte address and 32-bit data, and no AWPROT or ARPROT.
It holds one access at a time. The low two address bits are ignored. It
accepts AW and W together, in one cycle in which both are valid. When a write
and a read are both offered to an idle slave in one cycle, the write is taken
first. Responses are OKAY, or SLVERR for an address that maps nothing and for
an access cut short by a core reset.

3. Address map
==============

.. table:: Address map

   ==========================  =========================================================
   Byte address                Contents
   ==========================  =========================================================
   0x0000 to 0x00FF            top registers
   0x1000 to 0x17FF            correction coefficients, 4 per channel
   0x8000 + 0x2000 p + 0x0000  partition p control register
   0x8000 + 0x2000 p + 0x0800  partition p LMS weights, 32 local channels x 16 ports
   to 0x0FFF
   0x8000 + 0x2000 p + 0x1000  partition p beam coefficients, 32 local channels x 16
   to 0x1FFF                   ports x 2 beams
   ==========================  =========================================================

Any other address answers SLVERR and reads zero, except unused words inside a
partition window, which read zero, ignore writes and answer OKAY.

3.1 Top registers
-----------------

.. table:: Top registers

   =======  ===========  ======  ===========  ============================================
   Offset   Name         Access  Reset        Contents
   =======  ===========  ======  ===========  ============================================
   0x0000   ID           R       0x47524649   block identification
   0x0004   CONTROL      RW      0x00000016   bits 5:0 output shift h
   0x0008   STATUS       RW1C    0            sticky: 0 GAP, 1 NOREF, 2 OVERRUN,
                                              3 EARLY_SOS, 4 MISSING_SOS, 5 SAT
   0x000C   WORDS        R       0            egress words sent, modulo 2^32
   0x0010   ZERO_WORDS   R       0            zero words for voided vectors, modulo 2^32
   0x0014   SPECTRA      R       0            words with in_sos taken, modulo 2^32
   =======  ===========  ======  ===========  ============================================

Other offsets below 0x0100 answer SLVERR. Unused bits read zero and ignore
writes.

3.2 Correction coefficients
---------------------------

The word at 0x1000 + 16 c + 4 i holds coefficient i of channel c (i = 0 K_00,
1 K_01, 2 K_10, 3 K_11).

3.3 Partition words
-------------------

.. table:: Partition words

   ======================================  ==========================================
   Byte offset in the partition window     Contents
   ======================================  ==========================================
   0x0000                                  CTRL: bits 3:0 step s (reset 6), bits
                                           31:16 reserved and stored (reset 0)
   0x0800 + 4 (16 L + n)                   weight of local channel L, port n
   0x1000 + 4 (32 L + 2 n + k)             coefficient of beam k, local channel L,
                                           port n
   ======================================  ==========================================

3.4 Word formats
----------------

.. table:: Register word formats

   ===================  ===========================================================
   Word                 Bits
   ===================  ===========================================================
   weight               {w.im[15:0], w.re[15:0]}
   coefficient          {sign x4, c.im[11:0], sign x4, c.re[11:0]}; a write takes
                        bits 27:16 and 11:0, a read returns them sign-extended
   ===================  ===========================================================

Byte strobes apply to every register and memory word. For a coefficient, bits
15:12 and 31:28 are not stored, so strobe 1 writes c.re[11:8] and strobe 3
writes c.im[11:8].
