"""Checks of the reference model against brute-force computations and of the committed cases."""

import filecmp
import fractions
import pathlib
import statistics
import subprocess
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import mitosis_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
RESET = {0: 0x100, 1: 0x100, 2: 0x100, 3: 0x100, 5: 0xFFFFF, 6: 0xFFFFF, 7: 0xFFFFF, 8: 1}


# stream building
def pack(pixels):
    return sum(int(pixel) << (12 * p) for p, pixel in enumerate(pixels))


def write(address, value, tuser_junk=0, data_junk=0):
    return (0x4 | tuser_junk, 0, address | value << 32 | data_junk)


def pixel_stream(raw, rng=None):
    """Pixel beats of one frame of raw (4, rows, 128), in a random exposure order per row if rng is given."""
    beats = []
    for row in range(raw.shape[1]):
        order = rng.permutation(4) if rng is not None else range(4)
        for e in order:
            for k in range(16):
                beats.append((int(e), int(k == 15), pack(raw[e, row, 8 * k : 8 * k + 8])))
    beats[0] = (beats[0][0] | 0x8, beats[0][1], beats[0][2])
    return beats


def setup(registers):
    return [write(address, value) for address, value in registers.items()]


# brute force
def brute_force(raw, registers):
    """Output beats of one frame, computed pixel by pixel from the interface rules."""
    lines = raw.shape[1]
    height = registers[8] or 1
    assert lines == 16 * height
    image = [
        [[min(4095, (int(raw[e, y, x]) * registers[e] + 128) // 256) for x in range(128)] for y in range(lines)]
        for e in range(4)
    ]

    def pixel(e, y, x):
        return image[e][min(max(y, 0), lines - 1)][min(max(x, 0), 127)]

    beats = []
    for n in range(height):
        for c in range(8):
            top, left = 16 * n, 16 * c
            best = []
            for e in (1, 2, 3):
                candidates = []
                for dy in range(-4, 4):
                    for dx in range(-5, 5):
                        total = sum(
                            abs(pixel(0, top + i, left + j) - pixel(e, top + i + dy, left + j + dx))
                            for i in range(16)
                            for j in range(16)
                        )
                        candidates.append((total, dy, dx))
                best.append(min(candidates))
            mdy = statistics.median(dy for _, dy, _ in best)
            mdx = statistics.median(dx for _, _, dx in best)
            accepted = [
                total <= registers[4 + e] and abs(dy - mdy) <= 1 and abs(dx - mdx) <= 1
                for e, (total, dy, dx) in zip((1, 2, 3), best)
            ]

            for e, (_, dy, dx), ok in zip((1, 2, 3), best, accepted):
                for i in range(16):
                    if ok:
                        row = [pixel(e, top + i + dy, left + j + dx) for j in range(16)]
                    else:
                        row = [pixel(0, top + i, left + j) for j in range(16)]
                    beats.append((e, 0, pack(row[:8])))
                    beats.append((e, 0, pack(row[8:])))

            bits = format(n, "08b") + str(int(n == height - 1)) + format(c, "03b")
            for (total, dy, dx), ok in reversed(list(zip(best, accepted))):
                bits += str(int(ok)) + format(dy % 8, "03b") + format(dx % 16, "04b") + format(total, "020b")
            beats.append((0, 1, int(bits, 2)))
    return beats


def decode(record):
    fields = []
    for e in range(3):
        word = record >> (28 * e)
        dx = (word >> 20) & 0xF
        dy = (word >> 24) & 0x7
        fields.append((word & 0xFFFFF, dy - 8 if dy > 3 else dy, dx - 16 if dx > 7 else dx, (word >> 27) & 1))
    return fields


def records(beats):
    return [tdata for _, tlast, tdata in beats if tlast]


def textured(rng, lines, low=200, high=3800):
    return rng.integers(low, high, (lines, 128))


def shifted(image, dy, dx):
    """A(y, x) = image(y - dy, x - dx), wrapping, so A(y + dy, x + dx) = image(y, x) away from the edges."""
    return np.roll(image, (dy, dx), (0, 1))


# normalization
def test_normalize_rounds_half_up_and_saturates():
    rng = np.random.default_rng(1)
    values = [(p, g) for p in (0, 1, 2, 127, 128, 2047, 4094, 4095) for g in (0, 1, 0x7F, 0x80, 0x100, 0x101, 0xFFF)]
    values += [tuple(int(v) for v in pair) for pair in rng.integers(0, 4096, (2000, 2))]
    for p, g in values:
        exact = fractions.Fraction(p * g, 256) + fractions.Fraction(1, 2)
        assert model.normalize(p, g) == min(4095, exact.numerator // exact.denominator), (p, g)

    assert model.normalize(1, 0x80) == 1
    assert model.normalize(1, 0x7F) == 0
    assert model.normalize(2048, 0x200) == 4095
    assert model.normalize(4095, 0x101) == 4095


# whole frames
@pytest.mark.parametrize("seed", [11, 12])
def test_random_frames_match_brute_force(seed):
    rng = np.random.default_rng(seed)
    registers = dict(RESET)
    registers.update({e: int(rng.integers(0x60, 0x300)) for e in range(4)})
    registers.update({4 + e: int(rng.integers(0, 40000)) for e in (1, 2, 3)})

    # alternates: the reference moved per alternate, some blocks replaced by noise
    reference = textured(rng, 16) // 2 + 1000
    images = [reference]
    for _ in range(3):
        dy, dx = int(rng.integers(-3, 3)), int(rng.integers(-5, 5))
        image = shifted(reference, dy, dx) + rng.integers(-20, 21, reference.shape)
        for c in np.flatnonzero(rng.random(8) < 0.25):
            image[:, 16 * c : 16 * c + 16] = rng.integers(0, 4096, (16, 16))
        images.append(image)
    raw = np.stack([np.clip(np.rint(image * 256 / registers[e]), 0, 4095) for e, image in enumerate(images)])
    raw = raw.astype(np.int64)

    stimulus = setup(registers) + pixel_stream(raw, rng)
    expected = brute_force(raw, registers)
    assert model.run(stimulus) == expected


def test_brute_force_frames_have_accepts_and_rejects():
    rng = np.random.default_rng(3)
    reference = textured(rng, 16)
    raw = np.stack([reference, shifted(reference, 1, 2), shifted(reference, 1, 2), rng.integers(0, 4096, (16, 128))])
    registers = {**RESET, 5: 0x20000, 6: 0x20000, 7: 0x20000}
    output = model.run(setup(registers) + pixel_stream(raw))
    assert output == brute_force(raw, registers)
    flags = [[accept for *_, accept in decode(record)] for record in records(output)]
    assert flags[1:7] == [[1, 1, 0]] * 6


# search
def test_flat_frame_ties_everywhere_and_picks_the_lowest_corner():
    raw = np.full((4, 16, 128), 700, dtype=np.int64)
    raw[3] = 705
    output = model.run(pixel_stream(raw))
    for record in records(output):
        assert [field[:3] for field in decode(record)] == [(0, -4, -5), (0, -4, -5), (5 * 256, -4, -5)]


def test_ties_along_one_axis_take_the_lower_offset():
    rng = np.random.default_rng(4)

    # identical rows: every dy ties, dx is the shift
    columns = np.tile(rng.integers(0, 4096, 128), (16, 1))
    raw = np.stack([columns] + [shifted(columns, 0, 2)] * 3)
    for record in records(model.run(pixel_stream(raw)))[1:7]:
        assert [field[1:3] for field in decode(record)] == [(-4, 2)] * 3

    # identical columns: every dx ties, dy is the shift
    rows = np.tile(rng.integers(0, 4096, (32, 1)), (1, 128))
    raw = np.stack([rows] + [shifted(rows, 1, 0)] * 3)
    for record in records(model.run(setup({8: 2}) + pixel_stream(raw)))[:8]:
        assert [field[1:3] for field in decode(record)] == [(1, -5)] * 3


@pytest.mark.parametrize("vector", [(-4, -5), (-4, 4), (3, -5), (3, 4)])
def test_edge_replacement_in_search_and_patch(vector):
    rng = np.random.default_rng(5)
    dy, dx = vector
    source = textured(rng, 16)
    reference = source[np.clip(np.arange(16) + dy, 0, 15)][:, np.clip(np.arange(128) + dx, 0, 127)]
    raw = np.stack([reference, source, source + 1, source + 2])
    output = model.run(pixel_stream(raw))

    # Only the replaced rows and columns of the alternates give the reference back.
    for c, record in enumerate(records(output)):
        assert decode(record) == [(0, dy, dx, 1), (256, dy, dx, 1), (512, dy, dx, 1)]
        block = output[97 * c : 97 * c + 96]
        for e in (1, 2, 3):
            patch = reference[:, 16 * c : 16 * c + 16] + e - 1
            beats = [(e, 0, pack(patch[i // 2, 8 * (i % 2) : 8 * (i % 2) + 8])) for i in range(32)]
            assert block[32 * (e - 1) : 32 * e] == beats


# consensus
ACCEPTANCE = [
    ([(0, 0), (0, 1), (0, 2)], [0, 0, 0], [0, 0, 0], [1, 1, 1]),
    ([(0, -1), (0, 0), (0, 2)], [0, 0, 0], [0, 0, 0], [1, 1, 0]),
    ([(-1, 0), (0, 0), (2, 0)], [0, 0, 0], [0, 0, 0], [1, 1, 0]),
    ([(-2, 1), (0, 0), (1, -1)], [0, 0, 0], [0, 0, 0], [0, 1, 1]),
    ([(1, 1), (1, 1), (1, 1)], [1, 1, 2], [256, 255, 512], [1, 0, 1]),
    ([(0, -5), (0, -4), (0, 4)], [0, 0, 0], [0, 0, 0], [1, 1, 0]),
    ([(0, 4), (0, 3), (0, 2)], [0, 0, 0], [0, 0, 0], [1, 1, 1]),
]


def test_acceptance_edges():
    rng = np.random.default_rng(6)
    stimulus = []
    for vectors, offsets, thresholds, _ in ACCEPTANCE:
        reference = textured(rng, 48)
        alternates = [shifted(reference, dy, dx) + offset for (dy, dx), offset in zip(vectors, offsets)]
        stimulus += [write(5 + e, value) for e, value in enumerate(thresholds)] + [write(8, 3)]
        stimulus += pixel_stream(np.stack([reference] + alternates))
    found = records(model.run(stimulus))

    # interior blocks of block row 1 read no replaced row or column
    for f, (vectors, offsets, _, flags) in enumerate(ACCEPTANCE):
        for c in range(1, 7):
            expected = [(256 * o, dy, dx, a) for (dy, dx), o, a in zip(vectors, offsets, flags)]
            assert decode(found[24 * f + 8 + c]) == expected


# result record
def test_record_packing():
    matches = [(0xFFFFF, -4, 4), (0, 3, -5), (0x12345, -1, -1)]
    assert model.pack_record(0xA5, 6, True, matches, [1, 0, 1]) == 0xA5_E_FF12345_3B00000_C4FFFFF
    assert decode(model.pack_record(0, 0, False, matches, [0, 1, 0])) == [(0xFFFFF, -4, 4, 0), (0, 3, -5, 1),
                                                                         (0x12345, -1, -1, 0)]
    assert model.pack_record(0, 0, False, [(0, 0, 0)] * 3, [0, 0, 0]) == 0


def test_record_block_position_and_last_row():
    raw = np.zeros((4, 48, 128), dtype=np.int64)
    positions = [(tdata >> 88, (tdata >> 84) & 7, (tdata >> 87) & 1) for tdata in records(model.run(
        [write(8, 3)] + pixel_stream(raw)))]
    assert positions == [(n, c, int(n == 2)) for n in range(3) for c in range(8)]


# configuration
def test_configuration_applies_at_next_start_of_frame():
    rng = np.random.default_rng(7)

    def frame(lines):
        reference = textured(rng, lines)
        alternates = [shifted(reference, 1, -2) + rng.integers(-9, 10, reference.shape) for _ in range(3)]
        return np.clip(np.stack([reference] + alternates), 0, 4095)

    first, second = frame(16), frame(32)
    head = [write(1, 0x3FF), write(1, 0x180), write(4, 5), write(5, 0x30000)]

    # writes inside the first row of frame A, with junk in every ignored field
    junk = 0xFFFF << 64 | 0xABCD << 8
    inside = [write(8, 2, 0xB, junk), write(1, 0xABC00080, 0x9, junk), write(2, 0x0C0), write(5, 0)]
    stream_a = pixel_stream(first)
    stream_a = stream_a[:3] + inside + stream_a[3:100] + [write(0, 0x120)] + stream_a[100:]
    stream_b = pixel_stream(second)
    stream_b = stream_b[:1] + [write(3, 0x050)] + stream_b[1:]
    stimulus = head + stream_a + [write(3, 0x200)] + stream_b

    registers_a = {**RESET, 1: 0x180, 5: 0x30000}
    registers_b = {**RESET, 0: 0x120, 1: 0x080, 2: 0x0C0, 3: 0x200, 5: 0, 8: 2}
    assert model.run(stimulus) == brute_force(first, registers_a) + brute_force(second, registers_b)


def test_height_zero_is_one():
    raw = np.random.default_rng(8).integers(0, 4096, (4, 16, 128))
    assert model.run([write(8, 0)] + pixel_stream(raw)) == model.run(pixel_stream(raw))
    assert len(model.run([write(8, 0x100)] + pixel_stream(raw))) == 8 * 97


def test_malformed_input_is_refused():
    raw = np.zeros((4, 16, 128), dtype=np.int64)
    beats = pixel_stream(raw)
    with pytest.raises(model.Malformed):
        model.run(beats[1:])
    with pytest.raises(model.Malformed):
        model.run(beats[:-1])
    with pytest.raises(model.Malformed):
        model.run(beats[:5] + beats[16:17] + beats[5:16] + beats[17:])
    with pytest.raises(model.Malformed):
        model.run(beats[:64] + beats[128:144] + beats[64:128] + beats[144:])
    with pytest.raises(model.Malformed):
        model.run(beats + beats[1:2])


# committed cases
def test_cases_match_generator(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    committed = sorted(p.relative_to(CASES) for p in CASES.rglob("*") if p.is_file())
    generated = sorted(p.relative_to(tmp_path) for p in tmp_path.rglob("*") if p.is_file())
    assert committed == generated
    for path in committed:
        assert filecmp.cmp(CASES / path, tmp_path / path, shallow=False), path


def test_case_files_are_consistent():
    for folder in sorted(p for p in CASES.iterdir() if p.is_dir()):
        lengths = [int(line, 16) for line in (folder / "lengths.hex").read_text().split()]
        for name, width, count in [("stimulus", 26, lengths[0]), ("expected", 25, lengths[1]),
                                   ("stimulus2", 26, lengths[2]), ("expected2", 25, lengths[3])]:
            path = folder / f"{name}.hex"
            lines = path.read_text().splitlines() if path.exists() else []
            assert len(lines) == count, (folder.name, name)
            assert all(len(line) == width for line in lines), (folder.name, name)


def test_command_line_prints_expected():
    result = subprocess.run([sys.executable, str(ROOT / "model" / "mitosis_model.py"),
                             str(CASES / "ties" / "stimulus.hex")], check=True, capture_output=True, text=True)
    assert result.stdout == (CASES / "ties" / "expected.hex").read_text()
