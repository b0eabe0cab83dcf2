.. ============================================================================
.. runs.rst  Table of the runs that decided something
.. ============================================================================

==========
Run table
==========

Every run below is recorded with its commit. Timing is setup at the slow
corner with 5% OCV and the 225 ps uncertainty, from estimated parasitics
and ideal clocks, and hold is before the clock tree. Stages that were not
reached are marked with a dash.

.. table:: Runs

   ==========  =======  ==========================  ========  ========  =====  ========  ===  ===============  ==========================
   Date        Commit   Level and stage             WNS (ns)  TNS (ns)  Hold   Overflow  DRC  Area (um2)       Record
   ==========  =======  ==========================  ========  ========  =====  ========  ===  ===============  ==========================
   2026-12-22  c300820  both, first synthesis       -         -         -      -         -    part 823,319     2026-12-22_synth_first.rst
   2026-12-22  dce4401  both, synthesis (Sklansky)  -         -         -      -         -    part 839,781     2026-12-22_synth_first.rst
   2026-12-22  df4f645  garda_part, placement       0.00      0.00      -0.71  -         -    core 1,681,245   2026-12-22_place_part.rst
   2026-12-22  df4f645  garda_rfi, placement        -2.73     -91.59    -0.18  -         -    core 11,563,904  2026-12-22_place_top.rst
   2026-12-22  df4f645  garda_rfi, global route     -2.58     -191.36   -      0         -    core 11,563,904  2026-12-22_place_top.rst
   2026-12-22  47e71ae  garda_rfi, global route     -9.40     -555.16   -      270       -    core 11,563,904  2026-12-22_place_top.rst
   ==========  =======  ==========================  ========  ========  =====  ========  ===  ===============  ==========================
