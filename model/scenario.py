"""Test scenario builder: drives the model and writes the bench's three scripts.

A scenario is written in time order. Pixel lines, map blocks and register
work go to pixels.txt, map.txt and control.txt, and the model follows along
so that every output beat gets its expected value.
"""

from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from model.fpn_model import (REG_ACTIVE_SCALE, REG_COMMIT, REG_MISSING_COUNT,
                             REG_STATUS, REG_UNDERRUN_COUNT, REG_FRAME_COUNT,
                             ST_BLACK_SAT, ST_LINE_ERROR, ST_MAP_MISSING, ST_PRIMED,
                             ST_SCALE_SAT, ST_UNDERRUN, ConfigSet, FrameControl, StagedSet,
                             Tracker, correct_beats, map_arrays)
from model.mapcodec import LANES, VALUES_PER_LINE, Block, encode_block

# Check modes of pixels.txt, read by the bench
MODE_NONE = 0
MODE_RAW = 1
MODE_EXACT = 2
MODE_UNDERRUN_WINDOW = 4
MODE_UNDERRUN = 5
MODE_EITHER_SET = 6

# Underruns are counted by the bench, since the first miss may move by a few beats
TALLY_UNDERRUN = 1

FLAG_FRAME = 1
FLAG_LINE = 2
FLAG_OB = 4

LINE_GAP = 128


def pack(row):
    value = 0
    for lane in range(LANES):
        value |= (int(row[lane]) & 0xFFFF) << (16 * lane)
    return f"{value:032x}"


@dataclass
class MapItem:
    kind: str
    block: Block = None
    due: int = None
    number: int = 0
    idle_every: int = 0
    events: dict = field(default_factory=dict)
    deadline: int = -1
    delivered: bool = False
    cut: bool = False


class Scenario:
    # A fabric reset leaves the line in progress exact (interface, Resets). The 1.0 GHz cases check
    # only its latency and flags, and keep that, because they are locked as written.
    fabric_cut_exact = False

    def __init__(self, name, seed, title):
        self.name = name
        self.title = title
        self.rng = np.random.default_rng(seed)
        self.pixel = []
        self.control = []
        self.map_items = []
        self.delivered = 0
        self.frame_control = FrameControl()
        self.tracker = Tracker()
        self.active = ConfigSet()
        self.registers = StagedSet()
        self.pending = None
        self.either_set = None
        self.uncertain = None
        self.sticky = 0
        self.underruns = 0
        self.frames = 0
        self.missing = 0
        self.restarts = 0
        self.seq = 0
        self.next_pixel_event = 0
        self.next_trigger = 1
        self.next_map_event = 0
        self.next_block = 0
        self.next_idle = LINE_GAP
        self.need_deadline = True
        self.writes_may_wait = False
        self.line_start_position = None
        self.after_fabric_reset = False
        self.exact_after_reset = 0
        self.static_maps = {}
        self.stats = {"beats": 0, "lines": 0, "blocks": 0}
        self.mapped_lines = []
        self.frame_events = {}
        self.seq_frame = {}
        self.frame_index = -1
        self.line_in_frame = -1
        self.last_mark = None

    @property
    def staged(self):
        return self.registers.config

    @staged.setter
    def staged(self, config):
        # A test that drives its own writes and commit sets the staged set once it has polled COMMIT.
        self.registers.config = config
        self.registers.in_flight = None

    # Map content

    def line_maps(self, index):
        """Static dark and gain map of mapped line index (the same in every frame)."""
        if index not in self.static_maps:
            rng = np.random.default_rng(1000 + index)
            dark = []
            gain = []
            for _ in range(LANES):
                dark_values = np.clip(np.round(rng.normal(0, 6.0, VALUES_PER_LINE)), -2048, 2047)
                gain_values = np.clip(np.round(rng.normal(0, 5.0, VALUES_PER_LINE)), -2048, 2047)
                hot = rng.choice(VALUES_PER_LINE, 3, replace=False)
                dark_values[hot] = rng.integers(200, 1500, 3)
                dark.append([int(x) for x in dark_values])
                gain.append([int(x) for x in gain_values])
            self.static_maps[index] = (dark, gain)
        return self.static_maps[index]

    def block_for(self, index, mark=None, groups=None, maps=None, ks=None, max_escapes=12):
        dark, gain = maps if maps is not None else self.line_maps(index)
        mark = index == 0 if mark is None else mark
        return encode_block(dark, gain, groups=groups, ks=ks, mark=mark,
                            max_escapes=max_escapes, tag=f"line{index}")

    # Map stream

    def send_block(self, block, due, idle_every=0, events=None, cut=False):
        """Queue a block in the map stream, needed by the non-OB line numbered due."""
        item = MapItem("block", block=block, due=due, number=self.next_block,
                       idle_every=idle_every, events=events or {}, cut=cut)
        self.next_block += 1
        self.map_items.append(item)
        self.stats["blocks"] += 1
        return item

    def map_wait(self, trigger):
        self.map_items.append(MapItem("wait", number=trigger))

    def map_random(self, cycles):
        self.map_items.append(MapItem("random", number=cycles))

    def new_map_event(self):
        self.next_map_event += 1
        return self.next_map_event - 1

    def deliver(self, upto, event):
        """Blocks due by non-OB line upto reach the model, in stream order."""
        last = -1
        for position in range(self.delivered, len(self.map_items)):
            item = self.map_items[position]
            if item.kind == "block" and item.due is not None and item.due <= upto:
                last = position
        for position in range(self.delivered, last + 1):
            item = self.map_items[position]
            if item.kind == "block" and not item.delivered:
                if self.arrive(item) == "queued" and item.due is not None:
                    item.deadline = event
        if last >= 0:
            self.delivered = last + 1

    def arrive_now(self, item):
        """A block sent outside the line schedule reaches the model here, and must be complete by now."""
        for later in self.map_items[self.map_items.index(item) + 1:]:
            if later.kind == "block" and later.delivered and not later.cut:
                raise ValueError(f"{self.name}: block {later.number} reached the model before block {item.number}")
        item.deadline = self.pixel_event()
        return self.arrive(item)

    def arrive(self, item):
        """One block reaches the model now (a cut block never does)."""
        item.delivered = True
        if item.cut:
            return "cut"
        events = set()
        result = self.frame_control.arrive(item.block, events)
        for bit in events:
            self.sticky |= bit
        return result

    # Control script

    def command(self, *words):
        self.control.append(" ".join(str(w) for w in words))

    def pixel_event(self):
        k = self.next_pixel_event
        self.next_pixel_event += 1
        self.pixel.append(f"e {k}")
        return k

    def sync(self):
        """Make the control script wait for the pixel stream's current position."""
        self.command("wp", self.pixel_event())

    def trigger(self):
        k = self.next_trigger
        self.next_trigger += 1
        self.command("trig", k)
        return k

    def trigger_later(self):
        """Reserve a trigger number that the control script fires later."""
        k = self.next_trigger
        self.next_trigger += 1
        return k

    def pixel_wait(self, trigger):
        self.pixel.append(f"w {trigger}")

    def pixel_random(self, cycles):
        """Unchecked beats with random flags, for a start from an unknown state."""
        self.pixel.append("c 0")
        for _ in range(cycles):
            if self.rng.random() < 0.7:
                flags = int(self.rng.integers(0, 8))
                data = int(self.rng.integers(0, 1 << 63)) << 64 | int(self.rng.integers(0, 1 << 63))
                self.pixel.append(f"b 1 {flags} 0 {data:032x}")
            else:
                self.pixel.append("i 1")

    def pixel_checking(self, enable):
        self.pixel.append(f"c {int(enable)}")

    def idle(self, cycles):
        self.next_idle += cycles

    def write_config(self, config, address_list=None):
        registers = config.registers()
        for address in address_list or registers:
            self.write(address, registers[address])

    def write(self, address, value, wait=None):
        """A write; the first staged write after a reset may wait for the crossing.

        wait: the write must be held on busy for at least this many cycles.
        """
        if wait is not None or self.writes_may_wait:
            self.command("wrw", f"{address:03x}", f"{value:x}", wait or 0)
            self.writes_may_wait = False
        else:
            self.command("wr", f"{address:03x}", f"{value:x}")
        self.registers.write(address, value)

    def commit(self, config, poll=True, address_list=None):
        """Write the staged set, or only the registers listed, and commit it.

        The set becomes active at the next frame start.
        """
        self.write_config(config, address_list)
        self.write(REG_COMMIT, 1)
        self.pending = self.registers.in_flight
        if poll:
            self.command("poll", f"{REG_COMMIT:03x}", 1, 0, 40)
            self.registers.acknowledge()
        if self.pending.scale_saturated:
            self.sticky |= ST_SCALE_SAT

    def read_staged(self, address):
        value = self.registers.read(address)
        self.command("rd", f"{address:03x}", f"{value:x}", "ffffffff")

    def start(self, config=None, reset=True, go=True):
        """Reset all domains, load a configuration and let the streams go."""
        if reset:
            self.command("rst", 50, 50, 50)
            self.command("dly", 60)
            self.writes_may_wait = True
        if config is not None:
            self.commit(config)
        if go:
            self.go()

    def go(self):
        self.command("trig", 0)
        self.pixel_wait(0)
        self.map_items.insert(0, MapItem("wait", number=0))
        self.next_idle = 700

    def check_status(self, mask=0x7F, clear=True, counters=True, settle=250):
        """Read STATUS and the counters at a quiet point, then clear STATUS."""
        self.sync()
        self.command("dly", settle)
        expected = self.sticky | (ST_PRIMED if self.tracker.primed else 0)
        self.command("rd", f"{REG_STATUS:03x}", f"{expected & mask:x}", f"{mask:x}")
        if counters:
            self.command("rdc", f"{REG_UNDERRUN_COUNT:03x}", self.underruns, TALLY_UNDERRUN)
            self.command("rd", f"{REG_MISSING_COUNT:03x}", f"{self.missing:x}", "ffffffff")
            self.command("rd", f"{REG_FRAME_COUNT:03x}", f"{self.frames:x}", "ffffffff")
            self.command("rd", f"{REG_ACTIVE_SCALE:03x}", f"{self.active.scale:x}", "ffff")
        if clear:
            self.command("wr", f"{REG_STATUS:03x}", "3f")
            self.sticky = 0
        self.idle(600)

    # Resets in the model

    def model_core_reset(self):
        self.frame_control.core_reset()
        self.registers.core_reset()
        self.writes_may_wait = True
        self.tracker = Tracker()
        self.active = ConfigSet()
        self.pending = None
        self.uncertain = None
        self.either_set = None
        self.underruns = 0
        self.frames = 0
        self.missing = 0

    def model_fabric_reset(self):
        self.frame_control.fill_reset()
        self.after_fabric_reset = True
        # A marked block held for line 0 of the frame in progress still serves that line.
        self.exact_after_reset = int(self.frame_control.held_for_current)

    def model_reg_reset(self):
        self.writes_may_wait = True
        self.registers.register_reset()
        self.sticky = 0

    # Pixel data

    def scene(self, beats, black=0):
        rng = self.rng
        raw = rng.integers(black + 200, black + 30000, (beats, LANES))
        low = rng.random((beats, LANES)) < 0.03
        raw[low] = rng.integers(0, max(black, 1) + 60, low.sum())
        high = rng.random((beats, LANES)) < 0.03
        raw[high] = rng.integers(62000, 65536, high.sum())
        return np.clip(raw, 0, 65535)

    def ob_level(self, beats, level, noise=3):
        raw = level + self.rng.integers(-noise, noise + 1, (beats, LANES))
        return np.clip(raw, 0, 65535)

    # Lines

    def line(self, raw=None, ob=False, frame_start=False, gaps=None, cut=None, underrun=None,
             idle=None, mark_beat=None, unchecked=False, either_map=False):
        """Append one line.

        gaps: {beat: extra idle cycles before that beat}.
        cut: (beat, core ns, fabric ns, reg ns, control words run during the reset)
        asserts resets as that beat is sent.
        underrun: (lane, map, first, last[, recover]): the substream may start to miss
        anywhere in beats first..last and misses from then to the end of the line,
        or up to beat recover after a gap in which the decoder catches up.
        mark_beat: a pixel event as this beat is sent, kept in last_mark.
        unchecked: only latency and flags are checked.
        either_map: the line may also run without its map (a block that ends between
        the previous mapped line and this one).
        """
        if raw is None:
            raw = self.scene(VALUES_PER_LINE)
        beats = raw.shape[0]
        gaps = gaps or {}
        gap_before = np.zeros(beats, dtype=bool)
        for beat, extra in gaps.items():
            if extra > 0 and 0 < beat < beats:
                gap_before[beat] = True
        line_error = beats != VALUES_PER_LINE or gap_before[:VALUES_PER_LINE].any()

        # The first mapped line needs its block by the start of the line before it.
        if self.need_deadline and not ob:
            k = self.next_pixel_event
            self.next_pixel_event += 1
            position = self.line_start_position if self.line_start_position is not None else len(self.pixel)
            first = self.pixel[position].split() if position < len(self.pixel) else []
            if first and first[0] == "b" and int(first[1]) > 1:
                # fire the event as the line starts, not as the idle before it starts
                self.pixel[position:position + 1] = [f"i {int(first[1]) - 1}", f"e {k}",
                                                     " ".join(["b", "1"] + first[2:])]
            else:
                self.pixel.insert(position, f"e {k}")
            self.deliver(self.seq, k)
            self.need_deadline = False
        self.line_start_position = len(self.pixel)

        idle = self.next_idle if idle is None else idle
        if frame_start:
            idle = max(idle, 16)
        self.next_idle = LINE_GAP

        # model state at the line start
        if frame_start:
            self.frame_index += 1
            self.line_in_frame = 0
        else:
            self.line_in_frame += 1
        alternative = None
        modes = np.full(beats, MODE_EXACT)
        if frame_start:
            self.frame_start_model(window=ob)
        if ob:
            expected = raw.copy()
            modes[:] = MODE_RAW
            if self.tracker.ob_row(raw, gap_before, self.active):
                self.sticky |= ST_BLACK_SAT
            used = None
        elif not self.frame_control.frame_seen:
            expected = raw.copy()
            modes[:] = MODE_RAW
            used = None
        else:
            events_now = set()
            used = self.frame_control.mapped_line_start(events_now, self.active.correct_en)
            if (used is None and self.either_set is not None
                    and self.either_set.correct_en != self.active.correct_en):
                raise ValueError(f"{self.name}: a line without a map may run with either set, "
                                 "and only one of them counts it")
            if ST_MAP_MISSING in events_now:
                self.sticky |= ST_MAP_MISSING
                self.missing += 1
            expected = self.correct(raw, used, self.active)
            self.mapped_lines.append({"frame": self.frame_index, "line": self.line_in_frame, "raw": raw, "used": used,
                               "config": self.active, "black": self.tracker.black16(self.active).copy(),
                               "selected": self.frame_control.selected, "queue": list(self.frame_control.queue)})
            if self.after_fabric_reset and self.exact_after_reset:
                self.exact_after_reset -= 1
            elif self.after_fabric_reset:
                modes[:] = MODE_NONE
            if modes[0] == MODE_NONE:
                pass
            elif either_map:
                if used is None:
                    raise ValueError(f"{self.name}: a line that may go without its map needs one in the model")
                alternative = self.correct(raw, None, self.active)
                modes[:] = MODE_EITHER_SET
            elif self.either_set is not None:
                alternative = self.correct(raw, used, self.either_set)
                modes[:] = MODE_EITHER_SET
        if line_error:
            self.sticky |= ST_LINE_ERROR
        if not ob:
            self.seq_frame[self.seq] = self.frame_index

        if underrun is not None:
            lane, which, first, last = underrun[:4]
            recover = underrun[4] if len(underrun) > 4 else VALUES_PER_LINE
            alternative = self.correct(raw, used, self.active, zero=(lane, which))
            modes[first:last + 1] = MODE_UNDERRUN_WINDOW
            modes[last + 1:recover] = MODE_UNDERRUN
            expected = expected.copy()
            expected[last + 1:recover] = alternative[last + 1:recover]
            self.sticky |= ST_UNDERRUN
            for beat in range(first, last + 1):
                if alternative[beat, lane] == expected[beat, lane]:
                    raise ValueError(f"{self.name}: underrun beat {beat} cannot be told apart")

        if unchecked:
            modes[:] = np.where(modes == MODE_RAW, MODE_RAW, MODE_NONE)

        # emit beats
        cut_beat = cut[0] if cut else None
        for beat in range(beats):
            if beat == mark_beat:
                self.last_mark = self.pixel_event()
            if beat == cut_beat:
                self.apply_cut(cut)
                if cut[1]:
                    modes[beat:] = MODE_RAW
                    expected = raw.copy()
                elif cut[2] and not self.fabric_cut_exact:
                    modes[beat:] = np.where(modes[beat:] == MODE_RAW, MODE_RAW, MODE_NONE)
                    self.unspecify_last_beat()
            delay = idle if beat == 0 else 1 + gaps.get(beat, 0)
            flags = FLAG_LINE if beat == 0 else 0
            if frame_start and beat == 0:
                flags |= FLAG_FRAME
            if ob:
                flags |= FLAG_OB
            mode = int(modes[beat])
            if delay == 1 and beat > 0:
                text = f"{mode} {pack(raw[beat])}"
            else:
                text = f"b {delay} {flags} {mode} {pack(raw[beat])}"
            if mode in (MODE_EXACT, MODE_UNDERRUN_WINDOW, MODE_UNDERRUN, MODE_EITHER_SET):
                text += " " + pack(expected[beat])
            if mode in (MODE_UNDERRUN_WINDOW, MODE_EITHER_SET):
                text += " " + pack(alternative[beat])
            self.pixel.append(text)
            if frame_start and beat == 0:
                self.frame_events[self.frame_index] = self.pixel_event()
            if beat == VALUES_PER_LINE - 1 and not ob:
                self.end_mapped_line(used)
        if beats < VALUES_PER_LINE and not ob:
            self.end_mapped_line(used)

        self.stats["beats"] += beats
        self.stats["lines"] += 1

    def unspecify_last_beat(self):
        """The beat sent just before a reset is sampled after it asserts."""
        for position in range(len(self.pixel) - 1, -1, -1):
            words = self.pixel[position].split()
            if words[0] == "b" or words[0].isdigit():
                field = 0 if words[0].isdigit() else 3
                if words[field] != str(MODE_RAW):
                    words[field] = str(MODE_NONE)
                    self.pixel[position] = " ".join(words[:field + 2])
                return

    def end_mapped_line(self, used):
        self.frame_control.mapped_line_end(used)
        self.seq += 1
        self.deliver(self.seq, self.pixel_event())

    def frame_start_model(self, window=True):
        if self.either_set is not None:
            self.active = self.either_set
            self.either_set = None
        elif self.uncertain is not None:
            self.either_set = self.uncertain
            self.uncertain = None
        elif self.pending is not None:
            self.active = self.pending
            self.pending = None
            if self.active.track_restart:
                self.tracker.restart()
                self.restarts += 1
        self.frame_control.frame_start(window)
        self.frames += 1
        self.after_fabric_reset = False
        self.exact_after_reset = 0

    def correct(self, raw, used, config, zero=None):
        if not config.correct_en:
            return raw.copy()
        beats = raw.shape[0]
        dark = map_arrays(used.dark if used else None, beats)
        gain = map_arrays(used.gain if used else None, beats)
        if zero is not None:
            lane, which = zero
            target = dark if which == 0 else gain
            target[:, lane] = 0
        black = self.tracker.black16(config)
        return correct_beats(raw, dark, gain, black, config.scale)

    def apply_cut(self, cut):
        """Assert resets as the pixel stream reaches this point."""
        _, core, fabric, reg, extra = cut
        self.command("wp", self.pixel_event())
        if extra:
            self.command("rstbg", 0, core, fabric, reg)
            for words in extra:
                self.command(*words)
        else:
            self.command("rst", core, fabric, reg)
        if core:
            self.model_core_reset()
        if fabric:
            self.model_fabric_reset()
        if reg:
            self.model_reg_reset()
        if core or fabric:
            self.skip_to_next_frame()

    def reset_between_frames(self, core_ns, words=None):
        """A core reset between frames: the source sends the next frame's blocks again."""
        self.command("rstbg", 0, core_ns, 0, 0)
        for entry in words or []:
            self.command(*entry)
        self.model_core_reset()
        for item in self.map_items:
            if item.kind == "block" and item.block.mark and item.due is not None and item.due >= self.seq:
                item.delivered = False
                item.deadline = -1
                self.delivered = min(self.delivered, self.map_items.index(item))
                break
        self.need_deadline = True

    def skip_to_next_frame(self):
        """After a reset the source moves on to the next frame's first block."""
        for item in self.map_items[self.delivered:]:
            if item.kind != "block" or item.delivered:
                continue
            if item.block.mark:
                return
            item.cut = True

    # Output

    def save(self, folder, command):
        folder = Path(folder) / self.name
        folder.mkdir(parents=True, exist_ok=True)
        header = f"# generated by {command}: {self.title}"
        final = self.trigger()
        self.command("end")
        (folder / "control.txt").write_text("\n".join([header] + self.control) + "\n")
        (folder / "pixels.txt").write_text("\n".join([header] + self.pixel + ["i 64"]) + "\n")
        lines = [header]
        for item in self.map_items:
            if item.kind == "wait":
                lines.append(f"w {item.number}")
            elif item.kind == "random":
                lines.append(f"r {item.number}")
            elif item.kind == "block":
                restart = -1
                if item.block.mark and item.due is not None:
                    restart = self.frame_events.get(self.seq_frame.get(item.due), -1)
                lines.append(f"k {item.number} {item.deadline} {item.block.groups} {item.block.tag} {restart}")
                for index, (data, last, user) in enumerate(item.block.beats()):
                    idle = 1 if item.idle_every and index % item.idle_every == item.idle_every - 1 else 0
                    lines.append(f"d {idle} {int(last) | (int(user) << 1)} {data:032x}")
                    if index in item.events:
                        lines.append(f"e {item.events[index]}")
        lines.append(f"s {final}")
        (folder / "map.txt").write_text("\n".join(lines) + "\n")
        return folder
