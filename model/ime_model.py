#!/usr/bin/env python3
# =============================================================================
# ime_model.py : reference model of the candidate scores
# =============================================================================

"""Reference model of the ime_array candidate scores and records."""

import math
import random
import sys
from dataclasses import dataclass

# -----------------------------------------------------------------------------
# Candidates
# -----------------------------------------------------------------------------

NUM_CAND = 66
NUM_DIR = 56
CAND_DC = 56
CAND_SMOOTH = 57
CAND_SMOOTH_V = 58
CAND_SMOOTH_H = 59
CAND_PAETH = 60
CAND_FILTER0 = 61
CAND_NONE = 127
COST_NONE = (1 << 46) - 1
RECORDS_MAX = 4
DIR_LANES = 3
WINDOW = 36
ANGLE_STEP = 3

# nominal angles of V, H, D45, D135, D113, D157, D203, D67 (candidate order)
NOMINAL_ANGLE = [90, 180, 45, 135, 113, 157, 203, 67]

CAND_NAMES = (
    [f"{name}{delta:+d}" for name in ("V", "H", "D45", "D135", "D113", "D157", "D203", "D67")
     for delta in range(-3, 4)]
    + ["DC", "SMOOTH", "SMOOTH_V", "SMOOTH_H", "PAETH"]
    + ["FILTER_DC", "FILTER_V", "FILTER_H", "FILTER_D157", "FILTER_PAETH"]
)

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

# Sections 7.11.2.x are those of the AV1 Bitstream and Decoding Process
# Specification.

# Dr_Intra_Derivative, read by section 7.11.2.4. Only the 27 angles reachable
# with angle deltas are listed, and every other entry is 0 there.
DR_INTRA_DERIVATIVE = [0] * 90
for _angle, _value in (
        (3, 1023), (6, 547), (9, 372), (14, 273), (17, 215), (20, 178),
        (23, 151), (26, 132), (29, 116), (32, 102), (36, 90), (39, 80),
        (42, 71), (45, 64), (48, 57), (51, 51), (54, 45), (58, 40),
        (61, 35), (64, 31), (67, 27), (70, 23), (73, 19), (76, 15),
        (81, 11), (84, 7), (87, 3)):
    DR_INTRA_DERIVATIVE[_angle] = _value

# Sm_Weights_Tx_8x8 and Sm_Weights_Tx_16x16, read by section 7.11.2.6
SM_WEIGHTS = {
    8:  [255, 197, 146, 105, 73, 50, 37, 32],
    16: [255, 225, 196, 170, 145, 123, 102, 84, 68, 54, 43, 33, 26, 20, 17, 16],
}

# Filter_Intra_Taps[mode][k][i], section 7.11.2.3. Row k gives output sample
# k of a 4x2 cell (row k >> 2, column k & 3) from neighbours p0 to p6.
FILTER_INTRA_TAPS = [
    [[-6, 10, 0, 0, 0, 12, 0],
     [-5, 2, 10, 0, 0, 9, 0],
     [-3, 1, 1, 10, 0, 7, 0],
     [-3, 1, 1, 2, 10, 5, 0],
     [-4, 6, 0, 0, 0, 2, 12],
     [-3, 2, 6, 0, 0, 2, 9],
     [-3, 2, 2, 6, 0, 2, 7],
     [-3, 1, 2, 2, 6, 3, 5]],
    [[-10, 16, 0, 0, 0, 10, 0],
     [-6, 0, 16, 0, 0, 6, 0],
     [-4, 0, 0, 16, 0, 4, 0],
     [-2, 0, 0, 0, 16, 2, 0],
     [-10, 16, 0, 0, 0, 0, 10],
     [-6, 0, 16, 0, 0, 0, 6],
     [-4, 0, 0, 16, 0, 0, 4],
     [-2, 0, 0, 0, 16, 0, 2]],
    [[-8, 8, 0, 0, 0, 16, 0],
     [-8, 0, 8, 0, 0, 16, 0],
     [-8, 0, 0, 8, 0, 16, 0],
     [-8, 0, 0, 0, 8, 16, 0],
     [-4, 4, 0, 0, 0, 0, 16],
     [-4, 0, 4, 0, 0, 0, 16],
     [-4, 0, 0, 4, 0, 0, 16],
     [-4, 0, 0, 0, 4, 0, 16]],
    [[-2, 8, 0, 0, 0, 10, 0],
     [-1, 3, 8, 0, 0, 6, 0],
     [-1, 2, 3, 8, 0, 4, 0],
     [0, 1, 2, 3, 8, 2, 0],
     [-1, 4, 0, 0, 0, 3, 10],
     [-1, 3, 4, 0, 0, 4, 6],
     [-1, 2, 3, 4, 0, 4, 4],
     [-1, 2, 2, 3, 4, 3, 3]],
    [[-12, 14, 0, 0, 0, 14, 0],
     [-10, 0, 14, 0, 0, 12, 0],
     [-9, 0, 0, 14, 0, 11, 0],
     [-8, 0, 0, 0, 14, 10, 0],
     [-10, 12, 0, 0, 0, 0, 14],
     [-9, 1, 12, 0, 0, 0, 12],
     [-8, 0, 0, 12, 0, 1, 11],
     [-7, 0, 0, 1, 12, 1, 9]],
]

# Intra_Edge_Kernel, section 7.11.2.12, one row for each strength 1 to 3
INTRA_EDGE_KERNEL = [
    [0, 4, 8, 4, 0],
    [0, 5, 6, 5, 0],
    [2, 4, 4, 4, 2],
]

# Intra edge filter strength thresholds, section 7.11.2.9. For each filter
# type, rows of (largest w + h, thresholds of d for strength 1, 2 and 3).
# A threshold of None means that strength is never reached in that row, and
# the last row applies to every larger block.
EDGE_STRENGTH_RULES = {
    0: [(8,  (56, None, None)),
        (12, (40, None, None)),
        (16, (40, None, None)),
        (24, (8, 16, 32)),
        (32, (1, 4, 32)),
        (None, (None, None, 1))],
    1: [(8,  (40, 64, None)),
        (16, (20, 48, None)),
        (24, (None, None, 4)),
        (None, (None, None, 1))],
}

# Upsampling, section 7.11.2.10: 0 < d < 40 and w + h at most this value
UPSAMPLE_MAX_D = 40
UPSAMPLE_MAX_WH = {0: 16, 1: 8}


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------

def round2(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def clip1(value):
    return 0 if value < 0 else 255 if value > 255 else value


def round2signed(value, bits):
    if value >= 0:
        return round2(value, bits)
    return -round2(-value, bits)


# -----------------------------------------------------------------------------
# Candidate properties
# -----------------------------------------------------------------------------

def block_width(size):
    """Width in samples for the size bit (0 is 8x8, 1 is 16x16)."""
    return 16 if size else 8


def cand_angle(cand):
    """Prediction angle in degrees of directional candidate 0 to 55."""
    return NOMINAL_ANGLE[cand // 7] + ANGLE_STEP * ((cand % 7) - 3)


def angle_zone(angle):
    """Zone of the unit contracts, section 4 (1 to 90, 2 below 180, 3 from 180)."""
    if angle <= 90:
        return 1
    if angle < 180:
        return 2
    return 3


def derivatives(angle):
    """(dx, dy) of section 7.11.2.4, with 0 for the one a zone does not use."""
    if angle < 90:
        return DR_INTRA_DERIVATIVE[angle], 0
    if 90 < angle < 180:
        return DR_INTRA_DERIVATIVE[180 - angle], DR_INTRA_DERIVATIVE[angle - 90]
    if angle > 180:
        return 0, DR_INTRA_DERIVATIVE[270 - angle]
    return 0, 0


def edge_strength(w, h, filter_type, delta):
    """Intra edge filter strength selection, section 7.11.2.9."""
    d = abs(delta)
    for limit, thresholds in EDGE_STRENGTH_RULES[filter_type]:
        if limit is None or w + h <= limit:
            strength = 0
            for level, threshold in enumerate(thresholds, start=1):
                if threshold is not None and d >= threshold:
                    strength = level
            return strength
    raise AssertionError("strength rules have no default row")


def use_upsample(w, h, filter_type, delta):
    """Intra edge upsample selection, section 7.11.2.10 (0 or 1)."""
    d = abs(delta)
    if d <= 0 or d >= UPSAMPLE_MAX_D:
        return 0
    return int(w + h <= UPSAMPLE_MAX_WH[filter_type])


def passes(mask, lanes=DIR_LANES):
    """Passes of a block for a candidate mask, unit contracts, section 2."""
    directional = sum(1 for n in range(NUM_DIR) if mask >> n & 1)
    nondir = sum(1 for n in range(CAND_DC, CAND_FILTER0) if mask >> n & 1)
    filters = any(mask >> n & 1 for n in range(CAND_FILTER0, NUM_CAND))
    return max(-(-directional // lanes), nondir, 5 if filters else 0)


def ncells(size):
    return 32 if size else 8


def block_cycles(size, mask, lanes=DIR_LANES):
    """Issue cycles of a block, ncells x passes."""
    return ncells(size) * passes(mask, lanes)


# -----------------------------------------------------------------------------
# Edge preparation, ime_array interface, section 4
# -----------------------------------------------------------------------------

@dataclass
class Edges:
    """Unfiltered edges of one block.

    ``above[i + 1]`` is AboveRow[i] and ``left[i + 1]`` is LeftCol[i] for i
    from -1 to 2w - 1, so entry 0 of each list is the corner sample. The
    availability bits are kept with the samples because the edge filter of
    section 7.11.2.4 runs only on an available edge.
    """

    above: list
    left: list
    have_above: int
    have_left: int

    @property
    def corner(self):
        return self.above[0]


def prepare_edges(block, above_line, left):
    """Raw AboveRow and LeftCol of a block.

    block: dict of BLOCK header fields (size, tile_x, have_above, have_left,
        above_count, left_count, top_left; other keys are ignored).
    above_line: the 4,096 samples of the tile above line.
    left: the payload left samples (at least 2h of them).
    Returns an Edges object.
    """
    w = block_width(block["size"])
    h = w
    have_above = block["have_above"]
    have_left = block["have_left"]
    tile_x = block["tile_x"]

    above = [0] * (w + h + 1)
    left_col = [0] * (w + h + 1)

    # available samples
    if have_above:
        count = block["above_count"]
        assert 1 <= count <= w + h and count <= 4096 - tile_x
        for i in range(w + h):
            above[i + 1] = above_line[tile_x + min(i, count - 1)]
    if have_left:
        count = block["left_count"]
        assert 1 <= count <= w + h
        for i in range(w + h):
            left_col[i + 1] = left[min(i, count - 1)]

    # missing sides
    if not have_above:
        fill = left_col[1] if have_left else 127
        for i in range(w + h):
            above[i + 1] = fill
    if not have_left:
        fill = above[1] if have_above else 129
        for i in range(w + h):
            left_col[i + 1] = fill

    # corner
    if have_above and have_left:
        corner = block["top_left"]
    elif have_above:
        corner = above[1]
    elif have_left:
        corner = left_col[1]
    else:
        corner = 128
    above[0] = corner
    left_col[0] = corner
    return Edges(above, left_col, int(have_above), int(have_left))


def block_filter_type(block):
    """Edge filter type, 1 when a neighbour is smooth (ime_array interface, section 4)."""
    return int(bool(block["above_smooth"] or block["left_smooth"]))


# -----------------------------------------------------------------------------
# Directional prediction, section 7.11.2.4
# -----------------------------------------------------------------------------

def filter_edge(line, count, strength):
    """Intra edge filter, section 7.11.2.12, on a dict indexed from -1."""
    if strength == 0:
        return
    edge = [line[i - 1] for i in range(count)]
    kernel = INTRA_EDGE_KERNEL[strength - 1]
    for i in range(1, count):
        total = 0
        for j in range(5):
            k = min(max(i - 2 + j, 0), count - 1)
            total += kernel[j] * edge[k]
        line[i - 1] = (total + 8) >> 4


def upsample_edge(line, count):
    """Intra edge upsampling, section 7.11.2.11, on a dict indexed from -1."""
    dup = [0] * (count + 3)
    dup[0] = line[-1]
    for i in range(-1, count):
        dup[i + 2] = line[i]
    dup[count + 2] = line[count - 1]
    line[-2] = dup[0]
    for i in range(count):
        value = -dup[i] + 9 * dup[i + 1] + 9 * dup[i + 2] - dup[i + 3]
        line[2 * i - 1] = clip1(round2(value, 4))
        line[2 * i] = dup[i + 2]


def corner_filter(above, left):
    """Filter corner process, section 7.11.2.7."""
    return round2(left[0] * 5 + above[-1] * 6 + above[0] * 5, 4)


@dataclass
class DirectionalEdges:
    """Edges prepared for one directional candidate.

    above and left are dicts indexed like AboveRow and LeftCol (from -2 when
    upsampled). above_last and left_last are the last index written by the
    preparation, so entries past them are stale in the specification's
    arrays and are never read.
    """

    angle: int
    above: dict
    left: dict
    up_above: int
    up_left: int
    above_last: int
    left_last: int


def prepare_directional(cand, size, edges, filter_type):
    """Edge filter, corner filter and upsampling for one candidate.

    cand: directional candidate 0 to 55.
    size: 0 for 8x8, 1 for 16x16.
    edges: Edges from prepare_edges.
    filter_type: filter type, 0 or 1.
    Returns a DirectionalEdges object.
    """
    w = block_width(size)
    h = w
    angle = cand_angle(cand)
    above = {i - 1: value for i, value in enumerate(edges.above)}
    left = {i - 1: value for i, value in enumerate(edges.left)}
    up_above = 0
    up_left = 0
    above_last = w + h - 1
    left_last = w + h - 1

    if angle != 90 and angle != 180:
        if 90 < angle < 180 and w + h >= 24:
            corner = corner_filter(above, left)
            above[-1] = corner
            left[-1] = corner

        if edges.have_above:
            strength = edge_strength(w, h, filter_type, angle - 90)
            count = w + (h if angle < 90 else 0) + 1
            filter_edge(above, count, strength)
        if edges.have_left:
            strength = edge_strength(w, h, filter_type, angle - 180)
            count = h + (w if angle > 180 else 0) + 1
            filter_edge(left, count, strength)

        up_above = use_upsample(w, h, filter_type, angle - 90)
        if up_above:
            count = w + (h if angle < 90 else 0)
            upsample_edge(above, count)
            above_last = 2 * count - 2
        up_left = use_upsample(w, h, filter_type, angle - 180)
        if up_left:
            count = h + (w if angle > 180 else 0)
            upsample_edge(left, count)
            left_last = 2 * count - 2

    return DirectionalEdges(angle, above, left, up_above, up_left,
                            above_last, left_last)


def _interpolate(first, second, shift):
    return round2(first * (32 - shift) + second * shift, 5)


def _directional_core(w, h, angle, read_above, read_left, up_above, up_left):
    dx, dy = derivatives(angle)
    pred = [[0] * w for _ in range(h)]
    for i in range(h):
        for j in range(w):
            if angle < 90 or angle == 90:
                idx = (i + 1) * dx
                base = (idx >> (6 - up_above)) + (j << up_above)
                shift = ((idx << up_above) >> 1) & 0x1F
                max_base = (w + h - 1) << up_above
                if base < max_base:
                    value = _interpolate(read_above(base), read_above(base + 1), shift)
                else:
                    value = read_above(max_base)
            elif angle < 180:
                idx = (j << 6) - (i + 1) * dx
                base = idx >> (6 - up_above)
                if base >= -(1 << up_above):
                    shift = ((idx << up_above) >> 1) & 0x1F
                    value = _interpolate(read_above(base), read_above(base + 1), shift)
                else:
                    idx = (i << 6) - (j + 1) * dy
                    base = idx >> (6 - up_left)
                    shift = ((idx << up_left) >> 1) & 0x1F
                    value = _interpolate(read_left(base), read_left(base + 1), shift)
            else:
                idx = (j + 1) * dy
                base = (idx >> (6 - up_left)) + (i << up_left)
                shift = ((idx << up_left) >> 1) & 0x1F
                value = _interpolate(read_left(base), read_left(base + 1), shift)
            pred[i][j] = value
    return pred


def directional(cand, size, edges, filter_type):
    """Directional prediction of candidate 0 to 55.

    cand: directional candidate.
    size: 0 for 8x8, 1 for 16x16.
    edges: Edges from prepare_edges (raw samples and availability).
    filter_type: filter type, 0 or 1.
    Returns the prediction as a list of h rows of w samples. Angles 90 and
    180 use the zone 1 and zone 3 arithmetic with a zero derivative, which
    gives exactly V_PRED and H_PRED of the specification.
    """
    w = block_width(size)
    prepared = prepare_directional(cand, size, edges, filter_type)

    def read_above(index):
        assert index <= prepared.above_last, "read past the prepared above edge"
        return prepared.above[index]

    def read_left(index):
        assert index <= prepared.left_last, "read past the prepared left edge"
        return prepared.left[index]

    return _directional_core(w, w, prepared.angle, read_above, read_left,
                             prepared.up_above, prepared.up_left)


# -----------------------------------------------------------------------------
# Lane view, unit contracts, section 4
# -----------------------------------------------------------------------------

def lane_beat(cand, size, edges, filter_type):
    """Edge bus beat of a lane for one directional candidate.

    Arguments as for directional(). Returns a dict with cand, size, zone,
    dx, dy, up_above, up_left, window (36 samples laid out as the unit
    contracts, section 4, give them) and used. The last is the sorted list of
    window indices that the lane reads for this candidate, so a comparison
    may mask every other entry.
    """
    w = block_width(size)
    h = w
    prepared = prepare_directional(cand, size, edges, filter_type)
    zone = angle_zone(prepared.angle)
    dx, dy = derivatives(prepared.angle)

    def side_sample(line, last, upsampled, index):
        if index < -1 and not upsampled:
            return line[-1]
        return line[min(index, last)]

    if zone == 1:
        last = (w + h - 1) << prepared.up_above
        window = [prepared.above[min(n, last)] for n in range(WINDOW)]
    elif zone == 3:
        last = (w + h - 1) << prepared.up_left
        window = [prepared.left[min(n, last)] for n in range(WINDOW)]
    else:
        window = ([side_sample(prepared.above, prepared.above_last, prepared.up_above, n - 2)
                   for n in range(18)]
                  + [side_sample(prepared.left, prepared.left_last, prepared.up_left, n - 20)
                     for n in range(18, WINDOW)])

    beat = {
        "cand": cand,
        "size": size,
        "zone": zone,
        "dx": dx,
        "dy": dy,
        "up_above": prepared.up_above,
        "up_left": prepared.up_left,
        "window": window,
    }
    used = set()
    lane_predict(beat, used)
    beat["used"] = sorted(used)
    return beat


def lane_predict(beat, used=None):
    """Prediction of a block from one lane beat alone.

    beat: dict from lane_beat() (size, zone, dx, dy, up_above, up_left,
        window; cand is not read).
    used: optional set that collects the window indices read.
    """
    w = block_width(beat["size"])
    h = w
    window = beat["window"]
    zone = beat["zone"]
    up_above = beat["up_above"]
    up_left = beat["up_left"]
    dx = beat["dx"]
    dy = beat["dy"]

    def fetch(n):
        assert 0 <= n < WINDOW
        if used is not None:
            used.add(n)
        return window[n]

    if zone == 1:
        def read_above(index):
            return fetch(index)
        read_left = None
    elif zone == 3:
        read_above = None

        def read_left(index):
            return fetch(index)
    else:
        def read_above(index):
            assert -2 <= index <= 15, "zone 2 above index outside the window"
            return fetch(index + 2)

        def read_left(index):
            assert -2 <= index <= 15, "zone 2 left index outside the window"
            return fetch(index + 20)

    pred = [[0] * w for _ in range(h)]
    for i in range(h):
        for j in range(w):
            if zone == 1:
                idx = (i + 1) * dx
                base = (idx >> (6 - up_above)) + (j << up_above)
                shift = ((idx << up_above) >> 1) & 0x1F
                max_base = (w + h - 1) << up_above
                if base < max_base:
                    value = _interpolate(read_above(base), read_above(base + 1), shift)
                else:
                    value = read_above(max_base)
            elif zone == 2:
                idx = (j << 6) - (i + 1) * dx
                base = idx >> (6 - up_above)
                if base >= -(1 << up_above):
                    shift = ((idx << up_above) >> 1) & 0x1F
                    value = _interpolate(read_above(base), read_above(base + 1), shift)
                else:
                    idx = (i << 6) - (j + 1) * dy
                    base = idx >> (6 - up_left)
                    shift = ((idx << up_left) >> 1) & 0x1F
                    value = _interpolate(read_left(base), read_left(base + 1), shift)
            else:
                idx = (j + 1) * dy
                base = (idx >> (6 - up_left)) + (i << up_left)
                shift = ((idx << up_left) >> 1) & 0x1F
                value = _interpolate(read_left(base), read_left(base + 1), shift)
            pred[i][j] = value
    return pred


# -----------------------------------------------------------------------------
# Non-directional prediction, sections 7.11.2.2, 7.11.2.5 and 7.11.2.6
# -----------------------------------------------------------------------------

def _nondir_core(cand, w, h, above, left, corner, have_above, have_left):
    pred = [[0] * w for _ in range(h)]
    if cand == CAND_DC:
        if have_above and have_left:
            total = sum(above(k) for k in range(w)) + sum(left(k) for k in range(h))
            value = (total + ((w + h) >> 1)) // (w + h)
        elif have_left:
            total = sum(left(k) for k in range(h))
            value = clip1((total + (h >> 1)) >> (h.bit_length() - 1))
        elif have_above:
            total = sum(above(k) for k in range(w))
            value = clip1((total + (w >> 1)) >> (w.bit_length() - 1))
        else:
            value = 128
        for i in range(h):
            for j in range(w):
                pred[i][j] = value
    elif cand == CAND_SMOOTH:
        weights_x = SM_WEIGHTS[w]
        weights_y = SM_WEIGHTS[h]
        for i in range(h):
            for j in range(w):
                total = (weights_y[i] * above(j) + (256 - weights_y[i]) * left(h - 1)
                         + weights_x[j] * left(i) + (256 - weights_x[j]) * above(w - 1))
                pred[i][j] = round2(total, 9)
    elif cand == CAND_SMOOTH_V:
        weights = SM_WEIGHTS[h]
        for i in range(h):
            for j in range(w):
                total = weights[i] * above(j) + (256 - weights[i]) * left(h - 1)
                pred[i][j] = round2(total, 8)
    elif cand == CAND_SMOOTH_H:
        weights = SM_WEIGHTS[w]
        for i in range(h):
            for j in range(w):
                total = weights[j] * left(i) + (256 - weights[j]) * above(w - 1)
                pred[i][j] = round2(total, 8)
    elif cand == CAND_PAETH:
        for i in range(h):
            for j in range(w):
                base = above(j) + left(i) - corner
                p_left = abs(base - left(i))
                p_top = abs(base - above(j))
                p_corner = abs(base - corner)
                if p_left <= p_top and p_left <= p_corner:
                    pred[i][j] = left(i)
                elif p_top <= p_corner:
                    pred[i][j] = above(j)
                else:
                    pred[i][j] = corner
    else:
        raise ValueError(f"candidate {cand} is not DC, smooth or Paeth")
    return pred


def nondir(cand, size, edges, have_above=None, have_left=None):
    """DC, smooth, smooth V, smooth H or Paeth prediction (candidates 56 to 60).

    cand: candidate 56 to 60.
    size: 0 for 8x8, 1 for 16x16.
    edges: Edges from prepare_edges (unfiltered).
    have_above, have_left: availability for DC; taken from edges when None.
    """
    w = block_width(size)
    if have_above is None:
        have_above = edges.have_above
    if have_left is None:
        have_left = edges.have_left
    return _nondir_core(cand, w, w,
                        lambda j: edges.above[j + 1], lambda i: edges.left[i + 1],
                        edges.corner, have_above, have_left)


def nondir_window(edges):
    """36-sample window of the non-directional and filter intra beats.

    W[0] is the corner, W[1 + j] AboveRow[j] and W[17 + i] LeftCol[i] for i
    and j from 0 to 15, all unfiltered (unit contracts, section 4). W[33] to W[35] are
    not defined by the units contract and are driven 0.
    """
    window = [edges.corner] + list(edges.above[1:17]) + list(edges.left[1:17])
    assert len(window) == 33
    return window + [0, 0, 0]


def nondir_from_window(cand, size, window, have_above, have_left):
    """Non-directional prediction from the generator's window alone."""
    w = block_width(size)
    return _nondir_core(cand, w, w, lambda j: window[1 + j], lambda i: window[17 + i],
                        window[0], have_above, have_left)


# -----------------------------------------------------------------------------
# Filter intra, section 7.11.2.3
# -----------------------------------------------------------------------------

def _filter_cell(mode, i2, j4, above, left, corner, pred):
    """Eight outputs of cell (i2, j4); pred is read for earlier cells."""
    neighbours = [0] * 7
    for i in range(7):
        if i < 5:
            if i2 == 0:
                index = (j4 << 2) + i - 1
                neighbours[i] = corner if index < 0 else above(index)
            elif j4 == 0 and i == 0:
                neighbours[i] = left((i2 << 1) - 1)
            else:
                neighbours[i] = pred[((i2 << 1) - 1, (j4 << 2) + i - 1)]
        else:
            if j4 == 0:
                neighbours[i] = left((i2 << 1) + i - 5)
            else:
                neighbours[i] = pred[((i2 << 1) + i - 5, (j4 << 2) - 1)]
    outputs = []
    for k in range(8):
        total = sum(FILTER_INTRA_TAPS[mode][k][i] * neighbours[i] for i in range(7))
        outputs.append(clip1(round2signed(total, 4)))
    return outputs


def _filter_block(mode, w, h, above, left, corner, order):
    pred = {}
    for i2, j4 in order:
        outputs = _filter_cell(mode, i2, j4, above, left, corner, pred)
        for k in range(8):
            pred[((i2 << 1) + (k >> 2), (j4 << 2) + (k & 3))] = outputs[k]
    return [[pred[(i, j)] for j in range(w)] for i in range(h)]


def filter_intra(mode, size, edges):
    """Filter intra prediction of mode 0 to 4 (candidates 61 to 65).

    mode: FILTER_DC, FILTER_V, FILTER_H, FILTER_D157, FILTER_PAETH as 0 to 4.
    size: 0 for 8x8, 1 for 16x16.
    edges: Edges from prepare_edges (unfiltered).
    Cells are predicted in raster order as the specification writes it.
    """
    w = block_width(size)
    order = [(i2, j4) for i2 in range(w >> 1) for j4 in range(w >> 2)]
    return _filter_block(mode, w, w, lambda j: edges.above[j + 1],
                         lambda i: edges.left[i + 1], edges.corner, order)


def filter_intra_from_window(mode, size, window):
    """Filter intra prediction from the window, cells in issue order.

    The cells are predicted in the 4x4 order (unit contracts, section 1), so a cell
    that needs a neighbour not yet predicted raises KeyError.
    """
    w = block_width(size)
    return _filter_block(mode, w, w, lambda j: window[1 + j], lambda i: window[17 + i],
                         window[0], cell_positions(size))


# -----------------------------------------------------------------------------
# Cells, unit contracts, section 1
# -----------------------------------------------------------------------------

def cell_positions(size):
    """(cell row, cell column) of cells 0 to ncells-1 in 4x4 order."""
    per_row = 4 if size else 2
    positions = []
    for k in range(ncells(size)):
        q = k // 2
        positions.append((2 * (q // per_row) + (k % 2), q % per_row))
    return positions


def cell_word(samples, row, col):
    """64-bit word of the 4x2 cell at (row, col) of a 2D sample array."""
    word = 0
    for y in range(2):
        for x in range(4):
            word |= samples[2 * row + y][4 * col + x] << (8 * (4 * y + x))
    return word


def block_cell_words(samples, size):
    """Cell words of a block in issue order."""
    return [cell_word(samples, row, col) for row, col in cell_positions(size)]


# -----------------------------------------------------------------------------
# SATD, cost and ranking, ime_array interface, sections 5 and 6
# -----------------------------------------------------------------------------

def _hadamard4(values):
    s0 = values[0] + values[1]
    s1 = values[0] - values[1]
    s2 = values[2] + values[3]
    s3 = values[2] - values[3]
    return [s0 + s2, s1 + s3, s0 - s2, s1 - s3]


def satd4(residual):
    """Sum of absolute 4x4 Hadamard coefficients of a 4x4 residual."""
    rows = [_hadamard4(row) for row in residual]
    total = 0
    for x in range(4):
        total += sum(abs(c) for c in _hadamard4([rows[y][x] for y in range(4)]))
    return total


def satd(src, pred):
    """SATD of a block, ime_array interface, section 5.

    src, pred: 2D sample arrays of the same square size (8 or 16).
    """
    size = len(src)
    total = 0
    for top in range(0, size, 4):
        for left in range(0, size, 4):
            residual = [[src[top + y][left + x] - pred[top + y][left + x]
                         for x in range(4)] for y in range(4)]
            total += satd4(residual)
    return total


def cost(satd_value, lam, rate):
    """Cost of a candidate: SATD x 256 + lambda x rate."""
    return satd_value * 256 + lam * rate


def record_word(tag, cand, rank_index, last, cost_value):
    """64-bit output record, ime_array interface, section 6."""
    assert 0 <= cost_value <= COST_NONE
    return ((tag & 0xFF) << 56 | (cand & 0x7F) << 49 | (rank_index & 3) << 47
            | (last & 1) << 46 | cost_value)


def rank(tag, costs):
    """Records of one block.

    tag: block tag.
    costs: dict of enabled candidate -> cost.
    Returns a list of dicts (tag, cand, rank, last, cost, word), best first.
    """
    order = sorted(costs.items(), key=lambda item: (item[1], item[0]))[:RECORDS_MAX]
    if not order:
        order = [(CAND_NONE, COST_NONE)]
    records = []
    for index, (cand, cost_value) in enumerate(order):
        last = int(index == len(order) - 1)
        records.append({
            "tag": tag, "cand": cand, "rank": index, "last": last, "cost": cost_value,
            "word": record_word(tag, cand, index, last, cost_value),
        })
    return records


# -----------------------------------------------------------------------------
# Whole block
# -----------------------------------------------------------------------------

def predict(cand, size, edges, filter_type):
    """Prediction of any candidate 0 to 65."""
    if cand < NUM_DIR:
        return directional(cand, size, edges, filter_type)
    if cand < CAND_FILTER0:
        return nondir(cand, size, edges)
    return filter_intra(cand - CAND_FILTER0, size, edges)


def score_block(size, src, edges, filter_type, mask, lam, rates):
    """Costs of the enabled candidates of one block.

    size: 0 or 1. src: 2D source samples of the block.
    edges, filter_type: from prepare_edges and block_filter_type.
    mask: 66-bit candidate mask. lam: lambda.
    rates: list of 66 rates for this block size.
    Returns (dict cand -> cost, dict cand -> SATD).
    """
    costs = {}
    satds = {}
    for cand in range(NUM_CAND):
        if mask >> cand & 1:
            value = satd(src, predict(cand, size, edges, filter_type))
            satds[cand] = value
            costs[cand] = cost(value, lam, rates[cand])
    return costs, satds


# -----------------------------------------------------------------------------
# Packet stream, ime_array interface, sections 3 to 8
# -----------------------------------------------------------------------------

OP_SOURCE = 1
OP_ABOVE = 2
OP_BLOCK = 3
OP_CONFIG = 4
OP_RATE = 5
MASK_ALL = (1 << NUM_CAND) - 1


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def decode_block(header):
    """BLOCK header fields, ime_array interface, section 3.4."""
    return {
        "tag":          field(header, 115, 108),
        "size":         field(header, 107, 107),
        "tile_x":       field(header, 106, 95),
        "sb_x":         field(header, 94, 92),
        "sb_y":         field(header, 91, 89),
        "have_above":   field(header, 88, 88),
        "have_left":    field(header, 87, 87),
        "above_count":  field(header, 86, 81),
        "left_count":   field(header, 80, 75),
        "above_smooth": field(header, 74, 74),
        "left_smooth":  field(header, 73, 73),
        "top_left":     field(header, 72, 65),
    }


class StreamError(Exception):
    """A stream that the model cannot predict exactly."""


class ArrayModel:
    """Whole-block model of ime_array, fed one input word at a time.

    Packets take effect in arrival order, and each block is scored from the
    state in force when its packet completes. The ordering rules of the
    ime_array interface, section 7, make that the state at header acceptance.

    SRAM contents are tracked as known or unknown. Every entry is unknown
    at power-up, and a write makes it known. A core reset keeps every entry,
    because the bench starts a reset only once the word before it has been
    taken. A block that reads an unknown entry raises StreamError.
    """

    def __init__(self):
        self.source = [[[0] * 64 for _ in range(64)] for _ in range(2)]
        self.above_line = [0] * 4096
        self.rates = [[0] * 256 for _ in range(2)]
        self.written = set()
        self.packet = None
        self.blocks = []
        self.reset_config()

    def reset_config(self):
        self.lam = 0
        self.mask = MASK_ALL
        self.table = 0
        self.bank = 0

    # ---------------------------------------------------------- controls
    def core_reset(self):
        """Core reset: packet and configuration state to reset, SRAMs kept."""
        self.packet = None
        self.reset_config()

    # ---------------------------------------------------------- words
    def feed(self, word):
        """Take one input word. Returns the records of a completed block."""
        if self.packet is None:
            opcode = field(word, 127, 124)
            length = field(word, 123, 116)
            if opcode == OP_CONFIG:
                self.lam = field(word, 115, 100)
                self.table = field(word, 99, 99)
                self.bank = field(word, 98, 98)
                self.mask = field(word, 65, 0)
            self.packet = {"opcode": opcode, "header": word, "length": length, "payload": []}
            if length == 0:
                return self._finish()
            return []

        packet = self.packet
        index = len(packet["payload"])
        packet["payload"].append(word)
        header = packet["header"]
        opcode = packet["opcode"]
        if opcode == OP_SOURCE:
            address = (field(header, 115, 108) + index) & 0xFF
            bank = field(header, 107, 107)
            self._write_source(bank, address, word)
        elif opcode == OP_ABOVE:
            address = (field(header, 115, 108) + index) & 0xFF
            for s in range(16):
                self.above_line[16 * address + s] = field(word, 8 * s + 7, 8 * s)
            self.written.add(("above", address))
        elif opcode == OP_RATE:
            address = (field(header, 115, 108) + index) & 0xFF
            table = field(header, 107, 107)
            self.rates[table][address] = field(word, 31, 0)
            self.written.add(("rate", table, address))
        if len(packet["payload"]) == packet["length"]:
            return self._finish()
        return []

    def _write_source(self, bank, address, word):
        row_pair = address >> 4
        col = address & 15
        for half in range(2):
            cell = field(word, 64 * half + 63, 64 * half)
            row = 2 * row_pair + half
            for y in range(2):
                for x in range(4):
                    self.source[bank][2 * row + y][4 * col + x] = field(cell, 8 * (4 * y + x) + 7,
                                                                        8 * (4 * y + x))
        self.written.add(("source", bank, address))

    def _finish(self):
        packet = self.packet
        self.packet = None
        if packet["opcode"] != OP_BLOCK:
            return []
        return self._score(packet)

    def _require(self, key, what):
        if key not in self.written:
            raise StreamError(f"block reads unknown {what} {key}")

    def _score(self, packet):
        block = decode_block(packet["header"])
        size = block["size"]
        w = block_width(size)
        if len(packet["payload"]) != w // 8:
            raise StreamError("BLOCK length does not match its size")
        left = []
        for word in packet["payload"]:
            left += [field(word, 8 * s + 7, 8 * s) for s in range(16)]

        # source cells of the block
        top = 8 * block["sb_y"]
        first = 8 * block["sb_x"]
        if size and (block["sb_x"] & 1 or block["sb_y"] & 1):
            raise StreamError("16x16 block at an odd superblock position")
        for r in range(top // 2, (top + w) // 2):
            for c in range(first // 4, (first + w) // 4):
                self._require(("source", self.bank, (r >> 1) << 4 | c), "source word")
        src = [row[first:first + w] for row in self.source[self.bank][top:top + w]]

        # above samples that the edges use
        if block["have_above"]:
            count = block["above_count"]
            if not 1 <= count <= 2 * w or count > 4096 - block["tile_x"]:
                raise StreamError("above_count out of range")
            for i in range(count):
                self._require(("above", (block["tile_x"] + i) >> 4), "above word")
        if block["have_left"] and not 1 <= block["left_count"] <= 2 * w:
            raise StreamError("left_count out of range")
        if block["tile_x"] % w:
            raise StreamError("tile_x not aligned to the block")

        # rates of the enabled candidates
        for cand in range(NUM_CAND):
            if self.mask >> cand & 1:
                self._require(("rate", self.table, cand), "rate entry")
        entries = self.rates[self.table][:NUM_CAND]
        rates = [(entry >> 16 if size else entry) & 0xFFFF for entry in entries]

        edges = prepare_edges(block, self.above_line, left)
        costs, _ = score_block(size, src, edges, block_filter_type(block), self.mask,
                               self.lam, rates)
        records = rank(block["tag"], costs)
        self.blocks.append({"tag": block["tag"], "size": size, "mask": self.mask,
                            "cycles": block_cycles(size, self.mask), "records": len(records)})
        return records


def read_hex(path):
    """(code, value) items of a case file, comments skipped."""
    items = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                items.append((int(line[0], 16), int(line[1:], 16)))
    return items


def replay(in_path):
    """out.hex items that a case's in.hex gives, through a fresh model."""
    model = ArrayModel()
    out = []
    for code, word in read_hex(in_path):
        if code == 0:
            out += [(0, record["word"]) for record in model.feed(word)]
        elif code == 1:
            out.append((1, 0))
        elif code in (2, 4):
            model.core_reset()
            out.append((2, 0))
        elif code == 5:
            out.append((5, 0))
    return out


# -----------------------------------------------------------------------------
# Self test
# -----------------------------------------------------------------------------

def check_derivative_table(table):
    """Nonzero entries are exactly the angles in use and fall with the angle."""
    used = set()
    for cand in range(NUM_DIR):
        angle = cand_angle(cand)
        if angle < 90:
            used.add(angle)
        elif 90 < angle < 180:
            used.update((180 - angle, angle - 90))
        elif angle > 180:
            used.add(270 - angle)
    nonzero = [index for index, value in enumerate(table) if value]
    assert len(table) == 90, "derivative table length"
    assert set(nonzero) == used and len(used) == 27, "derivative entries and angles differ"
    values = [table[index] for index in nonzero]
    assert all(a > b for a, b in zip(values, values[1:])), "derivatives do not fall with the angle"
    assert table[45] == 64, "derivative at 45 degrees is not 64"
    assert max(values) < 1024, "derivative wider than 10 bits"

    # entries approximate 64 / tan(angle), so complementary pairs multiply
    # to about 64 x 64; the pairs below 9 degrees are limited to 10 bits
    for angle in nonzero:
        assert abs(math.degrees(math.atan2(64, table[angle])) - angle) < 1.0, (
            f"derivative at {angle} is off its angle")
        if 9 <= angle <= 81:
            product = table[angle] * table[90 - angle]
            assert abs(product - 4096) < 0.015 * 4096, f"derivatives at {angle} and {90 - angle}"


def check_weight_tables(tables):
    """Smooth weights start at 255, fall strictly and follow their quadratic.

    The weights of size n are 256 / n times a quadratic that falls from n to
    1 over the n positions, rounded, with the first capped at 255.
    """
    for size, weights in tables.items():
        assert len(weights) == size, f"weights of {size} have the wrong length"
        assert weights[0] == 255, f"weights of {size} do not start at 255"
        assert all(a > b for a, b in zip(weights, weights[1:])), f"weights of {size} do not fall"
        for i, weight in enumerate(weights):
            curve = 1 + (size - 1) * ((size - 1 - i) / (size - 1)) ** 2
            assert weight == min(255, round(256 / size * curve)), f"weight {i} of {size}"


def check_filter_taps(taps):
    """Every filter intra tap row sums to 16; p0 is never positive."""
    assert len(taps) == 5, "five filter intra modes"
    for mode, rows in enumerate(taps):
        assert len(rows) == 8, f"mode {mode} has {len(rows)} rows"
        for k, row in enumerate(rows):
            assert len(row) == 7, f"mode {mode} row {k} length"
            assert sum(row) == 16, f"mode {mode} row {k} sums to {sum(row)}"
            assert row[0] <= 0, f"mode {mode} row {k} corner tap is positive"


def check_edge_kernel(kernel):
    """Edge kernels sum to 16 and are symmetric."""
    assert len(kernel) == 3, "three strengths"
    for row in kernel:
        assert sum(row) == 16 and row == row[::-1], f"edge kernel {row}"


def check_strength_rules():
    """Strength never falls as d grows, and the known corners hold."""
    for filter_type in (0, 1):
        for wh in (8, 12, 16, 24, 32, 64):
            levels = [edge_strength(wh // 2, wh // 2, filter_type, d) for d in range(0, 91)]
            assert all(a <= b for a, b in zip(levels, levels[1:])), "strength falls with d"
            assert levels[0] == 0, "strength at d = 0"
    assert edge_strength(8, 8, 0, 39) == 0 and edge_strength(8, 8, 0, 40) == 1
    assert edge_strength(16, 16, 0, 3) == 1 and edge_strength(16, 16, 0, 4) == 2
    assert edge_strength(16, 16, 0, 32) == 3 and edge_strength(8, 8, 1, 48) == 2
    assert edge_strength(16, 16, 1, 1) == 3
    assert use_upsample(8, 8, 0, 39) == 1 and use_upsample(8, 8, 0, 40) == 0
    assert use_upsample(8, 8, 1, 10) == 0 and use_upsample(16, 16, 0, 10) == 0
    assert use_upsample(8, 8, 0, 0) == 0


def random_edges(rng, size, have_above, have_left, style):
    """Random Edges for the checks and the case generator.

    style: 'noise' (uniform), 'smooth' (a slow ramp), 'flat', or 'extreme'
    (only 0 and 255).
    """
    w = block_width(size)
    line = [0] * 4096
    tile_x = rng.randrange(0, 4096 - 2 * w + 1, w)
    left = [0] * (2 * w)
    if style == "noise":
        samples = [rng.randrange(256) for _ in range(4 * w + 1)]
    elif style == "smooth":
        start = rng.randrange(256)
        slope = rng.uniform(-6, 6)
        samples = [clip1(int(start + slope * (n - 2 * w)) + rng.randrange(-3, 4))
                   for n in range(4 * w + 1)]
    elif style == "flat":
        samples = [rng.randrange(256)] * (4 * w + 1)
    else:
        samples = [rng.choice((0, 255)) for _ in range(4 * w + 1)]
    for i in range(2 * w):
        line[tile_x + i] = samples[i]
        left[i] = samples[2 * w + 1 + i]
    block = {
        "size": size, "tile_x": tile_x, "have_above": have_above,
        "have_left": have_left, "above_count": rng.randint(1, 2 * w),
        "left_count": rng.randint(1, 2 * w), "top_left": samples[2 * w],
    }
    if rng.random() < 0.5:
        block["above_count"] = 2 * w
        block["left_count"] = 2 * w
    return prepare_edges(block, line, left)


def _expect_failure(check, *arguments):
    try:
        check(*arguments)
    except AssertionError:
        return True
    return False


def selftest(trials=6, seed=1):
    """Run every check. Returns the number of failures."""
    failures = []

    def run(name, function, *arguments):
        try:
            function(*arguments)
            print(f"pass  {name}")
        except (AssertionError, KeyError) as error:
            failures.append(name)
            print(f"FAIL  {name}: {error!r}")

    # tables, each check also shown to fail on a damaged copy
    def tables():
        check_derivative_table(DR_INTRA_DERIVATIVE)
        check_weight_tables(SM_WEIGHTS)
        check_filter_taps(FILTER_INTRA_TAPS)
        check_edge_kernel(INTRA_EDGE_KERNEL)
        check_strength_rules()

        bad_derivative = list(DR_INTRA_DERIVATIVE)
        bad_derivative[58] = 41
        bad_weights = {8: list(SM_WEIGHTS[8]), 16: list(SM_WEIGHTS[16])}
        bad_weights[16][4] = 146
        bad_taps = [[list(row) for row in rows] for rows in FILTER_INTRA_TAPS]
        bad_taps[4][5][1] = 0
        bad_kernel = [list(row) for row in INTRA_EDGE_KERNEL]
        bad_kernel[1] = [0, 5, 5, 6, 0]
        assert _expect_failure(check_derivative_table, bad_derivative), "derivative check blind"
        assert _expect_failure(check_weight_tables, bad_weights), "weight check blind"
        assert _expect_failure(check_filter_taps, bad_taps), "tap check blind"
        assert _expect_failure(check_edge_kernel, bad_kernel), "kernel check blind"

    run("tables", tables)

    # known answers
    def known_answers():
        rng = random.Random(seed)
        for size in (0, 1):
            w = block_width(size)
            edges = random_edges(rng, size, 1, 1, "noise")
            vertical = directional(3, size, edges, 0)
            horizontal = directional(10, size, edges, 0)
            assert vertical == [edges.above[1:w + 1]] * w, "V_PRED is not AboveRow"
            assert horizontal == [[edges.left[i + 1]] * w for i in range(w)], "H_PRED"
            flat = Edges([77] * (2 * w + 1), [77] * (2 * w + 1), 1, 1)
            for cand in range(NUM_CAND):
                assert predict(cand, size, flat, 0) == [[77] * w] * w, f"flat {CAND_NAMES[cand]}"
            dc = nondir(CAND_DC, size, Edges([0] + [10] * 2 * w, [0] + [30] * 2 * w, 1, 1))
            assert dc[0][0] == 20, "DC of 10 and 30"
            dc = nondir(CAND_DC, size, Edges([0] + [10] * 2 * w, [0] + [31] * 2 * w, 0, 1))
            assert dc[0][0] == 31, "DC with left only"
            dc = nondir(CAND_DC, size, Edges([0] * (2 * w + 1), [0] * (2 * w + 1), 0, 0))
            assert dc[0][0] == 128, "DC without neighbours"
        # 7.11.2.12 strength 1 on a step: (4*0 + 8*0 + 4*16) / 16 = 4
        line = {-1: 0, 0: 0, 1: 16, 2: 16, 3: 16}
        filter_edge(line, 5, 1)
        assert [line[i] for i in range(4)] == [4, 12, 16, 16], f"edge filter {line}"
        # 7.11.2.11 on a ramp doubles the sample count exactly
        line = {i: 2 * i + 10 for i in range(-1, 8)}
        upsample_edge(line, 8)
        assert [line[i] for i in range(-2, 15)] == [8] + list(range(9, 25)), f"upsample {line}"
        # Hadamard: a lone residual d gives 16 coefficients of magnitude d
        residual = [[0] * 4 for _ in range(4)]
        residual[2][1] = -7
        assert satd4(residual) == 16 * 7
        assert satd4([[5] * 4 for _ in range(4)]) == 80
        # explicit matrix product against the butterflies
        matrix = [[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]]
        for _ in range(50):
            residual = [[rng.randint(-255, 255) for _ in range(4)] for _ in range(4)]
            product = [[sum(matrix[a][y] * residual[y][x] * matrix[b][x]
                            for y in range(4) for x in range(4))
                        for b in range(4)] for a in range(4)]
            assert satd4(residual) == sum(abs(v) for row in product for v in row)
        worst = satd([[255] * 16] * 16, [[0] * 16] * 16)
        assert worst < 1 << 20, "SATD overflows the 20-bit result"

    run("known answers", known_answers)

    # lanes against the whole-block model
    def lanes():
        rng = random.Random(seed + 1)
        checked = 0
        for size in (0, 1):
            for have_above in (0, 1):
                for have_left in (0, 1):
                    for style in ("noise", "smooth", "extreme", "noise") * max(1, trials // 4):
                        edges = random_edges(rng, size, have_above, have_left, style)
                        for filter_type in (0, 1):
                            for cand in range(NUM_DIR):
                                beat = lane_beat(cand, size, edges, filter_type)
                                expected = directional(cand, size, edges, filter_type)
                                assert lane_predict(beat) == expected, (
                                    f"lane differs: cand {cand} size {size} type {filter_type}")
                                checked += 1
        print(f"      {checked} lane predictions checked")

        # a damaged window must be caught
        edges = random_edges(rng, 1, 1, 1, "noise")
        beat = lane_beat(21, 1, edges, 0)
        damaged = dict(beat, window=list(beat["window"]))
        index = beat["used"][len(beat["used"]) // 2]
        damaged["window"][index] ^= 0x55
        assert lane_predict(damaged) != directional(21, 1, edges, 0), "damaged window not seen"

    run("lane view", lanes)

    # zones, upsampling and window use
    def beats():
        rng = random.Random(seed + 2)
        edges = random_edges(rng, 0, 1, 1, "noise")
        seen = set()
        for size in (0, 1):
            edges = random_edges(rng, size, 1, 1, "noise")
            for filter_type in (0, 1):
                for cand in range(NUM_DIR):
                    beat = lane_beat(cand, size, edges, filter_type)
                    seen.add((size, filter_type, beat["up_above"], beat["up_left"]))
                    assert len(beat["window"]) == WINDOW
                    assert all(0 <= v <= 255 for v in beat["window"])
                    assert len(beat["used"]) <= 34, f"cand {cand} reads too many samples"
                    if size == 1 or filter_type == 1:
                        assert not beat["up_above"] and not beat["up_left"]
        assert (0, 0, 1, 0) in seen and (0, 0, 0, 1) in seen, "upsampling never selected"

    run("beats", beats)

    # non-directional and filter intra views
    def generators():
        rng = random.Random(seed + 3)
        for size in (0, 1):
            for have_above in (0, 1):
                for have_left in (0, 1):
                    for style in ("noise", "smooth", "extreme"):
                        edges = random_edges(rng, size, have_above, have_left, style)
                        window = nondir_window(edges)
                        for cand in range(CAND_DC, CAND_FILTER0):
                            assert (nondir_from_window(cand, size, window, have_above, have_left)
                                    == nondir(cand, size, edges)), f"window view {cand}"
                        for mode in range(5):
                            assert (filter_intra_from_window(mode, size, window)
                                    == filter_intra(mode, size, edges)), f"filter intra {mode}"
        edges = random_edges(rng, 1, 1, 1, "noise")
        window = nondir_window(edges)
        window[17 + 15] ^= 0x80
        assert nondir_from_window(CAND_SMOOTH, 1, window, 1, 1) != nondir(CAND_SMOOTH, 1, edges)

    run("generator views", generators)

    # ranking
    def ranking():
        records = rank(9, {5: 100, 3: 100, 60: 50, 12: 100, 1: 200})
        assert [r["cand"] for r in records] == [60, 3, 5, 12], "tie order"
        assert [r["last"] for r in records] == [0, 0, 0, 1]
        records = rank(200, {})
        assert len(records) == 1
        assert records[0]["word"] == 200 << 56 | 127 << 49 | 1 << 46 | COST_NONE
        records = rank(1, {7: 3})
        assert records[0]["word"] == 1 << 56 | 7 << 49 | 1 << 46 | 3
        assert passes((1 << NUM_CAND) - 1) == 19 and block_cycles(1, (1 << NUM_CAND) - 1) == 608
        assert block_cycles(0, (1 << NUM_CAND) - 1) == 152
        assert passes(1 << CAND_FILTER0) == 5 and passes(0) == 0
        assert cell_positions(1)[:5] == [(0, 0), (1, 0), (0, 1), (1, 1), (0, 2)]
        assert cell_positions(0)[4:6] == [(2, 0), (3, 0)]

    run("ranking and cells", ranking)

    # packet stream
    def stream():
        rng = random.Random(seed + 4)
        image = [[rng.randrange(256) for _ in range(64)] for _ in range(64)]
        line = [rng.randrange(256) for _ in range(4096)]
        left = [rng.randrange(256) for _ in range(32)]
        rates = [rng.randrange(1 << 32) for _ in range(NUM_CAND)]

        def header(opcode, length, fields):
            return opcode << 124 | length << 116 | fields

        def samples(values):
            return sum(v << (8 * s) for s, v in enumerate(values))

        setup = [header(OP_SOURCE, 255, 1 << 107)]
        for address in range(255):
            low = cell_word(image, 2 * (address >> 4), address & 15)
            high = cell_word(image, 2 * (address >> 4) + 1, address & 15)
            setup.append(high << 64 | low)
        setup.append(header(OP_ABOVE, 2, 100 << 108))
        setup += [samples(line[1600:1616]), samples(line[1616:1632])]
        setup.append(header(OP_RATE, NUM_CAND, 1 << 107))
        setup += [rate | rng.getrandbits(96) << 32 for rate in rates]
        setup.append(header(9, 2, 0))
        setup += [header(OP_BLOCK, 0, 0), header(OP_CONFIG, 0, 0)]
        setup.append(header(OP_CONFIG, 0, 77 << 100 | 1 << 99 | 1 << 98 | 0x3F << 56 | 0xFF))
        block = (5 << 108 | 1 << 107 | 1600 << 95 | 2 << 92 | 4 << 89 | 1 << 88 | 1 << 87
                 | 29 << 81 | 32 << 75 | 1 << 74 | 66 << 65)
        words = setup + [header(OP_BLOCK, 2, block), samples(left[:16]), samples(left[16:])]

        model = ArrayModel()
        records = []
        for word in words:
            records += model.feed(word)
        fields = decode_block(words[-3])
        edges = prepare_edges(fields, line, left)
        src = [row[16:32] for row in image[32:48]]
        costs, _ = score_block(1, src, edges, 1, 0x3F << 56 | 0xFF, 77, [r >> 16 for r in rates])
        assert records == rank(5, costs), "stream records differ from the direct score"
        assert [r["cand"] for r in records] == [r["cand"] for r in rank(5, costs)]

        # a block on the unwritten bank 0 must be refused
        model.feed(header(OP_CONFIG, 0, 1 << 99 | 0xFF))
        try:
            model.feed(header(OP_BLOCK, 2, block))
            model.feed(0)
            model.feed(0)
            raise AssertionError("block on an unwritten bank was scored")
        except StreamError:
            pass

        # a packet cut by a core reset keeps the writes of its words so far
        model.packet = None
        entry = model.rates[1][4]
        model.feed(header(OP_RATE, 2, 3 << 108 | 1 << 107))
        model.feed(1234)
        model.core_reset()
        assert model.rates[1][3] == 1234 and ("rate", 1, 3) in model.written
        assert model.rates[1][4] == entry and model.packet is None
        assert model.mask == MASK_ALL and model.lam == 0 and model.table == 0 and model.bank == 0

    run("packet stream", stream)

    print(f"{7 - len(failures)} passed, {len(failures)} failed")
    return len(failures)


def main(argv):
    if len(argv) >= 2 and argv[1] == "selftest":
        trials = int(argv[2]) if len(argv) >= 3 else 8
        return 1 if selftest(trials) else 0
    if len(argv) == 3 and argv[1] == "replay":
        for code, value in replay(argv[2]):
            print(f"{code:x}{value:016x}")
        return 0
    print("usage: ime_model.py selftest [trials] | replay IN_HEX", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
