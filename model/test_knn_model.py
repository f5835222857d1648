import os
import random
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(__file__))

import knn_model as km  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ZERO_BLOCK = [[0] * km.MAX_DIMS for _ in range(km.QUERIES)]


def stream(*packets):
    return [beat for packet in packets for beat in km.framed(packet)]


def entries(beats, k):
    per_query = (k + 7) // 8
    lists = []
    for q in range(km.QUERIES):
        items = []
        for word in beats[q * per_query:(q + 1) * per_query]:
            for f in range(8):
                entry = (word >> (16 * f)) & 0xFFFF
                items.append(entry & 0x3FF if entry & 0x8000 else None)
        lists.append(items)
    return lists


def expect_lists(beats, k, expected):
    assert len(beats) == km.result_beats(k)
    lists = entries(beats, k)
    for q in range(km.QUERIES):
        assert lists[q][:k] == expected[q], f"query {q}"
        assert all(item is None for item in lists[q][k:])


def point(values):
    return list(values) + [0] * (km.MAX_DIMS - len(values))


# RESET AND EMPTY RESULTS

def test_query_after_reset_is_empty():
    results = km.KnnModel().run(stream(km.query_packet(ZERO_BLOCK)))
    assert len(results) == 1
    assert results[0] == [0] * km.result_beats(32)


# DISTANCES AND TIES

def test_hand_computed_order():
    cloud = [point([3]), point([1]), point([-2]), point([1]), point([0, 5])]
    queries = [point([1])] + [point([-2])] * 7
    model = km.KnnModel()
    results = model.run(stream(km.config_packet(5, 4, 8), km.load_packet(0, cloud),
                               km.query_packet(queries)))
    # query 1: 9-6=3, 1-2=-1, 4+4=8, -1, 25
    expected = [[1, 3, 0, 2]] + [[2, 1, 3, 0]] * 7
    expect_lists(results[0], 4, expected)


def test_wrong_expectation_is_caught():
    cloud = [point([3]), point([1]), point([-2]), point([1])]
    results = km.KnnModel().run(stream(km.config_packet(4, 2, 8), km.load_packet(0, cloud),
                                       km.query_packet(ZERO_BLOCK)))
    with pytest.raises(AssertionError):
        expect_lists(results[0], 2, [[3, 1]] * km.QUERIES)


def test_dimensions_at_or_above_d_are_ignored():
    near_low = point([0] * 32 + [10] * 32)
    near_full = point([1])
    packets = [km.config_packet(2, 1, 64), km.load_packet(0, [near_full, near_low]),
               km.query_packet(ZERO_BLOCK), km.config_packet(2, 1, 32),
               km.query_packet(ZERO_BLOCK)]
    results = km.KnnModel().run(stream(*packets))
    expect_lists(results[0], 1, [[0]] * km.QUERIES)
    expect_lists(results[1], 1, [[1]] * km.QUERIES)


# PACKET RULES

def test_illegal_and_long_config_dropped():
    model = km.KnnModel()
    packets = [km.config_packet(8, 9, 8), km.config_packet(0, 1, 8), km.config_packet(8, 1, 65),
               km.config_packet(8, 3, 8) + [0]]
    model.run(stream(*packets))
    assert (model.count, model.k, model.dims) == (1024, 32, 64)
    model.run(stream(km.config_packet(8, 8, 1)))
    assert (model.count, model.k, model.dims) == (8, 8, 1)


def test_load_rules():
    rng = random.Random(3)
    old = [[rng.randint(-128, 127) for _ in range(km.MAX_DIMS)] for _ in range(4)]
    new = [[rng.randint(-128, 127) for _ in range(km.MAX_DIMS)] for _ in range(4)]
    model = km.KnnModel()
    model.run(stream(km.load_packet(0, old)))
    model.run(stream(km.load_packet(0, new)[:4]))
    assert model.points[0] == new[0]
    assert model.points[1] == new[1][:32] + old[1][32:]
    assert model.points[2] == old[2]
    model.run(stream(km.load_packet(2, new[2:3]) + [km.load_header(0, 1)] + km.point_beats(new[3])))
    assert model.points[2] == new[2]
    assert model.points[0] == new[0]
    model.run(stream(km.load_packet(1000, new) + [0] * 40))
    assert model.points[1003] == new[3]
    model.run(stream([km.load_header(1021, 4)] + km.point_beats(new[0])))
    assert model.points[1021] == [None] * km.MAX_DIMS


def test_query_length_and_unknown_type():
    good = km.query_packet(ZERO_BLOCK)
    results = km.KnnModel().run(stream(good[:16], good + [0], [4], [0, 1], good))
    assert len(results) == 1


# CASE FILES

@pytest.mark.parametrize("name", sorted(km.CASES))
def test_case_files_are_current(tmp_path, name):
    km.write_case(name, 1, str(tmp_path))
    for suffix in ("_in.hex", "_out.hex"):
        with open(os.path.join(ROOT, "tests", "cases", name + suffix)) as handle:
            kept = handle.read().splitlines()[1:]
        with open(tmp_path / (name + suffix)) as handle:
            fresh = handle.read().splitlines()[1:]
        assert kept == fresh


def test_command_line(tmp_path):
    command = [sys.executable, os.path.join(ROOT, "model", "knn_model.py"), "ties", "--out", str(tmp_path)]
    subprocess.run(command, check=True, capture_output=True)
    assert (tmp_path / "ties_in.hex").stat().st_size > 0
