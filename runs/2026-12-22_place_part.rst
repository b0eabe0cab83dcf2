.. ============================================================================
.. 2026-12-22_place_part.rst  Placement of the partition
.. ============================================================================

=====================================
Placement of garda_part
=====================================

The partition was taken from synthesis through floorplan, grid and placement
by ``make garda_part-place`` (8 threads) on the netlist of commit dce4401,
with the flow of commit 7fe8015. The run was repeated at commit df4f645 with
the same figures. Timing is at the slow corner with estimated
parasitics, ideal clocks, scan flops in place, 5% OCV and the 225 ps setup
uncertainty.

The core width is set by one macro row, 702.83 um for the weight store,
40.32 um between the macros and 596.48 um for the coefficient macro. The
height follows from the area after scan replacement at 53% utilization,
measured as standard-cell area plus macro area over the core area.

.. table:: Placed partition

   ======================  ===========================
   Figure                  Value
   ======================  ===========================
   core                    1,339.68 x 1,254.96 um
   utilization             52.96 %
   placed cells            40,344
   standard-cell area      556,199 um2
   macro area              334,233 um2
   scan flops              3,486 of 3,486
   setup WNS / TNS         0 / 0 ns
   worst setup slack       +0.31 ns
   worst hold slack        -0.71 ns (before the tree)
   floorplan check         23 passed, 0 failed
   ======================  ===========================

The worst setup paths end in the complex multipliers' combine registers
and in the lanes' update registers:

.. code-block:: none

   g_lane[3].u_lane/u_cmul.re_im_q[21]/D     6.83    6.52    0.31 (MET)
   g_lane[1].u_lane/latest_re[26]/D          6.92    6.58    0.34 (MET)

The hold misses are SRAM data inputs, whose 0.93 ns hold requirement the
hold repair after the clock tree must meet. The picture shows the two macro
rows with the lanes between them, ``vec_`` pins at the south end of the west
edge and ``beam_`` and ``cfg_`` pins at the north end of the east edge.

.. image:: images/garda_part_place.png

Not run here: clock tree, routing and extraction. The figures rest on
estimated parasitics and ideal clocks.
