import sys

import numpy as np

FRAME_WIDTH = 1024
MAX_LINES = 512
MAX_KEYPOINTS = 256
MAP_ENTRIES = 512
HYPOTHESES = 64
BORDER = 16

LFSR_MASK = 0xB400
DEFAULT_SEED = 0xACE1

FRACTION_BITS = 22
ONE = 1 << FRACTION_BITS
COEFFICIENT_MIN = -(1 << 23)
COEFFICIENT_MAX = (1 << 23) - 1
IDENTITY = (ONE, 0, 0, 0, ONE, 0)

RESET_REGISTERS = {
    "CONTROL": 0,
    "VESSEL_THRESHOLD": 64,
    "MATCH_WINDOW": 0x00400040,
    "MATCH_DISTANCE": 8,
    "INLIER_TOLERANCE": 2,
    "RANSAC_SEED": 0xACE1,
}

OUTCOME_REGISTERED = 0
OUTCOME_BAD = 1
OUTCOME_OVERRUN = 2
OUTCOME_IGNORED = 3

WEIGHTS = (1, 4, 6, 4, 1)

_POPCOUNT_BYTE = np.array([bin(value).count("1") for value in range(256)], dtype=np.int64)


# hessian filter

def hessian(pixels):
    """Return Dxx, Dyy, Dxy, det, tr, r and v over the frame.

    Values are given where the 5 x 5 window lies inside the frame
    (2 <= x <= 1021, 2 <= y <= lines - 3) and are 0 elsewhere.
    """
    p = np.asarray(pixels, dtype=np.int64)
    lines, width = p.shape
    shape = (lines, width)
    dxx = np.zeros(shape, dtype=np.int64)
    dyy = np.zeros(shape, dtype=np.int64)
    dxy = np.zeros(shape, dtype=np.int64)
    if lines >= 5:
        columns = slice(2, width - 2)
        rows = slice(2, lines - 2)

        across = np.zeros(shape, dtype=np.int64)
        across[:, columns] = p[:, :-4] - 2 * p[:, 2:-2] + p[:, 4:]
        down = np.zeros(shape, dtype=np.int64)
        down[rows, :] = p[:-4, :] - 2 * p[2:-2, :] + p[4:, :]
        slope = np.zeros(shape, dtype=np.int64)
        slope[:, columns] = p[:, 3:-1] + p[:, 4:] - p[:, 1:-3] - p[:, :-4]

        for offset, weight in zip(range(-2, 3), WEIGHTS):
            dxx[rows, columns] += weight * across[2 + offset:lines - 2 + offset, columns]
            dyy[rows, columns] += weight * down[rows, 2 + offset:width - 2 + offset]
        dxy[rows, columns] = 2 * (slope[3:lines - 1, columns] + slope[4:, columns]
                                  - slope[1:lines - 3, columns] - slope[:lines - 4, columns])

    det = dxx * dyy - dxy * dxy
    tr = dxx + dyy
    r = det - (tr * tr) // 16
    v = np.where((tr > 0) & (r > 0), np.minimum(255, r // 1024), 0)
    return {"dxx": dxx, "dyy": dyy, "dxy": dxy, "det": det, "tr": tr, "r": r, "v": v}


# bifurcation detector

def keypoint_candidates(v, lines, threshold):
    """Every position that passes the keypoint rule, in raster order, uncapped."""
    v = np.asarray(v, dtype=np.int64)
    top = BORDER
    bottom = min(495, lines - 4)
    left = BORDER
    right = FRAME_WIDTH - 1 - BORDER
    if bottom < top:
        return np.zeros((0, 2), dtype=np.int64)

    def shifted(dx, dy):
        return v[top + dy:bottom + 1 + dy, left + dx:right + 1 + dx]

    centre = shifted(0, 0)
    keep = centre > threshold
    for dx, dy in ((-1, -1), (0, -1), (1, -1), (-1, 0)):
        keep &= centre > shifted(dx, dy)
    for dx, dy in ((1, 0), (-1, 1), (0, 1), (1, 1)):
        keep &= centre >= shifted(dx, dy)
    ys, xs = np.nonzero(keep)
    return np.stack([xs + left, ys + top], axis=1).astype(np.int64)


def keypoints(v, lines, threshold):
    """Kept keypoints (x, y) in raster order, at most 256."""
    return keypoint_candidates(v, lines, threshold)[:MAX_KEYPOINTS]


def descriptor(pixels, x, y):
    p = np.asarray(pixels, dtype=np.int64)

    def c(dx, dy):
        return p[y + dy, x + dx]

    word = 0
    for k in range(11):
        if c(k - 5, 0) > c(k - 5, -1):
            word |= 1 << k
    for k in range(11):
        if c(k - 5, 0) > c(k - 5, 1):
            word |= 1 << (11 + k)
    for k in range(10):
        if c(k - 5, 0) > c(k - 4, 0):
            word |= 1 << (22 + k)
    return word


def descriptors(pixels, positions):
    return [descriptor(pixels, int(x), int(y)) for x, y in positions]


# keypoint table and reference map

def keypoint_word1(v_value, x, y):
    return (int(v_value) << 19) | (int(y) << 10) | int(x)


def map_word1(x, y, valid=True):
    return ((1 << 31) if valid else 0) | (int(y) << 10) | int(x)


def match_word(distance, map_x, map_y):
    return (1 << 31) | (int(distance) << 25) | (int(map_y) << 10) | int(map_x)


def popcount32(words):
    words = np.asarray(words, dtype=np.uint64)
    total = np.zeros(words.shape, dtype=np.int64)
    for shift in (0, 8, 16, 24):
        total += _POPCOUNT_BYTE[((words >> np.uint64(shift)) & np.uint64(0xFF)).astype(np.int64)]
    return total


# matcher

def matcher(query_descriptors, query_positions, map_words, window_x, window_y, max_distance):
    """Match words for each keypoint and the number matched."""
    count = len(query_descriptors)
    if count == 0:
        return [], 0
    map_words = np.asarray(map_words, dtype=np.uint64).reshape(MAP_ENTRIES, 2)
    map_descriptor = map_words[:, 0]
    map_x = (map_words[:, 1] & np.uint64(0x3FF)).astype(np.int64)
    map_y = ((map_words[:, 1] >> np.uint64(10)) & np.uint64(0x1FF)).astype(np.int64)
    map_valid = ((map_words[:, 1] >> np.uint64(31)) & np.uint64(1)).astype(bool)

    queries = np.asarray(query_descriptors, dtype=np.uint64)
    positions = np.asarray(query_positions, dtype=np.int64).reshape(count, 2)
    distance = popcount32(queries[:, None] ^ map_descriptor[None, :])
    candidate = (map_valid[None, :]
                 & (np.abs(map_x[None, :] - positions[:, 0:1]) <= window_x)
                 & (np.abs(map_y[None, :] - positions[:, 1:2]) <= window_y))
    masked = np.where(candidate, distance, 64)
    best = np.argmin(masked, axis=1)

    words = []
    for n in range(count):
        entry = int(best[n])
        nearest = int(masked[n, entry])
        if candidate[n, entry] and nearest <= max_distance:
            words.append(match_word(nearest, map_x[entry], map_y[entry]))
        else:
            words.append(0)
    matched = sum(1 for word in words if word >> 31)
    return words, matched


# draws

def lfsr_step(state):
    bit = state & 1
    state >>= 1
    if bit:
        state ^= LFSR_MASK
    return state


def lfsr_start(seed):
    seed &= 0xFFFF
    return seed if seed else DEFAULT_SEED


def distinct_ranks(r0, r1, r2):
    s0 = r0
    s1 = r1 + (1 if r1 >= s0 else 0)
    low = min(s0, s1)
    high = max(s0, s1)
    t = r2
    if t >= low:
        t += 1
    if t >= high:
        t += 1
    return s0, s1, t


def draw(state, matches):
    """Three draws: returns the new LFSR state and the ranks s0, s1, s2."""
    raw = []
    for j in range(3):
        state = lfsr_step(state)
        raw.append((state * (matches - j)) >> 16)
    return state, distinct_ranks(*raw)


# solver

def div(numerator, divisor):
    sign = -1 if (numerator < 0) != (divisor < 0) else 1
    return sign * ((abs(numerator) << FRACTION_BITS) // abs(divisor))


def rnd(value):
    return (value + (1 << 10)) >> 11


def solve(frame_points, map_points):
    """Affine fit through three matches.

    Returns (coefficients, degenerate). Coefficients are the exact integers
    before any range check, or None when det is 0.
    """
    (x0, y0), (x1, y1), (x2, y2) = frame_points
    (u0, v0), (u1, v1), (u2, v2) = map_points
    dx1 = x1 - x0
    dy1 = y1 - y0
    dx2 = x2 - x0
    dy2 = y2 - y0
    du1 = u1 - u0
    du2 = u2 - u0
    dv1 = v1 - v0
    dv2 = v2 - v0
    det = dx1 * dy2 - dx2 * dy1
    if det == 0:
        return None, True
    na = du1 * dy2 - du2 * dy1
    nb = dx1 * du2 - dx2 * du1
    nd = dv1 * dy2 - dv2 * dy1
    ne = dx1 * dv2 - dx2 * dv1
    a = div(na, det)
    b = div(nb, det)
    d = div(nd, det)
    e = div(ne, det)
    c = rnd(u0 * ONE - a * x0 - b * y0)
    f = rnd(v0 * ONE - d * x0 - e * y0)
    coefficients = (a, b, c, d, e, f)
    overflow = any(value < COEFFICIENT_MIN or value > COEFFICIENT_MAX for value in coefficients)
    return coefficients, overflow


# verify

def verify(coefficients, frame_x, frame_y, map_x, map_y, matched, tolerance):
    a, b, c, d, e, f = coefficients
    x = np.asarray(frame_x, dtype=np.int64)
    y = np.asarray(frame_y, dtype=np.int64)
    u = np.asarray(map_x, dtype=np.int64)
    v = np.asarray(map_y, dtype=np.int64)
    px = ((a * x + b * y + (1 << 10)) >> 11) + c
    py = ((d * x + e * y + (1 << 10)) >> 11) + f
    limit = tolerance << 11
    inlier = (np.asarray(matched, dtype=bool)
              & (np.abs(px - (u << 11)) <= limit)
              & (np.abs(py - (v << 11)) <= limit))
    return int(np.count_nonzero(inlier))


# ransac

def ransac(table, keypoint_count, seed, tolerance):
    """Run the 64 hypotheses over the keypoint table after matching.

    table holds (word0, word1) for each entry below keypoint_count.
    Returns the selected coefficients, its count and the hypotheses.
    """
    word0 = np.array([entry[0] for entry in table[:keypoint_count]], dtype=np.int64)
    word1 = np.array([entry[1] for entry in table[:keypoint_count]], dtype=np.int64)
    matched = (word0 >> 31) & 1
    map_x = word0 & 0x3FF
    map_y = (word0 >> 10) & 0x1FF
    frame_x = word1 & 0x3FF
    frame_y = (word1 >> 10) & 0x1FF
    matched_entries = [n for n in range(keypoint_count) if matched[n]]
    total = len(matched_entries)

    hypotheses = []
    if total < 3:
        return IDENTITY, 0, hypotheses

    state = lfsr_start(seed)
    for _ in range(HYPOTHESES):
        state, ranks = draw(state, total)
        samples = tuple(matched_entries[rank] for rank in ranks)
        frame_points = [(int(frame_x[n]), int(frame_y[n])) for n in samples]
        map_points = [(int(map_x[n]), int(map_y[n])) for n in samples]
        coefficients, degenerate = solve(frame_points, map_points)
        count = None
        if not degenerate:
            count = verify(coefficients, frame_x, frame_y, map_x, map_y, matched, tolerance)
        hypotheses.append({
            "ranks": ranks,
            "samples": samples,
            "coefficients": coefficients,
            "degenerate": degenerate,
            "count": count,
        })
    best, best_count = best_select(hypotheses)
    return best, best_count, hypotheses


def best_select(hypotheses):
    best = IDENTITY
    best_count = 0
    for hypothesis in hypotheses:
        if not hypothesis["degenerate"] and hypothesis["count"] > best_count:
            best = hypothesis["coefficients"]
            best_count = hypothesis["count"]
    return best, best_count


# frame

def register_fields(registers):
    merged = dict(RESET_REGISTERS)
    merged.update(registers)
    window = merged["MATCH_WINDOW"]
    return {
        "threshold": merged["VESSEL_THRESHOLD"] & 0xFF,
        "window_x": window & 0x3FF,
        "window_y": (window >> 16) & 0x1FF,
        "max_distance": merged["MATCH_DISTANCE"] & 0x3F,
        "tolerance": merged["INLIER_TOLERANCE"] & 0xFF,
        "seed": merged["RANSAC_SEED"] & 0xFFFF,
    }


def register_frame(pixels, lines, map_words, registers):
    """Detection, matching and RANSAC of one accepted, good frame."""
    fields = register_fields(registers)
    pixels = np.asarray(pixels)[:lines]
    filtered = hessian(pixels)
    v = filtered["v"]
    positions = keypoints(v, lines, fields["threshold"])
    keypoint_count = len(positions)
    query = descriptors(pixels, positions)
    words, matches = matcher(query, positions, map_words, fields["window_x"],
                             fields["window_y"], fields["max_distance"])
    table = [(words[n], keypoint_word1(v[y, x], x, y)) for n, (x, y) in enumerate(positions)]
    coefficients, inliers, hypotheses = ransac(table, keypoint_count, fields["seed"],
                                               fields["tolerance"])
    return {
        "K": keypoint_count,
        "M": matches,
        "positions": positions,
        "descriptors": query,
        "table": table,
        "coefficients": coefficients,
        "inliers": inliers,
        "hypotheses": hypotheses,
    }


def frame_outcome(lines, line_lengths=None, registers=None):
    """Outcome of a frame on its own: ignored, bad or registered.

    line_lengths maps a line index to the pixels sent on it, for lines that
    are not 1,024 pixels long. Overrun depends on timing and is not modelled.
    """
    merged = dict(RESET_REGISTERS)
    merged.update(registers or {})
    control = merged["CONTROL"]
    if not (control & 1) or not (control & 2):
        return OUTCOME_IGNORED
    if lines > MAX_LINES:
        return OUTCOME_BAD
    for length in (line_lengths or {}).values():
        if length != FRAME_WIDTH:
            return OUTCOME_BAD
    return OUTCOME_REGISTERED


def process_frame(pixels, lines, map_words, registers, line_lengths=None):
    """Outcome and, for a registered frame, its result."""
    outcome = frame_outcome(lines, line_lengths, registers)
    if outcome != OUTCOME_REGISTERED:
        return {"outcome": outcome}
    result = register_frame(pixels, lines, map_words, registers)
    result["outcome"] = outcome
    return result


# case files

def read_words(path):
    with open(path) as lines:
        return [int(line, 16) for line in lines if line.strip()]


def run_case_frame(folder, number):
    """Run frame `number` of a case folder written by make_cases.py."""
    record = read_words("%s/frames.hex" % folder)[32 * number:32 * number + 32]
    lines = record[0]
    pixels = np.array(read_words("%s/frame%d.hex" % (folder, number)), dtype=np.uint8).reshape(lines, FRAME_WIDTH)
    registers = {
        "CONTROL": 3,
        "VESSEL_THRESHOLD": record[3],
        "MATCH_WINDOW": record[4],
        "MATCH_DISTANCE": record[5],
        "INLIER_TOLERANCE": record[6],
        "RANSAC_SEED": record[7],
    }
    line_lengths = None if record[1] == 0xFFFFFFFF else {record[1]: record[2]}
    return process_frame(pixels, lines, read_words("%s/map.hex" % folder), registers, line_lengths)


def main(arguments):
    if len(arguments) != 2:
        print("usage: genoa_model.py CASE_FOLDER FRAME")
        return 2
    result = run_case_frame(arguments[0], int(arguments[1]))
    print("outcome", result["outcome"])
    if result["outcome"] != OUTCOME_REGISTERED:
        return 0
    print("K", result["K"], "M", result["M"])
    print("coefficients", " ".join(str(value) for value in result["coefficients"]), "inliers", result["inliers"])
    for number, hypothesis in enumerate(result["hypotheses"]):
        coefficients = hypothesis["coefficients"]
        print("%2d ranks %-15s samples %-15s %s %s %s" % (
            number, hypothesis["ranks"], hypothesis["samples"],
            "degenerate" if hypothesis["degenerate"] else "valid     ",
            "-" if coefficients is None else " ".join(str(value) for value in coefficients),
            "-" if hypothesis["count"] is None else hypothesis["count"]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
