#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gen_post_cases.py
# Mean and sigma vectors for the post-processing unit
# ------------------------------------------------------------------------------

import argparse
import math
import random
import sys
from pathlib import Path

import hse_model as model

ROOT      = Path(__file__).resolve().parent.parent
CASE_FILE = ROOT / "tests" / "cases" / "post_cases.mem"
COMMAND   = "python3 model/gen_post_cases.py"
END_WORD  = (1 << 64) - 1
SEED      = 20733

ROWS      = model.ROWS
COUNT_MAX = model.COUNT_MAX

# The root takes the radicand in 20 groups of four bits. The remainder after
# the last group is never read, so only the first 19 count. Bit 38 of the
# remainder register is never set before the last group: D is at most that of
# every row full, which keeps the remainder below 2^37.2.
ROOT_GROUPS    = 20
HIGH_REMAINDER = range(33, 38)
STUCK_BIT      = 33

RANDOM_PER_KIND = 60
NEAR_STEP       = 16
NEAR_ROOT_MIN   = 1 << 34


# ------------------------------------------------------------------------------
# Corner cases
# ------------------------------------------------------------------------------

def histogram(*rows):
    counts = [0] * ROWS
    for row, count in rows:
        counts[row] = count
    return counts


def corner_cases():
    full = [COUNT_MAX] * ROWS
    edges = [COUNT_MAX if row < 64 or row >= 192 else 0 for row in range(ROWS)]
    return [
        ("empty slot", [0] * ROWS),
        ("one hit at row 0", histogram((0, 1))),
        ("one hit at row 255", histogram((255, 1))),
        ("one hit at row 128", histogram((128, 1))),
        ("all counts at row 0", histogram((0, COUNT_MAX))),
        ("all counts at row 255", histogram((255, COUNT_MAX))),
        ("all counts at row 77", histogram((77, COUNT_MAX))),
        ("rows 100, 101 and 102 once", histogram((100, 1), (101, 1), (102, 1))),
        ("rows 0 and 255 once", histogram((0, 1), (255, 1))),
        ("rows 10 and 11 once", histogram((10, 1), (11, 1))),
        ("rows 0 and 255 full", histogram((0, COUNT_MAX), (255, COUNT_MAX))),
        ("rows 0 and 255, uneven", histogram((0, COUNT_MAX), (255, 1))),
        ("rows 0 and 255, uneven the other way", histogram((0, 1), (255, COUNT_MAX))),
        ("every row full", full),
        ("every row full but row 0", [0] + full[1:]),
        ("every row full but row 255", full[:-1] + [0]),
        ("rows 0 to 63 and 192 to 255 full", edges),
        ("every row once", [1] * ROWS),
    ]


# ------------------------------------------------------------------------------
# Random histograms
# ------------------------------------------------------------------------------

# Most kinds put large counts far apart, so that the root and its remainder
# reach their upper bits

def two_clusters(generator):
    counts = [0] * ROWS
    low_width = generator.randint(1, 48)
    high_width = generator.randint(1, 48)
    for row in range(low_width):
        counts[row] = generator.randint(20000, COUNT_MAX)
    for row in range(ROWS - high_width, ROWS):
        counts[row] = generator.randint(20000, COUNT_MAX)
    return counts


def wide_band(generator):
    first = generator.randint(0, 40)
    last = generator.randint(215, ROWS - 1)
    low = generator.randint(1000, COUNT_MAX)
    return [generator.randint(low, COUNT_MAX) if first <= row <= last else 0 for row in range(ROWS)]


def full_with_holes(generator):
    counts = [COUNT_MAX] * ROWS
    for _ in range(generator.randint(1, 120)):
        counts[generator.randrange(ROWS)] = generator.randint(0, COUNT_MAX)
    return counts


def full_edges(generator):
    width = generator.randint(1, 128)
    count = generator.choice((COUNT_MAX, generator.randint(30000, COUNT_MAX)))
    return [count if row < width or row >= ROWS - width else 0 for row in range(ROWS)]


def sparse_rows(generator):
    counts = [0] * ROWS
    for _ in range(generator.randint(1, 8)):
        counts[generator.randrange(ROWS)] = generator.randint(1, COUNT_MAX)
    return counts


# One row of a wide histogram is given the count that puts the root just
# above a multiple of S0, where a root that comes out a little low lowers
# sigma by one step
def sigma_near_step(generator):
    while True:
        counts = generator.choice((wide_band, full_with_holes, full_edges))(generator)
        row = generator.randrange(ROWS)
        counts[row] = 0
        s0 = sum(counts)
        s1 = sum(count * index for index, count in enumerate(counts))
        s2 = sum(count * index * index for index, count in enumerate(counts))
        for count in range(COUNT_MAX + 1):
            total = s0 + count
            root = math.isqrt((total * (s2 + count * row * row) - (s1 + count * row) ** 2) << 16)
            if root >= NEAR_ROOT_MIN and root % total < NEAR_STEP:
                counts[row] = count
                return counts


def small_counts(generator):
    centre = generator.randrange(ROWS)
    spread = generator.randint(1, 60)
    counts = [0] * ROWS
    for _ in range(generator.randint(1, 200)):
        row = min(max(round(generator.gauss(centre, spread)), 0), ROWS - 1)
        counts[row] += 1
    return counts


RANDOM_KINDS = (
    ("two clusters at the edges", two_clusters),
    ("wide band", wide_band),
    ("full with holes", full_with_holes),
    ("full edges", full_edges),
    ("sigma just above a step", sigma_near_step),
    ("sparse rows", sparse_rows),
    ("small counts", small_counts),
)


# ------------------------------------------------------------------------------
# Vectors
# ------------------------------------------------------------------------------

# The digit recurrence of the root, with one remainder bit held at 0 if
# stuck_bit is given. It returns the root and the bits set in the
# remainders that a later group reads.
def root_recurrence(radicand, stuck_bit=None):
    root = 0
    remainder = 0
    seen = 0
    for group in range(ROOT_GROUPS):
        window = (remainder << 4) | ((radicand >> (4 * (ROOT_GROUPS - 1 - group))) & 0xF)
        digit = max(digit for digit in range(4) if digit * (8 * root + digit) <= window)
        remainder = window - digit * (8 * root + digit)
        if stuck_bit is not None:
            remainder &= ~(1 << stuck_bit)
        if group < ROOT_GROUPS - 1:
            seen |= remainder
        root = 4 * root + digit
    return root, seen


def vector(slot, counts):
    result = model.slot_statistics(counts)
    return (slot, result.s0, result.s1, result.s2, result.mean, result.sigma)


def build_vectors():
    generator = random.Random(SEED)
    groups = [(name, [counts]) for name, counts in corner_cases()]
    for name, kind in RANDOM_KINDS:
        groups.append((f"random, {name}", [kind(generator) for _ in range(RANDOM_PER_KIND)]))

    built = []
    index = 0
    for name, histograms in groups:
        rows = [vector((index + k) % model.SLOTS, counts) for k, counts in enumerate(histograms)]
        index += len(rows)
        built.append((name, rows))
    return built


# For each high remainder bit, the vectors that set it and those whose sigma
# changes when it is held at 0
def remainder_coverage(vectors):
    coverage = {bit: [0, 0] for bit in HIGH_REMAINDER}
    for _, s0, s1, s2, _, sigma in vectors:
        if s0 == 0:
            continue
        radicand = (s0 * s2 - s1 * s1) << 16
        _, seen = root_recurrence(radicand)
        for bit in HIGH_REMAINDER:
            if (seen >> bit) & 1:
                coverage[bit][0] += 1
                coverage[bit][1] += root_recurrence(radicand, bit)[0] // s0 != sigma
    return coverage


# ------------------------------------------------------------------------------
# File format
# ------------------------------------------------------------------------------

def render(groups):
    lines = [
        "// " + "-" * 78,
        "// post_cases.mem",
        "// Generated by " + COMMAND + ", do not edit",
        "// " + "-" * 78,
        "// Per vector: slot, S0, S1, S2, mean, sigma",
    ]
    for name, rows in groups:
        lines.append(f"// {name}")
        for slot, s0, s1, s2, mean, sigma in rows:
            lines.append(f"{slot:02X} {s0:06X} {s1:08X} {s2:010X} {mean:04X} {sigma:04X}")
    lines.append("// end of vectors")
    lines.append(f"{END_WORD:016X}")
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the vectors of the post-processing unit testbench.")
    parser.add_argument("--output", type=Path, default=CASE_FILE)
    parser.add_argument("--check", action="store_true",
                        help="fail if the file differs from a fresh run")
    arguments = parser.parse_args()

    groups = build_vectors()
    vectors = [row for _, rows in groups for row in rows]
    text = render(groups)

    coverage = remainder_coverage(vectors)
    for bit, (count, caught) in coverage.items():
        print(f"root remainder bit {bit}: set in {count} vectors, held at 0 it changes sigma in {caught}")
    if coverage[STUCK_BIT][1] == 0:
        print(f"FAIL no vector shows root remainder bit {STUCK_BIT} held at 0")
        return 1

    if arguments.check:
        if not arguments.output.is_file():
            print(f"FAIL {arguments.output} is missing")
            return 1
        if arguments.output.read_text() != text:
            print(f"FAIL {arguments.output} differs from {COMMAND}")
            return 1
        print(f"PASS {arguments.output} is current ({len(vectors)} vectors)")
        return 0

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    print(f"wrote {arguments.output} ({len(vectors)} vectors)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
