"""Bit-exact reference model of sat_engine, driven by the testbench's command stream."""

import copy

LANES = 4
SEGMENTS = 8
BREAKPOINTS = 7
BINS = 32

# row index of every row past 4,095 in a frame
OUTSIDE_ROW = 4096

# post-reset clear: not compared before CLEAR_CYCLES, compared from COMPARE_START on
CLEAR_CYCLES = 512
COMPARE_START = 530

# frame between the two bank clears, swept after CLEAR_CYCLES
EARLY_FIRST = 300
EARLY_LAST = 480
EARLY_END = 500

# background work limits in free cycles; JOB_MIN is our lower bound for one
# 256-word pass, used only to call a gap clearly short
SWEEP_MAX = 330
CLEAR_MAX = 260
JOB_MIN = 200
DRAIN = 16
COMMIT_MARGIN = 40
D2D_GUARD = 12
RESET_SETTLE = 8

OKAY = 0
SLVERR = 2

# command opcodes
END = 0x00
IDLE = 0x01
BEAT = 0x02
AXI_WRITE = 0x03
AXI_READ = 0x04
AXI_SYNC = 0x05
D2D = 0x06
CORE_RESET = 0x07
CTRL_RESET = 0x08
WAIT_READY = 0x09
WORKLOAD = 0x0A
DROP = 0x0B
AXI_WRITE_READ = 0x0C
REPEAT = 0x0D

# marks in BEAT a1 and in result word0
MARK_SOF = 8
MARK_EOF = 4
MARK_SOL = 2
MARK_EOL = 1
DONT_CARE = 1 << 31

# register map
CTRL = 0x000
COMMIT = 0x004
STATUS = 0x008
FRAME_COUNT = 0x00C
REGION_X0 = 0x010
REGION_X1 = 0x014
REGION_Y0 = 0x018
REGION_Y1 = 0x01C
PITCH_X = 0x020
DRIFT_X = 0x024
PITCH_Y = 0x028
MIN_COUNT = 0x02C
PARAMETERS = 0x030
BREAKPOINT = 0x040
PCT = 0x100
GAIN = 0x140
OFFSET = 0x180
BLEND = 0x1C0
THR_INIT = 0x200
THR_CURRENT = 0x240

# STATUS bits
PITCH_SATURATED = 1 << 0
FRAME_SKIPPED = 1 << 1
SWEEP_OVERRUN = 1 << 2
STICKY_BITS = 0x7
CLEAR_BUSY = 1 << 8
SWEEP_BUSY = 1 << 9
BANK0_CLEAN = 1 << 10
BANK1_CLEAN = 1 << 11
SET_VALID = 1 << 12
LOW_COUNT_SHIFT = 16
BUSY_CLEAN_BITS = 0xF00
SWEEP_RESULT_BITS = SET_VALID | (0xFF << LOW_COUNT_SHIFT)


class ModelError(Exception):
    """The command stream leaves the behaviour the specification guarantees."""


def unrolled(commands):
    """The stream with every REPEAT block (a1 passes of the a0 commands after it) written out."""
    index = 0
    while index < len(commands):
        command = commands[index]
        if command[0] != REPEAT:
            yield command
            index += 1
            continue
        body = commands[index + 1 : index + 1 + command[1]]
        for _ in range(command[2]):
            yield from body
        index += 1 + command[1]


def bin_of(magnitude):
    if magnitude < 16:
        return magnitude
    octave = magnitude.bit_length() - 1
    return 4 * octave + ((magnitude >> (octave - 2)) & 3)


def bin_edge(index):
    if index < 16:
        return index
    octave = index >> 2
    step = index & 3
    return (1 << octave) + step * (1 << (octave - 2))


def segment_of(reference, breakpoints):
    return sum(1 for level in breakpoints if level <= reference)


def interpolate(near, far, weight):
    if weight == 0:
        return near
    return ((256 - weight) * near + weight * far + 128) >> 8


def to_signed(value, bits):
    if value & (1 << (bits - 1)):
        return value - (1 << bits)
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def percentile_bin(histogram, pct):
    total = sum(histogram)
    target = (total * pct) >> 16
    running = 0
    for index, count in enumerate(histogram):
        running += count
        if running >= target:
            return index
    return BINS - 1


def segment_threshold(histogram, pct, gain, offset, blend, d2d, previous, min_count):
    """One segment of a sweep: (threshold, low_count)."""
    total = sum(histogram)
    if total < min_count:
        return previous, True
    index = percentile_bin(histogram, pct)
    automatic = ((bin_edge(index) * gain + 128) >> 8) + offset
    if d2d is None:
        blended = automatic
    else:
        blended = (blend * automatic + (256 - blend) * d2d + 128) >> 8
    return clamp(blended, 0, 256), False


class Field:
    def __init__(self, mask, default, low=None, high=None):
        self.mask = mask
        self.default = default
        self.low = low
        self.high = high

    def store(self, merged):
        value = merged & self.mask
        if self.low is not None:
            value = clamp(value, self.low, self.high)
        return value


def config_fields(window_depth):
    fields = {
        CTRL: Field(0x3, 0),
        REGION_X0: Field(0x7FF, 0),
        REGION_X1: Field(0x7FF, 2047),
        REGION_Y0: Field(0xFFF, 0),
        REGION_Y1: Field(0xFFF, 4095),
        PITCH_X: Field(0x7FFFFF, 0x10000, 0x10000, (window_depth - 4) << 16),
        DRIFT_X: Field(0xFFFF, 0),
        PITCH_Y: Field(0x7FF, 0x100, 0x100, 0x500),
        MIN_COUNT: Field(0xFFFFFFFF, 16),
    }
    for index in range(BREAKPOINTS):
        fields[BREAKPOINT + 4 * index] = Field(0xFF, 32 * (index + 1))
    for segment in range(SEGMENTS):
        fields[PCT + 4 * segment] = Field(0xFFFF, 0xFD71)
        fields[GAIN + 4 * segment] = Field(0xFFF, 0x100)
        fields[OFFSET + 4 * segment] = Field(0x1FF, 0)
        fields[BLEND + 4 * segment] = Field(0x1FF, 256, 0, 256)
        fields[THR_INIT + 4 * segment] = Field(0x1FF, 256, 0, 256)
    return fields


def read_only_addresses():
    addresses = {STATUS, FRAME_COUNT, PARAMETERS}
    for segment in range(SEGMENTS):
        addresses.add(THR_CURRENT + 4 * segment)
    return addresses


class Config:
    """Working copy of the configuration, decoded."""

    def __init__(self, values, window_depth):
        self.values = dict(values)
        self.enable = values[CTRL] & 1
        self.auto = (values[CTRL] >> 1) & 1
        self.region_x0 = values[REGION_X0]
        self.region_x1 = values[REGION_X1]
        self.region_y0 = values[REGION_Y0]
        self.region_y1 = values[REGION_Y1]
        self.pitch_x = values[PITCH_X]
        self.drift_x = to_signed(values[DRIFT_X], 16)
        self.pitch_y = values[PITCH_Y]
        self.min_count = values[MIN_COUNT]
        self.breakpoints = [values[BREAKPOINT + 4 * j] for j in range(BREAKPOINTS)]
        self.pct = [values[PCT + 4 * s] for s in range(SEGMENTS)]
        self.gain = [values[GAIN + 4 * s] for s in range(SEGMENTS)]
        self.offset = [to_signed(values[OFFSET + 4 * s], 9) for s in range(SEGMENTS)]
        self.blend = [values[BLEND + 4 * s] for s in range(SEGMENTS)]
        self.thr_init = [values[THR_INIT + 4 * s] for s in range(SEGMENTS)]
        self.pitch_min = 1 << 16
        self.pitch_max = (window_depth - 4) << 16


class Job:
    """Background pass over one histogram bank: a sweep or a clear."""

    def __init__(self, kind, bank, snapshot=None):
        self.kind = kind
        self.bank = bank
        self.remaining = SWEEP_MAX if kind == "sweep" else CLEAR_MAX
        self.upper = 0
        self.not_before = 0
        self.done = False
        self.snapshot = snapshot

    def surely_pending(self):
        return not self.done and self.upper < JOB_MIN


class PendingRead:
    def __init__(self, command, address, value, uncertain, epoch):
        self.command = command
        self.address = address
        self.value = value
        self.uncertain = uncertain
        self.epoch = epoch


class SatModel:
    def __init__(self, window_depth=32):
        self.window_depth = window_depth
        self.fields = config_fields(window_depth)
        self.read_only = read_only_addresses()
        self.registers = {address: field.default for address, field in self.fields.items()}
        self.working = Config(self.registers, window_depth)
        self.expected = []
        self.cycles = 0
        self.command_index = 0

        # control domain
        self.ctrl_in_reset = False
        self.unsynced = []
        self.pending_reads = []
        self.refused_writes = []
        self.w1c_pending = 0

        # COMMIT: the bench releases both resets together, so it is pending from cycle 0
        self.commit_pending = True
        self.commit_set_low = 0
        self.commit_set_high = 0
        self.commit_snapshot = dict(self.registers)
        self.copies = 0
        self.commit_epoch = 0
        self.blind_reads = 0

        # die-to-die link
        self.d2d_word = None

        self.frame_number = 0
        self.frames = []
        self.kept = [0, 0]
        self.core_pin = 0
        self.core_running = False
        self.reset_age = 0
        self._core_reset_state()
        self.ended = False

    # ---------------------------------------------------------------- state

    def _core_reset_state(self):
        self.working = Config({address: field.default for address, field in self.fields.items()}, self.window_depth)
        self.t = 0
        self.synced_since_reset = False
        self.in_frame = False
        self.frame_histogrammed = False
        self.frame_enabled = False
        self.frame_histogram = None
        self.rows = []
        self.row = None
        self.column = 0
        self.y = 0
        self.accumulator = 0
        self.clean = [False, False]
        self.current_bank = 1
        self.jobs = []
        self.reset_clear_pending = True
        self.started_since_reset = False
        self.early_frame = False
        self.early_open = False
        self.computed = None
        self.low_count = 0
        self.thresholds = [256] * SEGMENTS
        self.sticky = 0
        self.frame_count = 0
        self.d2d_value = [0] * SEGMENTS
        self.d2d_valid = [False] * SEGMENTS
        self.last_eof = None
        self.gap_start = 0
        self.gap_synced = False
        self.last_sweep_done = None
        self.drain = 0

    def _fail(self, message):
        raise ModelError("command %d (cycle %d after reset): %s" % (self.command_index, self.t, message))

    # ------------------------------------------------------------ commands

    def run(self, commands):
        for command in unrolled(commands):
            self.step(command)
        return self.expected

    def step(self, command):
        if self.ended:
            self._fail("command after END")
        opcode = command[0]
        if self.command_index == 0 and opcode != WAIT_READY:
            self._fail("the stream must start with WAIT_READY")
        handler = {
            END: self._end,
            IDLE: self._idle_command,
            BEAT: self._beat_command,
            AXI_WRITE: self._axi_write,
            AXI_READ: self._axi_read,
            AXI_SYNC: self._axi_sync,
            D2D: self._d2d,
            CORE_RESET: self._core_reset,
            CTRL_RESET: self._ctrl_reset,
            WAIT_READY: self._wait_ready,
            WORKLOAD: self._nothing,
            DROP: self._nothing,
            AXI_WRITE_READ: self._axi_write_read,
        }.get(opcode)
        if handler is None:
            self._fail("unknown opcode 0x%x" % opcode)
        handler(command)
        self.command_index += 1

    def _nothing(self, command):
        pass

    def _end(self, command):
        if self.unsynced:
            self._fail("AXI requests without AXI_SYNC before END")
        if self.d2d_word is not None:
            self._fail("D2D word without a cycle before END")
        self.ended = True

    # ---------------------------------------------------------------- time

    def _idle_command(self, command):
        count = command[1]
        if count <= 0:
            self._fail("IDLE of %d cycles" % count)
        if self.d2d_word is not None:
            self._cycle(None, 0)
            count -= 1
        if count:
            self._idle(count)

    def _idle(self, count):
        self.cycles += count
        if not self.core_running:
            self.reset_age += count
            return
        for job in self.jobs:
            if not job.done:
                job.upper += max(0, self.t + count - max(self.t, job.not_before))
        drained = min(count, self.drain)
        self.drain -= drained
        free = count - drained
        now = self.t + drained
        for job in self.jobs:
            if free == 0:
                break
            if job.done:
                continue
            waiting = min(free, max(0, job.not_before - now))
            free -= waiting
            now += waiting
            used = min(free, job.remaining)
            job.remaining -= used
            free -= used
            now += used
            if job.remaining == 0:
                self._complete(job, now)
        self.t += count
        self._background()

    def _background(self):
        if self.early_open and self.t >= EARLY_END:
            self._fail("frame between the bank clears without pix_eof before cycle %d" % EARLY_END)
        if self.reset_clear_pending and self.t >= COMPARE_START:
            self.reset_clear_pending = False
            self.clean[1] = True
            if not self.early_frame:
                self.clean[0] = True
        self.jobs = [job for job in self.jobs if not job.done]
        self._try_copy()
        self._touch_reads()

    def _complete(self, job, now):
        job.done = True
        self.clean[job.bank] = True
        if job.kind == "sweep":
            self._finish_sweep(job)
            self.last_sweep_done = now

    def _finish_sweep(self, job):
        histogram, d2d, config = job.snapshot
        previous = self.computed if self.computed is not None else config.thr_init
        result = []
        low = 0
        for segment in range(SEGMENTS):
            value, is_low = segment_threshold(
                histogram[segment],
                config.pct[segment],
                config.gain[segment],
                config.offset[segment],
                config.blend[segment],
                d2d[segment],
                previous[segment],
                config.min_count,
            )
            result.append(value)
            if is_low:
                low |= 1 << segment
        self.computed = result
        self.low_count = low
        job.result = (list(result), low)

    def _job_states(self):
        """Fail unless every background pass is surely done or surely pending."""
        if self.reset_clear_pending:
            self._fail("post-reset clear not surely finished")
        for job in self.jobs:
            if not job.done and not job.surely_pending():
                self._fail("%s of bank %d neither surely finished nor surely running" % (job.kind, job.bank))

    def _sweep_surely_running(self):
        return any(job.kind == "sweep" and job.surely_pending() for job in self.jobs)

    def _sweep_pending(self):
        return any(job.kind == "sweep" and not job.done for job in self.jobs)

    # --------------------------------------------------------------- COMMIT

    def _try_copy(self):
        if not self.commit_pending or not self.core_running or self.in_frame:
            return
        if self.commit_set_high is None or self._sweep_pending():
            return
        latest = max(self.commit_set_high, self.gap_start + DRAIN)
        if self.last_sweep_done is not None:
            latest = max(latest, self.last_sweep_done)
        if self.t >= latest + COMMIT_MARGIN:
            self._copy()

    def _copy(self):
        self._check_refused_writes(True)
        self.working = Config(self.commit_snapshot, self.window_depth)
        self.commit_pending = False
        self.copies += 1
        for read in self.pending_reads:
            if read.address == COMMIT and read.epoch == self.commit_epoch:
                read.uncertain |= 1

    # An AXI_SYNC in a gap waits an unknown number of cycles, so after one the model can no
    # longer tell whether the 16-cycle drain after pix_eof has passed.
    def _drain_surely_pending(self, ahead=0):
        return not self.gap_synced and self.t + ahead < self.gap_start + DRAIN

    def _commit_maybe_copied(self, ahead=0):
        if not self.commit_pending or not self.core_running or self.in_frame:
            return False
        if self._sweep_surely_running():
            return False
        return not self._drain_surely_pending(ahead) and self.t + ahead >= self.commit_set_low

    def _check_refused_writes(self, copying=False):
        # a write refused while COMMIT is pending must be served before the copy can happen
        if self.refused_writes and (copying or self._commit_maybe_copied()):
            address = self.refused_writes[0]
            self._fail("write to 0x%03x may meet the copy of COMMIT, so its response is open" % address)

    # ----------------------------------------------------------------- pixels

    def _beat_command(self, command):
        self._cycle(command[1] & 0xFFFFFFFF, command[2] & 0xF)

    def _cycle(self, data, marks):
        """One cycle-consuming cycle: a beat when data is not None."""
        word = self.d2d_word
        self.d2d_word = None
        if data is None:
            if word is not None:
                self._accept_d2d(word)
            self._idle(1)
            return
        self.cycles += 1
        if not self.core_running:
            if word is not None:
                self._fail("D2D word while the core is in reset")
            self.reset_age += 1
            return
        if word is not None:
            self._accept_d2d(word)
        result, updated = self._pixels(data, marks)
        word0 = ((marks & 0xF) << 20) | ((result >> 32) & 0xFFFFF)
        word1 = result & 0xFFFFFFFF
        in_window = self.t < COMPARE_START and (self.t >= CLEAR_CYCLES or self.synced_since_reset)
        if in_window:
            word0 |= DONT_CARE
        self.expected.append((word0, word1))
        for job in self.jobs:
            if not job.done and not updated and self.t >= job.not_before:
                job.upper += 1
        self.drain = DRAIN
        if marks & MARK_EOF and self.in_frame:
            self._end_frame()
        self.t += 1
        self._background()

    def _accept_d2d(self, word):
        if self.last_eof is not None and 1 <= self.t - self.last_eof < D2D_GUARD:
            self._fail("D2D word %d cycles after pix_eof" % (self.t - self.last_eof))
        segment = (word >> 13) & 7
        self.d2d_value[segment] = word & 0x1FF
        self.d2d_valid[segment] = True

    def _set_sticky(self, bits):
        if bits & self.w1c_pending & ~self.sticky:
            self._fail("sticky status bit set while its W1C write is in flight")
        for read in self.pending_reads:
            if read.address == STATUS:
                read.uncertain |= bits & ~read.value
        self.sticky |= bits

    def _start_frame(self):
        early = self.t < COMPARE_START
        if early:
            if self.started_since_reset or not EARLY_FIRST <= self.t <= EARLY_LAST:
                self._fail("pix_sof before the post-reset clear has surely finished")
            # bank 0 is clean, bank 1 is still being cleared
            self.early_frame = True
            self.early_open = True
            self.clean[0] = True
        else:
            self._job_states()
        self.started_since_reset = True
        if self.commit_pending:
            self._try_copy()
        if self.commit_pending and not self.in_frame:
            if not (self._sweep_surely_running() or self._drain_surely_pending()):
                self._fail("COMMIT neither surely copied nor surely pending at pix_sof")
        if self.in_frame and self.frame_histogrammed:
            self.jobs.append(Job("clear", self.current_bank))
        config = self.working
        self.frame_enabled = bool(config.enable)
        self.frame_histogrammed = False
        if self.frame_enabled:
            if self._sweep_pending():
                self._set_sticky(SWEEP_OVERRUN)
            other = 1 - self.current_bank
            if self.clean[other]:
                self.current_bank = other
                self.clean[other] = False
                self.frame_histogrammed = True
            else:
                self._set_sticky(FRAME_SKIPPED)
        elif self._sweep_pending():
            self._fail("disabled frame starts during a sweep")
        if config.auto and self.computed is not None:
            self.thresholds = list(self.computed)
        else:
            self.thresholds = list(config.thr_init)
        self.in_frame = True
        self.frame_histogram = [[0] * BINS for _ in range(SEGMENTS)]
        self.rows = []
        self.y = -1
        self.frames.append(
            {
                "number": self.frame_number,
                "start": self.t,
                "histogrammed": self.frame_histogrammed,
                "enabled": self.frame_enabled,
                "thresholds": list(self.thresholds),
                "config": config,
                "ended": False,
            }
        )
        self.frame_number += 1

    def _end_frame(self):
        self.frame_count = (self.frame_count + 1) & 0xFFFFFFFF
        record = self.frames[-1]
        record["ended"] = True
        record["end"] = self.t
        record["histogram"] = self.frame_histogram
        if self.frame_histogrammed:
            d2d = [self.d2d_value[s] if self.d2d_valid[s] else None for s in range(SEGMENTS)]
            job = Job("sweep", self.current_bank, (self.frame_histogram, d2d, self.working))
            if self.reset_clear_pending:
                job.not_before = CLEAR_CYCLES
            record["sweep"] = job
            self.jobs.append(job)
        self.in_frame = False
        self.early_open = False
        self.frame_histogrammed = False
        self.last_eof = self.t
        self.gap_start = self.t
        self.gap_synced = False

    def _pixels(self, data, marks):
        if marks & MARK_SOF:
            self._start_frame()
        if not self.in_frame:
            if self.working.drift_x != 0:
                self._fail("beat outside a frame with a nonzero DRIFT_X")
            return 0, False
        config = self.working
        if marks & (MARK_SOF | MARK_SOL):
            # Rows past 4,095 lie outside every region, so they are neither compared nor kept
            self.y = min(self.y + 1, OUTSIDE_ROW)
            self.row = []
            if self.y < OUTSIDE_ROW:
                self.rows.append(self.row)
            self.column = 0
            self.accumulator = clamp(config.pitch_x, config.pitch_min, config.pitch_max)
        else:
            if self.row is None:
                self._fail("beat in a frame before any row")
            self.column += 1
            if self.column >= 512:
                self._fail("row longer than 512 beats")
            value = self.accumulator + config.drift_x
            if value < config.pitch_min or value > config.pitch_max:
                value = clamp(value, config.pitch_min, config.pitch_max)
                if self.frame_enabled:
                    self._set_sticky(PITCH_SATURATED)
                else:
                    self._fail("x pitch saturates in a disabled frame")
            self.accumulator = value
        pixels = [(data >> (8 * lane)) & 0xFF for lane in range(LANES)]
        self.row.extend(pixels)
        if not self.frame_enabled or self.t < CLEAR_CYCLES:
            return 0, False

        x_integer = self.accumulator >> 16
        x_weight = (self.accumulator >> 8) & 0xFF
        y_integer = config.pitch_y >> 8
        y_weight = config.pitch_y & 0xFF
        y = self.y
        row = self.row
        x_tap = x_integer + (1 if x_weight else 0)
        y_tap = y_integer + (1 if y_weight else 0)
        y_valid = y - y_tap >= config.region_y0
        y_inside = config.region_y0 <= y <= config.region_y1
        result = 0
        updated = False
        for lane in range(LANES):
            x = 4 * self.column + lane
            pixel = pixels[lane]
            if not (y_inside and config.region_x0 <= x <= config.region_x1):
                continue
            x_valid = x - x_tap >= config.region_x0
            if not x_valid and not y_valid:
                continue
            kept = None
            if x_valid:
                reference = interpolate(row[x - x_integer], row[x - x_integer - 1] if x_weight else 0, x_weight)
                kept = (pixel - reference, reference)
            if y_valid:
                near = self._line(y - y_integer, x)
                far = self._line(y - y_integer - 1, x) if y_weight else 0
                reference = interpolate(near, far, y_weight)
                difference = pixel - reference
                if kept is None or abs(difference) < abs(kept[0]):
                    kept = (difference, reference)
                    self.kept[1] += 1
                else:
                    self.kept[0] += 1
            else:
                self.kept[0] += 1
            difference, reference = kept
            magnitude = abs(difference)
            segment = segment_of(reference, config.breakpoints)
            flag = 1 if magnitude > self.thresholds[segment] else 0
            lane_result = (flag << 12) | (segment << 9) | (difference & 0x1FF)
            result |= lane_result << (13 * lane)
            if self.frame_histogrammed:
                self.frame_histogram[segment][bin_of(magnitude)] += 1
                updated = True
        return result, updated

    def _line(self, row_index, x):
        row = self.rows[row_index]
        if x >= len(row):
            self._fail("reference row %d has no column %d" % (row_index, x))
        return row[x]

    # ------------------------------------------------------------ die-to-die

    def _d2d(self, command):
        if self.d2d_word is not None:
            self._fail("two D2D words for one cycle")
        if not self.core_running:
            self._fail("D2D word while the core is in reset")
        self.d2d_word = command[1] & 0xFFFF

    # ---------------------------------------------------------------- resets

    def _core_reset(self, command):
        level = command[1] & 1
        if self.d2d_word is not None:
            self._fail("D2D word pending at a core reset edge")
        if any(read.address not in self.fields for read in self.pending_reads):
            self._fail("core register read in flight at a core reset edge")
        if level == 0:
            if self.core_pin == 0:
                self._fail("core reset asserted twice")
            if self._commit_maybe_copied(RESET_SETTLE):
                self._fail("core reset while COMMIT may be copying")
            self.core_pin = 0
            self.core_running = False
            self.reset_age = 0
            self._core_reset_state()
        else:
            if self.core_pin == 1:
                self._fail("core reset released twice")
            self.core_pin = 1

    def _wait_ready(self, command):
        if self.core_pin == 0 and self.command_index > 0:
            self._fail("WAIT_READY with the core reset asserted")
        if self.core_running:
            self._fail("WAIT_READY without a core reset")
        if any(read.address not in self.fields for read in self.pending_reads):
            self._fail("core register read in flight at WAIT_READY")
        self.core_pin = 1
        self.core_running = True
        self._core_reset_state()
        if self.commit_pending:
            self.commit_set_low = 0
            if self.commit_set_high is not None:
                self.commit_set_high = 0

    def _ctrl_reset(self, command):
        level = command[1] & 1
        if self.unsynced:
            self._fail("control reset edge with AXI requests in flight")
        if level == 0:
            if self.ctrl_in_reset:
                self._fail("control reset asserted twice")
            if self.commit_pending and self._commit_maybe_copied():
                self._fail("control reset while an earlier COMMIT may be copying")
            self.ctrl_in_reset = True
            self.registers = {address: field.default for address, field in self.fields.items()}
            self.commit_pending = True
            self.commit_epoch += 1
            self.commit_set_low = self.t
            self.commit_set_high = self.t + RESET_SETTLE
            self.commit_snapshot = dict(self.registers)
        else:
            if not self.ctrl_in_reset:
                self._fail("control reset released twice")
            self.ctrl_in_reset = False

    # ------------------------------------------------------------------- AXI

    def _check_axi(self):
        if self.ctrl_in_reset:
            self._fail("AXI request during a control reset")

    def _write(self, address, data, strobe):
        """Register write; returns bresp."""
        address &= 0xFFC
        mask = 0
        for index in range(4):
            if strobe & (1 << index):
                mask |= 0xFF << (8 * index)
        if address in self.fields:
            if self._refused(address):
                return SLVERR
            field = self.fields[address]
            merged = (self.registers[address] & ~mask) | (data & mask)
            self.registers[address] = field.store(merged)
            return OKAY
        if address == COMMIT:
            if self._refused(address):
                return SLVERR
            if mask & 1 and data & 1:
                self.commit_pending = True
                self.commit_epoch += 1
                self.commit_set_low = self.t
                self.commit_set_high = None
                self.commit_snapshot = dict(self.registers)
                self.unsynced.append(("commit",))
            return OKAY
        if address == STATUS:
            clear = data & mask & STICKY_BITS
            if clear:
                if not self.core_running:
                    self._fail("W1C write while the core is in reset")
                self.sticky &= ~clear
                self.w1c_pending |= clear
            return OKAY
        if address in self.read_only:
            return OKAY
        return SLVERR

    def _refused(self, address):
        if not self.commit_pending:
            return False
        if self._commit_maybe_copied():
            self._fail("write to 0x%03x while COMMIT may be copying" % address)
        self.refused_writes.append(address)
        return True

    def _read(self, address):
        """Register read: (value, uncertain bits, rresp)."""
        address &= 0xFFC
        if address in self.fields:
            return self.registers[address], 0, OKAY
        if address == COMMIT:
            return int(self.commit_pending), int(self._commit_maybe_copied()), OKAY
        if address == PARAMETERS:
            return self.window_depth & 0xFF, 0, OKAY
        if address in (STATUS, FRAME_COUNT) or address in self.read_only:
            value, uncertain = self._core_read(address)
            return value, uncertain, OKAY
        return 0, 0, SLVERR

    def _core_read(self, address):
        if not self.core_running:
            if self.core_pin == 1 or self.reset_age < RESET_SETTLE:
                self._fail("core register read near a core reset edge")
            if address in (STATUS, FRAME_COUNT):
                return 0, 0
            return 256, 0
        if address == FRAME_COUNT:
            return self.frame_count, 0
        if address != STATUS:
            return self.thresholds[(address - THR_CURRENT) >> 2], 0
        value = self.sticky
        uncertain = 0
        busy = self.reset_clear_pending or any(not job.done for job in self.jobs)
        if busy:
            uncertain |= BUSY_CLEAN_BITS
        else:
            if self.clean[0]:
                value |= BANK0_CLEAN
            if self.clean[1]:
                value |= BANK1_CLEAN
            if self.clean[0] != self.clean[1]:
                uncertain |= BANK0_CLEAN | BANK1_CLEAN
        if self.computed is not None:
            value |= SET_VALID
        value |= self.low_count << LOW_COUNT_SHIFT
        if self._sweep_pending():
            uncertain |= SWEEP_RESULT_BITS
        return value, uncertain

    def _touch_reads(self):
        self._check_refused_writes()
        for read in self.pending_reads:
            if read.address == COMMIT:
                if read.epoch == self.commit_epoch and self._commit_maybe_copied():
                    read.uncertain |= 1
                continue
            if read.address not in (STATUS, FRAME_COUNT) and read.address not in self.read_only:
                continue
            if read.address == PARAMETERS:
                continue
            value, uncertain = self._core_read(read.address)
            changed = value ^ read.value
            if read.address == STATUS:
                changed &= ~STICKY_BITS
            read.uncertain |= uncertain | changed

    def _axi_write(self, command):
        self._check_axi()
        address, data, strobe = command[1], command[2] & 0xFFFFFFFF, command[3] & 0xF
        response = self._write(address, data, strobe)
        if command[4] is None:
            command[4] = response
        elif command[4] != response:
            self._fail("write to 0x%03x: bresp %d expected by the generator, model gives %d" % (address, command[4], response))
        self.unsynced.append(("write", address))

    def _axi_read(self, command):
        self._check_axi()
        address = command[1] & 0xFFC
        value, uncertain, response = self._read(command[1])
        if command[4] is None:
            command[4] = response
        elif command[4] != response:
            self._fail("read of 0x%03x: rresp %d expected by the generator, model gives %d" % (address, command[4], response))
        read = PendingRead(command, address, value, uncertain, self.commit_epoch)
        self.pending_reads.append(read)
        self.unsynced.append(("read",))

    def _axi_write_read(self, command):
        self._check_axi()
        if (command[3] & 0xFFC) not in self.fields and (command[3] & 0xFFC) != PARAMETERS:
            self._fail("AXI_WRITE_READ reads a register-file register only")
        if self._write(command[1], command[2] & 0xFFFFFFFF, 0xF) != OKAY:
            self._fail("AXI_WRITE_READ needs an OKAY write")
        value, uncertain, response = self._read(command[3])
        if response != OKAY or uncertain:
            self._fail("AXI_WRITE_READ needs an exact OKAY read")
        if command[4] is None:
            command[4] = value
        elif command[4] != value:
            self._fail("AXI_WRITE_READ: generator expects 0x%x, model gives 0x%x" % (command[4], value))
        self.unsynced.append(("write", command[1]))

    def _axi_sync(self, command):
        self._check_axi()
        if self.d2d_word is not None:
            self._fail("AXI_SYNC between a D2D command and its cycle")
        if self.core_running:
            self.synced_since_reset = True
            if not self.in_frame:
                self.gap_synced = True
            for job in self.jobs:
                job.upper = float("inf")
        for item in self.unsynced:
            if item[0] == "commit" and self.commit_pending and self.commit_set_high is None:
                self.commit_set_high = self.t
        self._touch_reads()
        for read in self.pending_reads:
            if read.address == COMMIT and read.epoch == self.commit_epoch and self._commit_maybe_copied():
                read.uncertain |= 1
            if read.address == STATUS and self.core_running:
                if self.reset_clear_pending or any(not job.done for job in self.jobs):
                    read.uncertain |= BUSY_CLEAN_BITS
                if self._sweep_pending():
                    read.uncertain |= SWEEP_RESULT_BITS
            self._finalize(read)
        self.pending_reads = []
        self.refused_writes = []
        self.unsynced = []
        self.w1c_pending = 0
        self._try_copy()

    def _finalize(self, read):
        command = read.command
        mask = 0xFFFFFFFF & ~read.uncertain
        wanted = command[3] if command[3] is not None else 0xFFFFFFFF
        if command[2] is not None:
            if (command[2] ^ read.value) & wanted & mask:
                self._fail(
                    "read of 0x%03x: generator expects 0x%x, model gives 0x%x" % (read.address, command[2], read.value)
                )
            if wanted & ~mask:
                self._fail("read of 0x%03x: bits 0x%x asked for are not exact" % (read.address, wanted & ~mask))
        mask &= wanted
        if mask == 0:
            self.blind_reads += 1
        command[2] = read.value & mask
        command[3] = mask


def copy_model(model):
    return copy.deepcopy(model)
