.. ============================================================================
.. 2026-12-22_synth_first.rst  First synthesis cell counts of both levels
.. ============================================================================

=====================================
First synthesis of both levels
=====================================

The first synthesis of the complete RTL (commit c300820) was run with the
flow's Yosys script at the slow corner, with the SRAMs and, at the top, the
partitions as black boxes. The estimates of the plan were 17,000 cells for a
partition and 13,000 for the top.

.. table:: First synthesis against the estimates

   ==========  ==========  ===============  ================  ==========
   Level       Cells       Without buffers  Estimate          Ratio
   ==========  ==========  ===============  ================  ==========
   garda_part  36,416      33,733           17,000            2.14
   garda_rfi   19,364      18,148           13,000            1.49
   ==========  ==========  ===============  ================  ==========

The partition misses its estimate by a factor of two. Each lane maps to about
8,400 cells, of which its four 16 x 12 multipliers take about 3,800 with the
kit's cells (the kit has no full-adder cell, so every adder bit is built from
NAND and XNOR gates) and its 650 flip-flops with their enables most of the
rest. The plan's 3,000 cells a lane assumed a smaller multiplier. LANES stays
at 4, because 16 ports divide evenly only among 4 lanes. The planned size is
corrected to 39,000 cells a partition and 20,000 at the top. Both counts lie
within the size check of sign-off, which allows 1.5 times the locked cell
settings (51,000 and 39,000), so no locked limit changes.

The next synthesis (commit dce4401) maps wide adders to Sklansky prefix
trees, because the default carry chain made the correction unit's 44-bit
sums take about 7 ns. It gave 38,880 cells for the partition (36,124
without buffers) and 19,852 for the top (18,673). The partition's standard
cells then cover 505,000 um2 and its SRAMs 335,000 um2.

Not checked here: the effect of the counts on the outline, which the
utilization and floorplan runs report.
