#!/usr/bin/env python3
# ============================================================================
# gen_leak.py  Testbench cases of the leaky weight update
# ============================================================================
"""Stimulus and expected files of the LEAK runs of tb/garda_tb.sv."""

import copy
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases as cases  # noqa: E402
from gen_cases import gm  # noqa: E402

# ----------------------------------------------------------------------------
# Further operations
# ----------------------------------------------------------------------------
# The case file formats are those of gen_cases.py, with two operations more:
#
#     0D loop: stimulus lines A (address field) to A + D - 1 are played E
#        times in all. M = {first egress line, egress lines} of the first
#        play; each later play moves them on by D cycles.
#     0E read of a word whose update by the vector with word 0 in cycle
#        D[23:0] may come before or after watched write D[31:24]: E is its
#        value after the write, M before it.

OP_LOOP         = 0x0D
OP_READ_WATCHED = 0x0E

LEAK           = 1 << 16
COUNT_BITS     = 12
UPDATE_END     = 18
TOGGLE_SPAN    = 100
FAST_CHANNELS  = [0, 1, 2, 3]
CROSSED_POWERS = range(4, 15)

# ----------------------------------------------------------------------------
# Leak rule
# ----------------------------------------------------------------------------
# Variants are faulty readings of the rule. Each case must tell every one
# apart from the rule, which shows that its checks can fail.


def bit_reverse(value, bits=COUNT_BITS):
    return int(f"{value:0{bits}b}"[::-1], 2)


def leak_component(w, d, threshold, variant=None):
    """One weight component after the update with LEAK set."""
    if variant == "frozen":
        return gm.saturate(w + d, 16)[0]
    if variant == "signed":
        leak = -((w + threshold) >> COUNT_BITS)
    elif variant == "floor":
        leak = abs(w) >> COUNT_BITS
        leak = -leak if w > 0 else leak
    else:
        leak = (abs(w) + threshold) >> COUNT_BITS
        leak = -leak if w > 0 else leak
    if variant == "saturate_first":
        return gm.saturate(gm.saturate(w + d, 16)[0] + leak, 16)[0]
    return gm.saturate(w + leak + d, 16)[0]


class LeakModel(gm.GardaModel):
    """The reference model with the spectrum count and LEAK, kept apart
    from any the model has itself. LEAK is taken for a whole vector at its
    word 0, one of the orders the access rules allow."""

    def __init__(self, variant=None):
        self.variant = variant
        self.vector_leak = {}
        self.vector_starts = {}
        super().__init__()

    def _reset_registers(self):
        super()._reset_registers()
        self.leak_count = [0] * gm.PARTITIONS

    def _word_zero(self, edge, channel, in_data, ref_valid, ref_data):
        super()._word_zero(edge, channel, in_data, ref_valid, ref_data)
        vector = self._vector
        partition = vector.partition
        leak = bool(self.partition_control[partition] & LEAK) or self.variant == "ignore_bit"
        counts = vector.local == 0 and not vector.void
        if self.variant == "count_when_leak":
            counts = counts and leak
        elif self.variant == "count_voided":
            counts = vector.local == 0
        if counts:
            self.leak_count[partition] = (self.leak_count[partition] + 1) % (1 << COUNT_BITS)
        if not vector.void:
            self.vector_leak[edge] = (leak, bit_reverse(self.leak_count[partition]))
            self.vector_starts.setdefault(channel, []).append(edge)

    def _update_weights(self, vector, j):
        if vector.void:
            return
        leak, threshold = self.vector_leak[vector.start]
        step = self.partition_control[vector.partition] & gm.STEP_MASK
        r = vector.reference
        for port in self._ports(j):
            if not leak:
                vector.updated[port] = gm.update(vector.weights[port], vector.errors[port], r, step)
                continue
            e = vector.errors[port]
            product = (e[0] * r[0] + e[1] * r[1], e[1] * r[0] - e[0] * r[1])
            vector.updated[port] = tuple(
                leak_component(w, gm.round_shift(p, step), threshold, self.variant)
                for w, p in zip(vector.weights[port], product))


# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------


class LeakCase(cases.Case):
    def __init__(self, name, seed, frozen=False):
        super().__init__(name, seed)
        self.frozen = frozen
        self.model = gm.GardaModel() if frozen else LeakModel()
        self.loop = None
        self.toggles = []
        self.checked = []
        self.initial = None
        self.worlds = None

    # ------------------------------------------------------------------------
    # Building
    # ------------------------------------------------------------------------

    def weights(self, channel, values):
        """Host writes of the weights of ports 0 up of one channel."""
        for port, value in enumerate(values):
            self.write(gm.weight_address(channel, port), gm.pack_weight(value))

    def fast_spectrum(self, ports, references, mark=True):
        """Channels 0 to 3 only, at full rate, each with in_sos on channel
        0. The next in_sos comes as word 0 of channel 4, an early start of
        spectrum that voids nothing, so each partition sees its local
        channel 0 every 16 cycles."""
        for channel in FAST_CHANNELS:
            self.vector(ports=ports[channel], reference=references[channel],
                        sos=channel == 0, mark=mark)

    def repeat(self, first, plays):
        """Play the stimulus from cycle first to now plays times in all."""
        assert self.loop is None
        length = self.now - first
        self.stimulus += self.stimulus[first:first + length] * (plays - 1)
        self.loop = (first, length, plays)

    def toggle(self, address, data, cycle):
        """A partition control write during the ingress, watched by the
        bench."""
        index = len(self.toggles)
        self.toggles.append((cycle, address, data))
        self.operation(cases.OP_WATCHED, address, data, mask=index, cycle=cycle)

    # ------------------------------------------------------------------------
    # Model
    # ------------------------------------------------------------------------

    def model_stimulus(self):
        return [(rst_n, in_valid, in_sos, in_data, ref_valid, ref_data)
                for _, rst_n, _, _, _, in_valid, in_sos, ref_valid, ref_data, in_data
                in self.stimulus]

    def finish_stimulus(self):
        self.idle(cases.TAIL_CYCLES)
        if not self.toggles:
            self.worlds = None
            self.events = self.model.run(self.model_stimulus())
            self.operation(cases.OP_WAIT_END)
            return

        # The write lands late in the old world and early in the new one
        stimulus = self.model_stimulus()
        self.worlds = []
        for late in (True, False):
            model = copy.deepcopy(self.model)
            writes = sorted((cycle + TOGGLE_SPAN if late else cycle - UPDATE_END, address, data)
                            for cycle, address, data in self.toggles)
            events, done = [], 0
            for cut, address, data in writes:
                events += model.run(stimulus[done:cut])
                done = cut
                assert model.write(address, data) == gm.OKAY
            events += model.run(stimulus[done:])
            self.worlds.append((model, events))
        assert self.worlds[0][1] == self.worlds[1][1], "a toggle changes egress words"
        self.model = self.worlds[1][0]
        self.events = self.worlds[1][1]
        self.operation(cases.OP_WAIT_END)

    def read_weight(self, channel, port):
        """A weight read after the ingress, with both values where a watched
        write may fall before or after one of its updates."""
        address = gm.weight_address(channel, port)
        self.checked.append(address)
        if not self.worlds:
            self.read(address)
            return
        old, _ = self.worlds[0][0].read(address)
        new, _ = self.worlds[1][0].read(address)
        starts = self.worlds[1][0].vector_starts.get(channel, [])
        free = [(index, start) for index, (cycle, _, _) in enumerate(self.toggles)
                for start in starts if cycle - UPDATE_END <= start < cycle + TOGGLE_SPAN]
        assert len(free) <= 1, f"channel {channel} has {len(free)} updates near a write"
        if old == new:
            self.operation(cases.OP_READ, address, expect=new, mask=cases.MASK_32)
            return
        assert free, f"channel {channel} differs with no update near a write"
        index, start = free[0]
        self.operation(OP_READ_WATCHED, address, data=index << 24 | start, expect=new, mask=old)

    def read_weights(self, channels, ports=range(gm.PORTS)):
        for channel in channels:
            for port in ports:
                self.read_weight(channel, port)

    def begin(self):
        """Keep the model as the ingress finds it, for the variant runs."""
        self.initial = copy.deepcopy(self.model)

    def checked_values(self, model):
        return [model.read(address)[0] for address in self.checked]

    # ------------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------------

    def compressed(self):
        """Stimulus and egress with the loop given once, and the loop
        operation. The bench's expansion is repeated here and compared."""
        if self.loop is None:
            return self.stimulus, self.events, None
        first, length, plays = self.loop
        stimulus = self.stimulus[:first + length] + self.stimulus[first + plays * length:]
        window = first + gm.LATENCY
        egress_first = sum(1 for event in self.events if event[0] < window)
        egress_length = sum(1 for event in self.events if window <= event[0] < window + length)
        egress = [event for event in self.events
                  if event[0] < window + length or event[0] >= window + plays * length]
        egress = [(cycle - (plays - 1) * length if cycle >= window + length else cycle, sos, data)
                  for cycle, sos, data in egress]

        expanded = []
        for index in range(len(egress) + (plays - 1) * egress_length):
            shift = 0
            if index >= egress_first:
                if index < egress_first + plays * egress_length:
                    shift = (index - egress_first) // egress_length
                    index = egress_first + (index - egress_first) % egress_length
                else:
                    shift = plays - 1
                    index -= shift * egress_length
            cycle, sos, data = egress[index]
            expanded.append((cycle + shift * length, sos, data))
        assert expanded == self.events, f"{self.name}: the loop does not repeat its egress"
        loop = (OP_LOOP, 0, 0xF, 0, 0, 0, 0, first, length, plays,
                egress_first << 16 | egress_length)
        return stimulus, egress, loop

    def save(self):
        stimulus, egress, loop = self.compressed()
        operations = list(self.operations)
        if loop:
            start = [operation[0] for operation in operations].index(cases.OP_START)
            operations.insert(start, loop)
        assert not self.alternatives

        folder = cases.CASES / self.name
        folder.mkdir(exist_ok=True)
        header = "// Generated by tests/cases/gen_leak.py\n"

        lines = []
        for aresetn, rst_n, test_mode, skip, mark, in_valid, in_sos, ref_valid, \
                ref_data, in_data in stimulus:
            control = aresetn << 3 | rst_n << 2 | test_mode << 1 | skip
            flags = mark << 3 | in_valid << 2 | in_sos << 1 | ref_valid
            lines.append(f"{control:x}{flags:x}_{ref_data:04x}_{in_data:016x}")
        cases.write_file(folder / "stimulus.hex", header, lines)

        lines = [f"{cycle:06x}_{sos:x}_{data:016x}" for cycle, sos, data in egress]
        cases.write_file(folder / "egress.hex", header, lines)

        lines = []
        for code, resp, strobe, aw_delay, w_delay, ready_delay, cycle, address, \
                data, expect, mask in operations:
            lines.append(f"{code:02x}_{resp:x}_{strobe:x}_{aw_delay:02x}_{w_delay:02x}_"
                         f"{ready_delay:02x}_{cycle:06x}_{address:04x}_{data:08x}_"
                         f"{expect:08x}_{mask:08x}")
        cases.write_file(folder / "operations.hex", header, lines)
        cases.write_file(folder / "alternatives.hex", header, [])

        print(f"{self.name:14s} {len(self.stimulus):6d} cycles {len(self.events):5d} words "
              f"{len(operations):4d} operations, {len(self.checked)} weights checked, "
              f"status {self.model.status:02x}")

    # ------------------------------------------------------------------------
    # Sensitivity
    # ------------------------------------------------------------------------

    def variant_values(self, variant):
        """Checked weights and egress words with a faulty rule."""
        model = LeakModel(variant)
        model.__dict__.update(copy.deepcopy(self.initial.__dict__))
        model.variant = variant
        stimulus = self.model_stimulus()
        if not self.toggles:
            events = model.run(stimulus)
        else:
            writes = sorted((cycle - UPDATE_END, address, data)
                            for cycle, address, data in self.toggles)
            events, done = [], 0
            for cut, address, data in writes:
                events += model.run(stimulus[done:cut])
                done = cut
                model.write(address, data)
            events += model.run(stimulus[done:])
        return self.checked_values(model), events


def check_variants(case, variants):
    """Every faulty rule must change a checked weight or egress word."""
    expected = (case.checked_values(case.model), case.events)
    if case.worlds:
        expected = (case.checked_values(case.worlds[1][0]), case.events)
    for variant in variants:
        values, events = case.variant_values(variant)
        if case.worlds:
            old = case.checked_values(case.worlds[0][0])
            seen = any(value not in (a, b) for value, a, b in zip(values, old, expected[0]))
        else:
            seen = values != expected[0]
        seen = seen or events != expected[1]
        if not seen:
            raise RuntimeError(f"{case.name}: variant {variant} passes the checks")


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def case_leak_off():
    """LEAK clear with every other reserved bit set: the frozen model."""
    case = LeakCase("leak_off", 21, frozen=True)
    steps = (3, 4, 5, 6)
    for partition in range(gm.PARTITIONS):
        case.write(gm.control_address(partition), LEAK | steps[partition])
    case.setup(20, steps, reserved=(0xFFFE, 0xFFFE, 0xFFFE, 0xFFFE))
    active = list(range(16))
    quiet = [c for c in cases.all_channels() if c not in active]
    case.load_channels(active, 0xB000)
    case.quiet_channels(quiet)
    case.begin()
    case.start()

    case.idle(4)
    for _ in range(4):
        case.spectrum(cases.all_channels(), quiet=quiet, mark=True)
    case.finish_stimulus()
    case.read_weights(active)
    case.standard_checks()
    return case


def crossing_weights(values, sign):
    """Weights of the ports that values leaves free, which give every lane
    each power of two from 2^4 to 2^14 once in each component. A positive
    component sits at 2^k and a negative one at -(2^k + 1), so that its
    first nonzero leak changes every bit from bit 4 to bit k."""
    def component(k):
        return 1 << k if sign > 0 else -(1 << k) - 1

    weights = {}
    for lane in range(gm.LANES):
        free = [(channel, port) for channel in FAST_CHANNELS
                for port in range(len(values.get(channel, [])), gm.PORTS)
                if port % gm.LANES == lane]
        assert len(free) >= len(CROSSED_POWERS), f"lane {lane} has {len(free)} free ports"
        for (channel, port), k_re, k_im in zip(free, CROSSED_POWERS, reversed(CROSSED_POWERS)):
            weights[channel, port] = (component(k_re), component(k_im))
    return weights


def decay_case(name, seed, values, sign, plays=1 << COUNT_BITS):
    """Pure decay, r = 0, over plays spectra of the fast path."""
    case = LeakCase(name, seed)
    case.setup(20, (6, 2, 9, 15), reserved=(0x0001, 0x0001, 0xFFFF, 0x0001))
    case.load_channels(FAST_CHANNELS, seed << 12)
    for channel, ports in values.items():
        case.weights(channel, ports)
    for (channel, port), value in crossing_weights(values, sign).items():
        case.write(gm.weight_address(channel, port), gm.pack_weight(value))
    case.begin()
    case.start()

    ports = {channel: case.ports() for channel in FAST_CHANNELS}
    references = {channel: (0, 0) for channel in FAST_CHANNELS}
    case.idle(4)
    first = case.now
    case.fast_spectrum(ports, references)
    case.repeat(first, plays)
    case.finish_stimulus()
    case.read_weights(FAST_CHANNELS)
    case.standard_checks()
    return case


def case_leak_decay():
    return decay_case("leak_decay", 22, {
        0: [(1000, 100), (100, 1000), (0, 0), (4096, 4095), (32767, 1), (1, 4097)],
        1: [(1000, 100), (2, 3)],
        2: [(100, 1000), (32767, 16384)],
        3: [(1000, 1000), (100, 100), (8191, 12)],
    }, sign=1)


def case_leak_sign():
    return decay_case("leak_sign", 23, {
        0: [(-1000, -100), (-100, -1000), (1000, -1000), (-4096, -4095), (-32768, -1),
            (-1, -4097)],
        1: [(-1000, 100), (-2, -3)],
        2: [(100, -1000), (-32768, -16384)],
        3: [(-1000, 1000), (-100, 100), (-8191, -12)],
    }, sign=-1)


def pick_sample(w, r0, step, low, high):
    """An 8-bit sample that gives the update d in [low, high] for weight
    component w and reference (r0, 0)."""
    for x in sorted(range(-128, 128), key=abs):
        e = gm.saturate(((x << 15) - w * r0 + (1 << 12)) >> 13, 12)[0]
        d = gm.round_shift(e * r0, step)
        if low <= d <= high:
            return x
    raise RuntimeError(f"no sample gives d in [{low}, {high}] for w {w}")


def case_leak_saturate():
    """Weights at both Q1.15 limits with small and large updates."""
    case = LeakCase("leak_saturate", 24)
    steps = (8, 6, 7, 6)
    case.setup(20, steps, reserved=(0x0001, 0x0001, 0x0001, 0x0001))
    case.load_channels(FAST_CHANNELS, 0xC000)
    plan = [
        ((32767, -32768), (1, 7), (-7, -1)),
        ((32767, -32768), (9, 4000), (-4000, -9)),
        ((32767, -32768), (0, 0), (0, 0)),
        ((32766, -32767), (1, 7), (-7, -1)),
        ((-32768, 32767), (1, 7), (-7, -1)),
        ((-32768, 32767), (-4000, -9), (9, 4000)),
        ((32760, -32761), (1, 9), (-9, -1)),
        ((4095, -4096), (-3, 3), (-3, 3)),
    ]
    references = {0: (100, 0), 1: (90, 0), 2: (120, 0), 3: (70, 0)}
    ports = {}
    for channel in FAST_CHANNELS:
        r0 = references[channel][0]
        samples = []
        values = []
        for port in range(gm.PORTS):
            w, re_range, im_range = plan[port % len(plan)]
            values.append(w)
            samples.append((pick_sample(w[0], r0, steps[channel], *re_range),
                            pick_sample(w[1], r0, steps[channel], *im_range)))
        case.weights(channel, values)
        ports[channel] = samples
    case.begin()
    case.start()

    case.idle(4)
    for _ in range(4):
        case.fast_spectrum(ports, references)
    case.finish_stimulus()
    case.read_weights(FAST_CHANNELS)
    case.standard_checks()
    return case


def case_leak_toggle():
    """LEAK of partition 0 set and cleared mid-spectrum while the count runs
    on, one vector of its channel 0 voided, and the other partitions held."""
    case = LeakCase("leak_toggle", 25)
    steps = (5, 5, 5, 5)
    case.setup(20, steps, reserved=(0x0000, 0x0001, 0x8000, 0x0000))
    active = [0, 4, 56, 60, 64, 68, 92, 96, 100, 124, 1, 61, 65, 97, 2, 62, 3, 63]
    quiet = [c for c in cases.all_channels() if c not in active]
    for channel in active:
        case.fill(gm.weight_address(channel, 0), gm.PORTS, 16, 0xD000 + channel)
        case.fill(gm.coefficient_address(channel, 0, 0), 2 * gm.PORTS,
                  cases.COEFFICIENT_BITS, 0xD400 + channel)
        case.fill(gm.correction_address(channel, 0), 4, cases.COEFFICIENT_BITS, 0xD800 + channel)
    case.quiet_channels(quiet)
    case.begin()
    case.start()

    case.idle(4)
    control = gm.control_address(0)
    for spectrum in range(8):
        first = case.now
        if spectrum == 2:
            case.toggle(control, LEAK | steps[0], first + 4 * 64)
        if spectrum == 6:
            case.toggle(control, steps[0], first + 4 * 96)
        if spectrum == 4:
            case.vector(sos=True, ref_valid=False, mark=True)
            case.spectrum(range(1, gm.CHANNELS), quiet=quiet, zero_reference=active,
                          first_sos=False, mark=True)
        else:
            case.spectrum(cases.all_channels(), quiet=quiet, zero_reference=active, mark=True)
    case.finish_stimulus()
    case.read_weights(active)
    case.standard_checks()
    return case


# ----------------------------------------------------------------------------
# Entry
# ----------------------------------------------------------------------------

RUNS = [
    (case_leak_off, ("ignore_bit",)),
    (case_leak_decay, ("frozen", "floor", "signed")),
    (case_leak_sign, ("frozen", "floor", "signed")),
    (case_leak_saturate, ("frozen", "saturate_first")),
    (case_leak_toggle, ("frozen", "floor", "count_when_leak", "count_voided")),
]


def main():
    for make, variants in RUNS:
        case = make()
        check_variants(case, variants)
        case.save()
    return 0


if __name__ == "__main__":
    sys.exit(main())
