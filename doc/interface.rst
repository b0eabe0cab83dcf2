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
accepts AW and W together, in one cycle in which both are valid. The slave
chooses the next access at an axi_aclk edge at which it is idle, and raises
the ready outputs of that access in the following cycle. A write whose AW and
W are both valid at that edge is taken first. Otherwise a read whose arvalid
is high at that edge is taken first, even if a write's valids rise in the
next cycle. Responses are OKAY, or SLVERR for an address that maps nothing
and for an access cut short by a core reset.

After it accepts an access, the slave keeps awready, wready and arready low
until the response of that access has been taken. A write has taken effect
in its register or memory word before its response is given, so an access
accepted after the response finds it done. Read data is the value of the word
in one cycle between the acceptance of the read and its response.

2.1 Responses
-------------

The response of every kind of access is listed below. EXOKAY and DECERR are
never given.

.. table:: AXI responses

   ================================  ========  ===================================
   Access                            Response  Effect
   ================================  ========  ===================================
   register or memory word           OKAY      read or written as in section 3
   ID, WORDS, ZERO_WORDS, SPECTRA    OKAY      a write is ignored
   partition window, byte offsets    OKAY      reads zero, a write is ignored
   0x0004 to 0x07FF
   byte addresses 0x0018 to 0x00FF,  SLVERR    reads zero, a write is ignored
   0x0100 to 0x0FFF, 0x1800 to
   0x7FFF
   an access cut short by a core     SLVERR    reads zero, a write may or may not
   reset (section 5)                           have taken effect
   ================================  ========  ===================================

An access whose response is pending when axi_aresetn is asserted gets no
response (section 5).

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
   coefficient, beam    {sign x4, c.im[11:0], sign x4, c.re[11:0]}; a write takes
   or correction        bits 27:16 and 11:0, a read returns them sign-extended
   ===================  ===========================================================

Byte strobes apply to every register and memory word. For a coefficient, bits
15:12 and 31:28 are not stored, so strobe 1 writes c.re[11:8] and strobe 3
writes c.im[11:8].

4. Access rules
===============

Host accesses, the LMS loop, the datapath and the counters can meet on one
word or one memory. The outcome of each such meeting is listed below. Where
the order is free, either outcome is correct and a testbench must accept both.

.. list-table:: Requests that meet
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Host write or read of a weight, and the LMS loop on that weight
     - The access waits while a frame of its channel is in frame cycles 0 to
       13, and can take cycles 14 and 15 before the next frame of that
       channel. A write lands before the frame's first weight read, and the frame
       updates the written value, or after the frame's last write-back, and
       replaces the updated value. A read returns the weight from before or
       after a frame, never a mix. Whether an access falls before or after a
       given frame is free.
   * - Host write or read of a beam coefficient of a channel in flight
     - The same wait applies. A vector uses the old or the new value of a
       written coefficient, and the order is free per vector. A write of one
       beam's coefficient leaves the other beam's half of the word unchanged.
   * - Host write of a correction coefficient, and the correction unit's
       reads of it
     - The write takes the next SRAM edge that the datapath leaves free and
       does not wait for the channel. Each vector uses the old or the new
       value, and the order is free per vector. A vector whose egress word
       left before the write was accepted used the old value, and a vector
       whose word 0 is on in_data after the write's response uses the new
       one. While the host rewrites the four coefficients of a channel one at
       a time, a vector of that channel can combine old and new coefficients.
   * - Write of CONTROL.h while words are in flight
     - A word rounded after the write uses the new value, and all four
       components of one egress word are rounded with the same h. A word on
       out_data before the write was accepted has the old value, and a word
       on out_data from the eighth cycle after the first cycle in which the
       write's bvalid is high has the new one, since words already past
       rounding are still in the egress pipeline when the response returns.
       Between these, the order is free per word, but no word has the old
       value after a word with the new one.
   * - Write of a partition's CTRL while its frames run
     - Each weight update uses the old or the new step s, and the order is
       free per update. A vector whose word 0 is on in_data after the write's
       response is updated with the new step. LEAK of the late change
       follows the same rule: the update of a vector whose frame ends before
       the write is accepted uses the old LEAK, and a vector whose word 0 is
       on in_data after the write's response uses the new one. The step and
       LEAK of one update may come from different CTRL values. The spectrum
       count runs whether LEAK is set or not, so setting LEAK continues the
       threshold sequence and never restarts it (bench run leak_toggle of
       the late change).
   * - STATUS write-one-to-clear, and a new event of the same bit in the same
       cycle
     - The event wins and the bit stays set. A bit whose write data or byte
       strobe is zero is not changed.
   * - Read of WORDS, ZERO_WORDS or SPECTRA while it counts
     - The read returns the count of one cycle between the acceptance of the
       read and its response, with all 32 bits from that cycle. Whether a
       count made in that cycle is included is free.
   * - A write and a read of one address offered at once
     - The slave holds one access at a time and takes first the access
       chosen by the rule in section 2. The other is accepted after the first
       one's response. A read taken second returns the written value, and a
       read taken first the value from before the write, unless a row above
       changes the word in between.
   * - The two ports of a weight store
     - Lane 2s uses port A and lane 2s+1 port B, always at different words,
       and host accesses use port A and wait for a running frame. The two
       ports therefore never address one word in the same cycle.
   * - Host access and the datapath on a single-port memory (beam
       coefficients, correction coefficients)
     - The host uses only SRAM edges that the datapath leaves free, and the
       datapath is never stalled.

WORDS counts every word sent with out_valid, zero words included.
ZERO_WORDS counts the words that are zero because their vector could not be
processed, and those given for groups of four words after a gap (block
specification, section 5.2). SPECTRA counts
the words with in_sos that the ingress takes. Each counter counts in the cycle
of its event.

5. Reset behaviour
==================

Each reset can be asserted alone, at any time. What the host sees of a reset
of one domain is listed below. The timing of each reset and its effect on the
streams are given in the block specification, sections 2.2 and 2.3.

.. list-table:: Reset of one domain, as seen at the registers
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - rst_n alone
     - axi_aresetn alone
   * - CONTROL, STATUS, WORDS, ZERO_WORDS, SPECTRA
     - reset values (section 3.1)
     - unchanged
   * - partition CTRL
     - step 6, reserved bits zero
     - unchanged
   * - weights, beam and correction coefficients
     - kept
     - kept
   * - access accepted and not yet answered by the core
     - answered SLVERR, read data zero. A write may or may not have taken
       effect.
     - completes in the core, and its response is dropped
   * - response already pending
     - stays until taken
     - dropped, with bvalid and rvalid low
   * - awready, wready, arready
     - low at every axi_aclk edge from the clearing of the core until it runs
       again and the transfer is idle
     - low in reset and until the transfer is idle

A write that a core reset cuts short, and a frame whose write-backs it cuts
short, leave every memory word whole, holding either its old or its new
value. This is because the SRAM enables turn off one cycle before any
address or data register is cleared. A frame can therefore leave some
weights of its channel updated and others not.

An access offered in the first cycle after either reset ends waits, with its
valid held high. The ready outputs rise at the first axi_aclk edge at which
both domains are out of reset and the transfer is idle, and the access is
then served as any other.
