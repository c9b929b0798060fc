#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.encoder import choose_rate_parameters, default_parameters, encode_picture
from model.hawkfish_model import (
    SLICE_COUNT, LinkWord, decode_stream, memory_bist_signature, stored_to_rgb,
)

FLAG_LINK_NEVER_HELD = 0x1
FLAG_LINK_ERRORS = 0x2

HOLD_FOR_COUNTER = 1
HOLD_FOR_TIME = 2
HOLD_SWEEP = 3


class Case:
    def __init__(self, name, flags=0):
        self.name = name
        self.flags = flags
        self.pictures = []
        self.words = []
        self.holds = []
        self.random = random.Random(name)

    def add_picture(self, parameters, picture):
        encoded = encode_picture(picture, parameters, keep_groups=True)
        self.pictures.append(encoded)
        words = encoded.link_words()
        self.words.extend(words)
        return encoded, words

    def pixels_before(self, picture):
        return sum(encoded.parameters.slice_width * encoded.parameters.picture_height
                   for encoded in self.pictures[:picture])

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
    return case


def case_formats():
    case = Case("formats")
    rng = case.random
    formats = [
        (default_parameters(960, 2, 2, 6, 10), lambda w, h: textured(rng, w, h, 10, 40)),
        (default_parameters(192, 6, 6, 7, 8), lambda w, h: textured(rng, w, h, 8, 10)),
        (default_parameters(480, 3, 1, 8, 8), lambda w, h: band_mix(rng, w, h, 8)),
        (default_parameters(96, 8, 4, 7, 10), lambda w, h: textured(rng, w, h, 10, 24)),
    ]
    for parameters, make in formats:
        case.add_picture(parameters, make(SLICE_COUNT * parameters.slice_width, parameters.picture_height))

    # qp_init above qp_max, with thresholds that keep the first group's QP, which only the limit
    # brings down to qp_max
    rate = choose_rate_parameters(8, 192, 8, 2)
    parameters = default_parameters(192, 4, 2, 8, 8, qp_init=7, qp_max=4, rc_lo=rate["rc_floor"],
                                    rc_hi=24, rc_hi2=48, rc_panic=96)
    encoded, _ = case.add_picture(parameters, textured(rng, SLICE_COUNT * 192, 4, 8, 4))
    for column in encoded.slices:
        for encoded_slice in column:
            first, second = encoded_slice.groups[:2]
            if not parameters.rc_lo <= first.fullness <= parameters.rc_hi or second.qp != parameters.qp_max:
                raise AssertionError(f"{case.name}: a slice leaves qp_init by another rule than the limit")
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


CASES = {
    "workload": case_workload,
    "flat_busy": case_flat_busy,
    "chunk_errors": case_chunk_errors,
    "framing": case_framing,
    "formats": case_formats,
    "history": case_history,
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
        parameters = encoded.parameters
        columns = result.pictures[number]
        clean = not any(column.errors or column.concealed_lines for column in columns)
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
    parameter_sets = [encoded.parameters for encoded in case.pictures]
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
    write_meta(folder, [
        len(case.words), pixels, first.slice_width, first.picture_height, first.chunk_words,
        first.slice_height, first.bits_per_pixel, first.bits_per_component, len(registers),
        len(parameter_sets), SLICE_COUNT, case.flags,
    ] + [len(writes) for writes in picture_writes])
    return result


def summary_line(case, result):
    history = sum(record.history_mode for encoded in case.pictures for column in encoded.slices
                  for encoded_slice in column for record in encoded_slice.groups)
    low = min(encoded.fullness_low for encoded in case.pictures)
    high = max(encoded.fullness_high for encoded in case.pictures)
    spare = min(encoded.spare_bits for encoded in case.pictures)
    settled_low = min(encoded.settled_window[0] for encoded in case.pictures)
    settled_high = max(encoded.settled_window[1] for encoded in case.pictures)
    offset_low = min(encoded.offset_window[0] for encoded in case.pictures)
    offset_high = max(encoded.offset_window[1] for encoded in case.pictures)
    concealed = sum(counters[5] for counters in result.counters)
    errors = sum(counters[4] for counters in result.counters)
    return (f"{case.name:13s} pictures {len(case.pictures)}  link words {len(case.words):6d}  "
            f"pixels per stripe {len(result.stripes[0]):6d}  fullness {low} to {high}, "
            f"settled {settled_low} to {settled_high}  read offset {offset_low} to {offset_high}  "
            f"spare bits {spare}  errors {errors}  concealed lines {concealed}"
            + (f"  history groups {history}" if history else ""))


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
    names = arguments.names or list(CASES) + ["mbist"]
    for name in names:
        if name == "mbist":
            print(write_mbist(arguments.output))
            continue
        if name not in CASES:
            parser.error(f"unknown case {name}")
        case = CASES[name]()
        result = write_case(case, arguments.output)
        print(summary_line(case, result))


if __name__ == "__main__":
    main()
