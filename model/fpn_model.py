"""Bit-exact reference model of fpn_corrector at line and beat level."""

from dataclasses import dataclass, replace

import numpy as np

from model.mapcodec import LANES, VALUES_PER_LINE, block_is_valid, decode_block

LATENCY = 9
COLUMNS = LANES * VALUES_PER_LINE
ID_VALUE = 0x4650_4E03

# Register addresses
REG_ID = 0x000
REG_CTRL = 0x004
REG_BLACK_BASE = 0x008
REG_BLACK_DEFAULT = 0x00C
REG_TRACK_SHIFT = 0x010
REG_EXPOSURE = 0x014
REG_TEMP = 0x018
REG_TREF = 0x01C
REG_TDOUBLE = 0x020
REG_COMMIT = 0x030
REG_STATUS = 0x040
REG_UNDERRUN_COUNT = 0x044
REG_FRAME_COUNT = 0x048
REG_ACTIVE_SCALE = 0x04C
REG_MISSING_COUNT = 0x050

# STATUS bits
ST_UNDERRUN = 1 << 0
ST_LINE_ERROR = 1 << 1
ST_BLOCK_DROPPED = 1 << 2
ST_MAP_MISSING = 1 << 3
ST_BLACK_SAT = 1 << 4
ST_SCALE_SAT = 1 << 5
ST_PRIMED = 1 << 6


# Dark scale

TBL = [int(np.floor(4096 * 2.0 ** (m / 16) + 0.5)) for m in range(17)]


def dark_scale(exposure, temp, tref, tdouble):
    """Return (scale, saturated) for 16-bit register values."""
    temp = temp - 0x10000 if temp & 0x8000 else temp
    tref = tref - 0x10000 if tref & 0x8000 else tref
    d = temp - tref
    t2 = tdouble if tdouble else 1
    x = (d * 256) // t2
    i = x >> 8
    f = x & 255
    base = TBL[f >> 4]
    p = base + (((TBL[(f >> 4) + 1] - base) * (f & 15)) >> 4)
    mprod = exposure * p
    if i > 15 and mprod != 0:
        return 65535, True
    scale = (mprod << i) >> 12 if i >= 0 else mprod >> (12 - i)
    if scale > 65535:
        return 65535, True
    return scale, False


# Configuration sets

@dataclass(frozen=True)
class ConfigSet:
    correct_en: int = 1
    track_en: int = 1
    track_restart: int = 0
    black_base: int = 0
    black_default: int = 0
    track_shift: int = 4
    exposure: int = 0x1000
    temp: int = 0
    tref: int = 0
    tdouble: int = 112

    def __post_init__(self):
        # registers hold 16-bit fields, so signed values are kept as their bit patterns
        for name in ("black_base", "black_default", "exposure", "temp", "tref", "tdouble"):
            object.__setattr__(self, name, getattr(self, name) & 0xFFFF)
        object.__setattr__(self, "track_shift", self.track_shift & 0xF)

    @property
    def ctrl(self):
        return self.correct_en | (self.track_en << 1) | (self.track_restart << 2)

    @property
    def scale(self):
        return dark_scale(self.exposure, self.temp, self.tref, self.tdouble)[0]

    @property
    def scale_saturated(self):
        return dark_scale(self.exposure, self.temp, self.tref, self.tdouble)[1]

    def registers(self):
        return {
            REG_CTRL: self.ctrl,
            REG_BLACK_BASE: self.black_base,
            REG_BLACK_DEFAULT: self.black_default,
            REG_TRACK_SHIFT: self.track_shift,
            REG_EXPOSURE: self.exposure,
            REG_TEMP: self.temp,
            REG_TREF: self.tref,
            REG_TDOUBLE: self.tdouble,
        }

    def with_register(self, address, value):
        if address == REG_CTRL:
            return replace(self, correct_en=value & 1, track_en=(value >> 1) & 1,
                           track_restart=(value >> 2) & 1)
        names = {
            REG_BLACK_BASE: "black_base",
            REG_BLACK_DEFAULT: "black_default",
            REG_TRACK_SHIFT: "track_shift",
            REG_EXPOSURE: "exposure",
            REG_TEMP: "temp",
            REG_TREF: "tref",
            REG_TDOUBLE: "tdouble",
        }
        if address not in names:
            return self
        width = 4 if address == REG_TRACK_SHIFT else 16
        return replace(self, **{names[address]: value & ((1 << width) - 1)})


class StagedSet:
    """The staged set on reg_clk and the commit whose acknowledge has not yet come back.

    TRACK_RESTART clears in the staged set when the core's acknowledge of a copy
    reaches the register side. A staged write held on busy completes in that
    cycle or later, so the model applies the clear first and the written value
    stands.
    """

    def __init__(self):
        self.register_reset()

    def register_reset(self):
        self.config = ConfigSet()
        self.in_flight = None

    def core_reset(self):
        # The reset cuts off a commit whose acknowledge is still out, which then clears nothing.
        self.in_flight = None

    def write(self, address, value):
        if address == REG_COMMIT:
            if value & 1:
                self.commit()
            return
        if address not in self.config.registers():
            return
        self.acknowledge()
        self.config = self.config.with_register(address, value)

    def commit(self):
        """COMMIT written: returns the set that the core will copy."""
        self.acknowledge()
        self.in_flight = self.config
        return self.in_flight

    def acknowledge(self):
        """The acknowledge of the copy reaches reg_clk, and COMMIT reads 0."""
        if self.in_flight is not None:
            self.config = replace(self.config, track_restart=0)
            self.in_flight = None

    def read(self, address):
        if address == REG_CTRL and self.in_flight is not None:
            raise ValueError("CTRL read while a commit is in flight, so TRACK_RESTART may read either value")
        return self.config.registers()[address]


# Black tracker

def lfsr_seed(lane):
    return 0xACE1 ^ (lane * 0x1021)


def lfsr_next(x):
    feedback = ((x >> 15) ^ (x >> 14) ^ (x >> 12) ^ (x >> 3)) & 1
    return ((x << 1) & 0xFFFF) | feedback


class Tracker:
    """Per-column black offset (12.4 above BLACK_BASE) for all 4096 columns."""

    def __init__(self):
        self.offset = np.zeros(COLUMNS, dtype=np.int64)
        self.written = np.zeros(COLUMNS, dtype=bool)
        self.restart()

    def restart(self):
        self.primed = False
        self.lfsr = [lfsr_seed(lane) for lane in range(LANES)]

    def black16(self, config):
        """Black level of every column in 1/16 DN, as the lanes use it now."""
        if self.primed:
            if not self.written.all():
                raise RuntimeError("tracker primed with a column never written")
            return 16 * config.black_base + self.offset
        return np.full(COLUMNS, 16 * config.black_default, dtype=np.int64)

    def ob_row(self, raw, gap_before, config):
        """Update from one optical-black row.

        raw is (beats, 8) and gap_before[b] is true when beat b did not follow
        beat b-1 in the next cycle. Returns True when an update saturated.
        """
        beats = raw.shape[0]
        if not config.track_en:
            return False
        first_gap = beats
        for b in range(1, beats):
            if gap_before[b]:
                first_gap = b
                break
        updating = min(first_gap, VALUES_PER_LINE)
        shift = config.track_shift
        t = 16 * (raw[:updating].astype(np.int64) - config.black_base)
        if self.primed:
            dither = np.zeros((updating, LANES), dtype=np.int64)
            for lane in range(LANES):
                x = self.lfsr[lane]
                for b in range(updating):
                    dither[b, lane] = x & ((1 << shift) - 1)
                    x = lfsr_next(x)
                self.lfsr[lane] = x
            old = self.offset[:updating * LANES].reshape(updating, LANES)
            value = old + ((t - old + dither) >> shift)
        else:
            value = t
        saturated = bool((value < 0).any() or (value > 65535).any())
        value = np.clip(value, 0, 65535)
        # A word holds beats 2k and 2k+1; it is written only when both arrived.
        complete = 2 * (updating // 2)
        self.offset[:complete * LANES] = value[:complete].reshape(-1)
        self.written[:complete * LANES] = True
        if beats >= VALUES_PER_LINE and first_gap >= VALUES_PER_LINE:
            self.primed = True
        return saturated


# Pixel arithmetic

def correct_beats(raw, dark, gain, black16, scale):
    """Correct a (beats, 8) array. dark and gain are (beats, 8) signed values."""
    raw = raw.astype(np.int64)
    dark = dark.astype(np.int64)
    gain = gain.astype(np.int64)
    beats = raw.shape[0]
    # The beat index saturates at 511, so beats past the line's end take the black of beat 511.
    beat_index = np.minimum(np.arange(beats), VALUES_PER_LINE - 1)
    columns = beat_index[:, None] * LANES + np.arange(LANES)[None, :]
    black = black16[columns]
    ds = dark * scale
    diff = 4 * raw - (black >> 2) - ((ds + 512) >> 10)
    product = diff * (4096 + gain)
    return np.clip((product + 8192) >> 14, 0, 65535)


def map_arrays(block_values, beats):
    """Per-beat map values of a line: beats past 511 take 0."""
    result = np.zeros((beats, LANES), dtype=np.int64)
    if block_values is None:
        return result
    used = min(beats, VALUES_PER_LINE)
    for lane in range(LANES):
        result[:used, lane] = block_values[lane][:used]
    return result


# Fill and block selection

# Frame numbers are 8 bits wide, compared modulo 256
NUMBER_MODULO = 256


def number_step(number, base):
    """Frames from base to number: 0 equal, 1 to 127 ahead, -128 to -1 behind."""
    step = (number - base) % NUMBER_MODULO
    return step - NUMBER_MODULO if step >= NUMBER_MODULO // 2 else step


@dataclass
class QueuedBlock:
    block: object
    index: int
    mark: bool
    dark: list
    gain: list
    number: int = 0


class FrameControl:
    """Block queue of the fill and the selection rules of frame control."""

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.selected = None
        self.held_for_current = False
        self.carried = False
        self.frame_seen = False
        self.next_line = 0
        self.in_line = False
        self.line0_begun = False
        self.frame_counted = False
        self.frame_open = False
        self.fill_reset()

    def fill_reset(self):
        self.index = 0
        self.marks = 0
        self.aligned = False
        self.queue = []
        # A marked block held across the reset serves line 0 of the frame in progress if it was
        # already held for it at an earlier reset, or if that frame started after the previous reset
        # and its line 0 has not begun. Any other held marked block is carried to the next frame.
        marked = self.selected is not None and self.selected.mark
        for_current = self.held_for_current or (self.frame_seen and self.frame_counted
                                                and not self.line0_begun and not self.in_line)
        self.held_for_current = marked and for_current
        self.carried = marked and not for_current
        self.next_number = 1
        self.frame_counted = False
        self.frame_open = False

    def arrive(self, block, events):
        """A block ended by tlast reaches the core side of the fill.

        Returns "ignored" before the fill has seen a frame mark, "dropped" for
        a block that fails the header check, else "queued".
        """
        if block.mark:
            self.aligned = True
            self.index = 0
            self.marks = (self.marks + 1) % NUMBER_MODULO
        if not self.aligned:
            return "ignored"
        index = self.index
        self.index += 1
        if not block_is_valid(block.words):
            events.add(ST_BLOCK_DROPPED)
            return "dropped"
        dark, gain, _, _ = decode_block(block.words)
        self.queue.append(QueuedBlock(block, index, block.mark, dark, gain, self.marks))
        if not self.in_line:
            self.select()
        return "queued"

    def head_action(self, head):
        """What the window does with the queue head: "take", "drop" or "wait"."""
        if head.mark:
            step = number_step(head.number, self.next_number)
            return "take" if step == 0 else "drop" if step < 0 else "wait"
        # Unmarked blocks follow the index rule only in the frame whose line 0 moved the number.
        # Between a frame start and its line 0 the previous frame's blocks are stale.
        step = number_step(head.number, self.next_number - 1)
        if step < 0 or (step == 0 and not self.frame_open):
            return "drop"
        if step > 0:
            return "wait"
        if head.index < self.next_line:
            return "drop"
        return "take" if head.index == self.next_line else "wait"

    def is_copy(self, head):
        """The source's resent copy of a carried block: marked and numbered N."""
        return (self.selected is not None and self.carried and head.mark
                and number_step(head.number, self.next_number) == 0)

    def select(self):
        while self.queue and (self.selected is None or self.is_copy(self.queue[0])):
            if self.selected is not None:
                self.queue.pop(0)
                continue
            action = self.head_action(self.queue[0])
            if action == "wait":
                return
            head = self.queue.pop(0)
            if action == "take":
                self.selected = head
                self.held_for_current = False
                self.carried = False

    def release(self):
        self.selected = None
        self.held_for_current = False
        self.carried = False

    def frame_start(self, window=True):
        """A frame-start beat. window is false when that beat opens a mapped line."""
        if self.selected is not None and not self.selected.mark:
            self.release()
        # A block held for the line 0 of a frame that ended without one waits as a carried block.
        if self.held_for_current:
            self.carried = True
        self.frame_seen = True
        self.frame_counted = True
        self.frame_open = False
        self.held_for_current = False
        self.line0_begun = False
        self.next_line = 0
        if window:
            self.select()

    def mapped_line_start(self, events, correct_en):
        """Return the block used by the mapped line that starts now, or None.

        A missing map is an event only when the line runs with correction on.
        The queue is flushed and released in the same way either way.
        """
        if not self.frame_seen:
            return None
        line = self.next_line
        self.in_line = True
        chosen = self.selected
        used = None
        if chosen is not None:
            if chosen.mark:
                if line == 0 and (self.frame_counted or self.held_for_current):
                    used = chosen
            elif chosen.index == line:
                used = chosen
        if line == 0:
            self.line0_begun = True
            self.held_for_current = False
            if self.frame_counted:
                self.next_number = (self.next_number + 1) % NUMBER_MODULO
                self.frame_open = True
        if used is not None:
            return used
        if correct_en:
            events.add(ST_MAP_MISSING)
        if chosen is not None and not chosen.mark:
            self.release()
        return None

    def mapped_line_end(self, used):
        if not self.frame_seen:
            return
        if used is not None:
            self.release()
        self.in_line = False
        self.next_line += 1
        self.select()
