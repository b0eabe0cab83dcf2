.. ============================================================================
.. specification.rst  Garda-RFI block specification
.. ============================================================================

==================================
Garda-RFI interference canceller
==================================

1. Design
=========

Garda-RFI removes the signal of a tracked satellite from the 16 ports of a
phased-array feed and forms two beams from the cleaned ports. One block serves
one 33 MHz slice of 128 channels. It is built in IHP SG13G2 and runs at
133 MHz (clk, 7.518 ns). The top level ``garda_rfi`` holds four copies of one
hardened partition ``garda_part`` (``u_part0`` to ``u_part3``). Channel ``c``
is served by partition ``c mod 4`` as its local channel ``c div 4``.

For every channel vector, the partition works port by port:

.. table:: Arithmetic of one port
   :widths: 12 40 48

   ========  ================================  ===================================
   Step      Operation                         Formats
   ========  ================================  ===================================
   estimate  y = w r                           w 16+16 (Q1.15), r 8+8 integer
   clean     e = x - y                         x 8+8 integer, e 12+12 (Q10.2)
   update    w = w + 2^-s e conj(r)            s from the partition control register
   beams     b_k = b_k + c_k e, k = 0, 1       c 12+12 (Q1.11), b 29+29
   ========  ================================  ===================================

The top applies the per-channel 2x2 correction z = K b with 12+12 (Q1.11)
coefficients at full width, then rounds and saturates each component to 16 bits
by a programmable right shift. Like the dot-product architecture in
*Dot Product Verification by Symbolic Computer Algebra* (Section II.A), the
beam sums add product terms, but here every sum keeps its full width and no
carry is truncated.

The partition has ``LANES = 4`` complex multiply-accumulate lanes. 16 ports
divide evenly only among 4 lanes, so a partition takes one vector every 16
cycles and the block one vector every 4 cycles, which is full-rate ingress.

2. Clocks and resets
====================

2.1 Clocks
----------

Both clocks enter as ports. The chip's clock generator derives axi_aclk from
the source of clk, and every rising edge of axi_aclk coincides with a rising
edge of clk at the ports. The two clocks are timed together, and every
transfer between them is a synchronous path.

.. table:: Clocks by mode

   =========  ==========  ==========  ==========================================
   Clock      func        shift       Domain
   =========  ==========  ==========  ==========================================
   clk        7.518 ns    40 ns       datapaths, register file, partitions
   axi_aclk   15.036 ns   40 ns       AXI4-Lite slave
   =========  ==========  ==========  ==========================================

Clock gates use the wrapper ``garda_clock_gate`` around ``sg13g2_slgcp_1``,
with the test enable on scan_en.

2.2 Reset synchronizers
-----------------------

Each domain has its own active-low reset input (rst_n, axi_aresetn), which
is brought into each domain that it clears. The wrapper ``garda_reset_sync``
has two forms, selected by its parameter ``SYNC_ASSERT``. The top's core
synchronizer ``garda_core_reset`` is the synchronous form with its first
stage brought out, and the AXI side's view of rst_n takes that stage:

.. table:: Reset synchronizers

   =============================  ================  ====================  ==========
   Reset into domain              Form              Used at               Stages
   =============================  ================  ====================  ==========
   rst_n into clk                 sync assert       top and partition     2 + 1
   rst_n into axi_aclk            the clk           top                   2 rising
                                  synchronizer's
                                  first stage
   axi_aresetn into axi_aclk      async assert      top                   2
   =============================  ================  ====================  ==========

The synchronous form samples the reset input in two flip-flops with no reset
of their own and adds a third register. The output of the second stage
(``rst_n_early``) turns off SRAM enables, and the output of the third stage
(``rst_n_out``) clears every other register one cycle later. An assertion of
rst_n therefore cannot cut an SRAM write short or let an address register
capture a half-cleared counter: the last SRAM edge that can act is the one at
which the enables are already low. A reset takes effect at the third rising
clock edge after its input falls, and is released at the third rising edge
after its input rises. The AXI domain holds no SRAM, so axi_aresetn clears the
AXI slave at once, as AXI requires, and is released through two stages.

The AXI side's view of rst_n takes the first stage of the core's
synchronizer, which samples rst_n at edge t, into two registers on the
rising edge of axi_aclk. Both domains thus act on one sample of the
asynchronous pin, and the transfer from the clk stage to the first axi_aclk
register is a synchronous path, timed with the tolerated offset of the
clock pins in its uncertainty. The view is low from the first axi_aclk
stage's fall to the second stage's rise. It falls at the first rising
axi_aclk edge after edge t (edge t+1 or t+2) for every offset within the
tolerance (integration notes, section 2), so no ready is high at an
axi_aclk edge after edge t+2, and it rises at the second rising axi_aclk
edge after the first stage rises, after the core runs again. It gates the
ready outputs of the AXI slave, which are driven by axi_aclk registers
only.

test_mode bypasses every synchronizer, so scan sees each reset input directly.

Registers have asynchronous clears driven by the synchronized resets. Edge n
below is the rising clk edge at the end of cycle n, and rst_n is first low in
cycle t and first high again in cycle u:

.. table:: Timing of a core reset

   ===========================================  ==============================
   Event                                        When
   ===========================================  ==============================
   last SRAM edge that acts                     edge t+1
   every other register cleared                 just after edge t+2
   out_valid low                                from cycle t+3
   registers run again                          from edge u+3
   first ingress word that can be taken         the word in cycle u+3
   ===========================================  ==============================

A reset input must stay low for at least four cycles of the clock of every
domain that it clears, which is eight clk cycles for both inputs, because each
clears logic on axi_aclk.

2.3 Reset of one domain alone
-----------------------------

SRAM contents survive every reset. Registers return to their reset values
(section 9).

.. table:: What each port does around a reset

   ===================  ===============================  ==================================
   Port                 rst_n alone                       axi_aresetn alone
   ===================  ===============================  ==================================
   in_*, ref_*          ignored in reset, then ignored    unaffected
                        until a word with in_sos
   out_*                out_valid low from the reset      unaffected
                        until the first vector after
                        in_sos reaches egress; vectors
                        in flight give no word
   s_axi_awready,       low at every axi_aclk edge        low in reset and until the
   wready, arready      after edge t+2 until the core     transfer is idle
                        runs again and the transfer
                        is idle
   s_axi_bvalid,        an accepted access that the       low in reset; a response that
   rvalid               core has not answered gets        was pending is dropped
                        SLVERR; a response already
                        pending stays until taken
   cfg_*, beam_*        partitions are reset with         unaffected
                        the core
   ===================  ===============================  ==================================

The AXI slave passes each access to the core as a request toggle, answered by
an acknowledge toggle.

- The slave's view of the core's reset (section 2.2) falls at the first
  rising axi_aclk edge after edge t, so no access is accepted at an
  axi_aclk edge after edge t+2 until the core runs again.
- While the core is in reset, the slave answers an access that it had
  accepted and passed on with SLVERR (read data zero), returns its request
  toggle to the acknowledge's reset value at its next edge, and keeps its
  ready outputs low. A write answered so may or may not have taken effect.
- The AXI reset clears neither the request toggle nor the access that it
  carries, and the core samples them only as synchronous inputs. An access
  that the slave has accepted therefore completes in the core even when the
  AXI slave is reset before the core has taken it, and its response is
  dropped. After the reset the slave takes no access until the toggles agree.
- The ready outputs rise only when both domains are out of reset, the core is
  idle and the toggles agree.

3. Interfaces
=============

3.1 Top-level ports
-------------------

The top's ports are listed below by edge. Input and output delays count from
the mean arrival of the clock at the registers.

.. table:: garda_rfi ports

   ==========================  ====  =====  =========  =====  ==================
   Port                        Dir   Width  Clock      Edge   Budget
   ==========================  ====  =====  =========  =====  ==================
   in_valid, in_sos            in    1      clk        west   input 3.4 ns
   in_data                     in    64     clk        west   input 3.4 ns
   ref_valid                   in    1      clk        west   input 3.8 ns
   ref_data                    in    16     clk        west   input 3.8 ns
   out_valid, out_sos          out   1      clk        east   output 3.0 ns
   out_data                    out   64     clk        east   output 3.0 ns
   s_axi_awvalid, awready      in,   1      axi_aclk   north  7.5 ns each way
                               out
   s_axi_awaddr                in    16     axi_aclk   north  7.5 ns
   s_axi_wvalid, wready        in,   1      axi_aclk   north  7.5 ns
                               out
   s_axi_wdata                 in    32     axi_aclk   north  7.5 ns
   s_axi_wstrb                 in    4      axi_aclk   north  7.5 ns
   s_axi_bvalid, bready        out,  1      axi_aclk   north  7.5 ns
                               in
   s_axi_bresp                 out   2      axi_aclk   north  7.5 ns
   s_axi_arvalid, arready      in,   1      axi_aclk   north  7.5 ns
                               out
   s_axi_araddr                in    16     axi_aclk   north  7.5 ns
   s_axi_rvalid, rready        out,  1      axi_aclk   north  7.5 ns
                               in
   s_axi_rdata                 out   32     axi_aclk   north  7.5 ns
   s_axi_rresp                 out   2      axi_aclk   north  7.5 ns
   clk, axi_aclk               in    1                 south
   rst_n, axi_aresetn          in    1                 south  bound 7.5 ns
   scan_en, test_mode          in    1                 south  25% of shift period
   scan_in, scan_out           in,   21                south  25% of shift period
                               out
   ==========================  ====  =====  =========  =====  ==================

Samples are two's complement, real part in the low half:

.. table:: Word formats at the ports

   ===========  ===========================================================
   Word         Bits
   ===========  ===========================================================
   in_data      word k of a vector: port 4k+i in bits 16i+15:16i, each
                {im[7:0], re[7:0]}, i = 0 to 3
   ref_data     {im[7:0], re[7:0]}
   out_data     {z1.im, z1.re, z0.im, z0.re}, 16 bits each, z0.re in 15:0
   ===========  ===========================================================

in_sos and in_data are ignored while in_valid is low.

scan_in and scan_out bits 15:0 carry the partitions' chains (bit 4p+i is chain
i of u_part\ *p*), bits 19:16 the top's clk chains and bit 20 the top's
axi_aclk chain.

3.2 Partition ports
-------------------

Every partition input is registered right behind its pin, and every output
comes straight from a register, so a path between the top and a partition
runs from register to register through wire and repeaters.

.. table:: garda_part ports

   ================  ====  =====  ==============================================
   Port              Dir   Width  Function
   ================  ====  =====  ==============================================
   clk, rst_n        in    1      core clock and reset (the top's rst_n input)
   vec_valid         in    1      a word of a vector for this partition
   vec_first         in    1      word 0 of a vector
   vec_chan          in    5      local channel, valid with vec_first
   vec_ref           in    16     reference sample, valid with vec_first
   vec_data          in    64     vector word, as in_data
   beam_valid        out   1      high for the two beats of a beam burst
   beam_data         out   58     beat 0 beam 0, beat 1 beam 1, {im, re} 29 bits
   cfg_req_valid     in    1      a request beat
   cfg_req_data      in    16     request beat
   cfg_rsp_valid     out   1      a response beat
   cfg_rsp_data      out   16     response beat
   scan_en           in    1      scan shift enable, clock gates' test enable
   test_mode         in    1      reset bypass, SRAM enables off
   scan_in           in    4      chains 0 to 3
   scan_out          out   4      chains 0 to 3
   ================  ====  =====  ==============================================

vec_data, vec_ref and vec_chan come from one station register for each pair
of partitions (u_part0 and u_part1, u_part2 and u_part3), which carries the
words of both. Each partition has its own vec_valid and vec_first, and takes
a word only in a cycle of its own vec_valid: between its words the other
partition's words pass its pins.

3.3 Configuration bus
---------------------

A configuration request is three beats on consecutive cycles with
cfg_req_valid high, and its response is two beats on consecutive cycles with
cfg_rsp_valid high. One access is outstanding at a time.

.. table:: Configuration beats

   ========  =====================================================
   Beat      cfg_req_data / cfg_rsp_data
   ========  =====================================================
   req 0     {write, strobe[3:0], word address[10:0]}
   req 1     write data 15:0 (zero for a read)
   req 2     write data 31:16 (zero for a read)
   rsp 0     read data 15:0 (zero for a write)
   rsp 1     read data 31:16 (zero for a write)
   ========  =====================================================

The word address is the byte offset inside the partition's window divided by
four. A word address that maps nothing reads zero and ignores writes.

4. Arithmetic
=============

All values are two's complement. ``>>>`` is an arithmetic right shift,
``sat_n`` saturates to the range of an n-bit signed number, and rounding is to
nearest with halves rounded up (toward plus infinity).

4.1 Estimate and clean
----------------------

For each port, with weight w (Q1.15), reference r and sample x:

.. code-block:: none

   y.re = w.re r.re - w.im r.im                    25 bits
   y.im = w.re r.im + w.im r.re
   e.re = ((x.re << 15) - y.re + 2^12) >>> 13      12 bits
   e.im = ((x.im << 15) - y.im + 2^12) >>> 13

e has two fractional bits (Q10.2). Since the magnitude of y is at most 2^23
and that of x at most 2^7, e never exceeds 1,536 in magnitude, so it fits 12 bits with no
saturation.

4.2 Weight update
-----------------

.. code-block:: none

   p.re = e.re r.re + e.im r.im                    21 bits
   p.im = e.im r.re - e.re r.im
   d    = p                                        when s = 0
   d    = (p + 2^(s-1)) >>> s                      when s = 1 to 15
   w.re = sat_16(w.re + d.re)
   w.im = sat_16(w.im + d.im)

The step s is bits 3:0 of the partition control register. In real units the
step size is 2^(-13-s), so the loop is stable for s of 2 or more at full-scale
references. The update saturates at the Q1.15 limits and never wraps.

4.3 Beams
---------

.. code-block:: none

   b_k.re = sum over p of (c_k,p.re e_p.re - c_k,p.im e_p.im)     29 bits
   b_k.im = sum over p of (c_k,p.re e_p.im + c_k,p.im e_p.re)

Each product has 24 bits and the sum of 16 ports 29 bits, so nothing is
truncated or saturated.

4.4 Correction and egress
-------------------------

.. code-block:: none

   z_0 = K_00 b_0 + K_01 b_1                       complex, 43 bits
   z_1 = K_10 b_0 + K_11 b_1
   o   = sat_16((z + 2^(h-1)) >>> h)              h = 1 to 63
   o   = sat_16(z)                                 h = 0

h is the output shift, bits 5:0 of the top's CONTROL register (reset value
22). A component that saturates sets STATUS.SAT.

4.5 Convergence
---------------

The weight update was run through the bit-exact arithmetic of sections 4.1
and 4.2 for one case with a strong interferer. A satellite of constant
amplitude 56 and random phase is the reference on 32 channels, and every port
of every channel sees it through its own gain of magnitude 0.5 to 0.95 and
random phase, with noise of 1 sample unit rms in each component. The weights
start at zero and the step s is 4. With the reference power near 3,136, the step gives
a loop gain of 2^-17 times that power, 0.024, so the error power falls by 0.21 dB per spectrum and the
weight noise adds about 1% to the floor. A step of 2 would converge four times
faster with four times that excess.

The residual power of e, averaged over the 512 ports of each spectrum, is
given below in dB of one squared sample unit.

.. table:: Residual power of e (model/convergence.py, seed 1)

   ========  =============  ===========
   Spectrum  Residual (dB)  Change (dB)
   ========  =============  ===========
   0         32.2           0.0
   25        27.0           -5.2
   50        21.8           -10.4
   100       12.0           -20.3
   150       5.3            -26.9
   200       3.9            -28.4
   300       3.3            -28.9
   399       3.2            -29.0
   ========  =============  ===========

The residual is 20 dB below its start from spectrum 99 on, and its 10-spectrum
mean stays within 1 dB of the floor from spectrum 161 on. The floor, 3.6 dB
over the last 100 spectra, is 28.7 dB below the start and is set by the port
noise and the 8-bit quantization of the samples. The figure below shows the
whole run.

.. figure:: figures/lms_convergence.png
   :width: 90%

   Residual power of e over 400 spectra, s = 4 (model/convergence.py, seed 1)

5. Vector handling
==================

5.1 Normal operation
--------------------

A vector is four ingress words on consecutive cycles. Word k holds ports 4k to
4k+3. in_sos marks word 0 of channel 0, and the reference sample is valid with
word 0 (ref_valid high in the same cycle). ref_valid and ref_data are read
only with word 0. Channel numbers count vectors from the word with in_sos.
Every vector that starts while the block is out of reset and synchronized
gives exactly one egress word, at a fixed latency of 40 cycles from the cycle
in which its word 0 is on in_data to the cycle in which its egress word is on
out_data. out_sos marks the word of channel 0. Vectors still in flight when
a core reset takes effect give no word.

5.2 Vectors that cannot be processed
------------------------------------

A vector that cannot be processed still gives one egress word at the fixed
latency, with out_data zero, and sets a sticky bit of STATUS. It does not
change any weight.

.. table:: Error cases

   ===========================  ============================  ==================  ======================================
   Case                         Detected                      STATUS bit          What follows
   ===========================  ============================  ==================  ======================================
   missing reference            ref_valid low with word 0     NOREF (1)           only this vector is voided
   gap inside a vector          in_valid low where word       GAP (0)             the vector is voided, and the
                                1, 2 or 3 is due                                  ingress enters the lost state
   early start of spectrum      in_sos on a word other        EARLY_SOS (3)       a vector cut short is voided, and
                                than word 0 of channel 0                          the in_sos word starts channel 0
   missing start of spectrum    word 0 after channel 127      MISSING_SOS (4)     the vector is taken as channel 0
                                without in_sos                                    and carries out_sos
   partition overrun            word 0 within 16 cycles of    OVERRUN (2)         the vector is voided and not sent
                                the previous vector sent to                       to its partition
                                the same partition
   ===========================  ============================  ==================  ======================================

A vector that meets several cases sets the bit of each. An ingress case sets
its bit at edge n+2, the rising clk edge at the end of cycle n+2, where the
word that shows the case is on in_data in cycle n. For GAP, cycle n is the
cycle in which the missing word was due. SAT is set at the edge that ends the
cycle in which its word is on out_data.

A word with in_sos that ends the wait after a reset or the lost state is the
normal start of a spectrum and sets no status bit. A zero word for a vector of
channel 0 carries out_sos like any other word of channel 0. A vector taken as
channel 0 after a missing in_sos is processed normally. SPECTRA counts the
words with in_sos that are taken.

In the lost state the ingress keeps counting valid words in groups of four,
continuing the count of the vector that had the gap. In this state, in_valid
low sets no status bit and does not restart the count. The rest of that
vector gives no further word, since the vector already has its zero word.
Each later group gives a zero word 40 cycles after its first word, with
out_sos low, until a word with in_sos starts channel 0 again. An early in_sos
is a word with in_sos that the count holds as word 1, 2 or 3 of a vector, or
as word 0 of channel 1 to 127. After a reset of the core the ingress ignores
every word until a word with in_sos.

A partition overrun happens only when in_sos restarts the count early, after
an early in_sos or at the end of the lost state, because at full rate
a partition receives a vector every 16 cycles exactly. A vector voided before
its word 0 reaches its partition is never sent there. A vector voided by a
gap after its word 0 was sent is aborted inside the partition, which sees
vec_valid low in one of the three cycles after vec_first, and then skips the
weight write-backs and the beam burst of that vector.

6. Partition frame
==================

6.1 Lanes and memories
----------------------

Lane l serves ports l, l+4, l+8 and l+12, which it takes in that order as
index j = 0 to 3. Its one pipelined complex multiplier runs four products per
port (estimate, update, beam 0 and beam 1), so a vector occupies the
multiplier for exactly 16 issue cycles.

.. table:: Partition memories

   =================  ========================  ================  =================================
   Instance           Macro                     Word              Address
   =================  ========================  ================  =================================
   weight store 0, 1  RM_IHPSG13_2P_256x32      {w.im, w.re}      {local channel, lane & 1, j}
   coefficient 0, 1   RM_IHPSG13_1P_256x48      {c1, c0}, each    {local channel, lane & 1, j}
                                                {im, re} 12 bits
   =================  ========================  ================  =================================

Memory pair s holds lanes 2s and 2s+1. In the weight store, lane 2s uses port A
and lane 2s+1 port B, so the two ports never address one word on the datapath.

6.2 Slot table
--------------

Frame cycle 0 is the cycle in which word 0 is in the partition's input
register. The table gives the cycle of each step for index j (0 to 3) and beam
k (0, 1). An SRAM edge is the rising edge at the end of the named cycle, at
which the macro samples its address.

.. table:: Frame of one vector

   ====================================  ==========================  ===========
   Step                                  Cycle                       Cycles used
   ====================================  ==========================  ===========
   word j in input register              j                           0 to 3
   weight read, SRAM edge                j + 1                       1 to 4
   weight in its register                j + 3                       3 to 6
   estimate issue                        j + 3                       3 to 6
   e in its register                     j + 7                       7 to 10
   update issue                          j + 7                       7 to 10
   weight write-back, SRAM edge          j + 11                      11 to 14
   coefficient read, lane 2s, SRAM edge  2j + 8                      8, 10, 12, 14
   coefficient read, lane 2s+1           2j + 9                      9, 11, 13, 15
   beam issue                            2j + k + 11                 11 to 18
   last beam product accumulated         21                          21
   lane sum                              22, 23                      22 to 23
   beam burst on beam_data               24 (beam 0), 25 (beam 1)    24 to 25
   ====================================  ==========================  ===========

The multiplier takes its operands in the issue cycle, forms the four real
products in the next cycle and combines them in the one after, so a product
is in its register three cycles after issue.

Each weight port is used at eight SRAM edges (four reads and four
write-backs) and each coefficient macro at eight, so every macro port is free at least half of the time. A vector's
write-backs end at edge 14, before the first weight read of a vector 16 cycles
later (edge 17), so even a vector of the same channel repeated at the shortest
interval reads the updated weights.

6.3 Configuration slots
-----------------------

A configuration access to a weight uses port A of its weight store, and one to
a coefficient uses its coefficient macro. It takes the first SRAM edge that the
datapath leaves free, so it never stalls the datapath. An access to a local
channel waits while a frame of that channel is in frame cycles 0 to 13, from
its first weight read to its last write-back. It can take frame cycles 14 and
15, so it is served between two frames of its channel even when they follow
each other every 16 cycles. A host write therefore lands either before a
vector's first read or after its last write-back, and a host read returns
either the weight before the vector or the updated one, never a mix. The two ports of a weight store never address
one word in the same cycle.

A coefficient word holds both beams of one port, so a write of one beam's
coefficient uses the macro's bit mask and leaves the other half unchanged.

7. Top level
============

7.1 Data path
-------------

.. table:: Latency of one vector

   ==============================================  ==========  ==========
   Stage                                           Cycles      Cycle
   ==============================================  ==========  ==========
   word 0 on in_data                                           0
   ingress register                                1           1
   distribution stations 1 and 2                   2           3
   partition input register (frame cycle 0)        1           4
   partition frame to the beam 0 register          24          28
   return stations 1 and 2                         2           30
   merge register (beam 0, then beam 1)            1           31
   correction issues 31 to 34, last product        6           37
   sum z_1 (z_0 at cycle 36)                       1           38
   rounding and saturation of z_1                  1           39
   egress register                                 1           40
   ==============================================  ==========  ==========

The fixed latency is 40 cycles against the limit of 48. The distribution and
return stations have the same depth for all four partitions.

The correction unit has one pipelined complex multiplier (29 by 12 bits) that
issues K_00 b_0, K_01 b_1, K_10 b_0 and K_11 b_1 on four consecutive cycles.
Its coefficient memory (RM_IHPSG13_1P_256x48) holds {K_01, K_00} at address
2c and {K_11, K_10} at address 2c+1 for channel c. The datapath reads both
words of a vector at two SRAM edges out of every four, and configuration
accesses take the other edges.

Every SRAM output goes straight into a register placed at its pin, because the
macros' clock-to-output is about 5.3 ns at the slow corner.

7.2 Register file and configuration master
------------------------------------------

The core-domain register file decodes each access that the AXI slave passes
on. It serves the top registers and the correction coefficients itself, and
forwards partition addresses as configuration requests, through one register
station each way. Addresses that map nothing answer SLVERR with read data
zero. The map and the registers are in the interface specification.

8. Floorplan and budgets
========================

8.1 Partition
-------------

One weight store and one coefficient macro sit along the north edge of a
partition with pins facing south, and the other pair along the south edge,
mirrored, with pins facing north. Weight stores take the west end and
coefficient macros the east end, and the gap between the two macros of a row
carries the south pins. Lanes 0 and 1 lie beside the north macros and lanes 2
and 3 beside the south ones. ``vec_`` pins are on the west edge at its south
end, ``beam_`` and ``cfg_`` pins on the east edge at its north end, and clock,
reset and scan pins on the south edge. Signals route on Metal1 to Metal5.
The grid is on Metal5 and TopMetal1, with Metal5 straps across the SRAMs'
Metal4 supply pins, and the supply pins on TopMetal1.

The core holds its area at RTL freeze, 1,681,245 um2, which puts the frozen
netlist's standard cells and macros at 53%. Its shape is set by the top: the
2 x 2 array of partition dies (w x h), with channels of cx and cy, strips of
total width S and bands of total height B (die margins counted in S and B),
must fill a die 1.6 times as wide as it is tall.

.. code-block:: none

   2 w + cx + S = 1.6 (2 h + cy + B)
   w = 1.6 h + (1.6 cy - cx) / 2 - S / 2 + 0.8 B

With the partition's die margins (4.80 um at each side, 3.78 um at top and
bottom), the core width is 1.6 times the core height less 53.50 um, and the
core height that gives the frozen area is 1,041.93 um. The floorplan script
solves this and rounds the height up to whole rows and the width up to whole
sites, so the core keeps at least its area. The core is 1,616.16 um wide,
276.53 um more than a macro row with its 40.32 um gap, and the extra width
widens the gap between the two macros of each row.

The partition's port budgets leave the top 4.0 ns of each period for its
station's clock-to-output or setup and the wire between.

.. table:: Partition port budgets (func)

   ==============================  ==========  =======================================
   Ports                           Delay       Reason
   ==============================  ==========  =======================================
   vec_*, cfg_req_*                input 4.0   top station clock-to-output and up to
                                               2 mm of repeated wire
   beam_*, cfg_rsp_*               output 4.0  top station setup and wire
   rst_n                           bound 7.5   synchronized inside
   scan_*, test_mode               25% of the  shift mode
                                   period
   ==============================  ==========  =======================================

8.2 Top
-------

The die is a rectangle 1.6 wide to 1 tall, with data flowing west to east.
The four partitions form a 2 x 2 array with channels of 39.84 um (vertical)
and 39.90 um (horizontal), on the Metal2 and Metal3 track pitches: u_part0
north-west, u_part1 south-west, u_part2 north-east, u_part3 south-east.
u_part1 and u_part3 are mirrored about the x axis, so every ``vec_`` group
faces the horizontal channel and every ``beam_`` group faces away from it. A
west strip holds the ingress registers and the first distribution stations,
an east strip the return merge, the correction unit with its SRAM and the
egress registers. u_part2 and u_part3 return straight into the east strip.
The correction SRAM stands on its side with its pin edge to the logic and its
foot on the horizontal channel's top edge, so that the channel opens straight
into the strip. u_part0 and u_part1 return along the north and south bands. The AXI slave and
the register file sit at the east end of the north band, below the AXI pins.
The top routes signals through TopMetal1, and its grid is TopMetal1 and
TopMetal2, joined to the partitions' TopMetal1 pins.

The strips and bands are sized from what they hold. On the first outline the
top's finished layout had 30,281 cells in 467,000 um2, which with the
correction SRAM (70,850 um2) filled about 11% of the die outside the
partitions. Strips of 300 um in all were tried first. The correction unit and
its complex multiplier then spread along a 193 um east strip and into the
south band, and placement read -2.62 ns of setup on them, so the east strip
takes a logic column of about 130 um beside the SRAM and its trunk. A
west strip of 100 um then held about 390 vertical tracks where about 440
nets of the stream ingress and the stations cross it at the channel's
height, and the top's global route did not converge there, so the west strip
takes 160 um. Only S / 2 - 0.8 B enters the partition's width, and the
bands, which hold little logic, give up the height that keeps the die
within its area goal, so the partition is 31.68 um narrower and 18.90 um
taller than with strips of 430 um and bands of 261.25 um.

.. table:: Strip and band budgets

   ==============  ===========  ====================================================
   Item            Size (um)    Contents
   ==============  ===========  ====================================================
   west strip      160          stream input pins, ingress registers, first and
                                second distribution stations, clock trunk up
                                the strip
   east strip      320.4        correction SRAM on its side (118.78 um), its gap to
                                the array (20.16 um) and pin keep-out (10 um), the
                                clock trunk beside it (41.46 um), and a column of
                                about 130 um for the correction unit, return merge
                                and egress
   die margins     9.6          4.80 um at each side
   strips, S       490          west, east and margins
   each band       106.85       return bus of u_part0 or u_part1, configuration
                                requests and responses, clock trunk (south band),
                                AXI slave and register file (north band)
   die margins     7.56         3.78 um at top and bottom
   bands, B        221.25       both bands and margins
   ==============  ===========  ====================================================

The top's floorplan script adds the budgets to the array and rounds the die to
whole rows and sites at the 1.6:1 ratio, and any width or height left by the
rounding goes to the strips or the bands. The channels hold only repeaters
and clock buffers. Global placement sees their rows filled with fixed cells,
and the repair buffers inserted after it may stand there.

The channels are the top's scarcest resource. The horizontal channel has 190
tracks on Metal3 and Metal5 (176 after the global router's adjustments), and
the vertical channel about 125 on Metal2, Metal4 and TopMetal1 after the
adjustments and the strap's via stacks. Their load is kept below that as follows.

* One vector bus for each pair of partitions (85 wires, and a valid and a
  first for each partition) runs east along the horizontal channel from a
  station in the west strip at the channel's height, and branches at the
  crossing to the ``vec_`` pins of u_part2 and u_part3.
* The returns and configuration responses of u_part0 and u_part1 leave the
  vertical channel at its ends and run along the bands.
* The partitions' scan chains reach their ports on the south edge below the
  array's west and east ends, outside the vertical channel. Clocks, resets,
  scan enable, test mode and the top's own chains stay below the vertical
  channel.
* A chain of repeaters that placement would run across a partition is laid
  along the cheapest clear path, with a channel's length counted one and a
  half times, so that a wire with a band or strip at hand takes it.

The west strip holds the stream pins, the ingress registers and the four
stations of 85 bits, laid across its width as a pipeline: ingress registers
in its western 35%, first stations from 30% to 65%, second stations from
60% to its east edge. About 440 nets cross it at the channel's height, and
its 160 um hold about 660 vertical tracks on Metal2, Metal4 and TopMetal1
after the global router's adjustments and two strap columns.

Every row that holds cells has a strap of its own. A TopMetal1 strap runs down
the middle of the vertical channel, and a TopMetal2 strap along the middle of
the horizontal channel, which the TopMetal1 stubs crossing that channel every
75.6 um join to its rails. Each band and each strip is crossed by at least one
strap of the 75.6 um pitch along its length. The static IR-drop limit of 3% is
shared as 1.5% inside a partition and 1.5% in the top's grid down to the
partition pins.

8.3 Outline and RTL freeze
--------------------------

The RTL was frozen at commit a23be56, and the partition's core area was fixed
from the netlists of that commit. Since the freeze, an RTL change needs a
reason from a report, a review or a failing test.

.. table:: RTL changes since the freeze

   ==========  =====================================================  =========================================
   Commit      Change                                                  Reason
   ==========  =====================================================  =========================================
   a8d568f     two-port SRAM collision check moved from the SRAM       top gate-level runs from the all-ones
               wrapper into garda_weight_store, starting at the        start stopped on the check before the
               first edge with rst_n_early low; no logic changes       reset had acted
   8e3e881     garda_return registers each partition's beam_valid      top sign-off setup report: u_part0's
               beside its data and clears the beat at the second       beam_valid fanned out to 58 gates of the
               station; station_data is unchanged cycle by cycle       first station through five levels of
                                                                       buffers (-0.828 ns)
   5a4ec5d     garda_distribution has one second station for each      top global route on the new outline:
               pair of partitions, whose word, reference and channel   overflow 6,020 beside the horizontal
               go to both; vec_valid and vec_first stay per            channel, which carried one vector bus
               partition                                               for each east partition (about 198 nets
                                                                       against 176 tracks)
   0dc920c     the request toggle and its fields are left out of       top simulation: a write accepted before
               the AXI reset and return to the acknowledge's reset     axi_aresetn fell never ran in the core,
               value only while the core is in reset; the core's       and the toggle could change between clk
               start and acknowledge no longer read axi_run            edges
   0dc920c     garda_sequencer's frame_running covers frame cycles     top simulation: a weight write waited
               0 to 13, so a host access of a channel takes cycles     2,127 cycles while frames of its channel
               14 and 15 between its frames (section 6.3)              ran every 16 cycles
   f8f86ec     the AXI side's view of rst_n samples rst_n first on    top simulation: a write offered back to
               the falling edge of axi_aclk, so the readies are       back was accepted one clk cycle after the
               low from the core's clearing (sections 2.2, 2.3)       core was cleared and answered SLVERR
   7b7b88e     the AXI side's view of rst_n takes the first stage     top simulation with axi_aclk 0.2 ns ahead
               of the core's synchronizer (garda_core_reset) into     of clk and rst_n falling 20 to 190 ps
               its two rising-edge stages, in place of a sample of    before clk edge t: the falling-edge sample
               its own on the falling edge of axi_aclk; every         missed the reset that the core took, and
               flip-flop is scanned (sections 2.2, 2.3, 9)            a write was accepted before edge t+3
   ==========  =====================================================  =========================================

The outline was first fixed at freeze with the partition's width set by its
macro rows. That left a nearly square array inside the 1.6:1 die, 36% of the
die empty in the strips, and the top's worst wires along them. A review of
the outline against the first full pass (design review, section 2) gave the
outline below, with the partition's core area unchanged, and the die-area
goals of both levels.

.. table:: Outline

   ===========================  ===========================  ==================
   Item                         Width x height (um)          Area (um2)
   ===========================  ===========================  ==================
   partition core               1,616.16 x 1,043.28          1,686,107
   partition die                1,625.76 x 1,050.84          1,708,414
   partition array              3,291.36 x 2,141.58          -
   top die                      3,786.24 x 2,366.28          8,959,304
   vertical channel             39.84                        -
   horizontal channel           39.90                        -
   ===========================  ===========================  ==================

The partition's die area is within its goal of 1,720,000 um2 and the top's
within 9,000,000 um2. The top's ratio is 1.600.

8.4 Clock distribution
----------------------

In the partition the tree builder serves every sink from the clk pin. At the
top the partition array leaves no room for a tree centred on the die, so each
top clock has a trunk of sg13g2_buf_16 repeaters, one every 400 um, from its
pin to one tap buffer for each region of sinks. The tree builder then builds
only the taps' subtrees and those behind clock gates. The trunk runs along
the south band and up the strips, and only the taps near the crossing of the
channels are reached up the vertical channel.

.. table:: Taps of the top's clocks

   ========  =========================================  ===================================
   Clock     Taps                                       Trunk from the pin
   ========  =========================================  ===================================
   clk       west strip, east strip, south band         along the south band, then up
   clk       north band                                 up the east strip, then west
   clk       partitions' clk pins, channel registers    up the vertical channel
   axi_aclk  east strip, north band                     along the south band, then up
   ========  =========================================  ===================================

The taps of both clocks are balanced together, because transfers between
clk and axi_aclk are timed as synchronous paths. An early tap gets buffers
ahead of it until its lag behind the latest tap, averaged over the fast and
the slow corner with the slow corner weighing three times the fast one, is
under 30 ps. Delay cells are not used, since they slow down more than the
tree from the fast to the slow corner, and a chain of small buffers does
too, so the slow corner, where the port skew is widest, decides more. The
top's clock wires are estimated at 0.9 ohm and 0.16 fF a micron, which
matched the extracted arrivals of a routed top within 0.11 ns (fast) and
0.22 ns (slow) for every tap, where the kit's values put the trunk-fed taps
0.4 to 0.5 ns late. Before the taps are balanced, a leaf buffer whose
registers arrive more than 0.15 ns before the mean of its tap's registers
gets buffers ahead of it: the tree builder does not balance the branches
behind clock gates against the free ones, and the shortest free branches
hold the input registers, whose skew the port budgets count. For the
partitions' tap the time that counts is the arrival at the partition's clk
pin plus the partition's own insertion delay from its timing view (0.89 ns
at the fast corner and 2.01 ns at the slow one), so the partitions'
registers are clocked with the top's. Leaf buffers that the tree builder
leaves over 100 um from the centre of their registers are moved there, and
a clock buffer with more than 8 loads gets a level below it.

9. Test and the late change
===========================

Every flip-flop is scanned. Each partition has four chains, the top has four
chains of clk flip-flops and one of axi_aclk flip-flops, and no chain holds
more than 1,000 flip-flops. test_mode forces every SRAM enable low and
bypasses the reset synchronizers. Both reset inputs therefore stay high while
the chains shift, since a low reset would clear them; the shift-mode
constraints hold them so, and time no reset path.

Chains are stitched by location on the placed database, so their order
follows the layout. Each partition chain runs from its own top-level port
pair (scan_in[4p + i] to scan_out[4p + i] for chain i of u_partp), and the
top's own chains use scan_in[19:16] for clk and scan_in[20] for axi_aclk.

.. table:: Scan chains at RTL freeze

   ==============================  ======  =====================
   Chains                          Count   Flip-flops each
   ==============================  ======  =====================
   partition, clk                  4       872, 872, 871, 871
   top, clk                        4       680
   top, axi_aclk                   1       96
   ==============================  ======  =====================

No chain ends on the first stage of a reset synchronizer.

The partition control register (word address 0) holds the step s in bits 3:0
(reset value 6) and reserved bits 31:16 (reset value zero), which are stored
and read back. Bit 16 (LEAK) is reserved for leaky LMS. In this design it has
no effect.

9.1 Leak rounding
-----------------

With LEAK set, the late change shrinks each weight component toward zero by
2^-12 of its magnitude at every update. No fixed rounding can do this for
16-bit weights, because below 4,096 LSB the leak is a fraction of one LSB. The
leak is therefore rounded against a threshold that takes every 12-bit value in
turn, one per spectrum, so that its mean over 4,096 spectra is exact.

Each partition holds a 12-bit spectrum count n, shared by its four lanes and
cleared by rst_n. n is incremented by one, modulo 4,096, in frame cycle 0 of
every frame of local channel 0 (vec_first with vec_chan zero), and it keeps
that value through the frame and every later frame up to the next frame of
local channel 0. The threshold t of a frame is n with its bits reversed (bit
i of t is bit 11-i of n). Any 4,096 consecutive spectra therefore give each
value of t exactly once, and any 2^k spectra that start at a multiple of 2^k
give thresholds spaced evenly 2^(12-k) apart. In a spectrum whose vector for
local channel 0 never reaches the partition, n does not advance, and the
partition's other channels use the previous threshold again.

Each component w of a weight (w.re and w.im) is updated as below, with d from
section 4.2.

.. code-block:: none

   a    = |w|                                      0 to 32,768
   leak = (a + t) >> 12                            0 to 8
   w    = sat_16(w - leak + d)                     when w > 0
   w    = sat_16(w + leak + d)                     when w < 0
   w    = sat_16(w + d)                            when w = 0 or LEAK = 0

For a magnitude a, the mean of leak over the 4,096 thresholds is exactly
a / 4,096 for either sign, so both signs decay at the same rate. leak never
exceeds a, so the leak alone never moves a weight through zero. The reference
model of the late change applies the same rule.

In the RTL of the late change, each lane registers for both components, as
the weight queue's entry 3 loads from entry 2 and with the frame's threshold
and LEAK, the new bits 3:0 of the leaked weight and the number (0 to 12) of
bits from bit 4 upward that the leak's carry or borrow flips. That number is
the length of the run of bits equal to the sign from bit 4 up, gated by the
carry. The threshold steps only at edge 1 of a frame and entry 3 loads at
edges 7 and 11 to 13, so the registered leak is always that of the weight
being updated. Only an XOR of bits 15:4 with a decode of the number stands
ahead of the update adders, so the change adds no pipeline stage. Lanes 1 to
3 hold copies of the count registers, since one set fanned out across the
partition cost 3 ns of buffers.

The change is built as an ECO on the closed partition and is counted in its
limit of 5% of the partition's instances (2,246 of 44,913). It adds 112
registers and about 1,240 gates in all.
