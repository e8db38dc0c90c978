"""Cycle model of the Mitosis-HDR line-buffer write queues, SRAM read schedule and output FIFO.

It follows the RTL register by register where timing is concerned and carries no pixel values.
"""

import argparse
import collections
import dataclasses
import itertools
import pathlib
import sys

import numpy as np

ROW_BEATS = 16
ROW_WORDS = 24
REFERENCE_BANKS = 4
ALTERNATE_BANKS = 6
REFERENCE_SLOTS = 40
ALTERNATE_SLOTS = 64
INPUT_FIFO_DEPTH = 4
FRAME_QUEUE_DEPTH = 3
PASS_STEPS = 23
REFERENCE_STEPS = 16
PATCH_ROWS = 48
BLOCK_BEATS = 97
COUNT_MASK = 0xFFF
FIFO_COUNT_MASK = 0x3F
HEIGHT_ADDRESS = 0x08
DX_BIAS = 5
WINDOW_LEFT_WORDS = 1

# Enabled read-side cycles from a request to the edge that completes its effect. A patch row granted
# in enabled cycle k is written into the output FIFO on the edge after enabled cycle k + 3. The
# consensus of a block is pushed on the edge after enabled cycle k + 23, where k holds the request for
# the last reference row of its third pass.
PATCH_WRITE_DELAY = 3
CONSENSUS_DELAY = 23

STEADY_FIRST_RECORD = 8


@dataclasses.dataclass(frozen=True)
class Config:
    reference_depth: int = 8
    alternate_depth: int = 6
    reserved_words: int = 0
    input_register: bool = True
    fifo_beats: int = 24
    credits: bool = True

    @property
    def push_delay(self):
        # beat register, two normalizer stages, and the line buffer's input register when present
        return 3 + int(self.input_register)


# Admission on exact per-bank credits, with a register stage at each line buffer's input, and the two
# earlier input sides that admitted a beat while every queue of its exposure had a number of free entries.
CREDITS = Config()
FREE_TWO = Config(8, 6, 2, False, credits=False)
FREE_THREE = Config(9, 7, 3, True, credits=False)
INPUT_SIDES = {"credits": CREDITS, "free-two": FREE_TWO, "free-three": FREE_THREE}


@dataclasses.dataclass(frozen=True)
class Descriptor:
    accept: tuple = (False, False, False)
    dx: tuple = (0, 0, 0)
    dy: tuple = (0, 0, 0)


REJECT_ALL = Descriptor()


@dataclasses.dataclass
class Workload:
    # a beat is ("config", address, value) or ("pixel", exposure, start_of_frame)
    beats: list
    descriptors: list = dataclasses.field(default_factory=list)
    default_descriptor: Descriptor = REJECT_ALL
    source_gap: object = None
    sink_ready: object = None

    def descriptor(self, block):
        if block < len(self.descriptors):
            return self.descriptors[block]
        return self.default_descriptor


@dataclasses.dataclass
class Result:
    cycles: int
    queue_peak: list
    queue_demand: list
    tready_low: list
    fifo_fill_min: int
    fifo_fill_max: int
    cycles_per_block: float
    drain_cycles_per_block: float
    block_starts: list
    record_cycles: list
    finished: bool
    overflow: bool

    @property
    def tready_low_cycles(self):
        return len(self.tready_low)

    def summary(self):
        groups = ", ".join(f"{name} {peak}" for name, peak in zip(("ref", "alt1", "alt2", "alt3"), self.queue_peak))
        return (f"queue peaks {groups}; tready low {self.tready_low_cycles}; fifo {self.fifo_fill_min}.."
                f"{self.fifo_fill_max}; cycles/block {self.cycles_per_block}")


# input schedules
def pixel_row(exposure, start):
    return [("pixel", exposure, start and beat == 0) for beat in range(ROW_BEATS)]


def frame_beats(height, orders, config_first=True):
    """Beats of one frame of `height` block rows; orders[r % len(orders)] is the exposure order of row r."""
    beats = [("config", HEIGHT_ADDRESS, height)] if config_first else []
    for row in range(16 * height):
        for position, exposure in enumerate(orders[row % len(orders)]):
            beats += pixel_row(exposure, row == 0 and position == 0)
    return beats


# line buffer of one exposure
class LineBuffer:
    def __init__(self, banks, slots, depth, reserved):
        self.banks = banks
        self.slots = slots
        self.depth = depth
        self.reserved = reserved
        self.bank_words = ROW_WORDS // banks
        self.count = [0] * banks
        self.written_words = [0] * banks
        self.rows_ahead = [0] * banks
        self.rows_written = 0
        self.room = True
        self.slot = 0
        self.pair = 0
        self.peak = 0
        self.demand = 0
        self.overflow = False
        self.credit = [depth] * banks
        self.credit_available = [True] * banks
        self.credit_return = [False] * banks
        self.credit_slot = 0
        self.written = [False] * banks

    def pair_banks(self):
        first = 3 * self.pair + self.slot
        return {(first + i) % self.banks for i in range(3)}

    def step(self, busy, push, row_end):
        pushed = self.pair_banks() if push else set()

        # queue heads write where no read is made
        row_written = [False] * self.banks
        write = [False] * self.banks
        for b in range(self.banks):
            write[b] = self.count[b] != 0 and b not in busy
            row_written[b] = write[b] and self.written_words[b] == self.bank_words - 1
        advance = all(ahead != 0 for ahead in self.rows_ahead)
        filled = max(self.count[b] + (b in pushed) for b in range(self.banks))
        self.demand = max(self.demand, filled)
        room = filled <= self.depth - self.reserved

        # registers
        for b in range(self.banks):
            self.count[b] += (b in pushed) - write[b]
            if self.count[b] > self.depth:
                self.overflow = True
            if write[b]:
                self.written_words[b] = 0 if row_written[b] else self.written_words[b] + 1
            self.rows_ahead[b] += row_written[b] - advance
        self.peak = max(self.peak, max(self.count))
        self.rows_written = (self.rows_written + advance) & COUNT_MASK
        self.room = room
        self.written = write
        if push:
            if row_end:
                self.slot = 0 if self.slot == self.slots - 1 else self.slot + 1
                self.pair = 0
            else:
                self.pair += 1


def credit_banks(buffer, pair):
    first = 3 * pair + buffer.credit_slot
    return {(first + i) % buffer.banks for i in range(3)}


def update_credits(buffer, take, pair, row_end):
    taken = credit_banks(buffer, pair) if take else set()
    for b in range(buffer.banks):
        credit = buffer.credit[b] + buffer.credit_return[b] - (b in taken)
        buffer.credit[b] = credit
        buffer.credit_available[b] = credit != 0
    buffer.credit_return = list(buffer.written)
    if row_end:
        buffer.credit_slot = 0 if buffer.credit_slot == buffer.slots - 1 else buffer.credit_slot + 1


def is_written(written, row):
    distance = (written - row) & COUNT_MASK
    return distance != 0 and distance <= 2048


def alternate_banks(first_word, slot, words):
    rotation = (first_word + slot) % ALTERNATE_BANKS
    return {(rotation + i) % ALTERNATE_BANKS for i in range(words)}


def reference_banks(first_word, slot):
    rotation = (first_word + slot) % REFERENCE_BANKS
    return {(rotation + i) % REFERENCE_BANKS for i in range(3)}


def window_first_word(column):
    if column == 0:
        return 0
    if column == 7:
        return ROW_WORDS - 5
    return 3 * column - WINDOW_LEFT_WORDS


def patch_first_word(column, dx):
    if column == 0:
        return 0
    if dx < 0:
        return 3 * column - 1
    if column == 7:
        return ROW_WORDS - 4
    return 3 * column


def clamp_offset(offset, first_row, last_row):
    if first_row and offset < 0:
        offset = 0
    if last_row and offset > 15:
        offset = 15
    return offset


# whole engine
def simulate(config, workload, max_cycles=None, trace=None):
    beats = workload.beats
    beat_total = len(beats)
    if max_cycles is None:
        max_cycles = 4 * beat_total + 20000
    sink_ready = workload.sink_ready or (lambda cycle: True)
    source_gap = workload.source_gap or (lambda cycle: False)

    buffers = [LineBuffer(REFERENCE_BANKS, REFERENCE_SLOTS, config.reference_depth, config.reserved_words)]
    buffers += [LineBuffer(ALTERNATE_BANKS, ALTERNATE_SLOTS, config.alternate_depth, config.reserved_words)
                for _ in range(3)]
    block_total = sum(1 for beat in beats if beat[0] == "pixel") // (4 * ROW_BEATS * 16) * 8

    # source and input stage
    source_index = 0
    source_valid = False
    tready = True
    port_valid = False
    port_beat = None
    input_fifo = collections.deque()
    beat_count = 0
    slot_free = [True] * 4
    row_count = [0] * 4
    released_alt = 0
    released_ref = 0
    shadow_height = 1
    frame_queue = collections.deque()
    pushes = {}
    tready_low = []

    # stall enable, L3 is m_axis_tready three cycles late
    ready_history = collections.deque([True] * 3, maxlen=3)
    enabled_index = 0

    # search sequencer
    frame_active = False
    running = False
    pass_index = 0
    step = 0
    height = 1
    row_base = 0
    reference_base = 0
    block_row = 0
    block_column = 0
    block_last_row = False
    rows_ready = False
    row_settling = False
    window_valid = False
    window_group = 0
    window_slot = 0
    window_column = 0
    reference_valid = False
    reference_slot = 0
    block_number = 0
    block_starts = []
    searched = collections.deque()
    consensus_due = {}

    # descriptor queue and patch reader
    descriptor_queue = collections.deque()
    descriptor_push = None
    phase = "idle"
    current = None
    exposure_index = 0
    row_index = 0
    request_row = False
    request_record = False
    request_last = False
    request = None
    committed = 0
    row_room = False
    record_room = False
    release_pending = False
    rows_released_alt = 0
    rows_released_ref = 0

    # read issue registers
    alt_issue = [set(), set(), set()]
    ref_issue = set()
    no_reads = [set(), set(), set()]

    # output FIFO and output register
    write_count = 0
    read_count = 0
    fifo_due = {}
    fifo_write = 0
    m_tvalid = False
    beats_sent = 0
    record_cycles = []
    fills = []

    cycle = 0
    while cycle < max_cycles:
        if source_index >= beat_total and len(record_cycles) >= block_total and not m_tvalid:
            break
        ready = sink_ready(cycle)
        enable = ready_history[0]

        # source
        if not source_valid and source_index < beat_total and not source_gap(cycle):
            source_valid = True
        if 1 <= source_index < beat_total and not tready:
            tready_low.append(cycle)
        transfer = source_valid and tready

        # search and patch requests
        take = start = block_end = grant = descriptor_take = False
        if enable:
            take = not frame_active and len(frame_queue) != 0
            start = (frame_active and not running and not row_settling and rows_ready
                     and len(descriptor_queue) < 2)
            pass_end = running and step == PASS_STEPS - 1
            block_end = pass_end and pass_index == 2
            if start:
                next_running, next_pass, next_step = True, 0, 0
            elif block_end:
                next_running, next_pass, next_step = False, pass_index, step
            elif pass_end:
                next_running, next_pass, next_step = True, pass_index + 1, 0
            elif running:
                next_running, next_pass, next_step = True, pass_index, step + 1
            else:
                next_running, next_pass, next_step = False, pass_index, step

            patch_ready = (request_row and row_room) or (request_record and record_room)
            if request_record:
                grant = patch_ready
            elif request_row:
                if request["from_reference"]:
                    conflict = reference_valid
                else:
                    conflict = window_valid and window_group == request["group"]
                grant = patch_ready and not conflict
            descriptor_take = phase == "idle" and len(descriptor_queue) != 0

        # admission
        admit = False
        admit_row_end = False
        head = input_fifo[0] if input_fifo else None
        if head is not None:
            if head[0] == "config":
                admit = True
            else:
                exposure = head[1]
                buffer = buffers[exposure]
                if config.credits:
                    room = beat_count % 2 == 1 or all(buffer.credit_available[b]
                                                      for b in credit_banks(buffer, beat_count // 2))
                else:
                    room = buffer.room
                admit = ((beat_count != 0 or slot_free[exposure]) and room
                         and (not head[2] or len(frame_queue) != FRAME_QUEUE_DEPTH))
                admit_row_end = admit and beat_count == ROW_BEATS - 1

        # output register
        fifo_fill = (write_count - read_count) & FIFO_COUNT_MASK
        fills.append(fifo_fill)
        fifo_read = fifo_fill != 0 and (not m_tvalid or ready)
        if m_tvalid and ready:
            if beats_sent % BLOCK_BEATS == BLOCK_BEATS - 1:
                record_cycles.append(cycle)
            beats_sent += 1
        if not m_tvalid or ready:
            m_tvalid = fifo_fill != 0
        read_count_before = read_count
        read_count = (read_count + fifo_read) & FIFO_COUNT_MASK

        if trace is not None:
            trace.append((cycle, int(tready), int(admit), tuple("".join(map(str, buffer.count)) for buffer in buffers),
                          tuple(buffer.rows_written for buffer in buffers), int(start), int(grant), fifo_fill))

        # line buffers
        written_before = [buffer.rows_written for buffer in buffers]
        alt_busy = alt_issue if enable else no_reads
        ref_busy = ref_issue if enable else set()
        for exposure, buffer in enumerate(buffers):
            push = pushes.pop((cycle, exposure), None)
            busy = ref_busy if exposure == 0 else alt_busy[exposure - 1]
            buffer.step(busy, push is not None, push == ROW_BEATS - 1)

        # credits
        if config.credits:
            for exposure, buffer in enumerate(buffers):
                mine = admit and head[0] == "pixel" and head[1] == exposure
                update_credits(buffer, mine and beat_count % 2 == 0, beat_count // 2, mine and admit_row_end)

        # input stage registers
        fifo_count_next = len(input_fifo) + port_valid - admit
        if admit:
            input_fifo.popleft()
            if head[0] == "config":
                if head[1] == HEIGHT_ADDRESS:
                    shadow_height = head[2] & 0xFF
            else:
                if beat_count % 2 == 1:
                    pushes[(cycle + config.push_delay, head[1])] = beat_count
                if head[2]:
                    frame_queue.append(shadow_height or 1)
                beat_count = (beat_count + 1) % ROW_BEATS
        for exposure in range(4):
            slots = REFERENCE_SLOTS if exposure == 0 else ALTERNATE_SLOTS
            released = released_ref if exposure == 0 else released_alt
            distance = (row_count[exposure] - released) & COUNT_MASK
            advance = admit_row_end and head[1] == exposure
            slot_free[exposure] = (distance + 1 if advance else distance) < slots
            row_count[exposure] = (row_count[exposure] + advance) & COUNT_MASK
        released_alt = rows_released_alt
        released_ref = rows_released_ref
        if port_valid:
            input_fifo.append(port_beat)
        port_valid = transfer
        port_beat = beats[source_index] if transfer else None
        if transfer:
            source_index += 1
            source_valid = False
        tready = fifo_count_next <= INPUT_FIFO_DEPTH - 2

        # output FIFO and descriptor queue writes, on the L4 edge after their enabled cycle
        write_count = (write_count + fifo_write) & FIFO_COUNT_MASK
        fifo_write = 0
        if descriptor_push is not None:
            descriptor_queue.append(descriptor_push)
            descriptor_push = None

        # read side, on enabled cycles only
        if enable:
            fifo_write = fifo_due.pop(enabled_index, 0)
            descriptor_push = consensus_due.pop(enabled_index, None)

            # search
            if start:
                block_starts.append(cycle)
                searched.append(dict(row_base=row_base, reference_base=reference_base, block_row=block_row,
                                     column=block_column, last_row=block_last_row,
                                     descriptor=workload.descriptor(block_number)))
                block_number += 1
            if running and pass_index == 2 and step == REFERENCE_STEPS - 1:
                consensus_due[enabled_index + CONSENSUS_DELAY] = searched.popleft()

            # issue registers for the next cycle's reads
            alt_next = [set(), set(), set()]
            ref_next = set()
            if window_valid:
                alt_next[window_group] = alternate_banks(window_first_word(window_column), window_slot, 5)
            if reference_valid:
                ref_next = reference_banks(3 * window_column, reference_slot)
            if grant and not request_record:
                if request["from_reference"]:
                    ref_next = reference_banks(3 * request["column"], request["slot"])
                else:
                    alt_next[request["group"]] = alternate_banks(
                        patch_first_word(request["column"], request["dx"]), request["slot"], 4)
            alt_issue = alt_next
            ref_issue = ref_next
            if grant:
                fifo_due[enabled_index + PATCH_WRITE_DELAY] = 1 if request_record else 2

            # next search request
            if next_running:
                row_offset = clamp_offset(next_step - 4, block_row == 0, block_last_row)
                window_group = next_pass
                window_slot = (row_base + row_offset) % ALTERNATE_SLOTS
                window_column = block_column
                reference_slot = (reference_base + next_step) % REFERENCE_SLOTS
            window_valid = next_running
            reference_valid = next_running and next_step < REFERENCE_STEPS

            # sequencer state
            rows_ready = (is_written(written_before[0], row_base + 15)
                          and all(is_written(written_before[e],
                                             row_base + (15 if block_last_row else 18)) for e in (1, 2, 3)))
            row_settling = take or (block_end and block_column == 7)
            if take:
                height = frame_queue.popleft()
                frame_active = True
                block_row = 0
                block_column = 0
                block_last_row = height == 1
            if block_end:
                if block_column == 7:
                    if block_last_row:
                        frame_active = False
                    block_last_row = block_row + 2 == height
                    block_row = (block_row + 1) & 0xFF
                    row_base = (row_base + 16) & COUNT_MASK
                    reference_base = (reference_base + 16) % REFERENCE_SLOTS
                block_column = (block_column + 1) % 8
            running, pass_index, step = next_running, next_pass, next_step

            # patch reader
            committed_next = (committed + ((1 if request_record else 2) if grant else 0)) & FIFO_COUNT_MASK
            occupancy_next = (committed_next - read_count_before) & FIFO_COUNT_MASK
            patch_advance = phase == "load" or (phase == "rows" and grant and not request_last)
            last_granted = grant and request_last
            if release_pending:
                rows_released_ref = (current["row_base"] + 16) & COUNT_MASK
                rows_released_alt = (current["row_base"] + (16 if current["last_row"] else 12)) & COUNT_MASK
            release_pending = phase == "record" and grant and current["column"] == 7
            if patch_advance:
                descriptor = current["descriptor"]
                accept = descriptor.accept[exposure_index]
                if accept:
                    offset = clamp_offset(row_index + descriptor.dy[exposure_index], current["block_row"] == 0,
                                          current["last_row"])
                    slot = (current["row_base"] + offset) % ALTERNATE_SLOTS
                else:
                    slot = (current["reference_base"] + row_index) % REFERENCE_SLOTS
                request = dict(from_reference=not accept, group=exposure_index, slot=slot,
                               column=current["column"], dx=descriptor.dx[exposure_index])
                request_last = exposure_index == 2 and row_index == 15
                if request_last:
                    exposure_index = 0
                elif row_index == 15:
                    exposure_index += 1
                row_index = (row_index + 1) % 16
            if phase == "idle":
                if descriptor_take:
                    current = descriptor_queue.popleft()
                    phase = "load"
            elif phase == "load":
                phase = "rows"
                request_row = True
            elif phase == "rows":
                if last_granted:
                    phase = "record"
                    request_row = False
                    request_record = True
            elif phase == "record":
                if grant:
                    phase = "idle"
                    request_record = False
            committed = committed_next
            row_room = occupancy_next <= config.fifo_beats - 3
            record_room = occupancy_next <= config.fifo_beats - 1
            enabled_index += 1

        ready_history.append(ready)
        cycle += 1

    # figures
    steady = record_cycles[STEADY_FIRST_RECORD:] if len(record_cycles) > STEADY_FIRST_RECORD + 1 else record_cycles
    if len(steady) >= 2:
        span = steady[-1] - steady[0]
        cycles_per_block = span / (len(steady) - 1)
        window = fills[steady[0]:steady[-1] + 1]
    else:
        cycles_per_block = float("nan")
        window = fills
    return Result(
        cycles=cycle,
        queue_peak=[buffer.peak for buffer in buffers],
        queue_demand=[buffer.demand for buffer in buffers],
        tready_low=tready_low,
        fifo_fill_min=min(window) if window else 0,
        fifo_fill_max=max(fills) if fills else 0,
        cycles_per_block=cycles_per_block,
        drain_cycles_per_block=(record_cycles[-1] - record_cycles[-8]) / 7 if len(record_cycles) >= 8 else float("nan"),
        block_starts=block_starts,
        record_cycles=record_cycles,
        finished=len(record_cycles) >= block_total and source_index >= beat_total,
        overflow=any(buffer.overflow for buffer in buffers),
    )


# bench cases
def read_hex(path):
    return [int(line, 16) for line in pathlib.Path(path).read_text().split()]


def case_stimulus(folder):
    beats = []
    for value in read_hex(pathlib.Path(folder) / "stimulus.hex"):
        user = (value >> 97) & 0xF
        data = value & ((1 << 96) - 1)
        if user & 0x4:
            beats.append(("config", data & 0xFF, (data >> 32) & 0xFFFFFFFF))
        else:
            beats.append(("pixel", user & 0x3, bool(user & 0x8)))
    return beats


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def case_descriptors(folder):
    descriptors = []
    for value in read_hex(pathlib.Path(folder) / "expected.hex"):
        if not (value >> 96) & 1:
            continue
        fields = [(value >> (28 * a)) & ((1 << 28) - 1) for a in range(3)]
        descriptors.append(Descriptor(
            accept=tuple(bool(field >> 27 & 1) for field in fields),
            dx=tuple(signed(field >> 20 & 0xF, 4) for field in fields),
            dy=tuple(signed(field >> 24 & 0x7, 3) for field in fields)))
    return descriptors


def bench_case(folder):
    return Workload(beats=case_stimulus(folder), descriptors=case_descriptors(folder))


# worst-case sweep
ORDERS = list(itertools.permutations(range(4)))
ACCEPTS = {
    "rejected": REJECT_ALL,
    "accepted": Descriptor((True,) * 3, (0, 0, 0), (0, 0, 0)),
    "accepted -4,-5": Descriptor((True,) * 3, (-5, -5, -5), (-4, -4, -4)),
    "accepted +3,+4": Descriptor((True,) * 3, (4, 4, 4), (3, 3, 3)),
}
SINKS = {
    "ready": None,
    "1 in 66": lambda cycle: cycle % 66 != 65,
    "8 in 256": lambda cycle: cycle % 256 >= 8,
}
SWEEP_FRAMES = (3, 1, 2)


@dataclasses.dataclass(frozen=True)
class Case:
    even_order: tuple
    odd_order: tuple
    accept: str = "rejected"
    frames: tuple = SWEEP_FRAMES
    sink: str = "ready"

    def workload(self):
        beats = []
        for height in self.frames:
            beats += frame_beats(height, [self.even_order, self.odd_order])
        return Workload(beats=beats, default_descriptor=ACCEPTS[self.accept], sink_ready=SINKS[self.sink])

    def label(self):
        orders = "".join(map(str, self.even_order)) + "/" + "".join(map(str, self.odd_order))
        return f"{orders} {self.accept} frames {','.join(map(str, self.frames))} sink {self.sink}"


def run_case(arguments):
    config, case = arguments
    result = simulate(config, case.workload())
    return case, config, result


def run_all(jobs, workers):
    if workers <= 1:
        return [run_case(job) for job in jobs]
    import multiprocessing
    with multiprocessing.Pool(workers) as pool:
        return pool.map(run_case, jobs, chunksize=4)


def smallest_depth(base, cases, group, workers, largest=16):
    """Smallest depth of `group` ("reference" or "alternate") that keeps s_axis_tready high in every case,
    with the other group made large."""
    low = base.reserved_words
    high = largest
    while high - low > 1:
        middle = (low + high) // 2
        if group == "reference":
            config = dataclasses.replace(base, reference_depth=middle, alternate_depth=largest)
        else:
            config = dataclasses.replace(base, reference_depth=largest, alternate_depth=middle)
        results = run_all([(config, case) for case in cases], workers)
        if all(result.tready_low_cycles == 0 and result.finished for _, _, result in results):
            high = middle
        else:
            low = middle
    return high


def sweep(base, workers):
    report = {}

    # every pair of row orders, screened with large queues
    wide = dataclasses.replace(base, reference_depth=16, alternate_depth=16)
    cases = [Case(even, odd, accept) for even in ORDERS for odd in ORDERS for accept in ("rejected", "accepted")]
    screened = run_all([(wide, case) for case in cases], workers)
    demand = {case: result.queue_demand for case, _, result in screened}
    worst_reference = sorted(cases, key=lambda case: -demand[case][0])[:24]
    worst_alternate = sorted(cases, key=lambda case: -max(demand[case][1:]))[:24]
    report["demand"] = (max(d[0] for d in demand.values()), max(max(d[1:]) for d in demand.values()))
    report["worst"] = (worst_reference[0].label(), worst_alternate[0].label())

    # the worst orders under the other accept patterns, frame mixes and sinks
    extra = []
    for case in worst_reference[:4] + worst_alternate[:4]:
        for accept in ACCEPTS:
            for frames in (SWEEP_FRAMES, (1, 1, 1, 1), (2, 2, 2)):
                for sink in SINKS:
                    extra.append(Case(case.even_order, case.odd_order, accept, frames, sink))
    extra = list(dict.fromkeys(extra))

    # smallest depths
    reference = smallest_depth(base, worst_reference + extra, "reference", workers)
    alternate = smallest_depth(base, worst_alternate + extra, "alternate", workers)
    report["smallest"] = (reference, alternate)

    # every case at the smallest pair and at the configured depths
    everything = list(dict.fromkeys(cases + extra))
    for name, config in (("smallest", dataclasses.replace(base, reference_depth=reference, alternate_depth=alternate)),
                         ("configured", base)):
        results = run_all([(config, case) for case in everything], workers)
        report[name + " cases"] = len(results)
        report[name + " low"] = sum(result.tready_low_cycles for _, _, result in results)
        report[name + " failing"] = [case.label() for case, _, result in results
                                     if result.tready_low_cycles or not result.finished]
        report[name + " overflow"] = any(result.overflow for _, _, result in results)
        report[name + " peaks"] = [max(result.queue_peak[0] for _, _, result in results),
                                   max(max(result.queue_peak[1:]) for _, _, result in results)]
        report[name + " cycles per block"] = max(result.cycles_per_block for _, _, result in results)

    # margin: the depths one below the configured ones, on the worst cases
    targeted = list(dict.fromkeys(worst_reference + worst_alternate + extra))
    for group in ("reference", "alternate"):
        depth = (base.reference_depth if group == "reference" else base.alternate_depth)
        config = dataclasses.replace(base, **{group + "_depth": depth - 1})
        results = run_all([(config, case) for case in targeted], workers)
        report[f"{group} one less low"] = sum(result.tready_low_cycles for _, _, result in results)
    return report


def fifo_study(base, workers):
    """Output FIFO under the all-rejected case, for several FIFO depths and sinks."""
    rows = []
    jobs = []
    for beats in (8, 12, 16, 20, 24, 28, 32):
        for sink in SINKS:
            config = dataclasses.replace(base, fifo_beats=beats)
            jobs.append((config, Case((1, 2, 3, 0), (0, 1, 2, 3), "rejected", (4,), sink)))
    for case, config, result in run_all(jobs, workers):
        rows.append((config.fifo_beats, case.sink, result.fifo_fill_max, result.cycles_per_block,
                     result.drain_cycles_per_block, result.tready_low_cycles))
    return rows


# bench data points
BENCH_POINTS = ((4, 4), (8, 4), (6, 6), (8, 5), (7, 6), (8, 6), (10, 8))


def bench_table(cases_folder, base):
    rows = []
    for case in ("workload", "exposure_order"):
        workload = bench_case(pathlib.Path(cases_folder) / case)
        for reference, alternate in BENCH_POINTS:
            config = dataclasses.replace(base, reference_depth=reference, alternate_depth=alternate)
            result = simulate(config, workload)
            rows.append((case, reference, alternate, result.tready_low_cycles,
                         int(np.ceil(result.cycles_per_block)), result.queue_peak))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=("bench", "sweep", "fifo"))
    parser.add_argument("--input-side", choices=sorted(INPUT_SIDES), default="credits")
    parser.add_argument("--reference-depth", type=int)
    parser.add_argument("--alternate-depth", type=int)
    parser.add_argument("--cases", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--workers", type=int, default=8)
    arguments = parser.parse_args()

    base = INPUT_SIDES[arguments.input_side]
    if arguments.reference_depth:
        base = dataclasses.replace(base, reference_depth=arguments.reference_depth)
    if arguments.alternate_depth:
        base = dataclasses.replace(base, alternate_depth=arguments.alternate_depth)
    print(f"# {base}")

    if arguments.command == "bench":
        for case, reference, alternate, low, cycles, peaks in bench_table(arguments.cases, base):
            print(f"{case:15s} {reference:2d}/{alternate:<2d} tready low {low:4d}  cycles/block {cycles}  peaks {peaks}")
    elif arguments.command == "sweep":
        for key, value in sweep(base, arguments.workers).items():
            print(f"{key}: {value}")
    else:
        print("fifo  sink      fill max  cycles/block  last block row  tready low")
        for beats, sink, high, cycles, drain, tready_low in fifo_study(base, arguments.workers):
            print(f"{beats:4d}  {sink:9s} {high:8d}  {cycles:12.1f}  {drain:14.1f}  {tready_low:10d}")


if __name__ == "__main__":
    sys.exit(main())
