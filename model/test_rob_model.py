"""Reference model tests"""

import os
import random
import sys
from fractions import Fraction

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rob_model as model  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VECTORS = os.path.join(REPOSITORY, "tests", "cases", "reduction_vectors.hex")

ONE = 0x3F80
TWO_POW_M8 = 0x3B80
TWO_POW_M24 = 0x3380
MAX_BF16 = 0x7F7F
INFINITY = 0x7F80


def full_packet(engine, contributor, sequence, data=0):
    for beat in range(model.BEATS):
        engine.present(contributor, sequence, beat, data)


def complete(engine, sequence, data=0):
    for contributor in range(engine.group_size):
        full_packet(engine, contributor, sequence, data)


# Independent rounding from exact rationals

def exact_value(bits32):
    sign = -1 if bits32 >> 31 else 1
    exponent = (bits32 >> 23) & 0xFF
    fraction = bits32 & 0x7FFFFF
    if exponent == 0:
        return sign * Fraction(fraction, 1 << 149)
    return sign * Fraction((1 << 23) | fraction, 1 << 23) * Fraction(2) ** (exponent - 127)


def round_binary32(value, negative_zero=False):
    """Nearest-even binary32 bits of an exact rational."""
    if value == 0:
        return 0x80000000 if negative_zero else 0
    sign = 0x80000000 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    exponent = max(exponent, -126)
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    integer = scaled.numerator // scaled.denominator
    remainder = scaled - integer
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and integer & 1):
        integer += 1
    if integer >= 1 << 24:
        integer >>= 1
        exponent += 1
    if exponent > 127:
        return sign | 0x7F800000
    if integer < 1 << 23:
        return sign | integer
    return sign | (exponent + 127) << 23 | (integer - (1 << 23))


def oracle_reduce(elements):
    """Finite inputs only; an overflowed sum stays infinite."""
    accumulator = elements[0] << 16
    for element in elements[1:]:
        addend = element << 16
        if (accumulator >> 23) & 0xFF == 0xFF:
            continue
        total = exact_value(accumulator) + exact_value(addend)
        both_negative = accumulator >> 31 and addend >> 31
        accumulator = round_binary32(total, negative_zero=total == 0 and both_negative)
    return model.fp32_to_bf16(model.fp32_from_bits(accumulator))


# Reduction, hand-computed

@pytest.mark.parametrize(
    "name, elements, expected",
    [
        ("1 + 2^-24 ties down to 1", [ONE, TWO_POW_M24], ONE),
        ("small terms first round up", [TWO_POW_M8, TWO_POW_M24, TWO_POW_M24, ONE], 0x3F81),
        ("large term first rounds down", [ONE, TWO_POW_M8, TWO_POW_M24, TWO_POW_M24], ONE),
        ("1 + 2^-24 + 2^-24 + 2^-24 stays 1", [ONE, TWO_POW_M24, TWO_POW_M24, TWO_POW_M24], ONE),
        ("1 + 2^-8 ties to even in BF16", [ONE, TWO_POW_M8], ONE),
        ("1 + 2^-8 + 2^-8 is exact", [ONE, TWO_POW_M8, TWO_POW_M8], 0x3F81),
        ("FP32 then BF16 rounding, never once", [ONE, TWO_POW_M8, TWO_POW_M24], ONE),
        ("1.0078125 + 2^-8 ties up to even", [0x3F81, TWO_POW_M8], 0x3F82),
        ("subnormal + subnormal", [0x0001, 0x0001], 0x0002),
        ("subnormals cancel to +0", [0x0001, 0x8001], 0x0000),
        ("subnormals sum to the smallest normal", [0x0040, 0x0040], 0x0080),
        ("normal minus subnormal is subnormal", [0x0080, 0x8001], 0x007F),
        ("largest finite plus half an ulp ties to infinity", [MAX_BF16, 0x7B00], INFINITY),
        ("largest finite plus a quarter ulp stays finite", [MAX_BF16, 0x7A80], MAX_BF16),
        ("FP32 overflow", [MAX_BF16, MAX_BF16], INFINITY),
        ("negative overflow", [0xFF7F, 0xFB00], 0xFF80),
        ("inf + -inf is canonical NaN", [INFINITY, 0xFF80], model.CANONICAL_NAN),
        ("quiet NaN payload dropped", [0x7FC1, ONE], model.CANONICAL_NAN),
        ("negative signalling NaN", [0xFF81, ONE], model.CANONICAL_NAN),
        ("NaN as last contributor", [ONE, ONE, ONE, 0xFFFF], model.CANONICAL_NAN),
        ("x + -x is +0", [ONE, 0xBF80], 0x0000),
        ("-0 + -0 is -0", [0x8000, 0x8000, 0x8000, 0x8000], 0x8000),
        ("-0 + +0 is +0", [0x8000, 0x0000], 0x0000),
        ("infinity absorbs finite values", [INFINITY, MAX_BF16, 0xFF7F, ONE], INFINITY),
        ("eight ones", [ONE] * 8, 0x4100),
    ],
)
def test_reduce_element(name, elements, expected):
    assert model.reduce_element(elements) == expected, name


def test_reduction_matches_exact_rounding():
    generator = random.Random(7)
    finite = 0
    for vector in model.random_vectors(2000, seed=11):
        if any((v & 0x7F80) == 0x7F80 for v in vector):
            continue
        finite += 1
        assert model.reduce_element(vector) == oracle_reduce(vector), vector
    for _ in range(2000):
        size = generator.randint(2, 8)
        vector = [generator.getrandbits(16) for _ in range(size)]
        if any((v & 0x7F80) == 0x7F80 for v in vector):
            continue
        assert model.reduce_element(vector) == oracle_reduce(vector), vector
    assert finite > 1000


def test_beat_packing():
    elements = list(range(0x3F80, 0x3F90))
    word = model.pack_beat(elements)
    assert word & 0xFFFF == 0x3F80
    assert word >> 240 == 0x3F8F
    assert model.unpack_beat(word) == elements


def test_reduce_beat_per_element():
    left = model.pack_beat([ONE] * 15 + [MAX_BF16])
    right = model.pack_beat([ONE] * 15 + [0x7B00])
    result = model.unpack_beat(model.reduce_beat([left, right]))
    assert result == [0x4000] * 15 + [INFINITY]


def test_committed_vectors_match_generator(tmp_path):
    fresh = tmp_path / "vectors.hex"
    model.write_vectors(str(fresh))
    assert os.path.exists(VECTORS), "tests/cases/reduction_vectors.hex is missing"
    with open(VECTORS) as committed:
        assert committed.read() == fresh.read_text()


# Window edges

def test_window_edges():
    engine = model.Engine(group_size=4, base_seq=1000)
    assert engine.present(0, 999, 0) == model.DROP_WINDOW
    assert engine.present(0, 1000, 0) == model.ACCEPTED
    assert engine.present(0, 1063, 0) == model.ACCEPTED
    assert engine.present(0, 1064, 0) == model.DROP_WINDOW
    assert engine.drop_bank == 2


def test_window_across_the_wrap():
    base = model.SEQUENCE_MODULUS - 10
    engine = model.Engine(group_size=4, base_seq=base)
    assert engine.present(1, base - 1, 0) == model.DROP_WINDOW
    assert engine.present(1, model.SEQUENCE_MODULUS - 1, 0) == model.ACCEPTED
    assert engine.present(1, 0, 0) == model.ACCEPTED
    assert engine.present(1, 53, 0) == model.ACCEPTED
    assert engine.present(1, 54, 0) == model.DROP_WINDOW


def test_window_advances_by_one():
    engine = model.Engine(group_size=4, base_seq=1000)
    complete(engine, 1000)
    assert engine.send()[0] == 1000
    assert engine.next_seq == 1001
    assert engine.present(0, 1000, 0) == model.DROP_WINDOW
    assert engine.present(0, 1064, 0) == model.ACCEPTED
    assert engine.present(0, 1065, 0) == model.DROP_WINDOW


def test_send_requires_completion():
    engine = model.Engine(group_size=4, base_seq=5)
    complete(engine, 6)
    assert not engine.result_ready()
    with pytest.raises(RuntimeError):
        engine.send()


def test_contributor_at_or_above_group_size():
    engine = model.Engine(group_size=6, base_seq=0)
    assert engine.present(5, 0, 0) == model.ACCEPTED
    assert engine.present(6, 0, 0) == model.DROP_CONTRIBUTOR
    assert engine.present(200, 0, 0) == model.DROP_CONTRIBUTOR


def test_group_size_range():
    for size in (3, 9):
        with pytest.raises(ValueError):
            model.Engine(group_size=size)


# Completion and duplicates

def test_completion_needs_every_beat_of_every_contributor():
    engine = model.Engine(group_size=4, base_seq=0)
    for contributor in range(4):
        for beat in reversed(range(model.BEATS)):
            if (contributor, beat) != (3, 7):
                engine.present(contributor, 0, beat)
    assert not engine.is_complete(0)
    assert engine.missing(0) == 0b1000
    engine.present(3, 0, 7)
    assert engine.is_complete(0)


def test_duplicates_keep_the_first_copy():
    engine = model.Engine(group_size=4, base_seq=0)
    one = model.pack_beat([ONE] * model.ELEMENTS)
    two = model.pack_beat([0x4000] * model.ELEMENTS)
    engine.present(0, 0, 3, one)
    assert engine.present(0, 0, 3, two) == model.DROP_DUPLICATE
    for contributor in range(4):
        for beat in range(model.BEATS):
            engine.present(contributor, 0, beat, one)
    assert engine.present(2, 0, 0, two) == model.DROP_COMPLETE
    _, beats = engine.send()
    assert beats[3] == model.pack_beat([0x4080] * model.ELEMENTS)
    assert engine.present(2, 0, 0, two) == model.DROP_WINDOW


def test_result_independent_of_arrival_order():
    generator = random.Random(3)
    data = {(c, b): model.pack_beat([generator.getrandbits(16) & 0x7F7F for _ in range(16)])
            for c in range(5) for b in range(model.BEATS)}
    results = []
    for seed in range(4):
        engine = model.Engine(group_size=5, base_seq=77)
        order = list(data)
        random.Random(seed).shuffle(order)
        for contributor, beat in order:
            engine.present(contributor, 77, beat, data[(contributor, beat)])
        results.append(engine.send()[1])
    assert all(result == results[0] for result in results)


def test_packet_cut_at_window_edge_stays_incomplete():
    engine = model.Engine(group_size=4, base_seq=1000)
    for beat in range(6):
        assert engine.present(2, 1064, beat) == model.DROP_WINDOW
    complete(engine, 1000)
    engine.send()
    for beat in range(6, model.BEATS):
        assert engine.present(2, 1064, beat) == model.ACCEPTED
    for contributor in (0, 1, 3):
        full_packet(engine, contributor, 1064)
    assert not engine.is_complete(1064)
    assert engine.missing(1064) == 0b0100


# SEEN_SEQ and timers

def test_seen_seq_starts_below_base_and_follows_credited_beats():
    engine = model.Engine(group_size=4, base_seq=0)
    assert engine.seen_seq == model.SEQUENCE_MODULUS - 1
    engine.present(7, 10, 0)
    assert engine.seen_seq == 10
    engine.present(0, 5, 0)
    assert engine.seen_seq == 10
    engine.present(0, 500, 0)
    assert engine.seen_seq == 500
    engine.present(0, 500 + model.SEQUENCE_HALF, 0)
    assert engine.seen_seq == 500


def test_seen_seq_takes_the_beat_of_one_cycle_that_raises_it():
    base = 1000
    far = model.SEQUENCE_HALF + 5
    engine = model.Engine(group_size=4, base_seq=base)
    seen = engine.seen_seq
    engine.present_cycle([(0, seen + 10, 0, 0), (0, seen + far, 0, 0)])
    assert engine.seen_seq == seen + 10
    seen = engine.seen_seq
    engine.present_cycle([(1, seen + far, 1, 0), (1, seen + 10, 1, 0)])
    assert engine.seen_seq == seen + 10
    seen = engine.seen_seq
    engine.present_cycle([(2, seen + far + 10, 2, 0), (2, seen + 10, 2, 0), (2, seen + far, 2, 0), (2, seen + 20, 2, 0)])
    assert engine.seen_seq == seen + 20


def test_seen_seq_takes_beats_of_consecutive_cycles_in_turn():
    far = model.SEQUENCE_HALF + 5
    engine = model.Engine(group_size=4, base_seq=1000)
    seen = engine.seen_seq
    engine.present(0, seen + 10, 0)
    engine.present(0, seen + far, 0)
    assert engine.seen_seq == (seen + far) % model.SEQUENCE_MODULUS
    seen = engine.seen_seq
    engine.present(0, seen + far, 1)
    engine.present(0, seen + 10, 1)
    assert engine.seen_seq == (seen + 10) % model.SEQUENCE_MODULUS


def test_every_row_starts_its_timer_when_seen_seq_lies_far_past_the_base():
    base = 5000
    engine = model.Engine(group_size=5, base_seq=base, timeout=12)
    engine.present(0, base + 5, 3)
    engine.present(0, base + model.SEQUENCE_HALF + 4, 0)
    assert engine.seen_seq == base + model.SEQUENCE_HALF + 4
    reports = []
    for _ in range(12):
        reports += engine.tick()
    assert sorted(r.sequence for r in reports) == list(range(base, base + model.WINDOW))
    assert all(r.missing == 0b11111 and r.bank == r.sequence % model.BANKS for r in reports)


def test_timer_starts_only_for_reached_sequences():
    engine = model.Engine(group_size=4, base_seq=0, timeout=2)
    engine.present(0, 1, 0)
    assert engine.tick() == []
    reports = engine.tick()
    assert [r.sequence for r in reports] == [0, 1]
    assert reports[0].missing == 0b1111
    assert reports[1].missing == 0b1111
    assert engine.hole_reports == 2


def test_timer_restarts_after_a_report():
    engine = model.Engine(group_size=4, base_seq=0, timeout=3)
    engine.present(0, 0, 0)
    counts = [len(engine.tick()) for _ in range(9)]
    assert counts == [0, 0, 1, 0, 0, 1, 0, 0, 1]


def test_timeout_zero_stops_reports():
    engine = model.Engine(group_size=4, base_seq=0, timeout=0)
    engine.present(0, 40, 0)
    assert all(engine.tick() == [] for _ in range(10))


def test_complete_sequence_is_not_reported():
    engine = model.Engine(group_size=4, base_seq=0, timeout=1)
    complete(engine, 1)
    reports = engine.tick()
    assert [r.sequence for r in reports] == [0]
    assert reports[0].missing == 0b1111


def test_sequences_dropped_beyond_the_window_report_after_one_timeout():
    engine = model.Engine(group_size=4, base_seq=0, timeout=4)
    for sequence in range(1, 200):
        for contributor in range(4):
            engine.present(contributor, sequence, 0)
    complete(engine, 0)
    engine.send()
    assert engine.seen_seq == 199
    reports = []
    for _ in range(4):
        reports += engine.tick()
    assert sorted(r.sequence for r in reports) == list(range(1, 65))
    assert all(r.missing == 0b1111 for r in reports)


def test_row_entering_after_seen_starts_its_timer():
    engine = model.Engine(group_size=4, base_seq=0, timeout=1)
    engine.present(0, 64, 0)
    complete(engine, 0)
    engine.send()
    assert 64 in [r.sequence for r in engine.tick()]


def test_unreached_sequence_entering_is_not_timed():
    engine = model.Engine(group_size=4, base_seq=0, timeout=1)
    complete(engine, 0)
    engine.send()
    assert engine.tick() == []


def test_hole_report_fields():
    report = model.HoleReport(sequence=0xABCDEF1, bank=1, missing=0b10100101)
    assert report.rtx_data() >> 36 == 0xABCDEF1
    assert (report.rtx_data() >> 28) & 0xFF == 0b10100101
    assert (report.rtx_data() >> 25) & 0x7 == 1
    assert report.rtx_data() & ((1 << 25) - 1) == 0


def test_bank_and_row():
    assert model.bank_of(1064) == model.bank_of(1000) == 0
    assert model.row_of(1064) == model.row_of(1000) == 5


def test_counters():
    engine = model.Engine(group_size=4, base_seq=3)
    complete(engine, 3)
    engine.present(0, 3, 0)
    engine.send()
    assert engine.results == 1
    assert engine.drop_bank == 1


# Ingress credit waits

def idle_pairs():
    return [[0] * model.BANKS for _ in range(model.PORTS)]


def credit_trace(waits, count, credit_cycles, cycles, port=0, bank=2):
    for cycle in range(cycles):
        counts = idle_pairs()
        credits = idle_pairs()
        counts[port][bank] = count
        credits[port][bank] = int(cycle in credit_cycles)
        waits.step(counts, credits)


def test_credit_at_limit_passes():
    waits = model.CreditWaits()
    credit_trace(waits, 7, {model.CREDIT_WAIT_LIMIT}, model.CREDIT_WAIT_LIMIT + 10)
    assert waits.late == []


def test_credit_after_limit_is_late():
    waits = model.CreditWaits()
    credit_trace(waits, 7, {model.CREDIT_WAIT_LIMIT + 1}, model.CREDIT_WAIT_LIMIT + 10)
    assert waits.late == [(0, 2)]
    assert waits.longest == model.CREDIT_WAIT_LIMIT + 1


def test_starved_pair_is_late_once():
    waits = model.CreditWaits()
    credit_trace(waits, 7, set(), 200, port=3, bank=5)
    assert waits.late == [(3, 5)]


def test_wait_restarts_after_each_credit():
    waits = model.CreditWaits()
    credit_trace(waits, 7, set(range(0, 400, model.CREDIT_WAIT_LIMIT)), 400)
    assert waits.late == []
    assert waits.longest == model.CREDIT_WAIT_LIMIT - 1


def test_idle_pair_and_link_drop_do_not_wait():
    waits = model.CreditWaits()
    credit_trace(waits, 0, set(), 100)
    counts = idle_pairs()
    counts[1][1] = 3
    for cycle in range(100):
        waits.step(counts, idle_pairs(), link_up=cycle % 20 != 0)
    assert waits.late == []


def test_credit_wait_limit_matches_bench():
    path = os.path.join(REPOSITORY, "tb", "rob_tb_reference.sv")
    with open(path) as handle:
        text = handle.read()
    assert "localparam int CREDIT_WAIT_LIMIT = %d;" % model.CREDIT_WAIT_LIMIT in text
