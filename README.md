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

![Placed top level](runs/images/garda_rfi_place.png)

## Status

The design is **not signed off**. The RTL, testbench, reference model,
constraints and the flow through placement (and global routing at the top)
are in place. Clock trees, scan stitching, detailed routing, GDS and the
whole `signoff run` at either level have not been run yet, and the RTL is
not frozen. The figures below come from the RTL, bench and flow of commit
`df4f645`, each from the run it names.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Vector interval | 4 cycles | 4.000 cycles | bench test=workload |
| Fixed latency | at most 48 cycles | 40 cycles on every vector | bench test=workload |
| Bench runs on RTL | all pass | 12 of 12, both levels | `make ci-bench-part ci-bench-top` |
| RTL coverage | 90% lines and branches | passes at both levels | `make ci-bench-*` |
| Mutants | 26 of 30, 14 of 20 control | top 28/30, 18/20; partition 28/30, 20/20 | `make ci-bench-*` |
| Partition cells | 34,000 setting, 1.5x allowed | 38,880 synthesized, 40,344 placed | runs/2026-12-22_synth_first.rst |
| Top cells | 26,000 setting, 1.5x allowed | 19,852 synthesized | runs/2026-12-22_synth_first.rst |
| Partition utilization | 53% | 52.96% placed | runs/2026-12-22_place_part.rst |
| Partition setup, slow corner, placed | within 5% of 7.518 ns | WNS 0, worst slack +0.31 ns | runs/2026-12-22_place_part.rst |
| Top setup, slow corner, placed | within 5% of 7.518 ns | **missed**: WNS -2.73 ns placed, -2.58 ns at global route | runs/2026-12-22_place_top.rst |
| Top global-route overflow | 0 | 0 | runs/2026-12-22_place_top.rst |
| Outline ratio | 1.6:1 | 1.600 (4,312.32 x 2,695.14 um trial) | runs/2026-12-22_place_top.rst |
| Hold, fast corner | met after the tree | not run | |
| IR drop | 1.5% per level | not run | |
| DRC, LVS | clean | not run | |

Open items: the top's placed setup timing, whose worst paths cross the die
(the return merge, test_mode to the partitions and the reset bound through
the reset bypass, see the top's run record); clock trees, scan stitching,
routing, GDS and sign-off of both levels; flat timing across both levels; the outline, which is fixed at RTL
freeze; the late change (leaky LMS), whose rounding rule is specified in
section 9.1 of the specification.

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
with the floorplan and scan-target check, and `signoff run --early` on the
placed partition and the synthesized top. The last line counts the steps
that passed and failed.

## Build

| Command | Result |
|---|---|
| `make synth-all` | both netlists, `build/<level>/1_synth.v` |
| `make garda_part-place` | partition floorplan, grid and placement |
| `make garda_part-views` | partition LEF and Liberty, one corner per session |
| `make garda_rfi-place` | top floorplan, grid and placement |
| `make garda_rfi-groute` | top global route and channel congestion map |
| `make pictures` | reduced layout pictures in `runs/images` |

Stages rebuild when the content of their inputs changes. `build` may be a
link to a folder outside the checkout.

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
