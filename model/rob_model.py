#!/usr/bin/env python3
"""Bangweulu-ROB reference model"""

import argparse
import random
import sys
from dataclasses import dataclass, field

import numpy as np

SEQUENCE_BITS = 28
SEQUENCE_MODULUS = 1 << SEQUENCE_BITS
SEQUENCE_HALF = 1 << (SEQUENCE_BITS - 1)
WINDOW = 64
BANKS = 8
ROWS = 8
CONTRIBUTORS = 8
BEATS = 16
ELEMENTS = 16
TICK_CYCLES = 16
CANONICAL_NAN = 0x7FC0
PORTS = 4
CREDIT_WAIT_LIMIT = 37


# BF16 and FP32 conversion

def bf16_to_fp32(bits):
    """Exact FP32 value of a BF16 bit pattern."""
    word = np.array([(bits & 0xFFFF) << 16], dtype=np.uint32)
    return word.view(np.float32)[0]


def fp32_bits(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def fp32_from_bits(bits):
    return np.array([bits & 0xFFFFFFFF], dtype=np.uint32).view(np.float32)[0]


def fp32_to_bf16(value):
    """Round an FP32 value to BF16, nearest even, NaN to 0x7FC0."""
    bits = fp32_bits(value)
    if (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF) != 0:
        return CANONICAL_NAN

    # Add the rounding increment below bit 16; a carry out of the largest
    # finite value lands on infinity, which is the overflow rule.
    lower = bits & 0xFFFF
    upper = bits >> 16
    if lower > 0x8000 or (lower == 0x8000 and (upper & 1)):
        upper += 1
    return upper & 0xFFFF


def add_fp32(left, right):
    """IEEE 754 binary32 addition, nearest even, subnormals kept."""
    with np.errstate(all="ignore"):
        return np.float32(np.float32(left) + np.float32(right))


# Ordered reduction

def reduce_element(elements):
    """Sum BF16 elements in contributor order in FP32 and round to BF16."""
    if not elements:
        raise ValueError("no contributors")
    accumulator = bf16_to_fp32(elements[0])
    for element in elements[1:]:
        accumulator = add_fp32(accumulator, bf16_to_fp32(element))
    return fp32_to_bf16(accumulator)


def unpack_beat(word):
    return [(word >> (16 * i)) & 0xFFFF for i in range(ELEMENTS)]


def pack_beat(elements):
    word = 0
    for i, element in enumerate(elements):
        word |= (element & 0xFFFF) << (16 * i)
    return word


def reduce_beat(words):
    """Reduce one beat index: words[c] is contributor c's 256-bit beat."""
    columns = [unpack_beat(word) for word in words]
    result = [reduce_element([column[i] for column in columns]) for i in range(ELEMENTS)]
    return pack_beat(result)


# Serial arithmetic on sequence numbers

def sequence_add(sequence, offset):
    return (sequence + offset) % SEQUENCE_MODULUS


def sequence_distance(low, high):
    return (high - low) % SEQUENCE_MODULUS


def at_or_below(low, high):
    return sequence_distance(low, high) < SEQUENCE_HALF


def bank_of(sequence):
    return sequence % BANKS


def row_of(sequence):
    return (sequence >> 3) % ROWS


# Window, slots and timers

ACCEPTED = "accepted"
DROP_WINDOW = "window"
DROP_CONTRIBUTOR = "contributor"
DROP_COMPLETE = "complete"
DROP_DUPLICATE = "duplicate"


@dataclass
class HoleReport:
    sequence: int
    bank: int
    missing: int

    def rtx_data(self):
        return (self.sequence << 36) | (self.missing << 28) | (self.bank << 25)


@dataclass
class SequenceState:
    masks: list
    data: list
    timer: int = None

    def slot_complete(self, contributor):
        return self.masks[contributor] == (1 << BEATS) - 1


@dataclass
class Engine:
    """Transaction-level engine: one call per credited beat, send or tick."""

    group_size: int = 4
    base_seq: int = 0
    timeout: int = 1024
    window: dict = field(default_factory=dict)

    def __post_init__(self):
        if not 4 <= self.group_size <= CONTRIBUTORS:
            raise ValueError("group size must be 4 to 8")
        self.next_seq = self.base_seq % SEQUENCE_MODULUS
        self.seen_seq = sequence_add(self.next_seq, -1)
        self.drop_bank = 0
        self.results = 0
        self.hole_reports = 0
        for offset in range(WINDOW):
            self._enter(sequence_add(self.next_seq, offset))

    def _enter(self, sequence):
        self.window[sequence] = SequenceState(
            masks=[0] * CONTRIBUTORS,
            data=[[None] * BEATS for _ in range(CONTRIBUTORS)],
        )
        self._start_timer(sequence)

    def _start_timer(self, sequence):
        state = self.window[sequence]
        if state.timer is None and at_or_below(sequence, self.seen_seq):
            state.timer = 0

    def in_window(self, sequence):
        return sequence_distance(self.next_seq, sequence) < WINDOW

    def is_complete(self, sequence):
        state = self.window.get(sequence)
        if state is None:
            return False
        return all(state.slot_complete(c) for c in range(self.group_size))

    def missing(self, sequence):
        state = self.window[sequence]
        bitmap = 0
        for contributor in range(self.group_size):
            if not state.slot_complete(contributor):
                bitmap |= 1 << contributor
        return bitmap

    def present(self, contributor, sequence, beat, data=0):
        """One beat presented with a credit, alone in its cycle. Returns the verdict."""
        return self.present_cycle([(contributor, sequence, beat, data)])[0]

    def present_cycle(self, beats):
        """Beats (contributor, sequence, beat, data) presented with credits in one cycle, in port order.

        Each is compared with SEEN_SEQ as it stood before the cycle, and the one farthest ahead that
        raises it is taken. Returns the verdicts in the same order.
        """
        beats = [(contributor, sequence % SEQUENCE_MODULUS, beat, data) for contributor, sequence, beat, data in beats]
        ahead = [sequence_distance(self.seen_seq, sequence) for _, sequence, _, _ in beats]
        raising = [distance for distance in ahead if 0 < distance < SEQUENCE_HALF]
        if raising:
            self.seen_seq = sequence_add(self.seen_seq, max(raising))
            for candidate in self.window:
                self._start_timer(candidate)
        return [self._take(*item) for item in beats]

    def _take(self, contributor, sequence, beat, data):
        verdict = self._window_verdict(contributor, sequence, beat)
        if verdict != ACCEPTED:
            self.drop_bank += 1
            return verdict
        state = self.window[sequence]
        state.masks[contributor] |= 1 << beat
        state.data[contributor][beat] = data
        return verdict

    def _window_verdict(self, contributor, sequence, beat):
        if not self.in_window(sequence):
            return DROP_WINDOW
        if contributor >= self.group_size:
            return DROP_CONTRIBUTOR
        if self.is_complete(sequence):
            return DROP_COMPLETE
        if self.window[sequence].masks[contributor] >> beat & 1:
            return DROP_DUPLICATE
        return ACCEPTED

    def result_ready(self):
        return self.is_complete(self.next_seq)

    def send(self):
        """Send the result of B and advance the window by one sequence."""
        if not self.result_ready():
            raise RuntimeError("sequence %d is not complete" % self.next_seq)
        sequence = self.next_seq
        state = self.window.pop(sequence)
        beats = []
        for beat in range(BEATS):
            words = [state.data[c][beat] for c in range(self.group_size)]
            beats.append(reduce_beat(words))
        self.results += 1
        self.next_seq = sequence_add(sequence, 1)
        self._enter(sequence_add(sequence, WINDOW))
        return sequence, beats

    def tick(self):
        """One timer tick (16 cycles). Returns the hole reports it raises."""
        reports = []
        if self.timeout == 0:
            return reports
        for offset in range(WINDOW):
            sequence = sequence_add(self.next_seq, offset)
            state = self.window[sequence]
            if state.timer is None or self.is_complete(sequence):
                continue
            state.timer += 1
            if state.timer >= self.timeout:
                state.timer = 0
                reports.append(HoleReport(sequence, bank_of(sequence), self.missing(sequence)))
        self.hole_reports += len(reports)
        return reports


# Ingress credit waits


class CreditWaits:
    """Pin-level credit wait rule: one call per cycle with ing_req counts and ing_credit bits."""

    def __init__(self, limit=CREDIT_WAIT_LIMIT):
        self.limit = limit
        self.cycle = 0
        self.start = {}
        self.longest = 0
        self.late = []

    def step(self, counts, credits, link_up=True):
        """counts[port][bank] and credits[port][bank] of one cycle. Returns pairs that just went over."""
        over = []
        for port in range(PORTS):
            for bank in range(BANKS):
                pair = (port, bank)
                if not link_up:
                    self.start.pop(pair, None)
                    continue
                if counts[port][bank] > 0 and pair not in self.start:
                    self.start[pair] = self.cycle
                if pair not in self.start:
                    continue
                waited = self.cycle - self.start[pair]
                if credits[port][bank] or waited > self.limit:
                    self.longest = max(self.longest, waited)
                if waited == self.limit + 1:
                    over.append(pair)
                if credits[port][bank] or counts[port][bank] == 0:
                    del self.start[pair]
        self.late.extend(over)
        self.cycle += 1
        return over


# Reduction vectors for the testbench

def special_vectors():
    """Hand-picked cases: (elements in contributor order)."""
    return [
        [0x3F80, 0x3380, 0x3380, 0x3380],
        [0x3380, 0x3380, 0x3F80, 0x0000],
        [0x3F80, 0x3B80, 0x3380, 0x0000],
        [0x3F80, 0x3B80, 0x3B80, 0x0000],
        [0x0001, 0x0001, 0x0001, 0x8000],
        [0x0001, 0x8001, 0x0000, 0x0000],
        [0x0040, 0x0040, 0x0000, 0x0000],
        [0x0080, 0x8001, 0x0000, 0x0000],
        [0x7F7F, 0x7B00, 0x0000, 0x0000],
        [0x7F7F, 0x7A80, 0x0000, 0x0000],
        [0x7F7F, 0x7F7F, 0x0000, 0x0000],
        [0xFF7F, 0xFB00, 0x0000, 0x0000],
        [0x7F80, 0xFF80, 0x0000, 0x0000],
        [0x7FC1, 0x3F80, 0x0000, 0x0000],
        [0xFF81, 0x3F80, 0x0000, 0x0000],
        [0x8000, 0x8000, 0x8000, 0x8000],
        [0x3F80, 0xBF80, 0x0000, 0x0000],
        [0x8000, 0x0000, 0x8000, 0x8000],
        [0x7F80, 0x7F7F, 0xFF7F, 0x3F80],
        [0x3F80, 0x3F80, 0x3F80, 0x3F80, 0x3F80, 0x3F80, 0x3F80, 0x3F80],
    ]


def random_vectors(count, seed):
    generator = random.Random(seed)
    specials = [0x0000, 0x8000, 0x0001, 0x807F, 0x0080, 0x7F7F, 0xFF7F, 0x7F80, 0xFF80, 0x7FC0, 0x3F80]
    vectors = []
    for _ in range(count):
        size = generator.randint(4, CONTRIBUTORS)
        elements = []
        for _ in range(size):
            if generator.random() < 0.15:
                elements.append(generator.choice(specials))
            else:
                exponent = generator.randint(0x70, 0x8F)
                elements.append(generator.getrandbits(1) << 15 | exponent << 7 | generator.getrandbits(7))
        vectors.append(elements)
    return vectors


def write_vectors(path, count=240, seed=1):
    lines = [
        "// Reduction vectors, written by model/rob_model.py --write-vectors; do not edit.",
        "// Each line: N, x0 to x7 (unused are 0000), result; BF16 in hex.",
    ]
    for elements in special_vectors() + random_vectors(count, seed):
        words = elements + [0x0000] * (CONTRIBUTORS - len(elements))
        result = reduce_element(elements)
        lines.append(" ".join("%04x" % value for value in [len(elements)] + words + [result]))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(lines) - 2


# Self-test

def self_test():
    checks = [
        ("1 + 2^-24 ties to 1", reduce_element([0x3F80, 0x3380]), 0x3F80),
        ("1 + 2^-8 ties to even in BF16", reduce_element([0x3F80, 0x3B80]), 0x3F80),
        ("double rounding kept", reduce_element([0x3F80, 0x3B80, 0x3380, 0x0000]), 0x3F80),
        ("subnormal sum", reduce_element([0x0001, 0x0001]), 0x0002),
        ("overflow on rounding", reduce_element([0x7F7F, 0x7B00]), 0x7F80),
        ("NaN canonical", reduce_element([0xFF81, 0x3F80]), CANONICAL_NAN),
        ("x + -x is +0", reduce_element([0x3F80, 0xBF80]), 0x0000),
    ]
    failures = 0
    for name, got, expected in checks:
        status = "ok" if got == expected else "FAIL"
        failures += got != expected
        print("%-32s %04x %s" % (name, got, status))

    engine = Engine(group_size=4, base_seq=SEQUENCE_MODULUS - 2, timeout=2)
    for contributor in range(4):
        for beat in range(BEATS):
            engine.present(contributor, SEQUENCE_MODULUS - 2, beat, pack_beat([0x3F80] * ELEMENTS))
    sequence, beats = engine.send()
    window_ok = sequence == SEQUENCE_MODULUS - 2 and beats[0] == pack_beat([0x4080] * ELEMENTS)
    window_ok = window_ok and engine.present(0, 62, 0) == ACCEPTED
    window_ok = window_ok and engine.present(0, 63, 0) == DROP_WINDOW
    print("%-32s %s" % ("window across the wrap", "ok" if window_ok else "FAIL"))
    failures += not window_ok

    print("%d passed, %d failed" % (len(checks) + 1 - failures, failures))
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Bangweulu-ROB reference model")
    parser.add_argument("--write-vectors", metavar="FILE", help="write the reduction vectors")
    arguments = parser.parse_args()
    if arguments.write_vectors:
        count = write_vectors(arguments.write_vectors)
        print("wrote %d vectors to %s" % (count, arguments.write_vectors))
        return 0
    return 0 if self_test() else 1


if __name__ == "__main__":
    sys.exit(main())
