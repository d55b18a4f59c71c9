# Glaslyn-VIU reference model

import json
import math
import os
from dataclasses import dataclass, field

# Line geometry
COLUMNS = 4096
OVERLAP = 128
OUTPUT_COLUMNS = COLUMNS - 2 * OVERLAP
FIRST_TARGET = OVERLAP
LAST_TARGET = COLUMNS - OVERLAP - 1
FLUSH_CYCLES = 32
LINE_CYCLES = 2 * COLUMNS + FLUSH_CYCLES
LATENCY = 280

# Arithmetic limits
MAX_DISPARITY = 2048
MAX_WEIGHT = 127
MAX_COLOUR = 1023
COUNTER_MAX = 0xFFFF

# Clock periods of the speed grade
# The design description lists the core clock first.
DESIGN = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'design.json')


def read_periods(path=DESIGN):
    with open(path) as handle:
        clocks = json.load(handle)['clocks']
    apb = next(clock for clock in clocks if clock['port'] == 'apb_pclk_in')
    return clocks[0]['period_ns'], apb['period_ns']


CORE_PERIOD_NS, APB_PERIOD_NS = read_periods()

# Crossing and reset timing
# A write ends at most four APB cycles after its cycle in ops.txt, and a COMMIT is loaded at the first frame start
# 2 us after that. The sum is rounded up to a hundred core cycles.
APB_PERIOD = APB_PERIOD_NS / CORE_PERIOD_NS
ACCESS_CYCLES = 28
COMMIT_DELAY = 100 * math.ceil((2000.0 + 4 * APB_PERIOD_NS) / CORE_PERIOD_NS / 100)
COMMIT_GUARD = 50
QUEUE_GAP = 200
RESET_IGNORE = 64
RESET_SETTLE = 100
DROPPED_LOAD = 20
STATUS_SETTLE = 150
STATUS_LEAD = 30

# Register map
ID_VALUE = 0x56495501
ID = 0x000
FACTOR_START = 0x004
FACTOR_STEP = 0x008
DEPTH_TOL = 0x00C
COMMIT = 0x010
STATUS = 0x014
OFF_SLOT = 0x018
TLAST_ERRORS = 0x01C
EARLY_TUSER = 0x020
FIELD_MASKS = {FACTOR_START: 0xFF, FACTOR_STEP: 0xFFFF, DEPTH_TOL: 0xFFF}


class ModelError(Exception):
    pass


@dataclass(frozen=True)
class Config:
    start: int = 0x80
    step: int = 0x0000
    tolerance: int = 0x010

    @property
    def signed_step(self):
        return self.step - 0x10000 if self.step & 0x8000 else self.step


RESET_CONFIG = Config()


@dataclass(frozen=True)
class Pixel:
    data: int
    user: bool = False
    last: bool = False

    @property
    def red(self):
        return self.data & 0x3FF

    @property
    def green(self):
        return (self.data >> 10) & 0x3FF

    @property
    def blue(self):
        return (self.data >> 20) & 0x3FF

    @property
    def disparity(self):
        return (self.data >> 30) & 0xFFF


def pack_pixel(red, green, blue, disparity, padding=0):
    return red | green << 10 | blue << 20 | disparity << 30 | padding << 42


def pack_output(colour, flags):
    return colour[0] | colour[1] << 10 | colour[2] << 20 | flags << 30


def unpack_output(data):
    return (data & 0x3FF, (data >> 10) & 0x3FF, (data >> 20) & 0x3FF), data >> 30


# Interpolation factor

def accumulator(config, column):
    return 256 * config.start + config.signed_step * column


def clamp_factor(value):
    return min(255, max(0, value))


def factor(config, column):
    return clamp_factor(accumulator(config, column) >> 8)


def view1_factor(config, column, disparity):
    return clamp_factor((16 * accumulator(config, column) + config.signed_step * disparity) >> 12)


# Splat generator

@dataclass(frozen=True)
class Target:
    column: int
    weight: int
    disparity: int
    red: int
    green: int
    blue: int


def position(view, column, disparity, config):
    if view == 0:
        shift = (disparity * factor(config, column)) >> 8
        return 16 * column - shift
    shift = (disparity * view1_factor(config, column, disparity)) >> 8
    return 16 * column + disparity - shift


def splat(view, column, pixel, config):
    disparity = min(pixel.disparity, MAX_DISPARITY)
    place = position(view, column, disparity, config)
    first = place >> 4
    fraction = place & 15

    # Issue no target of weight 0
    pieces = [(first, 16 - fraction)]
    if fraction:
        pieces.append((first + 1, fraction))

    targets = []
    for target_column, weight in pieces:
        if FIRST_TARGET <= target_column <= LAST_TARGET:
            targets.append(Target(target_column, weight, disparity,
                                  (weight * pixel.red) >> 2,
                                  (weight * pixel.green) >> 2,
                                  (weight * pixel.blue) >> 2))
    return targets


# Window entry and depth test

EMPTY = (0, 0, 0, 0, 0)


def merge(entry, target, tolerance):
    disparity, weight, red, green, blue = entry
    new = (target.disparity, target.weight, target.red, target.green, target.blue)

    # Test in the fixed order
    if weight == 0:
        return new
    if target.disparity > disparity + tolerance:
        return new
    if target.disparity + tolerance < disparity:
        return entry
    if weight + target.weight > MAX_WEIGHT:
        return entry
    return (max(disparity, target.disparity), weight + target.weight,
            red + target.red, green + target.green, blue + target.blue)


# Normalizer and blend

RECIPROCAL = tuple([0] + [((1 << 19) + weight) // (2 * weight) for weight in range(1, 128)])


def normalize(total, weight):
    return min(MAX_COLOUR, (total * RECIPROCAL[weight] + (1 << 15)) >> 16)


def entry_colour(entry):
    weight = entry[1]
    return tuple(normalize(total, weight) for total in entry[2:])


def blend(entry0, entry1, amount, last_colour):
    present0 = entry0[1] != 0
    present1 = entry1[1] != 0
    if present0 and present1:
        colour0 = entry_colour(entry0)
        colour1 = entry_colour(entry1)
        mixed = tuple((c0 * (256 - amount) + c1 * amount + 128) >> 8 for c0, c1 in zip(colour0, colour1))
        return mixed, 0
    if present0:
        return entry_colour(entry0), 1
    if present1:
        return entry_colour(entry1), 2
    return last_colour, 3


def render_line(config, view0, view1):
    windows = ({}, {})

    # Apply splats in source order
    # The window is kept per column, so column t + 256 of view 1 never meets column t in their shared slot. The
    # bank engines forward every entry still in flight, which makes the hardware equal to this order.
    for column in range(COLUMNS):
        for view, pixels in ((0, view0), (1, view1)):
            pixel = pixels[column]
            if pixel is None:
                continue
            window = windows[view]
            for target in splat(view, column, pixel, config):
                window[target.column] = merge(window.get(target.column, EMPTY), target, config.tolerance)

    # Read out every column
    # No source after t + 128 reaches column t, so reading after the whole line equals the timed readout.
    outputs = []
    last_colour = (0, 0, 0)
    for output_column in range(OUTPUT_COLUMNS):
        column = output_column + OVERLAP
        entry0 = windows[0].get(column, EMPTY)
        entry1 = windows[1].get(column, EMPTY)
        colour, flags = blend(entry0, entry1, factor(config, column), last_colour)
        if flags != 3:
            last_colour = colour
        outputs.append(pack_output(colour, flags))
    return outputs


def output_cycle(line_start, output_column):
    return line_start + 2 * (output_column + OVERLAP) + LATENCY


# Cycle-level model at the ports

@dataclass
class Operation:
    cycle: int
    kind: str
    address: int = 0
    data: int = 0
    select: int = 1
    length: int = 0
    mask: int = 0xFFFFFFFF
    note: str = ''


@dataclass
class Beat:
    cycle: int
    user: bool
    last: bool
    data: int
    line: int


@dataclass
class ReadResult:
    operation: Operation
    value: int
    error: bool


@dataclass
class Pending:
    write: int
    config: Config
    ready: int


@dataclass
class Line:
    index: int
    start: int
    row: int
    config: Config
    view0: list = field(default_factory=lambda: [None] * COLUMNS)
    view1: list = field(default_factory=lambda: [None] * COLUMNS)
    early: bool = False


@dataclass
class Result:
    beats: list
    reads: list
    choices: list
    frames: list


class Viu:
    def __init__(self, load_dropped=False):
        self.load_dropped = load_dropped

        # APB side
        self.registers = self._reset_registers()
        self.status_copy = (0, 0, 0, 0)
        self.copy_time = -10 ** 9
        self.copy_uncertain = False
        self.sent = None
        self.queued = None
        self.held = None
        self.dropped = None
        self.commit_writes = []
        self.apb_free = 0
        self.apb_reset_start = -10 ** 9
        self.apb_reset_end = -10 ** 9
        self.status_free = -10 ** 9

        # Core side
        self.active = RESET_CONFIG
        self.reload = False
        self.frame_count = 0
        self.off_slot = 0
        self.tlast_errors = 0
        self.early_tuser = 0
        self.state = 'wait'
        self.accept_from = RESET_IGNORE
        self.settle_until = RESET_SETTLE
        self.row = 0
        self.line = None
        self.line_count = 0

        # Records
        self.beats = []
        self.reads = []
        self.choices = []
        self.frames = []
        self.loads = []
        self.core_resets = []
        self.last_frame = -10 ** 9

    @staticmethod
    def _reset_registers():
        return {FACTOR_START: RESET_CONFIG.start, FACTOR_STEP: RESET_CONFIG.step, DEPTH_TOL: RESET_CONFIG.tolerance}

    def run(self, stimulus, operations):
        ends = [op.cycle for op in operations if op.kind == 'end']
        if len(ends) != 1:
            raise ModelError('a run needs exactly one end operation')
        end = ends[0]
        schedule = {}
        for op in sorted(operations, key=lambda op: op.cycle):
            schedule.setdefault(op.cycle, []).append(op)

        for cycle in range(end + 1):
            for op in schedule.get(cycle, ()):
                self._operate(op, cycle)
            if self.line is not None and cycle == self.line.start + LINE_CYCLES:
                self._finish_line(None)
            s0, s1 = stimulus.get(cycle, (None, None))
            self._sample(cycle, s0, s1)

        if self.line is not None:
            self._finish_line(None)
        beats = [beat for beat in self.beats if beat.cycle <= end]
        return Result(beats, self.reads, self.choices, self.frames)

    # Input timebase

    def _sample(self, cycle, s0, s1):
        if self.state == 'wait':
            if s0 is not None and s0.user and cycle >= self.accept_from:
                if cycle < self.settle_until:
                    raise ModelError(f'tuser at {cycle} lies in the uncertain time after a core reset')
                self._start_line(cycle, s0)
                if s1 is not None:
                    self._count_off_slot()
            return

        if self.state == 'idle':
            if s1 is not None:
                self._count_off_slot()
            if s0 is not None:
                self._start_line(cycle, s0)
            return

        line = self.line
        offset = cycle - line.start
        if line.early:
            return
        if offset >= 2 * COLUMNS:
            for pixel in (s0, s1):
                if pixel is not None:
                    self._count_off_slot()
            return

        column = offset >> 1
        if offset & 1 == 0:
            if s1 is not None:
                self._count_off_slot()
            if s0 is not None:
                self._take(line, 0, column, s0)
        else:
            if s0 is not None:
                self._count_off_slot()
            if s1 is not None:
                self._take(line, 1, column, s1)

    def _take(self, line, view, column, pixel):
        if view == 0 and pixel.user and column != 0:
            self.early_tuser = min(COUNTER_MAX, self.early_tuser + 1)
            line.early = True
            return
        if pixel.last != (column == COLUMNS - 1):
            self.tlast_errors = min(COUNTER_MAX, self.tlast_errors + 1)
        if view == 0:
            line.view0[column] = pixel
        else:
            line.view1[column] = pixel

    def _count_off_slot(self):
        self.off_slot = min(COUNTER_MAX, self.off_slot + 1)

    def _start_line(self, cycle, pixel):
        if pixel.user:
            self._frame_start(cycle)
            self.row = 0
        else:
            self.row += 1
        self.line = Line(self.line_count, cycle, self.row, self.active)
        self.line_count += 1
        self.state = 'line'
        self._take(self.line, 0, 0, pixel)

    def _finish_line(self, cutoff):
        line = self.line
        outputs = render_line(line.config, line.view0, line.view1)
        for output_column, data in enumerate(outputs):
            cycle = output_cycle(line.start, output_column)
            if cutoff is not None and cycle > cutoff:
                break
            self.beats.append(Beat(cycle, output_column == 0 and line.row == 0,
                                   output_column == OUTPUT_COLUMNS - 1, data, line.index))
        self.line = None
        if cutoff is None:
            if line.early:
                self.state = 'wait'
                self.accept_from = line.start + LINE_CYCLES
                self.settle_until = self.accept_from
            else:
                self.state = 'idle'

    # Frame start

    def _frame_start(self, cycle):
        for write in self.commit_writes:
            if write - COMMIT_GUARD < cycle < write + COMMIT_DELAY:
                raise ModelError(f'frame start at {cycle} lies in the uncertain window of the COMMIT at {write}')
        if self.sent is not None and cycle < self.sent.ready:
            raise ModelError(f'frame start at {cycle} comes too soon after the previous load')

        if self.sent is not None:
            self.active = self.sent.config
            self.held = self.sent.config
            self.reload = False
            self.loads.append(cycle)
            self.sent = None
            if self.queued is not None:
                self.sent = Pending(self.queued.write, self.queued.config,
                                    max(self.queued.write + COMMIT_DELAY, cycle + QUEUE_GAP))
                self.queued = None
        elif self.dropped is not None:
            if cycle <= self._dropped_limit():
                self.choices.append(cycle)
                if self.load_dropped:
                    self.active = self.dropped
            self.reload = False
        elif self.reload and self.held is not None:
            self.active = self.held
            self.reload = False
            self.loads.append(cycle)
        else:
            self.reload = False
        self.dropped = None

        self.frame_count = (self.frame_count + 1) & 0xFFFF
        self.frames.append((cycle, self.active))

        # Refuse reads still running
        for result in self.reads:
            op = result.operation
            if cycle - STATUS_LEAD < op.cycle <= cycle and self._reads_core_state(op):
                raise ModelError(f'read at {op.cycle} meets the frame start at {cycle}')

        self.last_frame = cycle

        # Copy the status unless a transfer is still open
        # While the APB domain is in reset nobody acknowledges, so the copy of the first frame start in the reset
        # waits for the release and the frame starts after it make no copy.
        if abs(cycle - self.apb_reset_end) < STATUS_SETTLE:
            self.copy_uncertain = True
            self.status_free = cycle + STATUS_SETTLE
            return
        if cycle < self.status_free:
            return
        self.copy_uncertain = False
        self.status_copy = (self.frame_count, self.off_slot, self.tlast_errors, self.early_tuser)
        if cycle < self.apb_reset_end:
            self.copy_time = self.apb_reset_end
        else:
            self.copy_time = cycle
        self.status_free = self.copy_time + STATUS_SETTLE

    # Control events

    def _operate(self, op, cycle):
        if op.kind in ('write', 'read', 'read_err'):
            self._access(op, cycle)
        elif op.kind == 'core_reset':
            self._core_reset(cycle, op.length)
        elif op.kind == 'apb_reset':
            self._apb_reset(cycle, op.length)
        elif op.kind != 'end':
            raise ModelError(f'unknown operation {op.kind}')

    def _access(self, op, cycle):
        if cycle < self.apb_free:
            raise ModelError(f'access at {cycle} starts before the previous one has completed')
        self.apb_free = cycle + ACCESS_CYCLES
        if cycle < self.apb_reset_end + 20:
            self.apb_free += math.ceil(3 * APB_PERIOD)
        if not op.select & 1:
            raise ModelError('an access must select this copy, or nobody completes it')

        address = op.address & 0xFFC
        if op.kind == 'write':
            if address in FIELD_MASKS:
                self.registers[address] = op.data & FIELD_MASKS[address]
            elif address == COMMIT:
                self._commit(cycle)
            return

        value, error = self._read(address, op, cycle)
        self.reads.append(ReadResult(op, value, error))

    def _read(self, address, op, cycle):
        if address == ID:
            return ID_VALUE, False
        if address in FIELD_MASKS:
            return self.registers[address], False
        if address == COMMIT:
            return 0, False
        if address == STATUS:
            value = 0
            if op.mask & 0xFFFF0000:
                self._check_copy(cycle)
                value |= self.status_copy[0] << 16
            if op.mask & 1:
                self._check_pending(cycle)
                value |= int(self._pending())
            return value, False
        counters = {OFF_SLOT: 1, TLAST_ERRORS: 2, EARLY_TUSER: 3}
        if address in counters:
            self._check_copy(cycle)
            return self.status_copy[counters[address]], False
        return 0, True

    def _reads_core_state(self, op):
        address = op.address & 0xFFC
        return op.kind == 'read' and address in (STATUS, OFF_SLOT, TLAST_ERRORS, EARLY_TUSER)

    def _check_copy(self, cycle):
        if self.copy_uncertain:
            raise ModelError(f'read at {cycle}: the status copy is uncertain after a reset met a transfer')
        if cycle - self.copy_time < STATUS_SETTLE:
            raise ModelError(f'read at {cycle} comes too soon after the frame start at {self.copy_time}')

    def _check_pending(self, cycle):
        for load in self.loads + self.choices:
            if load - STATUS_LEAD < cycle < load + STATUS_SETTLE:
                raise ModelError(f'STATUS read at {cycle} meets the load at {load}')
        for start, release in self.core_resets:
            if start - STATUS_LEAD < cycle < release + 60:
                raise ModelError(f'STATUS read at {cycle} meets the core reset at {start}')

    def _pending(self):
        return self.sent is not None or self.queued is not None or (self.reload and self.held is not None)

    def _commit(self, cycle):
        config = Config(self.registers[FACTOR_START], self.registers[FACTOR_STEP], self.registers[DEPTH_TOL])
        self.commit_writes.append(cycle)

        # Queue behind a pending reload
        # After a core reset the held set is loaded again first, because the request stays high until the core
        # acknowledges that load.
        if self.sent is None and self.reload and self.held is not None:
            self.sent = Pending(-COMMIT_DELAY, self.held, 0)
        if self.sent is None:
            self.sent = Pending(cycle, config, cycle + COMMIT_DELAY)
        else:
            self.queued = Pending(cycle, config, cycle + COMMIT_DELAY)

    def _dropped_limit(self):
        return self.apb_reset_start + math.ceil(APB_PERIOD) + 1 + DROPPED_LOAD

    def _core_reset(self, cycle, length):
        if length < 8:
            raise ModelError('a core reset lasts 8 cycles at least')
        if self.line is not None:
            self._finish_line(cycle)
        release = cycle + length
        self.core_resets.append((cycle, release))
        if cycle - self.last_frame < STATUS_SETTLE or cycle < self.status_free:
            self.copy_uncertain = True
        self.state = 'wait'
        self.accept_from = release + RESET_IGNORE
        self.settle_until = release + RESET_SETTLE
        self.active = RESET_CONFIG
        self.reload = True
        self.dropped = None
        self.frame_count = 0
        self.off_slot = 0
        self.tlast_errors = 0
        self.early_tuser = 0

    def _apb_reset(self, cycle, length):
        if length < 4:
            raise ModelError('an APB reset lasts 4 APB cycles at least')
        if cycle < self.apb_free:
            raise ModelError(f'APB reset at {cycle} meets an access in progress')
        self.apb_reset_start = cycle
        self.apb_reset_end = cycle + math.ceil(APB_PERIOD * length) + 1
        self.apb_free = self.apb_reset_end
        if cycle - self.last_frame < STATUS_SETTLE:
            self.copy_uncertain = True

        # Keep the set on its way
        # The core may still load it at a frame start within DROPPED_LOAD cycles after apb_presetn_in falls, so
        # such a frame has two allowed outcomes. A later frame start keeps the active set.
        candidate = self.sent or self.queued
        if candidate is not None and candidate.write >= 0:
            self.dropped = candidate.config
        elif self.reload and self.held is not None:
            self.dropped = self.held
        self.sent = None
        self.queued = None
        self.held = None
        self.registers = self._reset_registers()
        self.status_copy = (0, 0, 0, 0)
        self.copy_time = -10 ** 9 if self.copy_uncertain else cycle - STATUS_SETTLE
