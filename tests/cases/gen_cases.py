#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  Stimulus and expected files of the testbench runs
# ============================================================================
"""Stimulus and expected files of the runs of tb/garda_tb.sv."""

import copy
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import garda_model as gm  # noqa: E402

CASES = pathlib.Path(__file__).resolve().parent

# ----------------------------------------------------------------------------
# Case file formats
# ----------------------------------------------------------------------------
# Each run has its folder tests/cases/RUN with three files, read by the bench
# with $readmemh. Every file starts with a comment line and then its line
# count. Fields are hexadecimal and separated by underscores.
#
# stimulus.hex holds one line per clk cycle from the start of the ingress:
#     CF_RRRR_DDDDDDDDDDDDDDDD
#     C  axi_aresetn, rst_n, test_mode, egress not checked (bits 3 to 0)
#     F  vector mark, in_valid, in_sos, ref_valid (bits 3 to 0)
#     R  ref_data
#     D  in_data
# The mark flags word 0 of a vector whose egress word gives the latency
# figure.
#
# egress.hex holds one line per expected egress word:
#     CCCCCC_S_DDDDDDDDDDDDDDDD
#     C  stimulus cycle in which out_valid is high
#     S  out_sos
#     D  out_data
#
# operations.hex is the AXI4-Lite master's script, one line per operation:
#     OO_R_S_AA_WW_BB_CCCCCC_AAAA_DDDDDDDD_EEEEEEEE_MMMMMMMM
#     O  operation
#     R  expected response: 0 OKAY, 2 SLVERR, 8 OKAY even across a core
#        reset, F any. Otherwise an access that overlaps a core reset may
#        also be answered SLVERR, with read data zero.
#     S  write strobe
#     A  AW (or AR) valid delay, in axi_aclk cycles; for 08 the read's
#        delay
#     W  W valid delay, in axi_aclk cycles
#     B  BREADY or RREADY delay, in axi_aclk cycles from the start; for 08
#        the write's
#     C  stimulus cycle before which the operation does not start (0: none)
#     A  byte address
#     D  write data
#     E  expected read data, or the value of a tracked write if it landed
#     M  read mask, or the value of a tracked write if it did not land
#
#     01 write                  02 write tracked for read-back
#     03 read                   04 fill: D = {count, stride, bits}, E = seed
#     05 start the ingress      06 wait for the end of the ingress
#     07 read back every tracked write
#     08 write and read of one address offered in the same cycle
#     09 wait only              0A read a fill back, fields as for 04
#     0B write watched by alternatives.hex, M = its number
#     0C counter read, checked against the bench's own count
#     0F write whose time from acceptance to response exceeds that of the
#        write before it by at most M clk cycles
#     10 write accepted with BREADY low, with axi_aresetn low for W clk
#        cycles from A clk cycles after the edge that accepts it, then a
#        read of the word, which must give E under the mask M
#     11 write offered to the idle slave with BREADY high, across a core
#        reset that falls A picoseconds before a clk edge t and lasts W clk
#        cycles. B is 0 if axi_aclk falls just before edge t and 1 if it
#        rises there. AW and W come just after the last rising axi_aclk
#        edge before edge t. No ready may be high at an axi_aclk edge after
#        edge t+2 until the core runs again, the write must be taken only
#        then and answered OKAY, and a read of the word must give E under
#        the mask M
#
# Bit 7 of O marks a prompt access, offered while a reset holds the slave
# off or in the first cycle after it ends, with the core idle. Its ready
# must be high one axi_aclk edge after the first sample at which both
# domains run and the slave is free.
#
# alternatives.hex holds, for egress words near a watched write, the value
# that the word has if that write has already acted:
#     CCCCCC_II_R_WWWWWW_DDDDDDDDDDDDDDDD
#     C  stimulus cycle of the egress word, which egress.hex also lists
#     I  number of the watched write
#     R  rule: 1 for CONTROL.h, 2 for a correction coefficient
#     W  cycle of the vector's word 0
#     D  out_data if the write has acted
#
# A fill writes count words from the address up in steps of stride bytes,
# each a hash of seed and address with both halves cut to a signed field of
# the given width. The bench has the same function as fill_word.
#
# Channels that carry only zero samples and a zero reference give zero
# egress words whatever their memories hold, and leave their weights as
# they are. Such quiet channels are not loaded through AXI, and the model,
# which refuses to use a word that was never written, gets zero words for
# them.

# ----------------------------------------------------------------------------
# File codes
# ----------------------------------------------------------------------------

OP_WRITE        = 0x01
OP_WRITE_SHADOW = 0x02
OP_READ         = 0x03
OP_FILL         = 0x04
OP_START        = 0x05
OP_WAIT_END     = 0x06
OP_CHECK_SHADOW = 0x07
OP_WRITE_READ   = 0x08
OP_WAIT         = 0x09
OP_CHECK_FILL   = 0x0A
OP_WATCHED      = 0x0B
OP_READ_COUNT   = 0x0C
OP_WRITE_SERVED = 0x0F
OP_WRITE_KEPT   = 0x10
OP_RESET_WRITE  = 0x11

OP_PROMPT       = 0x80

RESP_STRICT = 0x8
RESP_ANY    = 0xF
MASK_32     = 0xFFFFFFFF

WEIGHT_BITS      = 14
COEFFICIENT_BITS = 12
TAIL_CYCLES      = 60
FRAME_CYCLES     = 16
WATCH_SPAN       = 80

# ----------------------------------------------------------------------------
# Fill pattern
# ----------------------------------------------------------------------------


def fill_word(seed, address, bits):
    value = (seed ^ (address * 0x9E3779B1)) & MASK_32
    for _ in range(2):
        value ^= (value << 13) & MASK_32
        value ^= value >> 17
        value ^= (value << 5) & MASK_32
    halves = []
    for half in (value & 0xFFFF, value >> 16):
        halves.append(gm.signed(half, bits) & 0xFFFF)
    return halves[1] << 16 | halves[0]


# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.model = gm.GardaModel()
        self.operations = []
        self.stimulus = []
        self.events = None
        self.loaded = set()
        self.fills = []
        self.windows = []
        self.cuts = []
        self.watched = []
        self.alternatives = []

    # ------------------------------------------------------------------------
    # Operations
    # ------------------------------------------------------------------------

    def operation(self, code, address=0, data=0, expect=0, mask=0, resp=0,
                  strobe=0xF, aw_delay=0, w_delay=0, ready_delay=0, cycle=0, prompt=False):
        if prompt:
            assert aw_delay == 0 and w_delay == 0, "a prompt access offers AW and W at once"
            code |= OP_PROMPT
        self.operations.append((code, resp, strobe, aw_delay, w_delay, ready_delay,
                                cycle, address, data & MASK_32, expect & MASK_32,
                                mask & MASK_32))

    def write(self, address, data, strobe=0xF, **timing):
        """Write through AXI and the model, expecting the model's answer."""
        resp = self.model.write(address, data, strobe)
        self.operation(OP_WRITE, address, data, resp=resp, strobe=strobe, **timing)
        return resp

    def read(self, address, mask=MASK_32, **timing):
        """Read through AXI, expecting the model's data and answer."""
        data, resp = self.model.read(address)
        if data is None:
            raise RuntimeError(f"{self.name}: read of {address:#06x} has no known value")
        self.operation(OP_READ, address, expect=data, mask=mask, resp=resp, **timing)
        return data

    def fill(self, base, count, bits, seed, stride=4):
        self.operation(OP_FILL, base, count << 16 | stride << 8 | bits, expect=seed)
        self.fills.append((base, count, bits, seed, stride))
        for index in range(count):
            address = base + stride * index
            self.model.write(address, fill_word(seed, address, bits))

    def check_fill(self, first, last):
        """Read back the filled words in [first, last), which the model must
        still hold unchanged."""
        for base, count, bits, seed, stride in self.fills:
            addresses = [base + stride * index for index in range(count)
                         if first <= base + stride * index < last]
            if not addresses:
                continue
            for address in addresses:
                data, _ = self.model.read(address)
                assert data == fill_word(seed, address, bits), f"{address:#06x} changed"
            self.operation(OP_CHECK_FILL, addresses[0],
                           len(addresses) << 16 | stride << 8 | bits, expect=seed)

    def tracked_write(self, address, data, strobe=0xF, strict=False, **timing):
        """A write whose landing the bench checks by read-back. The model is
        not told, so the word must stay out of the datapath and the model's
        reads."""
        old, _ = self.model.read(address)
        scratch = copy.deepcopy(self.model)
        resp = scratch.write(address, data, strobe)
        new, _ = scratch.read(address)
        if old is None or new is None:
            raise RuntimeError(f"{self.name}: tracked word {address:#06x} is not loaded")
        self.operation(OP_WRITE_SHADOW, address, data, expect=new, mask=old,
                       resp=RESP_STRICT if strict else resp, strobe=strobe, **timing)

    def constant_read(self, address, **timing):
        """A read during the ingress of a word that nothing changes."""
        data, resp = self.model.read(address)
        self.operation(OP_READ, address, expect=data, mask=MASK_32, resp=resp, **timing)

    def load_channels(self, channels, seed):
        """Weights, beam coefficients and correction of channels, by AXI."""
        channels = sorted(set(channels))
        for partition in range(gm.PARTITIONS):
            locals_ = [c // 4 for c in channels if c % 4 == partition]
            for first, count in runs_of(locals_):
                channel = 4 * first + partition
                self.fill(gm.weight_address(channel, 0), 16 * count, WEIGHT_BITS, seed)
                self.fill(gm.coefficient_address(channel, 0, 0), 32 * count,
                          COEFFICIENT_BITS, seed + 1)
        for first, count in runs_of(channels):
            self.fill(gm.correction_address(first, 0), 4 * count, COEFFICIENT_BITS, seed + 2)
        self.loaded |= set(channels)

    def quiet_channels(self, channels):
        """Zero words in the model only, for channels with zero samples."""
        for channel in channels:
            if channel in self.loaded:
                continue
            for port in range(gm.PORTS):
                self.model.write(gm.weight_address(channel, port), 0)
                for beam in range(2):
                    self.model.write(gm.coefficient_address(channel, port, beam), 0)
            for index in range(4):
                self.model.write(gm.correction_address(channel, index), 0)

    def setup(self, control, steps, reserved=(0, 0, 0, 0)):
        self.write(gm.ADDRESS_CONTROL, control)
        for partition in range(gm.PARTITIONS):
            self.write(gm.control_address(partition),
                       reserved[partition] << 16 | steps[partition])

    def write_when_idle(self, writes, drain=48):
        """Drain the ingress, then write through AXI while nothing is in
        flight, so the model can take the writes between two runs."""
        self.idle(drain)
        cut = self.now
        for index, (address, data) in enumerate(writes):
            self.operation(OP_WRITE, address, data, cycle=cut if index == 0 else 0)
        self.cuts.append((cut, writes))
        self.idle(ACCESS_CYCLES * len(writes))

    def watched_write(self, address, data, cycle, rule):
        """A write during the ingress whose effect on egress words is free
        for a while: rule 1 for CONTROL.h, rule 2 for a correction
        coefficient. The bench takes the window from its acceptance and
        response; the generator allows WATCH_SPAN cycles for both."""
        index = len(self.watched)
        self.watched.append((cycle, address, data, rule))
        self.operation(OP_WATCHED, address, data, mask=index, cycle=cycle)

    def write_kept(self, address, data, fall, low):
        """A write after the ingress with axi_aresetn asserted in the clk
        cycle fall after the edge that accepts it, then read back."""
        assert self.model.write(address, data) == gm.OKAY
        expect, _ = self.model.read(address)
        self.operation(OP_WRITE_KEPT, address, data, expect=expect, mask=MASK_32,
                       aw_delay=fall, w_delay=low)

    def reset_write(self, address, data, before_ps, low, rising):
        """A write outside the ingress across a core reset that falls
        before_ps picoseconds before a clk edge, then read back."""
        assert 0 < before_ps < 0x100 and 0 < low < 0x100
        assert self.model.write(address, data) == gm.OKAY
        expect, _ = self.model.read(address)
        self.operation(OP_RESET_WRITE, address, data, expect=expect, mask=MASK_32,
                       aw_delay=before_ps, w_delay=low, ready_delay=int(rising))

    def read_count(self, address, cycle):
        """A counter read during the ingress, checked against the bench's
        own count of egress words or in_sos words."""
        self.operation(OP_READ_COUNT, address, cycle=cycle)

    def start(self):
        self.operation(OP_START)

    # ------------------------------------------------------------------------
    # Stimulus
    # ------------------------------------------------------------------------

    def cycle(self, in_valid=0, in_sos=0, in_data=0, ref_valid=0, ref_data=0,
              rst_n=1, aresetn=1, test_mode=0, skip=0, mark=0):
        now = self.now
        for first, end, level in self.windows:
            if first <= now < end:
                if level == "rst_n":
                    rst_n = 0
                elif level == "axi_aresetn":
                    aresetn = 0
                elif level == "test_mode":
                    test_mode = 1
                elif level == "skip":
                    skip = 1
        self.stimulus.append((aresetn, rst_n, test_mode, skip, mark, in_valid,
                              in_sos, ref_valid, ref_data, in_data))

    def idle(self, cycles, **levels):
        for _ in range(cycles):
            self.cycle(**levels)

    @property
    def now(self):
        """Stimulus cycle of the next entry."""
        return len(self.stimulus)

    def ports(self, amplitude=100):
        return [self.sample(amplitude) for _ in range(gm.PORTS)]

    def sample(self, amplitude=100):
        return (self.random.randint(-amplitude, amplitude),
                self.random.randint(-amplitude, amplitude))

    def vector(self, ports=None, reference=None, sos=False, ref_valid=True,
               mark=False, gap=None, quiet=False, **levels):
        """Four words of one vector, or only the words before word gap (1 to
        3). Returns the cycle of word 0."""
        if quiet:
            ports = [(0, 0)] * gm.PORTS
            reference = (0, 0)
        if ports is None:
            ports = self.ports()
        if reference is None:
            reference = self.sample()
        first = self.now
        for word in range(4):
            if gap is not None and word >= gap:
                break
            self.cycle(in_valid=1,
                       in_sos=int(sos and word == 0),
                       in_data=gm.pack_in_word(ports[4 * word:4 * word + 4]),
                       ref_valid=int(ref_valid and word == 0),
                       ref_data=gm.pack_sample(reference) if word == 0 else 0,
                       mark=int(mark and word == 0), **levels)
        return first

    def spectrum(self, channels, quiet=(), first_sos=True, zero_reference=(), **kwargs):
        """Full-rate vectors of channels, in_sos on the first; returns the
        cycle of word 0 of each channel."""
        starts = {}
        for index, channel in enumerate(channels):
            reference = (0, 0) if channel in zero_reference else None
            starts[channel] = self.vector(sos=first_sos and index == 0,
                                          quiet=channel in quiet,
                                          reference=reference, **kwargs)
        return starts

    def window(self, first, cycles, level):
        """Hold a level (rst_n or axi_aresetn low, test_mode high, egress
        unchecked) from cycle first on; returns the first cycle after it."""
        self.windows.append((first, first + cycles, level))
        return first + cycles

    def partial(self, words, ports=None, reference=None):
        """The first words of a vector, cut short by what follows."""
        ports = self.ports() if ports is None else ports
        reference = self.sample() if reference is None else reference
        for word in range(words):
            self.cycle(in_valid=1, in_data=gm.pack_in_word(ports[4 * word:4 * word + 4]),
                       ref_valid=int(word == 0),
                       ref_data=gm.pack_sample(reference) if word == 0 else 0)

    def filler(self, cycles):
        """Valid words with random data and no in_sos, for ingress that
        must be ignored."""
        for _ in range(cycles):
            self.cycle(in_valid=1, in_data=gm.pack_in_word([self.sample(127) for _ in range(4)]),
                       ref_valid=1, ref_data=gm.pack_sample(self.sample(127)))

    def until(self, cycle):
        """Filler up to a cycle."""
        self.filler(cycle - self.now)

    # ------------------------------------------------------------------------
    # Model and files
    # ------------------------------------------------------------------------

    def finish_stimulus(self):
        self.idle(TAIL_CYCLES)
        model_stimulus = []
        for aresetn, rst_n, test_mode, skip, mark, in_valid, in_sos, ref_valid, \
                ref_data, in_data in self.stimulus:
            if test_mode:
                model_stimulus.append((rst_n, 0, 0, 0, 0, 0))
            else:
                model_stimulus.append((rst_n, in_valid, in_sos, in_data, ref_valid, ref_data))
        assert self.model.cycle == 0
        if self.watched:
            self.run_worlds(model_stimulus)
            self.operation(OP_WAIT_END)
            return
        self.events = []
        done = 0
        for cut, writes in self.cuts:
            self.events += self.model.run(model_stimulus[done:cut])
            done = cut
            for address, data in writes:
                assert self.model.write(address, data) == gm.OKAY
        self.events += self.model.run(model_stimulus[done:])
        self.operation(OP_WAIT_END)

    def run_worlds(self, model_stimulus):
        """One model run for each number of watched writes landed before
        the ingress. Each egress word takes its value from the writes that
        must have landed, and an alternative where one may have."""
        assert not self.cuts
        worlds = []
        for count in range(len(self.watched) + 1):
            model = copy.deepcopy(self.model)
            for _, address, data, _ in self.watched[:count]:
                assert model.write(address, data) == gm.OKAY
            worlds.append((model, model.run(model_stimulus)))
        self.model = worlds[-1][0]
        self.events = []
        for index, (cycle, sos, _) in enumerate(worlds[0][1]):
            landed = 0
            open_write = None
            for number, (start, _, _, rule) in enumerate(self.watched):
                word_zero = cycle - gm.LATENCY
                if cycle < start:
                    break
                if (cycle if rule == 1 else word_zero) >= start + WATCH_SPAN:
                    landed = number + 1
                else:
                    open_write = number
                    break
            old = worlds[landed][1][index]
            assert old[0] == cycle and old[1] == sos
            self.events.append(old)
            if open_write is not None:
                new = worlds[open_write + 1][1][index]
                if new[2] != old[2]:
                    self.alternatives.append((cycle, open_write, self.watched[open_write][3],
                                              cycle - gm.LATENCY, new[2]))

    def standard_checks(self):
        """Status and counters against the model after the ingress."""
        for address in (gm.ADDRESS_STATUS, gm.ADDRESS_WORDS, gm.ADDRESS_ZERO_WORDS,
                        gm.ADDRESS_SPECTRA, gm.ADDRESS_CONTROL):
            self.read(address)
        for partition in range(gm.PARTITIONS):
            self.read(gm.control_address(partition))

    def read_weights(self, channels, ports=range(gm.PORTS)):
        for channel in channels:
            for port in ports:
                self.read(gm.weight_address(channel, port))

    def read_channel(self, channel):
        """Every word of a loaded channel."""
        self.read_weights([channel])
        self.read_coefficients(channel)

    def read_coefficients(self, channel):
        """Beam and correction coefficients of a loaded channel."""
        first = gm.coefficient_address(channel, 0, 0)
        self.check_fill(first, first + 4 * 2 * gm.PORTS)
        first = gm.correction_address(channel, 0)
        self.check_fill(first, first + 16)

    def save(self):
        folder = CASES / self.name
        folder.mkdir(exist_ok=True)
        header = "// Generated by tests/cases/gen_cases.py\n"

        lines = []
        for aresetn, rst_n, test_mode, skip, mark, in_valid, in_sos, ref_valid, \
                ref_data, in_data in self.stimulus:
            control = aresetn << 3 | rst_n << 2 | test_mode << 1 | skip
            flags = mark << 3 | in_valid << 2 | in_sos << 1 | ref_valid
            lines.append(f"{control:x}{flags:x}_{ref_data:04x}_{in_data:016x}")
        write_file(folder / "stimulus.hex", header, lines)

        lines = [f"{cycle:06x}_{sos:x}_{data:016x}" for cycle, sos, data in self.events]
        write_file(folder / "egress.hex", header, lines)

        lines = []
        for code, resp, strobe, aw_delay, w_delay, ready_delay, cycle, address, \
                data, expect, mask in self.operations:
            lines.append(f"{code:02x}_{resp:x}_{strobe:x}_{aw_delay:02x}_{w_delay:02x}_"
                         f"{ready_delay:02x}_{cycle:06x}_{address:04x}_{data:08x}_"
                         f"{expect:08x}_{mask:08x}")
        write_file(folder / "operations.hex", header, lines)

        lines = [f"{cycle:06x}_{index:02x}_{rule:x}_{word_zero:06x}_{data:016x}"
                 for cycle, index, rule, word_zero, data in self.alternatives]
        write_file(folder / "alternatives.hex", header, lines)

        status = self.model.status
        print(f"{self.name:10s} {len(self.stimulus):5d} cycles {len(self.events):4d} words "
              f"{len(self.operations):4d} operations, {count_accesses(self.operations):5d}"
              f" accesses, status {status:02x}")


def write_file(path, header, lines):
    path.write_text(header + f"{len(lines):x}\n" + "".join(line + "\n" for line in lines))


def count_accesses(operations):
    total = 0
    for operation in operations:
        code = operation[0] & ~OP_PROMPT
        if code == OP_FILL:
            total += operation[8] >> 16
        elif code in (OP_WRITE, OP_WRITE_SHADOW, OP_READ, OP_WRITE_SERVED):
            total += 1
        elif code in (OP_WRITE_READ, OP_WRITE_KEPT, OP_RESET_WRITE):
            total += 2
    return total


def runs_of(values):
    """(first, count) of each run of consecutive integers."""
    values = sorted(values)
    result = []
    for value in values:
        if result and result[-1][0] + result[-1][1] == value:
            result[-1][1] += 1
        else:
            result.append([value, 1])
    return [tuple(item) for item in result]


def all_channels():
    return list(range(gm.CHANNELS))


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def case_workload():
    case = Case("workload", 1)
    control = 20
    steps = (3, 5, 6, 8)
    reserved = (0x0001, 0x8421, 0x0000, 0xFFFF)
    case.setup(control, steps, reserved)
    case.load_channels(all_channels(), 0x1000)
    case.start()

    case.idle(4)
    for _ in range(3):
        case.spectrum(all_channels(), mark=True)
    traffic_end = case.now

    # top registers and partition controls while the traffic runs
    controls = [reserved[p] << 16 | steps[p] for p in range(gm.PARTITIONS)]
    plan = [
        (OP_READ, gm.ADDRESS_ID, 0, gm.ID_VALUE, MASK_32),
        (OP_WRITE, gm.ADDRESS_CONTROL, control, 0, 0),
        (OP_READ, gm.ADDRESS_CONTROL, 0, control, MASK_32),
        (OP_WRITE, gm.ADDRESS_STATUS, gm.STATUS_MASK, 0, 0),
        (OP_READ, gm.ADDRESS_STATUS, 0, 0, MASK_32),
        (OP_READ, gm.ADDRESS_WORDS, 0, 0, 0),
        (OP_READ, gm.ADDRESS_SPECTRA, 0, 0, 0),
        (OP_READ, gm.ADDRESS_ZERO_WORDS, 0, 0, MASK_32),
    ]
    for partition in range(gm.PARTITIONS):
        address = gm.control_address(partition)
        plan.append((OP_WRITE, address, controls[partition], 0, 0))
        plan.append((OP_READ, address, 0, controls[partition], MASK_32))
    for channel in (6, 61, 124):
        address = gm.correction_address(channel, channel % 4)
        plan.append((OP_READ, address, 0, case.model.read(address)[0], MASK_32))
        address = gm.coefficient_address(channel, 7, 1)
        plan.append((OP_READ, address, 0, case.model.read(address)[0], MASK_32))
    cycle = 24
    index = 0
    while cycle < traffic_end - 40:
        code, address, data, expect, mask = plan[index % len(plan)]
        case.operation(code, address, data, expect, mask, cycle=cycle)
        index += 1
        cycle += 40

    case.finish_stimulus()
    case.standard_checks()
    case.read_weights([0, 61, 126])
    return case


def target_words(channels):
    """Byte addresses of every word of channels, weights first."""
    words = []
    for channel in channels:
        words += [gm.weight_address(channel, port) for port in range(gm.PORTS)]
        words += [gm.coefficient_address(channel, port, beam)
                  for port in range(gm.PORTS) for beam in range(2)]
        words += [gm.correction_address(channel, index) for index in range(4)]
    return words


def host_traffic(case, active, targets):
    """Makers of accesses that leave the datapath alone: tracked writes to
    loaded words of quiet channels and reads of words nothing changes."""
    spare = target_words(targets)
    case.random.shuffle(spare)
    constants = [gm.ADDRESS_ID]
    for channel in active:
        constants.append(gm.correction_address(channel, channel % 4))
        constants.append(gm.coefficient_address(channel, channel % 16, channel % 2))

    def tracked(cycle, **timing):
        case.tracked_write(spare.pop(), case.random.getrandbits(32), cycle=cycle, **timing)

    def constant(cycle, **timing):
        case.constant_read(constants[case.random.randrange(len(constants))], cycle=cycle, **timing)

    def moving(cycle, **timing):
        channel = active[case.random.randrange(len(active))]
        case.operation(OP_READ, gm.weight_address(channel, case.random.randrange(16)),
                       mask=0, cycle=cycle, **timing)

    return tracked, constant, moving


ACCESS_CYCLES = 40


class Schedule:
    """Accesses during the ingress, in time order. Fixed ones are placed
    first; optional ones go where they leave ACCESS_CYCLES to either side.

    The AXI slave passes accesses to the core as request and acknowledge
    toggles, so a fault there can show only after an odd or only after an
    even number of accesses. A fixed access can ask for the parity of the
    accesses that the bench makes before it since the last reset, and
    optional accesses are dropped or added to give it."""

    def __init__(self, case, filler):
        self.case = case
        self.resets = []
        self.filler = filler
        self.fixed = []
        self.optional = []

    def add(self, cycle, maker, parity=None, **timing):
        self.fixed.append((cycle, maker, timing, parity))

    def maybe(self, cycle, maker, **timing):
        self.optional.append((cycle, maker, timing, None))

    def stream(self, first, last, makers, spacing=32):
        cycle = first
        index = 0
        while cycle < last:
            self.maybe(cycle, makers[index % len(makers)])
            index += 1
            cycle += spacing

    def epoch(self, cycle):
        return sum(1 for reset in self.resets if reset <= cycle)

    def emit(self, busy=()):
        """busy: (first, last) spans that the fixed accesses keep."""
        fixed = sorted(self.fixed, key=lambda item: item[0])
        spans = [(cycle - ACCESS_CYCLES, cycle + ACCESS_CYCLES) for cycle, *_ in fixed]
        spans += list(busy)
        optional = []
        for item in sorted(self.optional, key=lambda item: item[0]):
            if all(not first < item[0] < last for first, last in spans):
                optional.append(item)
                spans.append((item[0] - ACCESS_CYCLES, item[0] + ACCESS_CYCLES))

        before = count_accesses(self.case.operations)
        for cycle, _, _, parity in fixed:
            if parity is None:
                continue
            epoch = self.epoch(cycle)
            earlier = [item for item in fixed + optional
                       if item[0] < cycle and self.epoch(item[0]) == epoch]
            count = len(earlier) + (before if epoch == 0 else 0)
            if count % 2 == parity:
                continue
            spare = [item for item in optional if item in earlier]
            if spare:
                optional.remove(spare[-1])
                continue
            start = max([reset for reset in self.resets if reset <= cycle] + [0])
            slot = next((slot for slot in range(start, cycle - ACCESS_CYCLES + 1, 4)
                         if all(abs(slot - item[0]) >= ACCESS_CYCLES for item in fixed + optional)),
                        None)
            if slot is None:
                raise RuntimeError(f"{self.case.name}: no room to set the parity at {cycle}")
            optional.append((slot, self.filler, {}, None))

        for cycle, maker, timing, _ in sorted(fixed + optional, key=lambda item: item[0]):
            maker(cycle, **timing)


def case_reset_core():
    case = Case("reset_core", 2)
    case.setup(21, (4, 5, 6, 7), reserved=(0x0001, 0x0010, 0x0100, 0x1000))
    active = list(range(28))
    targets = [40, 41, 42, 43]
    case.load_channels(active + targets, 0x2000)
    quiet = [c for c in all_channels() if c not in active]
    case.quiet_channels(quiet)
    tracked, constant, moving = host_traffic(case, active, targets)
    case.start()

    # Each reset lands on the write-backs of one active channel, so that the
    # given number of its four write-back edges still act, and meets one
    # access at the given offset. in_sos comes the given number of cycles
    # after the first word that can be taken.
    # An access taken before the reset also gets the parity of the accesses
    # before it since the last reset.
    pulses = [
        (20, 3, None, 12, 1, None),
        (21, 2, -16, 12, 0, 0),
        (22, 1, -12, 10, 2, 1),
        (23, 4, -8, 11, 0, 0),
        (21, 0, -4, 13, 4, None),
        (22, 2, 0, 10, 1, None),
        (20, 3, 2, 12, 3, None),
        (23, 1, -10, 12, 0, 1),
        (21, 3, -14, 12, 2, 1),
        (22, 4, -6, 11, 1, 0),
    ]
    schedule = Schedule(case, filler=constant)
    makers = [tracked, constant, tracked, moving]
    busy = []
    case.idle(4)
    first = case.now
    for index, (channel, acting, offset, low, delay, parity) in enumerate(pulses):
        word_zero = first + 4 * channel
        reset = word_zero + 13 + acting
        release = case.window(reset, low, "rst_n")
        schedule.resets.append(reset)
        case.spectrum(range(channel + 4), quiet=quiet)
        if offset is None:
            # a response held by BREADY across the reset stays OKAY
            schedule.add(first + 8, tracked, ready_delay=(release - first) // 2, strict=True)
            busy.append((first + 8, release + 40))
        else:
            schedule.add(reset + offset, makers[index % len(makers)], parity=parity)
        schedule.add(release, makers[(index + 1) % len(makers)], prompt=True)
        schedule.stream(first + 12, reset - 40, makers)
        first = release + 3 + delay
        case.until(first)
    case.spectrum(range(24), quiet=quiet)
    schedule.stream(first + 8, case.now, makers)
    schedule.emit(busy)
    ready_pulses(case)

    case.finish_stimulus()
    case.read_weights(active)
    for channel in (0, 1, 2, 3, 20, 21, 22, 23):
        case.read_coefficients(channel)
    case.operation(OP_CHECK_SHADOW)
    case.standard_checks()
    return case


def ready_pulses(case, count=32, low=9):
    """rst_n pulses against writes of CONTROL offered back to back, count
    of them falling in odd stimulus cycles (axi_aclk rising at edges t+1
    and t+3) and count in even ones. The writes give CONTROL its reset
    value, so whether one lands does not matter, and the port monitor
    checks that none is accepted from the clearing of the core until it
    runs again."""
    case.idle(ACCESS_CYCLES)
    first = case.now
    for parity in (1, 0):
        for _ in range(count):
            reset = case.now + case.random.randint(16, 48)
            reset += (reset - parity) % 2
            case.window(reset, low, "rst_n")
            case.idle(reset + low - case.now)
    case.idle(ACCESS_CYCLES)
    for index in range((case.now - first) // 12):
        case.operation(OP_WRITE, gm.ADDRESS_CONTROL, gm.CONTROL_RESET,
                       cycle=first if index == 0 else 0)


def case_reset_axi():
    case = Case("reset_axi", 3)
    case.setup(21, (3, 4, 5, 6), reserved=(0x0F0F, 0x00FF, 0x0001, 0x8000))
    active = list(range(32))
    targets = [40, 41, 42, 43]
    case.load_channels(active + targets, 0x3000)
    tracked, constant, moving = host_traffic(case, active, targets)
    case.start()

    # reset start, length, offset of the access it meets, BREADY delay, the
    # parity of the accesses before that one since the last reset, and
    # whether the access at release must be taken at once.
    # In the last two pulses the access it meets is a correction read that
    # makes the count of accesses since the last reset odd, and that the
    # core answers in the cycle after axi_aresetn falls, so its response is
    # dropped after the core has answered. The access offered at release
    # must still be taken at once. Both releases are even stimulus cycles,
    # which start between two axi_aclk edges.
    pulses = [
        (100, 10, -6, 0, 0, False),
        (200, 9, -4, 0, None, False),
        (320, 12, -60, 60, 1, False),
        (440, 8, -14, 0, 0, False),
        (540, 11, -10, 0, 1, False),
        (640, 10, -2, 0, None, False),
        (760, 9, -8, 0, 0, False),
        (919, 11, -8, 0, 0, True),
        (1079, 9, -8, 0, 0, True),
    ]

    def correction(cycle, **timing):
        case.constant_read(gm.correction_address(5, 1), cycle=cycle, **timing)

    schedule = Schedule(case, filler=constant)
    makers = [tracked, constant, moving, tracked]
    busy = []
    for index, (reset, low, offset, ready, parity, prompt) in enumerate(pulses):
        release = case.window(reset, low, "axi_aresetn")
        schedule.resets.append(reset)
        schedule.add(reset + offset, correction if prompt else makers[index % len(makers)],
                     parity=parity, ready_delay=ready)
        if ready:
            busy.append((reset + offset, release))
        schedule.add(release, makers[(index + 1) % len(makers)], prompt=prompt)
    case.idle(4)
    for _ in range(9):
        case.spectrum(active)
    schedule.stream(8, case.now, makers)
    schedule.emit(busy)

    case.finish_stimulus()
    case.read_weights([0, 1, 2, 3, 28, 29, 30, 31])
    for channel in (0, 23):
        case.read_coefficients(channel)
    case.operation(OP_CHECK_SHADOW)
    case.standard_checks()

    # Writes accepted at the axi_aclk edge just before axi_aresetn falls
    # complete in the core with their responses dropped, and read back as
    # written. The last one has the reset one clk cycle later.
    case.write(gm.ADDRESS_CONTROL, gm.CONTROL_RESET)
    case.write_kept(gm.ADDRESS_CONTROL, 0x0000001B, fall=0, low=9)
    case.write_kept(gm.weight_address(2, 5), 0xF44BD051, fall=0, low=8)
    case.write_kept(gm.coefficient_address(29, 11, 1), 0x0123F456, fall=0, low=10)
    case.write_kept(gm.weight_address(31, 0), 0x7FFF8000, fall=1, low=9)
    case.standard_checks()
    case.read_weights([2, 31])
    return case


def case_errors():
    case = Case("errors", 4)
    case.setup(21, (5, 6, 7, 4), reserved=(0, 0, 0, 0))
    active = list(range(12))
    quiet = [c for c in all_channels() if c not in active]
    case.load_channels(active, 0x4000)
    case.quiet_channels(quiet)
    case.start()
    case.idle(4)

    # early in_sos on word 0 at each channel phase modulo 4
    case.spectrum(range(9), quiet=quiet)
    case.spectrum(range(10), quiet=quiet)
    case.spectrum(range(11), quiet=quiet)
    case.spectrum(range(8), quiet=quiet)

    # early in_sos on words 1, 2 and 3
    for cut, channels in ((1, 6), (2, 5), (3, 7)):
        case.spectrum(range(channels), quiet=quiet)
        case.partial(cut)

    # missing reference, then gaps at words 3 and 1, each with a lost state
    case.spectrum(range(3), quiet=quiet)
    case.vector(ref_valid=False)
    case.spectrum(range(4, 6), quiet=quiet, first_sos=False)
    case.vector(gap=3)
    case.idle(1)
    case.filler(1 + 4 * 2)
    case.idle(3)
    case.filler(2)
    case.idle(1)
    case.filler(2 + 4)
    case.spectrum(range(4), quiet=quiet)
    case.vector(gap=1)
    case.idle(2)
    case.filler(3 + 4)
    case.idle(5)

    # a full spectrum with a missing reference, then no in_sos after channel 127
    case.spectrum(range(9), quiet=quiet)
    case.vector(ref_valid=False)
    case.spectrum(range(10, gm.CHANNELS), quiet=quiet, first_sos=False)
    case.spectrum(range(6), quiet=quiet, first_sos=False)

    case.finish_stimulus()
    case.standard_checks()
    case.read_weights(active)
    case.write(gm.ADDRESS_STATUS, gm.STATUS_MASK)
    case.read(gm.ADDRESS_STATUS)
    return case


def case_release():
    case = Case("release", 5)
    case.setup(20, (5, 5, 5, 5), reserved=(0x1, 0x1, 0x1, 0x1))
    active = list(range(8))
    quiet = [c for c in all_channels() if c not in active]
    case.load_channels(active, 0x5000)
    case.quiet_channels(quiet)
    case.start()

    # in_sos two cycles after release is ignored, with what follows it
    u1 = case.window(40, 10, "rst_n")
    case.idle(4)
    case.spectrum(range(12), quiet=quiet)
    case.vector(sos=True, mark=False)
    case.until(72)
    case.spectrum(range(10), quiet=quiet)

    # in_sos three cycles after release is taken
    u2 = case.window(case.now - 11, 11, "rst_n")
    case.until(u2 + 3)
    first_c = case.now
    u3 = case.window(first_c + 4 * 6 + 2, 9, "rst_n")
    case.spectrum(range(12), quiet=quiet)

    # released in mid-vector, then in_sos in the middle of a vector
    case.until(u3 + 31)
    case.partial(2)
    case.spectrum(range(16), quiet=quiet)

    case.finish_stimulus()
    case.read_weights(active)
    case.standard_checks()

    # The run has axi_aclk 0.2 ns ahead of clk (+axi_lead_ns=0.2). rst_n
    # falls between the falling edge of axi_aclk and the rising edge of clk,
    # and in the other phase just before or after its rising edge, against a
    # write of CONTROL offered before the core is cleared.
    instants = [(False, before) for before in (20, 60, 100, 150, 190)]
    instants += [(True, before) for before in (20, 60, 100, 150, 190, 250)]
    for index, (rising, before) in enumerate(instants):
        value = 0x20 + index
        assert value != gm.CONTROL_RESET
        case.reset_write(gm.ADDRESS_CONTROL, value, before, low=10, rising=rising)
    return case


def case_collide():
    case = Case("collide", 6)
    case.setup(21, (4, 3, 4, 5), reserved=(0, 0, 0, 0))
    loop = list(range(16))
    moving = [c for c in loop if c % 2 == 1]
    still = [0, 2]
    quiet = [c for c in loop if c % 2 == 0 and c not in still]
    case.load_channels(moving + still, 0x6000)
    case.quiet_channels(quiet)
    case.start()

    # Spectra of 16 channels put each local channel in flight every 64
    # cycles. One idle cycle between the halves moves every frame by one clk
    # cycle against axi_aclk, so the accesses meet every frame phase.
    latency_guess = 10
    spacing = 40
    written = {}
    post_reads = []
    last_written = 0
    loops = []

    def frame_for(base, partition, offset, earliest, wanted):
        for index in range(10000):
            channel = loop[index % 16]
            start = base + 64 * (index // 16) + 4 * channel + gm.FRAME_START
            cycle = start + offset - latency_guess
            if channel % 4 == partition and cycle >= earliest and wanted(channel):
                return cycle, channel
        raise RuntimeError("collide: no frame found")

    def value(bits):
        return fill_word(case.random.getrandbits(32), 0, bits)

    cycle = 24
    base = 4
    for half in range(2):
        plan = []
        for offset in range(-8, 23, 2):
            plan.append(("weight", offset))
            if offset % 4 == 0:
                plan.append(("read", offset))
            if offset % 8 == 0:
                plan.append(("coefficient", offset))
                plan.append(("stress", offset))
        for index, (kind, offset) in enumerate(plan):
            partition = 2 * (index % 2)
            if kind == "stress":
                channel = 33 + 2 * (index % 4)
                address = gm.coefficient_address(channel, index % 16, index % 2)
                data = value(COEFFICIENT_BITS)
                start = cycle
                post_reads.append(address)
            elif kind == "weight":
                start, channel = frame_for(base, partition, offset, cycle,
                                           lambda c: len(written.get(c, ())) < gm.PORTS)
                port = len(written.setdefault(channel, []))
                address = gm.weight_address(channel, port)
                data = value(WEIGHT_BITS)
                written[channel].append(port)
                post_reads.append(address)
                last_written = channel
            elif kind == "read":
                start, channel = frame_for(base, last_written % 4, offset, cycle,
                                           lambda c: bool(written.get(c)))
                port = written[channel][case.random.randrange(len(written[channel]))]
                address = gm.weight_address(channel, port)
                expect, _ = case.model.read(address)
                case.operation(OP_READ, address, expect=expect, mask=MASK_32, cycle=start)
                cycle = start + spacing
                continue
            else:
                start, channel = frame_for(base, partition, offset, cycle, lambda c: c in quiet)
                address = gm.coefficient_address(channel, index % 16, index % 2)
                data = value(COEFFICIENT_BITS)
                post_reads.append(address)
            case.model.write(address, data)
            case.operation(OP_WRITE, address, data, cycle=start)
            cycle = start + spacing
        count = (cycle - base) // 64 + 2
        loops.append(count)
        base += 64 * count + 1

    case.idle(4)
    for half, count in enumerate(loops):
        for _ in range(count):
            case.spectrum(loop, quiet=quiet, zero_reference=still + quiet)
        if half == 0:
            case.idle(1)

    case.finish_stimulus()
    for address in post_reads:
        case.read(address)
    case.read_weights(moving, ports=range(4))
    case.standard_checks()
    return case


def case_saturate():
    case = Case("saturate", 7)
    case.setup(14, (0, 15, 1, 2), reserved=(0, 0, 0, 0))
    channels = [0, 1, 2, 3]
    case.load_channels(channels, 0x7000)

    # weights one update away from each limit
    near = [(32000, -32000), (-32000, 32000), (32760, 32760), (-32760, -32760)]
    for port, w in enumerate(near):
        case.write(gm.weight_address(0, port), gm.pack_weight(w))
    samples = [(127, -128), (-128, 127), (127, 127), (-128, -128)]

    # extreme operands on channel 1
    for port in range(gm.PORTS):
        case.write(gm.weight_address(1, port), gm.pack_weight((-32768, -32768 if port % 2 else 32767)))
        for beam in range(2):
            case.write(gm.coefficient_address(1, port, beam), gm.pack_coefficient((-2048, -2048)))
    for index in range(4):
        case.write(gm.correction_address(1, index), gm.pack_coefficient((-2048, 2047 if index % 2 else -2048)))
    case.start()

    ports_0 = samples + case.ports()[4:]
    ports_1 = [(-128, -128)] * gm.PORTS
    case.idle(4)
    for _ in range(4):
        case.vector(ports=ports_0, reference=(100, 0), sos=True)
        case.vector(ports=ports_1, reference=(-128, -128))
        case.vector()
        case.vector(ports=case.ports(127), reference=case.sample(127))

    case.finish_stimulus()
    case.read_weights(channels)
    case.standard_checks()
    outputs = [part for _, _, data in case.events
               for beam in gm.unpack_out_word(data) for part in beam]
    assert 32767 in outputs and -32768 in outputs, "saturate: no egress saturation"
    return case


def case_repeat16():
    case = Case("repeat16", 8)
    case.setup(23, (2, 2, 2, 2), reserved=(0, 0, 0, 0))
    channels = [0, 1, 2, 3]
    case.load_channels(channels + [4, 5, 6, 7], 0x8000)
    case.start()

    data = [(case.ports(), case.sample()) for _ in channels]
    case.idle(4)
    for _ in range(4):
        for channel in channels:
            ports, reference = data[channel]
            case.vector(ports=ports, reference=reference, sos=channel == 0)

    # Host accesses while every partition runs a frame of its local channel
    # 0 every 16 cycles. Channel 0 has a zero reference here, so its weights
    # neither change nor act on the egress. A write of one of them must be
    # served between two of its frames, within two frames of the time that
    # the same write to a channel at rest takes, and must read back as
    # written.
    case.idle(48)
    first = case.now
    weight = gm.weight_address(0, 3)
    value = 0x0722F925
    case.cuts.append((first, [(weight, value)]))
    for _ in range(40):
        for channel in channels:
            ports, reference = data[channel]
            case.vector(ports=ports, reference=(0, 0) if channel == 0 else reference,
                        sos=channel == 0)
    case.write(gm.correction_address(6, 1), 0x07FF0800, cycle=first + 200)
    case.write(gm.weight_address(4, 9), 0xF44BD051, cycle=first + 240)
    case.read(gm.coefficient_address(5, 2, 1), cycle=first + 280)
    case.operation(OP_READ, gm.ADDRESS_STATUS, expect=gm.STATUS_EARLY_SOS,
                   mask=gm.STATUS_EARLY_SOS, cycle=first + 320)
    case.operation(OP_WRITE_SERVED, weight, value, mask=2 * FRAME_CYCLES,
                   cycle=first + 360)
    case.operation(OP_READ, weight, expect=value, mask=MASK_32, cycle=first + 400)

    case.finish_stimulus()
    case.read_weights(channels + [4])
    case.read(gm.correction_address(6, 1))
    case.standard_checks()
    return case


def case_shifts():
    case = Case("shifts", 11)
    settings = [
        (0, (0, 15, 1, 9)),
        (1, (9, 0, 15, 1)),
        (33, (15, 9, 0, 2)),
        (63, (1, 2, 3, 15)),
    ]
    channels = list(range(8))
    case.setup(settings[0][0], settings[0][1])
    case.load_channels(channels, 0xB000)
    case.start()
    case.idle(4)
    for index, (shift, steps) in enumerate(settings):
        if index:
            writes = [(gm.ADDRESS_CONTROL, shift)]
            writes += [(gm.control_address(p), steps[p]) for p in range(gm.PARTITIONS)]
            case.write_when_idle(writes)
        for _ in range(2):
            case.spectrum(channels)

    case.finish_stimulus()
    case.read_weights(channels)
    case.standard_checks()
    return case


def case_live():
    case = Case("live", 12)
    steps = (4, 5, 6, 7)
    case.setup(20, steps)
    channels = list(range(32))
    case.load_channels(channels, 0xC000)
    case.start()

    case.idle(4)
    for _ in range(8):
        case.spectrum(channels)
    end = case.now

    # CONTROL.h and correction coefficients of channels in flight
    case.watched_write(gm.ADDRESS_CONTROL, 19, 150, 1)
    case.watched_write(gm.correction_address(9, 1), 0x07FF0800, 300, 2)
    case.watched_write(gm.correction_address(22, 2), 0x0123F456, 520, 2)
    case.watched_write(gm.ADDRESS_CONTROL, 21, 700, 1)
    case.watched_write(gm.correction_address(2, 3), 0x0800F800, 860, 2)

    # reserved bits and LEAK of the partition controls, which change nothing
    others = []
    for index, cycle in enumerate((200, 400, 580, 760)):
        partition = index % gm.PARTITIONS
        value = (0x1 if index % 2 == 0 else 0xA5A4) << 16 | steps[partition]
        address = gm.control_address(partition)
        case.model.write(address, value)
        others.append((cycle, OP_WRITE, address, value))
        others.append((cycle + 40, OP_READ, address, value))
    for cycle, address in ((100, gm.ADDRESS_WORDS), (340, gm.ADDRESS_SPECTRA),
                           (480, gm.ADDRESS_WORDS), (660, gm.ADDRESS_WORDS),
                           (900, gm.ADDRESS_SPECTRA), (950, gm.ADDRESS_WORDS),
                           (1000, gm.ADDRESS_SPECTRA)):
        others.append((cycle, OP_READ_COUNT, address, 0))
    watched = case.operations[-5:]
    del case.operations[-5:]
    timeline = [(operation[6], operation) for operation in watched]
    for cycle, code, address, value in others:
        if code == OP_WRITE:
            operation = (OP_WRITE, 0, 0xF, 0, 0, 0, cycle, address, value, 0, 0)
        elif code == OP_READ:
            operation = (OP_READ, 0, 0xF, 0, 0, 0, cycle, address, 0, value, MASK_32)
        else:
            operation = (OP_READ_COUNT, 0, 0xF, 0, 0, 0, cycle, address, 0, 0, 0)
        timeline.append((cycle, operation))
    timeline.sort(key=lambda item: item[0])
    for first, second in zip(timeline, timeline[1:]):
        assert second[0] - first[0] >= ACCESS_CYCLES, "live: accesses too close"
    assert timeline[-1][0] < end
    case.operations += [operation for _, operation in timeline]

    case.finish_stimulus()
    case.read_weights([0, 9, 22, 31])
    for channel in (9, 22, 2):
        for index in range(4):
            case.read(gm.correction_address(channel, index))
    case.standard_checks()
    return case


def case_registers():
    case = Case("registers", 9)

    # reset values
    for address in (gm.ADDRESS_ID, gm.ADDRESS_CONTROL, gm.ADDRESS_STATUS, gm.ADDRESS_WORDS,
                    gm.ADDRESS_ZERO_WORDS, gm.ADDRESS_SPECTRA):
        case.read(address)
    for partition in range(gm.PARTITIONS):
        case.read(gm.control_address(partition))

    # read-only and control registers, low address bits ignored
    case.write(gm.ADDRESS_ID, MASK_32)
    case.read(gm.ADDRESS_ID)
    case.write(gm.ADDRESS_CONTROL, MASK_32)
    case.read(gm.ADDRESS_CONTROL)
    case.write(gm.ADDRESS_CONTROL, 0x00000100, strobe=0x2)
    case.write(gm.ADDRESS_CONTROL, 0xFFFFFF15, strobe=0x1)
    case.read(gm.ADDRESS_CONTROL + 3)
    case.write(gm.ADDRESS_CONTROL + 2, 0x0000002A)
    case.read(gm.ADDRESS_CONTROL)
    case.read(gm.ADDRESS_ID + 1)
    for address in (gm.ADDRESS_WORDS, gm.ADDRESS_ZERO_WORDS, gm.ADDRESS_SPECTRA):
        case.write(address, MASK_32)
        case.read(address)

    # unmapped addresses
    for address in (0x0018, 0x001C, 0x0080, 0x00FC, 0x0100, 0x0800, 0x0FFC,
                    0x1800, 0x1FFC, 0x4000, 0x7FFC):
        case.write(address, 0x12345678)
        case.read(address)

    # unused words inside partition windows
    for address in (0x8004, 0x87FC, 0xA010, 0xC400, 0xE7FC):
        case.write(address, 0x12345678)
        case.read(address)

    # partition control, reserved bits stored
    for partition in range(gm.PARTITIONS):
        address = gm.control_address(partition)
        case.write(address, MASK_32)
        case.read(address)
        case.write(address, 0x5A5A5A5A, strobe=1 << partition)
        case.read(address)
    case.write(gm.control_address(2), 0x00010009)
    case.read(gm.control_address(2))

    # byte strobes on a weight, a beam coefficient and a correction coefficient
    for address in (gm.weight_address(45, 9), gm.coefficient_address(70, 13, 1),
                    gm.correction_address(99, 2)):
        case.write(address, 0x0ABC0123)
        case.read(address)
        for strobe, data in ((0x1, 0xF7F6F5F4), (0x2, 0xE5E4E3E2), (0x4, 0x8D8C8B8A),
                             (0x8, 0x7C7B7A79), (0x0, 0xFFFFFFFF), (0xA, 0x01010808),
                             (0x5, 0x9999FFFF), (0xF, 0xF7FF0800)):
            case.write(address, data, strobe=strobe)
            case.read(address)

    # one beam's coefficient leaves the other beam of the port alone
    for beam, data in ((0, 0x0123089A), (1, 0x0F0E0D0C)):
        case.write(gm.coefficient_address(70, 5, beam), data)
    case.write(gm.coefficient_address(70, 5, 1), 0x07FF0800, strobe=0x6)
    for beam in range(2):
        case.read(gm.coefficient_address(70, 5, beam))
    case.write(gm.coefficient_address(70, 5, 0), 0xF800F7FF, strobe=0x9)
    for beam in range(2):
        case.read(gm.coefficient_address(70, 5, beam))

    # AXI handshake orders and response back-pressure
    address = gm.weight_address(77, 3)
    case.write(address, 0x11112222, aw_delay=3)
    case.read(address, ready_delay=5)
    case.write(address, 0x33334444, w_delay=4, ready_delay=9)
    case.read(address, aw_delay=2)
    case.write(address, 0x55556666, aw_delay=2, w_delay=2)
    case.read(address)

    # A write and a read offered together: the write goes first, and the
    # read is taken only after the write's response, also when that response
    # is held back or the read comes while it waits.
    for address, data, read_delay, ready_delay in (
            (gm.weight_address(77, 4), 0x77778888, 0, 0),
            (gm.ADDRESS_CONTROL, 0x00000013, 0, 0),
            (gm.coefficient_address(3, 0, 0), 0x00000ABC, 0, 12),
            (gm.weight_address(77, 5), 0x12344321, 9, 16),
            (gm.ADDRESS_CONTROL, 0x00000011, 12, 20)):
        case.model.write(address, data)
        expect, _ = case.model.read(address)
        case.operation(OP_WRITE_READ, address, data, expect=expect, mask=MASK_32,
                       aw_delay=read_delay, ready_delay=ready_delay)

    # traffic that sets every status bit
    active = [0, 1, 2, 3]
    quiet = [c for c in all_channels() if c not in active]
    case.load_channels(active, 0x9000)
    case.quiet_channels(quiet)
    case.write(gm.ADDRESS_CONTROL, 0x00000000)
    case.start()
    case.idle(4)
    case.spectrum(range(5), quiet=quiet)
    case.vector(ref_valid=False)
    case.spectrum(range(6), quiet=quiet)
    case.vector(gap=2)
    case.idle(3)
    case.filler(2 + 4)
    case.spectrum(all_channels(), quiet=quiet)
    case.spectrum(range(2), quiet=quiet, first_sos=False)

    case.finish_stimulus()
    case.standard_checks()
    for strobe, data in ((0xF, gm.STATUS_GAP), (0x0, gm.STATUS_MASK), (0x1, 0xFFFFFF06),
                         (0xE, 0xFFFFFFFF), (0xF, gm.STATUS_MISSING_SOS | gm.STATUS_SAT),
                         (0x1, gm.STATUS_MASK)):
        case.write(gm.ADDRESS_STATUS, data, strobe=strobe)
        case.read(gm.ADDRESS_STATUS)
    return case


def case_test_mode():
    case = Case("test_mode", 10)
    case.setup(20, (4, 4, 4, 4), reserved=(0, 0, 0, 0))
    channels = [0, 1, 2, 3]
    case.load_channels(channels, 0xA000)
    case.start()

    data = [(case.ports(), case.sample()) for _ in channels]

    def four(**levels):
        for channel in channels:
            ports, reference = data[channel]
            case.vector(ports=ports, reference=reference, sos=channel == 0, **levels)

    case.idle(4)
    four()
    case.idle(50)

    # Traffic, accesses and a reset under test_mode write no memory. The
    # traffic stops well before test_mode falls, because a frame still
    # running then would write back with its enables on again. The core
    # reset that follows brings the ingress back to waiting for in_sos.
    first = case.now
    release = case.window(first + 100, 10, "rst_n")
    case.window(first, 300, "test_mode")
    leave = case.window(first + 300, 10, "rst_n")

    # AXI resets under test_mode, one falling in an even stimulus cycle,
    # between two axi_aclk edges, and one in an odd cycle
    write_reset = first + 200 + (first % 2)
    case.window(write_reset, 8, "axi_aresetn")
    read_reset = first + 255 + (first % 2)
    case.window(read_reset, 9, "axi_aresetn")

    case.window(first, leave + 4 - first, "skip")
    case.idle(4)
    four()
    four()
    case.until(release + 6)
    four()
    case.idle(leave + 8 - case.now)
    four()
    four()

    # Accesses under test_mode. The one presented as rst_n falls must be
    # held off at once and taken as soon as rst_n rises, since the
    # synchronizers are bypassed.
    case.operation(OP_WRITE, gm.weight_address(0, 0), 0x01230456, resp=RESP_ANY, cycle=first + 8)
    case.operation(OP_READ, gm.weight_address(1, 5), mask=0, resp=RESP_ANY, cycle=first + 50)
    case.operation(OP_READ, gm.ADDRESS_ID, expect=gm.ID_VALUE, mask=MASK_32, cycle=release - 10,
                   prompt=True)
    case.operation(OP_READ, gm.ADDRESS_ID, expect=gm.ID_VALUE, mask=MASK_32, cycle=release)
    case.operation(OP_WRITE, gm.coefficient_address(2, 3, 1), 0x00000555, resp=RESP_ANY,
                   cycle=release + 30)

    # axi_aresetn under test_mode clears the AXI slave at once. Each pulse
    # meets a response held by BREADY or RREADY, which must go low in the
    # cycle in which axi_aresetn falls and never return, and the access
    # offered during the pulse is taken at the first edge after it.
    case.operation(OP_WRITE, gm.ADDRESS_STATUS, 0, ready_delay=30, cycle=write_reset - 30)
    case.operation(OP_READ, gm.ADDRESS_ID, expect=gm.ID_VALUE, mask=MASK_32, cycle=write_reset + 1,
                   prompt=True)
    case.operation(OP_READ, gm.ADDRESS_CONTROL, mask=0, ready_delay=30, cycle=read_reset - 30)
    case.operation(OP_WRITE, gm.ADDRESS_STATUS, 0, cycle=read_reset + 1, prompt=True)

    case.finish_stimulus()
    case.read_weights(channels)
    case.read(gm.coefficient_address(2, 3, 1))
    case.standard_checks()
    return case


# ----------------------------------------------------------------------------
# Entry
# ----------------------------------------------------------------------------

RUNS = [
    case_workload,
    case_reset_core,
    case_reset_axi,
    case_errors,
    case_release,
    case_collide,
    case_saturate,
    case_repeat16,
    case_registers,
    case_test_mode,
    case_shifts,
    case_live,
]


def main():
    for make in RUNS:
        case = make()
        case.save()
    return 0


if __name__ == "__main__":
    sys.exit(main())
