.. ============================================================================
.. runs.rst  Table of the runs that decided something
.. ============================================================================

==========
Run table
==========

Every run below is recorded with its commit. Timing is setup at the slow
corner with 5% OCV and the 225 ps uncertainty, from estimated parasitics
and ideal clocks up to placement, propagated clocks after the tree and
extracted parasitics at the final stage. Hold is at the fast corner, before
the tree at placement. Stages that were not
reached are marked with a dash, and a stage that stopped on an error with
"stop" in the DRC column. The row "final, no rep." is the final stage run
on the route stage's database, without routed repair, for measurement. A
route-stage row with figures gives the routed repair's extraction of that
database, before the repair.

.. table:: Runs

   ==========  =======  ==========================  ========  ========  ======  ========  =====  ===============  ==========================
   Date        Commit   Level and stage             WNS (ns)  TNS (ns)  Hold    Overflow  DRC    Area (um2)       Record
   ==========  =======  ==========================  ========  ========  ======  ========  =====  ===============  ==========================
   2026-12-22  c300820  both, first synthesis       -         -         -       -         -      part 823,319     2026-12-22_synth_first.rst
   2026-12-22  dce4401  both, synthesis (Sklansky)  -         -         -       -         -      part 839,781     2026-12-22_synth_first.rst
   2026-12-22  df4f645  garda_part, placement       0.00      0.00      -0.71   -         -      core 1,681,245   2026-12-22_place_part.rst
   2026-12-22  df4f645  garda_rfi, placement        -2.73     -91.59    -0.18   -         -      core 11,563,904  2026-12-22_place_top.rst
   2026-12-22  df4f645  garda_rfi, global route     -2.58     -191.36   -       0         -      core 11,563,904  2026-12-22_place_top.rst
   2026-12-22  47e71ae  garda_rfi, global route     -9.40     -555.16   -       270       -      core 11,563,904  2026-12-22_place_top.rst
   2026-12-22  a23be56  garda_rfi, placement        -0.00     -0.00     -0.16   -         -      core 11,563,904  2026-12-22_place_top.rst
   2026-12-22  a23be56  garda_rfi, global route     -3.66     -122.25   -       0         -      core 11,563,904  2026-12-22_place_top.rst
   2026-12-22  6101a63  garda_part, clock tree      +0.361    0.00      +0.186  -         -      core 1,681,245   2026-12-22_full_part.rst
   2026-12-22  6101a63  garda_part, global route    +0.354    0.00      +0.155  0         -      core 1,681,245   2026-12-22_full_part.rst
   2026-12-22  6101a63  garda_part, final           +0.275    0.00      +0.120  0         0      core 1,681,245   2026-12-22_full_part.rst
   2026-12-22  da3eae4  garda_rfi, clock tree       -0.051    -0.05     -0.954  -         -      core 11,563,904  2026-12-22_full_top.rst
   2026-12-22  da3eae4  garda_rfi, global route     -         -         -       no conv.  -      core 11,563,904  2026-12-22_full_top.rst
   2026-12-23  d376962  garda_rfi, clock tree       +0.015    0.00      +0.039  -         -      core 11,563,904  2026-12-23_route_top.rst
   2026-12-23  2c14c0a  garda_rfi, global route     -1.499    -7.28     -0.026  0         -      core 11,563,904  2026-12-23_route_top.rst
   2026-12-23  2c14c0a  garda_rfi, final            -1.299    -6.90     -0.157  0         0      core 11,563,904  2026-12-23_route_top.rst
   2026-12-23  362e668  garda_rfi, clock tree       +0.029    0.00      +0.039  -         -      core 11,563,904  2026-12-23_route_top.rst
   2026-12-23  362e668  garda_rfi, global route     -5.633    -23.99    +0.024  0         -      core 11,563,904  2026-12-23_route_top.rst
   2026-12-23  362e668  garda_rfi, final            -3.633    -32.68    -0.106  0         0      core 11,563,904  2026-12-23_route_top.rst
   2026-12-23  5826827  garda_part, final           +0.421    0.00      +0.124  0         0      core 1,681,245   2026-12-23_close_top.rst
   2026-12-23  5826827  garda_rfi, final (trial)    -0.805    -5.81     -0.017  0         0      core 11,563,904  2026-12-23_close_top.rst
   2026-12-23  008cb02  garda_rfi, clock tree       +0.016    0.00      +0.044  -         -      core 11,563,904  2026-12-23_close_top.rst
   2026-12-23  008cb02  garda_rfi, global route     -0.178    -0.71     +0.039  0         -      core 11,563,904  2026-12-23_close_top.rst
   2026-12-23  008cb02  garda_rfi, final            -0.828    -1.89     -0.079  0         0      core 11,563,904  2026-12-23_close_top.rst
   2026-12-23  505c128  garda_part, final           +0.103    0.00      +0.105  0         0      core 1,688,014   2026-12-23_outline.rst
   2026-12-23  19c0ef5  garda_part, global route    +0.163    0.00      +0.144  0         -      core 1,688,014   2026-12-23_outline.rst
   2026-12-23  19c0ef5  garda_part, final           +0.018    0.00      +0.099  0         0      core 1,688,014   2026-12-23_outline.rst
   2026-12-23  19c0ef5  garda_rfi, placement        -0.54     -20.98    -0.82   -         -      core 8,908,036   2026-12-23_outline.rst
   2026-12-23  19c0ef5  garda_rfi, global route     -         -         -       6,020     -      core 8,908,036   2026-12-23_outline.rst
   2026-12-23  b896f1c  garda_rfi, placement        -0.22     -0.35     -0.82   -         -      core 8,908,036   2026-12-23_outline.rst
   2026-12-23  b896f1c  garda_rfi, clock tree       +0.021    0.00      -0.052  -         -      core 8,908,036   2026-12-23_outline.rst
   2026-12-23  b896f1c  garda_rfi, global route     -         -         -       stopped   -      core 8,908,036   2026-12-23_outline.rst
   2026-12-24  3c54926  garda_part, final, rebuilt  +0.018    0.00      +0.099  0         0      core 1,688,014   2026-12-24_top.rst
   2026-12-24  b689881  garda_rfi, placement        -0.38     -2.09     -0.82   -         -      core 8,908,036   2026-12-24_top.rst
   2026-12-24  b689881  garda_rfi, clock tree       -0.068    -0.08     +0.043  -         -      core 8,908,036   2026-12-24_top.rst
   2026-12-24  b689881  garda_rfi, global route     -         -         -       stopped   -      core 8,908,036   2026-12-24_top.rst
   2026-12-24  c6a9b8f  garda_rfi, global route     -         -         -       no conv.  -      core 8,908,036   2026-12-24_top.rst
   2026-12-24  9919778  garda_part ECO, final       -0.038    -0.09     +0.115  0         0      core 1,688,014   2026-12-24_eco.rst
   2026-12-24  02b03a5  garda_part, global route    +0.278    0.00      +0.135  0         -      core 1,686,107   2026-12-24_west_strip.rst
   2026-12-24  02b03a5  garda_part, final           -0.001    -0.00     +0.089  0         0      core 1,686,107   2026-12-24_west_strip.rst
   2026-12-24  e242ea9  garda_part, final           +0.232    0.00      +0.090  0         0      core 1,686,107   2026-12-24_west_strip.rst
   2026-12-24  02b03a5  garda_part ECO, final       +0.203    0.00      +0.112  0         0      core 1,686,107   2026-12-24_eco.rst
   2026-12-24  02b03a5  garda_rfi, placement        -0.22     -1.30     -0.84   -         -      core 8,908,036   2026-12-24_west_strip.rst
   2026-12-24  02b03a5  garda_rfi, clock tree       -0.243    -1.96     +0.046  -         -      core 8,908,036   2026-12-24_west_strip.rst
   2026-12-24  1f9abe1  garda_rfi, global route     -0.976    -27.16    -0.044  0         -      core 8,908,036   2026-12-24_west_strip.rst
   2026-12-24  e66e80d  garda_rfi, clock tree       -0.243    -1.96     +0.046  -         -      core 8,908,036   2026-12-24_correction.rst
   2026-12-24  e66e80d  garda_rfi, global route     -0.976    -27.16    -0.044  0         -      core 8,908,036   2026-12-24_correction.rst
   2026-12-24  e66e80d  garda_rfi, route (stopped)  -         -         -       -         706    core 8,908,036   2026-12-24_correction.rst
   2026-12-24  cd4f4ab  garda_rfi, placement        -1.08     -64.49    -0.85   -         -      core 8,908,036   2026-12-24_correction.rst
   2026-12-24  cd4f4ab  garda_rfi, clock tree       -0.037    -0.06     +0.038  -         -      core 8,908,036   2026-12-24_correction.rst
   2026-12-24  cd4f4ab  garda_rfi, global route     -1.748    -127.80   -0.061  0         -      core 8,908,036   2026-12-24_correction.rst
   2026-12-25  cd4f4ab  garda_rfi, route (stopped)  -         -         -       -         91     core 8,908,036   2026-12-25_route.rst
   2026-12-25  2e38fa9  garda_rfi, placement        -0.26     -0.83     -0.85   -         -      core 8,908,036   2026-12-25_route.rst
   2026-12-25  2e38fa9  garda_rfi, clock tree       -0.039    -0.21     +0.038  -         -      core 8,908,036   2026-12-25_route.rst
   2026-12-25  2e38fa9  garda_rfi, global route     -0.671    -12.39    -0.028  0         -      core 8,908,036   2026-12-25_route.rst
   2026-12-25  2e38fa9  garda_rfi, route (stopped)  -         -         -       -         13     core 8,908,036   2026-12-25_top_routed.rst
   2026-12-25  2e38fa9  garda_rfi ECO, placement    -1.26     -397.05   -0.84   -         -      core 8,908,036   2026-12-25_top_routed.rst
   2026-12-25  2e38fa9  garda_rfi ECO, clock tree   -0.338    -12.08    +0.043  -         -      core 8,908,036   2026-12-25_top_routed.rst
   2026-12-25  c2034a4  garda_rfi ECO, global rte   -1.447    -562.01   -0.085  0         -      core 8,908,036   2026-12-25_top_routed.rst
   2026-12-25  cd709fb  garda_rfi, placement        -0.03     -0.05     -0.87   -         -      core 8,908,036   2026-12-25_east_strip.rst
   2026-12-25  cd709fb  garda_rfi, clock tree       +0.009    0.00      +0.025  -         -      core 8,908,036   2026-12-25_east_strip.rst
   2026-12-25  cd709fb  garda_rfi, global route     -0.132    -0.80     -0.014  0         -      core 8,908,036   2026-12-25_east_strip.rst
   2026-12-25  cd709fb  garda_rfi, route (stopped)  -         -         -       -         845    core 8,908,036   2026-12-25_east_strip.rst
   2026-12-25  ea4e231  garda_rfi, placement        -0.09     -0.12     -0.87   -         -      core 8,908,036   2026-12-25_ties.rst
   2026-12-25  ea4e231  garda_rfi, clock tree       -0.027    -0.03     +0.041  -         -      core 8,908,036   2026-12-25_ties.rst
   2026-12-25  ea4e231  garda_rfi, global route     -0.300    -1.11     +0.031  0         -      core 8,908,036   2026-12-25_ties.rst
   2026-12-25  ea4e231  garda_rfi, route (A)        -         -         -       -         142    core 8,908,036   2026-12-25_ties.rst
   2026-12-25  ea4e231  garda_rfi, placement (B)    -0.78     -24.75    -0.86   -         -      core 8,908,036   2026-12-25_ties.rst
   2026-12-25  ea4e231  garda_rfi, clock tree (B)   -0.647    -3.73     +0.039  -         -      core 8,908,036   2026-12-25_ties.rst
   2026-12-25  ea4e231  garda_rfi, placement (C)    -2.04     -40.16    -0.86   -         -      core 8,908,036   2026-12-25_ties.rst
   2026-12-25  ea4e231  garda_rfi, global rte (D)   -         -         -       33,471    -      core 8,908,036   2026-12-25_ties.rst
   2026-12-25  ea4e231  garda_rfi, placement (E)    -0.75     -14.10    -0.85   -         -      core 8,908,036   2026-12-25_ties.rst
   2026-12-25  ea4e231  garda_rfi, clock tree (E)   -0.187    -1.38     +0.042  -         -      core 8,908,036   2026-12-25_ties.rst
   2026-12-25  ea4e231  garda_rfi, global rte (E)   -0.909    -33.79    -0.032  0         -      core 8,908,036   2026-12-25_ties.rst
   2026-12-26  8c22497  garda_rfi, cont. route (A)  -         -         -       -         0      core 8,908,036   2026-12-26_continue.rst
   2026-12-26  8c22497  garda_rfi, route stage (A)  -         -         -       -         0      core 8,908,036   2026-12-26_continue.rst
   2026-12-26  8c22497  garda_rfi, final, no rep.   -1.322    -32.35    -0.047  -         0      core 8,908,036   2026-12-26_continue.rst
   2026-12-26  8c22497  garda_rfi, routed rep. (A)  -         -         -       -         stop   core 8,908,036   2026-12-26_continue.rst
   2026-12-26  dc970df  garda_rfi, clock tree       +0.004    0.00      +0.039  -         -      core 8,908,036   2026-12-26_continue.rst
   2026-12-26  8c53a22  garda_part, global route    +0.254    0.00      +0.139  0         -      core 1,686,107   2026-12-26_axi_slot.rst
   2026-12-26  8c53a22  garda_part, final           +0.230    0.00      +0.130  0         0      core 1,686,107   2026-12-26_axi_slot.rst
   2026-12-26  8c53a22  garda_part ECO, final       +0.230    0.00      +0.130  0         0      core 1,686,107   2026-12-26_axi_slot.rst
   2026-12-26  0dc920c  garda_rfi, placement        -3.73     -21.82    -0.88   -         -      core 8,908,036   2026-12-26_axi_slot.rst
   2026-12-26  f8f86ec  garda_rfi, placement        -1.02     -15.00    -0.87   -         -      core 8,908,036   2026-12-26_axi_slot.rst
   2026-12-26  1115be0  garda_rfi, placement        -0.25     -0.67     -0.88   -         -      core 8,908,036   2026-12-26_axi_slot.rst
   2026-12-26  1115be0  garda_rfi, clock tree       -0.030    -0.04     +0.034  -         -      core 8,908,036   2026-12-26_axi_slot.rst
   2026-12-26  1115be0  garda_rfi, global route     -0.549    -2.12     +0.037  0         -      core 8,908,036   2026-12-26_axi_slot.rst
   2026-12-26  6f25fd9  garda_rfi ECO, clock tree   -0.015    -0.02     +0.034  -         -      core 8,908,036   2026-12-26_top_route.rst
   2026-12-26  6f25fd9  garda_rfi ECO, glob. route  -0.387    -0.66     +0.001  0         -      core 8,908,036   2026-12-26_top_route.rst
   2026-12-26  6f25fd9  garda_rfi ECO, route stage  -1.037    -38.72    -0.026  -         0      core 8,908,036   2026-12-26_top_route.rst
   2026-12-26  6f25fd9  garda_rfi ECO, routed rep.  -         -         -       -         stop   core 8,908,036   2026-12-26_top_route.rst
   2026-12-26  8e73548  garda_rfi, placement        -4.11     -62.71    -0.88   -         -      core 8,908,036   2026-12-26_top_route.rst
   2026-12-26  8e73548  garda_rfi ECO, placement    -2.16     -100.05   -0.88   -         -      core 8,908,036   2026-12-26_top_route.rst
   2026-12-26  bf5b6d3  garda_rfi, placement        -0.25     -0.67     -0.88   -         -      core 8,908,036   2026-12-26_top_route.rst
   2026-12-26  bf5b6d3  garda_rfi, clock tree       -0.030    -0.04     +0.034  -         -      core 8,908,036   2026-12-26_top_route.rst
   2026-12-26  bf5b6d3  garda_rfi, global route     -1.008    -8.04     -0.062  0         -      core 8,908,036   2026-12-26_top_route.rst
   2026-12-26  bf5b6d3  garda_rfi ECO, placement    -0.86     -21.76    -0.88   -         -      core 8,908,036   2026-12-26_top_route.rst
   2026-12-26  bf5b6d3  garda_rfi ECO, clock tree   -0.015    -0.02     +0.034  -         -      core 8,908,036   2026-12-26_top_route.rst
   2026-12-26  bf5b6d3  garda_rfi ECO, glob. route  -1.124    -6.33     -0.001  0         -      core 8,908,036   2026-12-26_top_route.rst
   2026-12-26  104de13  garda_rfi, global route     -0.564    -7.90     -0.032  0         -      core 8,908,036   2026-12-26_groute_rebuffers.rst
   2026-12-26  104de13  garda_rfi ECO, glob. route  -1.204    -7.77     -0.108  0         -      core 8,908,036   2026-12-26_groute_rebuffers.rst
   2026-12-26  4a087e6  garda_rfi, placement        -0.07     -0.25     -0.88   -         -      core 8,908,036   2026-12-26_groute_rebuffers.rst
   2026-12-26  4a087e6  garda_rfi, clock tree       +0.008    0.00      +0.033  -         -      core 8,908,036   2026-12-26_groute_rebuffers.rst
   2026-12-26  4a087e6  garda_rfi, global route     -0.505    -3.33     +0.018  0         -      core 8,908,036   2026-12-26_groute_rebuffers.rst
   2026-12-26  4a087e6  garda_rfi ECO, placement    -0.62     -21.86    -0.88   -         -      core 8,908,036   2026-12-26_groute_rebuffers.rst
   2026-12-26  4a087e6  garda_rfi ECO, clock tree   -0.010    -0.01     +0.041  -         -      core 8,908,036   2026-12-26_groute_rebuffers.rst
   2026-12-26  4a087e6  garda_rfi ECO, glob. route  -0.263    -1.56     +0.043  0         -      core 8,908,036   2026-12-26_groute_rebuffers.rst
   2026-12-27  7b7b88e  garda_rfi, placement        -0.66     -3.55     -0.88   -         -      core 8,908,036   2026-12-26_groute_rebuffers.rst
   2026-12-27  7b7b88e  garda_rfi, clock tree       -0.435    -0.44     +0.034  -         -      core 8,908,036   2026-12-26_groute_rebuffers.rst
   2026-12-27  7b7b88e  garda_rfi, global route     -7.291    -104.68   -0.106  0         -      core 8,908,036   2026-12-26_groute_rebuffers.rst
   2026-12-27  7b7b88e  garda_rfi ECO, placement    -0.10     -0.25     -0.87   -         -      core 8,908,036   2026-12-26_groute_rebuffers.rst
   2026-12-27  7b7b88e  garda_rfi ECO, clock tree   -0.054    -0.05     +0.035  -         -      core 8,908,036   2026-12-26_groute_rebuffers.rst
   2026-12-27  7b7b88e  garda_rfi ECO, glob. route  -1.032    -10.31    -0.013  0         -      core 8,908,036   2026-12-26_groute_rebuffers.rst
   2026-12-27  7b7b88e  garda_rfi ECO, route stage  -0.632    -5.14     -0.069  -         0      core 8,908,036   2026-12-26_groute_rebuffers.rst
   2026-12-27  17f7167  garda_rfi ECO, routed rep.  -         -         -       -         0      core 8,908,036   2026-12-26_groute_rebuffers.rst
   2026-12-27  17f7167  garda_rfi ECO, final        -5.310    -78.44    +0.045  -         -      core 8,908,036   2026-12-26_groute_rebuffers.rst
   2026-12-27  17f7167  garda_rfi, placement        -0.53     -6.97     -0.88   -         -      core 8,908,036   2026-12-26_groute_rebuffers.rst
   2026-12-27  17f7167  garda_rfi, clock tree       -0.023    -0.05     +0.041  -         -      core 8,908,036   2026-12-26_groute_rebuffers.rst
   2026-12-27  17f7167  garda_rfi, global route     -1.002    -8.87     -0.085  0         -      core 8,908,036   2026-12-26_groute_rebuffers.rst
   2026-12-27  17f7167  garda_rfi ECO, placement    -0.18     -2.05     -0.88   -         -      core 8,908,036   2026-12-27_route_hotspot.rst
   2026-12-27  17f7167  garda_rfi ECO, clock tree   -0.058    -0.22     +0.035  -         -      core 8,908,036   2026-12-27_route_hotspot.rst
   2026-12-27  17f7167  garda_rfi ECO, glob. route  -1.155    -33.17    -0.045  0         -      core 8,908,036   2026-12-27_route_hotspot.rst
   2026-12-27  17f7167  garda_rfi ECO, droute stop  -         -         -       -         20628  core 8,908,036   2026-12-27_route_hotspot.rst
   2026-12-27  17f7167  garda_rfi, droute stopped   -         -         -       -         6617   core 8,908,036   2026-12-27_route_hotspot.rst
   2026-12-27  cb402d0  garda_rfi, placement        -0.24     -0.53     -0.88   -         -      core 8,908,036   2026-12-27_route_hotspot.rst
   2026-12-27  cb402d0  garda_rfi, clock tree       +0.030    0.00      +0.038  -         -      core 8,908,036   2026-12-27_route_hotspot.rst
   2026-12-27  cb402d0  garda_rfi, global route     -0.271    -0.61     +0.036  0         -      core 8,908,036   2026-12-27_route_hotspot.rst
   2026-12-27  cb402d0  garda_rfi ECO, placement    -0.08     -0.67     -0.88   -         -      core 8,908,036   2026-12-27_route_hotspot.rst
   2026-12-27  cb402d0  garda_rfi ECO, clock tree   +0.016    0.00      +0.046  -         -      core 8,908,036   2026-12-27_route_hotspot.rst
   2026-12-27  cb402d0  garda_rfi ECO, glob. route  -0.339    -1.83     -0.049  0         -      core 8,908,036   2026-12-27_route_hotspot.rst
   2026-12-27  cb402d0  garda_rfi, detailed route   -         -         -       -         7      core 8,908,036   2026-12-27_route_hotspot.rst
   2026-12-27  cb402d0  garda_rfi ECO, det. route   -         -         -       -         57     core 8,908,036   2026-12-27_route_hotspot.rst
   2026-12-28  d20cf60  garda_part, final (6 thr.)  +0.222    0.00      +0.132  0         0      core 1,686,107   2026-12-28_antenna_gds.rst
   2026-12-28  bc69093  garda_part, global route    +0.393    0.00      +0.153  0         -      core 1,686,107   2026-12-28_antenna_gds.rst
   2026-12-28  bc69093  garda_part, final           +0.232    0.00      +0.101  0         0      core 1,686,107   2026-12-28_antenna_gds.rst
   2026-12-28  bc69093  garda_part ECO, final       +0.365    0.00      +0.101  0         0      core 1,686,107   2026-12-28_antenna_gds.rst
   2026-12-28  de9b66a  garda_rfi, clock tree       -0.012    -0.015    +0.026  -         -      core 8,908,036   2026-12-28_top_diodes.rst
   2026-12-28  de9b66a  garda_rfi, global route     -         -         -       45        stop   core 8,908,036   2026-12-28_top_diodes.rst
   2026-12-28  de9b66a  garda_rfi ECO, clock tree   +0.044    0.00      +0.038  -         -      core 8,908,036   2026-12-28_top_diodes.rst
   2026-12-28  de9b66a  garda_rfi ECO, glob. route  -1.544    -489.53   -0.029  0         -      core 8,908,036   2026-12-28_top_diodes.rst
   2026-12-28  5fdca49  garda_rfi, clock tree       -0.012    -0.015    +0.026  -         -      core 8,908,036   2026-12-28_top_diodes.rst
   2026-12-28  5fdca49  garda_rfi, global route     -         -         -       499       stop   core 8,908,036   2026-12-28_top_diodes.rst
   2026-12-28  5fdca49  garda_rfi ECO, clock tree   +0.038    0.00      +0.037  -         -      core 8,908,036   2026-12-28_top_diodes.rst
   2026-12-28  5fdca49  garda_rfi ECO, glob. route  -0.270    -1.49     +0.016  0         -      core 8,908,036   2026-12-28_top_diodes.rst
   2026-12-28  5fdca49  garda_rfi ECO, droute 8/14  -         -         -       -         1825   core 8,908,036   2026-12-28_top_diodes.rst
   ==========  =======  ==========================  ========  ========  ======  ========  =====  ===============  ==========================
