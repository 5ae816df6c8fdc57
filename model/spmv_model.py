"""Reference model of Mealhada-SPMV: exact results, error bits and the cycle count of a case."""

from collections import deque
from dataclasses import dataclass, field

from spmv_fp import fadd, fmul

LANES = 8
CHUNKS = 4
BANKS = 8
BANK_WORDS = 256
X_BEATS = 256
DEPTH = 6
ROWS_PER_GROUP = CHUNKS * LANES
OFFSET_LIMIT = BANKS * BANK_WORDS
LANE_LATENCY = 9
DRAIN_LATENCY = 2

ERROR_FORMAT = 1 << 2
ERROR_OFFSET_RANGE = 1 << 3
ERROR_DUPLICATE = 1 << 4
ERROR_X_FORMAT = 1 << 5


# Readings of the specification
#
# Details that the specification leaves open are settled here, in one place, so that a changed
# reading changes the model and the cases together.
class Reading:
    # the duplicate error looks at all 256 written flags, rows at or above WINDOW_ROWS included
    DUPLICATE_ABOVE_WINDOW_ROWS = True
    # the peak span counts dropped beats as slot time, only header beats are taken off
    PEAK_SUBTRACTS_DROPPED_BEATS = False
    # the peak span includes both the first and the last slot beat handshake
    PEAK_SPAN_INCLUSIVE = True


@dataclass(frozen=True)
class Beat:
    data: int
    last: bool


def lane_field(data, lane):
    return (data >> (32 * lane)) & 0xFFFFFFFF


@dataclass(frozen=True)
class LaneWork:
    active: bool
    first: bool
    last: bool
    row: int
    value: int
    offset: int

    @property
    def bank(self):
        return self.offset % BANKS

    @property
    def word(self):
        return (self.offset // BANKS) % BANK_WORDS


@dataclass
class DecodedBeat:
    kind: str
    last: bool = False
    chunk: int = 0
    slot: int = 0
    lanes: tuple = ()

    @property
    def active_mask(self):
        return sum(1 << i for i, work in enumerate(self.lanes) if work.active)

    @property
    def ending_lanes(self):
        return [i for i, work in enumerate(self.lanes) if work.active and work.last]


# Window splitting

def split_x_loads(x_beats):
    """Each LOAD takes beats up to and including the next TLAST."""
    loads = []
    current = []
    for beat in x_beats:
        current.append(beat)
        if beat.last:
            loads.append(current)
            current = []
    if current:
        raise ValueError("x stream ends without TLAST")
    return loads


def group_count(window_rows):
    return (window_rows + ROWS_PER_GROUP - 1) // ROWS_PER_GROUP


def split_matrix_windows(matrix_beats, window_rows_list):
    """The matrix port takes exactly G TLAST handshakes per window."""
    windows = []
    position = 0
    for window_rows in window_rows_list:
        remaining = group_count(window_rows)
        start = position
        while remaining:
            if position >= len(matrix_beats):
                raise ValueError("matrix stream ends inside a window")
            if matrix_beats[position].last:
                remaining -= 1
            position += 1
        windows.append(matrix_beats[start:position])
    if position != len(matrix_beats):
        raise ValueError("matrix beats left over after the last window")
    return windows


# x banks

class XBanks:

    def __init__(self):
        self.words = [[None] * BANK_WORDS for _ in range(BANKS)]

    def load(self, beats):
        """Write one LOAD's beats and return its error bits."""
        errors = 0
        for index, beat in enumerate(beats):
            if index < X_BEATS:
                for bank in range(BANKS):
                    self.words[bank][index] = lane_field(beat.data, bank)
            if beat.last and index != X_BEATS - 1:
                errors |= ERROR_X_FORMAT
        return errors

    def read(self, offset):
        entry = self.words[offset % BANKS][(offset // BANKS) % BANK_WORDS]
        if entry is None:
            raise ValueError(f"x entry {offset} read before any load wrote it")
        return entry


# Chunk decoder

class ChunkDecoder:

    def __init__(self):
        self.beat_in_group = 0
        self.lengths = [[0] * LANES for _ in range(CHUNKS)]
        self.rows = [[0] * LANES for _ in range(CHUNKS)]
        self.longest = 0
        self.errors = 0

    def take(self, beat):
        index = self.beat_in_group
        if index < CHUNKS:
            decoded = self.take_header(index, beat)
        elif index - CHUNKS < CHUNKS * self.longest:
            decoded = self.take_slot(index - CHUNKS, beat)
        else:
            decoded = DecodedBeat("dropped")
            self.errors |= ERROR_FORMAT

        decoded.last = beat.last
        if beat.last:
            self.beat_in_group = 0
        else:
            self.beat_in_group += 1
        return decoded

    def take_header(self, chunk, beat):
        for lane in range(LANES):
            word = lane_field(beat.data, lane)
            self.lengths[chunk][lane] = word & 0xFFFF
            self.rows[chunk][lane] = (word >> 16) & 0xFF
        if chunk == CHUNKS - 1:
            self.longest = max(max(lengths) for lengths in self.lengths)

        # early TLAST on a header beat
        if beat.last and (chunk < CHUNKS - 1 or self.longest > 0):
            self.errors |= ERROR_FORMAT
        return DecodedBeat("header", chunk=chunk)

    def take_slot(self, slot_beat, beat):
        chunk = slot_beat % CHUNKS
        slot = slot_beat // CHUNKS
        lanes = []
        for lane in range(LANES):
            word = lane_field(beat.data, lane)
            length = self.lengths[chunk][lane]
            active = slot < length
            offset = word >> 16
            if active and offset >= OFFSET_LIMIT:
                self.errors |= ERROR_OFFSET_RANGE
            lanes.append(LaneWork(
                active=active,
                first=slot == 0,
                last=slot == length - 1,
                row=self.rows[chunk][lane],
                value=word & 0xFFFF,
                offset=offset % OFFSET_LIMIT,
            ))

        # early TLAST on a slot beat
        if beat.last and slot_beat < CHUNKS * self.longest - 1:
            self.errors |= ERROR_FORMAT
        return DecodedBeat("slot", chunk=chunk, slot=slot, lanes=tuple(lanes))


# Bank conflicts

def issue_schedule(active_mask, lanes):
    """Served lane masks of one slot, one per ISS cycle."""
    pending = active_mask
    schedule = []
    while True:
        served = 0
        claimed = {}
        for lane in range(LANES):
            if not pending >> lane & 1:
                continue
            work = lanes[lane]
            word = claimed.setdefault(work.bank, work.word)
            if word == work.word:
                served |= 1 << lane
        schedule.append(served)
        pending &= ~served
        if not pending:
            return schedule


# Lane arithmetic

class LaneArithmetic:

    def __init__(self, banks):
        self.banks = banks
        self.accumulators = [[0] * CHUNKS for _ in range(LANES)]

    def take(self, decoded):
        """Accumulate one slot beat and return the finished rows as (lane, row, sum)."""
        finished = []
        for lane, work in enumerate(decoded.lanes):
            if not work.active:
                continue
            product = fmul(work.value, self.banks.read(work.offset))
            base = 0 if work.first else self.accumulators[lane][decoded.chunk]
            total = fadd(base, product)
            self.accumulators[lane][decoded.chunk] = total
            if work.last:
                finished.append((lane, work.row, total))
        return finished


# Result buffer

@dataclass
class WindowResult:
    window_rows: int
    writes: list = field(default_factory=lambda: [[] for _ in range(BANK_WORDS)])
    errors: int = 0
    stalls: int = 0
    nonzeros: int = 0
    decoded: list = field(default_factory=list)

    def write(self, row, value):
        if self.writes[row] and (Reading.DUPLICATE_ABOVE_WINDOW_ROWS or row < self.window_rows):
            self.errors |= ERROR_DUPLICATE
        self.writes[row].append(value)

    def candidates(self, row):
        values = []
        for value in self.writes[row] or [0]:
            if value not in values:
                values.append(value)
        return values

    def result_beats(self):
        """(value candidates, written more than once, TLAST) for every drained row."""
        beats = []
        for row in range(self.window_rows):
            beats.append((self.candidates(row), len(self.writes[row]) > 1, row == self.window_rows - 1))
        return beats


# Whole case, functional

@dataclass
class CaseResult:
    windows: list
    errors: int
    stalls: int
    nonzeros: int
    cycles: int = 0
    peak: float = 0.0
    credit_holds: int = 0
    timing: object = None


def evaluate_case(x_beats, matrix_beats, window_rows_list, depth=DEPTH, with_cycles=True):
    """Exact results of every window and, when asked, the cycle count of the case run back to back."""
    loads = split_x_loads(x_beats)
    if len(loads) < len(window_rows_list):
        raise ValueError("fewer x loads than windows")
    matrix_windows = split_matrix_windows(matrix_beats, window_rows_list)

    banks = XBanks()
    windows = []
    errors = 0
    for load, beats, window_rows in zip(loads, matrix_windows, window_rows_list):
        result = WindowResult(window_rows)
        result.errors |= banks.load(load)

        decoder = ChunkDecoder()
        arithmetic = LaneArithmetic(banks)
        for beat in beats:
            decoded = decoder.take(beat)
            result.decoded.append(decoded)
            if decoded.kind != "slot":
                continue
            result.nonzeros += bin(decoded.active_mask).count("1")
            result.stalls += len(issue_schedule(decoded.active_mask, decoded.lanes)) - 1
            for _, row, total in arithmetic.take(decoded):
                result.write(row, total)
        result.errors |= decoder.errors

        errors |= result.errors
        windows.append(result)

    case = CaseResult(
        windows=windows,
        errors=errors,
        stalls=sum(window.stalls for window in windows),
        nonzeros=sum(window.nonzeros for window in windows),
    )
    if with_cycles:
        timing = CycleModel(loads, windows, depth=depth)
        timing.run()
        if timing.stalls != case.stalls:
            raise AssertionError("cycle model and slot count disagree on STALLS")
        case.timing = timing
        case.cycles = timing.cycle_count
        case.peak = timing.peak
        case.credit_holds = timing.credit_holds
    return case


# Cycle model

IDLE, LOAD, WAIT, MATRIX = "IDLE", "LOAD", "WAIT", "MATRIX"
FREE, FILLING, FULL, DRAINING = "FREE", "FILLING", "FULL", "DRAINING"


@dataclass
class IssueSlot:
    decoded: DecodedBeat
    pending: int


@dataclass
class ResultBufferState:
    state: str = FREE
    window: int = -1
    matrix_end: int = -1


class CycleModel:
    """Cycle-stepped model of the numbered cycle rules, every TVALID and TREADY held high."""

    def __init__(self, loads, windows, depth=DEPTH):
        self.loads = loads
        self.windows = windows
        self.depth = depth

        # matrix stream in beat order, with its decoded form
        self.matrix_stream = []
        for window in windows:
            self.matrix_stream.extend(window.decoded)

        self.cycle = 0
        self.phase = LOAD
        self.window = 0
        self.x_position = 0
        self.matrix_position = 0
        self.tlast_count = 0

        self.input_buffer = deque()
        self.decode_slot = None
        self.issue_slot = None
        self.credits = [depth] * LANES
        self.fifos = [deque() for _ in range(LANES)]
        self.pointer = 0
        self.buffers = [ResultBufferState(), ResultBufferState()]

        self.drain_buffer = None
        self.drain_row = 0
        self.next_drain_window = 0
        self.result_cycles = []

        self.stalls = 0
        self.credit_holds = 0
        self.matrix_handshakes = []
        self.x_handshakes = []
        self.decode_pops = []
        self.writer_pops = []
        self.issue_trace = []
        self.events = []

    def window_rows(self, window):
        return self.windows[window].window_rows

    def total_results(self):
        return sum(window.window_rows for window in self.windows)

    # Writer
    def writer_step(self):
        for step in range(LANES):
            lane = (self.pointer + step) % LANES
            fifo = self.fifos[lane]
            if fifo and fifo[0] <= self.cycle:
                fifo.popleft()
                self.writer_pops.append((self.cycle, lane))
                self.pointer = (lane + 1) % LANES
                return lane
        return None

    # ISS
    def issue_step(self):
        if self.issue_slot is None:
            return 0, True
        decoded = self.issue_slot.decoded
        served = issue_schedule(self.issue_slot.pending, decoded.lanes)[0]
        self.issue_trace.append((self.cycle, decoded, served))
        all_served = served == self.issue_slot.pending
        if not all_served:
            self.stalls += 1
        for lane in decoded.ending_lanes:
            if served >> lane & 1:
                self.fifos[lane].append(self.cycle + LANE_LATENCY)
        return served, all_served

    def step(self):
        k = self.cycle
        credits_now = list(self.credits)
        tlast_count_now = self.tlast_count
        buffer_count = len(self.input_buffer)
        decode_now = self.decode_slot
        issue_now = self.issue_slot

        popped_lane = self.writer_step()
        served, issue_done = self.issue_step()

        # DEC to ISS
        moved = False
        if decode_now is not None and issue_done:
            if all(credits_now[lane] > 0 for lane in decode_now.ending_lanes):
                moved = True
            else:
                self.credit_holds += 1
        if moved:
            self.issue_slot = IssueSlot(decode_now, decode_now.active_mask)
            for lane in decode_now.ending_lanes:
                self.credits[lane] -= 1
        elif issue_now is not None:
            if issue_done:
                self.issue_slot = None
            else:
                self.issue_slot = IssueSlot(issue_now.decoded, issue_now.pending & ~served)
        if popped_lane is not None:
            self.credits[popped_lane] += 1

        # IN to DEC
        if decode_now is None or moved:
            self.decode_slot = None
            if buffer_count:
                decoded = self.input_buffer.popleft()
                self.decode_pops.append((k, decoded))
                if decoded.kind == "slot":
                    self.decode_slot = decoded

        # matrix port
        groups = group_count(self.window_rows(self.window)) if self.window < len(self.windows) else 0
        if (self.phase == MATRIX and tlast_count_now < groups and buffer_count < 2
                and self.matrix_position < len(self.matrix_stream)):
            decoded = self.matrix_stream[self.matrix_position]
            self.input_buffer.append(decoded)
            self.matrix_handshakes.append((k, decoded.kind))
            if decoded.last:
                self.tlast_count += 1
            self.matrix_position += 1

        next_phase = self.phase

        # x port
        if self.phase == LOAD and self.window < len(self.windows):
            load = self.loads[self.window]
            beat = load[self.x_position]
            self.x_handshakes.append(k)
            self.x_position += 1
            if beat.last:
                next_phase = WAIT
                self.x_position = 0

        # WAIT to MATRIX
        if self.phase == WAIT:
            buffer = self.buffers[self.window % 2]
            if buffer.state == FREE and all(count == self.depth for count in credits_now):
                next_phase = MATRIX
                buffer.state = FILLING
                buffer.window = self.window
                self.tlast_count = 0
                self.events.append((k + 1, "matrix", self.window))

        # MATRIX end
        if (self.phase == MATRIX and tlast_count_now == groups and buffer_count == 0
                and decode_now is None and issue_now is None):
            self.buffers[self.window % 2].matrix_end = k
            self.events.append((k, "matrix end", self.window))
            self.window += 1
            next_phase = LOAD if self.window < len(self.windows) else IDLE

        # FULL
        states_now = [buffer.state for buffer in self.buffers]
        for buffer in self.buffers:
            if (buffer.state == FILLING and 0 <= buffer.matrix_end < k
                    and all(count == self.depth for count in credits_now)):
                buffer.state = FULL
                self.events.append((k + 1, "full", buffer.window))

        # drain
        self.drain_step(k, states_now)

        self.phase = next_phase
        self.cycle += 1

    def drain_step(self, k, states_now):
        if self.drain_buffer is not None:
            buffer = self.buffers[self.drain_buffer]
            self.result_cycles.append(k + DRAIN_LATENCY)
            self.drain_row += 1
            if self.drain_row == self.window_rows(buffer.window):
                buffer.state = FREE
                buffer.matrix_end = -1
                self.drain_buffer = None
            return
        if self.next_drain_window >= len(self.windows):
            return
        index = self.next_drain_window % 2
        buffer = self.buffers[index]
        if states_now[index] == FULL and buffer.window == self.next_drain_window:
            buffer.state = DRAINING
            self.drain_buffer = index
            self.drain_row = 0
            self.next_drain_window += 1
            self.events.append((k + 1, "drain", buffer.window))

    def run(self, limit=10_000_000):
        total = self.total_results()
        while len(self.result_cycles) < total:
            if self.cycle >= limit:
                raise RuntimeError("cycle model did not finish")
            self.step()

    @property
    def cycle_count(self):
        return self.result_cycles[-1] - self.x_handshakes[0] + 1

    @property
    def peak(self):
        slot_cycles = [cycle for cycle, kind in self.matrix_handshakes if kind == "slot"]
        if not slot_cycles:
            return 0.0
        first, last = slot_cycles[0], slot_cycles[-1]
        removed = ("header", "dropped") if Reading.PEAK_SUBTRACTS_DROPPED_BEATS else ("header",)
        taken_off = sum(1 for cycle, kind in self.matrix_handshakes if first <= cycle <= last and kind in removed)
        nonzeros = sum(window.nonzeros for window in self.windows)
        span = last - first + (1 if Reading.PEAK_SPAN_INCLUSIVE else 0)
        return nonzeros / (span - taken_off)
