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

![Placed top level on the new outline](runs/images/garda_rfi_place.png)

The picture is the placed top (flow of commit `ea4e231`, build A at 8
threads; runs/2026-12-25_ties.rst, section 3).

## Status

The design is **not signed off**. The outline was reshaped after the first
full pass (specification, section 8; design review, section 2): the
partition keeps its frozen core area and takes the width that makes the
2 x 2 array fill the 1.6:1 die, so the top die fell from 11.62 to 8.96 mm2.
The west strip was then widened from 100 to 160 um at the bands' expense
(commit `02b03a5`, design review row O11), which made the partition
1,625.76 x 1,050.84 um and kept the die's size.

- The partition `garda_part` was rebuilt on that outline (8 threads) and
  is **SIGNOFF PASS** (29 checks, recorded) on the flow of commit `e242ea9`,
  whose routed repair runs a second round on the extraction of the nets
  that the first routed again: setup +0.2323 ns (slow), hold +0.0897 ns
  (fast), DRC 0 with the kit's extra rules (7,817 s), LVS clean, IR drop
  0.126%, power 6.017 mW, 44,938 cells at 57.23%
  (runs/2026-12-24_west_strip.rst). Its own checks pass on that database:
  scan shift through all four chains, utilization 52.83% placed and
  57.23% finished, port-register skew within 0.267 ns of the mean at slow,
  electromigration at 0.386 of the limit. With one repair round (commit
  `02b03a5`) slack had missed by 0.000719 ns on one endpoint.
- The top `garda_rfi` was rebuilt at the flow's 8 threads (tree at 1) on
  the flow of commit `ea4e231` (runs/2026-12-25_ties.rst), which adds to
  the flow of commits `6d24dd0` and `cd709fb` (no Booth multipliers at the
  top, a buffer of its own for the reset pin's far load, no wider-spacing
  rule on the tree, one free site each side of every east-strip cell at
  placement; runs/2026-12-25_east_strip.rst) one change: before each
  legalization of the placement and tree stages every tie cell moves to
  its loads. Global placement had put the correction SRAM's 109 test-input
  tie cells at the die's east edge, 180 um from their pins, and the top's
  tie nets had grown to 89,015 um at global route; they now come to
  28,346 um (design review O19). Placement -0.09 ns, tree -0.027 /
  +0.041 ns, global-route stage **-0.300 ns** (TNS -1.11 ns, slow,
  global-route parasitics, the complex multiplier) and **+0.031 ns** hold
  (fast), overflow 0, in 647 s.
- The top's detailed route is **not clean** yet. On that build (8
  threads, ends after 14 iterations) the router read 39,674 violations
  after its first iteration, 465 after its tenth and 142 at its end
  (3 h 31 min), 8% to 63% fewer than the same flow without the tie move
  (43,287 to 845 in ten iterations), and more than flow `2e38fa9` with
  Booth multipliers (37,709 to 21). Of the 142, 139 are on Metal2, 129 of
  them between y = 1,300 and 1,480 um, within 140 um east of the
  correction SRAM's pin edge, in front of the upper half of its data
  pins, where the cells fill 0.77 of the area and a sixth of them are
  repeaters of nets that pass through (design review O17). The mending
  stage was running on it when the work landed: three antenna-repair
  rounds (171, 4 and 1 diodes) and their bounded routes left 89, 140 and
  179 violations, and its first mending round (50 nets) stood at 346
  after four iterations. A placement density of
  0.60, a quarter of the zone in front of the SRAM held by fixed cells
  during global placement, and the partition's routing adjustments over
  the east strip were tried again on this flow and each cost more than
  it could gain; the Booth multipliers with the tie move routed no better
  than build A in the first four iterations (runs/2026-12-25_ties.rst,
  sections 2, 3 and 5).
- The routed repair stopped with RSZ-0074 where the resizer builds a
  net's tree from its global route (design review O20). On the top it now
  routes every net from the start before its incremental route opens,
  and its setup repair sizes gates only; on the mended database of flow
  `2e38fa9` it then ran through (229 gates resized, 34 hold buffers, 583
  nets routed again to 0 violations; runs/2026-12-25_ties.rst, section 4).
  The top's mending stage, routed repair, final stage, sign-off run, flat
  timing, port clocks, electromigration and channels have not run on a
  clean route of this outline, and its last sign-off figures, from the
  first outline (flow `008cb02`), stay on signoff/pending.
- The top on the ECO partition's views was last built up to global route
  on flow `2e38fa9` (setup -1.447 ns, the rst_n far branch that the
  reset change above answers); it has not been rebuilt on the flow of
  this status.
- The late change (leaky LMS) is built as an ECO by `make eco` (eco/) on
  the signed-off partition (flow of commit `07624b1`): 1,710 of 44,942
  instances changed (3.80%), setup +0.245 ns and hold +0.096 ns in the
  flow's final reports, 0 DRC. New registers whose nearby leaves are full
  now get leaf buffers of their own (18), which cured the clock slew miss
  of the previous ECO run. Its whole sign-off run is **SIGNOFF PASS** (31 checks, recorded;
  setup +0.2445 ns, hold +0.0957 ns, 1,695 cells changed by sign-off's
  count); scan shift (4 chains) and electromigration (0.386) pass on it.
  The partition's hand-off files of both the frozen design and the ECO
  build (`make` of the partition's files under build/handoff); the ECO top
  and the top's hand-off files have not run.

The RTL is frozen at commit `a23be56` (specification, section 8.3), with
three changes since, each for a reason from a report (commits `a8d568f`,
`8e3e881` and `5a4ec5d`). Unless a row says otherwise, the figures come
from the RTL of commit `5a4ec5d` and the flow of commit `e242ea9`
(partition), `07624b1` (ECO) or `2e38fa9`, `c2034a4`, `cd709fb` and `ea4e231` (top),
each from the run it names.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Vector interval | 4 cycles | 4.000 cycles | partition sign-off, bench test=workload |
| Fixed latency | at most 48 cycles | 40 cycles on every vector | partition sign-off, bench test=workload |
| Bench, coverage, mutants on RTL | all pass | pass at both levels (top: 16 of 16 runs, 3 surviving mutants within the bar) | partition sign-off; `make ci-bench-top` |
| Partition cells | 34,000 setting, 1.5x allowed | 38,880 synthesized | partition sign-off (size) |
| Top cells | 26,000 setting, 1.5x allowed | 22,165 synthesized (21,071 without buffers) | `make synth-all` (flow of commit `6d24dd0`) |
| Partition utilization | 53% | 52.83% placed, 57.23% finished | `make check-utilization` |
| Partition setup, slow, extracted | 0 | +0.2323 ns | partition sign-off (flow `e242ea9`, recorded) |
| Partition hold, fast, extracted | 0 | +0.0897 ns | partition sign-off (flow `e242ea9`, recorded) |
| Partition routing, DRC, LVS | 0 DRC, 0 antenna, LVS clean | all pass; DRC 0 with the kit's extra rules | partition sign-off (flow `e242ea9`, recorded) |
| Partition IR drop, power | 1.5% | 0.126% (1.508 mV); 6.017 mW | partition sign-off (flow `e242ea9`, recorded) |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | partition sign-off (flow `e242ea9`, recorded), runs/2026-12-24_west_strip.rst |
| Partition repeatability | identical rebuild | identical on the previous outline (three builds on two machines); not repeated on this outline | runs/2026-12-23_outline.rst, runs/2026-12-24_top.rst |
| Partition die area | at most 1,720,000 um2 | 1,708,414 um2 | partition floorplan report |
| Top die area | at most 9,000,000 um2 | 8,959,304 um2 | top floorplan report |
| Outline ratio | 1.6:1 | 1.600 (3,786.24 x 2,366.28 um) | top floorplan report |
| Channels | at most 40 um | 39.84 and 39.90 um | top floorplan report |
| Top global-route overflow | 0 | **0** (flows `e66e80d`, `cd4f4ab`, `2e38fa9`, `cd709fb` and `ea4e231`) | runs/2026-12-24_correction.rst, runs/2026-12-25_route.rst, runs/2026-12-25_ties.rst |
| Top setup, hold after global route | 0 | **-0.300 ns** slow (complex multiplier), **+0.031 ns** fast (flow `ea4e231`, 8 threads); -0.132 ns and -0.014 ns with flow `cd709fb`; -0.671 ns and -0.028 ns with flow `2e38fa9` (2 threads) | runs/2026-12-25_ties.rst, runs/2026-12-25_east_strip.rst |
| Top detailed route | 0 violations | **not clean**: 142 after 14 iterations on build A (flow `ea4e231`, 8 threads); 845 after ten on flow `cd709fb`; on the routed database of flow `2e38fa9` (21) the mending left 3 shorts, and after antenna repair 20 | runs/2026-12-25_ties.rst, runs/2026-12-25_east_strip.rst, runs/2026-12-25_top_routed.rst |
| Top timing, routing, IR, DRC, LVS | sign-off limits | **not measured on this outline** | signoff/pending |
| Flat timing, top port clocks, top EM | 0, 0.5 ns, 1.0 | **not measured on this outline** | signoff/pending |
| Scan chains | none over 1,000 flops | 4 chains in the partition, shift passes | `make check-scan` (partition) |
| Late change, instances changed | at most 5% | 1,710 of 44,942 (3.80%) | `make eco-final` (flow `07624b1`), runs/2026-12-24_eco.rst |
| Late change, setup and hold | 0 | +0.245 ns, +0.096 ns (flow's final reports) | `make eco-final` (flow `07624b1`, 8 threads), runs/2026-12-24_eco.rst |
| Late change, sign-off | SIGNOFF PASS | **SIGNOFF PASS** (partition level), 31 checks | ECO sign-off (flow `07624b1`), runs/2026-12-24_eco.rst |

Open items:

- Top detailed route, mending, routed repair and final stage: not
  finished (above; design reviews O17 to O20). Build A's route left
  142 violations in front of the correction SRAM's pin edge; the
  mending left 3 shorts on the older build's route.
- Top timing: the complex multiplier sets the worst setup path after the
  global-route stage (-0.300 ns on build A, design review O15).
- Everything the top's routed database would show: timing, electrical,
  clocks, IR and EM, DRC and LVS, flat timing and port clocks.
- Late change: the ECO top on the current flow, its sign-off and flat
  timing, and the top's hand-off files; release 1.0.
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

It runs the model's unit tests, the four-state reset simulation, the bench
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
| `make signoff` | both levels to GDS, the whole `signoff run` of each, then the own checks |
| `make own-checks` | the project's own checks of the finished layout (below) |
| `make power-feeds` | the top's supply feed points for sign-off, `signoff/garda_rfi.feeds.toml` |
| `make pictures` | reduced layout pictures in `runs/images` |

Stages rebuild when the content of their inputs changes. `build` may be a
link to a folder outside the checkout.

## Own checks

`signoff` is the project's sign-off. These short scripts cover only what it
does not check, and each has been seen to fail on a bad input kept in
`tests/faults/`.

| Target | Check |
|---|---|
| `make ci-reset` | four-state Icarus simulation: no control output unknown after reset |
| `make check-scan` | shift through every chain of both routed netlists (Verilator) |
| `make check-utilization` | partition utilization, cells and macros over the core |
| `make check-channels` | the 2 x 2 array and its channels at the top |
| `make check-port-clocks` | insertion delay and skew of the registers on port paths |
| `make check-em` | supply currents against the technology LEF's DC current limits |
| `make check-flat-timing` | timing across both levels with extracted parasitics, both modes at slow and fast |

On the finished partition (flow of commit `e242ea9`) all pass: scan shift
through all four chains of the routed netlist, utilization 52.83% placed and
57.23% finished, port-register skew within 0.267 ns of the mean at slow, and
electromigration at 0.386 of the limit at worst. The four-state reset
simulation runs in CI. On the top, only the floorplan check has run on the
new outline (28 of 28 pass on the placed top); the checks of the routed top
wait for a routed database, and their figures from the first outline
(flow `008cb02`) are on signoff/pending.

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
