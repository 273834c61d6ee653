# Reference model checks

import random
import sys
from functools import partial
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import make_cases  # noqa: E402
import smu_model as model  # noqa: E402
from smu_model import LEFT, RIGHT, Keypoint  # noqa: E402

CASES = ROOT / "tests" / "cases"
HEIGHT = 24


def record(x, y, camera=LEFT, descriptor=0, frame=0):
    return frame, model.encode_record(x, y, camera, descriptor)


def read_hex(path):
    return [line.strip() for line in path.read_text().splitlines() if line.strip() and not line.startswith("//")]


# Records and bands

def test_record_fields_round_trip():
    data = model.encode_record(1279, 959, RIGHT, (1 << 255) | 5, reserved=0x3FF)
    assert model.decode_record(data) == Keypoint(1279, 959, RIGHT, (1 << 255) | 5)
    assert (data >> 278) == 0x3FF


def test_record_rejects_fields_out_of_range():
    with pytest.raises(ValueError):
        model.encode_record(-1, 0, LEFT, 0)
    with pytest.raises(ValueError):
        model.encode_record(0, 1024, LEFT, 0)


def test_drop_rules_by_send_order():
    records = [
        record(10, 5),
        record(1280, 5),
        record(10, HEIGHT),
        record(10, 6, RIGHT),
        record(10, 9),
        record(10, 7),
        record(10, 3),
        record(10, 2, frame=1),
    ]
    bands, counters = model.sort_records(records, HEIGHT)
    assert [(band.frame, band.number, len(band.lefts), len(band.rights)) for band in bands] == [
        (0, 1, 1, 1),
        (0, 2, 1, 0),
        (1, 0, 1, 0),
    ]
    assert (counters.accepted, counters.dropped_range, counters.dropped_late, counters.dropped_full) == (4, 2, 2, 0)


def test_range_drop_opens_no_band():
    records = [record(10, 4), record(2047, 13), record(10, HEIGHT + 100), record(20, 5)]
    bands, counters = model.sort_records(records, HEIGHT)
    assert [(band.number, len(band.lefts)) for band in bands] == [(1, 2)]
    assert counters.dropped_range == 2


def test_full_band_per_camera():
    records = [record(x, 8) for x in range(258)] + [record(x, 9, RIGHT) for x in range(256)]
    bands, counters = model.sort_records(records, HEIGHT)
    assert len(bands) == 1
    assert len(bands[0].lefts) == 256 and len(bands[0].rights) == 256
    assert bands[0].lefts[-1].x == 255
    assert counters.dropped_full == 2


def test_distribution_by_acceptance_order():
    keypoints = [Keypoint(x, 0, LEFT, 0) for x in range(9)]
    partitions = model.distribute(keypoints)
    assert [[k.x for k in partition] for partition in partitions] == [[0, 4, 8], [1, 5], [2, 6], [3, 7]]
    assert model.global_index(3, 1) == 7


# Matching rules

@pytest.mark.parametrize("distances, expected", [
    ([10, 5], (5, 10, 1)),
    ([10, 10], (10, 10, 0)),
    ([10, 12], (10, 12, 0)),
    ([10, 12, 11], (10, 11, 0)),
    ([10, 12, 12], (10, 12, 0)),
    ([], (511, 511, 0)),
])
def test_keep_best_update(distances, expected):
    best = (model.NO_DISTANCE, model.NO_DISTANCE, 0)
    for index, distance in enumerate(distances):
        best = model.keep_best(best, distance, index)
    assert best == expected


def test_merge_tie_goes_to_lower_global_index():
    reports = [(5, 9, 1), (511, 511, 0), (30, 40, 0), (5, 7, 0)]
    assert model.merge_reports(reports) == (5, 5, 3)


def test_merge_second_distance_from_others():
    reports = [(20, 25, 0), (3, 40, 2), (511, 511, 0), (30, 31, 1)]
    assert model.merge_reports(reports) == (3, 20, 9)
    reports = [(20, 25, 0), (3, 4, 2), (511, 511, 0), (30, 31, 1)]
    assert model.merge_reports(reports) == (3, 4, 9)


def test_merge_equals_search_over_band():
    rng = random.Random(7)
    for _ in range(50):
        lefts = [Keypoint(rng.randint(100, 200), 0, LEFT, rng.getrandbits(12)) for _ in range(9)]
        rights = [Keypoint(rng.randint(60, 200), 0, RIGHT, rng.getrandbits(12)) for _ in range(rng.randint(0, 11))]
        for left, (d1, d2, index) in zip(lefts, model.best_rights(lefts, rights, 10, 90)):
            found = sorted(
                (model.distance(left.descriptor, right.descriptor), position)
                for position, right in enumerate(rights)
                if 10 <= left.x - right.x <= 90
            )
            found += [(model.NO_DISTANCE, 0)] * 2
            assert d1 == found[0][0] and d2 == found[1][0]
            if d1 != model.NO_DISTANCE:
                assert index == found[0][1]


@pytest.mark.parametrize("d1, d2, ratio, passes", [
    (51, 64, 204, False),
    (51, 65, 204, True),
    (0, 0, 204, False),
    (0, 1, 204, True),
    (256, 511, 204, True),
    (7, 7, 255, False),
    (511, 511, 255, False),
    (1, 2, 0, False),
])
def test_ratio_boundary(d1, d2, ratio, passes):
    assert model.ratio_passes(d1, d2, ratio) == passes


def test_window_bounds_are_inclusive():
    assert model.in_window(16, 16, 80) and model.in_window(80, 16, 80)
    assert not model.in_window(15, 16, 80) and not model.in_window(81, 16, 80)


def test_running_best_keeps_lower_left_on_tie():
    right = Keypoint(100, 0, RIGHT, 0)
    lefts = [Keypoint(150, 0, LEFT, 0b1001), Keypoint(300, 0, LEFT, 0), Keypoint(150, 0, LEFT, 0b0110)]
    assert model.best_lefts(lefts, [right], 0, 127) == [(2, 0)]


def test_cross_check_rejects_left_that_right_does_not_choose():
    right = Keypoint(100, 0, RIGHT, 0)
    lefts = [Keypoint(150, 0, LEFT, 0b1), Keypoint(160, 0, LEFT, 0b11)]
    candidates = model.match_band(lefts, [right], 0, 127, 204)
    assert candidates == [model.Candidate(0, 0, 1, 511)]


# Refinement

@pytest.mark.parametrize("x_left, y, x_right, border", [
    (100, 4, 50, False),
    (100, 3, 50, True),
    (100, HEIGHT - 4, 50, False),
    (100, HEIGHT - 3, 50, True),
    (4, 10, 0, True),
    (10, 10, 5, False),
    (10, 10, 4, True),
    (1276, 10, 1275, False),
    (1276, 10, 1276, True),
    (3, 10, 3, True),
    (1277, 10, 1200, True),
])
def test_border_rule(x_left, y, x_right, border):
    assert model.on_border(x_left, y, x_right, HEIGHT) == border


def test_sad_reads_the_expected_columns():
    left_columns, right_columns, rows = set(), set(), set()

    def left_image(x, y):
        left_columns.add(x)
        rows.add(y)
        return 0

    def right_image(x, y):
        right_columns.add(x)
        rows.add(y)
        return 0

    x_left, y, x_right = 40, 9, 30
    for disparity in (x_left - x_right - 1, x_left - x_right, x_left - x_right + 1):
        model.sad(left_image, right_image, x_left, y, disparity)
    assert min(right_columns) == x_right - 5 and max(right_columns) == x_right + 4
    assert min(left_columns) == x_left - 4 and max(left_columns) == x_left + 3
    assert min(rows) == y - 4 and max(rows) == y + 3


def test_sad_value():
    def left_image(x, y):
        return 10

    def right_image(x, y):
        return 7 if x < 20 else 12

    assert model.sad(left_image, right_image, 24, 8, 4) == 32 * 3 + 32 * 2


def test_pixel_functions():
    assert model.left_pixel(1, 2, 1) == 61
    assert model.right_pixel(10, 2, 1, 5) == model.left_pixel(15, 2, 1)
    assert model.right_pixel(1279, 3, 9, 1) == (1279 + 6 + 9) % 256
    assert model.right_pixel(5, 3, 9, 0xFFFFFFFF) == model.left_pixel(4, 3, 9)


@pytest.mark.parametrize("sums, result", [
    ((5, 0, 2), (3, True)),
    ((2, 0, 5), (-3, True)),
    ((9, 1, 2), (6, True)),
    ((2, 1, 9), (-6, True)),
    ((3, 1, 3), (0, True)),
    ((4, 1, 3), (1, True)),
    ((3, 1, 4), (-1, True)),
    ((10, 10, 30), (-8, True)),
    ((30, 10, 10), (8, True)),
    ((10, 10, 10), (0, False)),
    ((9, 10, 30), (0, False)),
    ((30, 10, 9), (0, False)),
])
def test_fit_cases_and_rounding(sums, result):
    assert model.fit(*sums) == result


def test_refine_border_gives_integer_disparity():
    assert model.refine(3, 10, 0, HEIGHT, None, None) == (48, False, True)


def test_refine_at_pixel_shift():
    left_image = partial(model.left_pixel, seed=5)
    right_image = partial(model.right_pixel, seed=5, shift=20)
    disparity, subpixel, border = model.refine(500, 10, 480, HEIGHT, left_image, right_image)
    assert subpixel and not border
    assert abs(disparity - 320) <= 8


# Match records

def test_pack_match_fields():
    data = model.pack_match(1279, 959, -8, 12, 511, True, False)
    assert data & 0x7FF == 1279
    assert (data >> 11) & 0x3FF == 959
    assert (data >> 21) & 0xFFFF == 0xFFF8
    assert (data >> 37) & 0x1FF == 12
    assert (data >> 46) & 0x1FF == 511
    assert (data >> 55) == 1
    fields = model.unpack_match(model.pack_match(4, 5, 100, 1, 2, False, True))
    assert fields["disparity"] == 100 and fields["border"] == 1 and fields["subpixel"] == 0
    assert fields["overrun"] == 0 and fields["flush"] == 0


def test_tlast_on_last_match_of_each_band():
    params = model.CaseParams(frame_height=2, seed=3, shift=10)
    records = [
        record(500, 9, LEFT, 0xF0),
        record(600, 9, LEFT, 0xF00),
        record(490, 10, RIGHT, 0xF1),
        record(590, 10, RIGHT, 0xF01),
        record(700, 13, LEFT, 0xAA),
        record(690, 13, RIGHT, 0xAB),
    ]
    _, outputs, counters = model.run_case(params, records)
    assert [last for last, _ in outputs] == [0, 1, 1]
    assert [model.unpack_match(data)["x"] for _, data in outputs] == [500, 600, 700]
    assert counters.matches == 3


# Matching work

def test_band_work_counts_skipped_rights():
    lefts = [Keypoint(200 + x, 0, LEFT, 0) for x in range(7)]
    rights = [Keypoint(x, 0, RIGHT, 0) for x in (150, 190, 1000, 1200, 100, 50)]
    work = model.band_work(lefts, rights, 0, 127, 6)
    assert work.groups == 2
    assert work.scanned == [[2, 1, 0, 0], [2, 1, 0, 0]]
    assert work.skipped == [[0, 1, 1, 1], [0, 1, 1, 1]]
    assert model.scan_cycles(work) == 2 * 8


def test_package_comparators():
    assert model.package_comparators() in range(5, 9)


# Case files

def test_cases_are_reproduced(tmp_path):
    assert make_cases.main(["--output", str(tmp_path)]) == 0
    for name in make_cases.CASES:
        for file_name in ("params.hex", "records.hex", "expected.hex"):
            generated = (tmp_path / name / file_name).read_text()
            committed = CASES / name / file_name
            assert committed.exists(), f"{committed} is missing"
            assert committed.read_text() == generated, f"{committed} differs from the generator"
    # other checks keep their own inputs beside the model's cases
    model_cases = [path.name for path in CASES.iterdir() if (path / "params.hex").exists()]
    assert sorted(model_cases) == sorted(make_cases.CASES)


@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_case_counts_agree(name):
    params = [int(word, 16) for word in read_hex(CASES / name / "params.hex")]
    records = read_hex(CASES / name / "records.hex")
    expected = read_hex(CASES / name / "expected.hex")
    assert len(params) == 14
    assert params[7] == len(records) and all(len(line) == 73 for line in records)
    assert params[8] == len(expected) == params[13] and all(len(line) == 17 for line in expected)
    assert params[9] + params[10] + params[11] + params[12] == len(records)


def test_border_sad_has_fits_of_half_a_pixel():
    lines = read_hex(CASES / "border_sad" / "expected.hex")
    fields = [model.unpack_match(int(line, 16) & ((1 << 64) - 1)) for line in lines]
    assert sum(1 for f in fields if f["subpixel"] and f["disparity"] % 16 == 8) == 4
