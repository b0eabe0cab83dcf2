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

The picture is the placed top (flow of commit `c6a9b8f`, placement at 6
threads); the top has not been routed on this outline.

## Status

The design is **not signed off**. The outline was reshaped after the first
full pass (specification, section 8; design review, section 2): the
partition keeps its frozen core area and takes the width that makes the
2 x 2 array fill the 1.6:1 die, so the top die fell from 11.62 to 8.96 mm2.

- The partition `garda_part` passes its whole sign-off run (**SIGNOFF
  PASS**, 30 checks, run at commit `b689881` on the partition flow of
  commit `19c0ef5`; figures recorded in runs/signoff.csv) and every own
  check of its level. Three builds from synthesis, on two machines, gave
  bit-identical databases at every stage.
- The top `garda_rfi` is placed and its tree built, but its global route
  does not converge. The horizontal channel's overflow is cured: the two
  east partitions now share one vector bus (RTL change of commit
  `5a4ec5d`), the channels hold no logic, repeater chains are laid around
  the partitions and the partitions' chains leave by the array's ends
  (commits `b689881` to `a18daf3`). The overflow after three rounds on the
  tree stage fell from 4,591 to 1,579 and now lies in the 100 um west strip
  at the channel's height (runs/2026-12-24_top.rst). The top has no routed
  database on the new outline, so its sign-off run, flat timing, port
  clocks, electromigration and channels were not run on it. Its last
  sign-off figures, from the first outline (flow `008cb02`), stay in
  runs/signoff.csv and on signoff/pending.
- The late change (leaky LMS) is built as an ECO by `make eco` (eco/), and
  is not closed (open items below).

The RTL is frozen at commit `a23be56` (specification, section 8.3), with
three changes since, each for a reason from a report (commits `a8d568f`,
`8e3e881` and `5a4ec5d`). Unless a row says otherwise, the figures come
from the RTL of commit `5a4ec5d` and the flow of commit `19c0ef5`
(partition) or `a18daf3` (top), each from the run it names.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Vector interval | 4 cycles | 4.000 cycles | partition sign-off, bench test=workload |
| Fixed latency | at most 48 cycles | 40 cycles on every vector | partition sign-off, bench test=workload |
| Bench, coverage, mutants on RTL | all pass | pass at both levels (top: 16 of 16 runs, 3 surviving mutants within the bar) | partition sign-off; `make ci-bench-top` |
| Partition cells | 34,000 setting, 1.5x allowed | 38,880 synthesized, 44,909 finished | runs/2026-12-23_outline.rst |
| Top cells | 26,000 setting, 1.5x allowed | 20,874 synthesized (19,539 without buffers) | `make synth-all` (commit `5a4ec5d`) |
| Partition utilization | 53% | 52.80% placed, 57.16% finished | `make check-utilization` |
| Partition setup, slow, extracted | 0 | +0.018 ns (sign-off) | runs/2026-12-23_outline.rst |
| Partition hold, fast, extracted | 0 | +0.099 ns (sign-off) | runs/2026-12-23_outline.rst |
| Partition routing | 0 DRC, 0 antenna | 0, 0 | runs/2026-12-23_outline.rst |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks | runs/2026-12-24_top.rst |
| Partition repeatability | identical rebuild | every stage bit-identical in three builds on two machines | runs/2026-12-23_outline.rst, runs/2026-12-24_top.rst |
| Partition die area | at most 1,720,000 um2 | 1,710,379 um2 | partition floorplan report |
| Top die area | at most 9,000,000 um2 | 8,959,304 um2 | `make garda_rfi-check-floorplan` |
| Outline ratio | 1.6:1 | 1.600 (3,786.24 x 2,366.28 um) | `make garda_rfi-check-floorplan` |
| Channels | at most 40 um | 39.84 and 39.90 um (placed top) | `make garda_rfi-check-floorplan` |
| Top setup, placement and tree | 0 | -0.38 ns placed, -0.068 ns after the tree (flow `b689881`) | runs/2026-12-24_top.rst |
| Top global-route overflow | 0 | **not converged** (flows `b689881`, `c6a9b8f`); 1,579 after three rounds on the tree stage (flow `a18daf3`; 4,591 with the RTL change alone) | runs/2026-12-24_top.rst |
| Top timing, routing, IR, DRC, LVS | sign-off limits | **not measured on this outline** | signoff/pending |
| Flat timing, top port clocks, top EM | 0, 0.5 ns, 1.0 | **not measured on this outline** | signoff/pending |
| Scan chains | none over 1,000 flops | 872, 872, 871, 871 in the partition | `make check-scan` (partition) |
| Late change, instances changed | at most 5% | 1,672 of 44,913 (3.72%) | `make eco-final`, runs/2026-12-24_eco.rst |
| Late change, setup and hold | 0 | **-0.038 ns** (TNS -0.093 ns, 4 endpoints of the closed configuration read path), hold +0.115 ns | `make eco-final` (4 threads), runs/2026-12-24_eco.rst |

Open items:

- Top global route: with one vector bus for the east pair and the
  placement fixes, the channels are within their capacity in the trial
  routes, but the 100 um west strip at the channel's height is not: about
  440 nets cross it vertically against about 390 tracks, since it holds
  the stream pins, the ingress registers, both pairs' stations and their
  buses. The flow's global route did not converge in two runs. The next
  step (run record, section 5) is a wider west strip within the die-area
  goal, which changes the partition's outline.
- Everything the top's routed database would show: timing, electrical,
  clocks, IR and EM, DRC and LVS, flat timing and port clocks. The figures
  of the first outline (flow `008cb02`) stand on signoff/pending.
- The late change (leaky LMS, specification section 9.1) is built by
  `make eco` on the closed partition: it changes 1,672 instances (3.72%,
  limit 5%), routes with 0 DRC and 0 antenna faults, and its final setup
  is -0.038 ns at slow (TNS -0.093 ns), hold +0.115 ns. The miss is on the
  closed design's own configuration read path (+0.018 ns when closed),
  whose sequencer nets the ECO's detailed route rerouted. Its bench passes
  on the patched RTL (12 of 12 runs) and its sign-off items design, bench,
  gatesim (24 of 24), structure, frozen, placement, goals and faults pass
  on the ECO's netlists. Equivalence against the patched RTL, the ECO
  levels' whole sign-off runs, the ECO top and the hand-off views have not
  run.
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

On the finished partition (flow of commit `19c0ef5`) all pass: scan shift
through all four chains of the routed netlist, utilization 52.80% placed and
57.16% finished, port-register skew within 0.213 ns of the mean at slow, and
electromigration at 0.385 of the limit at worst. The four-state reset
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
