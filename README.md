# Garda-RFI

Garda-RFI is a 16-port adaptive interference canceller and two-beam former
for one 33 MHz slice (128 channels) of a phased-array feed, in IHP SG13G2 at
133 MHz. For every channel vector it subtracts a tracked satellite's reference
from each port through a per-channel complex LMS weight, forms two beams from
the cleaned ports, and applies a 2x2 beam-to-beam correction. The top level
`garda_rfi` holds four copies of the hardened partition `garda_part` and 17
SRAMs in all. The block specification, the interface specification (ports,
registers and access rules), the integration notes and the design review are
in `doc/`.

![Placed top level with the correction SRAM above the channel](runs/images/garda_rfi_place_sram_north.png)

The picture is the frozen top after placement (RTL of commit `7b7b88e`,
flow of commit `cb402d0`; runs/2026-12-27_route_hotspot.rst, section 5).
The correction SRAM stands in the east strip on the right, above the
horizontal channel, and the correction unit fills the strip below and
beside it. No top has been through routed repair and the final stage on
the fixed RTL.

## Status

The design is **not signed off**. The outline was reshaped after the first
full pass (specification, section 8; design review, section 2): the
partition keeps its frozen core area and takes the width that makes the
2 x 2 array fill the 1.6:1 die, so the top die fell from 11.62 to 8.96 mm2.
The west strip was then widened from 100 to 160 um at the bands' expense
(commit `02b03a5`, design review row O11), which made the partition
1,625.76 x 1,050.84 um and kept the die's size.

- The RTL of commits `0dc920c`, `f8f86ec` and `7b7b88e` mends three bugs
  of the AXI port and the slot grant: the readies are low at every
  axi_aclk edge after edge t+2 until the core runs again, for every offset
  of the clock pins within the tolerance (the AXI side's view of rst_n
  takes the first stage of the core's synchronizer into two rising-edge
  axi_aclk stages, so both domains act on one sample of rst_n), an access
  that the slave has accepted completes in the core across an AXI reset,
  and a host access of a channel takes frame cycles 14 and 15 between that
  channel's frames (specification, sections 2.2, 2.3, 6.3, 8.3 and 9).
  Every flip-flop is on a scan chain, and axi_aclk's duty cycle is free.
  The top's constraints carry a tolerated pin offset of 0.25 ns of either
  sign between clk and axi_aclk (integration notes, section 2). The bench
  has a check of each fix that fails on the RTL before it
  (runs/2026-12-26_axi_slot.rst; the run release, with axi_aclk 0.2 ns
  ahead of clk, for commit `7b7b88e`: runs/2026-12-26_groute_rebuffers.rst,
  section 3).
- The partition `garda_part` is built on that RTL with a diode beside each
  input of its four SRAMs and beside each gate that their outputs drive
  (flow of commit `bc69093`, 8 threads; 1,276 diodes): measured on its GDS
  with the SRAMs' own metal and gates, the flow before it left 10 gates
  inside the weight SRAMs over the antenna rule (up to 263.5 against 200)
  while sign-off's antenna and design-rule checks passed
  (runs/2026-12-28_antenna_gds.rst, sections 1 and 2). Final stage:
  setup +0.398 ns (slow, sign-off; the flow's own report, which leaves
  scan_en free, reads +0.232 ns at scan-enable pins), hold +0.101 ns
  (fast), DRC 0 (862 rules), LVS clean, IR drop 0.103%, power 5.831 mW,
  38,873 cells synthesized; the stricter antenna deck (`make check-antenna-gds-part`)
  finds **0** markers. Its whole sign-off run is **SIGNOFF PASS** (29 checks, recorded with
  `--record`; runs/2026-12-28_antenna_gds.rst, section 5). Its own checks pass: scan
  shift through all four chains, utilization 52.93% placed and 57.56%
  finished, port-register skew within 0.093 ns of the mean, electromigration
  at 0.233 of the limit.
- The top `garda_rfi` on the fixed RTL (commit `7b7b88e`) is **not signed
  off**. On the partition of flow `bc69093` (SRAM pin diodes) and the flow
  of commit `5fdca49` its global-route stage **stops**: the first route
  passes (overflow 0, 840 block pin diodes), but the first repair round's
  new route takes nets far round in the east strip beside the correction
  SRAM (-6.347 ns) and the second round's route overflows there (499)
  (runs/2026-12-28_top_diodes.rst, section 3). The rest of this item was
  measured on the partition of flow `8c53a22`. Since commit `cb402d0` the
  correction SRAM stands above the horizontal channel, whose east end now
  opens straight into the east strip (before, it opened onto the SRAM's
  back face across a 20.16 um gap). On that flow (8 threads, tree at 1):
  placement -0.24 ns, tree +0.030 ns, global-route stage **-0.271 ns**
  (TNS -0.61 ns, slow), hold met, overflow 0; detailed route 31,385
  violations after the first iteration and 7 after 14 (5,587 s); its
  continued route stood at 2 after seven iterations when this session
  closed, and the route stage, routed repair and final stage have not
  run (runs/2026-12-27_route_hotspot.rst, section 5).
  Earlier flows on the same RTL: commit `17f7167` (the channel's last 60
  um under a hard blockage) -1.002 ns at global route, and a detailed
  route that converged too slowly to finish (44,496 ... 6,617 violations
  after seven iterations in 3 h 37 min, stopped), held up by a hot spot
  of the correction multiplier's own nets beside the SRAM (same record,
  sections 2 and 3); commit `7b7b88e` -7.291 ns, with 40 nets detoured
  about 2.8 mm round the SRAM's gap (runs/2026-12-26_groute_rebuffers.rst,
  sections 4 and 5).
- The top on the late change's views (`make eco`), RTL of `7b7b88e`, is
  **not signed off**. On the late change's partition of flow `bc69093`
  and the flow of commit `5fdca49`: tree +0.038 ns, global-route stage
  **-0.270 ns** (TNS -1.49 ns, slow), hold met, overflow 0 at every route,
  841 block pin diodes; detailed route 39,276 violations after its first
  iteration and 1,825 after eight of 14 (about 1 h 47 min; still running
  when this was written), all of them in the east strip beside the
  correction SRAM's pin edge, against 387 after eight on the partition of
  flow `8c53a22`
  (runs/2026-12-28_top_diodes.rst, sections 4 and 6). The rest of this
  item was measured on the partition of flow `8c53a22`. On the flow of
  `cb402d0`: placement -0.08 ns, tree
  +0.016 ns, global-route stage **-0.339 ns** (TNS -1.83 ns) / -0.049 ns
  (fast hold), overflow 0; detailed route 32,823 violations after the
  first iteration and 57 after 14 (5,171 s); its continued route stood
  at 45 after four iterations when this session closed
  (runs/2026-12-27_route_hotspot.rst, section 5). On the
  flow of `17f7167` it read -1.155 ns at global route, and its detailed
  route (53,554 ... 20,628 violations after four iterations in 2 h 16
  min) was stopped; its tree stage had put 1,599 delay buffers ahead of
  154 early leaves, most of them in the east strip (same record, sections
  2 and 3). On the flow of `7b7b88e` it had been routed clean through the
  route stage and measured -0.632 ns (slow) and -0.069 ns (fast) before
  routed repair; that repair's second round repeated the antenna step
  instead of repairing, and the final stage read -5.310 ns on a 1.216 pF
  repeater net that the repair's routes had taken far round
  (runs/2026-12-26_groute_rebuffers.rst, section 4). Commit `f063222`
  mends the second round: the antenna session no longer passes its
  REPAIR_STEP on to it (the partitions' repair databases rebuilt
  byte-identical with the changed script).
- Earlier routes on the fixed RTL (flow `6f25fd9`): the late change's top
  was routed clean through the route stage (extracted -1.037 ns before
  routed repair; runs/2026-12-26_top_route.rst, section 4), and commit
  `6f25fd9` balances the tree builder's clone of the datapath clock gate
  (same record, section 1). Commit `e55f5b4` frees the cells beside new
  and resized ones where the routed repair's legalization fails
  (DPL-0036, seen after 693 gates were sized on that route).
- The routed repair of the top now repairs antennas in a session of its
  own (commit `90b01be`; on build A its antenna round had stopped with
  DRT-0352 in the repair's session). The partitions keep the rounds in
  the repair's session: both their repair databases rebuilt
  byte-identical with the changed script.
- Earlier top builds, on the RTL before the fixes and the partition's
  earlier views (runs/2026-12-25_ties.rst, runs/2026-12-26_continue.rst):
  build A (flow `ea4e231`, `8c22497`) was routed clean through the route
  stage (142 violations after 14 iterations, 0 after the continued route
  and each antenna round; station_data[106] kept an antenna ratio of
  391.5 against 200) and measured before routed repair: routing 0
  violations; IR drop 1.388% (VSS); power 61.71 mW; electromigration
  0.516; scan shift 21 of 21 chains; LVS clean; DRC failing only
  metal1_pin_Offgrid on the kit's SRAM layout inside the partitions (a
  'tool:' row, `make check-offgrid` passes); setup -1.322 ns, recovery
  -0.289 ns, hold -0.047 ns, clk port skew 0.824 ns, clock slew 155 ps,
  flat timing -1.451 / -0.167 ns. Its routed repair routed clean after
  20 iterations (2 h 32 min) and then stopped in its antenna round.
- The late change (leaky LMS) is built as an ECO by `make eco` (eco/) on
  the partition of flow `bc69093`: 1,651 of 46,147 instances changed
  (3.58%), setup +0.365 ns and hold +0.101 ns in the flow's final reports;
  no new gate stands on an SRAM's net, so the ECO added no diode, and the
  stricter antenna deck finds **0** markers on its GDS. Its whole sign-off
  run is **SIGNOFF PASS** (31 checks, recorded with `--record`): setup
  +0.390 ns (slow), hold +0.101 ns (fast), power 5.858 mW, DRC 0, LVS
  clean, 1,639 cells changed by sign-off's count
  (runs/2026-12-28_antenna_gds.rst, sections 4 and 5).
  Scan shift (4 of 4 chains), utilization (58.91%), port clocks (0.087
  ns), electromigration (0.233) and the macro check (4 of 4 unchanged)
  pass on it.
  `make signoff` builds and signs off the ECO at both levels; the ECO
  top, its sign-off and the top's hand-off files have not run on this
  RTL.

The RTL is frozen at commit `a23be56` (specification, section 8.3), with
changes since, each for a reason from a report or a failing test (commits
`a8d568f`, `8e3e881`, `5a4ec5d`, `0dc920c`, `f8f86ec` and `7b7b88e`). The partition's
and the late change's figures come from the RTL of commit `f8f86ec` (whose
partition RTL `7b7b88e` leaves unchanged) and the flow of commit `bc69093`;
the tops' figures on the RTL of `7b7b88e` come from the flow of commits
`7b7b88e`, `17f7167` and `cb402d0` (with `f063222`), and on the RTL of `f8f86ec` from the flow of
commits `6f25fd9`, `bf5b6d3`, `104de13` and `4a087e6`; the earlier top's routed figures come
from the RTL of commit `5a4ec5d` and the flow of commits `2e38fa9`,
`c2034a4`, `cd709fb`, `ea4e231`, `8c22497` and `dc970df`, each from the run
it names. The tops' figures of the flow of commit `5fdca49` were measured
with the partitions of flow `bc69093` (runs/2026-12-28_top_diodes.rst);
every other top figure with the partition of flow `8c53a22`, before its
SRAM pin diodes, whose pins and outline are unchanged.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Vector interval | 4 cycles | 4.000 cycles | partition sign-off, bench test=workload |
| Fixed latency | at most 48 cycles | 40 cycles on every vector | partition sign-off, bench test=workload |
| Bench, coverage, mutants on RTL | all pass | pass at both levels (top: 16 of 16 runs, 3 surviving mutants within the bar) | partition sign-off; `make ci-bench-top` |
| Partition cells | 34,000 setting, 1.5x allowed | 38,873 synthesized | partition sign-off (size), runs/2026-12-28_antenna_gds.rst |
| Top cells | 26,000 setting, 1.5x allowed | 22,165 synthesized (21,071 without buffers) | `make synth-all` (flow of commit `6d24dd0`) |
| Partition utilization | 53% | 52.93% placed, 57.56% finished | `make check-utilization`, runs/2026-12-28_antenna_gds.rst, section 5 |
| Partition setup, slow, extracted | 0 | +0.3980 ns | partition sign-off (flow `bc69093`), runs/2026-12-28_antenna_gds.rst |
| Partition hold, fast, extracted | 0 | +0.1008 ns | partition sign-off (flow `bc69093`) |
| Partition routing, DRC, LVS | 0 DRC, 0 antenna, LVS clean | all pass; DRC 0 (862 rules, 2,261 s) | partition sign-off (flow `bc69093`) |
| Partition antenna on the GDS, macros included | 0 (ratio 200) | **0** markers (flow `d20cf60`: 10 gates in the weight SRAMs, up to 263.5) | `make check-antenna-gds-part`, runs/2026-12-28_antenna_gds.rst, sections 1 and 2 |
| Partition IR drop, power | 1.5% | 0.103% (1.23 mV); 5.831 mW | partition sign-off (flow `bc69093`) |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks (recorded) | partition sign-off (flow `bc69093`, RTL `f8f86ec`), runs/2026-12-28_antenna_gds.rst |
| Partition repeatability | identical rebuild | identical on the previous outline (three builds on two machines); on this outline (flow `bc69093`, one machine) the global-route, detailed-route and route-stage databases rebuilt byte-identical in a folder of their own, so the later stages' inputs are the same | runs/2026-12-23_outline.rst, runs/2026-12-24_top.rst, runs/2026-12-28_antenna_gds.rst, section 2 |
| Partition die area | at most 1,720,000 um2 | 1,708,414 um2 | partition floorplan report |
| Top die area | at most 9,000,000 um2 | 8,959,304 um2 | top floorplan report |
| Outline ratio | 1.6:1 | 1.600 (3,786.24 x 2,366.28 um) | top floorplan report |
| Channels | at most 40 um | 39.84 and 39.90 um; `make check-channels` passes on the routed top | top floorplan report; own check on the route stage's database |
| Top global-route overflow | 0 | flow `5fdca49`, partitions of flow `bc69093`: late change's top **0** at every route; frozen top 0 at the first route and after the first repair round, **499** after the second, stage stops. Earlier **0** (flows `e66e80d`, `cd4f4ab`, `2e38fa9`, `cd709fb`, `ea4e231` and, at both tops on the RTL of `7b7b88e`, `cb402d0`) | runs/2026-12-28_top_diodes.rst, sections 3 and 4; runs/2026-12-24_correction.rst, runs/2026-12-25_route.rst, runs/2026-12-25_ties.rst, runs/2026-12-27_route_hotspot.rst |
| Top setup, hold after global route | 0 | RTL `7b7b88e`, flow `5fdca49` (partitions of flow `bc69093`): late change's top **-0.270 ns** slow (TNS -1.49 ns), hold met; frozen top not reached (stage stops). Flow `cb402d0`: frozen top **-0.271 ns** slow, hold met; late change's top **-0.339 ns** and -0.049 ns fast. Flow `17f7167`: -1.002 / -0.085 ns and -1.155 / -0.045 ns; flow `7b7b88e`: -7.291 ns (40 nets detoured at the correction SRAM's gap) and -1.032 / -0.013 ns. RTL `f8f86ec`, flow `4a087e6`: -0.505 / +0.018 ns and -0.263 / +0.043 ns; flow `bf5b6d3`: -1.008 / -0.062 ns and -1.124 / -0.001 ns | runs/2026-12-28_top_diodes.rst, section 4; runs/2026-12-27_route_hotspot.rst, sections 2 and 5; runs/2026-12-26_groute_rebuffers.rst, sections 2, 4 and 5; runs/2026-12-26_top_route.rst, section 5 |
| Top detailed route | 0 violations | RTL `7b7b88e`, flow `5fdca49` (partitions of flow `bc69093`): late change's top 1,825 after eight of 14 iterations, all in the east strip (running when written). Flow `17f7167`: both tops stopped unfinished (frozen top 6,617 after seven iterations in 3 h 37 min; late change's top 20,628 after four); flow `cb402d0`: frozen top 7 after 14 iterations, continued route at 2 when stopped; late change's top 57 after 14. Late change's top on the RTL of `7b7b88e` (flow `7b7b88e`): 8 after 14 iterations, **0** after the continued route and each antenna round (one net over the antenna rule); its first routed-repair round (flow `17f7167`) **0**, no antenna net. Flow `6f25fd9` (RTL `f8f86ec`): 17, then 0. Earlier RTL, build A (flow `8c22497`): 142, then **0** | runs/2026-12-28_top_diodes.rst, section 6; runs/2026-12-27_route_hotspot.rst, sections 2 and 5; runs/2026-12-26_groute_rebuffers.rst, section 4; runs/2026-12-26_top_route.rst, section 4; runs/2026-12-26_continue.rst |
| Top routing, antenna (sign-off) | 0 violations | routing **pass** (0 violations, 0 opens, 0 shorts); antenna **1 net** (station_data[106], 391.5 against 200) | sign-off `--only` on the route stage's database, runs/2026-12-26_continue.rst, section 4 |
| Top IR drop, power | 1.5% | **1.388%** VSS, 0.487% VDD; 61.71 mW | same |
| Top DRC, LVS | 0, clean | DRC: one rule fails, 6,144 markers, all on the kit's own off-grid Metal1 pin shapes in the eight SRAMs inside the partitions ('tool:' row; `make check-offgrid` passes); LVS **clean** (11 of 11) | same |
| Top setup, hold (extracted) | 0 | late change's top, RTL `7b7b88e`, route stage before routed repair: **-0.632 ns** slow, **-0.069 ns** fast. After its routed repair, final stage: **-5.310 ns** slow (a 1.216 pF repeater net), +0.045 ns fast. Earlier RTL, build A: **-1.322 ns** slow, **-0.047 ns** fast, recovery -0.289 ns, before routed repair | runs/2026-12-26_groute_rebuffers.rst, section 4; runs/2026-12-26_continue.rst |
| Top clocks, electrical | 0.5 ns port skew, 150 ps, 2.507 ns | port skew **0.824 ns**, clock slew 155 ps, slew 4.401 ns, SRAM output 68.7 fF against 64 | sign-off `--only` on build A's route stage database, runs/2026-12-26_continue.rst, section 4 |
| Flat timing | 0 | setup **-1.451 ns**, hold **-0.167 ns** (slow), -0.087 ns (fast), before routed repair | `make check-flat-timing` on the route stage's database |
| Top port clocks, EM, scan shift | 0.5 ns, 1.0, all chains | port clocks **1.098 ns** (out_data; 0.428 ns after the tree with commit `dc970df`), EM **0.516**, scan shift **21 of 21** chains | own checks on the route stage's database; tree stage of commit `dc970df` |
| Scan chains | none over 1,000 flops | 4 chains in the partition, shift passes | `make check-scan` (partition) |
| Late change, instances changed | at most 5% | 1,651 of 46,147 (3.58%) | `make eco-final` (flow `bc69093`), runs/2026-12-28_antenna_gds.rst, section 4 |
| Late change, setup and hold | 0 | +0.365 ns, +0.101 ns (flow's final reports) | `make eco-final` (flow `bc69093`), runs/2026-12-28_antenna_gds.rst, section 4 |
| Late change, antenna on the GDS | 0 (ratio 200) | **0** markers | `make eco-check-antenna-gds-part` (flow `bc69093`) |
| Late change, sign-off | SIGNOFF PASS | **SIGNOFF PASS** (partition level), 31 checks (recorded), the macro fault among its faults | ECO sign-off (flow `bc69093`), runs/2026-12-28_antenna_gds.rst, section 5 |
| Late change, macros | unchanged | 4 of 4 unchanged | `make check-macros` on the routed pair |

Open items:

- Top timing: the correction multiplier (-0.27 and -0.34 ns at the
  global-route stage with the SRAM above the channel, -0.5 to -1.2 ns
  before, varying between placements of nearly the same netlist), and no
  top build has met setup after routing. A region holding
  the multiplier together left its worst path at 7.5 ns of logic and
  fanout and overflowed global route (runs/2026-12-26_top_route.rst,
  section 7): the 29 x 7 bit products and their sums take most of a cycle
  at the slow corner. The global-route stage's antenna step ends with a
  design repair on placement parasitics and no timing repair, which cost
  the late change's top 0.52 ns (runs/2026-12-26_groute_rebuffers.rst,
  section 4).
- Top route, routed repair (whose second round at the top first runs
  with commit `f063222`), final stage, whole sign-off, flat timing and
  own checks on the RTL of `7b7b88e`, at both tops, on the floorplan of
  commit `cb402d0`. On the late change's top (flow `7b7b88e`) the
  detailed route, continued route and route stage took 2 h 9 min
  together, and on the floorplan of `cb402d0` both tops' detailed routes
  ended at 7 and 57 violations in about 1.5 h each; on the flow of
  `17f7167` neither top's detailed route could finish in a session, held up by a hot spot in the east strip beside
  the SRAM that density alone does not explain
  (runs/2026-12-27_route_hotspot.rst, section 3).
- The tree stage's leaf balance chases a mean that its own delays raise,
  bounded only by 16 delay buffers a leaf: on the late change's top on
  the flow of `17f7167` it put in 1,599 delay buffers, against 16 to 82
  on the other builds of the same record (section 3).
- The earlier top's misses on signoff/pending (measured on build A,
  before routed repair): recovery at the out_data registers' resets,
  hold at scan inputs, clk port skew (answered at the tree stage by
  commit `dc970df`; design review O21), clock slew 155 ps, a nor4_1
  slew, the correction SRAM's A_DOUT[27] load, station_data[106]'s
  antenna ratio; not yet measured on the fixed RTL.
- Top DRC: sign-off's rule metal1_pin_Offgrid fails on the kit's own
  SRAM layout inside the partitions; the row on signoff/pending starts
  with 'tool:', and `make check-offgrid` stands in for it. Not tried
  again with sign-off 1.6d: no top GDS on the current flow has been
  written.
- Late change: the four-state reset simulation of its RTL, and the
  top's hand-off files; release 1.0.
- Antennas and global route at the top: the global-route stage places a
  diode beside each input of the partitions and of the correction SRAM
  and beside each gate that a partition's output drives; the SRAM's tied
  inputs count their tie cell, its outputs' loads the diffusion area in its
  LEF (commit `5fdca49`). The frozen top's global-route stage stops in its
  repair rounds (above; every trial's congestion lay in the east strip
  beside the SRAM's pin edge, which is full: with two free sites kept
  beside each of its cells, the placement stage's legalization fails),
  and `make check-antenna-gds-top` has not
  run on a top GDS (runs/2026-12-28_top_diodes.rst, section 7).
- The partition's `rtl` check leaves 370 of 11,699 compare points to
  random cycles rather than proof. The top's DRC runs without the kit's
  extra rules, as a release run does at this size.

## Tools

The project needs these installed tools: the `signoff` command (version
1.6d), which is the project's sign-off; Yosys with `read_slang`; OpenROAD
with OpenSTA; Verilator 5; Icarus Verilog 13; KLayout; Python 3.11 with
NumPy, pytest and Pillow (Pillow only for `make pictures`); and the IHP
SG13G2 kit in `$PDK_ROOT` with the flow platform in `$FLOW_HOME`.
`.ci/run` installs the Python and Debian packages that it uses.

## Test command

    make ci

It runs the model's unit tests, the four-state reset simulation, the GDS
antenna check on three small generated layouts of known result, the bench
with coverage and mutants at both levels (`signoff run --only
lock,design,bench,coverage,mutants`), the partition through global placement
with the floorplan check, the partition's scan stitching with its chain
check and a shift simulation through every chain, and `signoff run --early`
on the placed partition and the synthesized top. The last line counts the
steps that passed and failed.

## Build

| Command | Result |
|---|---|
| `make synth-all` | both netlists, `build/<level>/1_synth.v` |
| `make garda_part-place` | partition floorplan, grid and placement |
| `make garda_part-views` | partition LEF and Liberty, one corner per session |
| `make garda_rfi-place` | top floorplan, grid and placement |
| `make garda_rfi-groute` | top global route and channel congestion map |
| `make garda_part-final`, `make garda_rfi-final` | scan, clock tree, routing, repair on extracted parasitics, fill and GDS of a level |
| `make eco` | the late change as an ECO on the closed partition, and the top on its views |
| `make handoff` | hand-off views of the frozen design and the ECO, in `build/handoff` |
| `make signoff` | both levels and the ECO to GDS, the whole `signoff run` of all four configurations, and the own checks of the frozen design and of the ECO |
| `make own-checks` | the project's own checks of the finished layout (below) |
| `make power-feeds` | the top's supply feed points for sign-off, `signoff/garda_rfi.feeds.toml` |
| `make pictures` | reduced layout pictures in `runs/images` |

Stages rebuild when the content of their inputs changes. `build` may be a
link to a folder outside the checkout.

The route and routed-repair stages stop on any detailed-route violation
they leave. `make ... ROUTE_KEEP_VIOLATIONS=1` keeps such a database and
goes on, so that timing, power and the other checks can be measured on
it; sign-off's routing check then fails on the violations. The top's
detailed route runs in two stages: `5_2_droute` (14 iterations) and
`5_2_continue`, a second detailed route of up to 30 iterations on the
first one's database, at 6 threads. The other stages run at FLOW_THREADS
(8 by default; NUM_THREADS does not set them), the top's tree at 1. The
top's routed repair repairs antennas in a session of its own.

## Own checks

`signoff` is the project's sign-off. These short scripts cover only what it
does not check, and each has been seen to fail on a bad input kept in
`tests/faults/` (the GDS antenna check on the layouts that
`tests/cases/antenna_gds/gen_antenna_gds.py` writes, in `make ci-antenna`).

| Target | Check |
|---|---|
| `make ci-reset` | four-state Icarus simulation: no control output unknown after reset |
| `make check-scan` | shift through every chain of both routed netlists (Verilator) |
| `make check-utilization` | partition utilization, cells and macros over the core, placed (`check-utilization-place`) and finished (`check-utilization-final`) |
| `make check-channels` | the 2 x 2 array and its channels at the top |
| `make check-port-clocks` | insertion delay and skew of the registers on port paths |
| `make check-em` | supply currents against the technology LEF's DC current limits |
| `make check-flat-timing` | timing across both levels with extracted parasitics, both modes at slow and fast |
| `make check-offgrid` | Metal1 pin shapes of the top's GDS on the 5 nm grid, partitions included, the kit's SRAMs left out; stands in for sign-off's rule metal1_pin_Offgrid at the top (signoff/pending, a 'tool:' row) |
| `make check-antenna-gds` | antenna ratios on each level's GDS, the macros' metal and gates included, by a stricter copy of the kit's antenna deck made at run time, in which a diode or driver counts only from the metal layer that joins it to the gate; stands in for sign-off's antenna check, which sees neither (signoff/pending, a 'tool:' row). `check-antenna-gds-part` and `-top` run one level (about 8 minutes at 3 threads for the partition), `eco-check-antenna-gds-part` the late change's partition |
| `make eco-count` | instances that the ECO added, removed or resized, at most 5% of the closed partition's |
| `make check-macros` | every macro of the closed partition and top (SRAMs and partitions) against the ECO's: the same instances, each with its master, location and orientation |

On the finished partition (RTL of commit `f8f86ec`, flow of commit
`bc69093`) all pass: scan shift through all four chains of the routed
netlist, utilization 52.93% placed and 57.56% finished, port-register skew
within 0.093 ns of the mean at slow, electromigration at 0.233 of the
limit at worst, and the GDS antenna check (0 markers). On the late
change's partition, scan shift, utilization (58.91%), port clocks (0.087
ns), electromigration (0.233), the GDS antenna check (0 markers) and the
macro check pass. The four-state reset
simulation runs in CI. On the top's routed database before routed repair
(flow of commit `8c22497`, runs/2026-12-26_continue.rst, section 4):
channels, electromigration (0.516), scan shift (21 of 21 chains) and the
off-grid check (6,931,461 Metal1 pin shapes, none off the grid) pass;
port clocks (1.098 ns) and flat timing fail. On the fixed RTL the port
clock check reads 0.752 ns at the frozen top's global-route stage (flow
`bf5b6d3`, estimated parasitics), on the correction multiplier's
registers (runs/2026-12-26_top_route.rst, section 8). The off-grid check has no
bad input in `tests/faults/`: it was seen to fail on that GDS with the
kit's SRAMs not left out, on the kit's own off-grid pin shapes.

`make own-checks` runs the checks of the table on the frozen design.
`make own-checks-eco` runs the change count, the macro check and the
same checks on the ECO's databases in `build/eco` (`make eco-check-scan`
and so on, with reports in `build/eco/checks`). The ECO has no placement
stage of its own, so only the finished partition's utilization is checked
there. The four-state reset simulation does not run on the ECO's patched
RTL, because Icarus 13 does not read the streaming concatenation of the
late change's sequencer ("sorry: Streaming concatenation not supported").
`make signoff` runs both sets.

The macro check is needed because sign-off's frozen check has no key for
macros alone. It compares the routed databases of each level, and writes
`build/checks/macros_garda_part.rpt` and `macros_garda_rfi.rpt`. On a
floorplan database of the partition it passed against the database
itself (4 macros unchanged) and failed on the copy that
`tests/faults/macro_moved.tcl` writes, in which one SRAM is moved 2 um
north. On the routed partition and its late change it passes (4 of 4);
the top's pair has not run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers, `part/` partition, `top/` top level |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the convergence case |
| `tests/` | model tests, generated bench cases and their generator, reset check, fault patches |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and level settings |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
