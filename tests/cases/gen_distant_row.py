#!/usr/bin/env python3
"""Write a candidate whose pivot search must reach far below the pivot row."""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import kgen_model as model  # noqa: E402

SEED = 1

# Columns 0..63 of H sum to a vector whose only one is bit 0 of value 27, so when pass 63 opens its pivot
# column has no one at row 63 and a single one below it, at row 324 (16-row group 20). Column 64 repeats
# column 0, so the candidate then fails at pivot 64.
SHAPED_COLUMNS = 64
TARGET_VALUE = 27
TARGET_ROW = model.FIELD_BITS * TARGET_VALUE
SHAPED_PASS = SHAPED_COLUMNS - 1
FAIL_PIVOT = SHAPED_COLUMNS


def solve(matrix, right):
    """Solve matrix x = right over GF(2^12) for a square, invertible matrix."""
    size = len(right)
    rows = [list(matrix[i]) + [right[i]] for i in range(size)]
    for column in range(size):
        pivot = next(row for row in range(column, size) if rows[row][column])
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = model.gf_inverse(rows[column][column])
        rows[column] = [model.gf_multiply(scale, value) for value in rows[column]]
        for row in range(size):
            factor = rows[row][column]
            if row != column and factor:
                rows[row] = [value ^ model.gf_multiply(factor, pivot_value)
                             for value, pivot_value in zip(rows[row], rows[column])]
    return [rows[i][size] for i in range(size)]


def interpolate(points, values):
    """Coefficients, lowest first, of the polynomial of degree below len(points) through the points."""
    size = len(points)
    result = [0] * size
    for j, (point, value) in enumerate(zip(points, values)):
        basis = [1]
        denominator = 1
        for k, other in enumerate(points):
            if k == j:
                continue
            basis = [0] + basis
            for i in range(len(basis) - 1):
                basis[i] ^= model.gf_multiply(other, basis[i + 1])
            denominator = model.gf_multiply(denominator, point ^ other)
        scale = model.gf_multiply(value, model.gf_inverse(denominator))
        for i in range(size):
            result[i] ^= model.gf_multiply(scale, basis[i])
    return result


def build_candidate():
    rng = random.Random(SEED)
    elements = list(range(1, model.FIELD_SIZE))
    rng.shuffle(elements)
    shaped = elements[:SHAPED_COLUMNS]

    # weights y_j with sum over j of y_j a_j^i equal to 1 for i = TARGET_VALUE and 0 otherwise
    vandermonde = [[model.gf_power(a, i) for a in shaped] for i in range(model.DEGREE)]
    unit = [0] * model.DEGREE
    unit[TARGET_VALUE] = 1
    weights = solve(vandermonde, unit)

    # g = x^64 + h with g(a_j) = 1 / y_j. The engine never checks that g is irreducible.
    targets = [model.gf_inverse(y) ^ model.gf_power(a, model.DEGREE) for a, y in zip(shaped, weights)]
    g = interpolate(shaped, targets)

    filler = elements[SHAPED_COLUMNS:SHAPED_COLUMNS + model.CODE_LENGTH - SHAPED_COLUMNS - 1]
    support = shaped + [shaped[0]] + filler
    return g, support


def check_candidate(g, support):
    words = model.initial_matrix(model.h_columns(g, support, 0, model.ROWS))
    for p in range(SHAPED_PASS):
        if not model.eliminate_pass(words, p):
            raise SystemExit(f"rank failure at pivot {p}, before the shaped pass")
    pivot_column = words[SHAPED_PASS]
    if pivot_column >> SHAPED_PASS != 1 << (TARGET_ROW - SHAPED_PASS):
        raise SystemExit(f"pass {SHAPED_PASS} pivot column is not the single row {TARGET_ROW} below the pivot")
    fail_pivot = model.generate_key(g, support).fail_pivot
    if fail_pivot != FAIL_PIVOT:
        raise SystemExit(f"candidate fails at pivot {fail_pivot}, expected {FAIL_PIVOT}")


def main():
    g, support = build_candidate()
    check_candidate(g, support)
    model.write_hex(os.path.join(HERE, "distant_row_frame.hex"), model.build_frame(g, support),
                    f"gen_distant_row.py, seed {SEED}: pass {SHAPED_PASS} finds its only row at {TARGET_ROW},"
                    f" input frame")
    model.write_hex(os.path.join(HERE, "distant_row_pivot.hex"), [FAIL_PIVOT],
                    f"gen_distant_row.py, seed {SEED}: failing pivot of the distant-row frame", digits=3)
    print(f"pass {SHAPED_PASS} adds row {TARGET_ROW}, rank failure at pivot {FAIL_PIVOT}")


if __name__ == "__main__":
    main()
