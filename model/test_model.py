# ---------------------------------------------------------------
# test_model.py                 Unit tests of the reference model
# ---------------------------------------------------------------

import math
import random

import gen_cases
import rsmp_model as model


def bytes_from(table):
    return lambda column, row: table[(column, row)]


def pixel_position(column, row):
    """14.6 coordinate of a whole column and row plus a fraction in 1/64."""
    return column * 64, row * 64


# ---------------------------------------------------------------
# Interpolation
# ---------------------------------------------------------------

def test_interpolate_hand_computed():
    assert model.interpolate(10, 20, 30, 40, 16, 32) == 90
    assert model.interpolate(100, 101, 102, 103, 1, 63) == 408
    assert model.interpolate(255, 255, 255, 255, 63, 63) == 1020
    assert model.interpolate(255, 0, 0, 0, 0, 0) == 1020
    assert model.interpolate(0, 255, 0, 0, 0, 0) == 0


def test_gather_pixel_hand_computed():
    first, last = 100, 140
    table = {(102, 10): 10, (103, 10): 20, (102, 11): 30, (103, 11): 40}

    # x 101.25 + 1 column, y 11.5 - 1 line
    x = 101 * 64 + 16
    y = 11 * 64 + 32
    pixels, flags = model.gather_group([(x, y)] * 4, 64, -64, first, last, bytes_from(table))
    assert pixels == [90] * 4
    assert flags == [False] * 4


# ---------------------------------------------------------------
# Clamps
# ---------------------------------------------------------------

def test_row_clamp_at_top_is_not_counted():
    table = {(5, 0): 10, (6, 0): 20}

    # y 0.25 - 1 line gives row -1 and fy 16
    x, _ = pixel_position(5, 0)
    pixels, flags = model.gather_group([(x + 16, 16)] * 4, 0, -64, 0, 40, bytes_from(table))
    assert model.source_rows(16 - 64) == (0, 0, 16)
    assert pixels == [50] * 4
    assert flags == [False] * 4


def test_row_clamp_at_bottom():
    assert model.source_rows(127 * 64 + 32) == (127, 127, 32)
    assert model.source_rows(126 * 64 + 32) == (126, 127, 32)
    table = {(5, 127): 200, (6, 127): 100}
    pixels, flags = model.gather_group([(5 * 64, 126 * 64 + 32)] * 4, 0, 64, 0, 40, bytes_from(table))
    assert pixels == [800] * 4
    assert flags == [False] * 4


def test_column_clamp_at_band_edges():
    assert model.source_columns(99 * 64 + 32, 100, 120) == (0, 0, 32)
    assert model.source_columns(100 * 64 + 32, 100, 120) == (0, 1, 32)
    assert model.source_columns(120 * 64 + 8, 100, 120) == (20, 20, 8)
    assert model.source_columns(119 * 64 + 8, 100, 120) == (19, 20, 8)

    # A band across the 14-bit column wrap
    assert model.source_columns(2 * 64 + 32, 16380, 5) == (6, 7, 32)
    assert model.source_columns(16379 * 64, 16380, 5) == (0, 0, 0)


def test_column_distance_range():
    assert model.column_distance(100 + 15871, 100) == 15871
    assert model.column_distance(100 + 15872, 100) == -512
    assert model.column_distance(99, 100) == -1

    # A band longer than 8,192 columns reads its own columns
    assert model.source_columns(8300 * 64 + 8, 0, 8599) == (8300, 8301, 8)
    first = 16000
    last = (first + 9000) % 16384
    assert model.source_columns(((first + 8500) % 16384) * 64, first, last) == (8500, 8501, 0)

    # Up to 512 columns before F the column is F, and further back it is L
    assert model.source_columns(((first - 512) % 16384) * 64, first, last) == (0, 0, 0)
    assert model.source_columns(((first - 513) % 16384) * 64, first, last) == (9000, 9000, 0)


def test_run_reads_band_columns_after_the_wrap():
    # Columns from 16,384 on hold bytes unlike those of 16,384 columns
    # before, so a read of the wrong column shows
    wrap = 1 << model.COLUMN_BITS
    empty = [[0] * 128 for _ in range(4)]
    marked = [[101] * 128 for _ in range(4)]
    swath = []
    for column in range(wrap + 6):
        column_bytes = marked if column >= wrap else empty
        for word in range(16):
            last = word == 15 and column in (9999, wrap + 5)
            swath.append((model.pack_swath_beat(column_bytes, word), last))
    words = straight_column(2)
    coefficients = [(word, index == len(words) - 1) for index, word in enumerate(words)] * 2
    result = model.run(swath, coefficients, [[0] * 8] * 2)
    assert result.band_columns == [(0, 9999), (10000, wrap + 5)]
    assert result.beats[0].data & 0x3FF == 0
    assert all(beat.data & 0x3FF == 4 * 101 for beat in result.beats[30:])


def test_offset_wraps_below_column_zero():
    xs, ys = model.offset_coordinate(64, 5 * 64, -256, 0)
    assert xs == (1 << 20) - 192
    assert model.source_columns(xs, 0, 30) == (0, 0, 0)


def test_window_column_limit():
    first, last = 200, 240
    table = {(column, row): (column * 7 + row) & 0xFF for column in range(first, last + 1) for row in range(128)}
    coordinates = [(200 * 64 + 32, 640), (201 * 64, 640), (202 * 64, 640), (202 * 64 + 32, 640)]
    pixels, flags = model.gather_group(coordinates, 0, 0, first, last, bytes_from(table))
    reach = 200 + model.GATHER_COLUMNS - 1
    assert flags == [column + 1 > reach for column in (200, 201, 202, 202)]

    # Pixel 3 reads the window's last column in place of 202 and 203
    a = table[(reach, 10)]
    assert pixels[3] == model.interpolate(a, a, a, a, 32, 0)


def test_window_row_limit():
    first, last = 0, 40
    table = {(column, row): (column * 5 + row * 3) & 0xFF for column in range(first, last + 1) for row in range(128)}
    coordinates = [(640, 7 * 64 + 8), (640, 10 * 64), (640, 14 * 64), (640, 15 * 64 + 8)]
    pixels, flags = model.gather_group(coordinates, 0, 0, first, last, bytes_from(table))
    assert flags == [False, False, False, True]

    # Pixel 3 reads row 15 in place of 16
    a = table[(10, 15)]
    assert pixels[3] == model.interpolate(a, a, a, a, 0, 8)


def test_clamp_count_saturates():
    assert model.add_clamp_count(0xFFFE, 1) == 0xFFFF
    assert model.add_clamp_count(0xFFFE, 3) == 0xFFFF
    assert model.add_clamp_count(0xFFFF, 4) == 0xFFFF
    assert model.add_clamp_count(10, 4) == 14


# ---------------------------------------------------------------
# Registers
# ---------------------------------------------------------------

def test_offset_saturation():
    assert model.saturate_offset_x(0x0400) == 256
    assert model.saturate_offset_x(0x0100) == 256
    assert model.saturate_offset_x(0x0101) == 256
    assert model.saturate_offset_x(0x7FFF) == 256
    assert model.saturate_offset_x(0x8000) == -256
    assert model.saturate_offset_x(0xFF00) == -256
    assert model.saturate_offset_x(0xFEFF) == -256
    assert model.saturate_offset_x(0xFFFD) == -3
    assert model.saturate_offset_y(0x0041) == 64
    assert model.saturate_offset_y(0x0040) == 64
    assert model.saturate_offset_y(0xFFBF) == -64
    assert model.saturate_offset_y(0xFFC0) == -64
    assert model.saturate_offset_y(0x0200) == 64
    assert model.saturate_offset_y(0x0011) == 17


# ---------------------------------------------------------------
# Warp
# ---------------------------------------------------------------

def test_coefficient_word_fields():
    word = model.pack_coefficient_word(0xFFFFF, -(1 << 17), (1 << 13) - 1, -1)
    assert word == 0xFFF7FFE0000FFFFF
    assert model.unpack_coefficient_word(word) == (0xFFFFF, -(1 << 17), (1 << 13) - 1, -1)


def test_warp_hand_computed():
    # x 100 + 0.5 r, y 4 + r + r(r - 1)/2 / 256 in segment 0
    x_word = model.pack_coefficient_word(100 * 64, 2048, 0, 0)
    y_word = model.pack_coefficient_word(4 * 64, 4096, 256, 0)
    words = [x_word, y_word] * 4
    coordinates = model.warp_coordinates(words)
    assert coordinates[0] == (6400, 256)
    assert coordinates[3] == (6496, 448)
    assert coordinates[31] == (6400 + 31 * 32, (4 + 31) * 64 + (465 * 64) // 256)

    # The segment 1 word reloads the state at row 32
    assert coordinates[32] == (6400, 256)


def test_warp_wraps_below_zero():
    x_word = model.pack_coefficient_word(0, -1, 0, 0)
    coordinates = model.warp_coordinates([x_word, x_word] * 4)
    assert coordinates[0] == (0, 0)
    assert coordinates[1] == ((1 << 20) - 1, (1 << 20) - 1)


def direct_state(word, t):
    value, first, second, third = model.unpack_coefficient_word(word)
    total = (value << 14) + (first << 8) * t + (second << 4) * math.comb(t, 2) + third * math.comb(t, 3)
    return total % (1 << 34)


def test_warp_matches_direct_polynomial():
    draw = random.Random(7)
    for _ in range(50):
        words = [draw.getrandbits(64) for _ in range(model.WORDS_PER_COLUMN)]
        x_states, y_states = model.warp_states(words)
        row = 0
        for segment, groups in enumerate(model.SEGMENT_GROUPS):
            for t in range(4 * groups):
                assert x_states[row] == direct_state(words[2 * segment], t)
                assert y_states[row] == direct_state(words[2 * segment + 1], t)
                row += 1
        assert row == model.OUTPUT_ROWS


# ---------------------------------------------------------------
# Formats and streams
# ---------------------------------------------------------------

def test_swath_beat_layout():
    column_bytes = [[(ink * 128 + row) & 0xFF for row in range(128)] for ink in range(4)]
    data = model.pack_swath_beat(column_bytes, 3)
    assert (data >> (64 * 2 + 8 * 5)) & 0xFF == column_bytes[2][29]
    restored = [[0] * 128 for _ in range(4)]
    model.unpack_swath_beat(data, 3, restored)
    assert restored[1][24:32] == column_bytes[1][24:32]


def test_source_bytes_differ_across_slot_reuse():
    for ink in range(4):
        for column in range(0, 512, 7):
            for row in range(0, 128, 3):
                byte = model.source_byte(ink, column, row)
                assert byte != model.source_byte(ink, column + 32, row)
                assert byte != model.source_byte(ink, column + 64, row)


def straight_column(x_row0):
    x_word = model.pack_coefficient_word(x_row0 * 64, 0, 0, 0)
    return [x_word if index % 2 == 0 else model.pack_coefficient_word((32 * (index // 2) + 4) * 64, 4096, 0, 0)
            for index in range(8)]


def column_beats(columns, last_flags):
    beats = []
    for column in columns:
        column_bytes = [[model.source_byte(ink, column, row) for row in range(128)] for ink in range(4)]
        for word in range(16):
            beats.append((model.pack_swath_beat(column_bytes, word), word in last_flags.get(column, ())))
    return beats


def test_beat_order_and_sidebands():
    swath = column_beats(range(12), {3: (6,), 11: (15,)})
    words = straight_column(2) + straight_column(3)
    coefficients = [(word, index == len(words) - 1) for index, word in enumerate(words)]
    result = model.run(swath, coefficients, [[0] * 8])
    assert result.band_columns == [(0, 11)]
    assert len(result.beats) == 60
    assert [index for index, beat in enumerate(result.beats) if beat.first] == [0, 30]
    assert [index for index, beat in enumerate(result.beats) if beat.last] == [59]
    assert result.band_count == 1

    # Beat 31 is rows 4 to 7 of output column 1 at x 3
    beat = result.beats[31]
    for ink in range(4):
        for p in range(4):
            expected = 4 * model.source_byte(ink, 3, 8 + p)
            assert (beat.data >> (40 * ink + 10 * p)) & 0x3FF == expected


def test_bands_follow_swath_last():
    swath = column_beats(range(20), {9: (15,), 19: (15,)})
    words = straight_column(4)
    coefficients = [(word, index == len(words) - 1) for index, word in enumerate(words)] * 2
    result = model.run(swath, coefficients, [[0] * 8, [0xFFC0] * 8])
    assert result.band_columns == [(0, 9), (10, 19)]
    assert result.band_first_beats == [0, 30]
    assert result.band_count == 2

    # Band 1 clamps x 4 - 1 to its first column 10
    beat = result.beats[30]
    assert beat.data & 0x3FF == 4 * model.source_byte(0, 10, 3)


def test_unclamped_pixels_match_direct_interpolation():
    swath, coefficients, setups, _ = gen_cases.build_streams(gen_cases.short_case())
    result = model.run(swath, coefficients, setups)
    offsets_x, offsets_y = model.setup_offsets(setups[0])
    words = [word for word, _ in coefficients]
    for column in range(len(words) // 8):
        coordinates = model.warp_coordinates(words[8 * column:8 * column + 8])
        for row, (x, y) in enumerate(coordinates):
            group = coordinates[4 * (row // 4):4 * (row // 4) + 4]
            if len({(gx + offset) >> 6 for gx, _ in group for offset in offsets_x}) > 1:
                continue
            beat = result.beats[30 * column + row // 4]
            for ink in range(4):
                xs = x + offsets_x[ink]
                ys = y + offsets_y[ink]
                cx, fx = xs >> 6, xs & 63
                ry, fy = ys >> 6, ys & 63
                corners = [model.source_byte(ink, cx + dx, ry + dy) for dy in (0, 1) for dx in (0, 1)]
                expected = model.interpolate(*corners, fx, fy)
                assert (beat.data >> (40 * ink + 10 * (row % 4))) & 0x3FF == expected


def test_last_column_case_reads_column_l():
    bands = gen_cases.last_column_case()
    swath, coefficients, setups, _ = gen_cases.build_streams(bands)
    result = model.run(swath, coefficients, setups)
    first_column, last_column = result.band_columns[2]
    assert (first_column, last_column) == (129, 131)
    words = [word for word, _ in coefficients]
    start = result.band_first_beats[2]
    for index in range(start, result.band_first_beats[3]):
        column = index // 30
        coordinates = model.warp_coordinates(words[8 * column:8 * column + 8])
        assert coordinates[0][0] >> 6 == last_column + 7
        for p in range(4):
            x, y = coordinates[4 * (index % 30) + p]
            ry, fy = y >> 6, y & 63
            for ink in range(4):
                top = model.source_byte(ink, last_column, ry)
                bottom = model.source_byte(ink, last_column, ry + 1)
                expected = model.interpolate(top, top, bottom, bottom, x & 63, fy)
                assert (result.beats[index].data >> (40 * ink + 10 * p)) & 0x3FF == expected


# ---------------------------------------------------------------
# Case limits
# ---------------------------------------------------------------

WRAP = 1 << model.COLUMN_BITS


def sloped_coordinates(x0_columns):
    return [model.warp_coordinates(words) for words in gen_cases.sloped_words(x0_columns)]


def limits_error(x0_columns, first, last, previous_x0=None):
    try:
        gen_cases.check_limits(sloped_coordinates(x0_columns), first, last, ([0] * 4, [0] * 4),
                               previous_x0, True)
    except ValueError as error:
        return str(error)
    return None


def test_limits_follow_a_band_across_the_wrap():
    first = WRAP - 30
    assert limits_error(range(first + 2, WRAP + 10), first, WRAP + 20) is None
    assert gen_cases.check_limits(sloped_coordinates([WRAP - 1, WRAP]), first, WRAP + 20,
                                  ([0] * 4, [0] * 4), WRAP - 2, True) == 0
    assert gen_cases.columns_needed(sloped_coordinates([WRAP - 3]), [0, 128], first) == WRAP + 12


def test_limits_reject_bad_x0():
    first = WRAP - 30
    assert limits_error([first - 3], first, first + 20) == "X0 of the band's first column leaves F - 2 to F + 12"
    assert limits_error([first + 13], first, first + 30) == "X0 of the band's first column leaves F - 2 to F + 12"
    assert limits_error([WRAP - 2, WRAP + 3], first, WRAP + 20, WRAP - 3) == "X0 decreases or rises by more than 4"
    assert limits_error([WRAP + 1, WRAP - 1], first, WRAP + 20, WRAP) == "X0 decreases or rises by more than 4"
    assert limits_error([WRAP + 497], first, WRAP, WRAP + 496) == "X0 lies more than 496 columns past L"


def test_limits_reject_a_long_band():
    assert limits_error([102], 100, 100 + 15360) == "band longer than 15,360 columns"
    assert limits_error([102], 100, 100 + 15359) == "band's last column lies outside the window"


def test_last_column_freedom_across_the_wrap():
    # Ten columns of offset carry the pixels past c0 + G + 4, so they
    # depend on how far the band was written when the group issued
    coordinates = [[((WRAP - 1) * 64 + 32, 10 * 64)] * 120]
    first = WRAP - 20
    gen_cases.check_last_column_freedom(coordinates, first, WRAP + 20, ([0] * 4, [0] * 4))
    try:
        gen_cases.check_last_column_freedom(coordinates, first, WRAP + 20, ([640] * 4, [0] * 4))
    except ValueError as error:
        assert str(error) == "pixel depends on the columns written at issue"
    else:
        assert False, "no error for a pixel that reads past c0 + G + 4"


def test_long_band_case_crosses_the_wrap():
    bands = gen_cases.long_band_case()
    first = bands[0].source_columns + bands[1].source_columns
    assert first + bands[2].source_columns == WRAP + 1
    words = bands[2].build_columns(first) + bands[3].build_columns(WRAP + 1)
    columns = [model.warp_coordinates(column_words) for column_words in words]
    x0s = [coordinates[0][0] >> 6 for coordinates in columns]
    assert WRAP - 1 in x0s and 0 in x0s and x0s[-7] == WRAP - 1

    # Some groups have pixels on both sides of the wrap
    straddles = 0
    for coordinates in columns:
        for group in range(30):
            xs = [x >> 6 for x, _ in coordinates[4 * group:4 * group + 4]]
            straddles += WRAP - 1 in xs and 0 in xs
    assert straddles >= 5


def test_committed_cases_match_generator():
    assert gen_cases.main(["--check"]) == 0
