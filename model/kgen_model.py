#!/usr/bin/env python3
"""Bit-exact reference model of the Kanab-KGEN public-key generator."""

import argparse
import os
import sys
import time

# Parameter set
FIELD_BITS = 12
FIELD_SIZE = 1 << FIELD_BITS
FIELD_POLY = 0x1009
CODE_LENGTH = 3488
DEGREE = 64
ROWS = FIELD_BITS * DEGREE
KEY_COLUMNS = CODE_LENGTH - ROWS

# Stream formats
BEAT_MASK = (1 << 64) - 1
FIELD_MASK = FIELD_SIZE - 1
POLY_BEATS = 22
SUPPORT_BEATS = 1163
FRAME_BEATS = POLY_BEATS + SUPPORT_BEATS
BEATS_PER_COLUMN = ROWS // 64
KEY_BEATS = KEY_COLUMNS * BEATS_PER_COLUMN

# Matrix layout
TILE_COLUMNS = 256
BAND_ROWS = 256
BANDS = ROWS // BAND_ROWS
TILES = 2 * ROWS // TILE_COLUMNS


class FrameError(ValueError):
    pass


# Field arithmetic

def gf_multiply_slow(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & FIELD_SIZE:
            a ^= FIELD_POLY
    return product


def _build_tables():
    # x^12 + x^3 + 1 is not primitive, so search for a generator.
    for generator in range(2, FIELD_SIZE):
        exp = [0] * (2 * FIELD_SIZE)
        log = [0] * FIELD_SIZE
        value = 1
        for power in range(FIELD_SIZE - 1):
            if power and value == 1:
                break
            exp[power] = value
            log[value] = power
            value = gf_multiply_slow(value, generator)
        else:
            for power in range(FIELD_SIZE - 1, 2 * FIELD_SIZE):
                exp[power] = exp[power - (FIELD_SIZE - 1)]
            return generator, exp, log
    raise RuntimeError("no generator found")


GENERATOR, EXP, LOG = _build_tables()


def gf_multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inverse(a):
    """Return 1/a, and 0 for a = 0 as the addition chain for a^4094 does."""
    if a == 0:
        return 0
    return EXP[(FIELD_SIZE - 1) - LOG[a]]


def gf_power(a, exponent):
    result = 1
    while exponent:
        if exponent & 1:
            result = gf_multiply(result, a)
        a = gf_multiply(a, a)
        exponent >>= 1
    return result


# Parity-check columns

def goppa_value(g, a):
    """g(a) for the monic g with coefficients g[0..63] and g_64 = 1."""
    if a == 0:
        return g[0]
    log_a = LOG[a]
    value = 1
    for coefficient in reversed(g):
        value = (EXP[LOG[value] + log_a] if value else 0) ^ coefficient
    return value


def h_column(g, a):
    """Column of H for support element a, bit 12i + k = bit k of a^i / g(a)."""
    term = gf_inverse(goppa_value(g, a))
    if term == 0:
        return 0
    column = term
    if a == 0:
        return column
    log_a = LOG[a]
    log_term = LOG[term]
    for i in range(1, DEGREE):
        log_term += log_a
        if log_term >= FIELD_SIZE - 1:
            log_term -= FIELD_SIZE - 1
        column |= EXP[log_term] << (FIELD_BITS * i)
    return column


def h_columns(g, support, start=0, stop=None):
    stop = len(support) if stop is None else stop
    return [h_column(g, support[j]) for j in range(start, stop)]


# Elimination

def pivot_mask(pivot_column, p):
    """Return the mask m of pass p, or None when pass p has no pivot."""
    pivot_bit = 1 << p
    if pivot_column & pivot_bit:
        return pivot_bit
    below = pivot_column >> (p + 1)
    if below == 0:
        return None
    return pivot_bit | ((below & -below) << (p + 1))


def eliminate_pass(words, p):
    """Apply pivot pass p to every column word in place; False on rank failure."""
    pivot_column = words[p]
    mask = pivot_mask(pivot_column, p)
    if mask is None:
        return False

    pivot_bit = 1 << p
    clear = ~pivot_bit
    update = pivot_column & clear
    for index, word in enumerate(words):
        if (word & mask).bit_count() & 1:
            words[index] = (word ^ update) | pivot_bit
        else:
            words[index] = word & clear
    return True


def initial_matrix(a_columns):
    return list(a_columns) + [1 << row for row in range(ROWS)]


def eliminate(a_columns, last_pass=ROWS - 1):
    """Reduce [A | I] through pass last_pass; return (words, failing pivot or None)."""
    words = initial_matrix(a_columns)
    for p in range(last_pass + 1):
        if not eliminate_pass(words, p):
            return words, p
    return words, None


# Product

def multiply_columns(matrix_columns, vectors):
    """Each vector v gives the XOR of the matrix columns selected by the bits of v."""
    tables = []
    for start in range(0, ROWS, 8):
        table = [0] * 256
        for byte in range(1, 256):
            low = byte & -byte
            table[byte] = table[byte ^ low] ^ matrix_columns[start + low.bit_length() - 1]
        tables.append(table)

    products = []
    for vector in vectors:
        product = 0
        for table in tables:
            product ^= table[vector & 0xFF]
            vector >>= 8
        products.append(product)
    return products


class KeyResult:
    def __init__(self, fail_pivot, inverse, key_columns):
        self.fail_pivot = fail_pivot
        self.inverse = inverse
        self.key_columns = key_columns

    @property
    def full_rank(self):
        return self.fail_pivot is None


def generate_key(g, support):
    a_columns = h_columns(g, support, 0, ROWS)
    words, fail_pivot = eliminate(a_columns)
    if fail_pivot is not None:
        return KeyResult(fail_pivot, None, None)

    inverse = words[ROWS:]
    b_columns = h_columns(g, support, ROWS, CODE_LENGTH)
    return KeyResult(None, inverse, multiply_columns(inverse, b_columns))


# Stream formats

def pack_fields(values):
    beat = 0
    for position, value in enumerate(values):
        beat |= (value & FIELD_MASK) << (FIELD_BITS * position)
    return beat


def build_frame(g, support):
    if len(g) != DEGREE or len(support) != CODE_LENGTH:
        raise FrameError("need 64 coefficients and 3,488 support elements")
    beats = [pack_fields(g[start:start + 3]) for start in range(0, DEGREE, 3)]
    beats += [pack_fields(support[start:start + 3]) for start in range(0, CODE_LENGTH, 3)]
    return beats


def parse_frame(beats):
    """Split a frame into (g, support); raise FrameError where the loader flags one."""
    if len(beats) != FRAME_BEATS:
        raise FrameError(f"frame has {len(beats)} beats, expected {FRAME_BEATS}")
    for number, beat in enumerate(beats, 1):
        if beat >> 36:
            raise FrameError(f"beat {number} has reserved bits 63:36 set")

    def fields(beat):
        return [(beat >> (FIELD_BITS * position)) & FIELD_MASK for position in range(3)]

    g = [value for beat in beats[:POLY_BEATS] for value in fields(beat)][:DEGREE]
    support = [value for beat in beats[POLY_BEATS:] for value in fields(beat)][:CODE_LENGTH]
    return g, support


def key_beats(key_columns):
    return [(column >> (64 * k)) & BEAT_MASK for column in key_columns for k in range(BEATS_PER_COLUMN)]


def column_beats(column):
    return [(column >> (64 * k)) & BEAT_MASK for k in range(BEATS_PER_COLUMN)]


def compare_beats(expected, actual, limit=10):
    """Return (beat number from 1, expected, actual) for up to limit mismatches."""
    mismatches = []
    for number, (want, got) in enumerate(zip(expected, actual), 1):
        if want != got:
            mismatches.append((number, want, got))
            if len(mismatches) == limit:
                return mismatches
    if len(expected) != len(actual):
        mismatches.append((min(len(expected), len(actual)) + 1, len(expected), len(actual)))
    return mismatches


# Hex files

def read_hex(path):
    values = []
    with open(path) as stream:
        for line in stream:
            text = line.split("//", 1)[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def write_hex(path, values, header, digits=16):
    with open(path, "w") as stream:
        stream.write(f"// {header}\n")
        for value in values:
            stream.write(f"{value:0{digits}x}\n")


# Debug dumps

def dump_h_columns(path, columns):
    with open(path, "w") as stream:
        stream.write("// column, then words 0..11 (word k = rows 64k..64k+63, row 64k in bit 0)\n")
        for index, column in enumerate(columns):
            words = " ".join(f"{word:016x}" for word in column_beats(column))
            stream.write(f"{index:4d} {words}\n")


def dump_matrix(path, words, after_pass):
    with open(path, "w") as stream:
        stream.write(f"// [A | I] after pass {after_pass}: column, tile, address, band 0, band 1, band 2"
                     " (256-bit band words, row 256b in bit 0)\n")
        band_mask = (1 << BAND_ROWS) - 1
        for column, word in enumerate(words):
            bands = " ".join(f"{(word >> (BAND_ROWS * band)) & band_mask:064x}" for band in range(BANDS))
            stream.write(f"{column:4d} {column // TILE_COLUMNS} {column % TILE_COLUMNS:3d} {bands}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the reference model on an input frame.")
    parser.add_argument("frame", help="frame hex file, one 64-bit beat a line")
    parser.add_argument("--key", help="write the expected key beats to this hex file")
    parser.add_argument("--columns", type=int, default=0, metavar="N",
                        help="dump the first N columns of H")
    parser.add_argument("--after-pass", type=int, metavar="P",
                        help="dump [A | I] after pass P (-1 gives the filled matrix)")
    parser.add_argument("--out", default=".", help="folder for the dumps")
    args = parser.parse_args(argv)

    started = time.perf_counter()
    try:
        g, support = parse_frame(read_hex(args.frame))
    except FrameError as error:
        print(f"format error: {error}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    if args.columns:
        path = os.path.join(args.out, "h_columns.txt")
        dump_h_columns(path, h_columns(g, support, 0, min(args.columns, CODE_LENGTH)))
        print(f"wrote {path}")
    if args.after_pass is not None:
        words, fail_pivot = eliminate(h_columns(g, support, 0, ROWS), args.after_pass)
        path = os.path.join(args.out, f"matrix_after_pass_{args.after_pass}.txt")
        dump_matrix(path, words, args.after_pass)
        print(f"wrote {path}")
        if fail_pivot is not None:
            print(f"note: rank failure at pivot {fail_pivot}, matrix is as it stood then")

    result = generate_key(g, support)
    if result.full_rank:
        print(f"full rank, {KEY_COLUMNS} key columns")
        if args.key:
            write_hex(args.key, key_beats(result.key_columns),
                      f"kgen_model.py key for {os.path.basename(args.frame)}")
            print(f"wrote {args.key}")
    else:
        print(f"rank failure at pivot {result.fail_pivot} (0x{result.fail_pivot:03x})")
    print(f"{time.perf_counter() - started:.2f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
