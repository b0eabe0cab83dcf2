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

![Routed top level](runs/images/garda_rfi_final.png)

## Status

The design is **not signed off**. The partition `garda_part` has passed
its whole sign-off run (SIGNOFF PASS, figures written by `signoff run
--record` to runs/signoff.csv). The top `garda_rfi` has been routed to GDS
and has had two whole sign-off runs on the same layout. The second is
**SIGNOFF FAIL** on one check, crossings, whose configuration entry for
rst_n into the partitions stood behind the reset entry; moved ahead of it,
the check passes alone (`signoff run --only crossings`), and a whole run
with it has not been made. Every other miss is open on signoff/pending
with its figure. The RTL is frozen at commit
`a23be56` (specification, section 8.3). Unless a row says otherwise, the
figures come from the RTL of commit `a23be56` and the flow of commit
`362e668`, each from the run it names.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Vector interval | 4 cycles | 4.000 cycles | bench test=workload |
| Fixed latency | at most 48 cycles | 40 cycles on every vector | bench test=workload |
| Bench runs on RTL | all pass | 12 of 12, both levels | `make ci-bench-part ci-bench-top` |
| RTL coverage | 90% lines and branches | passes at both levels | `make ci-bench-*` |
| Mutants | 26 of 30, 14 of 20 control | top 28/30, 18/20; partition 28/30, 20/20 | `make ci-bench-*` |
| Partition cells | 34,000 setting, 1.5x allowed | 38,880 synthesized, 45,171 finished | runs/2026-12-22_full_part.rst |
| Top cells | 26,000 setting, 1.5x allowed | 20,953 synthesized (19,638 without buffers) | runs/2026-12-22_place_top.rst |
| Partition utilization | 53% | 52.96% placed, 57.58% finished | runs/2026-12-22_full_part.rst |
| Partition setup, slow, extracted | 0 | +0.275 ns | runs/2026-12-22_full_part.rst |
| Partition hold, fast, extracted | 0 | +0.120 ns | runs/2026-12-22_full_part.rst |
| Partition routing | 0 DRC, 0 antenna | 0, 0 | runs/2026-12-22_full_part.rst |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS** (`signoff run signoff/garda_part.toml --record`) | runs/2026-12-22_full_part.rst |
| Top global-route overflow | 0 | 0 after the tree and after repair | runs/2026-12-23_route_top.rst |
| Top clock taps | balanced | within 0.10 ns (fast) and 0.59 ns (slow) after the tree | runs/2026-12-23_route_top.rst |
| Top setup, slow, extracted | 0 | **-3.633 ns**, TNS -32.68 ns (43 endpoints) | runs/2026-12-23_route_top.rst |
| Top hold, fast, extracted | 0 | **-0.106 ns** (2 endpoints) | runs/2026-12-23_route_top.rst |
| Top routing | 0 DRC, 0 antenna | router DRC 0, **1 antenna net** | runs/2026-12-23_route_top.rst |
| Top sign-off | SIGNOFF PASS | **SIGNOFF FAIL** on crossings alone: 24 checks pass (drc, lvs, ir at 1.46%, levels, structure among them), 6 open on signoff/pending | runs/2026-12-23_route_top.rst |
| Outline ratio | 1.6:1 | 1.600 (4,312.32 x 2,695.14 um) | specification 8.3 |
| Channels | at most 40 um | 39.84 and 39.90 um | `make check-channels` |
| Scan chains | none over 1,000 flops | 872, 871 in the partition; 680 and 96 at the top | runs/2026-12-22_full_part.rst |

Open items:

- Top timing: setup -3.633 ns at the slow corner, from u_part1's `beam_`
  outputs to the south band's return stations (routed round the band) and
  in the correction multiplier, whose product registers stand 700 um from
  their last gate. Hold misses by 0.056 to 0.106 ns on a scan input path.
  In shift mode the reset bypass from rst_n to s_axi_arready misses its
  output budget by 6.65 ns, since the flow leaves that path untimed.
- Top electrical: 81 slew and 43 capacitance misses on long wires from the
  west strip, which repair at the top leaves unbuffered (it has no
  wire-length limit). Port skew 1.19 ns at the slow corner on the
  cfg_req_data registers.
- Top gatesim: every run from the all-ones start stops on the two-port SRAM
  model's collision assertion before reset; the random starts pass.
- One antenna violation (station_data[92]), and one Metal1 rail 4% over its
  DC current limit in the rows at the south end of the vertical channel.
- The crossing entry for rst_n into the partitions now stands ahead of the
  reset entry; the crossings check passes with it alone, but no whole run of
  the top has been made with it.
- The partition's clock-tree stage is not bit-exact from run to run at 8
  threads: of three runs on the same input, one flipped 7 delay buffers,
  and the routing after it differs. The signed-off partition is the layout
  built on 2026-12-22; a rebuild from this checkout gives a close but
  different one, which needs its own sign-off run.
- The partition's `rtl` check leaves 370 of 11,699 compare points to random
  cycles rather than proof, and DRC ran without the density rules. The top's
  DRC runs without the kit's extra rules, as a release run does at this
  size.
- The late change (leaky LMS), whose rounding rule is in section 9.1 of the
  specification.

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
| `make garda_part-final`, `make garda_rfi-final` | scan, clock tree, routing, fill and GDS of a level |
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

On the finished partition all pass (scan shift through all four chains of
the routed netlist, utilization 52.96% placed and 57.58% finished,
port-register skew within 0.133 ns at slow, electromigration at 0.293 of
the limit at worst). On the routed top (flow of commit `362e668`), channels
and the scan shift through all 21 chains pass, and three fail: port clocks
(1.583 ns from the mean at slow, limit 0.5 ns), electromigration (one
Metal1 rail at 1.042 of its limit) and flat timing (setup -3.814 ns, hold
-0.056 ns at the fast corner inside u_part0's input stage). Each miss is in
signoff/pending.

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
