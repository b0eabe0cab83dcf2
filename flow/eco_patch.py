#!/usr/bin/env python3
# ============================================================================
# eco_patch.py  Leak patch plan for the closed partition
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

from eco_cones import BUFFER, SEQUENTIAL, SCAN_TWIN, TIE, Flat, first_driver, read_directions, \
    read_netlist, register_key, tcl_word

# ----------------------------------------------------------------------------
# Nets of the closed partition that the patch taps
# ----------------------------------------------------------------------------

LANES = 4
# Entry 3 of each lane's weight queue, the weight being written back, and
# entry 2, which it takes at the next shift
COMPONENTS = {"re": 96, "im": 112}
ENTRY = 32
LANE_PREFIX = "g_lane[{lane}].u_lane/"
QUEUE_REGISTER = LANE_PREFIX + "w_queue[{bit}]$_DFFE_PN0P_"
# The queue's shift enable, one net for all lanes
SHIFT_NET = "u_sequencer.weight_shift"

LEAK_REGISTER = "u_cfg.reserved[0]$_DFFE_PN0P_"
# token[1] takes start at the next edge, so its D input is start
START_REGISTER = "u_sequencer.token[1]$_DFF_PN0_"
CHANNEL_REGISTER = "u_input.word_channel[{bit}]$_DFF_PN0_"

# New registers carry the names that synthesis of the patched RTL gives them
STEP_NAME = LANE_PREFIX + "leak_{component}[{bit}]$_DFFE_PN0P_"
COUNT_NAME = "u_sequencer.spectrum_count[{bit}]$_DFFE_PN0P_"

# Leaves of the lane clock drive up to eight registers, the Liberty limit
LEAF_FANOUT = 8

CLOCK_PORTS = {"clk", "lane_clk", "rst_n"}

INVERTER = re.compile(r"^sg13g2_inv_\d+$")


class PlanError(Exception):
    pass


def module_outputs(module, cell_outputs):
    """Each net of a block module driven by a cell output: (cell, pin)."""
    drivers = {}
    for master, instance, connections in module.cells:
        for pin, bits in connections.items():
            if pin in cell_outputs.get(master, ()):
                drivers[bits[0]] = (instance.lstrip("\\"), pin)
    return drivers


def bit_name(name, index):
    return f"{name}[{index}]"


# ----------------------------------------------------------------------------
# Loads of the held weight
# ----------------------------------------------------------------------------

def reached_registers(flat, cell, outputs, memo):
    """Register inputs that a cell's outputs reach through logic."""
    if cell in memo:
        return memo[cell]
    found = set()
    stack = [cell]
    seen = {cell}
    while stack:
        current = stack.pop()
        master, pins = flat.cells[current]
        for pin, net in pins.items():
            if isinstance(net, tuple) or pin not in outputs.get(master, ()):
                continue
            for load, load_pin in flat.loads.get(net, []):
                load_master = flat.cells[load][0]
                if SEQUENTIAL.match(load_master):
                    found.add((load, load_pin))
                elif load not in seen:
                    seen.add(load)
                    stack.append(load)
    memo[cell] = frozenset(found)
    return memo[cell]


def split_loads(flat, register, outputs, memo):
    """Load pins of a queue register's output that belong to the update
    adder, and those that stay: the register's own hold mux and the scan
    chain. A buffer or an inverter moves whole when all its loads move;
    where an inverter serves both sides, its adder loads are listed as
    inverted and get an inverter of their own."""
    moves = []
    kept = []

    def visit(net, inverted):
        for load, pin in flat.loads.get(net, []):
            master, pins = flat.cells[load]
            if SEQUENTIAL.match(master):
                if pin != "SCD" or inverted:
                    raise PlanError(f"{register} drives {load}/{pin} directly")
                kept.append((load, pin))
                continue
            if BUFFER.match(master) or INVERTER.match(master):
                first_move, first_kept = len(moves), len(kept)
                visit(next(value for name, value in pins.items() if name != pin),
                      inverted ^ bool(INVERTER.match(master)))
                if len(moves) == first_move:
                    del kept[first_kept:]
                    kept.append((load, pin))
                elif len(kept) == first_kept:
                    del moves[first_move:]
                    moves.append((load, pin, inverted))
                continue
            reached = reached_registers(flat, load, outputs, memo)
            own = {(register, "D")}
            if reached <= own | {(name, "SCD") for name, _ in reached}:
                kept.append((load, pin))
            elif reached & own:
                raise PlanError(f"{load}/{pin} feeds both {register} and the update adder")
            else:
                moves.append((load, pin, inverted))

    visit(flat.cells[register][1]["Q"], False)
    return moves, kept


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Leak patch plan for the closed partition")
    parser.add_argument("--closed", required=True, help="netlist written from the closed database")
    parser.add_argument("--block", required=True, help="synthesized patch logic")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="Tcl plan for the ECO stage")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    outputs, _ = read_directions(arguments.liberty)
    closed = Flat(read_netlist(arguments.closed), arguments.top, outputs)
    block = read_netlist(arguments.block)
    for name in ("leak_step", "leak_shrink", "leak_count"):
        if name not in block:
            raise PlanError(f"the patch netlist has no module {name}")

    def existing(name):
        if name not in closed.cells:
            raise PlanError(f"the closed netlist has no cell {name}")
        return name

    # Start as the first gate behind token[1]'s buffers, whose load is free
    start_net = closed.cells[existing(START_REGISTER)][1]["D"]
    start_driver = first_driver(closed, start_net)
    if start_driver is None or start_driver[0] == "port":
        raise PlanError(f"no gate drives the D input of {START_REGISTER}")

    shift_nets = [net for net in closed.driver if str(net).split("|")[-1].lstrip("\\") == SHIFT_NET]
    if len(shift_nets) != 1:
        raise PlanError(f"the closed netlist has {len(shift_nets)} nets named {SHIFT_NET}")
    shift_driver = first_driver(closed, shift_nets[0])
    if shift_driver is None or shift_driver[0] == "port":
        raise PlanError(f"no gate drives {SHIFT_NET}")

    # Registers with room on their clock leaf, each taken once as a sibling
    leaf_loads = defaultdict(int)
    for name, (master, pins) in closed.cells.items():
        if SEQUENTIAL.match(master) and "CLK" in pins:
            leaf_loads[pins["CLK"]] += 1
    lane_clock = closed.cells[existing(QUEUE_REGISTER.format(lane=0, bit=96))][1]["CLK"]
    taken = set()

    def clock_root(net):
        return re.sub(r"clknet_leaf_\d+_", "", str(net).split("|")[-1]).strip("\\ ")

    def sibling_of(candidates):
        for name in candidates:
            if name in taken or name not in closed.cells:
                continue
            master, pins = closed.cells[name]
            if not SEQUENTIAL.match(master) or "SCD" not in pins or "RESET_B" not in pins:
                continue
            if clock_root(pins.get("CLK", "")) != clock_root(lane_clock):
                continue
            if leaf_loads[pins["CLK"]] >= LEAF_FANOUT:
                continue
            taken.add(name)
            leaf_loads[pins["CLK"]] += 1
            return name
        raise PlanError(f"no lane clock register with room on its leaf among {len(candidates)}")

    cells = []
    registers = []
    endpoints = []
    lines = []

    # A block's cells, renamed under a prefix, with ports bound to
    # references. Registers take the names given and a sibling for their
    # clock, reset and scan position.
    def instantiate(module, prefix, bindings, register_names=None, siblings=None):
        drivers = module_outputs(module, outputs)
        ports = {}
        for port in module.ports:
            if port in module.ranges:
                high, low = module.ranges[port]
                for index in range(min(high, low), max(high, low) + 1):
                    ports[bit_name(port, index)] = port
            else:
                ports[port] = port
        alias = {}
        for left, right in module.assigns:
            for first, second in zip(left, right):
                alias[first] = second

        registers_here = {instance.lstrip("\\") for master, instance, _ in module.cells
                          if SEQUENTIAL.match(master)}

        def new_name(instance):
            if instance in registers_here:
                if register_key(instance) not in register_names:
                    raise PlanError(f"no name is given for register {instance} of {module.name}")
                return register_names[register_key(instance)]
            return prefix + re.sub(r"[^A-Za-z0-9_]", "", instance).strip("_")

        def reference(bit):
            while not isinstance(bit, tuple) and bit in alias:
                bit = alias[bit]
            if isinstance(bit, tuple):
                return ("const", bit[1])
            if bit in drivers:
                instance, pin = drivers[bit]
                return ("new", new_name(instance), pin)
            if bit in bindings:
                return bindings[bit]
            raise PlanError(f"net {bit} of {module.name} has no driver and no binding")

        for master, instance, connections in module.cells:
            if master in TIE:
                raise PlanError(f"{module.name} holds a tie cell; constants are tied by the stage")
            pins = {pin: reference(bits[0]) for pin, bits in connections.items()
                    if pin not in outputs.get(master, ())}
            output = next(pin for pin in connections if pin in outputs.get(master, ()))
            name = new_name(instance.lstrip("\\"))
            if SEQUENTIAL.match(master):
                if master not in SCAN_TWIN:
                    raise PlanError(f"{instance} is a {master}, which has no scan twin here")
                if set(pins) != {"CLK", "RESET_B", "D"}:
                    raise PlanError(f"register {instance} of {module.name} has pins {sorted(pins)}")
                sibling = siblings(name)
                pins = {pin: ("pin", sibling, pin) if ref[0] == "clock" else ref for pin, ref in pins.items()}
                registers.append((name, SCAN_TWIN[master], sibling, pins))
            else:
                if any(ref[0] == "clock" for ref in pins.values()):
                    raise PlanError(f"gate {instance} of {module.name} reads a clock or reset port")
                cells.append((name, master, output, pins))
        return {port: reference(port) for port in ports if module.directions.get(ports[port]) == "output"}

    clock_bindings = {port: ("clock", port) for port in CLOCK_PORTS}

    # Spectrum count. Its registers join leaves of the lanes' own, which are
    # on the lane clock and the core reset as the count is.
    count = block["leak_count"]
    count_bindings = dict(clock_bindings)
    count_bindings["start"] = ("old",) + start_driver
    for bit in range(5):
        count_bindings[bit_name("channel", bit)] = ("old", existing(CHANNEL_REGISTER.format(bit=bit)), "Q")
    # Synthesis names each count register after the threshold bit that it
    # drives, which is count bit 11 - i
    count_names = {bit_name("spectrum_count", bit): COUNT_NAME.format(bit=bit) for bit in range(12)}
    count_names.update({bit_name("threshold", bit): COUNT_NAME.format(bit=11 - bit) for bit in range(12)})
    count_candidates = sorted(name for name in closed.cells if name.startswith("g_lane["))
    threshold = instantiate(count, "eco_count_", count_bindings, count_names,
                            lambda name: sibling_of(count_candidates))

    # Lanes 1 to 3 read copies of the count registers of their own, loaded
    # from the same next count. One set across the partition drove all eight
    # components through 3 ns of fanout buffers. A copy names the original's
    # sibling only for its clock; the ECO stage picks its leaf by place.
    count_registers = list(registers)
    lane_thresholds = {0: threshold}
    for lane in range(1, LANES):
        names = {}
        for name, master, sibling, pins in count_registers:
            copy = LANE_PREFIX.format(lane=lane) + name.split(".", 1)[1]
            names[name] = copy
            registers.append((copy, master, sibling, dict(pins)))
        lane_thresholds[lane] = {port: ("new", names[ref[1]], ref[2]) if ref[0] == "new" and ref[1] in names
                                 else ref for port, ref in threshold.items()}
    count_gates = len(cells)
    lines.append(f"{'count gates':34} {count_gates:8d}")

    # Leak of each weight component, its registers beside the queue entry
    step = block["leak_step"]
    shrink = block["leak_shrink"]
    moved = 0
    kept = 0
    memo = {}
    details = []
    for lane in range(LANES):
        prefix = LANE_PREFIX.format(lane=lane)
        lane_registers = sorted(name for name in closed.cells if name.startswith(prefix))
        for component, base in COMPONENTS.items():
            queue = [existing(QUEUE_REGISTER.format(lane=lane, bit=base + bit)) for bit in range(16)]
            candidates = queue + [QUEUE_REGISTER.format(lane=lane, bit=bit) for bit in range(96, 128)] + \
                lane_registers

            step_bindings = dict(clock_bindings)
            for bit in range(12):
                step_bindings[bit_name("threshold", bit)] = lane_thresholds[lane][bit_name("threshold", bit)]
            step_bindings["shift"] = ("old",) + shift_driver
            step_bindings["leak"] = ("old", existing(LEAK_REGISTER), "Q")
            for bit in range(16):
                entry = existing(QUEUE_REGISTER.format(lane=lane, bit=base - ENTRY + bit))
                step_bindings[bit_name("next_weight", bit)] = ("old", entry, "Q")
            step_names = {bit_name("decay", bit): STEP_NAME.format(lane=lane, component=component, bit=bit)
                          for bit in range(8)}
            decay = instantiate(step, f"{prefix}eco_step_{component}_", step_bindings, step_names,
                                lambda name: sibling_of(candidates))

            shrink_bindings = {}
            for bit in range(8):
                shrink_bindings[bit_name("decay", bit)] = decay[bit_name("decay", bit)]
            for bit, register in enumerate(queue):
                shrink_bindings[bit_name("weight", bit)] = ("old", register, "Q")
            decayed = instantiate(shrink, f"{prefix}eco_leak_{component}_", shrink_bindings)

            for bit, register in enumerate(queue):
                moves, stays = split_loads(closed, register, outputs, memo)
                if not moves:
                    raise PlanError(f"{register} feeds no update adder")
                source = decayed[bit_name("decayed", bit)]
                for load, pin, inverted in moves:
                    if inverted:
                        name = f"{prefix}eco_leak_{component}_not_{bit}"
                        if not any(cell[0] == name for cell in cells):
                            cells.append((name, "sg13g2_inv_1", "Y", {"A": source}))
                        endpoints.append((load, pin, ("new", name, "Y")))
                    else:
                        endpoints.append((load, pin, source))
                    details.append(f"moved    {load}/{pin} from {register}" + (" inverted" if inverted else ""))
                for load, pin in stays:
                    details.append(f"kept     {load}/{pin} on {register}")
                moved += len(moves)
                kept += len(stays)
    lines.append(f"{'leak gates':34} {len(cells) - count_gates:8d}")
    lines.append(f"{'registers':34} {len(registers):8d}")
    lines.append(f"{'adder operand pins moved':34} {moved:8d}")
    lines.append(f"{'queue loads kept':34} {kept:8d}")
    lines.append(f"{'start taken from':34} {start_driver[0]}/{start_driver[1]}")
    lines.append(f"{'shift taken from':34} {shift_driver[0]}/{shift_driver[1]}")
    for name, master, sibling, pins in registers:
        details.append(f"register {name} beside {sibling}")

    def word(ref):
        return "{" + " ".join(tcl_word(str(part)) for part in ref) + "}"

    with open(arguments.plan, "w") as handle:
        handle.write("# Leak patch plan, written by flow/eco_patch.py\n")
        handle.write("set eco_cells {\n")
        for name, master, output, pins in cells:
            handle.write(f"    {{{tcl_word(name)} {master} {output} {{" +
                         " ".join(f"{tcl_word(pin)} {word(ref)}" for pin, ref in pins.items()) + "}}\n")
        handle.write("}\nset eco_registers {\n")
        for name, master, sibling, pins in registers:
            handle.write(f"    {{{tcl_word(name)} {master} {tcl_word(sibling)} {{" +
                         " ".join(f"{tcl_word(pin)} {word(ref)}" for pin, ref in pins.items()) + "}}\n")
        handle.write("}\nset eco_endpoints {\n")
        for owner, pin, ref in endpoints:
            handle.write(f"    {{{tcl_word(owner)} {tcl_word(pin)} {word(ref)}}}\n")
        handle.write("}\nset eco_removed_registers {}\n")

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines + [""] + details) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PlanError as error:
        sys.exit(f"eco_patch: {error}")
