#!/usr/bin/env python3
# ============================================================================
# run.py  Scan shift simulation of every chain of one level
# ============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent

CELL_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

CLOCK_PORTS = ("clk", "axi_aclk")
RESET_PORTS = ("rst_n", "axi_aresetn")
HIGH_PORTS = ("scan_en", "test_mode")
NEEDED_PORTS = ("clk", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out")

PATTERN_SEED = 20
SIMULATION_SEEDS = (1, 2, 3, 4)
SNAPSHOTS = 8
SIMULATION_TIMEOUT = 120
THREADS = 2


class ScanError(Exception):
    pass


# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

CHAIN_LINE = re.compile(r"chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s*$")
FLOP_LINE = re.compile(r"\s+(\d+)\s+(\S+)\s*$")
PORT_BIT = re.compile(r"(\w+)\[(\d+)\]$")


class Chain:
    def __init__(self, index, scan_in, scan_out, length, line):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.length = length
        self.line = line
        self.members = []
        self.partition = None

    def port_bit(self, port, base):
        match = PORT_BIT.match(port)
        if not match or match.group(1) != base:
            raise ScanError(f"line {self.line}: chain {self.index} names {port}, not a bit of {base}")
        return int(match.group(2))


def plain_name(name):
    """Instance name as written by the database or the netlist, without escapes."""
    return name.lstrip("\\").replace("\\", "")


def read_chains(path):
    chains = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        if not text.strip():
            continue
        header = CHAIN_LINE.match(text)
        flop = FLOP_LINE.match(text)
        if header:
            index, scan_in, scan_out, length = header.groups()
            chains.append(Chain(int(index), scan_in, scan_out, int(length), number))
        elif flop and chains:
            position, name = flop.groups()
            chain = chains[-1]
            if int(position) != len(chain.members):
                raise ScanError(f"{path}:{number}: position {position}, expected {len(chain.members)}")
            chain.members.append(plain_name(name))
        else:
            raise ScanError(f"{path}:{number}: cannot parse '{text}'")
    if not chains:
        raise ScanError(f"{path}: no chain")
    return chains


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

MODULE = re.compile(r"^\s*module\s+([\w$]+)", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


class Netlist:
    def __init__(self, path, top):
        text = path.read_text()
        starts = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
        if top not in [name for _, name in starts]:
            raise ScanError(f"{path}: no module {top}")
        begin = next(start for start, name in starts if name == top)
        end = min([start for start, _ in starts if start > begin], default=len(text))
        body = text[begin:end]

        self.ports = {}
        for direction, high, low, name in PORT.findall(body):
            width = abs(int(high) - int(low)) + 1 if high else 1
            self.ports[name] = (direction, width)
        self.masters = {}
        for master, name in INSTANCE.findall(body):
            if master not in ("module", "input", "output", "inout", "wire", "assign"):
                self.masters[plain_name(name)] = master


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


# ----------------------------------------------------------------------------
# Checks of the list against the netlist
# ----------------------------------------------------------------------------

def match_chains(chains, netlist, partition_module):
    scan_width = netlist.ports["scan_in"][1]
    if netlist.ports["scan_out"][1] != scan_width:
        raise ScanError("scan_in and scan_out differ in width")

    seen_index, seen_in, seen_out, seen_flops = set(), set(), set(), set()
    for chain in chains:
        bit_in = chain.port_bit(chain.scan_in, "scan_in")
        bit_out = chain.port_bit(chain.scan_out, "scan_out")
        for value, seen, what in ((chain.index, seen_index, "chain"), (bit_in, seen_in, chain.scan_in),
                                  (bit_out, seen_out, chain.scan_out)):
            if value in seen:
                raise ScanError(f"line {chain.line}: {what} {value} is listed twice")
            seen.add(value)
        if bit_in >= scan_width or bit_out >= scan_width:
            raise ScanError(f"line {chain.line}: the netlist's scan ports have {scan_width} bits")
        chain.bit_in, chain.bit_out = bit_in, bit_out
        if chain.length < 1:
            raise ScanError(f"line {chain.line}: chain {chain.index} has length 0")

        # A hardened partition's chain stands as its instance alone
        if len(chain.members) == 1 and netlist.masters.get(chain.members[0]) == partition_module:
            chain.partition = chain.members[0]
            chain.members = []
            continue
        if len(chain.members) != chain.length:
            raise ScanError(f"line {chain.line}: chain {chain.index} lists {len(chain.members)} flops "
                            f"for a length of {chain.length}")
        for name in chain.members:
            master = netlist.masters.get(name)
            if master is None:
                raise ScanError(f"chain {chain.index}: no instance {name} in the netlist")
            if not master.startswith("sg13g2_sdf"):
                raise ScanError(f"chain {chain.index}: {name} is a {master}, not a scan flop")
            if name in seen_flops:
                raise ScanError(f"chain {chain.index}: {name} is on two chains")
            seen_flops.add(name)

    missing = sorted(set(range(scan_width)) - seen_in)
    if missing:
        raise ScanError(f"scan_in bits {missing} carry no listed chain")

    scan_flops = {name for name, master in netlist.masters.items() if master.startswith("sg13g2_sdf")}
    unlisted = sorted(scan_flops - seen_flops)
    if unlisted:
        raise ScanError(f"{len(unlisted)} scan flops of the netlist are on no listed chain, "
                        f"such as {unlisted[0]}")
    return scan_width, len(scan_flops)


# ----------------------------------------------------------------------------
# Stimulus and bench files
# ----------------------------------------------------------------------------

def make_stimulus(chains, cycles, flush):
    """Zeros, then ones, each for the longest chain, then a random stream per chain."""
    generator = random.Random(PATTERN_SEED)
    streams = {}
    for chain in chains:
        bits = ["0"] * flush + ["1"] * flush
        bits += [str(generator.getrandbits(1)) for _ in range(cycles - 2 * flush)]
        streams[chain.bit_in] = "".join(bits)
    return streams


def write_bench_files(work, netlist, top, chains, streams, width, cycles):
    stimulus = work / "stimulus.mem"
    with stimulus.open("w") as handle:
        for cycle in range(cycles):
            handle.write("".join(streams[bit][cycle] if bit in streams else "0"
                                 for bit in reversed(range(width))) + "\n")

    setup = [
        f"localparam int WIDTH = {width};",
        f"localparam int CYCLES = {cycles};",
        f"localparam int SNAPSHOTS = {SNAPSHOTS};",
        f'localparam string STIMULUS_FILE = "{stimulus}";',
    ]
    (work / "scan_setup.svh").write_text("\n".join(setup) + "\n")

    connections = []
    for name, (direction, port_width) in sorted(netlist.ports.items()):
        if name in CLOCK_PORTS:
            value = "clock"
        elif name in RESET_PORTS or name in HIGH_PORTS:
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = f"{port_width}'d0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    lines = [f"{top} dut (", ",\n".join(connections), ");", "",
             "task automatic dump_flops(input int file);"]
    for chain in chains:
        for name in chain.members:
            lines.append(f'    $fwrite(file, "%b", dut.{verilog_name(name)}.Q);')
    lines += ['    $fwrite(file, "\\n");', "endtask"]
    (work / "scan_dut.svh").write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

def run(command, log, timeout):
    with log.open("w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ScanError(f"{command[0]} stopped after {timeout} s, log in {log}")
    if result.returncode != 0:
        tail = log.read_text().splitlines()[-20:]
        raise ScanError(f"{command[0]} exited with {result.returncode}, log in {log}\n" + "\n".join(tail))


def cell_models(work):
    """Functional cell models from the kit's Liberty view, as Yosys reads it."""
    liberty = Path(os.environ["PDK_ROOT"]) / CELL_LIBERTY
    if not liberty.is_file():
        raise ScanError(f"missing {liberty}")
    models = work / "sg13g2_cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
        work / "cells.log", 300)
    return models


def compile_bench(work, sources):
    # Uninitialized and undriven values are drawn at random, so that a run
    # with another seed shows whatever a four-state simulator would leave
    # unknown. The data-flow optimizer is left out, which saves a fifth of the
    # time at the top.
    run(["verilator", "--binary", "--timing", "-j", str(THREADS), "-fno-dfg",
         "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "scan_tb", "-I" + str(work), "-o", "scan_sim", "--Mdir", str(work / "obj")]
        + [str(source) for source in sources], work / "compile.log", 900)


def simulate(work, seed):
    response = work / f"response_{seed}.txt"
    flops = work / f"flops_{seed}.txt"
    run([str(work / "obj" / "scan_sim"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}",
         f"+response={response}", f"+flops={flops}"], work / f"simulate_{seed}.log", SIMULATION_TIMEOUT)
    return response.read_text().splitlines(), flops.read_text().splitlines()


def merge_runs(runs):
    """One line per cycle, with x wherever the runs disagree."""
    merged = []
    for lines in zip(*runs):
        if len(set(lines)) == 1:
            merged.append(lines[0])
        else:
            merged.append("".join(bits[0] if len(set(bits)) == 1 else "x" for bits in zip(*lines)))
    return merged


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def found_length(out, stream, expected):
    """Shift between input and output over the whole run, or None."""
    cycles = len(out)

    def fits(length):
        return all(out[k - 1] == stream[k - length] for k in range(length, cycles + 1))

    if fits(expected):
        return expected
    tail = out[-64:]
    start = stream.find(tail)
    while start >= 0:
        length = cycles - 63 - start
        if 1 <= length <= cycles and fits(length):
            return length
        start = stream.find(tail, start + 1)
    return None


def judge_chain(chain, out, stream, flush, cycles):
    found = found_length(out, stream, chain.length)
    # The flushes are judged at the length found, so that a wrong length
    # shows apart from a broken flush. out[k - 1] is scan_out after k rising
    # edges, which shifted in stream[k - length].
    length = found or chain.length
    zeros = out[length - 1:length - 1 + flush]
    ones = out[length - 1 + flush:length - 1 + 2 * flush]
    pattern = [(out[k - 1], stream[k - length]) for k in range(length + 2 * flush, cycles + 1)]
    result = {
        "found": found,
        "zeros": set(zeros) == {"0"},
        "ones": set(ones) == {"1"},
        "pattern": all(seen == wanted for seen, wanted in pattern),
        "unknown": sum(1 for value in out[length - 1:] if value not in "01"),
    }
    result["pass"] = (found == chain.length and result["zeros"] and result["ones"]
                      and result["pattern"] and result["unknown"] == 0)
    return result


def judge_order(chains, snapshot_lines, streams, cycles):
    """Each listed flop holds the bit that its position says, at each snapshot."""
    misplaced = {}
    for offset, line in enumerate(snapshot_lines):
        edges = cycles - SNAPSHOTS + 1 + offset
        column = 0
        for chain in chains:
            stream = streams[chain.bit_in]
            for position, name in enumerate(chain.members):
                if line[column] != stream[edges - 1 - position]:
                    misplaced.setdefault(chain.index, set()).add(name)
                column += 1
    return misplaced


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def shift(args, work):
    """Checks the inputs, simulates, and returns the chains and merged results."""
    if "PDK_ROOT" not in os.environ:
        raise ScanError("PDK_ROOT is not set")
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            raise ScanError(f"missing tool: {tool}")
    sram_dir = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    netlists = [args.netlist] + ([args.partition_netlist] if args.partition_netlist else [])
    for path in netlists + [args.chains] + [sram_dir / model for model in SRAM_MODELS]:
        if not path.is_file():
            raise ScanError(f"missing {path}")

    netlist = Netlist(args.netlist, args.level)
    for port in NEEDED_PORTS:
        if port not in netlist.ports:
            raise ScanError(f"{args.netlist}: no port {port}")
    chains = read_chains(args.chains)
    width, scan_flops = match_chains(chains, netlist, args.partition_module)
    partitions = [chain for chain in chains if chain.partition]
    if partitions and not args.partition_netlist:
        raise ScanError("the list has partition chains, so --partition-netlist is needed")
    if args.partition_netlist:
        Netlist(args.partition_netlist, args.partition_module)

    # The flushes last as long as the longest chain, and the random stream
    # twice as long, so that the snapshots at the end find every flop holding
    # random data
    flush = max(chain.length for chain in chains)
    cycles = 4 * flush + SNAPSHOTS
    streams = make_stimulus(chains, cycles, flush)
    print(f"{len(chains)} chains, {len(partitions)} of them through partitions, "
          f"{scan_flops} scan flops at this level, longest chain {flush}, {cycles} cycles")

    work.mkdir(parents=True, exist_ok=True)
    write_bench_files(work, netlist, args.level, chains, streams, width, cycles)
    sources = [HERE / "scan_tb.sv"] + [path.resolve() for path in netlists]
    sources += [cell_models(work), HERE / "sg13g2_slgcp_1.v"] + [sram_dir / model for model in SRAM_MODELS]
    compile_bench(work, sources)

    runs = [simulate(work, seed) for seed in SIMULATION_SEEDS]
    for responses, snapshots in runs:
        if len(responses) != cycles or len(snapshots) != SNAPSHOTS:
            raise ScanError(f"a run wrote {len(responses)} of {cycles} cycles "
                            f"and {len(snapshots)} of {SNAPSHOTS} snapshots")
    responses = merge_runs([responses for responses, _ in runs])
    snapshots = merge_runs([snapshots for _, snapshots in runs])
    return chains, streams, responses, snapshots, width, flush, cycles


def report(chains, streams, responses, snapshots, width, flush, cycles):
    print()
    print(f"{'chain':>5}  {'scan_out':<14} {'through':<9} {'expected':>8} {'found':>8}  "
          f"{'zeros':<5} {'ones':<5} {'pattern':<7} {'unknown':>7}  result")
    failed = 0
    for chain in sorted(chains, key=lambda chain: chain.index):
        out = "".join(line[width - 1 - chain.bit_out] for line in responses).lower()
        result = judge_chain(chain, out, streams[chain.bit_in], flush, cycles)
        failed += not result["pass"]
        found = result["found"] if result["found"] is not None else "none"
        marks = ["ok" if result[item] else "FAIL" for item in ("zeros", "ones", "pattern")]
        print(f"{chain.index:>5}  {chain.scan_out:<14} {chain.partition or 'flops':<9} {chain.length:>8} "
              f"{found:>8}  {marks[0]:<5} {marks[1]:<5} {marks[2]:<7} {result['unknown']:>7}  "
              f"{'PASS' if result['pass'] else 'FAIL'}")

    misplaced = judge_order(chains, snapshots, streams, cycles)
    listed = sum(len(chain.members) for chain in chains)
    print()
    print(f"listed order: {listed} flops at {SNAPSHOTS} cycles, "
          f"{sum(len(names) for names in misplaced.values())} misplaced")
    for index, names in sorted(misplaced.items()):
        print(f"    chain {index}: {len(names)} flops, such as {sorted(names)[0]}")
    if failed:
        print(f"{failed} of {len(chains)} chains failed")
    else:
        print(f"{len(chains)} of {len(chains)} chains passed")
    return failed == 0 and not misplaced


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("--level", required=True, help="top module of the netlist")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path, help="the level's scan_chains.txt")
    parser.add_argument("--partition-netlist", type=Path, help="netlist of the hardened partition")
    parser.add_argument("--partition-module", default="garda_part")
    parser.add_argument("--work", type=Path, help="scratch folder (default build/checks/scan/LEVEL)")
    args = parser.parse_args()
    work = (args.work or ROOT / "build" / "checks" / "scan" / args.level).resolve()
    started = time.time()

    print(f"Scan shift simulation of {args.level}: {args.netlist}, {args.chains}")
    try:
        passed = report(*shift(args, work))
    except ScanError as error:
        print(error)
        passed = False
    print(f"time: {time.time() - started:.0f} s")
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
