"""Bit-exact reference model of the Mitosis-HDR engine, from input beats to output beats."""

import sys

import numpy as np

COLUMNS = 128
BLOCK = 16
HORIZONTAL_OFFSETS = 10
VERTICAL_RANGE = range(-4, 4)
HORIZONTAL_RANGE = range(-(HORIZONTAL_OFFSETS // 2), HORIZONTAL_OFFSETS - HORIZONTAL_OFFSETS // 2)

# The record keeps dx in a 4-bit two's complement field, so at most 16 horizontal offsets fit.
assert -8 <= HORIZONTAL_RANGE[0] and HORIZONTAL_RANGE[-1] <= 7

PIXEL_MASK = 0xFFF
DATA_MASK = (1 << 96) - 1

# address: (width, reset value)
REGISTERS = {
    0x00: (12, 0x100),
    0x01: (12, 0x100),
    0x02: (12, 0x100),
    0x03: (12, 0x100),
    0x05: (20, 0xFFFFF),
    0x06: (20, 0xFFFFF),
    0x07: (20, 0xFFFFF),
    0x08: (8, 0x01),
}
HEIGHT = 0x08


class Malformed(ValueError):
    pass


def reset_registers():
    return {address: value for address, (width, value) in REGISTERS.items()}


def write_register(registers, tdata):
    address = tdata & 0xFF
    if address in REGISTERS:
        width = REGISTERS[address][0]
        registers[address] = (tdata >> 32) & ((1 << width) - 1)


def normalize(pixel, gain):
    return min(4095, (pixel * gain + 128) >> 8)


def unpack_pixels(tdata):
    return [(tdata >> (12 * p)) & PIXEL_MASK for p in range(8)]


def pack_pixels(pixels):
    word = 0
    for p, pixel in enumerate(pixels):
        word |= int(pixel) << (12 * p)
    return word


def clamp(index, size):
    return min(max(index, 0), size - 1)


class Frame:
    """Normalized pixels of one frame, filled row by row from its pixel beats."""

    def __init__(self, registers):
        self.registers = dict(registers)
        self.height = registers[HEIGHT] or 1
        self.lines = BLOCK * self.height
        self.pixels = np.zeros((4, self.lines, COLUMNS), dtype=np.int64)
        self.rows = [0, 0, 0, 0]
        self.open = None
        self.beat = 0

    def take(self, exposure, tdata):
        row = self.rows[exposure]
        if self.open is None:
            if row >= self.lines or row != min(self.rows):
                raise Malformed(f"row {row} of exposure {exposure} out of order")
            self.open = exposure
        elif self.open != exposure:
            raise Malformed(f"row of exposure {self.open} interrupted by exposure {exposure}")

        gain = self.registers[exposure]
        column = 8 * self.beat
        for p, pixel in enumerate(unpack_pixels(tdata)):
            self.pixels[exposure, row, column + p] = normalize(pixel, gain)

        self.beat += 1
        if self.beat == COLUMNS // 8:
            self.rows[exposure] += 1
            self.beat = 0
            self.open = None

    def complete(self):
        return min(self.rows) == self.lines


def window(image, top, left):
    """16x16 window at (top, left) with rows and columns outside the image replaced by the nearest."""
    rows = [clamp(top + i, image.shape[0]) for i in range(BLOCK)]
    columns = [clamp(left + j, image.shape[1]) for j in range(BLOCK)]
    return image[np.ix_(rows, columns)]


def sad(reference, alternate, n, c, dy, dx):
    block = window(reference, BLOCK * n, BLOCK * c)
    return int(np.abs(block - window(alternate, BLOCK * n + dy, BLOCK * c + dx)).sum())


def search(reference, alternate, n, c):
    """Best (sad, dy, dx). Scanning dy then dx upwards with a strict compare keeps the lowest on ties."""
    best = None
    for dy in VERTICAL_RANGE:
        for dx in HORIZONTAL_RANGE:
            value = sad(reference, alternate, n, c, dy, dx)
            if best is None or value < best[0]:
                best = (value, dy, dx)
    return best


def median(values):
    return sorted(values)[1]


def consensus(matches, thresholds):
    """Accept flags of the three alternates from their (sad, dy, dx) and thresholds."""
    mdy = median([dy for _, dy, _ in matches])
    mdx = median([dx for _, _, dx in matches])
    return [
        int(value <= threshold and abs(dx - mdx) <= 1 and abs(dy - mdy) <= 1)
        for (value, dy, dx), threshold in zip(matches, thresholds)
    ]


def pack_record(n, c, last, matches, accepts):
    word = 0
    for e, ((value, dy, dx), accept) in enumerate(zip(matches, accepts)):
        field = value | (dx & 0xF) << 20 | (dy & 0x7) << 24 | accept << 27
        word |= field << (28 * e)
    return word | c << 84 | int(last) << 87 | n << 88


def block_beats(frame, n, c):
    reference = frame.pixels[0]
    alternates = frame.pixels[1:]
    thresholds = [frame.registers[0x05], frame.registers[0x06], frame.registers[0x07]]
    matches = [search(reference, alternate, n, c) for alternate in alternates]
    accepts = consensus(matches, thresholds)

    beats = []
    for e, (alternate, (_, dy, dx), accept) in enumerate(zip(alternates, matches, accepts), 1):
        if accept:
            patch = window(alternate, BLOCK * n + dy, BLOCK * c + dx)
        else:
            patch = window(reference, BLOCK * n, BLOCK * c)
        for i in range(BLOCK):
            beats.append((e, 0, pack_pixels(patch[i, :8])))
            beats.append((e, 0, pack_pixels(patch[i, 8:])))

    last = n == frame.height - 1
    beats.append((0, 1, pack_record(n, c, last, matches, accepts)))
    return beats


def frame_beats(frame):
    beats = []
    for n in range(frame.height):
        for c in range(COLUMNS // BLOCK):
            beats += block_beats(frame, n, c)
    return beats


def run(stimulus):
    """Output beats (tuser, tlast, tdata) for input beats (tuser, tlast, tdata) from reset."""
    registers = reset_registers()
    frame = None
    output = []
    for tuser, _, tdata in stimulus:
        if tuser & 0x4:
            write_register(registers, tdata)
            continue

        if tuser & 0x8:
            if frame is not None:
                raise Malformed("start of frame inside a frame")
            frame = Frame(registers)
        elif frame is None:
            raise Malformed("pixel beat without start of frame")

        frame.take(tuser & 0x3, tdata & DATA_MASK)
        if frame.complete():
            output += frame_beats(frame)
            frame = None

    if frame is not None:
        raise Malformed("stream ends inside a frame")
    return output


# hex files
def read_hex(path):
    with open(path) as file:
        return [int(line, 16) for line in file if line.strip()]


def stimulus_beat(word):
    return (word >> 97) & 0xF, (word >> 96) & 1, word & DATA_MASK


def stimulus_word(beat):
    tuser, tlast, tdata = beat
    return f"{tuser << 97 | tlast << 96 | tdata:026x}"


def expected_word(beat):
    tuser, tlast, tdata = beat
    return f"{tuser << 97 | tlast << 96 | tdata:025x}"


def main(arguments):
    if len(arguments) != 1:
        sys.exit("usage: mitosis_model.py STIMULUS.hex")
    stimulus = [stimulus_beat(word) for word in read_hex(arguments[0])]
    for beat in run(stimulus):
        print(expected_word(beat))


if __name__ == "__main__":
    main(sys.argv[1:])
