#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# generate_vectors.py
# Writes the golden matrices and vectors for the testbench
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import stallion_eq_model as model

# Record widths in hex digits, lane 1 in the upper half of each port field
RECORD_DIGITS = 62
MATRICES_FILE = "golden_matrices.hex"
VECTORS_FILE = "golden_vectors.hex"

# ============================================================================
# Matrices
# ============================================================================


def constant_matrix(value):
    return [[value] * model.DIMENSIONS for _ in range(model.ROWS)]


def alternating_matrix():
    return [[127 if (j + k) % 2 == 0 else -128 for j in range(model.DIMENSIONS)]
            for k in range(model.ROWS)]


def diagonal_matrix(value):
    return [[value if j == k else 0 for j in range(model.DIMENSIONS)]
            for k in range(model.ROWS)]


def boundary_matrix(lead):
    """Row k sums lead*x0 + x1, to walk the clipping edges one step at a time."""
    return [[lead, 1] + [0] * (model.DIMENSIONS - 2) for _ in range(model.ROWS)]


def permutation_matrix(shift):
    return [[model.UNITY if j == (k + shift) % model.DIMENSIONS else 0
             for j in range(model.DIMENSIONS)] for k in range(model.ROWS)]


def random_matrix(generator, low, high):
    return [[generator.randint(low, high) for _ in range(model.DIMENSIONS)]
            for _ in range(model.ROWS)]


def build_matrices(generator):
    matrices = [None] * model.SUBCARRIERS
    matrices[0] = model.identity_matrix()
    matrices[1] = model.identity_matrix()
    matrices[2] = constant_matrix(127)
    matrices[3] = constant_matrix(127)
    matrices[4] = constant_matrix(-128)
    matrices[5] = constant_matrix(-128)
    matrices[6] = alternating_matrix()
    matrices[7] = alternating_matrix()
    matrices[8] = diagonal_matrix(1)
    matrices[9] = diagonal_matrix(-1)
    matrices[10] = boundary_matrix(127)
    matrices[11] = boundary_matrix(127)
    matrices[12] = boundary_matrix(-128)
    matrices[13] = boundary_matrix(-128)
    matrices[14] = permutation_matrix(3)
    matrices[15] = permutation_matrix(5)
    for index in range(16, 40):
        matrices[index] = random_matrix(generator, -128, 127)
    for index in range(40, model.SUBCARRIERS):
        matrices[index] = random_matrix(generator, -16, 15)
    return matrices

# ============================================================================
# Input cycles
# ============================================================================


def random_samples(generator):
    choice = generator.random()
    if choice < 0.1:
        return [generator.choice((-32, 31)) for _ in range(model.DIMENSIONS)]
    return [generator.randint(-32, 31) for _ in range(model.DIMENSIONS)]


def sweep_samples(step, offset):
    """Every sample value appears at every position over 64 steps."""
    return [((step + offset + 7 * j) % 64) - 32 for j in range(model.DIMENSIONS)]


def pair(index_0, samples_0, index_1, samples_1):
    return ([True, True], [index_0, index_1], [samples_0, samples_1])


def build_cycles(generator):
    cycles = []

    # Identity returns four times the input
    for step in range(64):
        cycles.append(pair(0, sweep_samples(step, 0), 1, sweep_samples(step, 21)))

    # Extremes on both clipping sides
    patterns = [[31] * 8, [-32] * 8, [0] * 8, [31, -32] * 4, [-32, 31] * 4, [1] * 8, [-1] * 8]
    for even, odd in ((2, 3), (4, 5), (6, 7)):
        for samples in patterns:
            cycles.append(pair(even, samples, odd, samples))
            cycles.append(pair(odd, samples, even, [-x - 1 for x in samples]))
        for _ in range(4):
            cycles.append(pair(even, random_samples(generator), odd, random_samples(generator)))

    # Rounding on every residue
    for step in range(64):
        cycles.append(pair(8, sweep_samples(step, 0), 9, sweep_samples(step, 9)))

    # Clipping edges, one step at a time
    for lead in (15, 16, 17):
        for step in range(0, 64, 2):
            samples = [lead, step - 32, 5, -7, 9, -11, 13, -15]
            cycles.append(pair(10, samples, 13, samples))
            cycles.append(pair(12, samples, 11, [lead, step - 31] + samples[2:]))

    # Dimension order
    for _ in range(16):
        cycles.append(pair(14, random_samples(generator), 15, random_samples(generator)))

    # Random traffic with every steering case
    for _ in range(480):
        choice = generator.random()
        even = generator.randrange(0, model.SUBCARRIERS, 2)
        odd = generator.randrange(1, model.SUBCARRIERS, 2)
        samples_0 = random_samples(generator)
        samples_1 = random_samples(generator)
        if choice < 0.60:
            if generator.random() < 0.5:
                cycles.append(pair(even, samples_0, odd, samples_1))
            else:
                cycles.append(pair(odd, samples_0, even, samples_1))
        elif choice < 0.70:
            index = generator.choice((even, odd))
            cycles.append(([True, False], [index, generator.randrange(64)], [samples_0, samples_1]))
        elif choice < 0.78:
            index = generator.choice((even, odd))
            cycles.append(([False, True], [generator.randrange(64), index], [samples_0, samples_1]))
        elif choice < 0.92:
            same = generator.choice((0, 1))
            index_0 = generator.randrange(same, model.SUBCARRIERS, 2)
            index_1 = generator.randrange(same, model.SUBCARRIERS, 2)
            cycles.append(pair(index_0, samples_0, index_1, samples_1))
        else:
            cycles.append(([False, False], [generator.randrange(64), generator.randrange(64)],
                           [samples_0, samples_1]))

    # Two parity errors in consecutive cycles
    cycles.append(pair(20, random_samples(generator), 22, random_samples(generator)))
    cycles.append(pair(21, random_samples(generator), 23, random_samples(generator)))
    return cycles

# ============================================================================
# Files
# ============================================================================


def header(arguments, lines):
    command = f"model/generate_vectors.py --seed {arguments.seed}"
    return [f"// Generated by {command}. Do not edit."] + [f"// {line}" for line in lines]


def write_matrices(path, arguments, matrices):
    lines = header(arguments, [
        "Word 8*s+k is row k of subcarrier s, with c_kj at bits [8j+7:8j].",
    ])
    for matrix in matrices:
        for coefficients in matrix:
            lines.append(f"{model.pack_row(coefficients):016x}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_vectors(path, arguments, matrices, cycles):
    equalizer = model.Equalizer()
    for index, matrix in enumerate(matrices):
        equalizer.store.write_matrix(index, matrix)
        equalizer.tap_swap(index)
    equalizer.registers.reset_register_file()

    records = []
    for valid, index, samples in cycles:
        data = [model.pack_samples(lane_samples) for lane_samples in samples]
        results = equalizer.cycle(valid, index, data)
        record = model.pack_lanes([int(v) for v in valid], 1)
        record = (record << 12) | model.pack_lanes(index, model.INDEX_BITS)
        record = (record << 96) | model.pack_lanes(data, 48)
        record = (record << 4) | model.pack_lanes([int(r[0]) for r in results], 1)
        record = (record << 4) | model.pack_lanes([int(r[3]) for r in results], 1)
        record = (record << 128) | model.pack_lanes([r[2] for r in results], 64)
        records.append(record)

    registers = equalizer.registers
    summary = len(records)
    summary = (summary << 32) | registers.relative("parity1")
    summary = (summary << 32) | registers.relative("saturation0")
    summary = (summary << 32) | registers.relative("saturation1")

    lines = header(arguments, [
        "Word 0: record count, PARITY_COUNT1, SAT_COUNT0, SAT_COUNT1 (32 bits each, low end).",
        "Then one record per dsp_clk cycle, from the high end:",
        "in_valid (4 bits), in_index (12), in_data (96),",
        "expected out_valid (4), expected saturated lanes (4), expected out_data (128).",
        "Every subcarrier holds its golden matrix in its active bank.",
    ])
    lines.append(f"{summary:0{RECORD_DIGITS}x}")
    for record in records:
        lines.append(f"{record:0{RECORD_DIGITS}x}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(records), registers


def main():
    parser = argparse.ArgumentParser(description="Write the golden test vectors.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    matrices = build_matrices(generator)
    cycles = build_cycles(generator)

    os.makedirs(arguments.output, exist_ok=True)
    write_matrices(os.path.join(arguments.output, MATRICES_FILE), arguments, matrices)
    count, registers = write_vectors(os.path.join(arguments.output, VECTORS_FILE),
                                     arguments, matrices, cycles)
    print(f"{count} records, parity errors {registers.relative('parity1')}, "
          f"saturated {registers.relative('saturation0')} and {registers.relative('saturation1')}")


if __name__ == "__main__":
    main()
