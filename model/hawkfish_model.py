#!/usr/bin/env python3
from dataclasses import dataclass, field
from typing import NamedTuple, Optional

SLICE_COUNT = 3
LINK_WORD_BITS = 64
MUX_WORD_BITS = 48
FUNNEL_THRESHOLD = 72
HISTORY_ENTRIES = 32
HISTORY_INDEX_BITS = 5

ADDRESS_CTRL = 0x010
ADDRESS_PICTURE = 0x020
ADDRESS_SLICE = 0x024
ADDRESS_RATE_QP = 0x028
ADDRESS_RATE_LOW = 0x02C
ADDRESS_RATE_HIGH = 0x030
ADDRESS_RATE_PANIC = 0x034
CTRL_ENABLE = 0x1
CTRL_APPLY = 0x2

# pixels, decode cycles, waits, lines, errors, concealed lines, overruns
COUNTER_COUNT = 7

MASK_48 = (1 << MUX_WORD_BITS) - 1
MASK_64 = (1 << LINK_WORD_BITS) - 1


class StreamError(Exception):
    pass


class LinkWord(NamedTuple):
    data: int
    first: bool = False
    last: bool = False
    error: bool = False


class OutputPixel(NamedTuple):
    red: int
    green: int
    blue: int
    first: bool
    line_end: bool
    concealed: bool


def signed_16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


@dataclass(frozen=True)
class PictureParameters:
    slice_width: int = 960
    picture_height: int = 1440
    slice_height: int = 8
    bits_per_pixel: int = 8
    bits_per_component: int = 8
    qp_init: int = 2
    qp_max: int = 15
    rc_lo: int = -256
    rc_floor: int = -512
    rc_hi: int = 0
    rc_hi2: int = 64
    rc_panic: int = 256

    def __post_init__(self):
        if not 48 <= self.slice_width <= 960 or self.slice_width % 6:
            raise ValueError(f"slice width {self.slice_width} is not a multiple of 6 in 48 to 960")
        if not 1 <= self.picture_height <= 1440:
            raise ValueError(f"picture height {self.picture_height} is outside 1 to 1440")
        if self.slice_height < 1 or self.picture_height % self.slice_height:
            raise ValueError(f"slice height {self.slice_height} does not divide {self.picture_height}")
        if self.bits_per_pixel not in (6, 7, 8):
            raise ValueError(f"{self.bits_per_pixel} bits per pixel is not supported")
        if self.bits_per_component not in (8, 10):
            raise ValueError(f"{self.bits_per_component} bits per component is not supported")
        if not 0 <= self.qp_init <= 15 or not 0 <= self.qp_max <= 15:
            raise ValueError("qp_init and qp_max are 4-bit fields")
        for name in ("rc_lo", "rc_floor", "rc_hi", "rc_hi2", "rc_panic"):
            if not -32768 <= getattr(self, name) <= 32767:
                raise ValueError(f"{name} does not fit a signed 16-bit field")
        if self.rc_floor > 0:
            raise ValueError("rc_floor above 0 would pad more than a funnel holds")

    @property
    def chunk_words(self):
        return -(-self.slice_width * self.bits_per_pixel // LINK_WORD_BITS)

    @property
    def groups_per_line(self):
        return self.slice_width // 3

    @property
    def slices_per_column(self):
        return self.picture_height // self.slice_height

    @property
    def slice_words(self):
        return self.slice_height * self.chunk_words

    @property
    def group_budget(self):
        return 3 * self.bits_per_pixel

    def register_writes(self, apply=True):
        wide = 1 if self.bits_per_component == 10 else 0
        writes = [
            (ADDRESS_PICTURE, self.slice_width | self.picture_height << 16),
            (ADDRESS_SLICE, self.slice_height | self.bits_per_pixel << 16 | wide << 24),
            (ADDRESS_RATE_QP, self.qp_init | self.qp_max << 8),
            (ADDRESS_RATE_LOW, (self.rc_lo & 0xFFFF) | (self.rc_floor & 0xFFFF) << 16),
            (ADDRESS_RATE_HIGH, (self.rc_hi & 0xFFFF) | (self.rc_hi2 & 0xFFFF) << 16),
            (ADDRESS_RATE_PANIC, self.rc_panic & 0xFFFF),
        ]
        if apply:
            writes.append((ADDRESS_CTRL, CTRL_ENABLE | CTRL_APPLY))
        return writes

    @classmethod
    def from_registers(cls, registers):
        picture = registers.get(ADDRESS_PICTURE, 0x05A003C0)
        slice_register = registers.get(ADDRESS_SLICE, 0x00080008)
        rate_qp = registers.get(ADDRESS_RATE_QP, 0x00000F02)
        rate_low = registers.get(ADDRESS_RATE_LOW, 0xFE00FF00)
        rate_high = registers.get(ADDRESS_RATE_HIGH, 0x00400000)
        rate_panic = registers.get(ADDRESS_RATE_PANIC, 0x00000100)
        return cls(
            slice_width=picture & 0x7FF,
            picture_height=picture >> 16 & 0x7FF,
            slice_height=slice_register & 0x7FF,
            bits_per_pixel=slice_register >> 16 & 0xF,
            bits_per_component=10 if slice_register >> 24 & 1 else 8,
            qp_init=rate_qp & 0xF,
            qp_max=rate_qp >> 8 & 0xF,
            rc_lo=signed_16(rate_low),
            rc_floor=signed_16(rate_low >> 16),
            rc_hi=signed_16(rate_high),
            rc_hi2=signed_16(rate_high >> 16),
            rc_panic=signed_16(rate_panic),
        )


# colour transform

def component_widths(bits_per_component):
    return (bits_per_component, bits_per_component + 1, bits_per_component + 1)


def midpoint_pixel(bits_per_component):
    return (1 << bits_per_component - 1, 1 << bits_per_component, 1 << bits_per_component)


def rgb_to_stored(red, green, blue, bits_per_component):
    co = red - blue
    t = blue + (co >> 1)
    cg = green - t
    luma = t + (cg >> 1)
    offset = 1 << bits_per_component
    return (luma, co + offset, cg + offset)


def stored_to_rgb(pixel, bits_per_component):
    luma, co_stored, cg_stored = pixel
    offset = 1 << bits_per_component
    co = co_stored - offset
    cg = cg_stored - offset
    t = luma - (cg >> 1)
    green = cg + t
    blue = t - (co >> 1)
    red = co + blue
    top = offset - 1
    shift = 10 - bits_per_component
    return tuple(min(max(value, 0), top) << shift for value in (red, green, blue))


def pack_stored(pixel):
    luma, co, cg = pixel
    return luma << 22 | co << 11 | cg


def unpack_stored(word):
    return (word >> 22 & 0x3FF, word >> 11 & 0x7FF, word & 0x7FF)


# quantization and prediction

def quantization_levels(qp, bits_per_component):
    chroma = min(qp + 1, bits_per_component + 1)
    return (min(qp, bits_per_component), chroma, chroma)


def largest_sizes(levels, bits_per_component):
    return tuple(width + 1 - level for width, level in zip(component_widths(bits_per_component), levels))


def predicted_sizes(coded, previous_levels, levels, largest):
    return tuple(min(max(coded[k] + previous_levels[k] - levels[k], 0), largest[k]) for k in range(3))


def predict(current, above, x, component, midpoint):
    if above is None:
        if x == 0:
            return midpoint[component]
        return current[x - 1][component]
    b = above[x][component]
    if x == 0:
        return b
    a = current[x - 1][component]
    c = above[x - 1][component]
    low = min(a, b)
    high = max(a, b)
    return min(max(a + b - c, low), high)


def residual_size(values):
    size = 0
    for value in values:
        if value > 0:
            size = max(size, value.bit_length() + 1)
        elif value < 0:
            size = max(size, (-value - 1).bit_length() + 1)
    return size


class ColourHistory:
    def __init__(self, entries=()):
        self.entries = list(entries)

    def copy(self):
        return ColourHistory(self.entries)

    def read(self, index, midpoint):
        # an index past the valid entries reads the midpoint pixel, which only a damaged stream asks for
        if index < len(self.entries):
            return self.entries[index]
        return midpoint

    def enter(self, pixel):
        if pixel in self.entries:
            self.entries.remove(pixel)
        self.entries.insert(0, pixel)
        del self.entries[HISTORY_ENTRIES:]


class RateControl:
    def __init__(self, parameters):
        self.parameters = parameters
        self.fullness = 0
        self.qp = parameters.qp_init

    def update(self, bits):
        parameters = self.parameters
        self.fullness += bits - parameters.group_budget
        padding = 0
        if self.fullness < parameters.rc_floor:
            padding = parameters.rc_floor - self.fullness
            self.fullness = parameters.rc_floor
        if self.fullness > parameters.rc_panic:
            qp = parameters.qp_max
        elif self.fullness > parameters.rc_hi2:
            qp = self.qp + 2
        elif self.fullness > parameters.rc_hi:
            qp = self.qp + 1
        elif self.fullness < parameters.rc_lo:
            qp = self.qp - 1
        else:
            qp = self.qp
        self.qp = min(max(qp, 0), parameters.qp_max)
        return padding


class Funnel:
    def __init__(self):
        self.value = 0
        self.length = 0

    def push(self, word):
        self.value = self.value << MUX_WORD_BITS | word
        self.length += MUX_WORD_BITS

    def take(self, count):
        if count > self.length:
            raise StreamError(f"funnel holds {self.length} bits, {count} were asked for")
        self.length -= count
        result = self.value >> self.length
        self.value &= (1 << self.length) - 1
        return result

    def take_prefix(self, limit):
        ones = 0
        while ones < limit and self.take(1):
            ones += 1
        if ones == limit:
            # the bit after a full-length prefix is taken whatever its value
            self.take(1)
        return ones


def take_signed(funnel, size):
    if size == 0:
        return 0
    value = funnel.take(size)
    if value >> size - 1:
        value -= 1 << size
    return value


def mux_word_at(words, index):
    start = index * MUX_WORD_BITS
    word_index = start // LINK_WORD_BITS
    offset = start % LINK_WORD_BITS
    high = words[word_index] if word_index < len(words) else 0
    low = words[word_index + 1] if word_index + 1 < len(words) else 0
    return (high << LINK_WORD_BITS | low) >> (2 * LINK_WORD_BITS - offset - MUX_WORD_BITS) & MASK_48


def mark_of(slice_start_word, mux_words):
    return slice_start_word + (MUX_WORD_BITS * mux_words - 1) // LINK_WORD_BITS


@dataclass
class GroupRecord:
    index: int
    line: int
    x: int
    qp: int
    history_mode: bool
    mux_words: int
    mark: int
    predicted: tuple
    coded: tuple
    residuals: tuple
    history_indices: tuple
    bits: tuple
    padding: int
    fullness: int
    pixels: tuple


@dataclass
class SliceResult:
    lines: list
    groups: list = field(default_factory=list)
    stop_group: Optional[int] = None
    overrun: bool = False
    mux_words: int = 0
    fullness_low: int = 0
    fullness_high: int = 0


def decode_slice(words, parameters, slice_start_word=0, limit=None, keep_groups=False):
    bpc = parameters.bits_per_component
    midpoint = midpoint_pixel(bpc)
    tops = [(1 << width) - 1 for width in component_widths(bpc)]
    slice_end = slice_start_word + parameters.slice_words
    rate = RateControl(parameters)
    funnels = [Funnel(), Funnel(), Funnel()]
    history = ColourHistory()
    lagged = ColourHistory()
    taken = 0
    coded = (0, 0, 0)
    previous_levels = (0, 0, 0)
    result = SliceResult(lines=[])
    above = None
    current = []
    group_count = parameters.slice_height * parameters.groups_per_line

    for g in range(group_count):
        line, group_in_line = divmod(g, parameters.groups_per_line)
        x0 = 3 * group_in_line

        # fetch mux words
        wanted = []
        filled = [funnel.length for funnel in funnels]
        for k in range(3):
            while filled[k] < FUNNEL_THRESHOLD:
                wanted.append((k, taken))
                taken += 1
                filled[k] += MUX_WORD_BITS
        # a failure or a framing limit inside the slice comes before an overrun
        mark = mark_of(slice_start_word, taken)
        if limit is not None and limit < slice_end and mark >= limit:
            result.stop_group = g
            break
        if mark >= slice_end:
            result.stop_group = g
            result.overrun = True
            break
        for k, index in wanted:
            funnels[k].push(mux_word_at(words, index))

        # parse
        qp = rate.qp
        levels = quantization_levels(qp, bpc)
        largest = largest_sizes(levels, bpc)
        if g == 0:
            predicted = (0, 0, 0)
        else:
            predicted = predicted_sizes(coded, previous_levels, levels, largest)
        history_limit = largest[0] - predicted[0] + 1
        ones = funnels[0].take_prefix(history_limit)
        residuals = ()
        indices = ()
        if ones == history_limit:
            indices = tuple(funnels[k].take(HISTORY_INDEX_BITS) for k in range(3))
            pixels = tuple(lagged.read(index, midpoint) for index in indices)
            bits = (ones + 1 + HISTORY_INDEX_BITS, HISTORY_INDEX_BITS, HISTORY_INDEX_BITS)
            coded = predicted
            current.extend(pixels)
        else:
            coded = (predicted[0] + ones,
                     predicted[1] + funnels[1].take_prefix(largest[1] - predicted[1]),
                     predicted[2] + funnels[2].take_prefix(largest[2] - predicted[2]))
            residuals = tuple(tuple(take_signed(funnels[k], coded[k]) for _ in range(3)) for k in range(3))
            bits = tuple(coded[k] - predicted[k] + 1 + 3 * coded[k] for k in range(3))
            for i in range(3):
                x = x0 + i
                pixel = []
                for k in range(3):
                    prediction = predict(current, above, x, k, midpoint)
                    value = prediction + residuals[k][i] * (1 << levels[k])
                    pixel.append(min(max(value, 0), tops[k]))
                current.append(tuple(pixel))
            pixels = tuple(current[x0:x0 + 3])
        previous_levels = levels

        # rate control and padding
        padding = rate.update(sum(bits))
        funnels[0].take(padding)
        result.fullness_low = min(result.fullness_low, rate.fullness)
        result.fullness_high = max(result.fullness_high, rate.fullness)

        # history, one group behind
        lagged = history.copy()
        for pixel in pixels:
            history.enter(pixel)

        if keep_groups:
            result.groups.append(GroupRecord(
                index=g, line=line, x=x0, qp=qp, history_mode=bool(indices), mux_words=taken,
                mark=mark, predicted=predicted, coded=coded, residuals=residuals,
                history_indices=indices, bits=bits, padding=padding, fullness=rate.fullness,
                pixels=pixels))

        if group_in_line == parameters.groups_per_line - 1:
            result.lines.append(current)
            above = current
            current = []

    if current:
        result.lines.append(current)
    result.mux_words = taken
    return result


@dataclass
class ColumnPicture:
    lines: list
    concealed: list
    errors: int = 0
    fullness_low: int = 0
    fullness_high: int = 0
    overrun_slices: list = field(default_factory=list)

    @property
    def overruns(self):
        return len(self.overrun_slices)

    @property
    def concealed_lines(self):
        return sum(1 for flags in self.concealed if any(flags))


def decode_column(words, parameters, failed_chunks=(), framing_limit=None):
    width = parameters.slice_width
    lines = []
    concealed = []
    fullness_low = 0
    fullness_high = 0
    overrun_slices = []
    for j in range(parameters.slices_per_column):
        start = j * parameters.slice_words
        first_line = j * parameters.slice_height
        limit = None
        for chunk in failed_chunks:
            if first_line <= chunk < first_line + parameters.slice_height:
                chunk_start = chunk * parameters.chunk_words
                limit = chunk_start if limit is None else min(limit, chunk_start)
        if framing_limit is not None:
            limit = framing_limit if limit is None else min(limit, framing_limit)

        # an overrun leaves the next slice to start at its own first word, so the framing limit is
        # applied slice by slice rather than from the first group past it to the picture's end
        if framing_limit is not None and framing_limit <= start:
            decoded = SliceResult(lines=[], stop_group=0)
        else:
            decoded = decode_slice(words[start:start + parameters.slice_words], parameters, start, limit)
            fullness_low = min(fullness_low, decoded.fullness_low)
            fullness_high = max(fullness_high, decoded.fullness_high)
        if decoded.overrun:
            overrun_slices.append(j)
        stop = parameters.slice_height * width if decoded.stop_group is None else 3 * decoded.stop_group
        for y in range(parameters.slice_height):
            decoded_line = decoded.lines[y] if y < len(decoded.lines) else []
            line = []
            flags = []
            for x in range(width):
                if y * width + x < stop:
                    line.append(decoded_line[x])
                    flags.append(False)
                else:
                    line.append(None)
                    flags.append(True)
            lines.append(line)
            concealed.append(flags)

    # concealment repeats the final line above, or the midpoint on line 0
    midpoint = midpoint_pixel(parameters.bits_per_component)
    for y, line in enumerate(lines):
        for x in range(width):
            if concealed[y][x]:
                line[x] = lines[y - 1][x] if y > 0 else midpoint
    return ColumnPicture(lines, concealed, 0, fullness_low, fullness_high, overrun_slices)


@dataclass
class ReceivedPicture:
    parameters: PictureParameters
    columns: list
    complete_chunks: list
    failed_chunks: list
    error_chunks: list
    framing_lost: bool = False
    stray_words: int = 0
    line: int = 0
    column: int = 0
    position: int = 0
    chunk_error: bool = False

    @property
    def complete(self):
        return self.line >= self.parameters.picture_height


@dataclass
class StreamResult:
    stripes: list
    counters: list
    pictures: list
    stray_words: int = 0
    received: list = field(default_factory=list)


def receive_stream(words, parameter_sets, slice_count=SLICE_COUNT):
    sets = list(parameter_sets)
    pictures = []
    current = None
    stray = 0

    def lose_framing(picture):
        picture.framing_lost = True
        if picture.chunk_error:
            picture.error_chunks[picture.column] += 1

    for word in words:
        if word.first:
            if current is not None:
                lose_framing(current)
            if len(pictures) >= len(sets):
                raise StreamError(f"picture {len(pictures)} starts but no parameter set is left for it")
            params = sets[len(pictures)]
            current = ReceivedPicture(params, [[] for _ in range(slice_count)], [0] * slice_count,
                                      [[] for _ in range(slice_count)], [0] * slice_count)
            pictures.append(current)
        elif current is None:
            stray += 1
            if pictures:
                pictures[-1].stray_words += 1
            continue

        picture = current
        s = picture.column
        picture.columns[s].append(word.data & MASK_64)
        picture.chunk_error |= word.error
        at_end = picture.position == picture.parameters.chunk_words - 1
        if word.last != at_end:
            lose_framing(picture)
            current = None
            continue
        if not at_end:
            picture.position += 1
            continue

        # chunk complete
        picture.complete_chunks[s] += 1
        if picture.chunk_error:
            picture.failed_chunks[s].append(picture.line)
            picture.error_chunks[s] += 1
        picture.chunk_error = False
        picture.position = 0
        picture.column += 1
        if picture.column == slice_count:
            picture.column = 0
            picture.line += 1
            if picture.complete:
                current = None

    if current is not None:
        raise StreamError(f"the stream ends inside picture {len(pictures) - 1}")
    return pictures, stray


def decode_stream(words, parameter_sets, slice_count=SLICE_COUNT):
    pictures, stray = receive_stream(words, parameter_sets, slice_count)
    stripes = [[] for _ in range(slice_count)]
    counters = [[0] * COUNTER_COUNT for _ in range(slice_count)]
    decoded_pictures = []
    for picture in pictures:
        parameters = picture.parameters
        columns = []
        for s in range(slice_count):
            limit = picture.complete_chunks[s] * parameters.chunk_words if picture.framing_lost else None
            column = decode_column(picture.columns[s], parameters, picture.failed_chunks[s], limit)
            column.errors = picture.error_chunks[s]
            columns.append(column)
            for y, line in enumerate(column.lines):
                for x, pixel in enumerate(line):
                    red, green, blue = stored_to_rgb(pixel, parameters.bits_per_component)
                    stripes[s].append(OutputPixel(red, green, blue, y == 0 and x == 0,
                                                  x == parameters.slice_width - 1, column.concealed[y][x]))
            counters[s][0] += parameters.slice_width * parameters.picture_height
            counters[s][3] += parameters.picture_height
            counters[s][4] += column.errors
            counters[s][5] += column.concealed_lines
            counters[s][6] += column.overruns
        decoded_pictures.append(columns)
    return StreamResult(stripes, counters, decoded_pictures, stray, pictures)


def memory_bist_signature(rate_buffer_words=256, line_buffer_words=512, line_buffers=4):
    signature = 0xFFFFFFFF

    def enter(data):
        nonlocal signature
        feedback = 0x04C11DB7 if signature >> 31 else 0
        signature = ((signature << 1) & 0xFFFFFFFF) ^ feedback ^ data

    # the five reading elements of march c- read 0, 1, 0, 1 and 0 at every address
    ones = 0xFFFFFFFF
    for data in (0, ones, 0, ones, 0):
        for _ in range(rate_buffer_words):
            enter(data)

    # line buffer halves are equal, so every compacted read is zero
    for _ in range(line_buffers * 5 * line_buffer_words):
        enter(0)
    return signature
