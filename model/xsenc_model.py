# Potto-XSENC reference model

from dataclasses import dataclass, field
from typing import ClassVar

NUM_BANDS = 24
NUM_LEVELS = 6
BMAX = 991
HEADER_BYTES = 124
SLICE_BYTES = 6
PRECINCT_HEADER_BYTES = 6
EOC_BYTES = 2
SLICE_PRECINCTS = 8
MAGNITUDE_MAX = 32767

SOC = b'\xff\x10'
EOC = b'\xff\x11'

COMPONENTS = ('y', 'cb', 'cr', 'd')

FLAG_FALLBACK = 1
FLAG_FILLER = 4

STATUS_BITS = {
    'OVERRUN': 0,
    'LONG_LINE': 1,
    'SHORT_LINE': 2,
    'LINE_DROPPED': 3,
    'LONG_FRAME': 4,
    'SHORT_FRAME': 5,
    'FRAME_SKIPPED': 6,
    'NO_FIT': 7,
    'FRAME_DONE': 8,
    'CLAMPED': 9,
    'BUDGET_RAISED': 10,
    'CLEAR_DONE': 11,
}


class StreamError(ValueError):
    pass


# Band geometry

def low_length(n, levels):
    return (n + (1 << levels) - 1) >> levels


def band_lengths(n):
    lows = [low_length(n, k) for k in range(NUM_LEVELS)]
    return [lows[5]] + [lows[5 - i] - lows[6 - i] for i in range(1, NUM_LEVELS)]


def band_groups(width):
    lengths = band_lengths(width // 2)
    return [(lengths[b // 4] + 3) // 4 for b in range(NUM_BANDS)]


def bmin(width):
    header_bits = 8 * (HEADER_BYTES + SLICE_BYTES + EOC_BYTES + PRECINCT_HEADER_BYTES)
    return (sum(band_groups(width)) + header_bits + 31) // 32


# Settings

def clamp_register(name, value):
    """Return (stored value, clamped) for a write of value to WIDTH, HEIGHT, BUDGET or PRIO."""
    if name == 'WIDTH':
        written = value & 0xFFF
        stored = min(max(written, 64), 2048) & ~1
    elif name == 'HEIGHT':
        written = value & 0xFFF
        stored = min(max(written, 2), 4094) & ~1
    elif name == 'BUDGET':
        written = value & 0x3FF
        stored = min(max(written, bmin(64)), BMAX)
    elif name == 'PRIO':
        written = value & 0x1F
        stored = min(written, 23)
    else:
        raise KeyError(name)
    return stored, stored != written


@dataclass
class FrameSettings:
    width: int = 1920
    height: int = 1080
    cfa: int = 0
    budget: int = 480
    gains: list = field(default_factory=lambda: [0] * NUM_BANDS)
    prios: list = field(default_factory=lambda: list(range(NUM_BANDS)))

    BMAX: ClassVar[int] = BMAX

    @staticmethod
    def bmin(width):
        return bmin(width)

    def effective_budget(self):
        # Apply the register clamp as well, so any written value gives the frame's budget
        stored = min(max(self.budget, bmin(64)), BMAX)
        return max(stored, bmin(self.width))

    def budget_raised(self):
        return min(max(self.budget, bmin(64)), BMAX) < bmin(self.width)

    def validate(self):
        if self.width % 2 or not 64 <= self.width <= 2048:
            raise ValueError(f'illegal width {self.width}')
        if self.height % 2 or not 2 <= self.height <= 4094:
            raise ValueError(f'illegal height {self.height}')
        if self.cfa not in (0, 1, 2, 3):
            raise ValueError(f'illegal CFA {self.cfa}')
        if len(self.gains) != NUM_BANDS or any(not 0 <= g <= 15 for g in self.gains):
            raise ValueError('illegal gains')
        if len(self.prios) != NUM_BANDS or any(not 0 <= p <= 23 for p in self.prios):
            raise ValueError('illegal priorities')


# Colour transform

def _cfa_shift(cfa):
    return 1 if cfa in (1, 2) else 0


def _split_quads(even_row, odd_row, s):
    if s == 0:
        return even_row[1::2], even_row[0::2], odd_row[0::2], odd_row[1::2]
    return even_row[0::2], even_row[1::2], odd_row[1::2], odd_row[0::2]


def _merge_quads(ge, ce, go, co, s):
    nq = len(ge)
    even_row = [0] * (2 * nq)
    odd_row = [0] * (2 * nq)
    if s == 0:
        even_row[0::2], even_row[1::2] = ce, ge
        odd_row[0::2], odd_row[1::2] = go, co
    else:
        even_row[0::2], even_row[1::2] = ge, ce
        odd_row[0::2], odd_row[1::2] = co, go
    return even_row, odd_row


def _neighbour_indices(nq, s):
    # Quad indices j - 1 + s, j + s, j - s and j + 1 - s with the symmetric border
    def clamp(j):
        return 0 if j < 0 else (nq - 1 if j >= nq else j)
    left_s = [clamp(j - 1 + s) for j in range(nq)]
    right_s = [clamp(j + s) for j in range(nq)]
    left_n = [clamp(j - s) for j in range(nq)]
    right_n = [clamp(j + 1 - s) for j in range(nq)]
    return left_s, right_s, left_n, right_n


def _pair_neighbours(pairs):
    # Row pairs i - 1 and i + 1, mirrored at the top and bottom of the frame
    above = [max(i - 1, 0) for i in range(pairs)]
    below = [min(i + 1, pairs - 1) for i in range(pairs)]
    return above, below


def star_tetrix_frame(rows, cfa):
    """Return {'y','cb','cr','d'} for each row pair of a frame of raw samples.

    The transform is the full-extent one (Cf = 0) with chroma weights 1/8
    (e1 = e2 = 0), whole-sample symmetric at all four edges of the frame.
    """
    height = len(rows)
    if height % 2 or height < 2:
        raise ValueError('frame of odd or zero height')
    width = len(rows[0])
    if width % 2 or width < 4 or any(len(row) != width for row in rows):
        raise ValueError('rows of unequal or odd length')
    pairs = height // 2
    nq = width // 2
    s = _cfa_shift(cfa)
    quads = [_split_quads(rows[2 * i], rows[2 * i + 1], s) for i in range(pairs)]
    ge, ce, go, co = ([[v - 2048 for v in quad[k]] for quad in quads] for k in range(4))
    left_s, right_s, left_n, right_n = _neighbour_indices(nq, s)
    above, below = _pair_neighbours(pairs)
    span = range(nq)

    # Predict chroma from raw greens
    ce1 = [[ce[i][j] - ((ge[i][left_s[j]] + ge[i][right_s[j]] + go[above[i]][j] + go[i][j]) >> 2) for j in span]
           for i in range(pairs)]
    co1 = [[co[i][j] - ((go[i][left_n[j]] + go[i][right_n[j]] + ge[i][j] + ge[below[i]][j]) >> 2) for j in span]
           for i in range(pairs)]

    # Update greens from chroma
    ge2 = [[ge[i][j] + ((ce1[i][left_n[j]] + ce1[i][right_n[j]] + co1[above[i]][j] + co1[i][j]) >> 3) for j in span]
           for i in range(pairs)]
    go2 = [[go[i][j] + ((co1[i][left_s[j]] + co1[i][right_s[j]] + ce1[i][j] + ce1[below[i]][j]) >> 3) for j in span]
           for i in range(pairs)]

    # Take the green difference at the even-row green
    ge3 = [[ge2[i][j] - ((go2[above[i]][left_n[j]] + go2[above[i]][right_n[j]]
                          + go2[i][left_n[j]] + go2[i][right_n[j]]) >> 2) for j in span]
           for i in range(pairs)]

    # Update luma at the odd-row green
    go4 = [[go2[i][j] + ((ge3[i][left_s[j]] + ge3[i][right_s[j]]
                          + ge3[below[i]][left_s[j]] + ge3[below[i]][right_s[j]]) >> 3) for j in span]
           for i in range(pairs)]

    return [{'y': go4[i], 'cb': co1[i], 'cr': ce1[i], 'd': ge3[i]} for i in range(pairs)]


def inverse_star_tetrix_frame(components_list, cfa):
    """Return the rows of a frame from its components; rows are raw samples, not clamped."""
    go4, co1, ce1, ge3 = ([list(components[name]) for components in components_list] for name in COMPONENTS)
    pairs = len(go4)
    nq = len(go4[0])
    s = _cfa_shift(cfa)
    left_s, right_s, left_n, right_n = _neighbour_indices(nq, s)
    above, below = _pair_neighbours(pairs)
    span = range(nq)

    # Undo the luma update
    go2 = [[go4[i][j] - ((ge3[i][left_s[j]] + ge3[i][right_s[j]]
                          + ge3[below[i]][left_s[j]] + ge3[below[i]][right_s[j]]) >> 3) for j in span]
           for i in range(pairs)]

    # Undo the green difference
    ge2 = [[ge3[i][j] + ((go2[above[i]][left_n[j]] + go2[above[i]][right_n[j]]
                          + go2[i][left_n[j]] + go2[i][right_n[j]]) >> 2) for j in span]
           for i in range(pairs)]

    # Undo the green update
    ge = [[ge2[i][j] - ((ce1[i][left_n[j]] + ce1[i][right_n[j]] + co1[above[i]][j] + co1[i][j]) >> 3) for j in span]
          for i in range(pairs)]
    go = [[go2[i][j] - ((co1[i][left_s[j]] + co1[i][right_s[j]] + ce1[i][j] + ce1[below[i]][j]) >> 3) for j in span]
          for i in range(pairs)]

    # Undo the chroma prediction
    ce = [[ce1[i][j] + ((ge[i][left_s[j]] + ge[i][right_s[j]] + go[above[i]][j] + go[i][j]) >> 2) for j in span]
          for i in range(pairs)]
    co = [[co1[i][j] + ((go[i][left_n[j]] + go[i][right_n[j]] + ge[i][j] + ge[below[i]][j]) >> 2) for j in span]
          for i in range(pairs)]

    rows = []
    for i in range(pairs):
        rows += _merge_quads(*[[v + 2048 for v in part[i]] for part in (ge, ce, go, co)], s)
    return rows


# Wavelet

def dwt53_level(x):
    n = len(x)
    if n < 2:
        raise ValueError('wavelet level needs at least 2 samples')
    high_count = n // 2
    padded = x + [x[n - 2]]
    d = [x[2 * i + 1] - ((x[2 * i] + padded[2 * i + 2]) >> 1) for i in range(high_count)]
    dx = [d[0]] + d + [d[-1]]
    s = [x[2 * i] + ((dx[i] + dx[min(i + 1, high_count)] + 2) >> 2) for i in range((n + 1) // 2)]
    return s, d


def idwt53_level(s, d):
    n = len(s) + len(d)
    high_count = len(d)
    dx = [d[0]] + d + [d[-1]]
    x = [0] * n
    for i in range(len(s)):
        x[2 * i] = s[i] - ((dx[i] + dx[min(i + 1, high_count)] + 2) >> 2)
    for i in range(high_count):
        right = x[2 * i + 2] if 2 * i + 2 < n else x[n - 2]
        x[2 * i + 1] = d[i] + ((x[2 * i] + right) >> 1)
    return x


def dwt53_line(x):
    """Return the bands of one component line as [L5, H5, H4, H3, H2, H1]."""
    low = list(x)
    highs = []
    for _ in range(5):
        low, high = dwt53_level(low)
        highs.append(high)
    return [low] + highs[::-1]


def idwt53_line(levels):
    low = list(levels[0])
    for high in levels[1:]:
        low = idwt53_level(low, list(high))
    return low


# Coefficients and code groups

def check_magnitude(v):
    if abs(v) > MAGNITUDE_MAX:
        raise ValueError(f'coefficient {v} does not fit in 15 bits of magnitude')
    return v


def to_sign_magnitude(v):
    return (0x8000 if v < 0 else 0) | abs(check_magnitude(v))


def from_sign_magnitude(word):
    magnitude = word & 0x7FFF
    return -magnitude if word & 0x8000 else magnitude


def gcli(group4):
    """GCLI of a group of signed coefficients."""
    return max(abs(c) for c in group4).bit_length()


def code_groups(coefs):
    padded = list(coefs) + [0] * (-len(coefs) % 4)
    return [tuple(padded[i:i + 4]) for i in range(0, len(padded), 4)]


def precinct_bands(components):
    """Return the 24 bands in band order, raising if a magnitude exceeds 15 bits."""
    bands = [None] * NUM_BANDS
    for c, name in enumerate(COMPONENTS):
        for level_index, band in enumerate(dwt53_line(components[name])):
            bands[4 * level_index + c] = [check_magnitude(v) for v in band]
    return bands


def precinct_components(bands):
    """Return the component lines of one precinct from its 24 bands."""
    components = {}
    for c, name in enumerate(COMPONENTS):
        components[name] = idwt53_line([bands[4 * level_index + c] for level_index in range(NUM_LEVELS)])
    return components


def zero_bands(width):
    lengths = band_lengths(width // 2)
    return [[0] * lengths[b // 4] for b in range(NUM_BANDS)]


# Rate allocation

def histogram(bands):
    hist = [[0] * 16 for _ in range(NUM_BANDS)]
    for b, band in enumerate(bands):
        for group in code_groups(band):
            hist[b][gcli(group)] += 1
    return hist


def cumulative(hist):
    table = []
    for counts in hist:
        row = [0] * 17
        for k in range(15, -1, -1):
            row[k] = row[k + 1] + counts[k]
        table.append(row)
    return table


def truncations(q, r, gains, prios):
    return [min(max(q - gains[b] - (1 if prios[b] < r else 0), 0), 15) for b in range(NUM_BANDS)]


def group_cost(g, t):
    return 1 if g <= t else 5 * (g - t) + 5


def size(hist, q, r, gains, prios):
    total = 0
    for b, t in enumerate(truncations(q, r, gains, prios)):
        total += sum(count * group_cost(g, t) for g, count in enumerate(hist[b]))
    return total


def allocate(hist, avail_bits, gains, prios, ng):
    """Return (q, r, fallback) for a precinct with avail_bits bits of band data."""
    for q in range(16):
        if size(hist, q, 0, gains, prios) <= avail_bits:
            break
    else:
        if ng is not None and sum(ng) > avail_bits:
            raise ValueError('budget below the fully truncated precinct')
        return 15, 0, True

    r = 0
    while r < 24 and size(hist, q, r + 1, gains, prios) <= avail_bits:
        r += 1
    return q, r, False


# Headers

def _u16(v):
    return v.to_bytes(2, 'big')


def _component_positions(cfa):
    """CRG registration of R, the even-row green, the odd-row green and B."""
    half = 32768
    s = _cfa_shift(cfa)
    even_chroma = (half * s, 0)
    odd_chroma = (half * (1 - s), half)
    red, blue = (even_chroma, odd_chroma) if cfa in (0, 1) else (odd_chroma, even_chroma)
    return [red, (half * (1 - s), 0), (half * s, half), blue]


def picture_header(settings):
    settings.validate()
    budget = settings.effective_budget()
    header = bytearray(SOC)
    header += b'\xff\x50' + _u16(2)

    header += b'\xff\x12' + _u16(26)
    header += (4 * budget * (settings.height // 2)).to_bytes(4, 'big')
    for value in (0, 0, settings.width // 2, settings.height // 2, 0, SLICE_PRECINCTS):
        header += _u16(value)
    header += bytes([4, 4, 8, 20, 0x84, 0x03, 0x50, 0x00])

    header += b'\xff\x13' + _u16(10) + bytes([12, 0x11] * 4)

    header += b'\xff\x14' + _u16(50)
    for b in range(NUM_BANDS):
        header += bytes([settings.gains[b], settings.prios[b]])

    header += b'\xff\x18' + _u16(4) + bytes([0x00, 0x00])

    header += b'\xff\x19' + _u16(18)
    for x, y in _component_positions(settings.cfa):
        header += _u16(x) + _u16(y)

    assert len(header) == HEADER_BYTES
    return bytes(header)


def slice_header(slice_index):
    return b'\xff\x20' + _u16(4) + _u16(slice_index)


def header_bytes(p, precincts):
    h_pre = (HEADER_BYTES if p == 0 else 0) + (SLICE_BYTES if p % SLICE_PRECINCTS == 0 else 0)
    h_post = EOC_BYTES if p == precincts - 1 else 0
    return h_pre, h_post


# Precinct coding

def band_bits(band, t):
    """Return the bitplane-count and data sub-packets of one band as '0'/'1' strings."""
    counts = []
    data = []
    for group in code_groups(band):
        g = gcli(group)
        m = max(g - t, 0)
        counts.append('1' * m + '0')
        if m == 0:
            continue
        data.append(''.join('1' if c < 0 else '0' for c in group))
        magnitudes = [abs(c) for c in group]
        for plane in range(g - 1, t - 1, -1):
            data.append(''.join('1' if (v >> plane) & 1 else '0' for v in magnitudes))
    return ''.join(counts), ''.join(data)


def code_precinct(bands, q, r, fallback, flags, settings, h_pre, h_post):
    """Return the precinct header, band packets and padding, 4 * budget - h_pre - h_post bytes."""
    budget = settings.effective_budget()
    length = 4 * budget - h_pre - h_post - PRECINCT_HEADER_BYTES
    if length < 0:
        raise ValueError('headers exceed the segment')
    if fallback:
        flags |= FLAG_FALLBACK
        t_list = [15] * NUM_BANDS
    else:
        t_list = truncations(q, r, settings.gains, settings.prios)

    # Concatenate both sub-packets of every band
    parts = []
    for b in range(NUM_BANDS):
        counts, data = band_bits(bands[b], t_list[b])
        parts.append(counts)
        parts.append(data)
    bits = ''.join(parts)
    if len(bits) > 8 * length:
        raise ValueError(f'band data of {len(bits)} bits exceeds {8 * length}')

    # Pad with zero bits to the end of the precinct
    payload = int(bits, 2) << (8 * length - len(bits)) if bits else 0
    header = length.to_bytes(3, 'big') + bytes([q, r, flags])
    return header + payload.to_bytes(length, 'big')


def bytes_to_words(data):
    if len(data) % 4:
        raise ValueError('segment is not a whole number of words')
    return [int.from_bytes(data[k:k + 4], 'little') for k in range(0, len(data), 4)]


def words_to_bytes(words):
    out = bytearray()
    for word in words:
        if not 0 <= word <= 0xFFFFFFFF:
            raise StreamError(f'word {word:#x} out of range')
        out += word.to_bytes(4, 'little')
    return bytes(out)


# Frame coding

def first_filler(filler_from, precincts):
    """Return the first filler precinct of a frame in which filler_from row pairs were received.

    The two precincts after the last received row pair carry the transform's
    reach into the padded rows, so they are coded.
    """
    if filler_from is None:
        return precincts
    if filler_from <= 0:
        return 0
    return min(filler_from + 2, precincts)


def encode_frame_info(rows, settings, filler_from=None, drop_from=None):
    """Return (segments, records, events); a record is (q, r, flags) per coded precinct.

    filler_from is the number of row pairs received in a short frame. Every
    row after them is taken as 2048, whatever rows holds.
    """
    settings.validate()
    width, height = settings.width, settings.height
    precincts = height // 2
    budget = settings.effective_budget()
    ng = band_groups(width)
    received = precincts if filler_from is None else max(min(filler_from, precincts), 0)
    fillers_start = first_filler(received, precincts)
    if drop_from is not None and fillers_start <= drop_from < precincts:
        raise ValueError('filler precincts are never dropped')
    if len(rows) < 2 * received:
        raise ValueError('too few rows for the frame')

    # Transform the frame padded with 2048
    frame = [list(row) for row in rows[:2 * received]] + [[2048] * width for _ in range(height - 2 * received)]
    if any(len(row) != width for row in frame):
        raise ValueError(f'a row is not {width} samples wide')
    transformed = star_tetrix_frame(frame, settings.cfa)
    assert not any(any(line) for components in transformed[fillers_start:] for line in components.values())

    events = set()
    if settings.budget_raised():
        events.add('BUDGET_RAISED')
    segments = []
    records = []
    for p in range(precincts):
        if drop_from is not None and p >= drop_from:
            events.add('OVERRUN')
            break
        h_pre, h_post = header_bytes(p, precincts)

        # Take the precinct's bands, or a zero precinct for a filler
        filler = p >= fillers_start
        bands = zero_bands(width) if filler else precinct_bands(transformed[p])

        # Choose Q and R for the bits left after the headers
        hist = histogram(bands)
        avail_bits = 8 * (4 * budget - h_pre - h_post - PRECINCT_HEADER_BYTES)
        q, r, fallback = allocate(hist, avail_bits, settings.gains, settings.prios, ng)
        flags = (FLAG_FALLBACK if fallback else 0) | (FLAG_FILLER if filler else 0)
        if fallback:
            events.add('NO_FIT')

        # Assemble the segment
        segment = bytearray()
        if p == 0:
            segment += picture_header(settings)
        if p % SLICE_PRECINCTS == 0:
            segment += slice_header(p // SLICE_PRECINCTS)
        segment += code_precinct(bands, q, r, fallback, flags, settings, h_pre, h_post)
        if p == precincts - 1:
            segment += EOC
        assert len(segment) == 4 * budget
        segments.append(bytes_to_words(segment))
        records.append((q, r, flags))

    # Every frame reaches its last precinct, coded, dropped or filler
    events.add('FRAME_DONE')
    return segments, records, events


def encode_frame(rows, settings, filler_from=None, drop_from=None):
    return encode_frame_info(rows, settings, filler_from, drop_from)[0]


def enforce_frame(lines, settings):
    """Return (rows, filler_from, events) for the sensor lines of one frame.

    LINE_DROPPED depends on the cycle at which a line starts, which a list of
    lines does not hold, so it is never reported here.
    """
    width, height = settings.width, settings.height
    rows = []
    events = set()
    for line in lines:
        if len(line) % 2:
            raise ValueError('a sensor line always carries an even number of samples')
        if any(not 0 <= v <= 4095 for v in line):
            raise ValueError('sample out of the 12-bit range')
        if len(rows) >= height:
            events.add('LONG_FRAME')
            continue
        if len(line) > width:
            events.add('LONG_LINE')
            row = list(line[:width])
        elif len(line) < width:
            events.add('SHORT_LINE')
            row = list(line) + [2048] * (width - len(line))
        else:
            row = list(line)
        rows.append(row)

    # Complete a short frame with a pad line and filler precincts
    filler_from = None
    if len(rows) < height:
        events.add('SHORT_FRAME')
        if len(rows) % 2:
            rows.append([2048] * width)
        filler_from = len(rows) // 2
        rows += [[2048] * width for _ in range(height - len(rows))]
    return rows, filler_from, events


# Decoder

class _Reader:
    def __init__(self, data, start):
        self.data = data
        self.pos = start

    def take(self, count, what):
        if self.pos + count > len(self.data):
            raise StreamError(f'stream ends inside {what}')
        chunk = self.data[self.pos:self.pos + count]
        self.pos += count
        return chunk

    def number(self, count, what):
        return int.from_bytes(self.take(count, what), 'big')

    def expect(self, pattern, what):
        got = self.take(len(pattern), what)
        if got != pattern:
            raise StreamError(f'{what}: expected {pattern.hex()}, found {got.hex()} at byte {self.pos - len(pattern)}')


def _expect_value(got, wanted, what):
    if got != wanted:
        raise StreamError(f'{what} is {got}, expected {wanted}')


def _parse_picture_header(reader):
    reader.expect(SOC, 'SOC')
    reader.expect(b'\xff\x50', 'CAP marker')
    _expect_value(reader.number(2, 'Lcap'), 2, 'Lcap')

    reader.expect(b'\xff\x12', 'PIH marker')
    _expect_value(reader.number(2, 'Lpih'), 26, 'Lpih')
    lcod = reader.number(4, 'Lcod')
    ppih, plev, grid_width, grid_height, cw, hsl = (reader.number(2, 'PIH') for _ in range(6))
    for got, wanted, what in ((ppih, 0, 'Ppih'), (plev, 0, 'Plev'), (cw, 0, 'Cw'), (hsl, SLICE_PRECINCTS, 'Hsl')):
        _expect_value(got, wanted, what)

    # Wf and Hf count quads, half the sensor's samples and lines
    width, height = 2 * grid_width, 2 * grid_height
    if not 64 <= width <= 2048:
        raise StreamError(f'Wf {grid_width} is not a legal quad grid width')
    if not 2 <= height <= 4094:
        raise StreamError(f'Hf {grid_height} is not a legal quad grid height')
    reader.expect(bytes([4, 4, 8, 20, 0x84, 0x03, 0x50, 0x00]), 'PIH fields Nc to Rm')

    reader.expect(b'\xff\x13', 'CDT marker')
    _expect_value(reader.number(2, 'Lcdt'), 10, 'Lcdt')
    reader.expect(bytes([12, 0x11] * 4), 'CDT')

    reader.expect(b'\xff\x14', 'WGT marker')
    _expect_value(reader.number(2, 'Lwgt'), 50, 'Lwgt')
    weights = reader.take(2 * NUM_BANDS, 'WGT')
    gains = list(weights[0::2])
    prios = list(weights[1::2])
    if any(g > 15 for g in gains) or any(p > 23 for p in prios):
        raise StreamError('WGT holds an illegal gain or priority')

    reader.expect(b'\xff\x18', 'CTS marker')
    _expect_value(reader.number(2, 'Lcts'), 4, 'Lcts')
    _expect_value(reader.number(1, 'CTS Cf'), 0x00, 'CTS Cf')
    _expect_value(reader.number(1, 'CTS e1 e2'), 0x00, 'CTS e1 e2')

    reader.expect(b'\xff\x19', 'CRG marker')
    _expect_value(reader.number(2, 'Lcrg'), 18, 'Lcrg')
    positions = [(reader.number(2, 'Xc'), reader.number(2, 'Yc')) for _ in range(4)]
    matches = [cfa for cfa in range(4) if _component_positions(cfa) == positions]
    if not matches:
        raise StreamError(f'CRG positions {positions} name no CFA pattern')
    cfa = matches[0]

    # Recover the budget from Lcod
    precincts = height // 2
    budget, remainder = divmod(lcod, 4 * precincts)
    if remainder or not bmin(width) <= budget <= BMAX:
        raise StreamError(f'Lcod {lcod} gives no legal budget')
    return FrameSettings(width=width, height=height, cfa=cfa, budget=budget, gains=gains, prios=prios)


def _decode_band(bits, pos, length, t, check_signs):
    groups = (length + 3) // 4

    # Read the bitplane counts
    counts = []
    for _ in range(groups):
        m = 0
        while True:
            if pos >= len(bits):
                raise StreamError('band data runs past the precinct')
            if bits[pos] == '0':
                pos += 1
                break
            m += 1
            pos += 1
            if t + m > 15:
                raise StreamError('bitplane count above GCLI 15')
        counts.append(m)

    # Read signs and magnitude planes
    values = []
    for m in counts:
        if m == 0:
            values.extend([0] * 4)
            continue
        needed = 4 + 4 * m
        if pos + needed > len(bits):
            raise StreamError('band data runs past the precinct')
        signs = bits[pos:pos + 4]
        pos += 4
        magnitudes = [0] * 4
        for _ in range(m):
            plane = bits[pos:pos + 4]
            pos += 4
            for k in range(4):
                magnitudes[k] = (magnitudes[k] << 1) | (plane[k] == '1')
        if not any(v >> (m - 1) for v in magnitudes):
            raise StreamError('top magnitude plane of a group is empty')
        for k in range(4):
            coded = magnitudes[k]
            if check_signs and coded == 0 and signs[k] == '1':
                raise StreamError('sign set on a zero coefficient')
            magnitude = coded << t
            if coded and t > 0:
                magnitude += 1 << (t - 1)
            values.append(-magnitude if signs[k] == '1' else magnitude)

    if any(values[length:]):
        raise StreamError('zero completion of the last group is not zero')
    return values[:length], pos


def _decode_precinct_data(data, settings, t_list):
    lengths = band_lengths(settings.width // 2)
    bits = bin(int.from_bytes(data, 'big'))[2:].zfill(8 * len(data)) if data else ''
    pos = 0
    bands = []
    for b in range(NUM_BANDS):
        band, pos = _decode_band(bits, pos, lengths[b // 4], t_list[b], t_list[b] == 0)
        bands.append(band)
    if '1' in bits[pos:]:
        raise StreamError('padding holds a one bit')
    return bands, pos


def _rebuild_rows(frame):
    # Take missing precincts as zero, and keep the row pairs that none of them reaches
    settings = frame['settings']
    precincts = settings.height // 2
    received = len(frame['coefficients'])
    components_list = [precinct_components(bands) for bands in frame['coefficients']]
    components_list += [precinct_components(zero_bands(settings.width))] * (precincts - received)
    rows = inverse_star_tetrix_frame(components_list, settings.cfa)
    kept = precincts if received == precincts else max(received - 2, 0)
    return [[min(max(v, 0), 4095) for v in row] for row in rows[:2 * kept]]


def _decode_frame(data, start):
    reader = _Reader(data, start)
    settings = _parse_picture_header(reader)
    budget = settings.budget
    precincts = settings.height // 2
    frame = {'settings': settings, 'precincts': [], 'rows': [], 'coefficients': [], 'complete': False}
    segment_start = start
    for p in range(precincts):
        if p > 0:
            segment_start = reader.pos
            # Accept a frame cut short by an overrun, which ends at a segment boundary
            if reader.pos == len(data) or data[reader.pos:reader.pos + 2] == SOC:
                frame['rows'] = _rebuild_rows(frame)
                return frame, reader.pos
        h_pre, h_post = header_bytes(p, precincts)

        # Parse the slice and precinct headers
        if p % SLICE_PRECINCTS == 0:
            reader.expect(b'\xff\x20', 'SLH marker')
            _expect_value(reader.number(2, 'Lslh'), 4, 'Lslh')
            _expect_value(reader.number(2, 'slice index'), p // SLICE_PRECINCTS, 'slice index')
        length = reader.number(3, 'Lprc')
        _expect_value(length, 4 * budget - h_pre - h_post - PRECINCT_HEADER_BYTES, f'Lprc of precinct {p}')
        q, r, flags = reader.take(3, 'precinct header')
        if q > 15 or r > 24 or flags & ~(FLAG_FALLBACK | FLAG_FILLER):
            raise StreamError(f'precinct {p} header Q {q} R {r} FLAGS {flags:#x}')
        fallback = bool(flags & FLAG_FALLBACK)
        filler = bool(flags & FLAG_FILLER)
        if fallback and (q, r) != (15, 0):
            raise StreamError('fallback precinct without Q 15 and R 0')
        if filler and ((q, r) != (0, 24) or flags & FLAG_FALLBACK):
            raise StreamError('filler precinct with Q, R or FLAGS of a coded precinct')
        if not filler and frame['precincts'] and frame['precincts'][-1][2] & FLAG_FILLER:
            raise StreamError(f'coded precinct {p} after a filler precinct')

        # Decode the bands
        t_list = [15] * NUM_BANDS if fallback else truncations(q, r, settings.gains, settings.prios)
        bands, used_bits = _decode_precinct_data(reader.take(length, 'band data'), settings, t_list)
        if filler and used_bits != sum(band_groups(settings.width)):
            raise StreamError('filler precinct with coded coefficients')
        if p == precincts - 1:
            reader.expect(EOC, 'EOC')
        assert reader.pos - segment_start == 4 * budget
        frame['precincts'].append((q, r, flags))
        frame['coefficients'].append(bands)
    frame['rows'] = _rebuild_rows(frame)
    frame['complete'] = True
    return frame, reader.pos


def decode_stream(words):
    """Decode a flat list of words, or a list of segments split at tlast.

    Each frame is a dict: settings (FrameSettings with the frame's budget),
    precincts [(q, r, flags)], coefficients (24 bands per precinct), rows
    (raw samples) and complete (False when an overrun or the end of the
    stream cut the frame). The rows are rebuilt from the whole frame at its
    end. A cut frame keeps only the row pairs that its precincts fix exactly,
    all but the last two received, since each row pair also reads the
    precinct above it and the two below.
    """
    segment_ends = None
    if words and isinstance(words[0], (list, tuple)):
        segment_ends = set()
        flat = []
        for segment in words:
            if not segment:
                raise StreamError('empty segment')
            flat += segment
            segment_ends.add(4 * len(flat))
        words = flat
    data = words_to_bytes(words)

    frames = []
    pos = 0
    while pos < len(data):
        frame, end = _decode_frame(data, pos)
        frames.append(frame)
        pos = end
    if segment_ends is not None and _segment_ends(frames) != segment_ends:
        raise StreamError('tlast positions do not match the precinct ends')
    return frames


def _segment_ends(frames):
    ends = set()
    pos = 0
    for frame in frames:
        for _ in frame['precincts']:
            pos += 4 * frame['settings'].budget
            ends.add(pos)
    return ends
