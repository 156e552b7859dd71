"""Checks of the zeroization model in the ECO's sources (make eco-source builds them)."""

import os
import random
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "cases")
ECO_MODEL = os.path.join(HERE, "..", "build", "eco", "src", "model")

if not os.path.isfile(os.path.join(ECO_MODEL, "kgen_model.py")):
    raise RuntimeError(f"no ECO model in {ECO_MODEL}: run make eco-source first")
sys.path.insert(0, ECO_MODEL)

import kgen_model as model  # noqa: E402

ADDRESSES = {(tile, address) for tile in range(model.TILES) for address in range(model.TILE_COLUMNS)}


def random_registers(rng, lanes):
    return [[rng.getrandbits(model.BAND_ROWS) for _ in range(model.BANDS)] for _ in range(lanes)]


# Sweep schedule

def test_schedule_with_three_lanes():
    schedule = model.sweep_schedule(3)
    assert schedule["matrix_words"] == 1569
    assert schedule["matrix_writes"] == (16, 1575)
    assert schedule["zeroized_edge"] == 2048
    assert schedule["check_end_edge"] == 4098
    assert schedule["held_start_edge"] == 4099
    assert schedule["last_matrix_check_edge"] < schedule["last_memory_check_edge"] == schedule["check_end_edge"]


@pytest.mark.parametrize("lanes", [2, 3, 6])
def test_every_tile_address_written_with_zeros(lanes):
    rng = random.Random(lanes)
    writes = model.matrix_sweep(lanes, random_registers(rng, lanes))
    assert set(writes) == ADDRESSES
    for cycle, bands in writes.values():
        assert bands == (0, 0, 0)
        assert cycle < model.SWEEP_CYCLES
    assert len(model.matrix_sweep_words(lanes)) == model.TILES * model.TILE_COLUMNS + 11 * lanes


def test_sweep_without_full_first_columns_leaves_key_material():
    rng = random.Random(5)
    words = [(column, 11) for column in range(model.TILES * model.TILE_COLUMNS)]
    writes = model.matrix_sweep(3, random_registers(rng, 3), words)
    assert set(writes) == ADDRESSES
    assert any(bands != (0, 0, 0) for _, bands in writes.values())


def test_fill_words_follow_the_last_elimination_writes():
    # A rank failure's last tile writes land in cycles 0 and 2 of the sweep, and lane 0 takes a bus
    # word two cycles after it leaves the zeroizer.
    last_elimination_write = 2
    assert model.MATRIX_STREAM_DELAY + 2 > last_elimination_write
    for lanes in (2, 3, 6):
        first, last = model.sweep_schedule(lanes)["matrix_writes"]
        assert first == 16 and last < model.SWEEP_CYCLES


# Bound

def test_bound_from_each_end():
    distances = {kind: model.end_edge(kind, 0) + model.SWEEP_CYCLES for kind in ("key", "format", "reset")}
    assert distances == {"key": 2050, "format": 2051, "reset": 2049}
    assert max(distances.values()) <= model.ZEROIZE_BOUND


def test_retry_end_of_committed_case():
    pivot = model.read_hex(os.path.join(CASES, "rank_deficient_pivot.hex"))[0]
    assert pivot == 41
    assert model.end_edge("retry", 0, pivot) == 111178
    with pytest.raises(ValueError):
        model.end_edge("retry", 0, pivot, lanes=6)


# STATUS.ZEROIZED and START

def test_start_refused_held_and_taken():
    edge = 1000
    for write, outcome in ((edge, "refused"), (edge + 2048, "refused"), (edge + 2049, "held"),
                           (edge + 4097, "held"), (edge + 4098, "taken"), (edge + 9000, "taken")):
        zeroizer = model.Zeroizer()
        zeroizer.end(edge)
        assert zeroizer.start(write)[0] == outcome


def test_held_start_timeline():
    zeroizer = model.Zeroizer()
    zeroizer.end(0)
    assert not zeroizer.zeroized(2048)
    assert zeroizer.zeroized(2049)
    assert zeroizer.start(3000) == ("held", 4099)
    assert zeroizer.start(3010) == ("refused", None)
    assert zeroizer.zeroized(4099)
    assert not zeroizer.checked(4098)
    assert zeroizer.checked(4099)
    assert not zeroizer.zeroized(4100)
    assert not zeroizer.checked(4100)
    zeroizer.end(900000)
    assert not zeroizer.zeroized(900001)
    assert zeroizer.start(900100) == ("refused", None)


def test_core_reset_drops_a_held_start():
    zeroizer = model.Zeroizer()
    zeroizer.core_reset(0)
    assert zeroizer.busy(1)
    assert zeroizer.start(2050) == ("held", 4100)
    zeroizer.core_reset(3000)
    assert not zeroizer.zeroized(3100)
    assert zeroizer.start(3001 + 2049) == ("held", 3001 + 4099)
