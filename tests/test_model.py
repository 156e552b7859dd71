"""Checks of the reference model against independent arithmetic and the committed cases."""

import os
import random
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "cases")
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.path.insert(0, CASES)

import kgen_model as model  # noqa: E402
import gen_cases  # noqa: E402

ROWS = model.ROWS


# Independent arithmetic, kept apart from the model's tables and packing

def slow_power(a, exponent):
    result = 1
    for _ in range(exponent):
        result = model.gf_multiply_slow(result, a)
    return result


def slow_column(g, a):
    value = slow_power(a, 64)
    for i, coefficient in enumerate(g):
        value ^= model.gf_multiply_slow(coefficient, slow_power(a, i))
    inverse = 0
    if value:
        inverse = next(x for x in range(1, model.FIELD_SIZE) if model.gf_multiply_slow(value, x) == 1)
    column = 0
    for i in range(64):
        term = model.gf_multiply_slow(slow_power(a, i), inverse)
        for k in range(12):
            if (term >> k) & 1:
                column |= 1 << (12 * i + k)
    return column


def columns_to_rows(columns, size):
    rows = [0] * size
    for c, column in enumerate(columns):
        for r in range(size):
            if (column >> r) & 1:
                rows[r] |= 1 << c
    return rows


def row_inverse(columns):
    """Gauss-Jordan on rows with row swaps; return rows of A^-1, or the rank."""
    rows = columns_to_rows(columns, ROWS)
    augmented = [(row, 1 << r) for r, row in enumerate(rows)]
    for c in range(ROWS):
        pivot = next((r for r in range(c, ROWS) if (augmented[r][0] >> c) & 1), None)
        if pivot is None:
            return None, c
        augmented[c], augmented[pivot] = augmented[pivot], augmented[c]
        left, right = augmented[c]
        for r in range(ROWS):
            if r != c and (augmented[r][0] >> c) & 1:
                augmented[r] = (augmented[r][0] ^ left, augmented[r][1] ^ right)
    return [right for _, right in augmented], ROWS


def first_dependent_column(columns):
    basis = {}
    for index, column in enumerate(columns):
        while column:
            top = column.bit_length() - 1
            if top not in basis:
                basis[top] = column
                break
            column ^= basis[top]
        else:
            return index
    return None


def parity(value):
    return bin(value).count("1") & 1


# Fixtures

@pytest.fixture(scope="module")
def full_rank():
    g, support = model.parse_frame(model.read_hex(os.path.join(CASES, "full_rank_frame.hex")))
    a_columns = model.h_columns(g, support, 0, ROWS)
    return g, support, a_columns, model.generate_key(g, support)


@pytest.fixture(scope="module")
def deficient():
    g, support = model.parse_frame(model.read_hex(os.path.join(CASES, "rank_deficient_frame.hex")))
    pivot = model.read_hex(os.path.join(CASES, "rank_deficient_pivot.hex"))
    return g, support, pivot


# Field

def test_field_reduction():
    assert model.gf_multiply_slow(0x800, 0x2) == 0x009


def test_table_multiply_matches_shift_and_add():
    rng = random.Random(11)
    for _ in range(5000):
        a = rng.randrange(model.FIELD_SIZE)
        b = rng.randrange(model.FIELD_SIZE)
        assert model.gf_multiply(a, b) == model.gf_multiply_slow(a, b)


def test_inverse_and_order():
    assert model.gf_inverse(0) == 0
    for a in range(1, model.FIELD_SIZE):
        assert model.gf_multiply_slow(a, model.gf_inverse(a)) == 1
        assert model.gf_power(a, 4095) == 1
        assert model.gf_power(a, 4094) == model.gf_inverse(a)
    assert model.gf_power(0, 4094) == 0


def test_h_column_matches_direct_evaluation(full_rank):
    g, support, a_columns, _ = full_rank
    for j in (0, 1, 767, 768, 3487):
        assert model.h_column(g, support[j]) == slow_column(g, support[j])
    assert model.h_column(g, 0) == slow_column(g, 0)


def test_zero_division_gives_zero_column():
    g = [0] * 64
    assert model.goppa_value(g, 0) == 0
    assert model.h_column(g, 0) == 0


# Frame and beats

def test_frame_layout(full_rank):
    g, support, _, _ = full_rank
    frame = model.build_frame(g, support)
    assert len(frame) == 1185
    assert frame[0] & 0xFFF == g[0]
    assert frame[21] == g[63]
    assert frame[22] == support[0] | support[1] << 12 | support[2] << 24
    assert frame[1184] == support[3486] | support[3487] << 12
    assert model.parse_frame(frame) == (g, support)


def test_reserved_bits_are_a_format_error(full_rank):
    g, support, _, _ = full_rank
    frame = model.build_frame(g, support)
    frame[500] |= 1 << 36
    with pytest.raises(model.FrameError):
        model.parse_frame(frame)
    with pytest.raises(model.FrameError):
        model.parse_frame(frame[:-1])


def test_g_has_no_root_in_field(full_rank):
    g, _, _, _ = full_rank
    assert all(model.goppa_value(g, a) for a in range(model.FIELD_SIZE))


# Elimination and product

def test_pass_rule_on_small_case():
    words = [0b0110, 0b1010, 0b0001, 0b1111]
    assert model.pivot_mask(words[0], 0) == 0b0011
    assert model.eliminate_pass(words, 0)
    assert words == [0b0001, 0b1101, 0b0111, 0b1110]
    assert model.pivot_mask(0b0001, 1) is None


def test_inverse_by_independent_solve(full_rank):
    _, _, a_columns, result = full_rank
    assert result.full_rank
    inverse_rows, rank = row_inverse(a_columns)
    assert rank == ROWS
    assert columns_to_rows(result.inverse, ROWS) == inverse_rows

    for c, column in enumerate(a_columns):
        product = 0
        for r, row in enumerate(inverse_rows):
            product |= parity(row & column) << r
        assert product == 1 << c


def test_key_by_independent_product(full_rank):
    g, support, a_columns, result = full_rank
    inverse_rows, _ = row_inverse(a_columns)
    for j in list(range(0, model.KEY_COLUMNS, 97)) + [model.KEY_COLUMNS - 1]:
        h = model.h_column(g, support[ROWS + j])
        column = 0
        for r, row in enumerate(inverse_rows):
            column |= parity(row & h) << r
        assert result.key_columns[j] == column


def test_committed_key_matches_model(full_rank):
    _, _, _, result = full_rank
    expected = model.read_hex(os.path.join(CASES, "full_rank_key.hex"))
    assert len(expected) == 32640
    assert model.compare_beats(expected, model.key_beats(result.key_columns)) == []


def test_rank_failure_pivot(deficient):
    g, support, pivot = deficient
    assert support[gen_cases.REPEATED_AT] == support[gen_cases.REPEATED_FROM]
    result = model.generate_key(g, support)
    assert not result.full_rank
    assert [result.fail_pivot] == pivot
    assert first_dependent_column(model.h_columns(g, support, 0, ROWS)) == result.fail_pivot


def test_comparison_catches_corrupt_key_line(full_rank):
    _, _, _, result = full_rank
    expected = model.read_hex(os.path.join(CASES, "full_rank_key.hex"))
    actual = model.key_beats(result.key_columns)
    actual[12345] ^= 1 << 17
    assert model.compare_beats(expected, actual) == [(12346, expected[12345], actual[12345])]
    assert model.compare_beats(expected, actual[:-1])[-1][0] == 32640
