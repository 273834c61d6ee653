# Stereo matcher reference model

import math
import re
from dataclasses import dataclass, field
from functools import partial
from pathlib import Path

IMAGE_WIDTH = 1280
ROWS_PER_HEIGHT_UNIT = 12
BAND_ROWS = 4
BAND_KEYPOINTS = 256
PARTITIONS = 4
NO_DISTANCE = 511

DEFAULT_FRAME_HEIGHT = 80
DEFAULT_DISP_MIN = 0
DEFAULT_DISP_MAX = 127
DEFAULT_RATIO = 204

LEFT = 0
RIGHT = 1

# scan costs, and an estimate of one group load
CYCLES_PER_CANDIDATE = 4
CYCLES_PER_SKIP = 1
LOAD_CYCLES = 20

MASK_32 = 0xFFFFFFFF
PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "common" / "smu_pkg.sv"


@dataclass(frozen=True)
class Keypoint:
    x: int
    y: int
    camera: int
    descriptor: int


@dataclass
class Band:
    frame: int
    number: int
    lefts: list = field(default_factory=list)
    rights: list = field(default_factory=list)


@dataclass
class Counters:
    accepted: int = 0
    dropped_range: int = 0
    dropped_late: int = 0
    dropped_full: int = 0
    matches: int = 0


@dataclass(frozen=True)
class CaseParams:
    frame_height: int = DEFAULT_FRAME_HEIGHT
    disp_min: int = DEFAULT_DISP_MIN
    disp_max: int = DEFAULT_DISP_MAX
    ratio: int = DEFAULT_RATIO
    seed: int = 0
    shift: int = 0
    frames: int = 1

    @property
    def height(self):
        return self.frame_height * ROWS_PER_HEIGHT_UNIT


@dataclass(frozen=True)
class Candidate:
    left: int
    right: int
    d1: int
    d2: int


@dataclass
class BandWork:
    groups: int
    scanned: list
    skipped: list


# Keypoint records

def encode_record(x, y, camera, descriptor, reserved=0):
    fields = ((x, 11), (y, 10), (camera, 1), (descriptor, 256), (reserved, 10))
    if any(not 0 <= value < 1 << width for value, width in fields):
        raise ValueError(f"record field out of range: x {x}, y {y}, camera {camera}")
    return (reserved << 278) | (camera << 277) | (y << 267) | (x << 256) | descriptor


def decode_record(data):
    return Keypoint(
        x=(data >> 256) & 0x7FF,
        y=(data >> 267) & 0x3FF,
        camera=(data >> 277) & 1,
        descriptor=data & ((1 << 256) - 1),
    )


# Band sorting and drop rules

def sort_records(records, height):
    """Sort (frame, kp_data) pairs in send order into bands, counting drops."""
    counters = Counters()
    bands = []
    open_band = None
    frame = None

    for frame_index, data in records:
        keypoint = decode_record(data)

        # restart the band order on a new frame
        if frame_index != frame:
            frame = frame_index
            open_band = None

        if keypoint.x >= IMAGE_WIDTH or keypoint.y >= height:
            counters.dropped_range += 1
            continue

        number = keypoint.y // BAND_ROWS
        if open_band is not None and number < open_band.number:
            counters.dropped_late += 1
            continue

        if open_band is None or number > open_band.number:
            open_band = Band(frame_index, number)
            bands.append(open_band)

        side = open_band.rights if keypoint.camera == RIGHT else open_band.lefts
        if len(side) == BAND_KEYPOINTS:
            counters.dropped_full += 1
            continue

        side.append(keypoint)
        counters.accepted += 1

    return bands, counters


def distribute(keypoints):
    """Return each partition's keypoints in entry order."""
    return [keypoints[p::PARTITIONS] for p in range(PARTITIONS)]


def global_index(partition, entry):
    return PARTITIONS * entry + partition


# Matching

def distance(first, second):
    return (first ^ second).bit_count()


def in_window(disparity, disp_min, disp_max):
    return disp_min <= disparity <= disp_max


def keep_best(best, new_distance, index):
    """Apply one distance to (d1, d2, index) as the comparator does in one cycle."""
    d1, d2, best_index = best
    if new_distance < d1:
        return new_distance, d1, index
    if new_distance < d2:
        return d1, new_distance, best_index
    return best


def partition_report(left, partition_rights, disp_min, disp_max):
    best = (NO_DISTANCE, NO_DISTANCE, 0)
    for entry, right in enumerate(partition_rights):
        if in_window(left.x - right.x, disp_min, disp_max):
            best = keep_best(best, distance(left.descriptor, right.descriptor), entry)
    return best


def merge_reports(reports):
    """Merge the four (d1, d2, entry) reports into (d1, d2, band index)."""
    winner = min(range(PARTITIONS), key=lambda p: (reports[p][0], global_index(p, reports[p][2])))
    d1, d2, entry = reports[winner]
    for p in range(PARTITIONS):
        if p != winner:
            d2 = min(d2, reports[p][0])
    return d1, d2, global_index(winner, entry)


def ratio_passes(d1, d2, ratio):
    return d1 != NO_DISTANCE and 256 * d1 < ratio * d2


def best_rights(lefts, rights, disp_min, disp_max):
    partitions = distribute(rights)
    results = []
    for left in lefts:
        reports = [partition_report(left, partition, disp_min, disp_max) for partition in partitions]
        results.append(merge_reports(reports))
    return results


def best_lefts(lefts, rights, disp_min, disp_max):
    """Return (distance, left index) of the running best left of each right."""
    results = []
    for right in rights:
        best = (NO_DISTANCE, 0)
        for index, left in enumerate(lefts):
            if not in_window(left.x - right.x, disp_min, disp_max):
                continue
            new_distance = distance(left.descriptor, right.descriptor)
            if new_distance < best[0]:
                best = (new_distance, index)
        results.append(best)
    return results


def match_band(lefts, rights, disp_min, disp_max, ratio):
    forward = best_rights(lefts, rights, disp_min, disp_max)
    backward = best_lefts(lefts, rights, disp_min, disp_max)
    candidates = []
    for index, (d1, d2, right) in enumerate(forward):
        if ratio_passes(d1, d2, ratio) and backward[right][1] == index:
            candidates.append(Candidate(index, right, d1, d2))
    return candidates


# Matching work

def band_work(lefts, rights, disp_min, disp_max, comparators):
    """Count, for each group and partition, the rights scanned and skipped."""
    partitions = distribute(rights)
    groups = math.ceil(len(lefts) / comparators)
    scanned = []
    skipped = []

    for group in range(groups):
        active = lefts[group * comparators:(group + 1) * comparators]
        group_scanned = []
        group_skipped = []
        for partition in partitions:
            count = sum(
                1 for right in partition
                if any(in_window(left.x - right.x, disp_min, disp_max) for left in active)
            )
            group_scanned.append(count)
            group_skipped.append(len(partition) - count)
        scanned.append(group_scanned)
        skipped.append(group_skipped)

    return BandWork(groups, scanned, skipped)


def scan_cycles(work):
    """Scan time of a band, taking the slowest partition of each group."""
    return sum(
        max(CYCLES_PER_CANDIDATE * s + CYCLES_PER_SKIP * k for s, k in zip(scanned, skipped))
        for scanned, skipped in zip(work.scanned, work.skipped)
    )


def estimated_cycles(work, load_cycles=LOAD_CYCLES):
    return scan_cycles(work) + work.groups * load_cycles


def package_comparators(path=PACKAGE):
    text = Path(path).read_text()
    found = re.search(r"localparam\s+int\s+COMPARATORS\s*=\s*(\d+)\s*;", text)
    if found is None:
        raise ValueError(f"COMPARATORS not found in {path}")
    return int(found.group(1))


# Pixels

def left_pixel(x, y, seed):
    return (x * x + 3 * y * y + 5 * x * y + 11 * x + 7 * y + 13 * seed) % 256


def right_pixel(x, y, seed, shift):
    shifted = (x + shift) & MASK_32
    if shifted <= IMAGE_WIDTH - 1:
        return left_pixel(shifted, y, seed)
    return (x + 2 * y + seed) % 256


# Refinement

def sad(left_image, right_image, x, y, disparity):
    total = 0
    for j in range(-4, 4):
        for i in range(-4, 4):
            total += abs(left_image(x + i, y + j) - right_image(x - disparity + i, y + j))
    return total


def on_border(x_left, y, x_right, height):
    rows = y - 4 >= 0 and y + 3 <= height - 1
    left_columns = x_left - 4 >= 0 and x_left + 3 <= IMAGE_WIDTH - 1
    right_columns = x_right - 5 >= 0 and x_right + 4 <= IMAGE_WIDTH - 1
    return not (rows and left_columns and right_columns)


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def fit(s_minus, s_zero, s_plus):
    """Return (offset in 1/16 pixel, applied) of the parabola through the three sums."""
    curvature = s_minus + s_plus - 2 * s_zero
    if s_zero <= s_minus and s_zero <= s_plus and curvature > 0:
        return divide_toward_zero(8 * (s_minus - s_plus), curvature), True
    return 0, False


def refine(x_left, y, x_right, height, left_image, right_image):
    """Return (disparity in 1/16 pixel, subpixel, border) of one match."""
    disparity = x_left - x_right
    if on_border(x_left, y, x_right, height):
        return 16 * disparity, False, True

    sums = [sad(left_image, right_image, x_left, y, disparity + step) for step in (-1, 0, 1)]
    offset, applied = fit(*sums)
    return 16 * disparity + offset, applied, False


# Match records

def pack_match(x, y, disparity, d1, d2, subpixel, border, overrun=False, flush=False):
    return (
        x
        | (y << 11)
        | ((disparity & 0xFFFF) << 21)
        | (d1 << 37)
        | (d2 << 46)
        | (int(subpixel) << 55)
        | (int(border) << 56)
        | (int(overrun) << 57)
        | (int(flush) << 58)
    )


def unpack_match(data):
    disparity = (data >> 21) & 0xFFFF
    if disparity & 0x8000:
        disparity -= 0x10000
    return {
        "x": data & 0x7FF,
        "y": (data >> 11) & 0x3FF,
        "disparity": disparity,
        "d1": (data >> 37) & 0x1FF,
        "d2": (data >> 46) & 0x1FF,
        "subpixel": (data >> 55) & 1,
        "border": (data >> 56) & 1,
        "overrun": (data >> 57) & 1,
        "flush": (data >> 58) & 1,
    }


# Whole case

def run_band(band, params):
    left_image = partial(left_pixel, seed=params.seed)
    right_image = partial(right_pixel, seed=params.seed, shift=params.shift)
    candidates = match_band(band.lefts, band.rights, params.disp_min, params.disp_max, params.ratio)

    outputs = []
    for position, candidate in enumerate(candidates):
        left = band.lefts[candidate.left]
        right = band.rights[candidate.right]
        disparity, subpixel, border = refine(left.x, left.y, right.x, params.height, left_image, right_image)
        data = pack_match(left.x, left.y, disparity, candidate.d1, candidate.d2, subpixel, border)
        outputs.append((int(position == len(candidates) - 1), data))
    return outputs


def run_case(params, records):
    """Return the bands, the (tlast, tdata) outputs and the counters of a case."""
    bands, counters = sort_records(records, params.height)
    outputs = []
    for band in bands:
        outputs.extend(run_band(band, params))
    counters.matches = len(outputs)
    return bands, outputs, counters
