# ---------------------------------------------------------------
# rsmp_model.py                 Bit-exact reference model of rsmp_top
# ---------------------------------------------------------------

from dataclasses import dataclass, field

GATHER_COLUMNS = 2
INKS = 4
BAND_ROWS = 128
OUTPUT_ROWS = 120
GROUP_ROWS = 4
GROUPS_PER_COLUMN = OUTPUT_ROWS // GROUP_ROWS
SEGMENT_GROUPS = (8, 8, 8, 6)
WORDS_PER_COLUMN = 2 * len(SEGMENT_GROUPS)
BEATS_PER_COLUMN = BAND_ROWS // 8
WINDOW_ROWS = 16

COLUMN_BITS = 14
COLUMN_MASK = (1 << COLUMN_BITS) - 1
DISTANCE_BEFORE_FIRST = 512
COORDINATE_BITS = 20
STATE_BITS = 34
FRACTION_BITS = 6
STATE_FRACTION_BITS = 20

OFFSET_X_LIMIT = 256
OFFSET_Y_LIMIT = 64
CLAMP_COUNT_MAX = 0xFFFF
BAND_COUNT_MODULUS = 1 << 16


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


# ---------------------------------------------------------------
# Source test data
# ---------------------------------------------------------------

def source_byte(ink, column, row):
    """Test byte at (ink, column, row).

    The hash sees only the slot (column modulo 32), and each further 32
    columns add 157, so two columns that share a slot never hold the same
    byte at one ink and row. Stale or overwritten slots therefore show.
    """
    key = (ink << 12) | ((column & 31) << 7) | row
    mixed = (key * 0x9E3779B1) & 0xFFFFFFFF
    mixed ^= mixed >> 15
    mixed = (mixed * 0x85EBCA77) & 0xFFFFFFFF
    mixed ^= mixed >> 13
    return (mixed + 157 * (column >> 5)) & 0xFF


# ---------------------------------------------------------------
# Swath beat (3.1)
# ---------------------------------------------------------------

def pack_swath_beat(column_bytes, word):
    """Beat w of a column, from column_bytes[ink][row]."""
    data = 0
    for ink in range(INKS):
        for j in range(8):
            data |= column_bytes[ink][8 * word + j] << (64 * ink + 8 * j)
    return data


def unpack_swath_beat(data, word, column_bytes):
    for ink in range(INKS):
        for j in range(8):
            column_bytes[ink][8 * word + j] = (data >> (64 * ink + 8 * j)) & 0xFF


def ingest_swath(beats):
    """Source columns and band column ranges from (data, last) beats.

    Returns the list of columns, each as bytes[ink][row], indexed by the
    running column count, and a (first, last) column pair per band.
    """
    if len(beats) % BEATS_PER_COLUMN:
        raise ValueError("swath stream does not end on a column boundary")
    columns = []
    bands = []
    first = 0
    for start in range(0, len(beats), BEATS_PER_COLUMN):
        column_bytes = [[0] * BAND_ROWS for _ in range(INKS)]
        for word in range(BEATS_PER_COLUMN):
            data, _ = beats[start + word]
            unpack_swath_beat(data, word, column_bytes)
        columns.append(column_bytes)

        # swath_last counts on beat 15 only
        if beats[start + BEATS_PER_COLUMN - 1][1]:
            bands.append((first, len(columns) - 1))
            first = len(columns)
    if first != len(columns):
        raise ValueError("swath stream ends inside a band")
    return columns, bands


# ---------------------------------------------------------------
# Coefficient word (3.2)
# ---------------------------------------------------------------

def pack_coefficient_word(value, first, second, third):
    if not 0 <= value < 1 << 20:
        raise ValueError("V out of range")
    if not -(1 << 17) <= first < 1 << 17:
        raise ValueError("D1 out of range")
    if not -(1 << 13) <= second < 1 << 13:
        raise ValueError("D2 out of range")
    if not -(1 << 11) <= third < 1 << 11:
        raise ValueError("D3 out of range")
    return (value
            | (first & 0x3FFFF) << 20
            | (second & 0x3FFF) << 38
            | (third & 0xFFF) << 52)


def unpack_coefficient_word(word):
    value = word & 0xFFFFF
    first = signed(word >> 20, 18)
    second = signed(word >> 38, 14)
    third = signed(word >> 52, 12)
    return value, first, second, third


def split_coefficient_bands(words):
    """Coefficient words of each band, from (word, last) pairs."""
    bands = []
    current = []
    for word, last in words:
        current.append(word)
        if last:
            if len(current) % WORDS_PER_COLUMN:
                raise ValueError("band of coefficients is not whole columns")
            bands.append(current)
            current = []
    if current:
        raise ValueError("coefficient stream ends inside a band")
    return bands


# ---------------------------------------------------------------
# Warp evaluation (3.3)
# ---------------------------------------------------------------

STATE_MASK = (1 << STATE_BITS) - 1


def load_word(word):
    value, first, second, third = unpack_coefficient_word(word)
    return ((value << 14) & STATE_MASK,
            (first << 8) & STATE_MASK,
            (second << 4) & STATE_MASK,
            third & STATE_MASK)


def group_row_states(state):
    s, t1, t2, t3 = state
    return [s & STATE_MASK,
            (s + t1) & STATE_MASK,
            (s + 2 * t1 + t2) & STATE_MASK,
            (s + 3 * t1 + 3 * t2 + t3) & STATE_MASK]


def step_group(state):
    s, t1, t2, t3 = state
    return ((s + 4 * t1 + 6 * t2 + 4 * t3) & STATE_MASK,
            (t1 + 4 * t2 + 6 * t3) & STATE_MASK,
            (t2 + 4 * t3) & STATE_MASK,
            t3)


def axis_states(axis_words):
    """34-bit value state of every output row, from one axis's four words."""
    rows = []
    for word, groups in zip(axis_words, SEGMENT_GROUPS):
        state = load_word(word)
        for _ in range(groups):
            rows.extend(group_row_states(state))
            state = step_group(state)
    return rows


def warp_states(column_words):
    """x and y states of the 120 rows of one output column."""
    return axis_states(column_words[0::2]), axis_states(column_words[1::2])


def coordinate(state):
    return state >> (STATE_BITS - COORDINATE_BITS)


def warp_coordinates(column_words):
    """Exact 14.6 (x, y) of the 120 rows of one output column."""
    x_states, y_states = warp_states(column_words)
    return [(coordinate(x), coordinate(y)) for x, y in zip(x_states, y_states)]


# ---------------------------------------------------------------
# Offset registers (5.2)
# ---------------------------------------------------------------

def saturate_offset_x(raw):
    return clamp(signed(raw, 16), -OFFSET_X_LIMIT, OFFSET_X_LIMIT)


def saturate_offset_y(raw):
    return clamp(signed(raw, 16), -OFFSET_Y_LIMIT, OFFSET_Y_LIMIT)


def setup_offsets(raw_values):
    """Saturated (OFFSET_X[0..3], OFFSET_Y[0..3]) from the eight raw writes."""
    offsets_x = [saturate_offset_x(raw) for raw in raw_values[0:4]]
    offsets_y = [saturate_offset_y(raw) for raw in raw_values[4:8]]
    return offsets_x, offsets_y


# ---------------------------------------------------------------
# Gather and interpolation (3.5)
# ---------------------------------------------------------------

def offset_coordinate(x, y, offset_x, offset_y):
    xs = (x + offset_x) & ((1 << COORDINATE_BITS) - 1)
    ys = signed(y + offset_y, COORDINATE_BITS)
    return xs, ys


def source_rows(ys):
    row = ys >> FRACTION_BITS
    return clamp(row, 0, BAND_ROWS - 1), clamp(row + 1, 0, BAND_ROWS - 1), ys & 63


def column_distance(column, first_column):
    """Distance of a column from F, read from -512 to 16383 - 512."""
    d = (column - first_column) & COLUMN_MASK
    if d >= (1 << COLUMN_BITS) - DISTANCE_BEFORE_FIRST:
        d -= 1 << COLUMN_BITS
    return d


def source_columns(xs, first_column, last_column):
    """Columns k0 and k1 relative to the band's first column, and fx."""
    d = column_distance(xs >> FRACTION_BITS, first_column)
    e = (last_column - first_column) & COLUMN_MASK
    return clamp(d, 0, e), clamp(d + 1, 0, e), xs & 63


def window_base(columns, rows):
    """Window column B and row word W of a group."""
    base_column = min(k0 for k0, _ in columns)
    base_word = min(r0 for r0, _ in rows) >> 3
    return base_column, base_word


def window_position(k0, k1, r0, r1, base_column, base_word):
    """Window indices of one pixel, and whether it needed a limit."""
    indices = (k0 - base_column, k1 - base_column, r0 - 8 * base_word, r1 - 8 * base_word)
    limits = (GATHER_COLUMNS - 1, GATHER_COLUMNS - 1, WINDOW_ROWS - 1, WINDOW_ROWS - 1)
    clamped = any(index > limit for index, limit in zip(indices, limits))
    col0, col1, row0, row1 = (min(index, limit) for index, limit in zip(indices, limits))
    return col0, col1, row0, row1, clamped


def interpolate(a, b, c, d, fx, fy):
    h0 = a * (64 - fx) + b * fx
    h1 = c * (64 - fx) + d * fx
    v = h0 * (64 - fy) + h1 * fy
    return (v + 512) >> 10


def gather_group(coordinates, offset_x, offset_y, first_column, last_column, read_byte):
    """Pixels and clamp flags of one ink for one group of four rows.

    read_byte(column, row) returns the source byte of this ink at a column
    count modulo 2^14 and a band row.
    """
    columns = []
    rows = []
    fractions = []
    for x, y in coordinates:
        xs, ys = offset_coordinate(x, y, offset_x, offset_y)
        k0, k1, fx = source_columns(xs, first_column, last_column)
        r0, r1, fy = source_rows(ys)
        columns.append((k0, k1))
        rows.append((r0, r1))
        fractions.append((fx, fy))
    base_column, base_word = window_base(columns, rows)

    pixels = []
    flags = []
    for (k0, k1), (r0, r1), (fx, fy) in zip(columns, rows, fractions):
        col0, col1, row0, row1, clamped = window_position(k0, k1, r0, r1, base_column, base_word)
        column0 = (first_column + base_column + col0) & COLUMN_MASK
        column1 = (first_column + base_column + col1) & COLUMN_MASK
        row0 += 8 * base_word
        row1 += 8 * base_word
        a = read_byte(column0, row0)
        b = read_byte(column1, row0)
        c = read_byte(column0, row1)
        d = read_byte(column1, row1)
        pixels.append(interpolate(a, b, c, d, fx, fy))
        flags.append(clamped)
    return pixels, flags


# ---------------------------------------------------------------
# Halftone beat (3.6)
# ---------------------------------------------------------------

@dataclass
class HalftoneBeat:
    data: int
    first: bool
    last: bool


def pack_halftone_beat(pixels, first, last):
    """Beat from pixels[ink][p]."""
    data = 0
    for ink in range(INKS):
        for p in range(GROUP_ROWS):
            data |= pixels[ink][p] << (40 * ink + 10 * p)
    return HalftoneBeat(data, first, last)


# ---------------------------------------------------------------
# Status registers (5.2)
# ---------------------------------------------------------------

def add_clamp_count(count, clamped_pixels):
    return min(CLAMP_COUNT_MAX, count + clamped_pixels)


# ---------------------------------------------------------------
# Whole block
# ---------------------------------------------------------------

@dataclass
class CaseResult:
    beats: list = field(default_factory=list)
    clamp_counts: list = field(default_factory=lambda: [0] * INKS)
    band_count: int = 0
    band_first_beats: list = field(default_factory=list)
    band_columns: list = field(default_factory=list)


def run(swath_beats, coefficient_words, setups):
    """Output beats and status of a case processed from reset.

    swath_beats are (data, last) pairs, coefficient_words (word, last) pairs
    and setups the eight raw offset writes of each band.
    """
    columns, bands = ingest_swath(swath_beats)
    coefficient_bands = split_coefficient_bands(coefficient_words)
    if not len(bands) == len(coefficient_bands) == len(setups):
        raise ValueError("swath, coefficient and setup band counts differ")

    result = CaseResult(band_columns=bands)
    for (first_column, last_column), words, raw_setup in zip(bands, coefficient_bands, setups):
        result.band_first_beats.append(len(result.beats))
        offsets_x, offsets_y = setup_offsets(raw_setup)
        output_columns = len(words) // WORDS_PER_COLUMN
        for output_column in range(output_columns):
            column_words = words[WORDS_PER_COLUMN * output_column:WORDS_PER_COLUMN * (output_column + 1)]
            coordinates = warp_coordinates(column_words)
            for group in range(GROUPS_PER_COLUMN):
                group_coordinates = coordinates[GROUP_ROWS * group:GROUP_ROWS * (group + 1)]
                pixels = []
                for ink in range(INKS):
                    # The gather names a column by its 14-bit count, so it is
                    # found again among the band's own columns.
                    def read_byte(column, row, ink=ink, first_column=first_column):
                        index = first_column + ((column - first_column) & COLUMN_MASK)
                        return columns[index][ink][row]
                    ink_pixels, flags = gather_group(group_coordinates, offsets_x[ink], offsets_y[ink],
                                                     first_column, last_column, read_byte)
                    pixels.append(ink_pixels)
                    result.clamp_counts[ink] = add_clamp_count(result.clamp_counts[ink], sum(flags))
                last = output_column == output_columns - 1 and group == GROUPS_PER_COLUMN - 1
                result.beats.append(pack_halftone_beat(pixels, group == 0, last))
        result.band_count = (result.band_count + 1) % BAND_COUNT_MODULUS
    return result


def clamp_counts(swath_beats, coefficient_words, setups):
    """Per-ink CLAMP_COUNT after a case."""
    return run(swath_beats, coefficient_words, setups).clamp_counts
