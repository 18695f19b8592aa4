#!/usr/bin/env python3
# Sequence seed search and proof

import argparse
import os
import random
import sys
import time
from pathlib import Path

# Keep numpy to one thread, since the sets are built in one pass
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import irl_ref  # noqa: E402

NEAR = 4
SEARCH_STEP = 0x9E37


def log(message):
    print(f"seed_proof: {message}", flush=True)


def weight(value):
    return bin(value).count("1")


def syndrome_sets(columns):
    """Bitmaps over the 65,536 syndromes reached by errors of weight 1, 2 and 3."""
    size = 1 << 16
    column_array = np.array(columns, dtype=np.uint32)

    single = np.zeros(size, dtype=bool)
    single[column_array] = True

    double = np.zeros(size, dtype=bool)
    triple = np.zeros(size, dtype=bool)
    pairs_below = np.zeros(0, dtype=np.uint32)
    for position, column in enumerate(columns):
        # Pair with every lower position, then extend each lower pair by this one
        if pairs_below.size:
            triple[pairs_below ^ column] = True
        new_pairs = column_array[:position] ^ column
        double[new_pairs] = True
        pairs_below = np.concatenate([pairs_below, new_pairs])
    return single, double, triple


def build_sets():
    columns = irl_ref.crc_columns(irl_ref.FRAME)
    started = time.monotonic()
    single, double, triple = syndrome_sets(columns)
    log(
        f"syndromes over {len(columns)} frame bits: weight 1 reaches {int(single.sum())}, "
        f"weight 2 reaches {int(double.sum())}, weight 3 reaches {int(triple.sum())} "
        f"({time.monotonic() - started:.1f} s)"
    )
    return columns, single, double, triple


def seed_allowed(value, double):
    return (
        weight(value) % 2 == 0
        and value not in (0, irl_ref.CTRL_MASK)
        and not double[value ^ irl_ref.CTRL_MASK]
    )


def search(double):
    """Greedy fill of seq 0..63 in a fixed candidate order, checking neighbours cyclically."""
    candidates = [(index * SEARCH_STEP) & 0xFFFF for index in range(1, 1 << 16)]
    candidates = [value for value in candidates if seed_allowed(value, double)]
    log(f"{len(candidates)} candidates meet properties 1 and 2")

    seeds = []
    for seq in range(irl_ref.SEQS):
        neighbours = []
        for distance in range(1, NEAR + 1):
            if seq - distance >= 0:
                neighbours.append(seeds[seq - distance])
            wrapped = seq + distance - irl_ref.SEQS
            if wrapped >= 0:
                neighbours.append(seeds[wrapped])
        for value in candidates:
            if value in seeds:
                continue
            if all(not double[value ^ other] for other in neighbours):
                seeds.append(value)
                break
        else:
            raise RuntimeError(f"no seed found for sequence {seq}")
    log(f"found {len(seeds)} seeds")
    return seeds


def prove(seeds, sets):
    """Check the four seed table properties; return the number of failures."""
    columns, single, double, triple = sets
    failures = 0

    def fail(message):
        nonlocal failures
        failures += 1
        log(f"FAIL {message}")

    # Check the parity argument the odd-weight cases rest on
    odd_columns = [position for position, column in enumerate(columns) if weight(column) % 2 == 1]
    if len(odd_columns) != len(columns):
        fail(f"{len(columns) - len(odd_columns)} syndrome columns have even weight")
    else:
        log(f"all {len(columns)} syndrome columns have odd weight, so every odd-weight error has an odd syndrome")
    odd_reached = np.flatnonzero(single | triple)
    if any(weight(int(value)) % 2 == 0 for value in odd_reached):
        fail("an error of weight 1 or 3 reaches an even syndrome")
    else:
        log(f"all {odd_reached.size} syndromes of weight-1 and weight-3 errors are odd")

    # Property 1: even weight, not zero, not all ones
    bad = [seq for seq, value in enumerate(seeds) if weight(value) % 2 or value in (0, irl_ref.CTRL_MASK)]
    for seq in bad:
        fail(f"property 1: seed {seq} = 16'h{seeds[seq]:04X}")
    if not bad:
        log(f"property 1 holds: {len(seeds)} seeds of even weight, none 16'h0000 or 16'hFFFF")
    if len(set(seeds)) != len(seeds):
        fail("seeds are not distinct")
    else:
        log("all seeds are distinct")

    # Property 2: DATA and CONTROL against errors of weight 1 to 3
    checked = 0
    for seq, value in enumerate(seeds):
        target = value ^ irl_ref.CTRL_MASK
        for error_weight, reached in ((1, single), (2, double), (3, triple)):
            checked += 1
            if reached[target]:
                fail(f"property 2: weight-{error_weight} error turns DATA {seq} into CONTROL (syndrome 16'h{target:04X})")
    log(f"property 2 checked: {checked} seed and weight cases against CONTROL, both directions")

    # Property 3: odd-weight errors between any two seeds
    pair_count = 0
    for first in range(len(seeds)):
        for second in range(first + 1, len(seeds)):
            difference = seeds[first] ^ seeds[second]
            pair_count += 1
            if weight(difference) % 2:
                fail(f"property 3: seeds {first} and {second} differ in odd weight")
            elif single[difference] or triple[difference]:
                fail(f"property 3: weight-1 or weight-3 error turns DATA {first} into DATA {second}")
    log(f"property 3 checked: {pair_count} seed pairs differ in even weight and by no weight-1 or weight-3 syndrome")

    # Property 4: weight-2 errors between nearby sequences
    near_count = 0
    for seq in range(len(seeds)):
        for distance in range(1, NEAR + 1):
            other = (seq + distance) % len(seeds)
            difference = seeds[seq] ^ seeds[other]
            near_count += 1
            if difference == 0:
                fail(f"property 4: seeds {seq} and {other} are equal")
            elif double[difference]:
                fail(f"property 4: weight-2 error turns DATA {seq} into DATA {other}")
    log(f"property 4 checked: {near_count} pairs at sequence distance 1 to {NEAR}, cyclic modulo {len(seeds)}")
    return failures


def pairwise_size(double, trials, seed):
    """Largest randomized greedy table with every pair safe against weight-2 errors."""
    candidates = [value for value in range(1 << 16) if seed_allowed(value, double)]
    generator = random.Random(seed)
    best = []
    for _ in range(trials):
        generator.shuffle(candidates)
        chosen = []
        for value in candidates:
            if all(not double[value ^ other] for other in chosen):
                chosen.append(value)
        if len(chosen) > len(best):
            best = chosen
    return best


def main():
    parser = argparse.ArgumentParser(description="Search for and prove the sequence seed table.")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--emit", action="store_true", help="search and write the seed package")
    mode.add_argument("--check", nargs="?", const=str(irl_ref.SEED_PACKAGE), metavar="FILE",
                      help="prove the table in FILE (default rtl/irl_seed_pkg.sv)")
    mode.add_argument("--pairwise", type=int, metavar="TRIALS",
                      help="report the largest table safe over all sequences found in TRIALS greedy runs")
    parser.add_argument("--output", default=str(irl_ref.SEED_PACKAGE), help="package written by --emit")
    arguments = parser.parse_args()

    started = time.monotonic()
    sets = build_sets()

    # Search for a pairwise table size only
    if arguments.pairwise is not None:
        best = pairwise_size(sets[2], arguments.pairwise, 1)
        log(f"largest pairwise weight-2 safe table in {arguments.pairwise} greedy runs: {len(best)} seeds")
        return 0

    # Search and write the package
    if arguments.emit:
        seeds = search(sets[2])
        path = Path(arguments.output)
        path.write_text(irl_ref.seed_package_text(seeds))
        log(f"wrote {path}")
    else:
        path = Path(arguments.check)

    # Prove the table as read back from the file
    log(f"checking {path}")
    try:
        seeds = irl_ref.parse_seed_package(path.read_text())
    except (OSError, irl_ref.SeedTableError) as error:
        log(f"FAIL cannot read the seed table: {error}")
        return 1
    log(f"parsed {len(seeds)} seeds")
    failures = prove(seeds, sets)
    elapsed = time.monotonic() - started
    if failures:
        log(f"FAILED: {failures} failures ({elapsed:.1f} s)")
        return 1
    log(f"PASSED: properties 1 to 4 hold for all {len(seeds)} seeds over {irl_ref.FRAME} frame bits ({elapsed:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
