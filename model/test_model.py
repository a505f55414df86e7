from pathlib import Path

import numpy as np

import genoa_model as model


def flat(lines=48, value=150):
    return np.full((lines, model.FRAME_WIDTH), value, dtype=np.uint8)


def test_lfsr_first_steps():
    state = model.lfsr_start(0)
    assert state == 0xACE1
    steps = []
    for _ in range(6):
        state = model.lfsr_step(state)
        steps.append(state)
    assert steps == [0xE270, 0x7138, 0x389C, 0x1C4E, 0x0E27, 0xB313]


def test_seed_register_loads_lfsr():
    assert model.lfsr_start(0x1234) == 0x1234
    assert model.lfsr_start(0x10000) == 0xACE1


def test_draw_from_reset_seed():
    # states 0xE270, 0x7138, 0x389C give raw ranks 8, 3, 1 below 10, 9, 8
    state, ranks = model.draw(0xACE1, 10)
    assert state == 0x389C
    assert ranks == (8, 3, 1)


def test_rank_adjustment():
    assert model.distinct_ranks(2, 2, 2) == (2, 3, 4)
    assert model.distinct_ranks(5, 0, 0) == (5, 0, 1)
    assert model.distinct_ranks(0, 0, 0) == (0, 1, 2)
    assert model.distinct_ranks(3, 1, 1) == (3, 1, 2)


def test_draw_takes_matched_entries_in_index_order():
    # four matches at entries 0, 5, 6 and 11: raw ranks 3, 1, 0 pick 11, 5 and 0
    table = []
    for n in range(12):
        word0 = model.match_word(0, 20 + 10 * n, 30 + n * n) if n in (0, 5, 6, 11) else 0
        table.append((word0, model.keypoint_word1(100, 20 + 10 * n, 30 + n * n)))
    _, _, hypotheses = model.ransac(table, 12, 0xACE1, 2)
    assert len(hypotheses) == 64
    assert hypotheses[0]["ranks"] == (3, 1, 0)
    assert hypotheses[0]["samples"] == (11, 5, 0)


def test_solver_translation():
    frame_points = [(100, 50), (300, 60), (120, 200)]
    map_points = [(x + 7, y - 3) for x, y in frame_points]
    coefficients, degenerate = model.solve(frame_points, map_points)
    assert not degenerate
    assert coefficients == (4194304, 0, 14336, 0, 4194304, -6144)


def test_solver_identity():
    points = [(100, 50), (300, 60), (120, 200)]
    assert model.solve(points, points) == (model.IDENTITY, False)


def test_div_truncates_toward_zero():
    assert model.div(5, 3) == 6990506
    assert model.div(-5, 3) == -6990506
    assert model.div(5, -3) == -6990506
    assert model.div(-5, -3) == 6990506


def test_rnd_rounds_half_up():
    assert model.rnd(1023) == 0
    assert model.rnd(1024) == 1
    assert model.rnd(-1024) == 0
    assert model.rnd(-1025) == -1
    assert model.rnd(-3072) == -1
    assert model.rnd(-3073) == -2


def test_solver_overflow_of_b():
    # det 30000, nb -240000, so b is -8.0
    coefficients, degenerate = model.solve([(200, 100), (800, 120), (500, 160)],
                                           [(200, 100), (800, 120), (100, 400)])
    assert degenerate
    assert coefficients[0] == 5312785
    assert coefficients[1] == -33554432


def test_solver_collinear():
    assert model.solve([(100, 50), (300, 100), (500, 150)],
                       [(104, 52), (304, 102), (504, 152)]) == (None, True)


def test_solver_range_limits():
    # a = 2.0 exactly is one step past the largest value
    coefficients, degenerate = model.solve([(100, 100), (101, 100), (300, 101)],
                                           [(110, 105), (112, 105), (320, 300)])
    assert degenerate
    assert coefficients[0] == 8388608
    # a = -2.0 exactly is the smallest value and is kept
    coefficients, degenerate = model.solve([(100, 100), (101, 100), (100, 101)],
                                           [(300, 100), (298, 100), (300, 101)])
    assert not degenerate
    assert coefficients == (-8388608, 0, 1024000, 0, 4194304, 0)


def test_hessian_single_dark_pixel():
    pixels = flat()
    pixels[20, 100] = 110
    filtered = model.hessian(pixels)
    assert filtered["dxx"][20, 100] == 480
    assert filtered["dyy"][20, 100] == 480
    assert filtered["dxy"][20, 100] == 0
    assert filtered["det"][20, 100] == 230400
    assert filtered["tr"][20, 100] == 960
    assert filtered["r"][20, 100] == 172800
    assert filtered["v"][20, 100] == 168
    assert np.count_nonzero(filtered["v"]) == 1


def test_hessian_bright_pixel_gives_zero():
    pixels = flat()
    pixels[20, 100] = 190
    filtered = model.hessian(pixels)
    assert filtered["tr"][20, 100] == -960
    assert filtered["v"][20, 100] == 0


def test_hessian_cross_derivative():
    # p = x y on the 5 x 5 window gives Dxy = 2 x 6 x 6
    pixels = np.zeros((8, model.FRAME_WIDTH), dtype=np.uint8)
    ys, xs = np.mgrid[0:5, 0:5]
    pixels[0:5, 0:5] = xs * ys
    filtered = model.hessian(pixels)
    assert filtered["dxx"][2, 2] == 0
    assert filtered["dyy"][2, 2] == 0
    assert filtered["dxy"][2, 2] == 72
    assert filtered["det"][2, 2] == -5184
    assert filtered["v"][2, 2] == 0


def test_hessian_weights_off_centre():
    # one dark pixel two rows below, two columns right, or one down and two right of (100, 20)
    expected = {(100, 22): (80, -240, 0), (102, 20): (-240, 80, 0), (102, 21): (-160, 0, -80)}
    for (x, y), (dxx, dyy, dxy) in expected.items():
        pixels = flat()
        pixels[y, x] = 110
        filtered = model.hessian(pixels)
        assert (filtered["dxx"][20, 100], filtered["dyy"][20, 100], filtered["dxy"][20, 100]) == (dxx, dyy, dxy)


def test_descriptor_of_dark_pixel():
    pixels = flat()
    pixels[20, 100] = 110
    assert model.descriptor(pixels, 100, 20) == 1 << 26
    pixels[19, 95] = 149
    pixels[21, 105] = 149
    assert model.descriptor(pixels, 100, 20) == (1 << 26) | (1 << 0) | (1 << 21)


def test_keypoint_tie_keeps_first_in_raster_order():
    v = np.zeros((48, model.FRAME_WIDTH), dtype=np.int64)
    v[20, 100:102] = 50
    v[30:32, 200] = 50
    v[40, 300] = 50
    v[41, 301] = 50
    found = model.keypoints(v, 48, 10).tolist()
    assert found == [[100, 20], [200, 30], [300, 40]]


def test_keypoint_border_and_threshold():
    v = np.zeros((48, model.FRAME_WIDTH), dtype=np.int64)
    v[20, 15] = 90
    v[24, 16] = 90
    v[20, 1007] = 90
    v[24, 1008] = 90
    v[15, 500] = 90
    v[30, 600] = 10
    v[30, 700] = 11
    assert model.keypoints(v, 48, 10).tolist() == [[1007, 20], [16, 24], [700, 30]]


def test_keypoint_short_frame_rows():
    v = np.zeros((40, model.FRAME_WIDTH), dtype=np.int64)
    v[36, 100] = 90
    v[37, 200] = 90
    assert model.keypoints(v, 40, 10).tolist() == [[100, 36]]
    assert len(model.keypoints(v[:19], 19, 10)) == 0


def test_keypoint_cap():
    v = np.zeros((48, model.FRAME_WIDTH), dtype=np.int64)
    v[20, 16:1008:3] = 90
    v[30, 16:1008:3] = 90
    kept = model.keypoints(v, 48, 10)
    assert len(model.keypoint_candidates(v, 48, 10)) == 662
    assert len(kept) == 256
    assert kept[255].tolist() == [16 + 3 * 255, 20]


def test_match_word_format():
    assert model.match_word(5, 300, 200) == 0x8A03212C
    assert model.keypoint_word1(168, 100, 20) == 0x05405064


def test_matcher_rules():
    words = [0] * 1024

    def put(entry, descriptor, x, y, valid=True):
        words[2 * entry] = descriptor
        words[2 * entry + 1] = model.map_word1(x, y, valid)

    put(0, 0x0000000F, 100, 20, valid=False)
    put(1, 0x00000003, 104, 20)
    put(2, 0x0000000C, 96, 24)
    put(3, 0x00000000, 111, 20)
    put(4, 0x0000FFFF, 300, 40)
    put(5, 0x0000007F, 500, 40)
    queries = [0x0000000F, 0x0000FFF0, 0x0000FFFF, 0x00000000]
    positions = [(100, 20), (300, 40), (310, 40), (500, 40)]
    result, matched = model.matcher(queries, positions, words, 10, 4, 4)
    # entry 1 and entry 2 are both at distance 2 and the first is kept; entry 3 is outside the window
    assert result[0] == model.match_word(2, 104, 20)
    assert result[1] == model.match_word(4, 300, 40)
    assert result[2] == model.match_word(0, 300, 40)
    assert result[3] == 0
    assert matched == 3


def test_verify_tolerance():
    frame_x = [100, 200, 300, 400]
    frame_y = [50, 50, 50, 50]
    map_x = [102, 203, 300, 400]
    map_y = [48, 50, 50, 50]
    matched = [1, 1, 0, 1]
    assert model.verify(model.IDENTITY, frame_x, frame_y, map_x, map_y, matched, 2) == 2
    assert model.verify(model.IDENTITY, frame_x, frame_y, map_x, map_y, matched, 3) == 3


def test_fewer_than_three_matches_send_identity():
    table = [(model.match_word(0, 20, 20), model.keypoint_word1(100, 20, 20)),
             (model.match_word(0, 40, 20), model.keypoint_word1(100, 40, 20)),
             (0, model.keypoint_word1(100, 60, 20))]
    assert model.ransac(table, 3, 0xACE1, 2) == (model.IDENTITY, 0, [])


def test_best_select_keeps_first_of_equal_counts():
    # every hypothesis fits its own three samples only; hypothesis 0 takes entries 3, 1 and 0
    frame_points = [(100, 100), (300, 100), (100, 300), (300, 300)]
    map_points = [(105, 100), (305, 100), (130, 330), (305, 300)]
    table = [(model.match_word(0, u, v), model.keypoint_word1(100, x, y))
             for (x, y), (u, v) in zip(frame_points, map_points)]
    coefficients, count, hypotheses = model.ransac(table, 4, 0xACE1, 1)
    assert hypotheses[0]["samples"] == (3, 1, 0)
    assert coefficients == (4194304, 0, 10240, 0, 4194304, 0)
    assert count == 3


def test_frame_outcome():
    enabled = {"CONTROL": 3}
    assert model.frame_outcome(48, None, enabled) == model.OUTCOME_REGISTERED
    assert model.frame_outcome(48, {20: 1000}, enabled) == model.OUTCOME_BAD
    assert model.frame_outcome(48, {20: 1024}, enabled) == model.OUTCOME_REGISTERED
    assert model.frame_outcome(513, None, enabled) == model.OUTCOME_BAD
    assert model.frame_outcome(48, None, {"CONTROL": 1}) == model.OUTCOME_IGNORED
    assert model.frame_outcome(48, None, {"CONTROL": 2}) == model.OUTCOME_IGNORED
    assert model.frame_outcome(600, None, {"CONTROL": 0}) == model.OUTCOME_IGNORED


def test_register_frame_of_three_dots():
    pixels = flat(64)
    points = [(100, 20), (400, 30), (200, 50)]
    for x, y in points:
        pixels[y, x] = 110
    words = [0] * 1024
    for entry, (x, y) in enumerate(points):
        words[2 * entry] = 1 << 26
        words[2 * entry + 1] = model.map_word1(x + 3, y - 2)
    registers = {"VESSEL_THRESHOLD": 30, "MATCH_WINDOW": (4 << 16) | 4, "MATCH_DISTANCE": 0,
                 "INLIER_TOLERANCE": 1, "RANSAC_SEED": 0}
    result = model.register_frame(pixels, 64, words, registers)
    assert result["K"] == 3
    assert result["M"] == 3
    assert result["table"][1] == (model.match_word(0, 403, 28), model.keypoint_word1(168, 400, 30))
    assert result["coefficients"] == (4194304, 0, 6144, 0, 4194304, -4096)
    assert result["inliers"] == 3


def test_case_files_agree_with_model():
    cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
    listing = (cases / "cases.txt").read_text().split()
    for name, frames in zip(listing[::2], listing[1::2]):
        records = model.read_words(cases / name / "frames.hex")
        for number in range(int(frames)):
            record = records[32 * number:32 * number + 32]
            result = model.run_case_frame(cases / name, number)
            assert record[8] == result["outcome"], (name, number)
            if result["outcome"] != model.OUTCOME_REGISTERED:
                continue
            expected = [result["K"], result["M"]] + [value & 0xFFFFFFFF for value in result["coefficients"]]
            assert record[9:17] == expected, (name, number)
            assert record[17] == result["inliers"], (name, number)
            table = model.read_words(cases / name / ("table%d.hex" % number))
            words = [word for entry in result["table"] for word in entry]
            assert table[:2 * result["K"]] == words, (name, number)
