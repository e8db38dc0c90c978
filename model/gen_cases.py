"""Generates every test case under tests/cases from fixed seeds, with expected output from the model."""

import argparse
import itertools
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import mitosis_model as model  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
COLUMNS = model.COLUMNS
BLOCK = model.BLOCK
MARGIN = 8
VERTICAL = model.VERTICAL_RANGE
HORIZONTAL = model.HORIZONTAL_RANGE
LOWEST = np.array([VERTICAL[0], HORIZONTAL[0]])
HIGHEST = np.array([VERTICAL[-1], HORIZONTAL[-1]])


# scene and exposures
def scene(rng, lines, low=300, high=3300):
    """Smooth texture with some fine grain, in normalized units, with a margin all round."""
    y, x = np.mgrid[0 : lines + 2 * MARGIN, 0 : COLUMNS + 2 * MARGIN].astype(float)
    field = np.zeros_like(y)
    for _ in range(5):
        fy, fx = rng.uniform(-0.3, 0.3, 2)
        field += rng.uniform(0.4, 1.0) * np.sin(fy * y + fx * x + rng.uniform(0, 2 * np.pi))

    grain = rng.normal(size=y.shape)
    grain = (grain + np.roll(grain, 1, 0) + np.roll(grain, 1, 1) + np.roll(grain, (1, 1), (0, 1))) / 4
    field += 0.35 * grain

    field = (field - field.min()) / (field.max() - field.min())
    return low + (high - low) * field


def moved(canvas, vectors):
    """Image whose block (n, c) shows the canvas displaced by that block's (dy, dx)."""
    height = len(vectors)
    image = np.zeros((BLOCK * height, COLUMNS))
    for n, c in itertools.product(range(height), range(COLUMNS // BLOCK)):
        dy, dx = vectors[n][c]
        top, left = BLOCK * n - dy + MARGIN, BLOCK * c - dx + MARGIN
        image[BLOCK * n : BLOCK * n + BLOCK, BLOCK * c : BLOCK * c + BLOCK] = canvas[
            top : top + BLOCK, left : left + BLOCK
        ]
    return image


def expose(rng, image, gain, noise):
    """Raw pixels that the normalizer with this gain brings back to the image."""
    raw = np.rint((image + rng.normal(0, noise, image.shape)) * 256 / gain)
    return np.clip(raw, 0, 4095).astype(np.int64)


def occlude(rng, image, blocks):
    for n, c in blocks:
        area = (slice(BLOCK * n, BLOCK * n + BLOCK), slice(BLOCK * c, BLOCK * c + BLOCK))
        image[area] = rng.uniform(0, 5000, (BLOCK, BLOCK))


def block_list(height):
    return list(itertools.product(range(height), range(COLUMNS // BLOCK)))


def motion(rng, height, outliers=0.0, pan=None):
    """Per-block vectors of the three alternates: a common field, some jitter and some outliers.

    The common field is centred on a random vector, or on dx = pan when it is given.
    """
    base = rng.integers(LOWEST + 1, HIGHEST)
    if pan is not None:
        base[1] = pan
    vectors = [[[None] * (COLUMNS // BLOCK) for _ in range(height)] for _ in range(3)]
    for n, c in block_list(height):
        common = np.clip(base + rng.integers(-1, 2, 2), LOWEST, HIGHEST)
        for e in range(3):
            vector = common + rng.integers(-1, 2, 2) * (rng.random(2) < 0.25)
            if rng.random() < outliers:
                vector = common + rng.choice([-1, 1], 2) * rng.integers(2, 4, 2)
            vectors[e][n][c] = tuple(int(v) for v in np.clip(vector, LOWEST, HIGHEST))
    return vectors


def content(rng, height, gains, vectors, noise=6.0, occluded=0.0):
    """Raw pixels of the four exposures, shape (4, 16 * height, 128)."""
    canvas = scene(rng, BLOCK * height)
    reference = canvas[MARGIN:-MARGIN, MARGIN:-MARGIN]
    images = [reference] + [moved(canvas, vectors[e]) for e in range(3)]
    for image in images[1:]:
        hidden = [block for block in block_list(height) if rng.random() < occluded]
        occlude(rng, image, hidden)
    return np.stack([expose(rng, image, gain, noise) for image, gain in zip(images, gains)])


# beats
def config(address, value, junk=0):
    """Register write. Junk goes into the fields that a configuration beat ignores."""
    tuser = 0x4 | (junk & 0x3) | (junk & 0x4) << 1
    tdata = address | (value & 0xFFFFFFFF) << 32 | (junk & 0xFFFFFF) << 8 | (junk & 0xFFFF) << 64
    return (tuser, (junk >> 3) & 1, tdata)


def setup(gains, thresholds, height):
    writes = [config(e, gain) for e, gain in enumerate(gains)]
    writes += [config(0x05 + e, threshold) for e, threshold in enumerate(thresholds)]
    return writes + [config(model.HEIGHT, height)]


def pixel_beats(raw, order):
    """Pixel beats of one frame. order(row) gives the exposure order of an image row."""
    beats = []
    for row in range(raw.shape[1]):
        for e in order(row):
            for k in range(COLUMNS // 8):
                tdata = model.pack_pixels(raw[e, row, 8 * k : 8 * k + 8])
                beats.append((e, int(k == 15), tdata))
    tuser, tlast, tdata = beats[0]
    beats[0] = (tuser | 0x8, tlast, tdata)
    return beats


def in_order(row):
    return [0, 1, 2, 3]


def shuffled(rng):
    orders = {}

    def order(row):
        if row not in orders:
            orders[row] = [int(e) for e in rng.permutation(4)]
        return orders[row]

    return order


def insert(beats, position, writes):
    return beats[:position] + writes + beats[position:]


def ordinary_frame(rng, height, gains, thresholds, outliers=0.08, occluded=0.1, pan=None):
    vectors = motion(rng, height, outliers, pan)
    raw = content(rng, height, gains, vectors, occluded=occluded)
    return setup(gains, thresholds, height) + pixel_beats(raw, shuffled(rng))


# records
def records(output):
    return [tdata for tuser, tlast, tdata in output if tlast]


def decode(record):
    """(n, c, last, [(sad, dy, dx, accept)] * 3) of a result record."""
    alternates = []
    for e in range(3):
        field = record >> (28 * e)
        dx = (field >> 20) & 0xF
        dy = (field >> 24) & 0x7
        alternates.append((field & 0xFFFFF, dy - 8 * (dy >> 2), dx - 16 * (dx >> 3), (field >> 27) & 1))
    return record >> 88, (record >> 84) & 0x7, (record >> 87) & 1, alternates


def accept_mix(output):
    flags = [a[3] for record in records(output) for a in decode(record)[3]]
    return sum(flags), len(flags) - sum(flags)


def accepted_dx(output):
    return {dx for record in records(output) for _, _, dx, accept in decode(record)[3] if accept}


def check(condition, message):
    if not condition:
        raise SystemExit(f"gen_cases: {message}")


# cases
def workload():
    rng = np.random.default_rng(101)

    # The two frames pan to opposite ends of the horizontal range.
    gains, thresholds = [0x100, 0x200, 0x180, 0x0E0], [0x04000, 0x03800, 0x05000]
    stimulus = ordinary_frame(rng, 3, gains, thresholds, pan=HORIZONTAL[0] + 1)
    gains, thresholds = [0x120, 0x0C0, 0x300, 0x100], [0x06000, 0x04000, 0x02800]
    stimulus += ordinary_frame(rng, 3, gains, thresholds, pan=HORIZONTAL[-1] - 1)
    return stimulus


def backpressure():
    rng = np.random.default_rng(102)
    return ordinary_frame(rng, 2, [0x100, 0x140, 0x280, 0x1C0], [0x05000, 0x05000, 0x04000])


def stall_phase():
    rng = np.random.default_rng(103)
    stimulus = ordinary_frame(rng, 4, [0x100, 0x180, 0x240, 0x400], [0x05000, 0x04800, 0x08000])
    stimulus += ordinary_frame(rng, 4, [0x0F0, 0x100, 0x1A0, 0x2C0], [0x04000, 0x06000, 0x05000])
    return stimulus


def reject_all():
    rng = np.random.default_rng(104)
    gains = [0x100, 0x1C0, 0x0D0, 0x300]
    raw = content(rng, 1, gains, motion(rng, 1), noise=40.0)
    return setup(gains, [0, 0, 0], 1) + pixel_beats(raw, shuffled(rng))


def accept_all():
    rng = np.random.default_rng(105)
    gains = [0x100, 0x200, 0x140, 0x0E0]
    vectors = [[[tuple(int(v) for v in rng.integers(LOWEST, HIGHEST + 1)) for _ in range(8)]]] * 3
    raw = content(rng, 1, gains, vectors, noise=3.0)
    return setup(gains, [0xFFFFF] * 3, 1) + pixel_beats(raw, shuffled(rng))


def exposure_order():
    rng = np.random.default_rng(106)
    gains = [0x100, 0x160, 0x220, 0x0F0]
    first, second = (content(rng, 1, gains, motion(rng, 1, 0.08), occluded=0.1) for _ in range(2))

    # Reference last then first, which packs two reference rows back to back.
    def order(row):
        return [1, 2, 3, 0] if row % 2 == 0 else [0, 1, 2, 3]

    # The second frame rejects every alternate, so its patches are read from the reference as well.
    stimulus = setup(gains, [0x05000, 0x04000, 0x04800], 1) + pixel_beats(first, order)
    return stimulus + setup(gains, [0, 0, 0], 1) + pixel_beats(second, order)


def reset():
    rng = np.random.default_rng(107)
    first = ordinary_frame(rng, 2, [0x100, 0x180, 0x200, 0x0C0], [0x05000, 0x04000, 0x06000])
    second = ordinary_frame(rng, 1, [0x110, 0x0E0, 0x300, 0x1A0], [0x03000, 0x08000, 0x04000])
    return first, second


def frames():
    rng = np.random.default_rng(108)
    gains = [[0x100, 0x1C0, 0x0E0, 0x280], [0x0F0, 0x120, 0x300, 0x160], [0x130, 0x200, 0x100, 0x0D0]]
    thresholds = [[0x04000, 0x02000, 0x06000], [0x03000, 0x05000, 0x01800], [0x08000, 0x03800, 0x04400]]
    heights = [1, 1, 2]
    raws = [content(rng, h, g, motion(rng, h, 0.08), occluded=0.1) for h, g in zip(heights, gains)]
    first, second, third = (pixel_beats(raw, shuffled(rng)) for raw in raws)

    # Frame A from reset HEIGHT, an ignored address, and GAIN2 written twice.
    head = [config(0x02, 0x3FF), config(0x04, 0x12345), config(0x09, 0x7)]
    head += [config(e, gain) for e, gain in enumerate(gains[0])]
    head += [config(0x05 + e, value) for e, value in enumerate(thresholds[0])]

    # Frame B set up inside frame A's first row, with junk in the ignored fields and HEIGHT 0 taken as 1.
    writes = [config(0x08, 0, junk=0xF5A5A5)]
    writes += [config(e, 0xFFFFF000 | gain, junk=0x3C3C3C) for e, gain in enumerate(gains[1])]
    first = insert(first, 5, writes[:3])
    first = insert(first, 40, writes[3:] + [config(0x05 + e, v) for e, v in enumerate(thresholds[1])])

    # Frame C set up across frame B, with THRESHOLD1 and GAIN3 written twice.
    second = insert(second, 300, [config(0x05, 0xFFFFF), config(0x08, 2)])
    second = insert(second, 600, [config(e, gain) for e, gain in enumerate(gains[2][:3])] + [config(0x03, 0x3A0)])
    second = insert(second, 900, [config(0x05 + e, v) for e, v in enumerate(thresholds[2])])

    # The write just before the last start of frame applies, the ones just after it never do.
    second.append(config(0x03, gains[2][3]))
    third = insert(third, 1, [config(0x01, 0x050), config(0x06, 0)])
    return head + first + second + third


def ties():
    rng = np.random.default_rng(109)

    # Flat frame: every candidate ties, thresholds on both sides of the tied SAD.
    flat_gains = [0x100, 0x100, 0x200, 0x080]
    levels = [1000, 1000, 502, 1994]
    flat = np.stack([np.full((BLOCK, COLUMNS), level, dtype=np.int64) for level in levels])
    stimulus = setup(flat_gains, [0, 4 * 256, 3 * 256 - 1], 1) + pixel_beats(flat, in_order)

    # Columns 0-63 repeat every 4 columns and columns 64-127 every 4 rows, under one global motion.
    lines = 2 * BLOCK
    y, x = np.mgrid[0:lines + 2 * MARGIN, 0:COLUMNS + 2 * MARGIN]
    along_y = rng.integers(500, 3500, lines + 2 * MARGIN)
    along_x = rng.integers(500, 3500, COLUMNS + 2 * MARGIN)
    horizontal = np.array([600, 1900, 1200, 2800])[x % 4] + along_y[y] // 4
    vertical = np.array([700, 2500, 1500, 3100])[y % 4] + along_x[x] // 4
    canvas = np.where(x < 64 + MARGIN, horizontal, vertical).astype(float)
    vectors = [[[(0, 1)] * 8] * 2] * 3
    gains = [0x100, 0x100, 0x200, 0x100]
    images = [canvas[MARGIN:-MARGIN, MARGIN:-MARGIN]] + [moved(canvas, vectors[e]) for e in range(3)]
    raw = np.stack([expose(rng, image, gain, 0.0) for image, gain in zip(images, gains)])
    stimulus += setup(gains, [0x20000] * 3, 2) + pixel_beats(raw, shuffled(rng))
    return stimulus + near_ties(rng)


def near_ties(rng):
    """Frame whose losing candidates at dy = -4 sit a power of two above the exact match.

    Every row is flat apart from one raised pixel in the middle of each block, 2 ** c in block
    column c. With the alternates exact copies moved by dy = -4, a wrong dx moves the raised
    pixel out of place and costs exactly twice its height, so in the interior blocks of block
    row 1 the best and second-best SADs differ in a single bit.
    """
    lines = 2 * BLOCK
    rows = rng.integers(600, 3400, lines + 2 * MARGIN)
    canvas = np.repeat(rows[:, None], COLUMNS + 2 * MARGIN, axis=1).astype(float)
    for n, c in block_list(2):
        canvas[MARGIN + BLOCK * n + 5 + 6 * n, MARGIN + BLOCK * c + 8] += 2 ** c
    vectors = [[[(VERTICAL[0], dx)] * 8] * 2 for dx in (-2, 2, 3)]
    images = [canvas[MARGIN:-MARGIN, MARGIN:-MARGIN]] + [moved(canvas, vectors[e]) for e in range(3)]
    gains = [0x100] * 4
    raw = np.stack([expose(rng, image, gain, 0.0) for image, gain in zip(images, gains)])
    return setup(gains, [0x00100, 0x00010, 0xFFFFF], 2) + pixel_beats(raw, shuffled(rng))


def edges():
    rng = np.random.default_rng(110)
    gains = [0x100, 0x180, 0x0E0, 0x260]
    columns = [HORIZONTAL[0], HORIZONTAL[0], -1, 0, 0, 1, HORIZONTAL[-1], HORIZONTAL[-1]]
    field = [[(dy, dx) for dx in columns] for dy in (VERTICAL[0], VERTICAL[-1])]
    outliers = [[(-dy - 1, -dx - 1) if c % 3 == 0 else (dy, dx) for c, (dy, dx) in enumerate(row)] for row in field]
    vectors = [field, field, outliers]
    raw = content(rng, 2, gains, vectors, noise=4.0)
    return setup(gains, [0x08000, 0x06000, 0x03000], 2) + pixel_beats(raw, shuffled(rng))


def row_parity():
    """One frame of HEIGHT 5, in which every row counter passes 16, 32, 48 and 64 rows with rows still to come.

    The second alternate has threshold 0 and takes every patch from the reference.
    """
    rng = np.random.default_rng(111)
    gains, thresholds = [0x100, 0x180, 0x0E0, 0x240], [0x05000, 0, 0x04000]
    return ordinary_frame(rng, 5, gains, thresholds)


# checks
def check_workload(output):
    check({-5, 4} <= accepted_dx(output), "workload accepts no vector at an end of the dx range")


def check_reject_all(output):
    check(accept_mix(output)[0] == 0, "reject_all has an accepted alternate")


def check_accept_all(output):
    check(accept_mix(output)[1] == 0, "accept_all has a rejected alternate")


def check_ties(output):
    flat = [decode(record) for record in records(output)[:8]]
    check(all(a[1:3] == (-4, -5) for *_, alternates in flat for a in alternates), "flat frame not at (-4, -5)")
    check([a[0] for a in flat[0][3]] == [0, 4 * 256, 3 * 256], "flat frame SADs")
    check([a[3] for a in flat[0][3]] == [1, 1, 0], "flat frame thresholds not on their edges")
    check(len(set(records(output))) == len(records(output)), "duplicate records")
    near = [decode(record) for record in records(output)[-8:]]
    exact = [[(0, VERTICAL[0], dx) for dx in (-2, 2, 3)] == [a[:3] for a in alternates] for *_, alternates in near]
    check(all(exact[1:7]), "near-tie frame misses its exact matches in block row 1")


def check_exposure_order(output):
    check(accept_mix(output[: 8 * 97])[0] > 0, "exposure_order has no accepted alternate in its first frame")
    check(accept_mix(output[8 * 97 :])[0] == 0, "exposure_order has an accepted alternate in its second frame")


def check_edges(output):
    clamped = 0
    extreme = dict(top=False, bottom=False, left=False, right=False)
    for record in records(output):
        n, c, last, alternates = decode(record)
        for _, dy, dx, accept in alternates:
            outward = (n == 0 and dy < 0) or (last and dy > 0) or (c == 0 and dx < 0) or (c == 7 and dx > 0)
            clamped += accept and outward
            if accept:
                extreme["top"] |= n == 0 and dy == -4
                extreme["bottom"] |= bool(last) and dy == 3
                extreme["left"] |= c == 0 and dx == -5
                extreme["right"] |= c == 7 and dx == 4
    check(clamped >= 16, f"edges has only {clamped} accepted patches that use replacement")
    missing = [side for side, found in extreme.items() if not found]
    check(not missing, f"edges accepts no extreme vector at the {', '.join(missing)} border")


def tie_axes(stimulus):
    """Count of (block, alternate) whose best SAD ties along dy only, dx only, both."""
    counts = [0, 0, 0]
    registers = model.reset_registers()
    frame = None
    for tuser, _, tdata in stimulus:
        if tuser & 0x4:
            model.write_register(registers, tdata)
            continue
        if tuser & 0x8:
            frame = model.Frame(registers)
        frame.take(tuser & 0x3, tdata)
        if not frame.complete():
            continue
        reference = frame.pixels[0]
        for (n, c), alternate in itertools.product(block_list(frame.height), frame.pixels[1:]):
            table = {(dy, dx): model.sad(reference, alternate, n, c, dy, dx) for dy in VERTICAL for dx in HORIZONTAL}
            best = min(table.values())
            winners = [vector for vector, value in table.items() if value == best]
            along_dy = len({dy for dy, _ in winners}) > 1
            along_dx = len({dx for _, dx in winners}) > 1
            if along_dy and along_dx:
                counts[2] += 1
            elif along_dy or along_dx:
                counts[0 if along_dy else 1] += 1
    return counts


# output
CASES = [
    ("workload", "two back-to-back frames of HEIGHT 3, the sustained rate and power activity"),
    ("backpressure", "one frame of HEIGHT 2 of ordinary content, for random sink backpressure"),
    ("stall_phase", "two frames of HEIGHT 4, enough block slots for a periodic one-cycle stall"),
    ("reject_all", "thresholds 0 and noisy content, so every alternate is rejected"),
    ("accept_all", "thresholds 0xFFFFF and one vector per block, so every alternate is accepted"),
    ("exposure_order", "reference row last then first in every pair of rows, in two frames, the second with thresholds 0"),
    ("reset", "a frame cut after 1,808 beats, then configuration and a new frame after reset"),
    ("frames", "frames of HEIGHT 1, 1 and 2 with writes inside frames, repeated writes and HEIGHT 0"),
    ("ties", "a flat frame (every candidate ties), a frame with patterns periodic in x or y, and one whose runner-up SADs are one bit above the best"),
    ("edges", "dy of -4 and +3 and dx of -5 and +4 in the edge blocks, so search and patches use replacement"),
    ("row_parity", "one frame of HEIGHT 5 sent every second cycle, whose row counters pass four 16-row boundaries in alternating cycle parity"),
]
ORDINARY = ["workload", "backpressure", "stall_phase", "exposure_order", "reset", "frames"]


def write_hex(path, words):
    path.write_text("".join(word + "\n" for word in words))


def write_case(folder, stimulus, expected, second=None):
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "stimulus.hex", [model.stimulus_word(beat) for beat in stimulus])
    write_hex(folder / "expected.hex", [model.expected_word(beat) for beat in expected])
    lengths = [len(stimulus), len(expected), 0, 0]
    if second:
        stimulus2, expected2 = second
        write_hex(folder / "stimulus2.hex", [model.stimulus_word(beat) for beat in stimulus2])
        write_hex(folder / "expected2.hex", [model.expected_word(beat) for beat in expected2])
        lengths[2:] = [len(stimulus2), len(expected2)]
    write_hex(folder / "lengths.hex", [f"{length:08x}" for length in lengths])
    return lengths


def build(out):
    builders = dict(workload=workload, backpressure=backpressure, stall_phase=stall_phase,
                    reject_all=reject_all, accept_all=accept_all, exposure_order=exposure_order,
                    frames=frames, ties=ties, edges=edges, row_parity=row_parity)
    checks = dict(workload=check_workload, reject_all=check_reject_all, accept_all=check_accept_all,
                  exposure_order=check_exposure_order, ties=check_ties, edges=check_edges)
    rows = []
    covered = set()
    for name, purpose in CASES:
        if name == "reset":
            first, second = reset()
            expected = model.run(first)

            # Part one keeps 1,800 pixel beats, so only block row 0 can be complete before the reset.
            setup_beats = sum(1 for tuser, _, _ in first if tuser & 0x4)
            cut = first[: setup_beats + 1800]
            kept = expected[: 8 * 97]
            expected2 = model.run(second)
            lengths = write_case(out / name, cut, kept, (second, expected2))
            output = kept + expected2
        else:
            stimulus = builders[name]()
            output = model.run(stimulus)
            if name in checks:
                checks[name](output)
            lengths = write_case(out / name, stimulus, output)
        rows.append((name, purpose, lengths, accept_mix(output)))
        if name in ORDINARY:
            covered |= accepted_dx(output)

    missing = sorted(set(HORIZONTAL) - covered)
    check(not missing, f"no ordinary case accepts dx {missing}")

    counts = tie_axes(ties())
    check(min(counts) > 0, f"ties has no tie on some axis: {counts}")
    write_readme(out / "README.rst", rows)
    return rows, counts


def write_readme(path, rows):
    lines = [
        "Test cases",
        "==========",
        "",
        "Every file in this folder is generated by ``model/gen_cases.py`` from fixed seeds, with the",
        "expected output computed by the reference model ``model/mitosis_model.py``. Edit the generator",
        "and run it again rather than editing a case by hand. The file format is plain ``$readmemh`` hex,",
        "one beat a line, and ``lengths.hex`` holds the beat counts of ``stimulus``, ``expected``,",
        "``stimulus2`` and ``expected2``.",
        "",
        "In the reset case, ``expected.hex`` holds block row 0 only, because it is the only block row",
        "whose input is complete before the cut. ``stimulus2.hex`` starts with configuration beats and",
        "``expected2.hex`` is its output from reset values.",
        "",
    ]
    table = [("Case", "Exercises", "Input beats", "Output beats", "Accepted / rejected")]
    for name, purpose, lengths, (accepted, rejected) in rows:
        inputs = str(lengths[0]) + (f" + {lengths[2]}" if lengths[2] else "")
        outputs = str(lengths[1]) + (f" + {lengths[3]}" if lengths[3] else "")
        table.append((f"``{name}``", purpose, inputs, outputs, f"{accepted} / {rejected}"))
    widths = [max(len(row[i]) for row in table) for i in range(5)]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    for index, row in enumerate(table):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    arguments = parser.parse_args()
    rows, counts = build(arguments.out)
    for name, _, lengths, (accepted, rejected) in rows:
        print(f"{name:15} {lengths[0]:6} {lengths[1]:6} {lengths[2]:6} {lengths[3]:6}  {accepted:4} / {rejected}")
    print(f"ties along dy only, dx only, both: {counts}")


if __name__ == "__main__":
    main()
