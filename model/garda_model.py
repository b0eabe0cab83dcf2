# ============================================================================
# garda_model.py  Bit-exact and cycle-exact model of Garda-RFI
# ============================================================================
"""Reference model of the Garda-RFI block.

The arithmetic functions work on Python ints, with complex values as
(re, im) tuples. GardaModel holds the registers and memories, answers setup
accesses and runs the top level one clk cycle per stimulus entry.
"""

import argparse
import sys

# ----------------------------------------------------------------------------
# Sizes and register map
# ----------------------------------------------------------------------------

CHANNELS         = 128
PARTITIONS       = 4
LOCAL_CHANNELS   = 32
PORTS            = 16
LANES            = 4
LATENCY          = 40
OVERRUN_INTERVAL = 16
RESET_MIN_CYCLES = 4

ID_VALUE      = 0x47524649
CONTROL_RESET = 0x00000016
CTRL_RESET    = 0x00000006
CTRL_STORED   = 0xFFFF000F
SHIFT_MASK    = 0x3F
STEP_MASK     = 0xF

ADDRESS_ID         = 0x0000
ADDRESS_CONTROL    = 0x0004
ADDRESS_STATUS     = 0x0008
ADDRESS_WORDS      = 0x000C
ADDRESS_ZERO_WORDS = 0x0010
ADDRESS_SPECTRA    = 0x0014
TOP_END            = 0x0100
CORRECTION_BASE    = 0x1000
CORRECTION_END     = 0x1800
PARTITION_BASE     = 0x8000
PARTITION_SPAN     = 0x2000
WEIGHT_OFFSET      = 0x0800
COEFFICIENT_OFFSET = 0x1000

OKAY   = 0
SLVERR = 2

STATUS_GAP         = 1 << 0
STATUS_NOREF       = 1 << 1
STATUS_OVERRUN     = 1 << 2
STATUS_EARLY_SOS   = 1 << 3
STATUS_MISSING_SOS = 1 << 4
STATUS_SAT         = 1 << 5
STATUS_MASK        = 0x3F

# ----------------------------------------------------------------------------
# Frame timing, in top cycles after word 0 on in_data
# ----------------------------------------------------------------------------

FRAME_START      = 4
WEIGHT_READ      = FRAME_START + 1
UPDATE_ISSUE     = FRAME_START + 7
WEIGHT_WRITE     = FRAME_START + 11
COEFFICIENT_READ = FRAME_START + 8
FRAME_END        = FRAME_START + 15
EGRESS_LOAD      = LATENCY - 1

IDLE = (1, 0, 0, 0, 0, 0)


class UnknownWordError(RuntimeError):
    """A memory word that was never written reached the datapath."""


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def signed(value, bits):
    """Two's complement value of the low bits of value."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    """Clamp to the signed range of bits; returns (value, saturated)."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def round_shift(value, shift):
    """Arithmetic right shift, rounding halves toward plus infinity."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def check_signed(value, bits, name):
    """Raise ValueError unless value (re, im) fits in bits per component."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    for part in value:
        if not low <= part <= high:
            raise ValueError(f"{name} {value} does not fit {bits}+{bits} bits")


def byte_mask(strb):
    """32-bit mask of the bytes selected by a write strobe."""
    mask = 0
    for byte in range(4):
        if strb >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def estimate(w, r):
    """y = w r, with w Q1.15 and r an 8+8 sample (25-bit result)."""
    return (w[0] * r[0] - w[1] * r[1],
            w[0] * r[1] + w[1] * r[0])


def clean(x, y):
    """e = sat_12(((x << 15) - y + 2^12) >>> 13), Q10.2."""
    return tuple(saturate(((xp << 15) - yp + (1 << 12)) >> 13, 12)[0]
                 for xp, yp in zip(x, y))


def estimate_clean(w, r, x):
    """Cleaned sample e of one port from its weight, reference and sample."""
    check_signed(w, 16, "weight")
    check_signed(r, 8, "reference")
    check_signed(x, 8, "sample")
    return clean(x, estimate(w, r))


def update(w, e, r, step):
    """New weight sat_16(w + round(e conj(r) / 2^step)) for step 0 to 15."""
    check_signed(w, 16, "weight")
    check_signed(e, 12, "error")
    check_signed(r, 8, "reference")
    if not 0 <= step <= 15:
        raise ValueError(f"step {step} is outside 0 to 15")
    product = (e[0] * r[0] + e[1] * r[1],
               e[1] * r[0] - e[0] * r[1])
    return tuple(saturate(wp + round_shift(pp, step), 16)[0]
                 for wp, pp in zip(w, product))


def beam_product(c, e):
    """c e for one port and beam, with c Q1.11 and e Q10.2."""
    return (c[0] * e[0] - c[1] * e[1],
            c[0] * e[1] + c[1] * e[0])


def beam_sums(coefficients, errors):
    """Beams (b0, b1) from 16 pairs (c0, c1) and 16 cleaned samples."""
    if len(coefficients) != PORTS or len(errors) != PORTS:
        raise ValueError("beam sums take exactly 16 ports")
    beams = [[0, 0], [0, 0]]
    for pair, e in zip(coefficients, errors):
        check_signed(e, 12, "error")
        for k in range(2):
            check_signed(pair[k], 12, "coefficient")
            term = beam_product(pair[k], e)
            beams[k][0] += term[0]
            beams[k][1] += term[1]
    return tuple(beams[0]), tuple(beams[1])


def correct(k, b0, b1):
    """z = K b for K = (K00, K01, K10, K11); full width (43 bits)."""
    for coefficient in k:
        check_signed(coefficient, 12, "correction coefficient")
    check_signed(b0, 29, "beam 0")
    check_signed(b1, 29, "beam 1")
    z = []
    for row in range(2):
        first = beam_product(k[2 * row], b0)
        second = beam_product(k[2 * row + 1], b1)
        z.append((first[0] + second[0], first[1] + second[1]))
    return tuple(z)


def egress_round(z, shift):
    """Round by shift (0 to 63) and saturate to 16 bits; returns (o, sat)."""
    if not 0 <= shift <= SHIFT_MASK:
        raise ValueError(f"output shift {shift} is outside 0 to 63")
    parts = [saturate(round_shift(part, shift), 16) for part in z]
    return (parts[0][0], parts[1][0]), parts[0][1] or parts[1][1]


def egress_word(z0, z1, shift):
    """out_data word of z0 and z1 at an output shift; returns (word, sat)."""
    o0, sat0 = egress_round(z0, shift)
    o1, sat1 = egress_round(z1, shift)
    return pack_out_word(o0, o1), sat0 or sat1


# ----------------------------------------------------------------------------
# Word formats
# ----------------------------------------------------------------------------

def pack_sample(sample):
    """16-bit {im[7:0], re[7:0]} of an 8+8 sample (in_data, ref_data)."""
    check_signed(sample, 8, "sample")
    return (sample[1] & 0xFF) << 8 | (sample[0] & 0xFF)


def unpack_sample(word):
    return signed(word, 8), signed(word >> 8, 8)


def pack_in_word(samples):
    """in_data word from the samples of four ports 4k to 4k+3."""
    if len(samples) != 4:
        raise ValueError("an in_data word holds exactly 4 ports")
    word = 0
    for i, sample in enumerate(samples):
        word |= pack_sample(sample) << (16 * i)
    return word


def unpack_in_word(word):
    return [unpack_sample(word >> (16 * i)) for i in range(4)]


def pack_out_word(o0, o1):
    """out_data word {z1.im, z1.re, z0.im, z0.re}."""
    check_signed(o0, 16, "output")
    check_signed(o1, 16, "output")
    word = 0
    for i, part in enumerate((o0[0], o0[1], o1[0], o1[1])):
        word |= (part & 0xFFFF) << (16 * i)
    return word


def unpack_out_word(word):
    parts = [signed(word >> (16 * i), 16) for i in range(4)]
    return (parts[0], parts[1]), (parts[2], parts[3])


def pack_weight(w):
    """Weight word {w.im[15:0], w.re[15:0]}."""
    check_signed(w, 16, "weight")
    return (w[1] & 0xFFFF) << 16 | (w[0] & 0xFFFF)


def unpack_weight(word):
    return signed(word, 16), signed(word >> 16, 16)


def pack_coefficient(c):
    """Coefficient word as read back, each 12-bit half sign-extended."""
    check_signed(c, 12, "coefficient")
    return (c[1] & 0xFFFF) << 16 | (c[0] & 0xFFFF)


def unpack_coefficient(word):
    """Coefficient of a register word; bits 15:12 and 31:28 are ignored."""
    return signed(word, 12), signed(word >> 16, 12)


def coefficient_write(data, strb):
    """Stored 24-bit {im, re} and its bit mask for a coefficient write."""
    stored = (data & 0xFFF) | ((data >> 16) & 0xFFF) << 12
    mask = 0
    for byte, bits in enumerate((0x0000FF, 0x000F00, 0x0FF000, 0xF00000)):
        if strb >> byte & 1:
            mask |= bits
    return stored, mask


def stored_coefficient(stored):
    return signed(stored, 12), signed(stored >> 12, 12)


def vector_words(ports, reference, sos=False, ref_valid=True, rst_n=1):
    """Four stimulus entries for one vector of 16 port samples."""
    entries = []
    for k in range(4):
        first = k == 0
        entries.append((rst_n, 1, int(sos and first),
                        pack_in_word(ports[4 * k:4 * k + 4]),
                        int(ref_valid and first),
                        pack_sample(reference) if first else 0))
    return entries


# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

class Memory:
    """Memory words that start unknown.

    words[i] is the stored value, or None while any of its bits is unknown.
    """

    def __init__(self, name, depth, width):
        self.name = name
        self.width = width
        self.words = [None] * depth
        self._value = [0] * depth
        self._known = [0] * depth

    def write(self, index, value, mask=None):
        full = (1 << self.width) - 1
        mask = full if mask is None else mask & full
        self._value[index] = (self._value[index] & ~mask) | (value & mask)
        self._known[index] |= mask
        if self._known[index] == full:
            self.words[index] = self._value[index]

    def use(self, index):
        """Word for the datapath; raises UnknownWordError if not known."""
        word = self.words[index]
        if word is None:
            raise UnknownWordError(f"{self.name} word {index} is unknown")
        return word


# ----------------------------------------------------------------------------
# Vectors in flight
# ----------------------------------------------------------------------------

class _Vector:
    __slots__ = ("start", "channel", "out_sos", "partition", "local",
                 "words", "reference", "void", "weights",
                 "errors", "updated", "beams")

    def __init__(self, start, channel):
        self.start = start
        self.channel = channel
        self.out_sos = channel == 0
        self.partition = None if channel is None else channel % PARTITIONS
        self.local = None if channel is None else channel // PARTITIONS
        self.words = []
        self.reference = None
        self.void = channel is None
        self.weights = [None] * PORTS
        self.errors = [None] * PORTS
        self.updated = [None] * PORTS
        self.beams = [[0, 0], [0, 0]]


_WAIT, _SYNC, _LOST = range(3)


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class GardaModel:
    """Registers, memories and cycle-level behaviour of garda_rfi.

    The model starts out of reset with the ingress waiting for in_sos.
    Memories start unknown (None) and survive every reset. weights[p] is
    indexed 16 L + n and holds weight words. coefficients[p] is indexed
    32 L + 2 n + k and correction 4 c + i, both holding 24-bit {im, re}.
    """

    def __init__(self):
        self.cycle = 0
        self.weights = [Memory(f"partition {p} weight", LOCAL_CHANNELS * PORTS, 32)
                        for p in range(PARTITIONS)]
        self.coefficients = [Memory(f"partition {p} coefficient",
                                    LOCAL_CHANNELS * PORTS * 2, 24)
                             for p in range(PARTITIONS)]
        self.correction = Memory("correction coefficient", CHANNELS * 4, 24)
        self._reset_history = [1, 1, 1]
        self._reset_low = 0
        self._deferred = []
        self._reset_registers()

    def _reset_registers(self):
        self.control = CONTROL_RESET
        self.status = 0
        self.words_sent = 0
        self.zero_words = 0
        self.spectra = 0
        self.partition_control = [CTRL_RESET] * PARTITIONS
        self._schedule = {}
        self._frames = []
        self._egress = None
        self._mode = _WAIT
        self._position = 0
        self._vector = None
        self._next_channel = 0
        self._lost_position = 0
        self._last_sent = [None] * PARTITIONS

    # ------------------------------------------------------------------------
    # Setup accesses
    # ------------------------------------------------------------------------

    def write(self, address, data, strb=0xF):
        """Write one register or memory word; returns OKAY or SLVERR."""
        address = self._access_address(address)
        data &= 0xFFFFFFFF
        mask = byte_mask(strb)

        if address < TOP_END:
            if address == ADDRESS_CONTROL:
                self.control = (self.control & ~mask | data & mask) & SHIFT_MASK
            elif address == ADDRESS_STATUS:
                self.status &= ~(data & mask)
            elif address not in (ADDRESS_ID, ADDRESS_WORDS,
                                 ADDRESS_ZERO_WORDS, ADDRESS_SPECTRA):
                return SLVERR
            return OKAY

        if CORRECTION_BASE <= address < CORRECTION_END:
            stored, bits = coefficient_write(data, strb)
            self.correction.write((address - CORRECTION_BASE) >> 2, stored, bits)
            return OKAY

        if address < PARTITION_BASE:
            return SLVERR

        partition, offset = divmod(address - PARTITION_BASE, PARTITION_SPAN)
        if offset == 0:
            keep = mask & CTRL_STORED
            control = self.partition_control[partition]
            self.partition_control[partition] = control & ~keep | data & keep
        elif WEIGHT_OFFSET <= offset < COEFFICIENT_OFFSET:
            index = (offset - WEIGHT_OFFSET) >> 2
            memory = self.weights[partition]
            self._partition_write(partition, index // PORTS,
                                  lambda: memory.write(index, data, mask))
        elif offset >= COEFFICIENT_OFFSET:
            index = (offset - COEFFICIENT_OFFSET) >> 2
            stored, bits = coefficient_write(data, strb)
            memory = self.coefficients[partition]
            self._partition_write(partition, index // (2 * PORTS),
                                  lambda: memory.write(index, stored, bits))
        return OKAY

    def read(self, address):
        """Read one word; returns (data, resp), data None if unknown.

        A weight or coefficient of a local channel whose frame is running
        can read either before or after that vector, so such a read raises
        RuntimeError. Run the model past the frame first.
        """
        address = self._access_address(address)

        if address < TOP_END:
            registers = {
                ADDRESS_ID:         ID_VALUE,
                ADDRESS_CONTROL:    self.control,
                ADDRESS_STATUS:     self.status,
                ADDRESS_WORDS:      self.words_sent,
                ADDRESS_ZERO_WORDS: self.zero_words,
                ADDRESS_SPECTRA:    self.spectra,
            }
            if address in registers:
                return registers[address], OKAY
            return 0, SLVERR

        if CORRECTION_BASE <= address < CORRECTION_END:
            stored = self.correction.words[(address - CORRECTION_BASE) >> 2]
            return self._coefficient_data(stored), OKAY

        if address < PARTITION_BASE:
            return 0, SLVERR

        partition, offset = divmod(address - PARTITION_BASE, PARTITION_SPAN)
        if offset == 0:
            return self.partition_control[partition], OKAY
        if WEIGHT_OFFSET <= offset < COEFFICIENT_OFFSET:
            index = (offset - WEIGHT_OFFSET) >> 2
            self._check_settled(partition, index // PORTS)
            return self.weights[partition].words[index], OKAY
        if offset >= COEFFICIENT_OFFSET:
            index = (offset - COEFFICIENT_OFFSET) >> 2
            self._check_settled(partition, index // (2 * PORTS))
            stored = self.coefficients[partition].words[index]
            return self._coefficient_data(stored), OKAY
        return 0, OKAY

    def load_weight(self, channel, port, w):
        """Write the weight of one port of a channel through the map."""
        return self.write(weight_address(channel, port), pack_weight(w))

    def load_coefficient(self, channel, port, beam, c):
        """Write the beam coefficient of one port of a channel."""
        return self.write(coefficient_address(channel, port, beam),
                          pack_coefficient(c))

    def load_correction(self, channel, k):
        """Write K = (K00, K01, K10, K11) of one channel."""
        return max(self.write(correction_address(channel, i), pack_coefficient(coefficient))
                   for i, coefficient in enumerate(k))

    def weight(self, channel, port):
        """Stored weight (re, im) of one port of a channel, or None."""
        partition, local = channel % PARTITIONS, channel // PARTITIONS
        word = self.weights[partition].words[local * PORTS + port]
        return None if word is None else unpack_weight(word)

    def _access_address(self, address):
        if not 0 <= address <= 0xFFFF:
            raise ValueError(f"address {address:#x} is outside 16 bits")
        if 0 in self._reset_history:
            raise RuntimeError("the core is in reset and takes no access")
        return address & 0xFFFC

    @staticmethod
    def _coefficient_data(stored):
        if stored is None:
            return None
        return pack_coefficient(stored_coefficient(stored))

    def _running(self, partition, local):
        return [vector for vector in self._frames
                if vector.partition == partition and vector.local == local
                and not vector.void and vector.start + FRAME_END >= self.cycle]

    def _partition_write(self, partition, local, action):
        # A host access to a channel in its frame lands after the frame.
        running = self._running(partition, local)
        if running:
            release = max(vector.start for vector in running) + FRAME_END
            self._deferred.append((release, action))
        else:
            action()

    def _check_settled(self, partition, local):
        if self._running(partition, local):
            raise RuntimeError(f"local channel {local} of partition {partition}"
                               " is in its frame; its words are not settled")

    # ------------------------------------------------------------------------
    # Cycle-level run
    # ------------------------------------------------------------------------

    def run(self, stimulus):
        """Run one clk cycle per entry (rst_n, in_valid, in_sos, in_data,
        ref_valid, ref_data), sampled at the edge that ends the cycle.

        Returns the egress words on out_data in these cycles as a list of
        (cycle, out_sos, out_data). Cycles count on across calls.
        """
        events = []
        for entry in stimulus:
            rst_n, in_valid, in_sos, in_data, ref_valid, ref_data = entry
            self._edge(int(rst_n), int(in_valid), int(in_sos), int(in_data),
                       int(ref_valid), int(ref_data), events)
        return events

    def idle(self, cycles):
        """Run idle cycles out of reset; returns the egress words."""
        return self.run([IDLE] * cycles)

    def _edge(self, rst_n, in_valid, in_sos, in_data, ref_valid, ref_data, events):
        edge = self.cycle

        if self._egress is not None:
            events.append((edge, self._egress[0], self._egress[1]))

        # Core reset from the third synchronizer stage
        if self._reset_history[1] == 0 or self._reset_history[2] == 0:
            self._clear()
        else:
            if self._egress is not None:
                self.words_sent = (self.words_sent + 1) & 0xFFFFFFFF
                if self._egress[2]:
                    self.zero_words = (self.zero_words + 1) & 0xFFFFFFFF
            self._egress = None

            for action, vector, index in self._schedule.pop(edge, ()):
                action(vector, index)

            self._ingress(edge, in_valid, in_sos, in_data, ref_valid, ref_data)
            self._release(edge)

        # Reset pulse length
        if rst_n:
            if 0 < self._reset_low < RESET_MIN_CYCLES:
                raise ValueError(f"rst_n low for {self._reset_low} cycles before"
                                 f" cycle {edge}, below {RESET_MIN_CYCLES}")
            self._reset_low = 0
        else:
            self._reset_low += 1
        self._reset_history = [rst_n] + self._reset_history[:2]
        self.cycle = edge + 1

    def _clear(self):
        for _, action in self._deferred:
            action()
        self._deferred = []
        self._reset_registers()

    def _release(self, edge):
        if self._deferred:
            due = [entry for entry in self._deferred if entry[0] <= edge]
            self._deferred = [entry for entry in self._deferred if entry[0] > edge]
            for _, action in due:
                action()
        if self._frames and self._frames[0].start + FRAME_END < edge:
            self._frames = [vector for vector in self._frames
                            if vector.start + FRAME_END >= edge]

    def _at(self, edge, action, vector, index=0):
        self._schedule.setdefault(edge, []).append((action, vector, index))

    # ------------------------------------------------------------------------
    # Ingress
    # ------------------------------------------------------------------------

    def _ingress(self, edge, in_valid, in_sos, in_data, ref_valid, ref_data):
        if not in_valid:
            if self._mode == _SYNC and self._position:
                self.status |= STATUS_GAP
                self._vector.void = True
                self._mode = _LOST
                self._lost_position = self._position
            return

        if in_sos:
            if self._mode == _SYNC:
                if self._position:
                    self.status |= STATUS_EARLY_SOS
                    self._vector.void = True
                elif self._next_channel != CHANNELS:
                    self.status |= STATUS_EARLY_SOS
            self.spectra = (self.spectra + 1) & 0xFFFFFFFF
            self._mode = _SYNC
            self._word_zero(edge, 0, in_data, ref_valid, ref_data)
            return

        if self._mode == _WAIT:
            return

        if self._mode == _LOST:
            if self._lost_position == 0:
                self._at(edge + EGRESS_LOAD, self._load_egress, _Vector(edge, None))
            self._lost_position = (self._lost_position + 1) % 4
            return

        if self._position:
            self._vector.words.append(unpack_in_word(in_data))
            self._position = (self._position + 1) % 4
            return

        channel = self._next_channel
        if channel == CHANNELS:
            self.status |= STATUS_MISSING_SOS
            channel = 0
        self._word_zero(edge, channel, in_data, ref_valid, ref_data)

    def _word_zero(self, edge, channel, in_data, ref_valid, ref_data):
        vector = _Vector(edge, channel)
        vector.words.append(unpack_in_word(in_data))
        partition = vector.partition

        if not ref_valid:
            self.status |= STATUS_NOREF
            vector.void = True
        last = self._last_sent[partition]
        if last is not None and edge - last < OVERRUN_INTERVAL:
            self.status |= STATUS_OVERRUN
            vector.void = True

        if not vector.void:
            vector.reference = unpack_sample(ref_data)
            self._last_sent[partition] = edge
            self._frames.append(vector)
            for j in range(4):
                self._at(edge + WEIGHT_READ + j, self._read_weights, vector, j)
                self._at(edge + UPDATE_ISSUE + j, self._update_weights, vector, j)
                self._at(edge + WEIGHT_WRITE + j, self._write_weights, vector, j)
                self._at(edge + COEFFICIENT_READ + 2 * j, self._read_coefficients,
                         vector, 2 * j)
                self._at(edge + COEFFICIENT_READ + 2 * j + 1, self._read_coefficients,
                         vector, 2 * j + 1)
        self._at(edge + EGRESS_LOAD, self._load_egress, vector)

        self._vector = vector
        self._position = 1
        self._next_channel = channel + 1

    # ------------------------------------------------------------------------
    # Partition frame
    # ------------------------------------------------------------------------

    @staticmethod
    def _ports(index):
        return [4 * index + lane for lane in range(LANES)]

    def _read_weights(self, vector, j):
        if vector.void:
            return
        memory = self.weights[vector.partition]
        for lane, port in enumerate(self._ports(j)):
            w = unpack_weight(memory.use(vector.local * PORTS + port))
            vector.weights[port] = w
            vector.errors[port] = estimate_clean(w, vector.reference,
                                                 vector.words[j][lane])

    def _update_weights(self, vector, j):
        if vector.void:
            return
        step = self.partition_control[vector.partition] & STEP_MASK
        for port in self._ports(j):
            vector.updated[port] = update(vector.weights[port], vector.errors[port],
                                          vector.reference, step)

    def _write_weights(self, vector, j):
        if vector.void:
            return
        memory = self.weights[vector.partition]
        for port in self._ports(j):
            memory.write(vector.local * PORTS + port, pack_weight(vector.updated[port]))

    def _read_coefficients(self, vector, slot):
        # Even slots read lanes 0 and 2, odd slots lanes 1 and 3.
        if vector.void:
            return
        memory = self.coefficients[vector.partition]
        j, parity = divmod(slot, 2)
        for lane in (parity, parity + 2):
            port = 4 * j + lane
            for k in range(2):
                index = (vector.local * PORTS + port) * 2 + k
                c = stored_coefficient(memory.use(index))
                term = beam_product(c, vector.errors[port])
                vector.beams[k][0] += term[0]
                vector.beams[k][1] += term[1]

    # ------------------------------------------------------------------------
    # Correction and egress
    # ------------------------------------------------------------------------

    def _load_egress(self, vector, _index):
        if vector.void:
            self._egress = (int(vector.out_sos), 0, True)
            return
        k = [stored_coefficient(self.correction.use(4 * vector.channel + i))
             for i in range(4)]
        z0, z1 = correct(k, tuple(vector.beams[0]), tuple(vector.beams[1]))
        word, saturated = egress_word(z0, z1, self.control & SHIFT_MASK)
        if saturated:
            self.status |= STATUS_SAT
        self._egress = (int(vector.out_sos), word, False)


# ----------------------------------------------------------------------------
# Addresses
# ----------------------------------------------------------------------------

def weight_address(channel, port):
    """Byte address of the weight of one port of a channel."""
    partition, local = channel % PARTITIONS, channel // PARTITIONS
    return (PARTITION_BASE + PARTITION_SPAN * partition + WEIGHT_OFFSET
            + 4 * (PORTS * local + port))


def coefficient_address(channel, port, beam):
    """Byte address of the beam coefficient of one port of a channel."""
    partition, local = channel % PARTITIONS, channel // PARTITIONS
    return (PARTITION_BASE + PARTITION_SPAN * partition + COEFFICIENT_OFFSET
            + 4 * (2 * PORTS * local + 2 * port + beam))


def correction_address(channel, index):
    """Byte address of coefficient index (0 K00 to 3 K11) of a channel."""
    return CORRECTION_BASE + 16 * channel + 4 * index


def control_address(partition):
    """Byte address of a partition control register."""
    return PARTITION_BASE + PARTITION_SPAN * partition


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="python3 -m model.garda_model",
        description="Run a Garda-RFI command script through the model.",
        epilog="Script lines: 'write ADDR DATA [STRB]', 'read ADDR' and "
               "'cycle RST_N IN_VALID IN_SOS IN_DATA REF_VALID REF_DATA [COUNT]'. "
               "Numbers take a 0x prefix for hex. Egress words print as "
               "'out CYCLE SOS DATA'.")
    parser.add_argument("script", help="command script, or - for standard input")
    arguments = parser.parse_args(argv)

    source = sys.stdin if arguments.script == "-" else open(arguments.script)
    model = GardaModel()
    pending = []

    def flush():
        for cycle, sos, data in model.run(pending):
            print(f"out {cycle} {sos} 0x{data:016x}")
        pending.clear()

    with source:
        for line in source:
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            command, values = fields[0], [int(field, 0) for field in fields[1:]]
            if command == "cycle":
                count = values[6] if len(values) > 6 else 1
                pending.extend([tuple(values[:6])] * count)
                continue
            flush()
            if command == "write":
                resp = model.write(*values)
                print(f"write 0x{values[0]:04x} resp {resp}")
            elif command == "read":
                data, resp = model.read(values[0])
                shown = "unknown" if data is None else f"0x{data:08x}"
                print(f"read 0x{values[0]:04x} {shown} resp {resp}")
            else:
                parser.error(f"unknown command {command}")
    flush()
    return 0


if __name__ == "__main__":
    sys.exit(main())
