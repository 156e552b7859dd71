#!/usr/bin/env python3
"""Write the testbench's input frames and expected results into tests/cases/."""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import kgen_model as model  # noqa: E402

FIRST_SEED = 1
MAX_TRIES = 40

# The deficient candidate repeats support element 23 at position 41, so pivot 41 fails.
REPEATED_FROM = 23
REPEATED_AT = 41


# Polynomials over GF(2^12), coefficient lists with the lowest degree first

def reduce_monic(product, g_log):
    degree = len(g_log)
    for top in range(len(product) - 1, degree - 1, -1):
        coefficient = product[top]
        if coefficient:
            log_coefficient = model.LOG[coefficient]
            base = top - degree
            for i, log_g in enumerate(g_log):
                if log_g is not None:
                    product[base + i] ^= model.EXP[log_coefficient + log_g]
    return product[:degree]


def frobenius(h, g_log):
    """h^4096 mod g, by twelve squarings."""
    for _ in range(model.FIELD_BITS):
        square = [0] * (2 * len(h))
        for i, coefficient in enumerate(h):
            square[2 * i] = model.gf_multiply(coefficient, coefficient)
        h = reduce_monic(square, g_log)
    return h


def trim(poly):
    while poly and poly[-1] == 0:
        poly.pop()
    return poly


def poly_gcd_degree(a, b):
    a = trim(list(a))
    b = trim(list(b))
    while b:
        inverse_lead = model.gf_inverse(b[-1])
        while len(a) >= len(b):
            factor = model.gf_multiply(a[-1], inverse_lead)
            shift = len(a) - len(b)
            for i, coefficient in enumerate(b):
                a[shift + i] ^= model.gf_multiply(factor, coefficient)
            trim(a)
            if not a:
                break
        a, b = b, a
    return len(a) - 1


def is_irreducible(g):
    """Ben-Or test for the monic polynomial g_0..g_63 + x^64."""
    degree = len(g)
    g_log = [model.LOG[c] if c else None for c in g]
    monic = list(g) + [1]
    x = [0, 1] + [0] * (degree - 2)
    h = list(x)
    for _ in range(degree // 2):
        h = frobenius(h, g_log)
        difference = [a ^ b for a, b in zip(h, x)]
        if not any(difference) or poly_gcd_degree(monic, difference) > 0:
            return False
    return True


# Candidates

def random_candidate(seed):
    """Return (g, support, polynomial draws) for one seed."""
    rng = random.Random(seed)
    elements = list(range(model.FIELD_SIZE))
    rng.shuffle(elements)
    support = elements[:model.CODE_LENGTH]

    draws = 0
    while True:
        draws += 1
        g = [rng.randrange(model.FIELD_SIZE) for _ in range(model.DEGREE)]
        if is_irreducible(g):
            return g, support, draws


def find_full_rank():
    failures = []
    for tries, seed in enumerate(range(FIRST_SEED, FIRST_SEED + MAX_TRIES), 1):
        g, support, draws = random_candidate(seed)
        result = model.generate_key(g, support)
        print(f"seed {seed}: {draws} polynomial draws, "
              + ("full rank" if result.full_rank else f"rank failure at pivot {result.fail_pivot}"))
        if result.full_rank:
            return seed, tries, g, support, result, failures
        failures.append((seed, result.fail_pivot))
    raise SystemExit(f"no full-rank candidate in {MAX_TRIES} seeds")


def write_summary(path, seed, tries, failures, g, support, deficient_pivot):
    columns = model.h_columns(g, support, 0, 12)
    with open(path, "w") as stream:
        stream.write(f"// gen_cases.py, seed {seed}: summary of the generated cases\n\n")
        stream.write(f"Full-rank candidate: seed {seed}, found after {tries} tries from seed {FIRST_SEED}.\n")
        for failed_seed, pivot in failures:
            stream.write(f"Seed {failed_seed} fails at pivot {pivot}.\n")
        stream.write("Field GF(2^12) with f(x) = x^12 + x^3 + 1, g monic of degree 64 and irreducible.\n\n")
        stream.write("g_0..g_63 (hex):\n")
        for start in range(0, model.DEGREE, 16):
            stream.write("  " + " ".join(f"{c:03x}" for c in g[start:start + 16]) + "\n")
        stream.write("\na_0..a_11 (hex): " + " ".join(f"{a:03x}" for a in support[:12]) + "\n\n")
        stream.write("First 12 columns of H, words 0..11 (word k = rows 64k..64k+63, row 64k in bit 0):\n")
        for index, column in enumerate(columns):
            words = " ".join(f"{word:016x}" for word in model.column_beats(column))
            stream.write(f"  {index:2d} {words}\n")
        stream.write(f"\nRank-deficient candidate: the same g and support with a_{REPEATED_AT} replaced by "
                     f"a_{REPEATED_FROM} ({support[REPEATED_FROM]:03x}).\n")
        stream.write(f"It fails at pivot {deficient_pivot} (0x{deficient_pivot:03x}) and produces no key.\n")


def main():
    seed, tries, g, support, result, failures = find_full_rank()

    frame = model.build_frame(g, support)
    model.write_hex(os.path.join(HERE, "full_rank_frame.hex"), frame,
                    f"gen_cases.py, seed {seed}: full-rank candidate, input frame of {len(frame)} beats")
    beats = model.key_beats(result.key_columns)
    model.write_hex(os.path.join(HERE, "full_rank_key.hex"), beats,
                    f"gen_cases.py, seed {seed}: full-rank candidate, expected key of {len(beats)} beats")

    deficient = list(support)
    deficient[REPEATED_AT] = deficient[REPEATED_FROM]
    deficient_pivot = model.generate_key(g, deficient).fail_pivot
    if deficient_pivot != REPEATED_AT:
        raise SystemExit(f"deficient candidate failed at pivot {deficient_pivot}, expected {REPEATED_AT}")
    model.write_hex(os.path.join(HERE, "rank_deficient_frame.hex"), model.build_frame(g, deficient),
                    f"gen_cases.py, seed {seed}: a_{REPEATED_AT} = a_{REPEATED_FROM}, input frame")
    model.write_hex(os.path.join(HERE, "rank_deficient_pivot.hex"), [deficient_pivot],
                    f"gen_cases.py, seed {seed}: failing pivot of the rank-deficient frame", digits=3)

    write_summary(os.path.join(HERE, "cases.txt"), seed, tries, failures, g, support, deficient_pivot)
    print(f"seed {seed} after {tries} tries, deficient pivot {deficient_pivot}")


if __name__ == "__main__":
    main()
