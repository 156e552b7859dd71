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
    assert schedule["matrix_writes"] == (15, 1574)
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
    # word one cycle after it leaves the zeroizer.
    last_elimination_write = 2
    assert model.MATRIX_STREAM_DELAY + 2 > last_elimination_write
    for lanes in (2, 3, 6):
        first, last = model.sweep_schedule(lanes)["matrix_writes"]
        assert first == 15 and last < model.SWEEP_CYCLES


# Bound, from the abandonment edge

def test_bound_from_each_end():
    assert model.end_edge("key", 0) == 2
    assert model.end_edge("format", 0) == 3
    assert model.end_edge("format", 0) + model.SWEEP_CYCLES == 2051 <= model.ZEROIZE_BOUND


def test_retry_end_of_committed_case():
    pivot = model.read_hex(os.path.join(CASES, "rank_deficient_pivot.hex"))[0]
    assert pivot == 41
    assert model.end_edge("retry", 0, pivot) == 111178
    with pytest.raises(ValueError):
        model.end_edge("retry", 0, pivot, lanes=6)


def ended(edge=50):
    """A zeroizer after a candidate whose sequencer ends it in cycle edge, so that E = edge + 1."""
    zeroizer = model.Zeroizer()
    zeroizer.abandon()
    while zeroizer.edge < edge:
        zeroizer.cycle(False)
    zeroizer.cycle(False, candidate_end=True)
    return zeroizer, zeroizer.edge


def test_sweep_without_reset():
    zeroizer, end = ended()
    while zeroizer.edge < end + 4200:
        zeroizer.cycle(False)
    assert zeroizer.zero_edge() == end + 2048
    assert zeroizer.zeroized_edges == [end + 2048]
    assert zeroizer.checked_edges == [end + 4098]
    assert max(edge for edge in zeroizer.matrix.values()) == end + 1575


LENGTHS = (16, 17, 100, 1000, 2048, 2049, 2100, 10000)


@pytest.mark.parametrize("length", LENGTHS)
def test_core_reset_outside_a_sweep(length):
    zeroizer = model.Zeroizer()
    zeroizer.abandon()
    model.run_reset(zeroizer, 1000, 1000 + length)
    assert zeroizer.zero_edge() <= 1000 + 2051
    release = 1000 + length
    if length >= 2048:
        assert zeroizer.zeroized_edges == [release + 3]
        assert zeroizer.checked_edges == [release + 2053]
    else:
        assert zeroizer.zeroized_edges == [1000 + 2051]


@pytest.mark.parametrize("length", LENGTHS)
@pytest.mark.parametrize("offset", (1, 700, 1600, 2040, 2047, 3000))
def test_core_reset_in_mid_sweep_keeps_the_earlier_bound(length, offset):
    zeroizer, end = ended()
    model.run_reset(zeroizer, end + offset, end + offset + length)
    assert zeroizer.zero_edge() == end + 2048


@pytest.mark.parametrize("length", LENGTHS)
def test_overlapping_control_reset(length):
    zeroizer = model.Zeroizer()
    zeroizer.abandon()
    model.run_reset(zeroizer, 1000, 1000 + length, ctrl_edges=[(1005, 1010)])
    assert zeroizer.zero_edge() <= 1000 + 2052
    assert zeroizer.zeroized_edges[-1] == 1000 + length + 2051


@pytest.mark.parametrize("length", (16, 100, 2100))
@pytest.mark.parametrize("offset", (1, 1000, 2000))
def test_overlapping_control_reset_in_mid_sweep_keeps_the_earlier_bound(length, offset):
    zeroizer, end = ended()
    model.run_reset(zeroizer, end + offset, end + offset + length, ctrl_edges=[(end + offset + 5, end + offset + 10)])
    assert zeroizer.zero_edge() <= end + 2049
    assert zeroizer.zeroized_edges[-1] == end + offset + length + 2051


def test_second_core_reset_after_a_restart():
    zeroizer, end = ended()
    model.run_reset(zeroizer, end + 1000, end + 1016, ctrl_edges=[(end + 1005, end + 1010)], until=end + 1030)
    model.run_reset(zeroizer, end + 1030, end + 1130)
    assert zeroizer.zero_edge() == end + 2049


def test_power_up_from_random_registers():
    rng = random.Random(3)
    for _ in range(200):
        def interval(size):
            return model.Interval(size, rng.randrange(size), rng.randrange(size), rng.random() < 0.5,
                                  (rng.randrange(size), rng.randrange(size)) if rng.random() < 0.5 else None,
                                  rng.randrange(2 * size))
        zeroizer = model.Zeroizer(state=rng.choice(["IDLE", "SWEEP", "CHECK", "HELD"]),
                                  support=interval(model.SUPPORT_WORDS), columns=interval(model.MATRIX_COLUMNS),
                                  clear=[rng.random() < 0.5 for _ in range(3)],
                                  reset_copy=rng.random() < 0.5, ctrl_seen=rng.random() < 0.5)
        zeroizer.step = rng.randrange(4096)
        model.run_reset(zeroizer, -1, 16, ctrl_edges=[(0, 16)])
        assert [edge for edge in zeroizer.zeroized_edges if edge > 16][0] == 16 + 2051
        assert zeroizer.zero_edge() <= 16 + 2051


class ReleaseOnlyZeroizer(model.Zeroizer):
    """Release 1.0's zeroizer, which starts again in every cycle of a core reset and so sweeps only after it."""

    def cycle(self, reset, *levels, **events):
        if reset:
            self.state = "IDLE"
        super().cycle(reset, *levels, **events)


def test_bound_check_rejects_a_sweep_after_the_release_only():
    zeroizer = ReleaseOnlyZeroizer()
    zeroizer.abandon()
    model.run_reset(zeroizer, 1000, 1500)
    assert zeroizer.zero_edge() > 1000 + model.ZEROIZE_BOUND


# STATUS.ZEROIZED and START

def test_start_refused_held_and_taken():
    zeroizer, end = ended()
    outcomes = {}
    while zeroizer.edge < end + 4200:
        outcomes.setdefault(zeroizer.start_outcome(), zeroizer.edge)
        zeroizer.cycle(False)
    assert outcomes == {"refused": end, "held": end + 2048, "taken": end + 4098}


def test_core_reset_clears_the_status():
    zeroizer, end = ended()
    while zeroizer.edge < end + 3000:
        zeroizer.cycle(False)
    assert zeroizer.start_outcome() == "held"
    model.run_reset(zeroizer, end + 3000, end + 3020, until=end + 3010)
    assert zeroizer.start_outcome() == "refused"
    assert not zeroizer.checked
