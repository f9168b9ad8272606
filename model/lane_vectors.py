#!/usr/bin/env python3
"""Reduction lane test vectors."""

import argparse

import numpy as np

SEED = 20261221
GROUPS = 512
GROUP_CASES = 8
MAX_CONTRIBUTORS = 8

NAN_PATTERNS = [0x7FC0, 0xFFC0, 0x7F81, 0xFF81, 0x7FFF]
SPECIAL_PATTERNS = [
    0x0000, 0x8000,          # zeros
    0x7F80, 0xFF80,          # infinities
    0x7F7F, 0xFF7F,          # largest finite
    0x0080, 0x8080,          # smallest normal
    0x0001, 0x8001,          # smallest subnormal
    0x007F, 0x807F,          # largest subnormal
    0x3F80, 0xBF80,          # one
] + NAN_PATTERNS


def to_float(bits):
    return (np.asarray(bits, dtype=np.uint32) << np.uint32(16)).view(np.float32)


def to_bf16(value):
    """Round binary32 to BF16, nearest even, every NaN to 0x7FC0."""
    bits = int(np.float32(value).view(np.uint32))
    if (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF):
        return 0x7FC0
    upper = bits >> 16
    lower = bits & 0xFFFF
    if lower > 0x8000 or (lower == 0x8000 and (upper & 1)):
        upper += 1
    return upper


def reduce(elements):
    """Sum in contributor order with binary32 rounding after every addition."""
    values = to_float(elements)
    total = np.float32(values[0])
    for value in values[1:]:
        total = np.float32(total + value)
    return to_bf16(total)


def power(exponent, sign=0):
    """BF16 pattern of +-2**exponent, subnormal where needed."""
    return int(np.float32(2.0 ** exponent).view(np.uint32) >> 16) | (sign << 15)


def random_finite(rng, low=1, high=254):
    exponent = int(rng.integers(low, high + 1))
    return (int(rng.integers(0, 2)) << 15) | (exponent << 7) | int(rng.integers(0, 128))


def case_random(rng, count):
    return [int(rng.integers(0, 1 << 16)) for _ in range(count)]


def case_clustered(rng, count):
    center = int(rng.integers(12, 243))
    return [random_finite(rng, center - 10, center + 10) for _ in range(count)]


def case_cancel(rng, count):
    elements = [random_finite(rng, 1, 254)]
    elements.append(elements[0] ^ 0x8000)
    nudge = int(rng.integers(0, 3))
    if nudge == 1 and (elements[1] & 0x7F) != 0x7F:
        elements[1] += 1
    if nudge == 2 and (elements[1] & 0x7F) != 0:
        elements[1] -= 1
    exponent = (elements[0] >> 7) & 0xFF
    while len(elements) < count:
        elements.append(random_finite(rng, max(1, exponent - 12), exponent))
    if rng.integers(0, 2):
        elements = [elements[i] for i in rng.permutation(count)]
    return elements


def case_special(rng, count):
    elements = []
    for _ in range(count):
        if rng.integers(0, 2):
            elements.append(SPECIAL_PATTERNS[int(rng.integers(0, len(SPECIAL_PATTERNS)))])
        else:
            elements.append(random_finite(rng))
    return elements


def case_opposite_infinity(rng, count):
    elements = [random_finite(rng) for _ in range(count)]
    positions = rng.choice(count, size=2, replace=False)
    elements[positions[0]] = 0x7F80
    elements[positions[1]] = 0xFF80
    return elements


def case_zeros(rng, count):
    if rng.integers(0, 2):
        return [0x8000] * count
    return [int(rng.choice([0x0000, 0x8000])) for _ in range(count)]


def case_subnormal(rng, count):
    elements = []
    for _ in range(count):
        exponent = int(rng.choice([0, 0, 0, 1, 2]))
        elements.append((int(rng.integers(0, 2)) << 15) | (exponent << 7) | int(rng.integers(0, 128)))
    return elements


def case_tie(rng, count):
    """A value plus or minus half a BF16 step, with an optional nudge that binary32 keeps."""
    exponent = int(rng.integers(40, 255))
    base = (int(rng.integers(0, 2)) << 15) | (exponent << 7) | int(rng.integers(0, 128))
    sign = base >> 15
    scale = exponent - 127
    elements = [base, power(scale - 8, sign ^ int(rng.integers(0, 2)))]
    if rng.integers(0, 3):
        elements.append(power(scale - 8 - int(rng.integers(1, 16)), sign ^ int(rng.integers(0, 2))))
    while len(elements) < count:
        elements.append(int(rng.choice([0x0000, 0x8000])))
    return elements


def split_binary32(value):
    """Three BF16 elements whose binary32 sum, in order, is exactly value."""
    elements = []
    rest = np.float32(value)
    for _ in range(3):
        bits = int(rest.view(np.uint32)) >> 16
        elements.append(bits)
        rest = np.float32(rest - to_float(bits))
    if rest != 0:
        raise ValueError("value needs more than three elements")
    return elements


def case_binary32_round(rng, count):
    """A last addition whose binary32 rounding decides a BF16 tie.

    The first three elements build an accumulator exactly, and the fourth
    is either far smaller (its bits fall into guard, round and sticky), far
    larger (the accumulator's low bits do), or large enough that the sum
    carries into the next binade. Candidates are kept only if that addition
    rounds and the binary32 sum lands within one step of a BF16 tie, where
    the BF16 result shows the rounding.
    """
    while True:
        sign = int(rng.integers(0, 2))
        exponent = int(rng.integers(40, 200))
        step = int(rng.integers(-2, 3))
        shape = int(rng.integers(0, 3))
        if shape == 0:
            # accumulator on the tie, small addend at the binary32 step
            mantissa = (int(rng.integers(0, 128)) << 16) | ((0x8000 + step) & 0xFFFF)
            accumulator = np.uint32((sign << 31) | (exponent << 23) | mantissa).view(np.float32)
            scale = exponent - 150 + int(rng.integers(-3, 3))
            fraction = int(rng.choice([0, 1, 0x40, int(rng.integers(0, 128))]))
            addend = power(scale, int(rng.integers(0, 2))) | fraction
        elif shape == 1:
            # large addend, accumulator bits below its binary32 step
            offset = int(rng.integers(7, 10))
            below = int(rng.choice([1, 1 << (offset - 1), (1 << (offset - 1)) | 1, int(rng.integers(0, 1 << offset))]))
            whole = ((0x8000 + step) << offset) | below
            accumulator = np.float32(whole * 2.0 ** (exponent - 127 - 15 - offset))
            if sign:
                accumulator = -accumulator
            fraction = int(rng.choice([0x7F, int(rng.integers(0, 128))]))
            addend = power(exponent - 127 + int(rng.integers(7, 10)), int(rng.integers(0, 2))) | fraction
        else:
            # a sum that carries into the next binade, so the step doubles
            below = int(rng.choice([1, 0x40, 0x41, 0x48, int(rng.integers(0, 128))]))
            whole = (1 << 23) + step * 128 + below
            accumulator = np.float32(whole * 2.0 ** (exponent - 127 - 30))
            if sign:
                accumulator = -accumulator
            addend = power(exponent - 127 - 1, sign) | 0x7F
        try:
            elements = split_binary32(accumulator) + [addend]
        except ValueError:
            continue
        exact = np.float64(accumulator) + np.float64(to_float(addend))
        rounded = np.float32(np.float32(accumulator) + to_float(addend))
        tail = int(rounded.view(np.uint32)) & 0xFFFF
        if exact != np.float64(rounded) and tail in (0x7FFF, 0x8000, 0x8001):
            break
    while len(elements) < count:
        elements.append(int(rng.choice([0x0000, 0x8000])))
    return elements


def case_overflow(rng, count):
    sign = int(rng.integers(0, 2)) << 15
    elements = [sign | 0x7F7F]
    elements.append(sign | int(rng.choice([0x7B00, 0x7A80, 0x7B01, 0x7F7F, 0x7F00])))
    while len(elements) < count:
        choice = int(rng.integers(0, 3))
        if choice == 0:
            elements.append(int(rng.choice([0x0000, 0x8000])))
        elif choice == 1:
            elements.append(sign | (int(rng.integers(240, 255)) << 7) | int(rng.integers(0, 128)))
        else:
            elements.append(random_finite(rng, 1, 200))
    return elements


def case_wide_range(rng, count):
    """Exponents far apart, so alignment and sticky decide the rounding."""
    elements = []
    exponent = int(rng.integers(70, 190))
    for _ in range(count):
        offset = int(rng.integers(-60, 61))
        elements.append(random_finite(rng, exponent + offset, exponent + offset))
    return elements


def case_order(rng, count):
    """Small addends near half a binary32 step, where the order of additions shows."""
    exponent = int(rng.integers(40, 210))
    sign = int(rng.integers(0, 2))
    scale = exponent - 127
    elements = [(sign << 15) | (exponent << 7) | int(rng.integers(0, 128))]
    for _ in range(count - 1):
        elements.append(power(scale - int(rng.integers(20, 27)), sign ^ int(rng.integers(0, 2))))
    return elements


CATEGORIES = [
    ("random", case_random, 6),
    ("clustered", case_clustered, 6),
    ("cancel", case_cancel, 4),
    ("special", case_special, 3),
    ("infinity", case_opposite_infinity, 1),
    ("zeros", case_zeros, 1),
    ("subnormal", case_subnormal, 3),
    ("tie", case_tie, 3),
    ("round32", case_binary32_round, 5),
    ("overflow", case_overflow, 2),
    ("wide", case_wide_range, 3),
    ("order", case_order, 3),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("path", nargs="?", default="tests/cases/lane_vectors.hex")
    parser.add_argument("--groups", type=int, default=GROUPS, help="groups of eight cases")
    parser.add_argument("--seed", type=int, default=SEED)
    options = parser.parse_args()
    path = options.path
    rng = np.random.default_rng(options.seed)
    weights = np.array([weight for _, _, weight in CATEGORIES], dtype=float)
    weights /= weights.sum()
    lines = [
        "// Generated by model/lane_vectors.py, do not edit",
        "// group size, elements 0 to 7, expected BF16 result, category",
    ]
    totals = {name: 0 for name, _, _ in CATEGORIES}

    # Cases come in groups of eight with one group size, so that any slot
    # count of the lane up to eight sees one group size per rotation.
    with np.errstate(all="ignore"):
        for group in range(options.groups):
            count = 4 + group % 5
            for _ in range(GROUP_CASES):
                name, make, _ = CATEGORIES[int(rng.choice(len(CATEGORIES), p=weights))]
                elements = make(rng, count)
                expected = reduce(elements)
                padded = elements + [0] * (MAX_CONTRIBUTORS - count)
                fields = [f"{count:x}"] + [f"{x:04x}" for x in padded] + [f"{expected:04x}", name]
                lines.append(" ".join(fields))
                totals[name] += 1

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    summary = ", ".join(f"{name} {count}" for name, count in totals.items())
    print(f"lane_vectors: {options.groups * GROUP_CASES} cases to {path} ({summary})")


if __name__ == "__main__":
    main()
