#!/usr/bin/env python3
import random
import unittest

from model.encoder import SliceOverflowError, default_parameters, encode_picture, encode_slice
from model.hawkfish_model import (
    SLICE_COUNT, ColourHistory, LinkWord, PictureParameters, RateControl, StreamError,
    decode_slice, decode_stream, mark_of, memory_bist_signature, midpoint_pixel, quantization_levels,
    rgb_to_stored, stored_to_rgb,
)

checks = {"round trips": 0, "error kinds": 0, "overruns": 0, "refused inputs": 0}


def gradient_picture(width, height, bits_per_component, seed, amplitude=6):
    rng = random.Random(seed)
    top = (1 << bits_per_component) - 1
    scale = 1 << bits_per_component - 8
    picture = []
    for y in range(height):
        line = []
        for x in range(width):
            base = ((x * 2 + y * 5) * scale % top, (x * scale + 40) % top, (top - x * scale) % top)
            line.append(tuple(min(max(value + rng.randint(-amplitude, amplitude), 0), top) for value in base))
        picture.append(line)
    return picture


def grey_picture(width, height, bits_per_component):
    # stays near the midpoint, because a large first residual would hold the predicted size up at QP 0
    middle = 1 << bits_per_component - 1
    return [[(middle - 2 + (x + 3 * y) % 4,) * 3 for x in range(width)] for y in range(height)]


def pastel_picture(width, height):
    return [[(130 + (x // 24 + y) % 2, 128, 126) for x in range(width)] for y in range(height)]


def stripes_of(result, parameters, picture_index=0):
    start = picture_index * parameters.slice_width * parameters.picture_height
    count = parameters.slice_width * parameters.picture_height
    return [stripe[start:start + count] for stripe in result.stripes]


def line_of(stripe, parameters, y):
    return stripe[y * parameters.slice_width:(y + 1) * parameters.slice_width]


def first_rolled_back_pixel(encoded, column, failed_word):
    parameters = encoded.parameters
    for number, encoded_slice in enumerate(encoded.slices[column]):
        for record in encoded_slice.groups:
            if record.mark >= failed_word:
                return (number * parameters.slice_height + record.line) * parameters.slice_width + record.x
    return None


class ColourTransform(unittest.TestCase):
    def test_rgb_round_trip(self):
        rng = random.Random(1)
        for bits in (8, 10):
            top = (1 << bits) - 1
            for _ in range(2000):
                rgb = (rng.randint(0, top), rng.randint(0, top), rng.randint(0, top))
                stored = rgb_to_stored(*rgb, bits)
                self.assertEqual(stored_to_rgb(stored, bits), tuple(value << 10 - bits for value in rgb))

    def test_midpoint_shows_512(self):
        for bits in (8, 10):
            self.assertEqual(stored_to_rgb(midpoint_pixel(bits), bits), (512, 512, 512))


class Blocks(unittest.TestCase):
    def test_history_moves_to_front(self):
        history = ColourHistory()
        for pixel in [(1, 1, 1), (2, 2, 2), (3, 3, 3), (2, 2, 2)]:
            history.enter(pixel)
        self.assertEqual(history.entries, [(2, 2, 2), (3, 3, 3), (1, 1, 1)])
        for n in range(40):
            history.enter((n + 10, 0, 0))
        self.assertEqual(len(history.entries), 32)
        self.assertEqual(history.entries[0], (49, 0, 0))
        self.assertEqual(history.read(31, (0, 0, 0)), (18, 0, 0))

    def test_rate_control_steps(self):
        parameters = PictureParameters(slice_width=96, picture_height=2, slice_height=2, bits_per_pixel=8,
                                       qp_init=4, qp_max=9, rc_floor=-100, rc_lo=-50, rc_hi=20, rc_hi2=40,
                                       rc_panic=60)
        rate = RateControl(parameters)
        # with a group budget of 24, fullness 0 + 54 - 24 = 30 is above rc_hi and QP rises by one
        self.assertEqual(rate.update(54), 0)
        self.assertEqual((rate.fullness, rate.qp), (30, 5))
        self.assertEqual(rate.update(44), 0)
        self.assertEqual((rate.fullness, rate.qp), (50, 7))
        self.assertEqual(rate.update(40), 0)
        self.assertEqual((rate.fullness, rate.qp), (66, 9))
        for _ in range(6):
            rate.update(3)
        # 66 - 6 * 21 = -60 is below rc_lo, and the floor is still 40 bits away
        self.assertEqual((rate.fullness, rate.qp), (-60, 8))
        self.assertEqual(rate.update(3), 0)
        self.assertEqual(rate.update(3), 2)
        self.assertEqual((rate.fullness, rate.qp), (-100, 6))

    def test_quantization_levels(self):
        self.assertEqual(quantization_levels(0, 8), (0, 1, 1))
        self.assertEqual(quantization_levels(9, 8), (8, 9, 9))
        self.assertEqual(quantization_levels(15, 10), (10, 11, 11))

    def test_registers_round_trip(self):
        parameters = default_parameters(192, 8, 4, 7, 10)
        registers = dict(parameters.register_writes(apply=False))
        self.assertEqual(PictureParameters.from_registers(registers), parameters)
        reset = PictureParameters.from_registers({})
        self.assertEqual((reset.slice_width, reset.picture_height, reset.chunk_words), (960, 1440, 120))
        self.assertEqual((reset.rc_floor, reset.rc_lo, reset.rc_hi, reset.rc_hi2, reset.rc_panic),
                         (-512, -256, 0, 64, 256))

    def test_bist_signature_steps(self):
        # one rate buffer word read as zeros, then as ones, worked by hand
        first = 0xFFFFFFFE ^ 0x04C11DB7
        self.assertEqual(first, 0xFB3EE249)
        second = ((first << 1) & 0xFFFFFFFF) ^ 0x04C11DB7 ^ 0xFFFFFFFF
        signature = memory_bist_signature(rate_buffer_words=1, line_buffer_words=0)
        third = ((second << 1) & 0xFFFFFFFF) ^ (0x04C11DB7 if second >> 31 else 0)
        fourth = ((third << 1) & 0xFFFFFFFF) ^ (0x04C11DB7 if third >> 31 else 0) ^ 0xFFFFFFFF
        fifth = ((fourth << 1) & 0xFFFFFFFF) ^ (0x04C11DB7 if fourth >> 31 else 0)
        self.assertEqual(signature, fifth)
        self.assertEqual(memory_bist_signature(), 0x4C040072)


class RoundTrip(unittest.TestCase):
    def decode_clean(self, picture, parameters):
        encoded = encode_picture(picture, parameters, keep_groups=True)
        result = decode_stream(encoded.link_words(), [parameters])
        for s in range(SLICE_COUNT):
            for y in range(parameters.picture_height):
                for x in range(parameters.slice_width):
                    pixel = result.stripes[s][y * parameters.slice_width + x]
                    stored = encoded.reconstructed[y][s * parameters.slice_width + x]
                    expected = stored_to_rgb(stored, parameters.bits_per_component)
                    self.assertEqual(tuple(pixel[:3]), expected)
                    self.assertEqual(pixel.first, x == 0 and y == 0)
                    self.assertEqual(pixel.line_end, x == parameters.slice_width - 1)
                    self.assertFalse(pixel.concealed)
        pixels = parameters.slice_width * parameters.picture_height
        self.assertEqual(result.counters[0], [pixels, 0, 0, parameters.picture_height, 0, 0, 0])
        checks["round trips"] += 1
        return encoded, result

    def test_lossless_grey_at_qp_0(self):
        for bits in (8, 10):
            parameters = default_parameters(96, 4, 2, 8, bits, qp_init=0, qp_max=0)
            picture = grey_picture(SLICE_COUNT * 96, 4, bits)
            _, result = self.decode_clean(picture, parameters)
            for s in range(SLICE_COUNT):
                for y in range(4):
                    for x in range(96):
                        expected = tuple(value << 10 - bits for value in picture[y][s * 96 + x])
                        self.assertEqual(tuple(result.stripes[s][y * 96 + x][:3]), expected)

    def test_colour_at_qp_0_loses_only_chroma_lsb(self):
        parameters = default_parameters(96, 2, 2, 8, 8, qp_init=0, qp_max=0)
        picture = pastel_picture(SLICE_COUNT * 96, 2)
        encoded, _ = self.decode_clean(picture, parameters)
        for y in range(2):
            for x in range(SLICE_COUNT * 96):
                original = rgb_to_stored(*picture[y][x], 8)
                rebuilt = encoded.reconstructed[y][x]
                self.assertEqual(rebuilt[0], original[0])
                self.assertLessEqual(abs(rebuilt[1] - original[1]), 1)
                self.assertLessEqual(abs(rebuilt[2] - original[2]), 1)

    def test_bounded_error(self):
        formats = [(192, 4, 2, 8, 8), (96, 4, 4, 7, 10), (960, 1, 1, 6, 8), (240, 3, 3, 6, 10)]
        for width, height, slice_height, bpp, bits in formats:
            parameters = default_parameters(width, height, slice_height, bpp, bits)
            picture = gradient_picture(SLICE_COUNT * width, height, bits, seed=width + bpp)
            encoded, _ = self.decode_clean(picture, parameters)
            for s, column in enumerate(encoded.slices):
                for j, encoded_slice in enumerate(column):
                    for record in encoded_slice.groups:
                        levels = quantization_levels(record.qp, bits)
                        y = j * slice_height + record.line
                        for i in range(3):
                            original = rgb_to_stored(*picture[y][s * width + record.x + i], bits)
                            rebuilt = record.pixels[i]
                            for k in range(3):
                                bound = (1 << levels[k]) - 1 if levels[k] else 0
                                self.assertLessEqual(abs(rebuilt[k] - original[k]), bound)

    def test_history_groups_decode(self):
        parameters = default_parameters(96, 2, 2, 8, 8)
        top = 255
        palette = [(top, 0, 0), (0, top, 0), (0, 0, top)]
        picture = [[palette[(x // 3 + y) % 3] for x in range(SLICE_COUNT * 96)] for y in range(2)]
        encoded, _ = self.decode_clean(picture, parameters)
        records = encoded.slices[0][0].groups
        self.assertTrue(any(record.history_mode for record in records))
        decoded = decode_slice(encoded.columns[0], parameters, keep_groups=True)
        for mine, theirs in zip(decoded.groups, records):
            self.assertEqual((mine.history_mode, mine.history_indices, mine.mark, mine.fullness),
                             (theirs.history_mode, theirs.history_indices, theirs.mark, theirs.fullness))

    def test_pictures_with_own_parameter_sets(self):
        first = default_parameters(96, 2, 1, 6, 10)
        second = default_parameters(192, 4, 4, 8, 8)
        words = []
        pictures = []
        for parameters, seed in ((first, 1), (second, 2), (first, 3)):
            picture = gradient_picture(SLICE_COUNT * parameters.slice_width, parameters.picture_height,
                                       parameters.bits_per_component, seed)
            encoded = encode_picture(picture, parameters)
            pictures.append(encoded)
            words.extend(encoded.link_words())
        result = decode_stream(words, [first, second, first])
        position = 0
        for encoded in pictures:
            parameters = encoded.parameters
            for y in range(parameters.picture_height):
                for x in range(parameters.slice_width):
                    pixel = result.stripes[2][position + y * parameters.slice_width + x]
                    stored = encoded.reconstructed[y][2 * parameters.slice_width + x]
                    expected = stored_to_rgb(stored, parameters.bits_per_component)
                    self.assertEqual(tuple(pixel[:3]), expected)
            position += parameters.slice_width * parameters.picture_height
        self.assertEqual(len(result.stripes[2]), position)
        checks["round trips"] += 1


class Errors(unittest.TestCase):
    def setUp(self):
        self.parameters = default_parameters(96, 4, 2, 8, 8)
        picture = gradient_picture(SLICE_COUNT * 96, 4, 8, seed=7, amplitude=20)
        self.encoded = encode_picture(picture, self.parameters, keep_groups=True)
        self.words = self.encoded.link_words()
        self.clean = stripes_of(decode_stream(self.words, [self.parameters]), self.parameters)

    def index(self, line, column, offset):
        return (line * SLICE_COUNT + column) * self.parameters.chunk_words + offset

    def flag_error(self, words, line, column, offset):
        index = self.index(line, column, offset)
        words[index] = words[index]._replace(data=words[index].data ^ 0x5A5A_0000_FFFF_1234, error=True)

    def expect_concealed_from(self, stripe, clean, start):
        parameters = self.parameters
        width = parameters.slice_width
        for n, pixel in enumerate(stripe):
            y, x = divmod(n, width)
            if start is None or n < start:
                self.assertEqual(pixel, clean[n])
                continue
            self.assertTrue(pixel.concealed, f"pixel ({x}, {y})")
            expected = (512, 512, 512) if y == 0 else tuple(stripe[n - width][:3])
            self.assertEqual(tuple(pixel[:3]), expected, f"pixel ({x}, {y})")

    def test_error_on_line_0_conceals_the_slice_with_midpoint(self):
        words = list(self.words)
        self.flag_error(words, 0, 1, 0)
        result = decode_stream(words, [self.parameters])
        stripe = result.stripes[1]
        for n in range(2 * 96):
            self.assertEqual(tuple(stripe[n][:3]), (512, 512, 512))
            self.assertTrue(stripe[n].concealed)
        self.assertEqual(stripe[2 * 96:], self.clean[1][2 * 96:])
        for s in range(SLICE_COUNT):
            if s != 1:
                self.assertEqual(result.stripes[s], self.clean[s])
        self.assertEqual(result.counters[1], [384, 0, 0, 4, 1, 2, 0])
        checks["error kinds"] += 1

    def test_error_on_first_line_of_slice_repeats_the_line_above(self):
        words = list(self.words)
        self.flag_error(words, 2, 0, self.parameters.chunk_words - 1)
        stripe = decode_stream(words, [self.parameters]).stripes[0]
        for y in (2, 3):
            for x in range(96):
                self.assertEqual(tuple(stripe[y * 96 + x][:3]), tuple(self.clean[0][96 + x][:3]))
                self.assertTrue(stripe[y * 96 + x].concealed)
        checks["error kinds"] += 1

    def test_error_on_line_1_rolls_back_from_the_mark(self):
        words = list(self.words)
        last = SLICE_COUNT - 1
        self.flag_error(words, 1, last, 5)
        result = decode_stream(words, [self.parameters])
        start = first_rolled_back_pixel(self.encoded, last, self.parameters.chunk_words)
        self.assertLess(start, 2 * 96)
        self.expect_concealed_from(result.stripes[last][:2 * 96], self.clean[last], start)
        self.assertEqual(result.stripes[last][2 * 96:], self.clean[last][2 * 96:])
        self.assertEqual(result.counters[last][4], 1)
        checks["error kinds"] += 1

    def test_back_to_back_errors(self):
        words = list(self.words)
        self.flag_error(words, 3, 1, 0)
        self.flag_error(words, 3, 2, 0)
        result = decode_stream(words, [self.parameters])
        for s in (1, 2):
            start = first_rolled_back_pixel(self.encoded, s, 3 * self.parameters.chunk_words)
            self.expect_concealed_from(result.stripes[s], self.clean[s], start)
        checks["error kinds"] += 1

    def framing_result(self, words):
        words = words + self.encoded.link_words()
        result = decode_stream(words, [self.parameters, self.parameters])
        # the second picture is clean and shows recovery at its link_first
        count = 96 * 4
        for s in range(SLICE_COUNT):
            self.assertEqual(result.stripes[s][count:], self.clean[s])
        self.assertEqual(result.counters[0][0], 2 * count)
        checks["error kinds"] += 1
        return [stripe[:count] for stripe in result.stripes]

    def expect_framing(self, stripes, complete_chunks):
        for s in range(SLICE_COUNT):
            start = first_rolled_back_pixel(self.encoded, s, complete_chunks[s] * self.parameters.chunk_words)
            self.expect_concealed_from(stripes[s], self.clean[s], start)

    def test_short_chunk(self):
        words = list(self.words)
        index = self.index(2, 1, 4)
        words[index] = words[index]._replace(last=True)
        del words[index + 1:self.index(2, 2, 0)]
        self.expect_framing(self.framing_result(words), [3, 2, 2, 2])

    def test_extra_link_last(self):
        words = list(self.words)
        index = self.index(1, 3, 2)
        words[index] = words[index]._replace(last=True)
        self.expect_framing(self.framing_result(words), [2, 2, 2, 1])

    def test_missing_link_last(self):
        words = list(self.words)
        index = self.index(3, 0, self.parameters.chunk_words - 1)
        words[index] = words[index]._replace(last=False)
        self.expect_framing(self.framing_result(words), [3, 3, 3, 3])

    def test_link_first_inside_a_picture(self):
        words = list(self.words[:self.index(2, 2, 0)])
        self.expect_framing(self.framing_result(words), [3, 3, 2, 2])

    def test_length_error_on_the_first_chunk(self):
        words = list(self.words)
        words[0] = words[0]._replace(last=True)
        stripes = self.framing_result(words)
        for stripe in stripes:
            self.assertTrue(all(tuple(pixel[:3]) == (512, 512, 512) and pixel.concealed for pixel in stripe))

    def test_stray_words_are_dropped(self):
        words = [LinkWord(0x1234), LinkWord(0x5678, last=True)] + list(self.words)
        result = decode_stream(words, [self.parameters])
        self.assertEqual(result.stray_words, 2)
        self.assertEqual(stripes_of(result, self.parameters), self.clean)
        checks["error kinds"] += 1


class Overruns(unittest.TestCase):
    # At QP 0 a quiet picture leaves a few hundred bits spare in each slice, and one inverted bit that
    # lengthens a prefix keeps every later size up, so the slice overruns.
    def setUp(self):
        self.parameters = default_parameters(96, 4, 2, 8, 8, qp_init=0, qp_max=0)
        self.picture = grey_picture(SLICE_COUNT * 96, 4, 8)
        self.encoded = encode_picture(self.picture, self.parameters, keep_groups=True)
        self.words = self.encoded.link_words()
        self.clean = stripes_of(decode_stream(self.words, [self.parameters]), self.parameters)

    def index(self, line, column, offset):
        return (line * SLICE_COUNT + column) * self.parameters.chunk_words + offset

    def encoded_words(self, parameters):
        return encode_picture(self.picture, parameters).link_words()

    def overrun_slice_0(self, words, column=0, parameters=None):
        # First inverted bit of slice 0 that overruns it with a mark in slice 1's first chunk. The
        # pixels before the overrun are those of the damaged data, which replace the clean ones in the
        # stripe returned.
        parameters = parameters or self.parameters
        c = parameters.chunk_words
        end = parameters.slice_words
        for n in range(end):
            for bit in range(63, -1, -1):
                index = self.index(n // c, column, n % c)
                trial = [words[self.index(m // c, column, m % c)].data for m in range(end)]
                trial[n] ^= 1 << bit
                decoded = decode_slice(trial, parameters, keep_groups=True)
                mark = mark_of(0, decoded.mux_words)
                if decoded.overrun and (end <= mark < end + c or parameters.slices_per_column == 1):
                    words[index] = words[index]._replace(data=trial[n])
                    first = 3 * decoded.stop_group
                    clean = decode_stream(self.encoded_words(parameters), [parameters]).stripes[column]
                    for m in range(first):
                        y, x = divmod(m, parameters.slice_width)
                        red, green, blue = stored_to_rgb(decoded.lines[y][x], parameters.bits_per_component)
                        clean[m] = clean[m]._replace(red=red, green=green, blue=blue)
                    self.damaged_groups = decoded.groups
                    return first, clean
        self.fail("no inverted bit overruns slice 0")

    def damaged_rollback(self, word):
        return next(3 * record.index for record in self.damaged_groups if record.mark >= word)

    def expect_concealed(self, stripe, clean, ranges):
        width = self.parameters.slice_width
        for n, pixel in enumerate(stripe):
            y, x = divmod(n, width)
            if not any(first <= n < last for first, last in ranges):
                self.assertFalse(pixel.concealed, f"pixel ({x}, {y})")
                self.assertEqual(pixel, clean[n], f"pixel ({x}, {y})")
                continue
            self.assertTrue(pixel.concealed, f"pixel ({x}, {y})")
            expected = (512, 512, 512) if y == 0 else tuple(stripe[n - width][:3])
            self.assertEqual(tuple(pixel[:3]), expected, f"pixel ({x}, {y})")

    def test_overrun_conceals_to_the_slice_end(self):
        words = list(self.words)
        first, damaged = self.overrun_slice_0(words)
        result = decode_stream(words, [self.parameters])
        self.expect_concealed(result.stripes[0], damaged, [(first, 2 * 96)])
        for s in range(1, SLICE_COUNT):
            self.assertEqual(result.stripes[s], self.clean[s])
        lines = 2 - first // 96
        self.assertEqual(result.counters[0], [384, 0, 0, 4, 0, lines, 1])
        checks["overruns"] += 1

    def test_failed_chunk_of_the_slice_wins(self):
        words = list(self.words)
        _, damaged = self.overrun_slice_0(words)
        c = self.parameters.chunk_words
        index = self.index(1, 0, c - 1)
        words[index] = words[index]._replace(error=True)
        result = decode_stream(words, [self.parameters])
        start = self.damaged_rollback(c)
        self.expect_concealed(result.stripes[0], damaged, [(start, 2 * 96)])
        self.assertEqual(result.counters[0][4:], [1, 2 - start // 96, 0])
        checks["overruns"] += 1

    def test_failed_chunk_of_the_next_slice_leaves_the_overrun(self):
        words = list(self.words)
        first, damaged = self.overrun_slice_0(words)
        c = self.parameters.chunk_words
        index = self.index(2, 0, c - 1)
        words[index] = words[index]._replace(error=True)
        result = decode_stream(words, [self.parameters])
        self.expect_concealed(result.stripes[0], damaged, [(first, 4 * 96)])
        self.assertEqual(result.counters[0][4:], [1, 4 - first // 96, 1])
        checks["overruns"] += 1

    def framing_after_overrun(self, line):
        words = list(self.words)
        first, damaged = self.overrun_slice_0(words)
        index = self.index(line, 0, 3)
        words[index] = words[index]._replace(last=True)
        result = decode_stream(words + self.words, [self.parameters, self.parameters])
        for s in range(SLICE_COUNT):
            self.assertEqual(result.stripes[s][384:], self.clean[s])
        return first, damaged, [stripe[:384] for stripe in result.stripes], result.counters

    def test_framing_lost_before_the_slice_end(self):
        first, damaged, stripes, counters = self.framing_after_overrun(1)
        c = self.parameters.chunk_words
        start = self.damaged_rollback(c)
        self.assertLess(start, first)
        self.expect_concealed(stripes[0], damaged, [(start, 4 * 96)])
        self.assertEqual(counters[0][6], 0)
        checks["overruns"] += 1

    def test_framing_lost_at_the_slice_end(self):
        first, damaged, stripes, counters = self.framing_after_overrun(2)
        self.expect_concealed(stripes[0], damaged, [(first, 4 * 96)])
        self.assertEqual(counters[0][6], 1)
        checks["overruns"] += 1

    def test_framing_lost_past_the_slice_end(self):
        # slice 1 keeps its groups before the limit, and the overrunning group stays concealed
        # although its mark lies before the limit too
        first, damaged, stripes, counters = self.framing_after_overrun(3)
        c = self.parameters.chunk_words
        start = first_rolled_back_pixel(self.encoded, 0, 3 * c)
        self.assertGreater(start, 2 * 96)
        self.expect_concealed(stripes[0], damaged, [(first, 2 * 96), (start, 4 * 96)])
        self.assertEqual(counters[0][6], 1)
        checks["overruns"] += 1

    def test_overrun_past_the_picture(self):
        parameters = default_parameters(96, 4, 4, 8, 8, qp_init=0, qp_max=0)
        encoded = encode_picture(self.picture, parameters)
        words = encoded.link_words()
        first, damaged = self.overrun_slice_0(words, SLICE_COUNT - 1, parameters)
        result = decode_stream(words + encoded.link_words(), [parameters, parameters])
        stripe = result.stripes[SLICE_COUNT - 1]
        self.expect_concealed(stripe[:384], damaged, [(first, 384)])
        self.assertFalse(any(pixel.concealed for pixel in stripe[384:]))
        self.assertEqual([counters[6] for counters in result.counters], [0] * (SLICE_COUNT - 1) + [1])
        checks["overruns"] += 1


class RefusedInputs(unittest.TestCase):
    def test_overflowing_slice_is_refused(self):
        rng = random.Random(5)
        parameters = default_parameters(48, 1, 1, 6, 10)
        original = [[rgb_to_stored(rng.randint(0, 1023), rng.randint(0, 1023), rng.randint(0, 1023), 10)
                     for _ in range(48)]]
        with self.assertRaises(SliceOverflowError):
            encode_slice(original, parameters)
        checks["refused inputs"] += 1

    def test_stream_ending_inside_a_picture_is_refused(self):
        parameters = default_parameters(96, 2, 2, 8, 8)
        encoded = encode_picture(gradient_picture(SLICE_COUNT * 96, 2, 8, seed=9), parameters)
        with self.assertRaises(StreamError):
            decode_stream(encoded.link_words()[:-3], [parameters])
        checks["refused inputs"] += 1

    def test_picture_without_parameter_set_is_refused(self):
        parameters = default_parameters(96, 2, 2, 8, 8)
        words = encode_picture(gradient_picture(SLICE_COUNT * 96, 2, 8, seed=9), parameters).link_words()
        with self.assertRaises(StreamError):
            decode_stream(words + words, [parameters])
        checks["refused inputs"] += 1


def tearDownModule():
    print("\nmodel checks: " + ", ".join(f"{name} {count}" for name, count in checks.items()))


if __name__ == "__main__":
    unittest.main()
