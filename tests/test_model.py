# ============================================================================
# test_model.py  Checks of the Garda-RFI reference model
# ============================================================================

import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from model.garda_model import (  # noqa: E402
    IDLE, OKAY, SLVERR, STATUS_EARLY_SOS, STATUS_GAP, STATUS_MISSING_SOS,
    STATUS_NOREF, STATUS_OVERRUN, STATUS_SAT, GardaModel, UnknownWordError,
    beam_product, beam_sums, coefficient_address, control_address, correct,
    egress_round, egress_word, estimate_clean, pack_in_word, pack_out_word,
    pack_weight, update, vector_words, weight_address)

ONES       = [(1, 0)] * 16
REFERENCE  = (64, 0)
UNIT_WORD  = 0x0010_0000_0000_0010


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def loaded_model():
    """Every weight zero, c0 = 0.5, c1 = 0.5j and K = 0.5 I."""
    model = GardaModel()
    for channel in range(128):
        for port in range(16):
            model.load_weight(channel, port, (0, 0))
            model.load_coefficient(channel, port, 0, (1024, 0))
            model.load_coefficient(channel, port, 1, (0, 1024))
        model.load_correction(channel, [(1024, 0), (0, 0), (0, 0), (1024, 0)])
    return model


def vector(sos=False, ref_valid=True, rst_n=1):
    return vector_words(ONES, REFERENCE, sos=sos, ref_valid=ref_valid, rst_n=rst_n)


def spectrum(channels):
    entries = vector(sos=True)
    for _ in range(channels - 1):
        entries += vector()
    return entries


def status(model):
    return model.read(0x0008)[0]


def counters(model):
    return [model.read(address)[0] for address in (0x000C, 0x0010, 0x0014)]


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def test_estimate_clean():
    assert estimate_clean((16384, 0), (100, 0), (60, 0)) == (40, 0)
    assert estimate_clean((0, 16384), (20, 10), (3, -7)) == (32, -68)

    # Halves round toward plus infinity
    assert estimate_clean((64, 0), (64, 0), (0, 0)) == (0, 0)
    assert estimate_clean((-64, 0), (64, 0), (0, 0)) == (1, 0)
    assert estimate_clean((65, 0), (64, 0), (0, 0)) == (-1, 0)

    assert estimate_clean((-32768, 32767), (-128, -128), (-128, 0)) == (-1536, 0)


def test_update():
    assert update((0, 0), (40, 0), (100, 0), 4) == (250, 0)
    assert update((100, -100), (3, -2), (5, 7), 0) == (101, -131)

    # Rounding of negative halves
    assert update((0, 0), (-2, 0), (4, 0), 4) == (0, 0)
    assert update((0, 0), (-3, 0), (4, 0), 4) == (-1, 0)

    # Saturation, never a wrap
    assert update((32760, -32760), (1000, 0), (100, 100), 0) == (32767, -32768)


def test_beams_and_correction():
    assert beam_product((3, -2), (5, 7)) == (29, 11)

    b0, b1 = beam_sums([((1024, 0), (0, 1024))] * 16, [(4, 0)] * 16)
    assert (b0, b1) == ((65536, 0), (0, 65536))

    k = [(1024, 0), (0, 0), (0, 0), (1024, 0)]
    z0, z1 = correct(k, b0, b1)
    assert (z0, z1) == ((1 << 26, 0), (0, 1 << 26))
    assert egress_word(z0, z1, 22) == (UNIT_WORD, False)


def test_egress_rounding_and_saturation():
    assert egress_round((3, -3), 1) == ((2, -1), False)
    assert egress_round((5, -7), 0) == ((5, -7), False)
    assert egress_round((1 << 40, -(1 << 40)), 22) == ((32767, -32768), True)
    assert egress_round((40000, 0), 0) == ((32767, 0), True)


def test_range_errors():
    with pytest.raises(ValueError):
        estimate_clean((0, 0), (128, 0), (0, 0))
    with pytest.raises(ValueError):
        update((0, 0), (2048, 0), (0, 0), 4)
    with pytest.raises(ValueError):
        update((0, 0), (0, 0), (0, 0), 16)
    with pytest.raises(ValueError):
        egress_round((0, 0), 64)


# ----------------------------------------------------------------------------
# Word formats and register map
# ----------------------------------------------------------------------------

def test_word_packing():
    assert pack_in_word([(1, -1), (2, -2), (3, -3), (4, -4)]) == 0xFC04_FD03_FE02_FF01
    assert pack_out_word((1, -1), (-32768, 32767)) == 0x7FFF_8000_FFFF_0001
    assert pack_weight((-2, 3)) == 0x0003_FFFE


def test_register_map():
    model = GardaModel()
    assert model.read(0x0000) == (0x47524649, OKAY)
    assert model.read(0x0003) == (0x47524649, OKAY)
    assert model.read(0x0004) == (0x16, OKAY)
    for address in (0x0018, 0x00FC, 0x0100, 0x0FFC, 0x1800, 0x7FFC):
        assert model.read(address) == (0, SLVERR)
    assert model.write(0x0018, 1) == SLVERR
    assert model.write(0x0000, 0) == OKAY
    assert model.read(0x0000) == (0x47524649, OKAY)

    assert model.write(0x0004, 0xFFFF_FFFF) == OKAY
    assert model.read(0x0004) == (0x3F, OKAY)

    # Partition control and unused partition words
    assert model.read(control_address(3)) == (6, OKAY)
    model.write(control_address(0), 0xFFFF_FFFF)
    assert model.read(control_address(0)) == (0xFFFF_000F, OKAY)
    model.write(control_address(1), 0x1234_5678, strb=0x1)
    assert model.read(control_address(1)) == (0x8, OKAY)
    assert model.write(0x8004, 0xFFFF_FFFF) == OKAY
    assert model.read(0x8004) == (0, OKAY)
    assert model.read(0xE7FC) == (0, OKAY)


def test_memory_words_and_strobes():
    model = GardaModel()
    address = weight_address(5, 3)
    assert model.read(address) == (None, OKAY)
    model.write(address, 0x1234_5678, strb=0x3)
    assert model.read(address) == (None, OKAY)
    model.write(address, 0x9ABC_0000, strb=0xC)
    assert model.read(address) == (0x9ABC_5678, OKAY)

    address = coefficient_address(9, 15, 1)
    model.write(address, 0x0000_0800)
    assert model.read(address) == (0x0000_F800, OKAY)
    model.write(address, 0xFFFF_FFFF, strb=0x2)
    assert model.read(address) == (0x0000_FF00, OKAY)
    model.write(address, 0x0A00_0000, strb=0x8)
    assert model.read(address) == (0xFA00_FF00, OKAY)
    model.write(address, 0x0000_7001)
    assert model.read(address) == (0x0000_0001, OKAY)

    model.write(0x17FC, 0x0FFF_0001)
    assert model.read(0x17FC) == (0xFFFF_0001, OKAY)


# ----------------------------------------------------------------------------
# Vector handling
# ----------------------------------------------------------------------------

def test_one_vector():
    model = loaded_model()
    events = model.run(vector(sos=True) + [IDLE] * 40)
    assert events == [(40, 1, UNIT_WORD)]
    assert model.weight(0, 0) == (4, 0)
    assert model.weight(0, 15) == (4, 0)
    assert counters(model) == [1, 0, 1]
    assert status(model) == 0


def test_full_rate_and_saturation():
    model = loaded_model()
    model.write(0x0004, 0)
    events = model.run(spectrum(8) + [IDLE] * 40)
    assert [event[0] for event in events] == list(range(40, 72, 4))
    assert [event[1] for event in events] == [1] + [0] * 7
    assert events[0][2] == 0x7FFF_0000_0000_7FFF
    assert status(model) == STATUS_SAT
    model.write(0x0008, STATUS_SAT)
    assert status(model) == 0


def test_missing_reference():
    model = loaded_model()
    events = model.run(vector(sos=True, ref_valid=False) + vector() + [IDLE] * 40)
    assert events == [(40, 1, 0), (44, 0, UNIT_WORD)]
    assert model.weight(0, 0) == (0, 0)
    assert model.weight(1, 0) == (4, 0)
    assert status(model) == STATUS_NOREF
    assert counters(model) == [2, 1, 1]


def test_gap_and_lost_state():
    model = loaded_model()
    stimulus = vector(sos=True) + vector()[:2] + [IDLE]
    stimulus += [(1, 1, 0, 0, 0, 0)] * 6 + [IDLE] * 7
    stimulus += vector(sos=True) + [IDLE] * 40
    events = model.run(stimulus)
    assert events == [(40, 1, UNIT_WORD), (44, 0, 0), (49, 0, 0), (60, 1, UNIT_WORD)]
    assert model.weight(1, 0) == (0, 0)
    assert model.weight(0, 0) == (8, 0)
    assert status(model) == STATUS_GAP
    assert counters(model) == [4, 2, 2]


def test_early_sos_and_overrun():
    model = loaded_model()
    stimulus = spectrum(4)[:13] + spectrum(6) + [IDLE] * 40
    events = model.run(stimulus)
    assert events == [
        (40, 1, UNIT_WORD), (44, 0, UNIT_WORD), (48, 0, UNIT_WORD), (52, 0, 0),
        (53, 1, 0), (57, 0, 0), (61, 0, 0), (65, 0, 0),
        (69, 0, UNIT_WORD), (73, 0, UNIT_WORD)]
    assert model.weight(3, 0) == (0, 0)
    assert model.weight(0, 0) == (4, 0)
    assert model.weight(4, 0) == (4, 0)
    assert status(model) == STATUS_EARLY_SOS | STATUS_OVERRUN
    assert counters(model) == [10, 5, 2]


def test_missing_sos():
    model = loaded_model()
    events = model.run(spectrum(128) + vector() + [IDLE] * 40)
    assert len(events) == 129
    assert events[-1] == (552, 1, UNIT_WORD)
    assert model.weight(0, 0) == (8, 0)
    assert status(model) == STATUS_MISSING_SOS
    assert counters(model) == [129, 0, 1]


def test_ignored_until_sos():
    model = loaded_model()
    events = model.run(vector() + vector() + [IDLE] * 40)
    assert events == []
    assert counters(model) == [0, 0, 0]


# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

def reset_cycles(count):
    return [(0, 0, 0, 0, 0, 0)] * count


def test_reset_cuts_write_backs():
    # Low in cycles 15 to 18: edge 16 is the last that writes.
    model = loaded_model()
    model.write(control_address(0), 4)
    model.write(0x0004, 20)
    stimulus = vector(sos=True) + vector() + [IDLE] * 7 + reset_cycles(4) + [IDLE] * 60
    assert model.run(stimulus) == []
    assert [model.weight(0, port) for port in (0, 7, 8, 15)] == [(16, 0), (16, 0), (0, 0), (0, 0)]
    assert model.weight(1, 0) == (0, 0)
    assert model.read(control_address(0)) == (6, OKAY)
    assert model.read(0x0004) == (0x16, OKAY)
    assert counters(model) == [0, 0, 0]


def test_reset_stops_egress():
    model = loaded_model()
    stimulus = spectrum(12)[:42] + reset_cycles(4) + [IDLE] * 60
    assert [event[0] for event in model.run(stimulus)] == [40, 44]

    model = loaded_model()
    stimulus = spectrum(12)[:41] + reset_cycles(4) + [IDLE] * 60
    assert [event[0] for event in model.run(stimulus)] == [40]


def test_first_word_after_reset():
    # Low in cycles 0 to 3, so u = 4 and the first word taken is in cycle 7.
    model = loaded_model()
    events = model.run(reset_cycles(4) + [IDLE] * 2 + vector(sos=True) + [IDLE] * 40)
    assert events == []

    model = loaded_model()
    events = model.run(reset_cycles(4) + [IDLE] * 3 + vector(sos=True) + [IDLE] * 40)
    assert events == [(47, 1, UNIT_WORD)]


def test_short_reset_fails():
    model = loaded_model()
    with pytest.raises(ValueError):
        model.run(reset_cycles(3) + [IDLE])


def test_access_in_reset_fails():
    model = loaded_model()
    model.run(reset_cycles(4))
    with pytest.raises(RuntimeError):
        model.read(0x0000)


# ----------------------------------------------------------------------------
# Memory use and host access order
# ----------------------------------------------------------------------------

def test_unknown_word_fails():
    model = GardaModel()
    with pytest.raises(UnknownWordError):
        model.run(vector(sos=True) + [IDLE] * 40)


def test_host_access_during_frame():
    model = loaded_model()
    model.run(vector(sos=True) + [IDLE] * 6)
    with pytest.raises(RuntimeError):
        model.read(weight_address(0, 0))
    model.write(weight_address(0, 0), pack_weight((100, -100)))
    assert model.weight(0, 0) == (0, 0)
    model.run([IDLE] * 10)
    assert model.read(weight_address(0, 0)) == (pack_weight((100, -100)), OKAY)
    assert model.weight(0, 1) == (4, 0)
