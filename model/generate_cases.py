#!/usr/bin/env python3
import argparse
import dataclasses
import os
import random
import sys
from typing import NamedTuple

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.encoder import choose_rate_parameters, default_parameters, encode_picture
from model.hawkfish_model import (
    SLICE_COUNT, LinkWord, decode_slice, decode_stream, mark_of, memory_bist_signature, stored_to_rgb,
)

FLAG_LINK_NEVER_HELD = 0x1
FLAG_LINK_ERRORS = 0x2

HOLD_FOR_COUNTER = 1
HOLD_FOR_TIME = 2
HOLD_SWEEP = 3
HOLD_BACK_TO_BACK = 4
MARK_RESET = 5

IRQ_PICTURE_DONE = 0x1
IRQ_CHUNK_ERROR = 0x2
IRQ_FRAMING = 0x4
IRQ_STRAY = 0x8
IRQ_OVERRUN = 0x10

RANDOM_CHUNK_SEEDS = (11, 13, 17, 19, 23, 29, 31, 37)


class Case:
    def __init__(self, name, flags=0):
        self.name = name
        self.flags = flags
        self.pictures = []
        self.parameter_sets = []
        self.words = []
        self.holds = []
        self.random = random.Random(name)

    def add_picture(self, parameters, picture):
        encoded = encode_picture(picture, parameters, keep_groups=True)
        self.pictures.append(encoded)
        self.parameter_sets.append(parameters)
        words = encoded.link_words()
        self.words.extend(words)
        return encoded, words

    # link words of random bits with the framing of a picture, which nothing encodes
    def add_random_picture(self, parameters, rng):
        words = []
        for _ in range(parameters.picture_height * SLICE_COUNT):
            for n in range(parameters.chunk_words):
                words.append(LinkWord(rng.getrandbits(64), first=not words, last=n == parameters.chunk_words - 1))
        self.pictures.append(None)
        self.parameter_sets.append(parameters)
        self.words.extend(words)
        return words

    @property
    def encoded_pictures(self):
        return [encoded for encoded in self.pictures if encoded is not None]

    def pixels_before(self, picture):
        return sum(parameters.slice_width * parameters.picture_height
                   for parameters in self.parameter_sets[:picture])

    def add_hold(self, kind, stripe, word, count, cycles=0):
        self.holds.append((kind, stripe, word, count, cycles))


# picture content

def noise(rng, width, height, bits_per_component):
    top = (1 << bits_per_component) - 1
    return [[(rng.randint(0, top), rng.randint(0, top), rng.randint(0, top)) for _ in range(width)]
            for _ in range(height)]


def flat(width, height, colour):
    return [[colour] * width for _ in range(height)]


def gradient(width, height, bits_per_component, phase=0):
    top = (1 << bits_per_component) - 1
    scale = 1 << bits_per_component - 8
    lines = []
    for y in range(height):
        line = []
        for x in range(width):
            red = (x * scale // 2 + y * 7 * scale + phase) % (top + 1)
            green = (x * scale // 3 + phase * 2) % (top + 1)
            blue = top - (x * scale // 4 + y * 3 * scale) % (top + 1)
            line.append((red, green, blue))
        lines.append(line)
    return lines


def textured(rng, width, height, bits_per_component, amplitude):
    top = (1 << bits_per_component) - 1
    base = gradient(width, height, bits_per_component)
    return [[tuple(min(max(value + rng.randint(-amplitude, amplitude), 0), top) for value in pixel)
             for pixel in line] for line in base]


def join_columns(columns):
    return [sum((column[y] for column in columns), []) for y in range(len(columns[0]))]


def block_mix(rng, width, height, bits_per_component, block):
    top = (1 << bits_per_component) - 1
    lines = []
    for y in range(height):
        line = []
        for x in range(width):
            if (x // block + y) % 2:
                line.append((rng.randint(0, top), rng.randint(0, top), rng.randint(0, top)))
            else:
                line.append((top // 3, top // 3, top // 3))
        lines.append(line)
    return lines


def band_mix(rng, width, height, bits_per_component):
    top = (1 << bits_per_component) - 1
    smooth = gradient(width, height, bits_per_component)
    lines = []
    for y in range(height):
        line = []
        for x in range(width):
            if width // 3 <= x < width // 2:
                line.append((rng.randint(0, top), rng.randint(0, top), rng.randint(0, top)))
            else:
                line.append(smooth[y][x])
        lines.append(line)
    return lines


def palette_pattern(rng, width, height, bits_per_component, kind):
    top = (1 << bits_per_component) - 1
    palette = [(top, 0, 0), (0, top, 0), (0, 0, top), (top, top, top), (0, 0, 0), (top // 2, top // 5, top)]
    lines = []
    for y in range(height):
        line = []
        for x in range(width):
            if kind == "stripes":
                colour = palette[(x // 4) % len(palette)]
            elif kind == "checker":
                colour = palette[(x // 2 + y) % 3 + 3 * ((x // 48) % 2)]
            elif kind == "edge":
                # a hard vertical edge at x = 0 and at every 24th pixel
                colour = palette[3] if x % 24 == 0 else palette[4 + y % 2]
            elif kind == "saturate":
                colour = (top, 0, top) if (x + y) % 2 else (0, top, 0)
            elif kind == "dither":
                colour = palette[rng.choice((0, 3, 5))]
            line.append(colour)
        lines.append(line)
    return lines


# cases

def case_workload():
    case = Case("workload", FLAG_LINK_NEVER_HELD)
    parameters = default_parameters(960, 6, 3, 8, 8)
    case.add_picture(parameters, noise(case.random, SLICE_COUNT * 960, 6, 8))
    return case


def case_flat_busy():
    case = Case("flat_busy")
    width, height = 960, 4
    parameters = default_parameters(width, height, 2, 8, 8)
    rng = case.random
    columns = [
        flat(width, height, (0, 0, 0)),
        noise(rng, width, height, 8),
        block_mix(rng, width, height, 8, 96),
        band_mix(rng, width, height, 8),
    ]
    picture = join_columns(columns[:SLICE_COUNT])
    case.add_picture(parameters, picture)
    return case


def corrupt(words, index, rng):
    word = words[index]
    words[index] = word._replace(data=word.data ^ rng.getrandbits(64), error=True)


def chunk_word_index(parameters, line, column, offset):
    return (line * SLICE_COUNT + column) * parameters.chunk_words + offset


def first_pixel_from(encoded, column, word):
    # first pixel of the column whose group has its mark at or after a word of the column's stream
    parameters = encoded.parameters
    for number, encoded_slice in enumerate(encoded.slices[column]):
        for record in encoded_slice.groups:
            if record.mark >= word:
                return (number * parameters.slice_height + record.line) * parameters.slice_width + record.x
    return None


def last_pixel_before(encoded, column, word):
    # last pixel of the column whose group has its mark before a word of the column's stream
    parameters = encoded.parameters
    last = None
    for number, encoded_slice in enumerate(encoded.slices[column]):
        for record in encoded_slice.groups:
            if record.mark < word:
                last = (number * parameters.slice_height + record.line) * parameters.slice_width + record.x + 2
    return last


def case_chunk_errors():
    case = Case("chunk_errors", FLAG_LINK_ERRORS)
    width, height = 192, 8
    parameters = default_parameters(width, height, 4, 8, 8)
    rng = case.random
    last = parameters.chunk_words - 1
    middle = parameters.chunk_words // 2

    first_picture = [
        (0, 0, 0),        # line 0 of the picture and of slice 0
        (1, 1, middle),   # line 1 of the picture
        (4, 2, last),     # line 0 of slice 1
        (5, 0, 0),        # line 1 of slice 1
        (6, 0, middle),   # two chunks back to back on the link
        (6, 1, last),
    ]
    second_picture = [
        (0, 2, middle),   # line 0 again, where the ring still holds the first picture
        (1, 0, last),     # line 1 of the picture
        (3, 1, 0),        # the same column in two chunks back to back across a slice boundary
        (4, 1, middle),
        (5, 2, middle),   # line 1 of slice 1
        (7, 1, last),     # the last two chunks of the stream
        (7, 2, last),
    ]
    for errors in (first_picture, second_picture):
        picture = textured(rng, SLICE_COUNT * width, height, 8, 12)
        _, words = case.add_picture(parameters, picture)
        start = len(case.words) - len(words)
        for line, column, offset in errors:
            corrupt(case.words, start + chunk_word_index(parameters, line, column, offset), rng)

    # a failed chunk of column 0 and clean chunks after it, in slices of one and of two lines, once
    # on line 1 alone and once on lines 1 and 2
    for slice_height, lines in ((1, (1,)), (2, (1,)), (1, (1, 2)), (2, (1, 2))):
        parameters = default_parameters(width, 4, slice_height, 8, 8)
        _, words = case.add_picture(parameters, textured(rng, SLICE_COUNT * width, 4, 8, 12))
        start = len(case.words) - len(words)
        for line in lines:
            corrupt(case.words, start + chunk_word_index(parameters, line, 0, middle), rng)

    add_prediction_line_rollback(case, width)
    add_picture_end_rollbacks(case, width)
    add_odd_pixel_rollback(case)
    return case


def add_prediction_line_rollback(case, width):
    # the chunk that holds the mark of the last group of line y fails on its last word, which is
    # held back until the decoder has written the first pixel of line y + 1
    rng = case.random
    parameters = default_parameters(width, 4, 4, 8, 8)
    c = parameters.chunk_words
    base = case.pixels_before(len(case.pictures))
    encoded, words = case.add_picture(parameters, textured(rng, SLICE_COUNT * width, 4, 8, 12))
    start = len(case.words) - len(words)
    for column, line in ((0, 1), (1, 2)):
        groups = encoded.slices[column][0].groups
        chunk = [record.mark for record in groups if record.line == line][-1] // c
        next_mark = [record.mark for record in groups if record.line == line + 1][0]
        first = first_pixel_from(encoded, column, chunk * c)
        if first // width != line or next_mark >= (chunk + 1) * c - 1:
            raise AssertionError(f"{case.name}: the rollback of column {column} does not start in line {line}")
        index = start + chunk_word_index(parameters, chunk, column, c - 1)
        corrupt(case.words, index, rng)
        case.add_hold(HOLD_FOR_COUNTER, column, index, base + (line + 1) * width + 1)


def add_picture_end_rollbacks(case, width):
    # the last slice of the last column ends its data before the last word of its last chunk, so the
    # decoder can finish the picture while that word is held back
    rng = case.random
    parameters = default_parameters(width, 4, 2, 8, 8)
    column = SLICE_COUNT - 1
    stream_last = parameters.slices_per_column * parameters.slice_words - 1
    last_chunk = stream_last + 1 - parameters.chunk_words
    picture_pixels = width * parameters.picture_height

    def add(picture, flagged, kind):
        base = case.pixels_before(len(case.pictures))
        encoded, _ = case.add_picture(parameters, picture)
        first = first_pixel_from(encoded, column, last_chunk)
        if encoded.slices[column][-1].groups[-1].mark >= stream_last or first is None:
            raise AssertionError(f"{case.name}: the last chunk of column {column} does not end the picture's data")
        last = len(case.words) - 1
        if flagged:
            corrupt(case.words, last, rng)
        if kind == HOLD_FOR_COUNTER:
            case.add_hold(kind, column, last, base + picture_pixels)
        else:
            case.add_hold(kind, column, last, base + first, 32 * width)

    # the last word fails once the decoder has finished, and the next picture follows at once
    add(textured(rng, SLICE_COUNT * width, 4, 8, 12), True, HOLD_FOR_COUNTER)

    # the link pauses before the last word for longer than three lines take to show, once with an
    # error on that word and once without
    picture = textured(rng, SLICE_COUNT * width, 4, 8, 12)
    add(picture, True, HOLD_FOR_TIME)
    add(picture, False, HOLD_FOR_TIME)


def add_odd_pixel_rollback(case):
    # chunks of five words at 48 pixels and 6 bits per pixel, and a first group coded at QP 2 that
    # takes a seventh mux word, put the mark of group 1 of the second slice in the slice's second
    # chunk, so a failure of that chunk rolls back from pixel 3 of line 4; the chunk fails on its
    # last word, which the groups from group 1 on do not need
    rng = case.random
    parameters = default_parameters(48, 8, 4, 6, 8, qp_init=2)
    c = parameters.chunk_words
    encoded, words = case.add_picture(parameters, noise(rng, SLICE_COUNT * 48, 8, 8))
    start = len(case.words) - len(words)
    first = first_pixel_from(encoded, 0, 5 * c)
    if first != 4 * 48 + 3 or encoded.slices[0][1].groups[1].mark >= 6 * c - 1:
        raise AssertionError(f"{case.name}: the rollback of column 0 does not start at pixel 3 of line 4")
    index = start + chunk_word_index(parameters, 5, 0, c - 1)
    corrupt(case.words, index, rng)
    case.add_hold(HOLD_SWEEP, 0, index, first, 4)


def case_framing():
    case = Case("framing", FLAG_LINK_ERRORS)
    width, height = 192, 4
    parameters = default_parameters(width, height, 2, 8, 8)
    rng = case.random
    c = parameters.chunk_words

    def picture_words():
        picture = textured(rng, SLICE_COUNT * width, height, 8, 20)
        encoded = encode_picture(picture, parameters, keep_groups=True)
        case.pictures.append(encoded)
        case.parameter_sets.append(parameters)
        return encoded.link_words()

    # clean picture
    case.words.extend(picture_words())

    # short chunk in line 1 of column 2, whose early link_last also carries the chunk's only
    # link_error
    words = picture_words()
    start = chunk_word_index(parameters, 1, 2, 0)
    words[start + 8] = words[start + 8]._replace(last=True, error=True)
    del words[start + 9:start + c]
    case.words.extend(words)

    # long chunk in line 2 of column 1, with the chunk's only link_error on the word that lacks
    # link_last
    words = picture_words()
    start = chunk_word_index(parameters, 2, 1, 0)
    words[start + c - 1] = words[start + c - 1]._replace(last=False, error=True)
    extra = [LinkWord(rng.getrandbits(64)) for _ in range(2)] + [LinkWord(rng.getrandbits(64), last=True)]
    words[start + c:start + c] = extra
    case.words.extend(words)

    # unterminated chunk in line 0 of the last column
    words = picture_words()
    index = chunk_word_index(parameters, 0, SLICE_COUNT - 1, c - 1)
    words[index] = words[index]._replace(last=False)
    case.words.extend(words)

    # extra link_last in line 3 of column 0
    words = picture_words()
    index = chunk_word_index(parameters, 3, 0, 11)
    words[index] = words[index]._replace(last=True)
    case.words.extend(words)

    # next picture starts in line 1 of column 1, once column 1 has written a pixel whose mark lies
    # in the chunk that the link_first word cuts short
    base = case.pixels_before(len(case.pictures))
    words = picture_words()
    del words[chunk_word_index(parameters, 1, 1, 10):]
    case.words.extend(words)
    first = first_pixel_from(case.pictures[-1], 1, c)
    if first >= last_pixel_before(case.pictures[-1], 1, c + 10):
        raise AssertionError(f"{case.name}: column 1 has no unverified group before the early link_first")
    case.add_hold(HOLD_FOR_COUNTER, 1, len(case.words), base + first + 1)

    # clean picture after the early link_first
    case.words.extend(picture_words())

    # link_error on the word that ends a chunk of column 0 too early, so the length error and the
    # failed chunk meet on one word, and a clean picture after it
    words = picture_words()
    index = chunk_word_index(parameters, 2, 0, 15)
    words[index] = words[index]._replace(data=words[index].data ^ rng.getrandbits(64), last=True, error=True)
    case.words.extend(words)
    case.words.extend(picture_words())

    # Slice 0 of column 0 overruns with marks in the first chunk of slice 1, and an extra link_last in
    # column 0's chunk of line 1, 2 or 3 puts the verified limit a chunk before the slice's end, at
    # it, or a chunk past it. Only the last two count the overrun, and in the last the overrunning
    # group stays concealed although its mark lies before the limit.
    overrunning = default_parameters(width, height, 2, 8, 8, qp_init=0, qp_max=0)
    end = overrunning.slice_words
    for line in (1, 2, 3):
        _, words = case.add_picture(overrunning, quiet_picture(width, height, 8))
        start = len(case.words) - len(words)
        overrun_by_flip(case, start, overrunning, 0, 0, lambda site: end <= site.mark < end + c)
        index = start + chunk_word_index(overrunning, line, 0, 11)
        case.words[index] = case.words[index]._replace(last=True)
        check_overruns(case, len(case.pictures) - 1, [] if line == 1 else [(0, 0)])
    case.words.extend(picture_words())
    return case


def format_parameter_sets():
    # the last set has qp_init above qp_max, with thresholds that keep the first group's QP, which
    # only the limit brings down to qp_max
    rate = choose_rate_parameters(8, 192, 8, 2)
    return [
        default_parameters(960, 2, 2, 6, 10),
        default_parameters(192, 6, 6, 7, 8),
        default_parameters(480, 3, 1, 8, 8),
        default_parameters(96, 8, 4, 7, 10),
        default_parameters(192, 4, 2, 8, 8, qp_init=7, qp_max=4, rc_lo=rate["rc_floor"],
                           rc_hi=24, rc_hi2=48, rc_panic=96),
    ]


def case_formats():
    case = Case("formats")
    rng = case.random
    sets = format_parameter_sets()
    makers = [
        lambda w, h: textured(rng, w, h, 10, 40),
        lambda w, h: textured(rng, w, h, 8, 10),
        lambda w, h: band_mix(rng, w, h, 8),
        lambda w, h: textured(rng, w, h, 10, 24),
    ]
    for parameters, make in zip(sets, makers):
        case.add_picture(parameters, make(SLICE_COUNT * parameters.slice_width, parameters.picture_height))

    parameters = sets[4]
    encoded, _ = case.add_picture(parameters, textured(rng, SLICE_COUNT * 192, 4, 8, 4))
    for column in encoded.slices:
        for encoded_slice in column:
            first, second = encoded_slice.groups[:2]
            if not parameters.rc_lo <= first.fullness <= parameters.rc_hi or second.qp != parameters.qp_max:
                raise AssertionError(f"{case.name}: a slice leaves qp_init by another rule than the limit")
    return case


def case_random_chunks(seed):
    # every link word random and unflagged, under the five sets of the formats case and then the 10-bit
    # sets 0 and 3 again at QP 0, where the largest coded size is 11
    case = Case(f"random_chunks/seed_{seed}")
    sets = format_parameter_sets()
    sets += [dataclasses.replace(sets[0], qp_init=0, qp_max=0), dataclasses.replace(sets[3], qp_init=0, qp_max=0)]
    for number, parameters in enumerate(sets):
        case.add_random_picture(parameters, random.Random(f"random chunks {seed} {number}"))
    return case


# slice overruns

class OverrunSite(NamedTuple):
    slice_number: int
    group: int
    mark: int
    first_pixel: int
    groups: list


def quiet(width, height, bits_per_component, phase=0):
    # close to the midpoint, so that a slice fits its chunks at QP 0 with bits to spare
    middle = 1 << bits_per_component - 1
    return [[(middle - 2 + (x + 3 * y + phase) % 4,) * 3 for x in range(width)] for y in range(height)]


def quiet_picture(width, height, bits_per_component):
    return join_columns([quiet(width, height, bits_per_component, s) for s in range(SLICE_COUNT)])


def column_link_index(parameters, column, word):
    line, offset = divmod(word, parameters.chunk_words)
    return chunk_word_index(parameters, line, column, offset)


def overrun_by_flip(case, start, parameters, column, slice_number, accept):
    # One bit of the slice's data is inverted, which the link does not flag. At QP 0 a longer prefix
    # keeps every later size up, so the slice runs out of bits. The first inversion, in stream order,
    # that gives an overrun the case accepts is kept.
    count = parameters.slices_per_column * parameters.slice_words
    words = [case.words[start + column_link_index(parameters, column, n)].data for n in range(count)]
    slice_start = slice_number * parameters.slice_words
    slice_end = slice_start + parameters.slice_words
    for n in range(slice_start, slice_end):
        for bit in range(63, -1, -1):
            trial = words[slice_start:slice_end]
            trial[n - slice_start] ^= 1 << bit
            decoded = decode_slice(trial, parameters, slice_start, keep_groups=True)
            if not decoded.overrun:
                continue
            first_pixel = slice_number * parameters.slice_height * parameters.slice_width + 3 * decoded.stop_group
            site = OverrunSite(slice_number, decoded.stop_group, mark_of(slice_start, decoded.mux_words),
                               first_pixel, decoded.groups)
            if accept(site):
                index = start + column_link_index(parameters, column, n)
                case.words[index] = case.words[index]._replace(data=trial[n - slice_start])
                return site
    raise AssertionError(f"{case.name}: no single inverted bit gives slice {slice_number} of column {column} "
                         "the overrun that the case needs")


def check_overruns(case, picture, expected):
    # the model must see the overruns where the case put them, and no others
    result = decode_stream(case.words, case.parameter_sets)
    found = {(s, j) for s, column in enumerate(result.pictures[picture]) for j in column.overrun_slices}
    if found != set(expected):
        raise AssertionError(f"{case.name}: picture {picture} overruns in {sorted(found)}, "
                             f"the case needs {sorted(expected)}")


def case_overruns():
    case = Case("overruns", FLAG_LINK_ERRORS)
    rng = case.random
    width = 192
    halves = default_parameters(width, 4, 2, 8, 8, qp_init=0, qp_max=0)
    c = halves.chunk_words

    # Slice 0 of columns 0 and 1 overruns with marks in the first chunk of slice 1. That chunk is
    # sound in column 0 and fails on its last word in column 1, where the failure must roll back
    # slice 1 alone.
    _, words = case.add_picture(halves, quiet_picture(width, 4, 8))
    start = len(case.words) - len(words)
    end = halves.slice_words
    for column in (0, 1):
        overrun_by_flip(case, start, halves, column, 0, lambda site: end <= site.mark < end + c)
    corrupt(case.words, start + chunk_word_index(halves, 2, 1, c - 1), rng)
    check_overruns(case, 0, [(0, 0), (1, 0)])

    # Slice 0 of column 0 overruns and its last word fails, so the chunk error wins. The sweep moves
    # that word around the write of a pixel eight groups before the first that needs the word, since
    # up to eight parsed groups wait ahead of the line writer.
    _, words = case.add_picture(halves, quiet_picture(width, 4, 8))
    start = len(case.words) - len(words)
    site = overrun_by_flip(case, start, halves, 0, 0, lambda site: site.mark < end + c)
    needs_last = [3 * record.index for record in site.groups if record.mark >= end - 1]
    held_pixel = (needs_last[0] if needs_last else site.first_pixel) - 24
    rolled_back = [3 * record.index for record in site.groups if record.mark >= end - c]
    if not rolled_back or rolled_back[0] > held_pixel:
        raise AssertionError(f"{case.name}: the failure of the overrunning slice's last chunk does not come "
                             "before the hold")
    index = start + chunk_word_index(halves, 1, 0, c - 1)
    corrupt(case.words, index, rng)
    check_overruns(case, 1, [])
    case.add_hold(HOLD_SWEEP, 0, index, held_pixel, 4)

    # One slice a column of eight lines. Column 1 overruns in line 4 or 5, and the resets run applies
    # each reset during the concealment that follows, when every stripe has begun the picture.
    # Column 2 overruns past the picture's last word, which the next picture's link_first follows in
    # the next cycle. That picture takes the same set, so that no register write comes between.
    tall = default_parameters(width, 8, 8, 8, 8, qp_init=0, qp_max=0)
    _, words = case.add_picture(tall, quiet_picture(width, 8, 8))
    start = len(case.words) - len(words)
    pixels = width * tall.picture_height
    early = overrun_by_flip(case, start, tall, 1, 0, lambda site: 4 * width <= site.first_pixel < 6 * width)
    overrun_by_flip(case, start, tall, 2, 0, lambda site: site.mark >= tall.slice_words)
    check_overruns(case, 2, [(1, 0), (2, 0)])
    case.add_hold(MARK_RESET, 1, start, early.first_pixel, pixels - early.first_pixel)
    case.add_hold(HOLD_BACK_TO_BACK, SLICE_COUNT - 1, len(case.words) - 1, 0)

    # recovery
    case.add_picture(tall, quiet_picture(width, 8, 8))
    return case


def case_history():
    case = Case("history")
    rng = case.random
    width = 240
    parameters = default_parameters(width, 6, 3, 8, 8)
    picture = join_columns([
        palette_pattern(rng, width, 6, 8, "stripes"),
        palette_pattern(rng, width, 6, 8, "edge"),
        palette_pattern(rng, width, 6, 8, "dither"),
    ][:SLICE_COUNT])
    case.add_picture(parameters, picture)
    parameters = default_parameters(width, 6, 6, 6, 10)
    picture = join_columns([
        palette_pattern(rng, width, 6, 10, "checker"),
        palette_pattern(rng, width, 6, 10, "saturate"),
        palette_pattern(rng, width, 6, 10, "edge"),
        palette_pattern(rng, width, 6, 10, "stripes"),
    ][:SLICE_COUNT])
    case.add_picture(parameters, picture)
    return case


# full rate: one lone picture each, with nothing on the link after it

def full_rate_picture(name, height, slice_height, bits_per_pixel, bits_per_component):
    case = Case(name, FLAG_LINK_NEVER_HELD)
    parameters = default_parameters(960, height, slice_height, bits_per_pixel, bits_per_component)
    case.add_picture(parameters, noise(case.random, SLICE_COUNT * 960, height, bits_per_component))
    return case


def case_full_rate_one_line():
    return full_rate_picture("full_rate_one_line", 1, 1, 7, 10)


def case_full_rate_lines():
    return full_rate_picture("full_rate_lines", 4, 2, 6, 10)


def case_full_rate_slices(slice_height, bits_per_pixel):
    return full_rate_picture(f"full_rate_slice_{slice_height}", 8, slice_height, bits_per_pixel, 8)


# failed chunks on both sides of a slice border

def case_border_failures(width, slice_height, bits_per_pixel, bits_per_component):
    # Column 1 fails on word 0 of the last chunk of slice 0 and on word 2 of the first chunk of
    # slice 1. No mark of slice 0 reaches its failed chunk, so slice 0 keeps its pixels, slice 1 is
    # concealed from its first pixel and both failures are counted. A clean picture follows.
    case = Case(f"border_failures/slice_{slice_height}", FLAG_LINK_ERRORS)
    rng = case.random
    column = 1
    height = 2 * slice_height
    parameters = default_parameters(width, height, slice_height, bits_per_pixel, bits_per_component)
    c = parameters.chunk_words
    encoded, words = case.add_picture(parameters, noise(rng, SLICE_COUNT * width, height, bits_per_component))
    start = len(case.words) - len(words)
    last_chunk = slice_height - 1
    if max(record.mark for record in encoded.slices[column][0].groups) >= last_chunk * c:
        raise AssertionError(f"{case.name}: a mark of slice 0 reaches its last chunk")
    corrupt(case.words, start + chunk_word_index(parameters, last_chunk, column, 0), rng)
    corrupt(case.words, start + chunk_word_index(parameters, slice_height, column, 2), rng)

    outcome = decode_stream(case.words, case.parameter_sets).pictures[0][column]
    concealed = [flag for line in outcome.concealed for flag in line]
    if any(concealed[:width * slice_height]) or not all(concealed[width * slice_height:]) or outcome.errors != 2:
        raise AssertionError(f"{case.name}: column {column} does not keep slice 0 and conceal slice 1")

    case.add_picture(parameters, noise(rng, SLICE_COUNT * width, height, bits_per_component))
    return case


# a picture's last lines with the next picture right behind

def case_last_lines():
    # pairs of pictures with one set each: 570 x 8 at slice height 4, then a one-line and a
    # two-line picture
    case = Case("last_lines")
    rng = case.random
    for width, height, slice_height, bits_per_pixel, bits_per_component in (
            (570, 8, 4, 8, 8), (192, 1, 1, 8, 8), (96, 2, 2, 7, 10)):
        parameters = default_parameters(width, height, slice_height, bits_per_pixel, bits_per_component)
        for _ in range(2):
            picture = textured(rng, SLICE_COUNT * width, height, bits_per_component, 12)
            case.add_picture(parameters, picture)
    return case


# parameter sets taken by a waiting link_first, and status bits at the next picture's start

def add_lone_first_word(case, parameters):
    # a picture cut after its link_first word by the next picture's link_first, so it is concealed whole
    picture = textured(case.random, SLICE_COUNT * parameters.slice_width, parameters.picture_height,
                       parameters.bits_per_component, 12)
    case.pictures.append(None)
    case.parameter_sets.append(parameters)
    case.words.extend(encode_picture(picture, parameters).link_words()[:1])


def case_parameter_copy():
    # The picture start bench sends pictures 0 and 1, 2 to 4, 5 to 7, and 8 and 9 in runs of their
    # own. Pictures 5 and 8 are a lone link_first word, so that the next link_first can wait behind it.
    case = Case("parameter_copy")
    rng = case.random
    lone = (5, 8)
    sets = [
        default_parameters(192, 3, 1, 8, 10),
        default_parameters(48, 5, 5, 7, 8),
        default_parameters(480, 2, 2, 6, 8),
        default_parameters(96, 8, 4, 7, 10),
        default_parameters(192, 2, 2, 6, 8),
        default_parameters(144, 2, 2, 8, 8),
        default_parameters(144, 2, 2, 8, 8),
        default_parameters(240, 3, 3, 6, 10),
        default_parameters(240, 3, 3, 6, 10),
        default_parameters(96, 4, 2, 8, 8),
    ]
    for number, parameters in enumerate(sets):
        if number in lone:
            add_lone_first_word(case, parameters)
        else:
            case.add_picture(parameters, textured(rng, SLICE_COUNT * parameters.slice_width,
                                                  parameters.picture_height, parameters.bits_per_component, 12))

    result = decode_stream(case.words, case.parameter_sets)
    for number, received in enumerate(result.received):
        concealed = all(flag for column in result.pictures[number] for line in column.concealed for flag in line)
        if received.framing_lost != (number in lone) or (number in lone and not concealed):
            raise AssertionError(f"{case.name}: picture {number} is not framed as the bench needs")
    return case


def case_status_clear():
    # Runs of the picture start bench: pictures 0 to 24, each after the first following one to three
    # stray words; 25 to 34, length errors that lose no pixel and a clean picture; 35 to 50, eight
    # pairs of a picture whose last column overruns and a clean picture.
    case = Case("status_clear")
    rng = case.random

    short = default_parameters(48, 4, 4, 6, 8)
    case.add_picture(short, textured(rng, SLICE_COUNT * 48, 4, 8, 12))
    for count in (1, 2, 3):
        for _ in range(8):
            case.words.extend(LinkWord(rng.getrandbits(64), last=bool(rng.getrandbits(1))) for _ in range(count))
            case.add_picture(short, textured(rng, SLICE_COUNT * 48, 4, 8, 12))

    # Eight lines of spare bits leave the last chunk of every column without a mark, so a length error
    # there loses no pixel. Pictures 25 to 32 lack link_last on their last word, and the next
    # link_first cuts picture 33 a word short. Each is held before the word that breaks it until
    # every stripe has written the picture.
    spare = default_parameters(48, 8, 8, 6, 8)
    last_chunk = (spare.picture_height - 1) * spare.chunk_words
    for number in range(9):
        encoded, _ = case.add_picture(spare, textured(rng, SLICE_COUNT * 48, 8, 8, 12))
        if any(column[-1].groups[-1].mark >= last_chunk for column in encoded.slices):
            raise AssertionError(f"{case.name}: a mark lies in the last chunk of a column")
        if number < 8:
            index = len(case.words) - 1
            case.words[index] = case.words[index]._replace(last=False)
        else:
            del case.words[-1]
            index = len(case.words)
        for s in range(SLICE_COUNT):
            case.add_hold(HOLD_FOR_COUNTER, s, index, case.pixels_before(len(case.pictures)))
    case.add_picture(spare, textured(rng, SLICE_COUNT * 48, 8, 8, 12))

    # column 2 overruns past the picture's last word
    tall = default_parameters(96, 4, 4, 8, 8, qp_init=0, qp_max=0)
    column = SLICE_COUNT - 1
    for _ in range(8):
        _, words = case.add_picture(tall, quiet_picture(96, 4, 8))
        overrun_by_flip(case, len(case.words) - len(words), tall, column, 0,
                        lambda site: site.mark >= tall.slice_words)
        check_overruns(case, len(case.pictures) - 1, [(column, 0)])
        case.add_picture(tall, quiet_picture(96, 4, 8))

    result = decode_stream(case.words, case.parameter_sets)
    for number in range(25, 34):
        concealed = any(column.concealed_lines for column in result.pictures[number])
        if not result.received[number].framing_lost or concealed:
            raise AssertionError(f"{case.name}: picture {number} does not lose framing without a concealed pixel")
    return case


CASES = {
    "workload": case_workload,
    "flat_busy": case_flat_busy,
    "chunk_errors": case_chunk_errors,
    "framing": case_framing,
    "formats": case_formats,
    "history": case_history,
    "overruns": case_overruns,
    "parameter_copy": case_parameter_copy,
    "status_clear": case_status_clear,
    "border_failures/slice_4": lambda: case_border_failures(54, 4, 6, 10),
    "border_failures/slice_5": lambda: case_border_failures(54, 5, 6, 10),
    "border_failures/slice_6": lambda: case_border_failures(66, 6, 6, 10),
    "last_lines": case_last_lines,
    "full_rate_one_line": case_full_rate_one_line,
    "full_rate_lines": case_full_rate_lines,
    "full_rate_slice_1": lambda: case_full_rate_slices(1, 8),
    "full_rate_slice_2": lambda: case_full_rate_slices(2, 6),
    "full_rate_slice_4": lambda: case_full_rate_slices(4, 7),
    "full_rate_slice_8": lambda: case_full_rate_slices(8, 8),
}


# output files

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_meta(folder, values):
    write_hex(os.path.join(folder, "meta.hex"), values, 8)


def check_reconstruction(case, result):
    # a picture without link errors must decode to the encoder's own reconstruction
    position = [0] * SLICE_COUNT
    for number, encoded in enumerate(case.pictures):
        parameters = case.parameter_sets[number]
        columns = result.pictures[number]
        clean = encoded is not None and not any(column.errors or column.concealed_lines for column in columns)
        for s in range(SLICE_COUNT):
            count = parameters.slice_width * parameters.picture_height
            if clean:
                for y in range(parameters.picture_height):
                    for x in range(parameters.slice_width):
                        expected = stored_to_rgb(encoded.reconstructed[y][s * parameters.slice_width + x],
                                                 parameters.bits_per_component)
                        pixel = result.stripes[s][position[s] + y * parameters.slice_width + x]
                        if tuple(pixel[:3]) != expected:
                            raise AssertionError(f"{case.name}: picture {number} stripe {s} "
                                                 f"pixel ({x}, {y}) differs from the encoder")
            position[s] += count


def write_case(case, output):
    folder = os.path.join(output, case.name)
    os.makedirs(folder, exist_ok=True)
    parameter_sets = case.parameter_sets
    result = decode_stream(case.words, parameter_sets)
    check_reconstruction(case, result)

    first = parameter_sets[0]
    registers = first.register_writes()
    picture_writes = [[]] + [parameters.register_writes() if parameters != previous else []
                             for previous, parameters in zip(parameter_sets, parameter_sets[1:])]
    pixels = len(result.stripes[0])
    write_hex(os.path.join(folder, "regs.hex"), [address << 32 | data for address, data in registers], 11)
    if any(picture_writes):
        write_hex(os.path.join(folder, "regs_pictures.hex"),
                  [address << 32 | data for writes in picture_writes for address, data in writes], 11)
    elif os.path.exists(os.path.join(folder, "regs_pictures.hex")):
        os.remove(os.path.join(folder, "regs_pictures.hex"))
    if case.holds:
        write_hex(os.path.join(folder, "holds.hex"),
                  [kind << 92 | stripe << 88 | word << 64 | count << 32 | cycles
                   for kind, stripe, word, count, cycles in case.holds], 24)
    elif os.path.exists(os.path.join(folder, "holds.hex")):
        os.remove(os.path.join(folder, "holds.hex"))
    write_hex(os.path.join(folder, "link.hex"),
              [word.error << 66 | word.last << 65 | word.first << 64 | word.data for word in case.words], 17)
    for s, stripe in enumerate(result.stripes):
        write_hex(os.path.join(folder, f"expect_{s}.hex"),
                  [pixel.concealed << 32 | pixel.line_end << 31 | pixel.first << 30
                   | pixel.red << 20 | pixel.green << 10 | pixel.blue for pixel in stripe], 9)
    write_hex(os.path.join(folder, "counters.hex"),
              [value for counters in result.counters for value in counters], 8)
    write_hex(os.path.join(folder, "pictures.hex"), picture_outcomes(result), 8)
    write_meta(folder, [
        len(case.words), pixels, first.slice_width, first.picture_height, first.chunk_words,
        first.slice_height, first.bits_per_pixel, first.bits_per_component, len(registers),
        len(parameter_sets), SLICE_COUNT, case.flags,
    ] + [len(writes) for writes in picture_writes])
    return result


def picture_outcomes(result):
    # per picture the interrupts that it raises, then the overruns of each slice column
    values = []
    for received, columns in zip(result.received, result.pictures):
        flags = IRQ_PICTURE_DONE
        if any(received.error_chunks):
            flags |= IRQ_CHUNK_ERROR
        if received.framing_lost:
            flags |= IRQ_FRAMING
        if received.stray_words:
            flags |= IRQ_STRAY
        if any(column.overruns for column in columns):
            flags |= IRQ_OVERRUN
        values.append(flags)
        values.extend(column.overruns for column in columns)
    return values


def summary_line(case, result):
    encoded_pictures = case.encoded_pictures
    concealed = sum(counters[5] for counters in result.counters)
    errors = sum(counters[4] for counters in result.counters)
    overruns = sum(counters[6] for counters in result.counters)
    line = (f"{case.name:22s} pictures {len(case.pictures)}  link words {len(case.words):6d}  "
            f"pixels per stripe {len(result.stripes[0]):6d}  ")
    if encoded_pictures:
        history = sum(record.history_mode for encoded in encoded_pictures for column in encoded.slices
                      for encoded_slice in column for record in encoded_slice.groups)
        low = min(encoded.fullness_low for encoded in encoded_pictures)
        high = max(encoded.fullness_high for encoded in encoded_pictures)
        spare = min(encoded.spare_bits for encoded in encoded_pictures)
        settled_low = min(encoded.settled_window[0] for encoded in encoded_pictures)
        settled_high = max(encoded.settled_window[1] for encoded in encoded_pictures)
        offset_low = min(encoded.offset_window[0] for encoded in encoded_pictures)
        offset_high = max(encoded.offset_window[1] for encoded in encoded_pictures)
        line += (f"fullness {low} to {high}, settled {settled_low} to {settled_high}  "
                 f"read offset {offset_low} to {offset_high}  spare bits {spare}  ")
    line += f"errors {errors}  concealed lines {concealed}  overruns {overruns}"
    if encoded_pictures and history:
        line += f"  history groups {history}"
    return line


def write_mbist(output):
    folder = os.path.join(output, "mbist")
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "signature.hex"), [memory_bist_signature()], 8)
    write_meta(folder, [0] * 10 + [SLICE_COUNT, 0])
    return f"{'mbist':13s} signature {memory_bist_signature():08x}"


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--output", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("names", nargs="*", help="cases to write (all when none are named)")
    arguments = parser.parse_args()
    names = arguments.names or list(CASES) + ["random_chunks", "mbist"]
    for name in names:
        if name == "mbist":
            print(write_mbist(arguments.output))
            continue
        if name == "random_chunks":
            for seed in RANDOM_CHUNK_SEEDS:
                case = case_random_chunks(seed)
                result = write_case(case, arguments.output)
                print(summary_line(case, result))
            continue
        if name not in CASES:
            parser.error(f"unknown case {name}")
        case = CASES[name]()
        result = write_case(case, arguments.output)
        print(summary_line(case, result))


if __name__ == "__main__":
    main()
