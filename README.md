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

The design is **not signed off**. The partition `garda_part`, rebuilt from
synthesis with the flow of this checkout, has passed its whole sign-off run
(SIGNOFF PASS, figures written by `signoff run --record` to
runs/signoff.csv). The top `garda_rfi` has been routed to GDS again with a
new clock balance and global route; its whole sign-off run on that layout
ended **SIGNOFF OPEN**: 26 checks pass (drc, lvs, gatesim, crossings,
antenna and levels among them) and ir, slack, clocks and electrical are
open, and the run wrote the top's figures to runs/signoff.csv. Every miss is open on signoff/pending with its figure.
The RTL is frozen at commit `a23be56` (specification, section 8.3); one
change since, for a reason from the gate-level report, moved the two-port
SRAM collision check so that it starts once the reset has acted (commit
`a8d568f`). Unless a row says otherwise, the figures come from the RTL of
commit `a8d568f` and the flow of commit `008cb02` (partition: `5826827`,
whose partition stages are the same), each from the run it names.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Vector interval | 4 cycles | 4.000 cycles | bench test=workload |
| Fixed latency | at most 48 cycles | 40 cycles on every vector | bench test=workload |
| Bench runs on RTL | all pass | 12 of 12, both levels | `make ci-bench-part ci-bench-top` |
| RTL coverage | 90% lines and branches | passes at both levels | `make ci-bench-*` |
| Mutants | 26 of 30, 14 of 20 control | pass at both levels | `make ci-bench-*` |
| Partition cells | 34,000 setting, 1.5x allowed | 38,876 synthesized, 45,096 finished | runs/2026-12-23_close_top.rst |
| Top cells | 26,000 setting, 1.5x allowed | 20,939 synthesized (19,629 without buffers), 30,281 finished | runs/2026-12-23_close_top.rst |
| Partition utilization | 53% | 52.95% placed, 57.55% finished | `make check-utilization` |
| Partition setup, slow, extracted | 0 | +0.421 ns | runs/2026-12-23_close_top.rst |
| Partition hold, fast, extracted | 0 | +0.124 ns | runs/2026-12-23_close_top.rst |
| Partition routing | 0 DRC, 0 antenna | 0, 0 | runs/2026-12-23_close_top.rst |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks (`signoff run signoff/garda_part.toml --record`) | runs/2026-12-23_close_top.rst |
| Top global-route overflow | 0 | 0 after the first route, after a new route and after the last repair | runs/2026-12-23_close_top.rst |
| Top clock taps | balanced | 1.62 to 1.74 ns (fast), 3.56 to 3.86 ns (slow) after the tree | runs/2026-12-23_close_top.rst |
| Top setup, slow, extracted | 0 | **-0.828 ns**, TNS -1.89 ns | runs/2026-12-23_close_top.rst |
| Top hold, fast, extracted | 0 | **-0.079 ns** (slow: -0.112 ns) | runs/2026-12-23_close_top.rst |
| Top routing | 0 DRC, 0 antenna | router DRC 0, antenna 0 | runs/2026-12-23_close_top.rst |
| Top sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: 26 checks pass, 4 open on signoff/pending (ir 3.15%, slack, clocks, electrical) | runs/2026-12-23_close_top.rst |
| Outline ratio | 1.6:1 | 1.600 (4,312.32 x 2,695.14 um) | specification 8.3 |
| Channels | at most 40 um | 39.84 and 39.90 um | `make check-channels` |
| Scan chains | none over 1,000 flops | 872, 871 in the partition; 680 and 96 at the top | `make check-scan` |

Open items:

- Top setup -0.828 ns at the slow corner (8 endpoints): u_part0's and
  u_part1's beam_valid reach the return registers in the east strip through
  five levels of small fan-out buffers and a long band wire.
- Top electrical: 43 slew and 24 capacitance misses at the slow corner, on
  long wires after detailed routing and on nets where antenna repair put
  diodes after the last timing repair.
- Top clocks: timing repair copied the axi_aclk east tap's buffer ahead of
  its delay buffers, so the core-reset synchronizer in the AXI domain is
  clocked 1.8 ns early (port skew 1.83 ns against 0.5, removal -0.066 ns
  and hold -0.023 ns at the fast corner on the s_axi_rdata registers); a
  repair buffer on a station's clock net gives 316 ps of clock slew against
  150 at the typical corner. The south tap's registers, two scan chains'
  heads among them, are still 0.6 ns after the mean at the slow corner.
- Top power: static IR drop 3.15% on VSS against 1.5%, and two Metal1
  rails 4% and 15% over their DC limit, where the channels' rows are fed
  along their rails only; the horizontal channel has no strap of its own.
- A timing ECO stage on the routed database was tried and is not in the
  flow (runs/2026-12-23_close_top.rst, section 5).
- The partition's clock-tree stage is not bit-exact from run to run at 8
  threads (of three runs on one input, one flipped 7 delay buffers); its
  global and detailed routes are.
- The partition's `rtl` check leaves 371 of 11,699 compare points to
  random cycles rather than proof, and its DRC ran without the density
  rules. The top's DRC runs without the kit's extra rules, as a release run
  does at this size.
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
the routed netlist, utilization 52.95% placed and 57.55% finished,
port-register skew within 0.149 ns at slow, electromigration at 0.217 of
the limit at worst). On the routed top (flow of commit `008cb02`), channels
and the scan shift through all 21 chains pass, and three fail: port clocks
(axi_aclk registers 1.888 ns before their mean and clk registers 0.606 ns
after it at slow, limit 0.5 ns), electromigration (two Metal1 rails at
1.149 and 1.044 of their limit) and flat timing (setup -1.025 ns at slow,
hold -0.085 ns at fast). Each miss is in signoff/pending.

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
