#!/usr/bin/env python3
# Reference model tests

import random
import sys
import time
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / 'model'))
import xsenc_model as model

results = {'passed': 0, 'failed': 0}


def check(name, condition, detail=''):
    if condition:
        results['passed'] += 1
        print(f'  ok    {name}')
    else:
        results['failed'] += 1
        print(f'  FAIL  {name} {detail}')


def decode(stream):
    try:
        return model.decode_stream(stream)
    except model.StreamError as error:
        print(f'  info  decoder rejected the stream: {error}')
        return None


def random_rows(rng, width, height, low=0, high=4095):
    return [[rng.randint(low, high) for _ in range(width)] for _ in range(height)]


def reference_dwt_level(x):
    n = len(x)

    def sample(i):
        return x[2 * (n - 1) - i] if i >= n else x[i]

    d = [x[2 * i + 1] - (x[2 * i] + sample(2 * i + 2)) // 2 for i in range(n // 2)]

    def high(i):
        return d[0] if i < 0 else d[min(i, n // 2 - 1)]

    s = [x[2 * i] + (high(i - 1) + high(i) + 2) // 4 for i in range((n + 1) // 2)]
    return s, d


# Star-Tetrix sites of a 2 x 2 super-pixel as (column, row), by CFA pattern type (ISO/IEC 21122-1, Annex F)
SITES = {
    0: {'y': (0, 1), 'cb': (1, 1), 'cr': (0, 0), 'd': (1, 0)},
    1: {'y': (1, 1), 'cb': (0, 1), 'cr': (1, 0), 'd': (0, 0)},
}
STREAM_ORDER = ('y', 'cb', 'cr', 'd')

# CRG positions of R, G, G and B in half super-pixels, and each pattern's type
PATTERNS = {
    'RGGB': ((0, 0), (1, 0), (0, 1), (1, 1)),
    'GRBG': ((1, 0), (0, 0), (1, 1), (0, 1)),
    'GBRG': ((0, 1), (0, 0), (1, 1), (1, 0)),
    'BGGR': ((1, 1), (1, 0), (0, 1), (0, 0)),
}
PATTERN_TYPE = {'RGGB': 0, 'BGGR': 0, 'GRBG': 1, 'GBRG': 1}
CFA_PATTERNS = ('RGGB', 'GRBG', 'GBRG', 'BGGR')

CROSS = ((0, -1), (0, 1), (-1, 0), (1, 0))
DIAGONAL = ((-1, -1), (-1, 1), (1, -1), (1, 1))


class Mosaic:
    """Star-Tetrix lifting of a whole frame, every read through the access function."""

    def __init__(self, height, width, pattern_type, cf, e1=0, e2=0):
        self.height = height
        self.width = width
        self.cf = cf
        self.weights = {'cr': 1 << e1, 'cb': 1 << e2, 'y': 0, 'd': 0}
        self.site_at = {offset: name for name, offset in SITES[pattern_type].items()}

    def site(self, row, column):
        return self.site_at[(column % 2, row % 2)]

    def read(self, plane, row, column, dr, dc):
        # Reflect out of the row pair for Cf 3, else only at the frame edges
        target = row + dr
        if (self.cf == 3 and target // 2 != row // 2) or not 0 <= target < self.height:
            target = row - dr
        across = column + dc
        if not 0 <= across < self.width:
            across = column - dc
        return plane[target][across]

    def lift(self, plane, sites, update):
        changes = [(r, c, update(r, c)) for r in range(self.height) for c in range(self.width)
                   if self.site(r, c) in sites]
        for r, c, delta in changes:
            plane[r][c] += delta

    def cross_sum(self, plane, r, c):
        return sum(self.read(plane, r, c, dr, dc) for dr, dc in CROSS)

    def chroma_sum(self, plane, r, c):
        return sum(self.weights[self.site(r + dr, c + dc)] * self.read(plane, r, c, dr, dc) for dr, dc in CROSS)

    def diagonal_sum(self, plane, r, c):
        return sum(self.read(plane, r, c, dr, dc) for dr, dc in DIAGONAL)

    def forward(self, plane):
        # Predict chroma, update greens, take the green difference, update luma
        self.lift(plane, ('cb', 'cr'), lambda r, c: -(self.cross_sum(plane, r, c) // 4))
        self.lift(plane, ('y', 'd'), lambda r, c: self.chroma_sum(plane, r, c) // 8)
        self.lift(plane, ('d',), lambda r, c: -(self.diagonal_sum(plane, r, c) // 4))
        self.lift(plane, ('y',), lambda r, c: self.diagonal_sum(plane, r, c) // 8)

    def inverse(self, plane):
        # Undo the four steps in reverse order
        self.lift(plane, ('y',), lambda r, c: -(self.diagonal_sum(plane, r, c) // 8))
        self.lift(plane, ('d',), lambda r, c: self.diagonal_sum(plane, r, c) // 4)
        self.lift(plane, ('y', 'd'), lambda r, c: -(self.chroma_sum(plane, r, c) // 8))
        self.lift(plane, ('cb', 'cr'), lambda r, c: self.cross_sum(plane, r, c) // 4)


def reference_star_tetrix(rows, cfa):
    # Lift the whole mosaic, then read each row pair's components off their sites
    pattern_type = PATTERN_TYPE[CFA_PATTERNS[cfa]]
    plane = [[v - 2048 for v in row] for row in rows]
    Mosaic(len(rows), len(rows[0]), pattern_type, 0).forward(plane)
    pairs = []
    for pair in range(len(rows) // 2):
        components = {}
        for name, (dx, dy) in SITES[pattern_type].items():
            components[name] = plane[2 * pair + dy][dx::2]
        pairs.append(components)
    return pairs


def model_components(rows, cfa):
    return model.star_tetrix_frame(rows, cfa)


def nonzero_lines(lines):
    # Map (row pair, component) to the nonzero values of its line by position
    found = {}
    for pair, components in enumerate(lines):
        for name, line in zip(STREAM_ORDER, components):
            values = {j: v for j, v in enumerate(line) if v}
            if values:
                found[(pair, name)] = values
    return found


# Component lines of the 64 x 6 frame at 2048 with 2848 at row 1, column 0, CFA 0
IMPULSE_LINES = {
    (0, 'y'): {0: 517, 1: -102, 2: 2},
    (0, 'cb'): {0: -200},
    (0, 'cr'): {0: -400},
    (0, 'd'): {0: -425, 1: 13},
    (1, 'y'): {0: -75, 1: -24},
    (1, 'cr'): {0: -200},
    (1, 'd'): {0: -206, 1: 7},
    (2, 'y'): {0: 3, 1: 1},
    (2, 'd'): {0: 7},
}


def read_markers(data):
    # Walk the picture header from SOC up to the first slice header
    if data[:2] != b'\xff\x10':
        raise ValueError('stream does not start with SOC')
    markers = {}
    pos = 2
    while data[pos:pos + 2] != b'\xff\x20':
        if pos + 4 > len(data):
            raise ValueError('no slice header after the picture header')
        marker = int.from_bytes(data[pos:pos + 2], 'big')
        length = int.from_bytes(data[pos + 2:pos + 4], 'big')
        markers[marker] = data[pos + 4:pos + 2 + length]
        pos += 2 + length
    return markers


def annex_f_decode(segments):
    """Decode one frame, with the colour transform inverted on the whole mosaic."""
    data = model.words_to_bytes([word for segment in segments for word in segment])
    markers = read_markers(data)
    grid = (int.from_bytes(markers[0xFF12][8:10], 'big'), int.from_bytes(markers[0xFF12][10:12], 'big'))

    # Read Cf, e1 and e2 from CTS, and the pattern from CRG
    cts = markers[0xFF18]
    if cts[0] >> 4:
        raise ValueError(f'CTS reserved bits are set in {cts[0]:#04x}')
    cf, e1, e2 = cts[0] & 0x0F, cts[1] >> 4, cts[1] & 0x0F
    crg = markers[0xFF19]
    positions = tuple((int.from_bytes(crg[4 * k:4 * k + 2], 'big') / 32768,
                       int.from_bytes(crg[4 * k + 2:4 * k + 4], 'big') / 32768) for k in range(4))
    pattern = next((name for name, sites in PATTERNS.items() if sites == positions), None)
    if pattern is None:
        raise ValueError(f'CRG positions {positions} name no CFA pattern')
    pattern_type = PATTERN_TYPE[pattern]

    # Take each precinct's component lines from the entropy decoder and inverse wavelet
    frame = model.decode_stream(segments)[0]
    lines = [[model.idwt53_line([bands[4 * level + c] for level in range(6)]) for c in range(4)]
             for bands in frame['coefficients']]

    # Put each component on its site, then undo the lifting
    # The mosaic is sized from the decoded lines, so that a wrong PIH grid shows as a failed check of its own.
    width, height = 2 * len(lines[0][0]), 2 * len(lines)
    plane = [[0] * width for _ in range(height)]
    for pair, components in enumerate(lines):
        for name, line in zip(STREAM_ORDER, components):
            dx, dy = SITES[pattern_type][name]
            plane[2 * pair + dy][dx::2] = line
    Mosaic(height, width, pattern_type, cf, e1, e2).inverse(plane)
    rows = [[v + 2048 for v in row] for row in plane]
    return {'grid': grid, 'cf': cf, 'e1': e1, 'e2': e2, 'pattern': pattern, 'lines': lines, 'rows': rows}


def first_difference(got, wanted):
    for r, (row, expected) in enumerate(zip(got, wanted)):
        for c, (v, w) in enumerate(zip(row, expected)):
            if v != w:
                return f'row {r} column {c}: {v}, expected {w}'
    return 'none' if len(got) == len(wanted) else f'{len(got)} rows, expected {len(wanted)}'


def coded_bits(bands, t_list):
    return sum(sum(len(part) for part in model.band_bits(bands[b], t_list[b])) for b in range(model.NUM_BANDS))


def random_bands(rng, width, spread):
    lengths = model.band_lengths(width // 2)
    bands = []
    for b in range(model.NUM_BANDS):
        top = rng.randint(0, spread)
        bands.append([rng.choice((-1, 1)) * (rng.getrandbits(top) if top else 0) for _ in range(lengths[b // 4])])
    return bands


# Tests

def test_budget():
    check('BMIN(64) = 36', model.bmin(64) == 36, model.bmin(64))
    check('BMIN(1920) = 65', model.bmin(1920) == 65, model.bmin(1920))
    check('BMIN(2048) = 67', model.bmin(2048) == 67, model.bmin(2048))
    check('FrameSettings.BMAX = 991', model.FrameSettings.BMAX == 991)
    check('bmin as a method', model.FrameSettings.bmin(64) == 36)
    cases = [(1920, 40, 65, True), (1920, 0, 65, True), (64, 0, 36, False), (64, 36, 36, False),
             (2048, 66, 67, True), (1920, 480, 480, False), (1920, 2000, 991, False)]
    for width, budget, wanted, raised in cases:
        settings = model.FrameSettings(width=width, budget=budget)
        check(f'effective budget W {width} B {budget} = {wanted}',
              settings.effective_budget() == wanted and settings.budget_raised() == raised,
              (settings.effective_budget(), settings.budget_raised()))
    check('BUDGET write 0 clamps to 36', model.clamp_register('BUDGET', 0) == (36, True))
    check('BUDGET write 991 is legal', model.clamp_register('BUDGET', 991) == (991, False))
    check('BUDGET write 1000 clamps to 991', model.clamp_register('BUDGET', 1000) == (991, True))
    check('WIDTH write 4095 clamps to 2048', model.clamp_register('WIDTH', 4095) == (2048, True))
    check('WIDTH write 1921 clamps to 1920', model.clamp_register('WIDTH', 1921) == (1920, True))
    check('HEIGHT write 4095 clamps to 4094', model.clamp_register('HEIGHT', 4095) == (4094, True))
    check('PRIO write 31 clamps to 23', model.clamp_register('PRIO', 31) == (23, True))
    # Sweep every width for the smallest budget that holds a fully truncated one-precinct frame
    wrong = []
    for width in range(64, 2049, 2):
        groups = sum(model.band_groups(width))
        budget = model.bmin(width)
        if not 8 * (4 * budget - 138) >= groups > 8 * (4 * (budget - 1) - 138):
            wrong.append(width)
    check('BMIN is the smallest budget holding the fully truncated precinct at every width', not wrong, wrong[:4])


def test_geometry():
    check('band lengths at 1920', model.band_lengths(960) == [30, 30, 60, 120, 240, 480], model.band_lengths(960))
    check('964 groups at 1920', sum(model.band_groups(1920)) == 964)
    check('1024 groups at 2048', sum(model.band_groups(2048)) == 1024)
    check('40 groups at 64', sum(model.band_groups(64)) == 40)
    check('band lengths at 66', model.band_lengths(33) == [2, 1, 2, 4, 8, 16], model.band_lengths(33))
    check('code groups are zero-completed', model.code_groups([1, -2, 3, 4, 5]) == [(1, -2, 3, 4), (5, 0, 0, 0)])
    check('GCLI of zeros is 0', model.gcli((0, 0, 0, 0)) == 0)
    check('GCLI of 1 is 1', model.gcli((0, -1, 0, 0)) == 1)
    check('GCLI of -8 is 4', model.gcli((3, -8, 7, 0)) == 4)
    check('GCLI of 32767 is 15', model.gcli((32767, 0, 0, 0)) == 15)
    check('sign and magnitude of -1', model.to_sign_magnitude(-1) == 0x8001)
    check('sign and magnitude of 32767', model.to_sign_magnitude(32767) == 0x7FFF)
    check('sign and magnitude of 0', model.to_sign_magnitude(0) == 0)
    check('sign and magnitude words convert back',
          all(model.from_sign_magnitude(model.to_sign_magnitude(v)) == v for v in range(-32767, 32768, 97)))


def test_wavelet(rng):
    check('5/3 gives L5 first and H1 last', [len(b) for b in model.dwt53_line([0] * 960)] == [30, 30, 60, 120, 240, 480])
    level_s, level_d = model.dwt53_level([1, 5, 2, 8])
    check('5/3 level of 1 5 2 8', (level_s, level_d) == ([3, 5], [4, 6]), (level_s, level_d))
    level_s, level_d = model.dwt53_level([4, -3, 7])
    check('5/3 level of 4 -3 7', (level_s, level_d) == ([0, 3], [-8]), (level_s, level_d))
    mismatches = 0
    failures = 0
    for n in (32, 33, 47, 64, 100, 511, 960, 1024):
        for _ in range(4):
            x = [rng.randint(-8191, 8190) for _ in range(n)]
            low = x
            levels = []
            for _ in range(5):
                low, high = reference_dwt_level(low)
                levels.append(high)
            if model.dwt53_line(x) != [low] + levels[::-1]:
                mismatches += 1
            if model.idwt53_line(model.dwt53_line(x)) != x:
                failures += 1
    check('5/3 matches the formulas at lengths 32 to 1024', mismatches == 0, mismatches)
    check('5/3 inverse is exact', failures == 0, failures)


def test_star_tetrix(rng):
    for cfa in range(4):
        rows = random_rows(rng, 24, 10)
        check(f'Star-Tetrix CFA {cfa} matches the whole-mosaic lifting',
              model_components(rows, cfa) == reference_star_tetrix(rows, cfa))
        restored = model.inverse_star_tetrix_frame(model_components(rows, cfa), cfa)
        check(f'Star-Tetrix CFA {cfa} inverse is exact', restored == rows)

        # Invert the reference too, so that it is known to be a transform
        plane = [[v - 2048 for v in row] for row in rows]
        mosaic = Mosaic(10, 24, PATTERN_TYPE[CFA_PATTERNS[cfa]], 0)
        mosaic.forward(plane)
        mosaic.inverse(plane)
        check(f'whole-mosaic reference CFA {cfa} inverts', plane == [[v - 2048 for v in row] for row in rows])

    # Drive the component ranges to their extremes
    extremes = {name: [0, 0] for name in model.COMPONENTS}
    for cfa in range(4):
        for _ in range(20):
            rows = [[rng.choice((0, 4095)) for _ in range(16)] for _ in range(6)]
            for components in model_components(rows, cfa):
                for name in model.COMPONENTS:
                    extremes[name][0] = min(extremes[name][0], min(components[name]))
                    extremes[name][1] = max(extremes[name][1], max(components[name]))
    print(f'  info  component extremes {extremes}')
    limits = {'y': (-8191, 8189), 'cb': (-4095, 4095), 'cr': (-4095, 4095), 'd': (-8190, 8190)}
    check('components stay within their ranges',
          all(limits[name][0] <= low and high <= limits[name][1] for name, (low, high) in extremes.items()),
          extremes)
    check('chroma reaches both ends of its range',
          all(extremes[name] == list(limits[name]) for name in ('cb', 'cr')), extremes)

    # Bound each step by interval arithmetic over the offset 12-bit samples
    low, high = -2048, 2047
    chroma = (low - (4 * high) // 4, high - (4 * low) // 4)
    green = (low + (4 * chroma[0]) // 8, high + (4 * chroma[1]) // 8)
    difference = (green[0] - (4 * green[1]) // 4, green[1] - (4 * green[0]) // 4)
    luma = (green[0] + (4 * difference[0]) // 8, green[1] + (4 * difference[1]) // 8)
    bounds = {'y': luma, 'cb': chroma, 'cr': chroma, 'd': difference}
    check('stated ranges are the interval bounds of the four steps', bounds == limits, bounds)


def impulse_reach(row, pairs):
    # Row pair k reads rows 2k - 3 to 2k + 5, and a mirrored row reaches no further
    return {k for k in range(pairs) if 2 * k - 3 <= row <= 2 * k + 5}


def test_impulse(rng):
    width, height, cfa = 64, 20, 1
    pairs = height // 2
    settings = model.FrameSettings(width=width, height=height, cfa=cfa, budget=300)
    base = random_rows(rng, width, height)
    base_pairs = model_components(base, cfa)
    centre_pair, centre_quad = 5, 10
    outside = []
    missing = []
    short = []
    unlike = []
    decode_errors = []
    for row in range(height):
        reached = set()
        for col in range(2 * centre_quad - 4, 2 * centre_quad + 6):
            rows = [r[:] for r in base]
            rows[row][col] = 4095 - rows[row][col] if rows[row][col] != 2047 else 4095
            pairs_now = model_components(rows, cfa)
            if pairs_now != reference_star_tetrix(rows, cfa):
                unlike.append((row, col))
            changed = {i for i in range(pairs) if pairs_now[i] != base_pairs[i]}
            reached |= changed
            if changed - impulse_reach(row, pairs):
                outside.append((row, col, sorted(changed - impulse_reach(row, pairs))))
            if row // 2 not in changed:
                missing.append((row, col))

            # Decode the impulses of the rows around the centre quad
            if not 2 * centre_pair - 6 <= row < 2 * centre_pair + 4:
                continue
            segments, records, _ = model.encode_frame_info(rows, settings)
            frames = decode(segments)
            if any(q != 0 for q, _, _ in records) or not frames or frames[0]['rows'] != rows:
                decode_errors.append((row, col))

        # Expect the whole reach where no edge folds it
        if 5 <= row < height - 5 and reached != impulse_reach(row, pairs):
            short.append((row, sorted(reached)))
    check('impulse frames match the whole-mosaic lifting', not unlike, unlike[:4])
    check('impulse changes no row pair outside rows 2k - 3 to 2k + 5', not outside, outside[:4])
    check('impulse always changes its own row pair', not missing, missing[:4])
    check('impulses away from the edges reach every row pair of their reach', not short, short[:4])
    check('impulse frames decode exactly', not decode_errors, decode_errors[:4])


def test_round_trip(rng):
    for width in (64, 1920, 2048):
        for cfa in range(4):
            height = 18 if width == 64 or cfa == 3 else 4
            settings = model.FrameSettings(width=width, height=height, cfa=cfa, budget=model.BMAX)
            # Narrow the sample range of wide lines, which need about 1,900 words at Q = 0 over the full range
            rows = random_rows(rng, width, height) if width == 64 else random_rows(rng, width, height, 2033, 2063)
            segments, records, _ = model.encode_frame_info(rows, settings)
            frames = decode(segments)
            all_zero = all(q == 0 for q, _, _ in records)
            check(f'round trip W {width} CFA {cfa} at Q 0 is exact',
                  all_zero and frames and len(frames) == 1 and frames[0]['complete'] and frames[0]['rows'] == rows,
                  records[:2])
            check(f'decoded settings W {width} CFA {cfa}',
                  frames and frames[0]['settings'] == settings, frames and frames[0]['settings'])

    # Invert full-range wide frames through the transforms alone
    for width in (1920, 2048):
        for cfa in range(4):
            rows = random_rows(rng, width, 4)
            bands = [model.precinct_bands(components) for components in model.star_tetrix_frame(rows, cfa)]
            restored = model.inverse_star_tetrix_frame([model.precinct_components(b) for b in bands], cfa)
            check(f'full-range transforms W {width} CFA {cfa} invert exactly', restored == rows)

    # Take a lossy frame through the decoder as a parse check
    settings = model.FrameSettings(width=1920, height=4, cfa=2, budget=200,
                                   gains=[rng.randint(0, 3) for _ in range(24)],
                                   prios=rng.sample(range(24), 24))
    rows = random_rows(rng, 1920, 4)
    segments, records, _ = model.encode_frame_info(rows, settings)
    frames = decode(segments)
    check('lossy frame decodes with its Q and R', frames and frames[0]['precincts'] == records and records[0][0] > 0,
          records)
    bands = model.precinct_bands(model.star_tetrix_frame(rows, 2)[0])
    q, r, _ = records[0]
    wrong = 0 if frames else 1
    for b in range(24 if frames else 0):
        t = min(max(q - settings.gains[b] - (settings.prios[b] < r), 0), 15)
        for v, decoded in zip(bands[b], frames[0]['coefficients'][0][b]):
            coded = abs(v) >> t
            magnitude = (coded << t) + (1 << (t - 1) if coded and t else 0)
            wrong += decoded != (-magnitude if v < 0 else magnitude)
    check('lossy coefficients dequantize with half a step', wrong == 0, wrong)


def test_colour_transform_stream(rng):
    # Raise the odd-row green at column 0 of row 1, next to row pair 1
    rows = [[2048] * 64 for _ in range(6)]
    rows[1][0] = 2848
    settings = model.FrameSettings(width=64, height=6, cfa=0, budget=model.BMAX)
    segments, records, _ = model.encode_frame_info(rows, settings)
    check('impulse frame is coded at Q 0', all(q == 0 for q, _, _ in records), records)
    try:
        decoded = annex_f_decode(segments)
    except (ValueError, KeyError) as error:
        check('Annex F decoder reads the impulse frame', False, error)
        return
    print(f"  info  PIH grid {decoded['grid'][0]} x {decoded['grid'][1]}, CTS Cf {decoded['cf']} e1 {decoded['e1']} "
          f"e2 {decoded['e2']}, CRG names {decoded['pattern']}")
    check('PIH Wf and Hf give the 32 x 3 quad grid', decoded['grid'] == (32, 3), decoded['grid'])
    check('CTS carries Cf 0, e1 0 and e2 0', (decoded['cf'], decoded['e1'], decoded['e2']) == (0, 0, 0))
    check('CRG names RGGB for CFA 0', decoded['pattern'] == 'RGGB', decoded['pattern'])
    check('Annex F decoder gives back every row of the impulse frame', decoded['rows'] == rows,
          first_difference(decoded['rows'], rows))
    found = nonzero_lines(decoded['lines'])
    check('impulse frame components are the listed figures', found == IMPULSE_LINES,
          {key: found.get(key) for key in found.keys() | IMPULSE_LINES.keys()
           if found.get(key) != IMPULSE_LINES.get(key)})

    # Decode random frames at every CFA phase
    for cfa in range(4):
        rows = random_rows(rng, 64, 6)
        settings = model.FrameSettings(width=64, height=6, cfa=cfa, budget=model.BMAX)
        segments, records, _ = model.encode_frame_info(rows, settings)
        try:
            decoded = annex_f_decode(segments)
        except (ValueError, KeyError) as error:
            check(f'Annex F decoder reads CFA {cfa}', False, error)
            continue
        check(f'CRG names {CFA_PATTERNS[cfa]} for CFA {cfa}', decoded['pattern'] == CFA_PATTERNS[cfa],
              decoded['pattern'])
        check(f'Annex F decoder gives back a random frame at CFA {cfa}',
              all(q == 0 for q, _, _ in records) and decoded['rows'] == rows, first_difference(decoded['rows'], rows))
        wanted = [[pair[name] for name in STREAM_ORDER] for pair in reference_star_tetrix(rows, cfa)]
        check(f'stream components at CFA {cfa} are the whole-mosaic lifting', decoded['lines'] == wanted)


def test_headers():
    settings = model.FrameSettings(width=1920, height=1080, cfa=3, budget=480,
                                   gains=list(range(15, -1, -1)) + [1] * 8, prios=list(range(23, -1, -1)))
    header = model.picture_header(settings)
    check('SOC and CAP in the first word, lane 0 first',
          model.bytes_to_words(header[:4]) == [0x50FF10FF])
    check('PIH marker, Lpih and Lcod', header[6:10] == b'\xff\x12\x00\x1a'
          and int.from_bytes(header[10:14], 'big') == 4 * 480 * 540)
    check('PIH Wf and Hf give the quad grid, and Hsl', header[18:20] == (960).to_bytes(2, 'big')
          and header[20:22] == (540).to_bytes(2, 'big') and header[24:26] == b'\x00\x08')
    check('PIH fields Nc to Rm', header[26:34] == bytes([4, 4, 8, 20, 0x84, 0x03, 0x50, 0x00]))
    check('CDT', header[34:46] == b'\xff\x13\x00\x0a' + bytes([12, 0x11] * 4))
    check('WGT holds gain and priority per band', header[46:50] == b'\xff\x14\x00\x32'
          and list(header[50:98:2]) == settings.gains and list(header[51:98:2]) == settings.prios)
    check('CTS carries Cf 0 and e1 = e2 = 0', header[98:104] == b'\xff\x18\x00\x04\x00\x00')
    for cfa in range(4):
        crg = model.picture_header(model.FrameSettings(cfa=cfa))[104:]
        got = tuple((int.from_bytes(crg[4 * k + 4:4 * k + 6], 'big'), int.from_bytes(crg[4 * k + 6:4 * k + 8], 'big'))
                    for k in range(4))
        wanted = tuple((32768 * x, 32768 * y) for x, y in PATTERNS[CFA_PATTERNS[cfa]])
        check(f'CRG registers {CFA_PATTERNS[cfa]} for CFA {cfa}', crg[:4] == b'\xff\x19\x00\x12' and got == wanted, got)
    check('slice header', model.slice_header(3) == b'\xff\x20\x00\x04\x00\x03')


def test_segments(rng):
    for width in (64, 2048):
        for budget in (model.bmin(width), 100, model.BMAX):
            settings = model.FrameSettings(width=width, height=20, cfa=0, budget=budget)
            rows = random_rows(rng, width, 20)
            segments = model.encode_frame(rows, settings)
            effective = settings.effective_budget()
            lengths = [len(segment) for segment in segments]
            check(f'W {width} B {budget}: first, slice-start and last segments are the budget',
                  len(segments) == 10 and lengths[0] == lengths[8] == lengths[9] == effective
                  and set(lengths) == {effective}, lengths)
            frames = decode(segments)
            flat = decode([word for segment in segments for word in segment])
            check(f'W {width} B {budget}: tlast and flat decodes agree',
                  frames and flat and frames[0]['rows'] == flat[0]['rows']
                  and frames[0]['precincts'] == flat[0]['precincts'])

    # Cover the largest header, a one-precinct frame
    for width in (64, 1920, 2048):
        settings = model.FrameSettings(width=width, height=2, budget=0)
        segments = model.encode_frame(random_rows(rng, width, 2), settings)
        data = model.words_to_bytes(segments[0])
        check(f'one-precinct frame at BMIN({width}) is one segment with both headers and EOC',
              len(segments) == 1 and len(segments[0]) == model.bmin(width)
              and data[124:126] == b'\xff\x20' and data[-2:] == model.EOC)


def test_fallback(rng):
    width = 1920
    settings = model.FrameSettings(width=width, height=4, budget=model.bmin(width), gains=[15] * 24)
    rows = random_rows(rng, width, 4)
    segments, records, events = model.encode_frame_info(rows, settings)
    check('full gains at BMIN give the fallback', all(record == (15, 0, 1) for record in records), records)
    check('fallback sets NO_FIT', 'NO_FIT' in events, events)
    band_bytes = model.words_to_bytes(segments[1])[6:-2]
    check('fallback band data is one zero bit per group and padding', not any(band_bytes))
    frames = decode(segments)
    check('fallback decodes every coefficient as zero',
          frames and all(not any(any(band) for band in bands) for bands in frames[0]['coefficients']))

    # Force GCLI 15 groups, which only a fallback T of 15 codes as one bit each
    # An amplitude of 11,000 keeps every coefficient inside 15 bits at the wavelet's gain of 2.82.
    line = [rng.choice((-1, 1)) * 11000 for _ in range(32)]
    bands = model.precinct_bands({'y': line, 'cb': line, 'cr': line, 'd': line})
    settings = model.FrameSettings(width=64, height=2, budget=model.bmin(64), gains=[15] * 24)
    h_pre, h_post = model.header_bytes(0, 1)
    avail = 8 * (4 * settings.effective_budget() - h_pre - h_post - 6)
    q, r, fallback = model.allocate(model.histogram(bands), avail, settings.gains, settings.prios, model.band_groups(64))
    data = (model.picture_header(settings) + model.slice_header(0)
            + model.code_precinct(bands, q, r, fallback, 0, settings, h_pre, h_post) + model.EOC)
    frames = decode([model.bytes_to_words(data)])
    check('GCLI 15 bands fall back and decode to zero',
          fallback and any(row[15] for row in model.histogram(bands)) and frames
          and frames[0]['precincts'] == [(15, 0, 1)] and not any(any(band) for band in frames[0]['coefficients'][0]))

    settings = model.FrameSettings(width=width, height=4, budget=model.bmin(width))
    records = model.encode_frame_info(rows, settings)[1]
    check('gains 0 at BMIN never fall back', all(not flags & model.FLAG_FALLBACK for _, _, flags in records), records)


def test_filler(rng):
    settings = model.FrameSettings(width=64, height=20, cfa=2, budget=model.BMAX)
    lines = [[rng.randint(0, 4095) for _ in range(64)] for _ in range(7)]
    lines[2] = lines[2] + [17] * 6
    lines[4] = lines[4][:40]
    rows, filler_from, events = model.enforce_frame(lines, settings)
    check('short frame events', events == {'SHORT_FRAME', 'LONG_LINE', 'SHORT_LINE'}, events)
    check('odd final row is completed, so four row pairs are received', filler_from == 4 and rows[7] == [2048] * 64,
          filler_from)
    check('long line is cut', rows[2] == lines[2][:64])
    check('short line is padded with 2048', rows[4] == lines[4] + [2048] * 24)
    check('short frame is completed to its height', len(rows) == 20)

    segments, records, _ = model.encode_frame_info(rows, settings, filler_from)
    check('filler precincts have Q 0, R 24 and FILLER only', records[6:] == [(0, 24, model.FLAG_FILLER)] * 4, records)
    check('coded precincts are not fillers', all(not flags & model.FLAG_FILLER for _, _, flags in records[:6]))
    check('coded precincts are at Q 0', all(q == 0 for q, _, _ in records[:6]), records[:6])
    check('filler segments are the budget', [len(s) for s in segments] == [model.BMAX] * 10)
    frames = decode(segments)
    check('filler precincts decode with their headers', frames and frames[0]['precincts'] == records)
    check('filler precincts decode to zero coefficients',
          frames and all(not any(any(band) for band in bands) for bands in frames[0]['coefficients'][6:]))
    check('short frame decodes to its rows padded with 2048', frames and frames[0]['rows'] == rows)
    coded_last = segments[:-1] + [[segments[-1][0], segments[-1][1] ^ 0x0400] + segments[-1][2:]]
    check('coded precinct after a filler is rejected', decode(coded_last) is None)

    lines = [[2048] * 64 for _ in range(23)]
    rows, filler_from, events = model.enforce_frame(lines, settings)
    check('long frame drops the extra lines', events == {'LONG_FRAME'} and filler_from is None and len(rows) == 20)
    rows, filler_from, events = model.enforce_frame([], settings)
    check('empty frame is all fillers', filler_from == 0 and events == {'SHORT_FRAME'})
    records = model.encode_frame_info(rows, settings, filler_from)[1]
    check('empty frame codes ten fillers', records == [(0, 24, model.FLAG_FILLER)] * 10)


def test_short_frame(rng):
    check('first filler index', [model.first_filler(f, 8) for f in (None, 0, 1, 5, 6, 7, 8)] == [8, 0, 3, 7, 8, 8, 8])
    width, height = 64, 16
    pairs = height // 2
    for received in range(pairs):
        cfa = received % 4
        settings = model.FrameSettings(width=width, height=height, cfa=cfa, budget=model.BMAX)

        # End an odd number of lines on a pad line
        count = 2 * received - 1 if received % 2 else 2 * received
        rows, filler_from, events = model.enforce_frame(random_rows(rng, width, count), settings)
        first = 0 if received == 0 else min(received + 2, pairs)
        label = f'{received} of {pairs} row pairs at CFA {cfa}'
        check(f'{label}: received pairs and SHORT_FRAME', filler_from == received and 'SHORT_FRAME' in events,
              (filler_from, events))

        segments, records, _ = model.encode_frame_info(rows, settings, filler_from)
        fillers = [p for p, (_, _, flags) in enumerate(records) if flags & model.FLAG_FILLER]
        check(f'{label}: fillers start at precinct {first}', fillers == list(range(first, pairs)), fillers)

        # Compare the coded precincts with the whole-mosaic lifting of the padded frame
        reference = [model.precinct_bands(components) for components in reference_star_tetrix(rows, cfa)]
        frames = decode(segments)
        coded = frames[0]['coefficients'][:first] if frames else None
        check(f'{label}: coded precincts are the padded frame\'s transform', coded == reference[:first])
        check(f'{label}: the padded frame\'s transform is zero from precinct {first}',
              not any(any(band) for bands in reference[first:] for band in bands))
        check(f'{label}: lossless stream decodes to the padded frame',
              frames and all(q == 0 for q, _, flags in records if not flags & model.FLAG_FILLER)
              and frames[0]['rows'] == rows, frames and first_difference(frames[0]['rows'], rows))

        # Expect the rows after the received ones to be read as 2048, whatever they hold
        other = rows[:2 * received] + random_rows(rng, width, height - 2 * received)
        check(f'{label}: rows after the received ones are not read',
              model.encode_frame(other, settings, filler_from) == segments)


def test_magnitude_range(rng):
    # Push every band to its worst sign pattern at the extreme component value
    worst = 0
    n = 1024
    responses = [model.dwt53_line([1 << 20 if i == j else 0 for i in range(n)]) for j in range(n)]
    for level_index in range(6):
        count = len(responses[0][level_index])
        for k in (0, count // 2, count - 1):
            weights = [responses[j][level_index][k] for j in range(n)]
            for amplitude in (8191, -8191):
                x = [amplitude if w > 0 else -amplitude if w < 0 else 0 for w in weights]
                worst = max(worst, abs(model.dwt53_line(x)[level_index][k]))
    check('worst-case component pattern stays below 23,200', 20000 < worst < 23200, worst)
    check('worst-case magnitude fits in 15 bits', worst < 32768, worst)

    # Expect an error for coefficients past 15 bits, which no legal input reaches
    line = [rng.choice((-1, 1)) * 60000 for _ in range(32)]
    components = {'y': line, 'cb': [0] * 32, 'cr': [0] * 32, 'd': [0] * 32}
    try:
        model.precinct_bands(components)
        raised = False
    except ValueError:
        raised = True
    check('oversized components raise', raised)
    try:
        model.to_sign_magnitude(-40000)
        raised = False
    except ValueError:
        raised = True
    check('sign and magnitude of -40000 raises', raised)
    bands = model.precinct_bands(model_components(random_rows(rng, 64, 2), 0)[0])
    check('12-bit frames fit in 15 bits', max(abs(v) for band in bands for v in band) < 32768)


def test_truncation():
    gains = [0] * 24
    gains[3] = 2
    gains[7] = 9
    prios = list(range(24))
    t_list = model.truncations(5, 4, gains, prios)
    check('T with refinement of priorities below R', t_list[:4] == [4, 4, 4, 2] and t_list[4:7] == [5, 5, 5], t_list)
    check('T clamps at 0', t_list[7] == 0 and model.truncations(1, 24, gains, prios)[3] == 0)
    check('T at Q 15 and R 0 is 15 less the gain', model.truncations(15, 0, gains, prios)[:8] == [15, 15, 15, 13, 15, 15, 15, 6])
    prios[5] = 0
    check('bands of one priority refine together', model.truncations(5, 1, [0] * 24, prios)[0] == 4
          and model.truncations(5, 1, [0] * 24, prios)[5] == 4 and model.truncations(5, 1, [0] * 24, prios)[1] == 5)


def test_cost(rng):
    cost_errors = []
    delta_errors = []
    for trial in range(12):
        width = rng.choice((64, 130, 1920))
        bands = random_bands(rng, width, 15)
        hist = model.histogram(bands)
        table = model.cumulative(hist)
        gains = [rng.randint(0, 15) if trial % 3 else 0 for _ in range(24)]
        prios = [rng.randint(0, 23) for _ in range(24)]
        for q in range(0, 16, 3):
            for r in (0, 1, 7, 13, 24):
                t_list = model.truncations(q, r, gains, prios)
                if model.size(hist, q, r, gains, prios) != coded_bits(bands, t_list):
                    cost_errors.append((trial, q, r))
        for b in range(24):
            for t in range(1, 16):
                before = sum(len(part) for part in model.band_bits(bands[b], t))
                after = sum(len(part) for part in model.band_bits(bands[b], t - 1))
                if after - before != 9 * table[b][t] - 4 * table[b][t + 1]:
                    delta_errors.append((trial, b, t))
    check('SIZE formula equals the coded bits', not cost_errors, cost_errors[:4])
    check('refinement delta 9 C[t] - 4 C[t+1] equals the coded bits', not delta_errors, delta_errors[:4])

    hist = model.histogram(random_bands(rng, 1920, 12))
    table = model.cumulative(hist)
    check('cumulative counts end at 0 and start at the group count',
          all(row[16] == 0 and row[0] == sum(h) for row, h in zip(table, hist)))
    gains = [rng.randint(0, 4) for _ in range(24)]
    prios = [rng.randint(0, 23) for _ in range(24)]
    sizes = [[model.size(hist, q, r, gains, prios) for r in range(25)] for q in range(16)]
    check('SIZE never rises with Q', all(sizes[q][r] >= sizes[q + 1][r] for q in range(15) for r in range(25)))
    check('SIZE never falls with R', all(sizes[q][r] <= sizes[q][r + 1] for q in range(16) for r in range(24)))

    # Check the choice against its definition over many budgets
    wrong = []
    for avail in range(0, sizes[0][0] + 200, 997):
        q, r, fallback = model.allocate(hist, avail, gains, prios, None)
        if fallback:
            if sizes[15][0] <= avail or (q, r) != (15, 0):
                wrong.append(avail)
            continue
        if sizes[q][0] > avail or (q > 0 and sizes[q - 1][0] <= avail):
            wrong.append(avail)
        if sizes[q][r] > avail or (r < 24 and sizes[q][r + 1] <= avail):
            wrong.append(avail)
    check('allocation takes the smallest Q and walks R', not wrong, wrong[:4])

    # Hit each size exactly, since a fit includes equality
    exact = []
    for q in range(1, 16):
        if sizes[q][0] < sizes[q - 1][0]:
            if model.allocate(hist, sizes[q][0], gains, prios, None)[0] != q:
                exact.append(('Q', q))
        for r in range(24):
            avail = sizes[q][r + 1]
            if avail > sizes[q][r] and sizes[q - 1][0] > avail:
                walk = max(k for k in range(25) if sizes[q][k] <= avail)
                if model.allocate(hist, avail, gains, prios, None)[:2] != (q, walk):
                    exact.append(('R', q, r))
    check('a size equal to the bits available fits', not exact, exact[:4])


def test_overrun(rng):
    settings = model.FrameSettings(width=64, height=20, budget=60)
    rows = random_rows(rng, 64, 20)
    segments, records, events = model.encode_frame_info(rows, settings, drop_from=3)
    check('overrun keeps the precincts before the drop', len(segments) == 3 and 'OVERRUN' in events)
    check('event names are STATUS bits', events <= model.STATUS_BITS.keys() and model.STATUS_BITS['OVERRUN'] == 0)
    follow = model.FrameSettings(width=128, height=4, cfa=1, budget=model.BMAX)
    follow_rows = random_rows(rng, 128, 4)
    stream = segments + model.encode_frame(follow_rows, follow)
    frames = decode(stream)
    check('dropped frame is cut and the next frame decodes',
          frames and len(frames) == 2 and not frames[0]['complete'] and len(frames[0]['precincts']) == 3
          and frames[1]['complete'] and frames[1]['rows'] == follow_rows)
    whole = decode(model.encode_frame(rows, settings))
    check('a cut frame keeps the row pairs that its precincts fix, as in the whole frame',
          frames and whole and frames[0]['rows'] == whole[0]['rows'][:2], frames and len(frames[0]['rows']))

    # Fillers of a frame with two row pairs received start at precinct 4
    rejected = []
    for drop_from in (4, 5):
        try:
            model.encode_frame(rows, settings, filler_from=2, drop_from=drop_from)
        except ValueError:
            rejected.append(drop_from)
    check('a filler precinct cannot be dropped', rejected == [4, 5], rejected)
    segments = model.encode_frame(rows, settings, filler_from=2, drop_from=3)
    check('the coded precinct before the fillers can be dropped', len(segments) == 3, len(segments))


def test_frame_done(rng):
    check('FRAME_DONE is STATUS bit 8', model.STATUS_BITS.get('FRAME_DONE') == 8)
    check('STATUS bits are distinct', len(set(model.STATUS_BITS.values())) == len(model.STATUS_BITS))
    settings = model.FrameSettings(width=64, height=8, budget=60)

    # Normal, long, short and dropped frames each end with one event
    rows = random_rows(rng, 64, 8)
    events = model.encode_frame_info(rows, settings)[2]
    check('a whole frame sets FRAME_DONE', 'FRAME_DONE' in events, events)
    rows, filler_from, enforce_events = model.enforce_frame(random_rows(rng, 64, 11), settings)
    events = model.encode_frame_info(rows, settings, filler_from)[2]
    check('a long frame sets FRAME_DONE', 'LONG_FRAME' in enforce_events and 'FRAME_DONE' in events, events)
    rows, filler_from, enforce_events = model.enforce_frame(random_rows(rng, 64, 1), settings)
    segments, records, events = model.encode_frame_info(rows, settings, filler_from)
    check('a short frame sets FRAME_DONE after its fillers',
          'SHORT_FRAME' in enforce_events and 'FRAME_DONE' in events and records[-1][2] & model.FLAG_FILLER,
          (events, records[-1]))
    segments, records, events = model.encode_frame_info(rows, settings, filler_from, drop_from=1)
    check('a short frame dropped before its fillers sets FRAME_DONE and OVERRUN',
          len(segments) == 1 and {'OVERRUN', 'FRAME_DONE'} <= events, events)
    rows = random_rows(rng, 64, 8)
    segments, records, events = model.encode_frame_info(rows, settings, drop_from=0)
    check('a frame dropped from precinct 0 sets FRAME_DONE and OVERRUN',
          not segments and {'OVERRUN', 'FRAME_DONE'} <= events, events)


def decode_outcome(stream):
    try:
        frames = model.decode_stream(stream)
    except model.StreamError:
        return 'rejected'
    except Exception as error:
        print(f'  info  decoder crashed: {error!r}')
        return 'crashed'
    return [(f['settings'], f['precincts'], f['coefficients'], f['rows'], f['complete']) for f in frames]


def test_decoder_rejects(rng):
    # Use a lossless stream, in which every coded bit is visible to the decoder
    settings = model.FrameSettings(width=64, height=18, cfa=0, budget=420)
    rows = random_rows(rng, 64, 18)
    segments, records, _ = model.encode_frame_info(rows, settings)
    check('reject test stream is at Q 0', all(q == 0 for q, _, _ in records), records)
    good = decode_outcome(segments)
    flat = [word for segment in segments for word in segment]

    # Flip single bits anywhere in the stream
    unnoticed = []
    rejected = 0
    for _ in range(400):
        position = rng.randrange(32 * len(flat))
        damaged = list(flat)
        damaged[position // 32] ^= 1 << (position % 32)
        outcome = decode_outcome(damaged)
        if outcome == good:
            unnoticed.append(position)
        rejected += outcome == 'rejected'
    print(f'  info  {rejected} of 400 bit flips rejected, the rest decode differently')
    check('every bit flip is rejected or changes the result', not unnoticed, unnoticed[:4])

    # Flip each bit of the picture header and the first precinct header
    header_unnoticed = [bit for bit in range(8 * 136)
                        if decode_outcome(flat[:bit // 32] + [flat[bit // 32] ^ (1 << (bit % 32))] + flat[bit // 32 + 1:])
                        in (good,)]
    check('every header bit is checked', not header_unnoticed, header_unnoticed[:4])

    check('stream cut inside a segment is rejected', decode_outcome(flat[:-3]) == 'rejected')
    check('a frame cut at a segment boundary is marked incomplete', decode_outcome(flat[:-420])[0][4] is False)
    moved = [segments[0] + segments[1][:1], segments[1][1:]] + segments[2:]
    check('tlast off the precinct end is rejected', decode_outcome(moved) == 'rejected')
    check('trailing word is rejected', decode_outcome(flat + [0]) == 'rejected')
    check('damaged EOC is rejected', decode_outcome(flat[:-1] + [flat[-1] ^ 0x01000000]) == 'rejected')
    check('empty segment is rejected', decode_outcome(segments[:3] + [[]] + segments[3:]) == 'rejected')
    check('word above 32 bits is rejected', decode_outcome(flat[:-1] + [1 << 32]) == 'rejected')

    # Rewrite the colour transform markers, CTS at byte 98 and CRG at byte 104
    accepted = [value for value in (0x01, 0x02, 0x03, 0x04, 0x0F, 0x10, 0x13, 0x33)
                if decode_outcome(with_bytes(flat, 102, [value])) != 'rejected']
    check('CTS with Cf other than 0 is rejected', not accepted, accepted)
    accepted = [value for value in (0x01, 0x10, 0x11, 0x30, 0xFF)
                if decode_outcome(with_bytes(flat, 103, [value])) != 'rejected']
    check('CTS with e1 e2 byte other than 00 is rejected', not accepted, accepted)
    unnamed = [((0, 0),) * 4, ((0, 0), (1, 0), (0, 1), (0, 0)), ((0, 0), (0, 1), (1, 0), (1, 1)),
               ((1, 1), (0, 1), (1, 0), (0, 0)), ((0.5, 0), (1, 0), (0, 1), (1, 1))]
    accepted = []
    for positions in unnamed:
        crg = b''.join(int(32768 * x).to_bytes(2, 'big') + int(32768 * y).to_bytes(2, 'big') for x, y in positions)
        if decode_outcome(with_bytes(flat, 108, crg)) != 'rejected':
            accepted.append(positions)
    check('CRG that names no CFA pattern is rejected', not accepted, accepted)


def with_bytes(words, start, values):
    data = bytearray(model.words_to_bytes(words))
    data[start:start + len(values)] = bytes(values)
    return model.bytes_to_words(bytes(data))


def crafted_frame(width, bits, q=0, r=24, flags=0):
    settings = model.FrameSettings(width=width, height=2, budget=60)
    length = 4 * settings.effective_budget() - 124 - 6 - 2 - 6
    payload = (int(bits, 2) << (8 * length - len(bits))).to_bytes(length, 'big')
    data = (model.picture_header(settings) + model.slice_header(0)
            + length.to_bytes(3, 'big') + bytes([q, r, flags]) + payload + model.EOC)
    return [model.bytes_to_words(data)]


def test_crafted_streams():
    # Band 12 at width 64 is the first band with four coefficients, after 12 single-group bands
    before = '0' * 12
    after = '0' * (sum(model.band_groups(64)) - 13)
    frames = decode(crafted_frame(64, before + '10' + '0010' + '1010' + after))
    check('crafted precinct decodes to 1 and -1 in band 12', frames and frames[0]['coefficients'][0][12] == [1, 0, -1, 0])
    check('empty top plane is rejected',
          decode_outcome(crafted_frame(64, before + '10' + '0000' + '0000' + after)) == 'rejected')
    check('sign on a zero coefficient at T 0 is rejected',
          decode_outcome(crafted_frame(64, before + '10' + '0100' + '1000' + after)) == 'rejected')
    check('bitplane count past GCLI 15 is rejected',
          decode_outcome(crafted_frame(64, before + '1' * 16 + '0' + '0000' + '1000' + '0000' * 15 + after))
          == 'rejected')
    frames = decode(crafted_frame(64, before + '1' * 15 + '0' + '0000' + '1000' + '0000' * 14 + after))
    check('bitplane count of GCLI 15 decodes', frames and frames[0]['coefficients'][0][12] == [16384, 0, 0, 0])
    check('set zero-completion coefficient is rejected',
          decode_outcome(crafted_frame(64, '10' + '0000' + '0100' + after + '0' * 11)) == 'rejected')
    zeros = '0' * sum(model.band_groups(64))
    check('filler with Q 0 and R 24 decodes', decode_outcome(crafted_frame(64, zeros, 0, 24, 4)) != 'rejected')
    check('filler with Q 1 is rejected', decode_outcome(crafted_frame(64, zeros, 1, 24, 4)) == 'rejected')
    check('fallback with R 3 is rejected', decode_outcome(crafted_frame(64, zeros, 15, 3, 1)) == 'rejected')
    check('unknown flag is rejected', decode_outcome(crafted_frame(64, zeros, 0, 24, 8)) == 'rejected')
    check('one bit in the padding is rejected', decode_outcome(crafted_frame(64, zeros + '0001')) == 'rejected')

    settings = model.FrameSettings(width=64, height=4, budget=40)
    segments = model.encode_frame(random_rows(random.Random(5), 64, 4), settings)
    split = [segments[0][:10], segments[0][10:]] + segments[1:]
    check('segment split in two is rejected', decode_outcome(split) == 'rejected')


def test_speed(rng):
    settings = model.FrameSettings(width=1920, height=16, cfa=0, budget=480)
    rows = random_rows(rng, 1920, 16)
    start = time.time()
    frames = model.decode_stream(model.encode_frame(rows, settings))
    elapsed = time.time() - start
    print(f'  info  1920 x 16 frame encoded and decoded in {elapsed:.2f} s')
    check('1920 x 16 frame in under 5 s', elapsed < 5.0 and len(frames[0]['rows']) == 16, f'{elapsed:.2f} s')


TESTS = [test_budget, test_geometry, test_truncation, test_wavelet, test_star_tetrix, test_impulse, test_round_trip,
         test_colour_transform_stream, test_headers, test_segments, test_fallback, test_filler, test_short_frame,
         test_magnitude_range, test_cost, test_overrun, test_frame_done, test_decoder_rejects, test_crafted_streams,
         test_speed]


def main():
    # Run the tests named on the command line, or all of them
    selected = [test for test in TESTS if test.__name__ in sys.argv[1:]] if len(sys.argv) > 1 else TESTS
    unknown = set(sys.argv[1:]) - {test.__name__ for test in TESTS}
    if unknown:
        print(f'unknown tests: {" ".join(sorted(unknown))}')
        return 2
    rng = random.Random(21122)
    for test in selected:
        print(f'{test.__name__}')
        start = time.time()
        try:
            if test.__code__.co_argcount:
                test(rng)
            else:
                test()
            print(f'  done  in {time.time() - start:.1f} s')
        except Exception:
            results['failed'] += 1
            print(f'  FAIL  {test.__name__} raised')
            traceback.print_exc(file=sys.stdout)
    print(f'{results["passed"]} passed, {results["failed"]} failed')
    return 1 if results['failed'] else 0


if __name__ == '__main__':
    sys.exit(main())
