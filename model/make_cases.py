#!/usr/bin/env python3
# Testbench case generator

import argparse
import random
import sys
import time
from pathlib import Path

import smu_model as model
from smu_model import LEFT, RIGHT, CaseParams, Keypoint

CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"
DESCRIPTOR_BITS = 256


# Keypoint helpers

def flip_bits(descriptor, bits):
    for bit in bits:
        descriptor ^= 1 << bit
    return descriptor


def near(rng, descriptor, count):
    return flip_bits(descriptor, rng.sample(range(DESCRIPTOR_BITS), count))


def raster(keypoints):
    return sorted(keypoints, key=lambda keypoint: (keypoint.y, keypoint.x, keypoint.camera))


def as_records(keypoints, frame=0, rng=None):
    records = []
    for k in keypoints:
        reserved = rng.getrandbits(10) if rng else 0
        records.append((frame, model.encode_record(k.x, k.y, k.camera, k.descriptor, reserved)))
    return records


def pairs(rng, specs, max_flips=8):
    keypoints = []
    for x_left, y, x_right in specs:
        descriptor = rng.getrandbits(DESCRIPTOR_BITS)
        keypoints.append(Keypoint(x_left, y, LEFT, descriptor))
        keypoints.append(Keypoint(x_right, y, RIGHT, near(rng, descriptor, rng.randint(0, max_flips))))
    return keypoints


def unpaired(rng, positions, camera):
    return [Keypoint(x, y, camera, rng.getrandbits(DESCRIPTOR_BITS)) for x, y in positions]


def ordinary_specs(rng, band, count, shift, window=(0, 127), first=130, last=1150):
    """Place pairs in a band, half at the pixel shift and half at any disparity of the window."""
    specs = []
    for _ in range(count):
        x_left = rng.randint(first, last)
        disparity = shift if rng.random() < 0.5 else rng.randint(*window)
        specs.append((x_left, 4 * band + rng.randrange(4), x_left - disparity))
    return specs


def paired_band(rng, band, per_row, first_column, disparity, paired=0.9, max_flips=12, swaps=4):
    """Fill each row of a band with lefts and rights, most of them true pairs.

    Lefts take per_row of the 64 columns from first_column, and each right
    sits disparity to the left of its pair. A few pairs exchange rights, so
    their disparity differs from the pixel shift and the fit may not apply.
    """
    keypoints = []
    for row in range(4):
        y = 4 * band + row
        columns = sorted(rng.sample(range(first_column, first_column + 64), per_row))
        order = list(range(per_row))
        for _ in range(swaps):
            i, j = rng.sample(range(per_row), 2)
            order[i], order[j] = order[j], order[i]

        for i, x in enumerate(columns):
            descriptor = rng.getrandbits(DESCRIPTOR_BITS)
            keypoints.append(Keypoint(x, y, LEFT, descriptor))
            if rng.random() < paired:
                right_descriptor = near(rng, descriptor, rng.randint(0, max_flips))
            else:
                right_descriptor = rng.getrandbits(DESCRIPTOR_BITS)
            keypoints.append(Keypoint(columns[order[i]] - disparity, y, RIGHT, right_descriptor))
    return raster(keypoints)


def converging_band(rng, band, right_columns, left_count, disparity, tie=None):
    """Aim every left at one right, each closer than the earlier lefts of its right.

    The last left of each right, placed in the band's last row and so in its
    last group, is the only one that wins the cross-check. With tie set to a
    right's number, the first left of that right gets the same distance as
    the last one and wins instead, because it has the lower index.
    """
    rights = [Keypoint(x, 4 * band, RIGHT, rng.getrandbits(DESCRIPTOR_BITS)) for x in right_columns]

    # place the lefts, each beside its own right
    aimed = []
    for index in range(left_count - len(rights)):
        target = index % len(rights)
        x = right_columns[target] + rng.randint(0, 127)
        aimed.append(((4 * band + rng.randrange(3), x), target))
    aimed.sort()
    aimed += [((4 * band + 3, x + disparity), target) for target, x in enumerate(right_columns)]

    # give later lefts fewer flipped bits
    flips = [3 + left_count - 1 - index for index in range(left_count)]
    if tie is not None:
        chosen = [index for index, (_, target) in enumerate(aimed) if target == tie]
        flips[chosen[0]] = flips[chosen[-1]]

    lefts = [
        Keypoint(x, y, LEFT, near(rng, rights[target].descriptor, count))
        for ((y, x), target), count in zip(aimed, flips)
    ]
    return raster(rights + lefts)


def scenario(rng, x_left, y, rights):
    """Make one left and rights at the given (disparity, distance), flipping disjoint bits."""
    descriptor = rng.getrandbits(DESCRIPTOR_BITS)
    keypoints = [Keypoint(x_left, y, LEFT, descriptor)]
    unused = list(range(DESCRIPTOR_BITS))
    rng.shuffle(unused)
    for disparity, count in rights:
        bits, unused = unused[:count], unused[count:]
        keypoints.append(Keypoint(x_left - disparity, y, RIGHT, flip_bits(descriptor, bits)))
    return keypoints


# Cases

def workload():
    rng = random.Random(101)
    params = CaseParams(frame_height=3, seed=17, shift=64)
    keypoints = []
    for band in range(1, 5):
        keypoints += paired_band(rng, band, per_row=64, first_column=200, disparity=64)
    return params, as_records(keypoints)


def partial_load():
    rng = random.Random(202)
    params = CaseParams(frame_height=3, seed=29, shift=64)
    keypoints = []
    for band in range(1, 5):
        keypoints += paired_band(rng, band, per_row=16, first_column=200, disparity=64, swaps=2)
    return params, as_records(keypoints)


def idle():
    return CaseParams(frame_height=3, seed=5, shift=64), []


def frame_boundary():
    rng = random.Random(303)
    params = CaseParams(frame_height=2, seed=41, shift=7, frames=2)
    edges = {
        (0, 0): [(0, 0, 0), (1279, 0, 1272), (640, 3, 633), (4, 3, 0), (1276, 2, 1275)],
        (0, 1): [(9, 4, 5), (9, 5, 4), (3, 6, 0), (4, 7, 0), (1276, 4, 1275),
                 (1277, 5, 1270), (1279, 6, 1276), (1276, 7, 1276)],
        (0, 2): [],
        (0, 4): [(700, 19, 693), (0, 16, 0), (1279, 19, 1279), (4, 19, 0), (1276, 16, 1269)],
        (0, 5): [(700, 20, 693), (701, 21, 694), (0, 23, 0), (1279, 23, 1279),
                 (640, 22, 633), (300, 20, 293), (9, 20, 5), (1276, 20, 1275)],
        (1, 0): [(0, 0, 0), (640, 1, 633), (1279, 3, 1272), (4, 3, 0)],
        (1, 1): [(9, 4, 5), (1276, 7, 1275), (500, 5, 493), (3, 4, 0)],
        (1, 3): [],
        (1, 5): [(700, 20, 693), (1279, 23, 1272), (9, 20, 5), (640, 21, 633)],
    }

    records = []
    for frame in range(2):
        keypoints = []
        for (edge_frame, band), specs in edges.items():
            if edge_frame != frame:
                continue
            keypoints += pairs(rng, specs + ordinary_specs(rng, band, 6, params.shift))
            keypoints += unpaired(rng, [(rng.randint(50, 1200), 4 * band + 1)], LEFT)
            keypoints += unpaired(rng, [(rng.randint(50, 1200), 4 * band + 2)], RIGHT)
        records += as_records(raster(keypoints), frame)
    return params, records


def one_right():
    rng = random.Random(404)
    params = CaseParams(frame_height=2, seed=53, shift=20)
    keypoints = pairs(rng, [(620, 1, 600)])
    keypoints += converging_band(rng, 1, [600], 24, params.shift)
    keypoints += converging_band(rng, 2, [500, 700], 25, params.shift)
    keypoints += converging_band(rng, 3, [300, 420, 560], 13, params.shift, tie=1)
    keypoints += converging_band(rng, 4, [200, 400, 600, 800], 24, params.shift)
    keypoints += converging_band(rng, 5, [250, 450, 650, 850], 5, params.shift, tie=0)
    return params, as_records(keypoints)


def drops():
    rng = random.Random(505)
    params = CaseParams(frame_height=2, seed=67, shift=12)

    # every record carries random reserved bits, which must be ignored
    records = []

    # band 0 with out-of-range x between its records
    band = raster(pairs(rng, ordinary_specs(rng, 0, 6, params.shift)))
    outside = [Keypoint(1280, 2, LEFT, band[0].descriptor), Keypoint(2047, 1, RIGHT, band[1].descriptor)]
    records += as_records(band[:5] + outside + band[5:], rng=rng)

    # band 1 with four lefts beyond 256
    grid = [(300 + 4 * k, y) for y in range(4, 8) for k in range(65)]
    lefts = unpaired(rng, grid, LEFT)
    partners = [255] + rng.sample(range(250), 9)
    rights = [
        Keypoint(lefts[i].x - params.shift, lefts[i].y, RIGHT, near(rng, lefts[i].descriptor, rng.randint(1, 6)))
        for i in partners
    ]
    lefts[256] = Keypoint(lefts[256].x, lefts[256].y, LEFT, rights[0].descriptor)
    records += as_records(raster(lefts + rights), rng=rng)

    # band 2 with three rights beyond 256
    grid = [(200 + 4 * k, y) for y in range(8, 12) for k in range(65)][:259]
    rights = unpaired(rng, grid, RIGHT)
    partners = [255] + rng.sample(range(100, 250), 7)
    lefts = [
        Keypoint(rights[i].x + params.shift, rights[i].y, LEFT, near(rng, rights[i].descriptor, rng.randint(1, 6)))
        for i in partners
    ]
    surplus = rights[256]
    rights[256] = Keypoint(surplus.x, surplus.y, RIGHT, lefts[0].descriptor)
    records += as_records(raster(lefts + rights), rng=rng)

    # band 3 with late records of bands 1 and 2 among its own
    band = raster(pairs(rng, ordinary_specs(rng, 3, 8, params.shift)))
    first_right = next(keypoint for keypoint in band if keypoint.camera == RIGHT)
    first_left = next(keypoint for keypoint in band if keypoint.camera == LEFT)
    late = [
        Keypoint(first_right.x + params.shift, 9, LEFT, first_right.descriptor),
        Keypoint(first_left.x - params.shift, 5, RIGHT, first_left.descriptor),
    ]
    records += as_records(band[:4] + late + band[4:], rng=rng)

    # band 5 with out-of-range y between its records
    band = raster(pairs(rng, ordinary_specs(rng, 5, 6, params.shift)))
    outside = [
        Keypoint(600, 24, LEFT, band[1].descriptor),
        Keypoint(600, 959, RIGHT, band[0].descriptor),
        Keypoint(100, 1023, LEFT, rng.getrandbits(DESCRIPTOR_BITS)),
    ]
    records += as_records(band[:6] + outside + band[6:], rng=rng)
    return params, records


def window_ratio():
    rng = random.Random(606)
    params = CaseParams(frame_height=2, disp_min=16, disp_max=80, ratio=160, seed=79, shift=40)
    scenarios = [
        [(40, 5), (50, 8)],
        [(40, 5), (30, 9)],
        [(40, 10), (60, 16)],
        [(40, 10), (60, 17)],
        [(40, 0), (20, 0)],
        [(40, 0), (20, 1)],
        [(40, 7), (45, 7)],
        [(40, 20)],
        [(16, 3)],
        [(15, 3)],
        [(80, 3)],
        [(81, 3)],
        [(40, 6), (10, 0), (90, 1)],
        [(40, 4), (-5, 0), (85, 0)],
        [(16, 2), (80, 2)],
        [(79, 12), (17, 19)],
        [(79, 12), (17, 20)],
    ]

    keypoints = []
    for number, rights in enumerate(scenarios):
        band = 1 + number // 5
        x_left = 150 + 160 * (number % 5) + rng.randrange(20)
        keypoints += scenario(rng, x_left, 4 * band + rng.randrange(4), rights)

    # rights beyond every window, skipped by the scan
    for band in range(1, 5):
        positions = [(rng.randint(1100, 1279), 4 * band + rng.randrange(4)) for _ in range(6)]
        keypoints += unpaired(rng, positions, RIGHT)
        keypoints += pairs(rng, ordinary_specs(rng, band, 3, params.shift, window=(16, 80), first=150, last=950))

    # two rights of partition 0 at the same distance, so d2 takes d1 inside one partition
    keypoints += scenario(rng, 600, 20, [(60, 7), (40, 7)])
    keypoints += unpaired(rng, [(545, 20), (550, 20), (555, 20)], RIGHT)
    return params, as_records(raster(keypoints))


def border_sad():
    rng = random.Random(707)

    # Rows 4k hold pixels of the seed's parity, and every other case has an odd seed.
    params = CaseParams(frame_height=2, seed=84, shift=3)
    specs = [
        (3, 0), (4, 1), (5, 2), (6, 3), (7, 4), (8, 5), (10, 5), (9, 4), (100, 0), (132, 5),
        (0, 0), (2, 1), (1276, 1275), (1278, 1275), (1276, 1276), (1277, 1277), (1279, 1278),
        (1279, 1279), (1279, 1276), (1275, 1272), (1276, 1273), (1277, 1274), (1275, 1275),
    ]
    rows = [4, 20] + [rng.randint(4, 20) for _ in range(len(specs) - 2)]
    keypoints = pairs(rng, [(x_left, y, x_right) for (x_left, x_right), y in zip(specs, rows)])

    # pairs whose middle sum equals one neighbour, found by search, so the fit is exactly -8 or +8
    keypoints += pairs(rng, [(221, 5, 210), (331, 13, 316), (204, 6, 198), (311, 14, 297)])

    # pairs whose quotient 8 (s_m - s_p) / D is a whole number, so a sum that is one off truncates differently
    keypoints += pairs(rng, [(323, 7, 305), (404, 10, 354), (383, 18, 351)])

    for band in range(1, 6):
        keypoints += pairs(rng, ordinary_specs(rng, band, 2, params.shift))
    return params, as_records(raster(keypoints))


CASES = {
    "workload": workload,
    "partial": partial_load,
    "idle": idle,
    "frame_boundary": frame_boundary,
    "one_right": one_right,
    "drops": drops,
    "window_ratio": window_ratio,
    "border_sad": border_sad,
}


# Case files

def write_hex(path, name, lines):
    header = f"// {name}: generated by model/make_cases.py, do not edit by hand\n"
    path.write_text(header + "".join(line + "\n" for line in lines))


def write_case(directory, name, params, records):
    bands, outputs, counters = model.run_case(params, records)
    words = [
        params.frame_height, params.disp_min, params.disp_max, params.ratio,
        params.seed, params.shift, params.frames, len(records), len(outputs),
        counters.accepted, counters.dropped_range, counters.dropped_late, counters.dropped_full,
        counters.matches,
    ]

    directory.mkdir(parents=True, exist_ok=True)
    write_hex(directory / "params.hex", name, [f"{word:08x}" for word in words])
    write_hex(directory / "records.hex", name, [f"{(frame << 288) | data:073x}" for frame, data in records])
    write_hex(directory / "expected.hex", name, [f"{(last << 64) | data:017x}" for last, data in outputs])
    return bands, counters


def report_work(bands, params, comparators):
    for band in bands:
        work = model.band_work(band.lefts, band.rights, params.disp_min, params.disp_max, comparators)
        scanned = sum(sum(group) for group in work.scanned)
        print(
            f"    frame {band.frame} band {band.number}: {len(band.lefts)} lefts, {len(band.rights)} rights,"
            f" {work.groups} groups, {scanned} candidates scanned,"
            f" scan {model.scan_cycles(work)} cycles, about {model.estimated_cycles(work)} with loads"
        )


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases and their expected results.")
    parser.add_argument("--output", type=Path, default=CASES_DIRECTORY)
    parser.add_argument("--work", action="store_true", help="print the matching work of every band")
    arguments = parser.parse_args(argv)

    comparators = model.package_comparators()
    for name, build in CASES.items():
        start = time.monotonic()
        params, records = build()
        bands, counters = write_case(arguments.output / name, name, params, records)
        print(
            f"{name}: {len(records)} records, {len(bands)} bands, {counters.accepted} accepted,"
            f" dropped {counters.dropped_range} range, {counters.dropped_late} late,"
            f" {counters.dropped_full} full, {counters.matches} matches"
            f" ({time.monotonic() - start:.1f} s)"
        )
        if arguments.work or name == "workload":
            report_work(bands, params, comparators)
    return 0


if __name__ == "__main__":
    sys.exit(main())
