#!/usr/bin/env python3
# Testbench vectors for xsenc
#
# Each run of the testbench reads tests/cases/NAME.hex with $readmemh, one
# 32-bit word per line. Words 0 to 3 hold the magic 0x58534331, the number of
# sensor frames, the offset of the frame table and the file length. The frame
# table has 64 words per frame. Words 0 to 8 are the flags (1 coded, 2 sent
# with CTRL.ENABLE at 0, 4 skipped, 8 checked around its last trailing pass),
# the sensor line count, the line table offset, the pix_fval high and low
# cycles, the expected stream offset, the segment count, the segment length in
# words and the expected STATUS events (CLAMPED and FRAME_DONE are left to the
# testbench, which knows its own writes and where each frame ends). Words 9 to
# 15 are the written WIDTH, HEIGHT, FORMAT and BUDGET and the stored WIDTH,
# HEIGHT and BUDGET, words 16 to 39 the written BAND registers and words 40
# to 63 the stored ones. The line table has three words per sensor line: the
# start cycle after pix_fval rises, the sample count and the offset of its
# first beat. A beat word holds two samples, the first in bits 11:0. The
# expected stream is the reference model's segments in order, one word per
# beat, and m_axis_tlast is set on the last word of every segment. Run
# `python3 tests/gen_cases.py [NAME ...]` from the project's root.

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'model'))
import xsenc_model as model

MAGIC = 0x58534331
RECORD_WORDS = 64
LINE_PERIOD = 1100
FRONT_PORCH = 20
BACK_PORCH = 20
VBLANK = 4800
VBLANK_MIN = 4410
VBLANK_MIN_SHORT = 8810
VBLANK_MIN_ODD_ROW = 11010
VBLANK_MIN_ONE_PAIR = 8000
VBLANK_ONE_PAIR = 8400
PASS_PERIOD = 2200
PASS_DELAY = 8

# The testbench raises pix_fval one cycle before the blanking of a record has run out. A frame that must see a
# blanking of exactly N cycles carries N + START_LEAD.
START_LEAD = 1

FLAG_CODED = 1
FLAG_DISABLED = 2
FLAG_SKIPPED = 4
FLAG_LAST_PASS = 8

OUT_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'cases')


class Frame:
    def __init__(self, width, height, budget, cfa=0, gains=None, prios=None,
                 lines=None, starts=None, dropped=(), fval_high=None, vblank=None,
                 below_minimum=False, disabled=False, skipped=False, last_pass=False):
        self.width = width
        self.height = height
        self.budget = budget
        self.cfa = cfa
        self.gains = list(gains) if gains else [0] * model.NUM_BANDS
        self.prios = list(prios) if prios else list(range(model.NUM_BANDS))
        self.lines = lines
        self.starts = starts
        self.dropped = set(dropped)
        self.fval_high = fval_high
        if vblank is None:
            vblank = VBLANK_ONE_PAIR if height == 2 else VBLANK
        self.vblank = vblank
        self.below_minimum = below_minimum
        self.disabled = disabled
        self.skipped = skipped or disabled
        self.last_pass = last_pass


# Image content

def natural(width, height, seed):
    rng = random.Random(seed)
    phase = rng.random() * 6.28
    lines = []
    for y in range(height):
        line = []
        for x in range(width):
            base = 2048 + int(900 * (x / width - 0.5)) + int(300 * ((y % 7) - 3) / 3)
            ripple = int(400 * math.sin(phase + x / 37.0 + y / 5.0))
            edge = 700 if (x // 97) % 3 == 0 else 0
            bayer = 150 if (x + y) % 2 else -150
            line.append(min(max(base + ripple + edge + bayer + rng.randint(-40, 40), 0), 4095))
        lines.append(line)
    return lines


def noise(width, height, seed):
    rng = random.Random(seed)
    return [[rng.randint(0, 4095) for _ in range(width)] for _ in range(height)]


def flat(width, height, value=2048):
    return [[value] * width for _ in range(height)]


def borders(width, height, seed):
    rng = random.Random(seed)
    lines = [[rng.randint(1500, 2600) for _ in range(width)] for _ in range(height)]
    for y in range(height):
        for x in (0, 1, width - 2, width - 1):
            lines[y][x] = 4095 if (x + y) % 2 else 0
    for y in (0, height - 1):
        for x in range(0, width, 3):
            lines[y][x] = 4095 - lines[y][x] // 2
    return lines


def graded(width, pairs, seed):
    # Raise the noise level by about 2.3 times from each row pair to the next
    rng = random.Random(seed)
    lines = []
    for pair in range(pairs):
        spread = int(3 * 2.3 ** pair)
        for _ in range(2):
            lines.append([min(max(2048 + int(rng.gauss(0, spread)), 0), 4095) for _ in range(width)])
    return lines


def impulses(width, height, polarity):
    # Place one impulse in each block of 16 columns, each at its own row and column offset
    lines = flat(width, height)
    for block in range(width // 16):
        row = block % 8
        column = 16 * block + (block // 8) % 16
        if row < height:
            high = (block + polarity) % 2
            lines[row][column] = 4095 if high else 0
    return lines


# Encoding of one frame

def band_word(gain, prio):
    return (gain & 0xF) | ((prio & 0x1F) << 8)


def encode(frame):
    settings = model.FrameSettings(width=frame.width, height=frame.height, cfa=frame.cfa,
                                   budget=frame.budget, gains=frame.gains,
                                   prios=[min(p, 23) for p in frame.prios])
    stored_width = model.clamp_register('WIDTH', frame.width)[0]
    stored_height = model.clamp_register('HEIGHT', frame.height)[0]
    stored_budget = model.clamp_register('BUDGET', frame.budget)[0]
    assert (stored_width, stored_height) == (frame.width, frame.height)
    settings.budget = stored_budget

    # Leave out the lines that start while the previous one is padded
    kept = [line for k, line in enumerate(frame.lines) if k not in frame.dropped]
    events = set()
    if frame.dropped:
        events.add('LINE_DROPPED')
    segments = []
    if not frame.skipped:
        rows, filler_from, enforce_events = model.enforce_frame(kept, settings)
        segments, records, code_events = model.encode_frame_info(rows, settings, filler_from)
        events |= enforce_events | (code_events - {'FRAME_DONE'})
        check_decoder(segments, settings, rows, records, filler_from)

        # Check that an overrun keeps whole leading segments
        if len(segments) > 2 and model.first_filler(filler_from, len(segments)) > 2:
            assert model.encode_frame(rows, settings, filler_from, drop_from=2) == segments[:2]
    else:
        events.add('FRAME_SKIPPED')
    status = 0
    for name in events:
        status |= 1 << model.STATUS_BITS[name]
    return segments, settings.effective_budget(), status, stored_budget


def check_decoder(segments, settings, rows, records, filler_from):
    frames = model.decode_stream(segments)
    assert len(frames) == 1 and frames[0]['complete']
    decoded = frames[0]
    assert decoded['precincts'] == records
    first = model.first_filler(filler_from, len(records))
    assert [bool(flags & model.FLAG_FILLER) for _, _, flags in records] == [p >= first for p in range(len(records))]

    # Expect a short frame to decode to its rows padded with 2048
    lossless = all(q == 0 for q, _, _ in records) and not any(settings.gains)
    if lossless:
        assert decoded['rows'] == rows, 'lossless frame does not decode to its rows'


def default_starts(lines):
    return [FRONT_PORCH + LINE_PERIOD * k for k in range(len(lines))]


def frame_starts(frame):
    return frame.starts or default_starts(frame.lines)


def fval_cycles(frame):
    starts = frame_starts(frame)
    last_end = max(s + (len(line) + 1) // 2 for s, line in zip(starts, frame.lines)) if frame.lines else 0
    if frame.fval_high is None:
        return last_end + BACK_PORCH
    assert frame.fval_high >= last_end, 'pix_fval falls before the last line ends'
    return frame.fval_high


def taken_rows(frame):
    # Return (start, samples) of each line that becomes a row of the frame
    starts = frame_starts(frame)
    rows = [(s, len(line)) for k, (s, line) in enumerate(zip(starts, frame.lines)) if k not in frame.dropped]
    return rows[:frame.height]


def vblank_min(frame):
    rows = taken_rows(frame)
    short = len(rows) < frame.height
    half = frame.width // 2
    least = VBLANK_MIN_SHORT + half if short else VBLANK_MIN

    # Add the padding of a short last line, which comes before the trailing passes
    if rows:
        least += (frame.width - min(rows[-1][1], frame.width)) // 2

    # Start the next frame late enough after the last odd row of a short frame
    odd = [start for k, (start, _) in enumerate(rows) if k % 2]
    if short and odd:
        least = max(least, odd[-1] + VBLANK_MIN_ODD_ROW + half - fval_cycles(frame))

    # Keep the settings of a one-pair frame until its coder starts, after the trailing passes
    if frame.height == 2:
        least = max(least, VBLANK_MIN_ONE_PAIR)
    return least


def passes_end(frame):
    """Return the cycle after pix_fval falls at which the frame's last pass has ended.

    The pad line follows the padding of the last row and the last odd row by
    a row-pair period, and every trailing pass follows the pass before by
    one, none before pix_fval falls. Each start is taken PASS_DELAY cycles
    late, to cover the block's own delay.
    """
    rows = taken_rows(frame)
    fall = fval_cycles(frame)
    half = frame.width // 2
    pairs = frame.height // 2
    received = (len(rows) + 1) // 2
    if not rows:
        return 0
    if len(rows) % 2:
        start = max(fall, rows[-1][0] + half) + PASS_DELAY
        if len(rows) > 1:
            start = max(start, rows[-2][0] + PASS_PERIOD + PASS_DELAY)
    else:
        start = rows[-1][0]
    for _ in range(received, min(received + 3, pairs + 1) + 1):
        start = max(start + PASS_PERIOD, fall + PASS_DELAY)
    return start + half - fall


def build(name, frames):
    words = [MAGIC, len(frames), 16, 0] + [0] * 12
    table = len(words)
    words += [0] * (RECORD_WORDS * len(frames))
    print(f'case {name}: {len(frames)} frames', flush=True)
    for index, frame in enumerate(frames):
        segments, budget, status, stored_budget = encode(frame)

        # Allow a blanking below the minimum only where the next frame is to be skipped, or where the
        # frame runs fewer trailing passes than the minimum counts and the next one starts well after them
        least = vblank_min(frame)
        if not frame.skipped and frame.vblank < least:
            skipped_next = index + 1 < len(frames) and frames[index + 1].skipped
            after_passes = frame.below_minimum and frame.vblank >= passes_end(frame) + 1000
            assert skipped_next or after_passes, f'frame {index}: blanking {frame.vblank} below the minimum {least}'

        starts = frame_starts(frame)
        fval = fval_cycles(frame)

        # Write the sensor lines and their beats
        line_table = len(words)
        words += [0] * (3 * len(frame.lines))
        for k, (start, line) in enumerate(zip(starts, frame.lines)):
            words[line_table + 3 * k:line_table + 3 * k + 3] = [start, len(line), len(words)]
            for x in range(0, len(line), 2):
                words.append(line[x] | (line[x + 1] << 12))

        # Append the expected segments
        stream = len(words)
        for segment in segments:
            assert len(segment) == budget
            words += segment

        flags = (0 if frame.skipped else FLAG_CODED)
        flags |= FLAG_DISABLED if frame.disabled else 0
        flags |= FLAG_SKIPPED if frame.skipped else 0
        flags |= FLAG_LAST_PASS if frame.last_pass else 0
        record = [flags, len(frame.lines), line_table, fval, frame.vblank, stream,
                  len(segments), budget, status,
                  frame.width, frame.height, frame.cfa, frame.budget,
                  frame.width, frame.height, stored_budget]
        record += [band_word(g, p) for g, p in zip(frame.gains, frame.prios)]
        record += [band_word(g, min(p, 23)) for g, p in zip(frame.gains, frame.prios)]
        record += [0] * (RECORD_WORDS - len(record))
        words[table + RECORD_WORDS * index:table + RECORD_WORDS * (index + 1)] = record
        print(f'  frame {index}: {frame.width}x{frame.height} budget {budget} '
              f'segments {len(segments)} status {status:#05x} flags {flags}', flush=True)
    words[3] = len(words)

    path = os.path.join(OUT_DIR, f'{name}.hex')
    with open(path, 'w') as out:
        out.write('// generated by tests/gen_cases.py from model/xsenc_model.py\n')
        for word in words:
            out.write(f'{word:08x}\n')
    print(f'  wrote {path} ({len(words)} words)', flush=True)


# Case definitions

TYPICAL_GAINS = [0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 1, 1, 0, 0, 1, 2, 1, 1, 2, 3, 2, 2, 3]
SCATTERED_GAINS = [4, 7, 6, 3, 14, 1, 14, 9, 11, 15, 7, 0, 6, 0, 3, 7, 11, 1, 8, 1, 1, 1, 0, 13]


def workload():
    frames = []
    for k in range(3):
        frames.append(Frame(1920, 20, 480, gains=TYPICAL_GAINS, lines=natural(1920, 20, 100 + k),
                            vblank=VBLANK_MIN))
    return frames


def registers():
    prios = list(range(23, -1, -1))
    return [Frame(64, 4, 50, cfa=1, gains=[1] * 24, prios=prios, lines=natural(64, 4, 7))]


def reset_frames(count, seed, width=512, height=4, budget=150):
    return [Frame(width, height, budget, cfa=k % 4, gains=TYPICAL_GAINS,
                  lines=natural(width, height, seed + k)) for k in range(count)]


def short_skipped(width=512, seed=0):
    # Frame started while the core is still clearing, never coded
    return Frame(width, 4, 150, lines=natural(width, 2, seed), skipped=True)


def reset_core():
    # Four row pairs, so that the first packet leaves while the sensor is still sending
    a, b, c, d, e, f, g = reset_frames(7, 200, height=8)
    return [a, b, short_skipped(seed=210), c, d, e, f, g]


def reset_axil():
    frames = reset_frames(7, 300, width=256, budget=100)
    frames[2].disabled = True
    frames[2].skipped = True
    for frame in frames[3:]:
        frame.cfa = 2
        frame.gains = [2] * 24
    return frames


def reset_link():
    # Four row pairs, so that the first packet leaves while the sensor is still sending
    # Frame 5 starts while the output path is held in a long link reset
    return reset_frames(5, 400, height=8) + [short_skipped(seed=410)] + reset_frames(1, 420, height=8)


def reset_all():
    # Four row pairs, so that the first packet leaves while the sensor is still sending
    a, b, c, d, e = reset_frames(5, 500, height=8)
    return [a, b, short_skipped(seed=510), c, d, short_skipped(seed=511), e]


def reset_sweep():
    # Leave room after the first word for a reset, the histogram clear and the next settings
    return [Frame(64, 2, 40, lines=natural(64, 2, 600 + k), vblank=10000) for k in range(26)]


def backpressure():
    return [Frame(1024, 10, 400, gains=TYPICAL_GAINS, lines=natural(1024, 10, 700 + k)) for k in range(3)]


def paired_starts(count, odd_offset, front=FRONT_PORCH):
    # Start even rows a row-pair period apart and each odd row odd_offset cycles after its even row
    return [front + PASS_PERIOD * (k // 2) + (k % 2) * odd_offset for k in range(count)]


def early_offset(width):
    # Start the odd row two cycles after its even row ends
    return width // 2 + 2


def late_offset(width):
    # End the odd row 11 cycles before the next even row starts
    return PASS_PERIOD - 11 - width // 2


# Frames of one row

# Alternate short and long blankings so that a skipped frame hides no later group. A leading frame skipped
# after a short blanking would leave the next frame of one row without a complete frame before it.
ONE_ROW_BLANKINGS = (4410, 6500, 5000, 7000, 6000)
LEADING_HEIGHTS = (6, 6, 8, 4, 4)


def row_starts(count, first):
    return [first + LINE_PERIOD * k for k in range(count)]


def one_row_frame(width, height, budget, seed):
    frame = Frame(width, height, budget, lines=natural(width, 1, seed), last_pass=True)
    frame.vblank = vblank_min(frame) + START_LEAD
    return frame


def one_row_chain(width, budget, seed, pair_height):
    # Follow each complete frame by a frame of one row, and that by the next frame at the least blanking
    # Most frames of one row have HEIGHT 6. At a smaller HEIGHT they run fewer trailing passes than the least
    # blanking counts, so a late pad line would go unseen.
    frames = []
    for k, blanking in enumerate(ONE_ROW_BLANKINGS):
        frames.append(Frame(width, LEADING_HEIGHTS[k], budget, lines=natural(width, LEADING_HEIGHTS[k], seed + 2 * k),
                            vblank=blanking + START_LEAD, last_pass=True))
        frames.append(one_row_frame(width, 6, budget, seed + 2 * k + 1))

    # One row pair, at its least blanking
    pair = Frame(width, 2, budget, lines=natural(width, 2, seed + 20), last_pass=True)
    pair.vblank = vblank_min(pair) + START_LEAD
    frames += [pair, one_row_frame(width, pair_height, budget, seed + 21)]

    # Three lines of eight end on an even row, and the frame runs four trailing passes
    short = Frame(width, 8, budget, lines=natural(width, 3, seed + 22), last_pass=True)
    short.vblank = vblank_min(short) + START_LEAD
    frames += [short, one_row_frame(width, 6, budget, seed + 23)]
    return frames


def one_row_start():
    # Send the rows of the first and third frames at 8 + 1,100 r and drop pix_fval 8 cycles after the last beat
    # The frame of one row between them sends its row from cycle 4 and drops pix_fval at cycle 38.
    frames = one_row_chain(64, 42, 1200, 2)
    for frame in frames[0], frames[2]:
        frame.starts = row_starts(frame.height, 8)
        frame.fval_high = 5548
    frames[1].starts = [4]
    frames[1].fval_high = 38
    return frames


def frame_size():
    width = 256
    frames = []

    # Long and short lines
    lines = natural(width, 8, 800)
    lines[1] = natural(300, 1, 801)[0]
    lines[2] = lines[2][:200]
    lines[4] = lines[4][:2]
    lines[7] = natural(400, 1, 802)[0]
    frames.append(Frame(width, 8, 80, lines=lines))

    # A line that starts while the previous one is padded is dropped
    lines = natural(width, 9, 810)
    lines[2] = lines[2][:100]
    starts = default_starts(lines[:8])
    starts = starts[:3] + [starts[2] + 60] + starts[3:]
    frames.append(Frame(width, 8, 80, lines=lines, starts=starts, dropped=[3]))

    # Extra lines are dropped
    frames.append(Frame(width, 6, 80, lines=natural(width, 9, 820)))

    # A short frame owes filler precincts, so the next frame is skipped whole
    # The next frame starts just after the trailing passes, while the fillers are still owed.
    frame = Frame(width, 12, 600, lines=natural(width, 3, 830))
    frame.vblank = vblank_min(frame) + 400
    frames.append(frame)
    frames.append(Frame(width, 8, 80, lines=natural(width, 8, 840), skipped=True))
    frames.append(Frame(width, 8, 80, lines=natural(width, 8, 850)))

    # A frame is skipped while disabled
    frames.append(Frame(width, 4, 80, lines=natural(width, 4, 860), disabled=True))
    frames.append(Frame(width, 4, 80, lines=natural(width, 4, 870)))

    # An overrun in a short frame drops the filler precincts with the precinct
    # The blanking outlasts the trailing passes and the coder's drop of the remaining precincts.
    frames.append(Frame(width, 12, 600, lines=natural(width, 3, 880), vblank=16000))
    frames.append(Frame(width, 4, 80, lines=natural(width, 4, 890)))

    # A frame with no line is all filler and runs no trailing pass
    frames.append(Frame(width, 4, 80, lines=[], vblank=VBLANK_MIN_SHORT + width // 2))

    # Seven lines of eight, the odd rows ending 11 cycles before the next even row and pix_fval falling two
    # cycles after the last beat. The pad line waits a row-pair period after row 5. The frame runs two
    # trailing passes, so the next frame, 9,000 cycles after the fall, follows them by about 2,400 cycles,
    # below the short-frame minimum that counts four.
    starts = paired_starts(7, late_offset(64), front=4)
    frames.append(Frame(64, 8, 42, lines=natural(64, 7, 891), starts=starts, fval_high=6638, vblank=9000,
                        below_minimum=True))
    frames.append(Frame(64, 8, 42, lines=natural(64, 8, 892)))

    # Short frames that end on an even row, with the odd rows early, in the middle and late in the period
    # Each frame is followed at exactly the minimum blanking. Three lines of eight run four trailing passes.
    for k, (frame_width, height, count, offset, frame_budget) in enumerate((
            (64, 8, 3, early_offset(64), 60),
            (2048, 8, 3, late_offset(2048), 700),
            (64, 8, 3, late_offset(64), 60),
            (2048, 6, 5, 1100, 700),
            (2048, 4, 3, early_offset(2048), 700),
            (64, 6, 3, 1100, 60),
            (512, 8, 3, 1100, 200),
            (1280, 8, 7, late_offset(1280), 450))):
        frame = Frame(frame_width, height, frame_budget, lines=natural(frame_width, count, 893 + k),
                      starts=paired_starts(count, offset))
        frame.vblank = vblank_min(frame)
        frames.append(frame)
    frames.append(Frame(width, 4, 80, lines=natural(width, 4, 901)))
    return frames


def budget():
    return one_row_start() + [
        Frame(64, 2, 36, lines=natural(64, 2, 900)),
        Frame(1920, 4, 36, lines=natural(1920, 4, 901)),
        Frame(1920, 4, 65, lines=natural(1920, 4, 902)),
        Frame(1920, 4, 991, lines=noise(1920, 4, 903)),

        # Both precincts set NO_FIT, so the blanking lets the coder finish before the events are read
        Frame(1920, 4, 200, gains=[15] * 24, lines=noise(1920, 4, 904), vblank=9000),
        Frame(1920, 4, 40, lines=natural(1920, 4, 905)),

        # Small quantization against gains of 0, 1, 4 and 5
        Frame(512, 6, 270, gains=[0, 1, 4, 5] * 6, lines=natural(512, 6, 906)),
        Frame(512, 6, 290, gains=[1, 0, 5, 4] * 6, lines=natural(512, 6, 907)),

        # Q from 2 to 13 over the row pairs, with bands on both sides of the clamp of T at 0
        Frame(256, 16, 80, gains=SCATTERED_GAINS, lines=graded(256, 8, 5)),
    ]


def borders_impulses():
    # Raise one odd-row green at the left edge of row pair 0, which the full transform carries into row pairs 1 and 2
    lines = flat(64, 6)
    lines[1][0] = 2848
    frames = [Frame(64, 6, 991, cfa=0, lines=lines)]

    frames += [Frame(64, 2, 100, cfa=cfa, lines=borders(64, 2, 1000 + cfa)) for cfa in range(4)]
    frames.append(Frame(64, 4, 100, cfa=2, lines=impulses(64, 4, 0)))
    frames.append(Frame(2048, 8, 991, cfa=0, lines=impulses(2048, 8, 0)))
    lines = impulses(2048, 8, 1)
    lines[5] = lines[5] + natural(52, 1, 1010)[0]
    frames.append(Frame(2048, 8, 991, cfa=1, lines=lines))

    # Widths whose bands have odd lengths at some level
    frames.append(Frame(66, 2, 100, cfa=3, lines=borders(66, 2, 1020)))
    frames.append(Frame(1000, 2, 600, cfa=0, lines=natural(1000, 2, 1021)))
    frames.append(Frame(2046, 2, 991, cfa=1, lines=borders(2046, 2, 1022)))
    for k, width in enumerate((72, 136, 1032)):
        frames.append(Frame(width, 2, 300, cfa=k, lines=natural(width, 2, 1023 + k)))

    # Odd rows right after the even rows, then as late as the row-pair period allows
    compact = [FRONT_PORCH + 2 * LINE_PERIOD * (k // 2) + (k % 2) * 1026 for k in range(6)]
    late = [FRONT_PORCH + 2 * LINE_PERIOD * (k // 2) + (k % 2) * 1170 for k in range(6)]
    frames.append(Frame(2048, 6, 700, cfa=2, lines=natural(2048, 6, 1030), starts=compact))
    frames.append(Frame(2048, 6, 700, cfa=3, lines=natural(2048, 6, 1031), starts=late))

    # Frames of one row at 1,024 samples
    frames += one_row_chain(1024, 60, 1300, 4)
    frames.append(Frame(1024, 4, 60, lines=natural(1024, 4, 1330), last_pass=True))
    return frames


def fifo_drift():
    frames = [Frame(1920, 6, 991, lines=noise(1920, 6, 1100 + k)) for k in range(2)]

    # Frames of one row at 2,048 samples
    frames += one_row_chain(2048, 80, 1400, 2)
    frames.append(Frame(2048, 4, 80, lines=natural(2048, 4, 1430), last_pass=True))
    return frames


CASES = {
    'workload': workload,
    'registers': registers,
    'reset_core': reset_core,
    'reset_axil': reset_axil,
    'reset_link': reset_link,
    'reset_all': reset_all,
    'reset_sweep': reset_sweep,
    'backpressure': backpressure,
    'frame_size': frame_size,
    'budget': budget,
    'borders': borders_impulses,
    'fifo_drift': fifo_drift,
}


def main():
    os.makedirs(OUT_DIR, exist_ok=True)
    names = sys.argv[1:] or list(CASES)
    for name in names:
        build(name, CASES[name]())


if __name__ == '__main__':
    main()
