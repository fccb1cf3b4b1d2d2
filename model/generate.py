"""Generate the bench's test vectors: python3 -m model.generate [TEST ...]"""

import argparse
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np

from model import fpn_model
from model.fpn_model import (REG_BLACK_BASE, REG_COMMIT, REG_CTRL, REG_EXPOSURE, ST_MAP_MISSING,
                             ST_PRIMED, ConfigSet)
from model.mapcodec import LANES, MAP_FIFO_DEPTH, MAX_GROUPS, VALUES_PER_LINE
from model.scenario import LINE_GAP, MapItem, Scenario

COMMAND = "python3 -m model.generate"

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import regmap  # noqa: E402

# MAP_FIFO_DEPTH of the RTL, which the escapes run is written for
DEPTH = [MAP_FIFO_DEPTH]

# Source timing of each speed grade, by core clock in MHz
# The scripts count core cycles, while the map stream runs at 800 MHz in both grades. At 1.1 GHz a
# maximum block leaves only about 17 idle fabric cycles in its 640-cycle slot, so the slow source
# idles one beat in 26 there, over a frame long enough that one beat in 12 falls behind.
# A fabric reset at beat 300 leaves the restarting source too little time at 1.1 GHz to finish
# the block it was sending and resend the next frame's first block, so the cut comes at beat 100,
# and the rest of that line is checked exactly.
GRADES = {
    1000: {"idle_every": 8, "slow_lines": 4, "fabric_cut_beat": 300, "fabric_cut_exact": False,
           "out": "tests/cases"},
    1100: {"idle_every": 26, "slow_lines": 32, "fabric_cut_beat": 100, "fabric_cut_exact": True,
           "out": "tests/cases_1100"},
}
GRADE = [GRADES[1000]]

ID_TEXT = f"{fpn_model.ID_VALUE:08x}"

BASE_CONFIG = ConfigSet(black_base=60, black_default=64, track_shift=4, exposure=0x1400,
                        temp=40, tref=0, tdouble=112)


def dense_pattern_maps():
    """k = 0 with eleven 1-bit codes and eight 16-bit codes, as far as 56 groups allow."""
    period = [0] * 11 + [-8] * 8
    values = (period * 25 + [0] * VALUES_PER_LINE)[:VALUES_PER_LINE]
    return [list(values) for _ in range(LANES)], [list(values) for _ in range(LANES)]


def wide_run_maps():
    """Runs of 200 16-bit codes (k = 0, value -8), starting at a different place in every lane."""
    dark = []
    gain = []
    for lane in range(LANES):
        values = [0] * VALUES_PER_LINE
        start = 20 * lane
        for position in range(start, start + 200):
            values[position] = -8
        dark.append(list(values))
        gain.append(list(values))
    return dark, gain


def frame(scenario, mapped, ob_rows=1, ob_level=68, noise=3, black=68, first_idle=None):
    """One frame: OB rows then mapped lines; mapped is a list of per-line keyword dicts."""
    for row in range(ob_rows):
        scenario.line(raw=scenario.ob_level(VALUES_PER_LINE, ob_level, noise), ob=True,
                      frame_start=row == 0, idle=first_idle if row == 0 else None)
    for index, extra in enumerate(mapped):
        args = dict(extra or {})
        if ob_rows == 0 and index == 0:
            args["frame_start"] = True
            args["idle"] = first_idle
        if "raw" not in args:
            args["raw"] = scenario.scene(VALUES_PER_LINE, black)
        scenario.line(**args)


def send_frame_blocks(scenario, first_seq, count, styles=None, idle_every=0):
    for index in range(count):
        style = (styles or {}).get(index)
        if style == "dense":
            block = scenario.block_for(index, maps=dense_pattern_maps(), ks=[0] * 16)
        elif style == "wide":
            block = scenario.block_for(index, maps=wide_run_maps(), ks=[0] * 16)
        elif style == "max":
            block = scenario.block_for(index, groups=MAX_GROUPS)
        else:
            block = scenario.block_for(index)
        scenario.send_block(block, due=first_seq + index, idle_every=idle_every)


def send_blocks_for_frames(scenario, counts):
    """Blocks for frames with the given numbers of mapped lines."""
    seq = 0
    for count in counts:
        send_frame_blocks(scenario, seq, count)
        seq += count


# Map content for special lines

def quiet_maps(seed, dark_spread=4.0, gain_spread=5.0):
    rng = np.random.default_rng(seed)
    dark = [[int(v) for v in np.clip(np.round(rng.normal(0, dark_spread, VALUES_PER_LINE)), -2048, 2047)]
            for _ in range(LANES)]
    gain = [[int(v) for v in np.clip(np.round(rng.normal(0, gain_spread, VALUES_PER_LINE)), -2048, 2047)]
            for _ in range(LANES)]
    return dark, gain


def with_escapes(maps, targets):
    """Put escape values at the given positions: targets is a list of (lane, map, positions)."""
    dark = [list(x) for x in maps[0]]
    gain = [list(x) for x in maps[1]]
    for lane, which, positions in targets:
        stream = dark[lane] if which == 0 else gain[lane]
        for number, position in enumerate(positions):
            stream[position] = (1200 + 37 * number) * (1 if number % 2 else -1)
    return dark, gain


# Tests

def workload():
    scenario = Scenario("workload", 11, "three frames of two OB rows and six mapped lines at full rate")
    styles = {1: "max", 2: "dense", 3: "wide", 5: "max"}
    for f in range(3):
        send_frame_blocks(scenario, 6 * f, 6, styles)
    scenario.start(BASE_CONFIG)
    for f in range(3):
        frame(scenario, [{}] * 6, ob_rows=2)
    scenario.check_status()
    return scenario


def escapes(depth):
    scenario = Scenario("escapes", 21, f"D = {depth} and more escapes in a substream, spread, clustered and followed by a pause, "
                        "and pauses near a line end while a decoder catches up")
    spread = list(range(40, 40 + 10 * (depth + 1), 10))
    cluster = list(range(20, 21 + depth))
    plans = [
        (with_escapes(quiet_maps(1), [(2, 0, spread[:depth])]), None, None),
        (with_escapes(quiet_maps(2), [(5, 1, spread)]), (5, 1, spread[-1] - 1, spread[-1] + 6), None),
        (quiet_maps(3), None, None),
        (dense_pattern_maps(), None, [0] * 16),
        (with_escapes(quiet_maps(4), [(lane, which, cluster[:depth]) for lane in range(LANES) for which in (0, 1)]),
         None, None),
        (with_escapes(quiet_maps(5), [(7, 0, cluster)]), (7, 0, cluster[-1] - 1, cluster[-1] + 6), None),
        (quiet_maps(6), None, None),
        (with_escapes(quiet_maps(8), [(3, 1, spread + [spread[-1] + 10, spread[-1] + 20])]),
         (3, 1, spread[-1] - 1, spread[-1] + 6, 300), None),
    ]
    # values near the first miss must differ from the default to be seen
    for maps, underrun, _ in plans:
        if underrun:
            lane, which, first, last = underrun[:4]
            stream = maps[which][lane]
            for position in range(first, last + 1):
                if stream[position] == 0:
                    stream[position] = 3
    blocks = []
    for index, (maps, underrun, ks) in enumerate(plans):
        block = scenario.block_for(index, maps=maps, ks=ks, max_escapes=None)
        if underrun:
            assert block.escapes[8 * underrun[1] + underrun[0]] >= depth + 1
        assert sorted(block.escapes)[-2] <= depth, block.escapes
        blocks.append(block)
    for index, block in enumerate(blocks):
        scenario.send_block(block, due=index)

    # then every dark substream short of values at once, which takes the count past 4,096
    flood = with_escapes(quiet_maps(9), [(lane, 0, cluster) for lane in range(LANES)])
    scenario.send_block(scenario.block_for(0, maps=flood, max_escapes=None), due=len(plans))
    scenario.send_block(blocks[2], due=len(plans) + 1)
    send_pause_blocks(scenario, cluster, len(plans) + 2)
    scenario.start(BASE_CONFIG)

    # the last line pauses after its misses, so the decoder catches up and the
    # late values must be dropped for the rest of the line to be exact
    frame(scenario, [{"underrun": plan[1], "raw": scenario.rng.integers(3000, 30000, (VALUES_PER_LINE, LANES)),
                      "gaps": {300: 16} if plan[1] and len(plan[1]) > 4 else None}
                     for plan in plans], ob_rows=1)
    scenario.check_status()

    scenario.sync()
    scenario.command("dly", 200)
    scenario.command("rdk", "044")
    scenario.line(raw=scenario.ob_level(VALUES_PER_LINE, 68), ob=True, frame_start=True)
    scenario.line(raw=scenario.scene(VALUES_PER_LINE, 68), unchecked=True)
    scenario.line(raw=scenario.scene(VALUES_PER_LINE, 68))
    scenario.sync()
    scenario.command("dly", 250)
    first_miss = (cluster[-1] - 1, cluster[-1] + 6)
    scenario.command("rdg", "044", LANES * (VALUES_PER_LINE - first_miss[1]), LANES * (VALUES_PER_LINE - first_miss[0]))
    scenario.idle(400)
    pause_frame(scenario, cluster)
    return scenario


# Pauses at a line end while a decoder catches up
PAUSE_LANE = 4
PAUSE_BEAT = 504
PAUSE_LINES = 8


def pause_maps(cluster, ending):
    """Lane 4's dark substream misses from the cluster on and ends in escapes, then 16-bit codes."""
    escapes, wide = ending
    first = VALUES_PER_LINE - escapes - wide
    maps = with_escapes(quiet_maps(110, 0.6, 0.6), [(PAUSE_LANE, 0, cluster + list(range(first, first + escapes)))])
    stream = maps[0][PAUSE_LANE]
    for position in range(VALUES_PER_LINE - wide, VALUES_PER_LINE):
        stream[position] = -8
    for position in range(cluster[-1] - 1, cluster[-1] + 7):
        if stream[position] == 0:
            stream[position] = 3
    return maps


def send_pause_blocks(scenario, cluster, first_due):
    """Blocks of the pause frame: one for each pause line, then a plain one.

    The pixels pause a few beats before the line end while the decoder, behind since its misses,
    is still decoding the ending with reads of the padding words in flight. It finishes the block
    in the pause, when nothing else keeps the slice clock running. The blocks are padded to 56
    groups so that reads go on to the last value.
    """
    endings = [(11, 0), (9, 4)]
    for number in range(PAUSE_LINES):
        maps = pause_maps(cluster, endings[number % 2])
        block = scenario.block_for(number, maps=maps, ks=[0] * 16, max_escapes=None, groups=MAX_GROUPS)
        scenario.send_block(block, due=first_due + number)
    scenario.send_block(scenario.block_for(PAUSE_LINES, maps=quiet_maps(120)), due=first_due + PAUSE_LINES)


def pause_frame(scenario, cluster):
    """The pause lines, then a line whose block must decode from its first word.

    Every line starts one cycle later in the store's 4-cycle slot schedule than the one before,
    so both endings meet each phase of the slots in the last reads of the block.
    """
    scenario.sync()
    scenario.idle(600)
    lines = [{"underrun": (PAUSE_LANE, 0, cluster[-1] - 1, cluster[-1] + 6, PAUSE_BEAT), "gaps": {PAUSE_BEAT: 40},
              "idle": LINE_GAP + 1, "raw": scenario.rng.integers(3000, 30000, (VALUES_PER_LINE, LANES))}
             for _ in range(PAUSE_LINES)]
    frame(scenario, lines + [{"raw": scenario.scene(VALUES_PER_LINE, 68)}], ob_rows=1)
    # The underrun count already holds the unchecked flood line, which the bench did not tally.
    scenario.check_status(counters=False)


def blocks():
    scenario = Scenario("blocks", 31, "dropped and late blocks, frames with blocks too many and too few, a slow source")
    lines = 4

    # frame A: the block of line 2 carries a wrong group count in one header
    for index in range(lines):
        block = scenario.block_for(index)
        if index == 2:
            block = copy_block(block)
            block.words[5] = (block.words[5] & ~(0x3F << 54)) | ((block.groups - 1) << 54)
            block.tag = "line2-bad-header"
        scenario.send_block(block, due=index)

    # frame B: line 1 has a block of 57 groups, and two extra blocks follow the last line's
    for index in range(lines):
        block = scenario.block_for(index)
        if index == 1:
            long_block = copy_block(scenario.block_for(index, groups=MAX_GROUPS))
            long_block.words = [(w & ~(0x3F << 54)) | (57 << 54) if position < 16 else w
                                for position, w in enumerate(long_block.words)] + [0] * 16
            long_block.groups = 57
            long_block.tag = "line1-57-groups"
            block = long_block
        scenario.send_block(block, due=lines + index)
    for number in range(2):
        extra = copy_block(scenario.block_for(number, mark=False, maps=quiet_maps(60 + number, 0.6, 0.6)))
        extra.tag = f"extra{number}"
        scenario.send_block(extra, due=2 * lines)

    # frame C: the header of one substream of line 1 says k = 12, and no block for the last line
    for index in range(lines - 1):
        block = scenario.block_for(index)
        if index == 1:
            block = copy_block(block)
            block.words[9] = (block.words[9] & ~(0xF << 60)) | (12 << 60)
            block.tag = "line1-k12"
        scenario.send_block(block, due=2 * lines + index)

    # frame D: maximum-size blocks from a source that idles as often as the grade allows
    slow_lines = GRADE[0]["slow_lines"]
    for index in range(slow_lines):
        scenario.send_block(scenario.block_for(index, groups=MAX_GROUPS), due=3 * lines + index,
                            idle_every=GRADE[0]["idle_every"])

    # frame E: small blocks, so several are queued before the frame starts,
    # and the block of line 2 held back until its line has started
    late = scenario.trigger_later()
    first = 3 * lines + slow_lines
    for index in range(lines):
        block = scenario.block_for(index, maps=quiet_maps(50 + index, 0.6, 0.6))
        if index == 2:
            scenario.map_wait(late)
        scenario.send_block(block, due=first + index + (index == 2))

    # A dropped block may reach the fill well before its line, so STATUS is
    # cleared only at the end, where every drop has certainly happened.
    scenario.start(BASE_CONFIG)
    frame(scenario, [{}] * lines, ob_rows=2)
    scenario.check_status(clear=False)
    for count in (lines, lines, slow_lines):
        frame(scenario, [{}] * count, ob_rows=1)
        scenario.check_status(clear=False)
    frame(scenario, [{}, {}, {"mark_beat": 10}, {}], ob_rows=1)
    scenario.command("wp", scenario.last_mark)
    scenario.command("trig", late)
    scenario.check_status()

    late_marked_block(scenario)
    extra_block_then_mapped_start(scenario)
    dropped_marked_block(scenario)
    two_extra_blocks_then_ob_row(scenario)
    return scenario


def copy_block(block):
    return replace(block, words=list(block.words))


def bad_header(block, tag):
    """A copy whose first dark header counts one group too few, so the fill drops it."""
    block = copy_block(block)
    block.words[5] = (block.words[5] & ~(0x3F << 54)) | ((block.groups - 1) << 54)
    block.tag = tag
    return block


# Late, extra and dropped frame-marked blocks. Each costs its own line, and
# the frames after it take their own blocks.

LATE_GROUPS = 26


def restart_core(scenario, config):
    """A core reset between frames and a new set, with both streams held until the set is in."""
    scenario.sync()
    scenario.command("rst", 50, 0, 0)
    scenario.model_core_reset()
    scenario.command("dly", 60)
    scenario.commit(config)
    gate = scenario.trigger()
    scenario.map_wait(gate)
    scenario.pixel_wait(gate)
    scenario.need_deadline = True
    scenario.next_idle = 700


def late_marked_block(scenario, frames=10, late=3):
    """One mapped line a frame, each with its own 26-group marked block.

    The block of frame 3 starts 160 beats into its line and ends about 425
    beats in, so that line goes without a map and the block is stale. The
    block of frame 4 follows it and ends some 180 cycles after frame 3's line,
    before frame 4 starts. That is after the previous mapped line, so frame
    4's line may use its block or run without a map, and the missing count
    may grow by one or two.
    """
    restart_core(scenario, replace_config(BASE_CONFIG, track_en=0))
    hold = scenario.trigger_later()
    first = scenario.seq
    items = []
    for number in range(frames):
        block = scenario.block_for(0, maps=quiet_maps(200 + number, 0.6, 0.6), groups=LATE_GROUPS)
        block.tag = f"frame{number}"
        if number == late:
            scenario.map_wait(hold)
        due = None if number in (late, late + 1) else first + number
        items.append(scenario.send_block(block, due=due))

    for number in range(frames):
        if number == late:
            scenario.sync()
            scenario.command("rdk", "050")
        scenario.line(raw=scenario.ob_level(VALUES_PER_LINE, 68), ob=True, frame_start=True,
                      idle=200 if number else None)
        if number == late + 1:
            scenario.arrive_now(items[number])
        scenario.line(raw=scenario.scene(VALUES_PER_LINE, 68), mark_beat=160 if number == late else None,
                      either_map=number == late + 1)
        if number == late:
            scenario.command("wp", scenario.last_mark)
            scenario.command("trig", hold)
            scenario.arrive_now(items[number])
        if number == late + 1:
            scenario.sync()
            scenario.command("dly", 250)
            scenario.command("rdg", "050", 1, 2)
    scenario.sync()
    scenario.command("dly", 250)
    scenario.command("rdd", "050", 0)
    scenario.check_status(counters=False)


def extra_block_then_mapped_start(scenario):
    """A frame with one block too many, then frames whose frame-start beat opens a mapped line.

    The extra block is taken after the frame's last line and released at the
    next frame start, too late for that frame's marked block, so only the
    next frame's line 0 goes without a map. The first frame has an OB row,
    which gives its block the time to arrive.
    """
    lines = 2
    first = scenario.seq
    for number in range(3):
        for index in range(lines):
            block = scenario.block_for(index, maps=quiet_maps(240 + 4 * number + index, 0.6, 0.6))
            scenario.send_block(block, due=first + lines * number + index)
        if number == 0:
            extra = scenario.block_for(lines, mark=False, maps=quiet_maps(239, 0.6, 0.6))
            extra.tag = "extra"
            scenario.send_block(extra, due=first + lines)
    scenario.need_deadline = True
    for number in range(3):
        frame(scenario, [{}] * lines, ob_rows=int(number == 0))
    scenario.check_status()


def two_extra_blocks_then_ob_row(scenario):
    """A frame with two blocks too many, then a frame that starts with an OB row.

    The first extra block is taken after the frame's last line and released at
    the frame start, and the second is stale in the OB row's window, so the
    next frame's marked block is taken there and the whole frame is exact.
    """
    lines = 2
    first = scenario.seq
    for index in range(lines):
        scenario.send_block(scenario.block_for(index, maps=quiet_maps(280 + index, 0.6, 0.6)), due=first + index)
    for number in range(2):
        extra = scenario.block_for(lines + number, mark=False, maps=quiet_maps(282 + number, 0.6, 0.6))
        extra.tag = f"extra{lines + number}"
        scenario.send_block(extra, due=first + lines)
    for index in range(lines):
        scenario.send_block(scenario.block_for(index, maps=quiet_maps(284 + index, 0.6, 0.6)),
                            due=first + lines + index)
    scenario.need_deadline = True
    frame(scenario, [{}] * lines, ob_rows=0)
    frame(scenario, [{}] * lines, ob_rows=1)
    scenario.check_status()


def dropped_marked_block(scenario):
    """A frame whose marked block fails the header check while the next frame's block is queued.

    The blocks wait for the status check before, since the fill drops the bad
    one as soon as it arrives.
    """
    gate = scenario.trigger_later()
    scenario.map_wait(gate)
    first = scenario.seq
    for number in range(3):
        block = scenario.block_for(0, maps=quiet_maps(260 + number, 0.6, 0.6))
        if number == 1:
            block = bad_header(block, "frame1-bad-header")
        scenario.send_block(block, due=first + number)
    scenario.command("trig", gate)
    scenario.need_deadline = True
    for number in range(3):
        frame(scenario, [{}], ob_rows=int(number == 0))
    scenario.check_status()


def tracker():
    scenario = Scenario("tracker", 41, "short and long first OB rows, levels above 4095 DN, saturation, drift, restart")
    base = ConfigSet(black_base=4000, black_default=100, track_shift=4, exposure=0x1000,
                     temp=0, tref=0, tdouble=112)
    columns = np.arange(LANES * VALUES_PER_LINE).reshape(VALUES_PER_LINE, LANES)
    group = columns % 4

    def ob(beats, shift=0.0, noise=2):
        level = np.choose(group[:beats], [4200, 4000, 8200, 4060]) + shift
        raw = level + scenario.rng.integers(-noise, noise + 1, (beats, LANES))
        return np.clip(np.round(raw), 0, 65535).astype(np.int64)

    mapped_counts = [3, 2, 2, 1, 1, 1]
    seq = 0
    for count in mapped_counts:
        for index in range(count):
            scenario.send_block(scenario.block_for(index), due=seq)
            seq += 1

    scenario.start(base)
    black = 8300

    # frame 1: a 300-beat first row, a 520-beat row, then three normal rows
    scenario.line(raw=ob(300), ob=True, frame_start=True)
    scenario.line(raw=scenario.scene(VALUES_PER_LINE, black))
    long_row = np.concatenate([ob(VALUES_PER_LINE), ob(8)])
    scenario.line(raw=long_row, ob=True)
    scenario.line(raw=scenario.scene(VALUES_PER_LINE, black))
    for _ in range(3):
        scenario.line(raw=ob(VALUES_PER_LINE), ob=True)
    scenario.line(raw=scenario.scene(VALUES_PER_LINE, black))
    scenario.check_status()

    # frame 2: s = 6 and a level that drifts by less than 2 DN
    scenario.commit(replace_config(base, track_shift=6))
    scenario.idle(200)
    for row in range(6):
        scenario.line(raw=ob(VALUES_PER_LINE, shift=0.3 * row, noise=1), ob=True, frame_start=row == 0)
    for _ in range(2):
        scenario.line(raw=scenario.scene(VALUES_PER_LINE, black))
    scenario.check_status()

    # frame 3: tracker restart, a first row with a gap, then a full row
    scenario.commit(replace_config(base, track_shift=2, track_restart=1))
    scenario.idle(200)
    scenario.line(raw=ob(VALUES_PER_LINE), ob=True, frame_start=True, gaps={101: 5})
    scenario.line(raw=scenario.scene(VALUES_PER_LINE, black))
    scenario.line(raw=ob(VALUES_PER_LINE), ob=True)
    scenario.line(raw=scenario.scene(VALUES_PER_LINE, black))
    scenario.check_status()

    # frame 4: tracking off, so a brighter OB row changes nothing
    scenario.commit(replace_config(base, track_shift=2, track_en=0))
    scenario.idle(200)
    scenario.line(raw=ob(VALUES_PER_LINE, shift=50), ob=True, frame_start=True)
    scenario.line(raw=scenario.scene(VALUES_PER_LINE, black))

    # frame 5: s = 0 takes every OB value as it is
    scenario.commit(replace_config(base, track_shift=0))
    scenario.idle(200)
    scenario.line(raw=ob(VALUES_PER_LINE, shift=-30), ob=True, frame_start=True)
    scenario.line(raw=scenario.scene(VALUES_PER_LINE, black))
    scenario.check_status()

    # frame 6: s = 14, where only the top bits of the dither move the level
    scenario.commit(replace_config(base, track_shift=14))
    scenario.idle(200)
    scenario.line(raw=ob(VALUES_PER_LINE, shift=100), ob=True, frame_start=True)
    scenario.line(raw=ob(VALUES_PER_LINE, shift=100), ob=True)
    scenario.line(raw=scenario.scene(VALUES_PER_LINE, black))
    scenario.check_status()
    return scenario


def tracker_pairs():
    """OB rows whose update ends on an even beat, on a primed tracker.

    *fpn_corrector plan*, Black tracker: a word is written only if both its
    beats arrived in consecutive cycles. After a full row primes the tracker,
    a 301-beat row ends on beat 300 and a full row with a gap before beat 101
    stops updating after beat 100. Words 150 and 50 keep the first row's
    values, and the mapped line after the rows reads all 16 of their columns
    (eight in each bank).
    """
    scenario = Scenario("tracker_pairs", 43, "OB rows that end their update on an even beat, on a primed tracker")
    config = ConfigSet(black_base=4000, black_default=100, track_shift=2, exposure=0x1000,
                       temp=0, tref=0, tdouble=112)
    group = np.arange(LANES * VALUES_PER_LINE).reshape(VALUES_PER_LINE, LANES) % 4

    def ob(beats, level):
        raw = np.choose(group[:beats], [4200, 4000, 8200, 4060]) + level
        raw = raw + scenario.rng.integers(-2, 3, (beats, LANES))
        return np.clip(raw, 0, 65535).astype(np.int64)

    for index in range(2):
        scenario.send_block(scenario.block_for(0), due=index)
    scenario.start(config)
    black = 8300

    # frame 1: a full row primes the tracker
    scenario.line(raw=ob(VALUES_PER_LINE, 0), ob=True, frame_start=True)
    scenario.line(raw=scenario.scene(VALUES_PER_LINE, black))
    scenario.check_status()

    # frame 2: 60 DN brighter, so every written word moves by about 15 DN at s = 2
    scenario.line(raw=ob(301, 60), ob=True, frame_start=True)
    scenario.line(raw=ob(VALUES_PER_LINE, 60), ob=True, gaps={101: 5})
    scenario.line(raw=scenario.scene(VALUES_PER_LINE, black))
    scenario.check_status()
    return scenario


def replace_config(config, **changes):
    return replace(config, **changes)


def core_reset():
    scenario = Scenario("core_reset", 51, "core reset alone in mid-line, with a COMMIT written during the reset")
    config = BASE_CONFIG
    send_blocks_for_frames(scenario, [2, 4, 4, 2, 2, 2])
    scenario.start(config)
    frame(scenario, [{}] * 2)
    scenario.check_status()

    # stage a new set now; its COMMIT is written while the core is held in reset
    staged = replace_config(config, exposure=0x1800, black_default=90)
    scenario.sync()
    scenario.write(0x014, staged.exposure)
    scenario.write(0x00C, staged.black_default)
    cut = (100, 400, 0, 0, [("wrw", "030", 1, 30), ("poll", "030", 1, 0, 40)])
    frame(scenario, [{}, {"cut": cut}, {}, {}])
    scenario.pending = staged
    scenario.staged = staged
    frame(scenario, [{}] * 4)
    frame(scenario, [{}] * 2)
    scenario.check_status(mask=0x7F & ~0x06)

    # A third commit leaves the request toggle high; a core reset between frames
    # must still bring back the reset set, with no commit seen, while reads go on.
    third = replace_config(config, exposure=0x0C00, black_base=62)
    scenario.sync()
    scenario.commit(third)
    scenario.idle(800)
    frame(scenario, [{}] * 2)
    scenario.sync()
    scenario.reset_between_frames(200, [("rd", "000", ID_TEXT, "ffffffff"), ("wr", "040", "3f"),
                                        ("dly", 400)])
    scenario.idle(900)
    frame(scenario, [{}] * 2)
    scenario.check_status(mask=0x7F & ~0x06)

    late_first_block(scenario)
    return scenario


def late_first_block(scenario):
    """After a core reset the first frame's marked block ends after that frame's line 0 has begun."""
    restart_core(scenario, BASE_CONFIG)
    hold = scenario.trigger_later()
    scenario.map_wait(hold)
    first = scenario.seq
    # The late block reaches the model with the next frame's block, after its own line.
    for number in range(3):
        scenario.send_block(scenario.block_for(0, maps=quiet_maps(230 + number, 0.6, 0.6)), due=first + max(number, 1))
    frame(scenario, [{"mark_beat": 10}], ob_rows=1)
    scenario.command("wp", scenario.last_mark)
    scenario.command("trig", hold)
    for _ in range(2):
        frame(scenario, [{}], ob_rows=1)
    scenario.check_status()


def held_beat_reset():
    """A core reset while the fill holds the first beat of a frame's marked block for ring space.

    Frame B's three blocks of 56, 40 and 32 groups fill the 128-group ring
    once frame A's line has released its block, so the first beat of frame
    C's marked block waits in the fill until frame B's line 0 ends. Frame B
    waits at a trigger, and the core reset falls 20 core cycles after the
    source has sent that beat. *fpn_corrector plan*, Clocks and resets: the
    reset forgets the block being received and the fill restarts on the next
    frame-marked block. The source finishes the block, which the fill
    discards, and sends frame B's blocks again, and frames B and C must be
    exact with no block dropped.
    """
    scenario = Scenario("held_beat_reset", 53, "a core reset while the fill holds a marked block's first beat for ring space")
    scenario.send_block(scenario.block_for(0), due=0)
    for index, groups in enumerate([56, 40, 32]):
        scenario.send_block(scenario.block_for(index, maps=quiet_maps(370 + index, 0.6, 0.6), groups=groups),
                            due=1 + index)
    held_event = scenario.new_map_event()
    held = scenario.block_for(0, maps=quiet_maps(373, 0.6, 0.6))
    held.tag = "held"
    scenario.send_block(held, due=4, events={0: held_event})
    scenario.send_block(scenario.block_for(1, maps=quiet_maps(374, 0.6, 0.6)), due=5)
    scenario.start(BASE_CONFIG)

    frame(scenario, [{}], ob_rows=1)
    gate = scenario.trigger_later()
    scenario.pixel_wait(gate)
    scenario.command("wm", held_event)
    scenario.command("dly", 20)
    scenario.reset_between_frames(200, [("dly", 400), ("trig", gate)])
    scenario.next_idle = 700
    frame(scenario, [{}] * 3, ob_rows=1)
    frame(scenario, [{}] * 2, ob_rows=1)
    scenario.check_status()
    return scenario


def fabric_reset():
    scenario = Scenario("fabric_reset", 61, "fabric reset alone in mid-line, the next frame exact")
    send_blocks_for_frames(scenario, [2, 4, 4, 2])
    scenario.start(BASE_CONFIG)
    frame(scenario, [{}] * 2)
    scenario.check_status()
    release_read = [("dly", 38), ("rd", "000", ID_TEXT, "ffffffff")]
    frame(scenario, [{}, {"cut": (300, 0, 40, 0, release_read)}, {}, {}])

    # lines after the reset have unspecified pixels; count from here
    scenario.sync()
    scenario.command("dly", 250)
    scenario.command("rdk", "044")
    scenario.command("rdk", "050")
    scenario.command("rdk", "048")
    scenario.command("wr", "040", "3f")
    scenario.sticky = 0
    scenario.idle(500)
    frame(scenario, [{}] * 4)
    frame(scenario, [{}] * 2)
    scenario.sync()
    scenario.command("dly", 250)
    scenario.command("rdd", "044", 0)
    scenario.command("rdd", "050", 0)
    scenario.command("rdd", "048", 2)
    scenario.command("rd", "040", f"{0x40:x}", "7f")
    scenario.idle(400)

    take_at_fabric_reset(scenario, FABRIC_TAKE_DELAYS)
    held_over_two_fabric_resets(scenario)
    carried_over_fabric_reset(scenario)
    return scenario


# ns from the last beat of a marked block to a fabric reset. The block's last
# beat lands on a different phase of core_clk in each step, and one step or
# more puts the reset between the core_clk edge at which frame control takes
# the block and the next edge, at which the fill counts the take.
FABRIC_TAKE_DELAYS = [6, 7, 6, 7, 6, 7]


def take_at_fabric_reset(scenario, delays):
    """Fabric resets right after frame control takes a frame's marked block.

    Frame A has one mapped line of a 56-group block and one extra block of 56
    groups, which frame control takes after the line and releases at the next
    frame start. The marked block of frame B waits for ring space until A's
    line ends, and ends in B's OB row, where it is taken at once. The reset
    falls as the source starts B's next block, and line 0 of B must still be
    exact with the taken block.
    """
    items = []
    for step in range(len(delays)):
        first = scenario.seq + 3 * step
        seeds = 300 + 4 * step
        scenario.send_block(scenario.block_for(0, maps=quiet_maps(seeds, 0.6, 0.6), groups=MAX_GROUPS), due=first)
        extra = scenario.block_for(1, mark=False, maps=quiet_maps(seeds + 1, 0.6, 0.6), groups=MAX_GROUPS)
        extra.tag = f"extra{step}"
        scenario.send_block(extra, due=first + 1)
        taken = scenario.block_for(0, maps=quiet_maps(seeds + 2, 0.6, 0.6), groups=MAX_GROUPS)
        taken.tag = f"taken{step}"
        event = scenario.new_map_event()
        items.append((scenario.send_block(taken, due=None, events={len(taken.beats()) - 1: event}), event))
        scenario.send_block(scenario.block_for(1, maps=quiet_maps(seeds + 3, 0.6, 0.6), groups=MAX_GROUPS),
                            due=first + 2)
    last = scenario.seq + 3 * len(delays)
    scenario.send_block(scenario.block_for(0, maps=quiet_maps(299, 0.6, 0.6), groups=MAX_GROUPS), due=last)

    scenario.need_deadline = True
    for step, delay in enumerate(delays):
        frame(scenario, [{}], ob_rows=1)
        scenario.line(raw=scenario.ob_level(VALUES_PER_LINE, 68), ob=True, frame_start=True, idle=200 + step)
        item, event = items[step]
        scenario.arrive_now(item)
        scenario.command("wm", event)
        scenario.command("rstbg", delay, 0, 5, 0)
        scenario.model_fabric_reset()
        scenario.skip_to_next_frame()
        for _ in range(2):
            scenario.line(raw=scenario.scene(VALUES_PER_LINE, 68))

    frame(scenario, [{}], ob_rows=1)
    scenario.check_status()


def carried_over_fabric_reset(scenario, lines=4):
    """A fabric reset after frame control has taken the next frame's marked block.

    The 56-group marked block of frame B is taken after A's last line, and the
    reset falls before B starts, so the block is carried. The source, held at a
    gate until then, resends the marked block and goes on with B's 56-group
    blocks at full rate. The copy must be dropped at once, because the block
    and its copy together fill the ring, and B's line 1 block could otherwise
    not be written until B's line 0 ends.
    """
    gate = scenario.trigger_later()
    first = scenario.seq
    for index in range(2):
        scenario.send_block(scenario.block_for(index, maps=quiet_maps(340 + index, 0.6, 0.6)), due=first + index)
    carried = scenario.block_for(0, maps=quiet_maps(342, 0.6, 0.6), groups=MAX_GROUPS)
    carried.tag = "carried"
    scenario.send_block(carried, due=first + 2)
    scenario.map_wait(gate)
    for index in range(1, lines):
        scenario.send_block(scenario.block_for(index, maps=quiet_maps(342 + index, 0.6, 0.6), groups=MAX_GROUPS),
                            due=first + 2 + index)

    scenario.need_deadline = True
    frame(scenario, [{}] * 2, ob_rows=1)
    scenario.sync()
    scenario.command("dly", 30)
    scenario.command("rst", 0, 5, 0)
    scenario.model_fabric_reset()
    if not scenario.frame_control.carried:
        raise ValueError(f"{scenario.name}: frame B's marked block is not carried over the reset")
    scenario.arrive(MapItem("block", block=carried))
    if scenario.frame_control.queue:
        raise ValueError(f"{scenario.name}: the resent copy of the carried block is queued")
    scenario.command("trig", gate)
    frame(scenario, [{}] * lines, ob_rows=1, first_idle=300)
    scenario.check_status()


def held_over_two_fabric_resets(scenario):
    """Two fabric resets in the OB rows of a frame whose marked block is already taken.

    The block serves that frame's line 0 across both resets, and the source
    resends the next frame's marked block after each one, which that frame uses.
    """
    first = scenario.seq
    scenario.send_block(scenario.block_for(0, maps=quiet_maps(350, 0.6, 0.6)), due=first)
    for index in range(2):
        scenario.send_block(scenario.block_for(index, maps=quiet_maps(351 + index, 0.6, 0.6)), due=first + 1 + index)

    # The marked block is due by the end of the previous frame's last line, where the pixels are now.
    scenario.deliver(first, scenario.pixel_event())
    for row in range(3):
        cut = (200, 0, 5, 0, None) if row < 2 else None
        scenario.line(raw=scenario.ob_level(VALUES_PER_LINE, 68), ob=True, frame_start=row == 0, cut=cut)
    if not scenario.frame_control.held_for_current:
        raise ValueError(f"{scenario.name}: the marked block is not held for line 0 after two resets")
    scenario.line(raw=scenario.scene(VALUES_PER_LINE, 68))
    frame(scenario, [{}] * 2, ob_rows=1)
    scenario.check_status()


def reg_reset():
    scenario = Scenario("reg_reset", 71, "register reset alone in mid-frame and between frames, with a read held across it")
    lines = 2
    for f in range(6):
        send_frame_blocks(scenario, lines * f, lines)
    first = replace_config(BASE_CONFIG, exposure=0x0E00, temp=100)
    scenario.start(first)
    frame(scenario, [{}] * lines)
    scenario.check_status()

    reads = [("rdr", "000", ID_TEXT, "ffffffff")]
    for address, value in ConfigSet().registers().items():
        reads.append(("rd", f"{address:03x}", f"{value:x}", "ffffffff"))
    reads += [("rd", "030", 0, 1), ("dly", 300), ("rd", "040", "40", "7f"), ("rd", "048", 2, "ffffffff"),
              ("rd", "04c", f"{first.scale:x}", "ffff")]
    frame(scenario, [{}, {"cut": (256, 0, 0, 60, reads)}])

    second = replace_config(BASE_CONFIG, exposure=0x1A00, temp=-60, black_base=58)
    scenario.sync()
    scenario.commit(second)
    scenario.idle(800)
    frame(scenario, [{}] * lines)
    scenario.check_status()

    # Register resets between frames, one each side of a commit, so that one of
    # them meets a raised request toggle; neither may change the active set.
    # The first falls 2 ns after the reg_clk edge that raises reg_ack for a
    # read, while the acknowledge is still high.
    third = replace_config(BASE_CONFIG, exposure=0x0B00, temp=30, black_base=61)
    for config in (third, None):
        scenario.sync()
        if config is not None:
            scenario.command("rstack", 2, 0, 0, 30)
            scenario.command("rdr", "000", ID_TEXT, "ffffffff")
        else:
            scenario.command("rst", 0, 0, 30)
        scenario.model_reg_reset()
        scenario.command("dly", 300)
        frame(scenario, [{}] * lines)
        if config is not None:
            scenario.sync()
            scenario.commit(config)
            scenario.idle(800)
            frame(scenario, [{}] * lines)
    scenario.check_status()
    read_staged_twice(scenario)
    return scenario


def read_staged_twice(scenario):
    """Read every staged register twice: a read that stored its zero write data shows on the second."""
    scenario.sync()
    for _ in range(2):
        for address, value in scenario.staged.registers().items():
            scenario.command("rd", f"{address:03x}", f"{value:x}", "ffffffff")


def reset_min():
    scenario = Scenario("reset_min", 81, "minimum reset lengths, alone and together, swept across clock crossings")
    lines = 2

    # random traffic from an unknown state, then all resets together at their minimum
    scenario.pixel_random(300)
    scenario.map_random(300)
    scenario.map_wait(1)
    scenario.pixel_wait(1)
    scenario.pixel_checking(True)
    scenario.command("dly", 400)
    scenario.command("rst", 30, 5, 30)
    scenario.command("dly", 60)
    scenario.model_core_reset()
    scenario.model_fabric_reset()
    scenario.model_reg_reset()
    first = replace_config(BASE_CONFIG, exposure=0x1300)
    scenario.commit(first)
    scenario.command("trig", 1)
    scenario.next_trigger = 2
    scenario.next_idle = 700
    for f in range(4):
        send_frame_blocks(scenario, lines * f, lines)

    frame(scenario, [{}] * lines)
    frame(scenario, [{"cut": (100, 30, 0, 0, None)}, {}])
    frame(scenario, [{"cut": (100, 0, 5, 0, None)}, {}])
    frame(scenario, [{"cut": (300, 0, 0, 30, [("rdr", "000", ID_TEXT, "ffffffff")])}, {}])

    # COMMIT handshake: a core or register reset at each step of the transfer
    gate = scenario.trigger_later()
    scenario.map_wait(gate)
    scenario.sync()
    scenario.idle(300)
    offsets = list(range(0, 42, 3))
    for step, offset in enumerate(offsets + offsets):
        core = step < len(offsets)
        interrupted = replace_config(BASE_CONFIG, track_en=0, exposure=0x0800 + 0x40 * step)
        settled = replace_config(BASE_CONFIG, track_en=0, exposure=0x1000 + 0x40 * step, temp=8 * step)
        for address, value in interrupted.registers().items():
            scenario.command("wrw", f"{address:03x}", f"{value:x}", 0)
        scenario.command("rstbg", offset, 30 if core else 0, 0, 0 if core else 30)
        scenario.command("wrw", "030", 1, 0)
        scenario.command("dly", 100)
        scenario.command("poll", "030", 1, 0, 40)
        if core:
            scenario.model_core_reset()
        else:
            scenario.model_reg_reset()
        for address, value in settled.registers().items():
            scenario.command("wrw", f"{address:03x}", f"{value:x}", 0)
        scenario.command("wrw", "030", 1, 0)
        scenario.command("poll", "030", 1, 0, 40)
        scenario.command("dly", 150)
        scenario.pending = settled
        go = scenario.trigger()
        scenario.pixel_wait(go)
        scenario.line(raw=scenario.ob_level(1, 68), ob=True, frame_start=True, idle=20)
        scenario.sync()
        scenario.command("dly", 300)
        scenario.command("rd", "04c", f"{settled.scale:x}", "ffff")

    # fill crossing: a fabric or core reset at each step of one beat's transfer
    scenario.command("trig", gate)
    cuts = [("fabric", cycles) for cycles in range(8)] + [("core", 1), ("core", 5), ("core", None)]
    for step, (port, cycles) in enumerate(cuts):
        core = port == "core"
        start_block = scenario.trigger_later()
        scenario.map_wait(start_block)
        cut_event = scenario.new_map_event()
        done_event = scenario.new_map_event()
        cut_item = scenario.send_block(scenario.block_for(0, maps=quiet_maps(90 + step, 1.0, 1.0)), due=None,
                                 events={60: cut_event}, cut=True)
        kept = scenario.block_for(0, maps=quiet_maps(100 + step, 1.0, 1.0))
        kept_item = scenario.send_block(kept, due=None, events={len(kept.beats()) - 1: done_event})
        scenario.command("trig", start_block)
        scenario.command("wm", cut_event)
        if cycles is None:
            # The source samples map_tready 0.69 ns after an edge and flags it
            # high in a reset, so this cut falls 0.75 ns after the edge that
            # takes beat 60, between that sample and the next edge.
            scenario.command("rstbg", 0.75, 30, 0, 0)
        else:
            scenario.command("dly", cycles)
            scenario.command("rst", 30 if core else 0, 0 if core else 5, 0)
        if core:
            scenario.model_core_reset()
        else:
            scenario.model_fabric_reset()
        scenario.command("wm", done_event)
        scenario.arrive(kept_item)
        go = scenario.trigger()
        scenario.pixel_wait(go)
        # after a core reset the first mapped line needs an OB row before it
        frame(scenario, [{"raw": scenario.scene(VALUES_PER_LINE, 68)}], ob_rows=1 if core else 0, first_idle=300)
        scenario.sync()
        assert cut_item.cut

    # A fabric reset after beat 99 of a block leaves 348 beats to discard, so the
    # fill FIFO's read pointer stops between groups (at 4 or 12 of 16) when a
    # full ring holds the next blocks back.
    start_block = scenario.trigger_later()
    scenario.map_wait(start_block)
    cut_event = scenario.new_map_event()
    scenario.send_block(scenario.block_for(0, groups=MAX_GROUPS), due=None, events={99: cut_event}, cut=True)
    for index in range(3):
        scenario.send_block(scenario.block_for(index, groups=MAX_GROUPS), due=scenario.seq + index)
    scenario.command("trig", start_block)
    scenario.command("wm", cut_event)
    scenario.command("rst", 0, 5, 0)
    scenario.model_fabric_reset()
    go = scenario.trigger()
    scenario.pixel_wait(go)
    scenario.need_deadline = True
    frame(scenario, [{}] * 3, first_idle=1500)
    scenario.sync()

    return scenario


def register_map():
    """The register table of the interface document, which must agree with the model's addresses and reset set."""
    registers, _ = regmap.read_map()
    staged = ConfigSet().registers()
    for register in registers:
        address = getattr(fpn_model, f"REG_{register.name}", None)
        if address != register.address:
            raise ValueError(f"register {register.name} is at {register.address:#05x} in the table, "
                             f"{address if address is None else hex(address)} in the model")
        model_reset = staged.get(register.address)
        if register.mask_of("RW") and model_reset != register.reset:
            raise ValueError(f"register {register.name} resets to {register.reset:#x} in the table, "
                             f"{model_reset if model_reset is None else hex(model_reset)} in the model")
        for item in register.fields:
            if item.access == "W1C" and getattr(fpn_model, f"ST_{item.name}", None) != item.mask:
                raise ValueError(f"event bit {item.name} {item.bits} is not the model's")
    if sorted(staged) != [register.address for register in registers if register.mask_of("RW")]:
        raise ValueError("the staged registers of the table and of the model differ")
    identity = next(register for register in registers if register.address == fpn_model.REG_ID)
    if identity.reset != fpn_model.ID_VALUE:
        raise ValueError(f"ID resets to {identity.reset:#010x} in the table, {fpn_model.ID_VALUE:#010x} in the model")
    return registers


def after_write(register, current, value, staged):
    """What a register reads after a write of value, its CMD fields idle and its RW fields as staged."""
    result = 0
    for item in register.fields:
        if item.access == "RW":
            result |= staged.registers().get(register.address, 0) & item.mask
        elif item.access == "W1C":
            result |= current & item.mask & ~value
        elif item.access == "RO":
            result |= current & item.mask
    return result


def unmapped_words(registers):
    """Unused words between and after the registers, and two far above them."""
    used = {register.address for register in registers}
    last = max(used)
    return [address for address in range(0, last + 8, 4) if address not in used] + [0x100, 0xFFFC]


def write_register(scenario, register, value):
    # Staged and command writes go through the scenario, which lets the first one after a reset wait.
    if register.mask_of("RW") or register.mask_of("CMD"):
        scenario.write(register.address, value)
    else:
        scenario.command("wr", f"{register.address:03x}", f"{value:x}")


def read_word(scenario, address, value):
    scenario.command("rd", f"{address:03x}", f"{value:x}", "ffffffff")


def clear_events(scenario, register):
    """Writing 0 and the RO bits leaves STATUS as it is, and a 1 clears exactly its own event bit."""
    current = scenario.sticky | (ST_PRIMED if scenario.tracker.primed else 0)
    events = [item for item in register.fields if item.access == "W1C" and current & item.mask]
    if not events:
        raise ValueError(f"config: no event bit of {register.name} is set where W1C is checked")
    for value in (0, register.mask_of("RO")):
        write_register(scenario, register, value)
        read_word(scenario, register.address, current)
    for item in events:
        write_register(scenario, register, item.mask)
        current &= ~item.mask
        read_word(scenario, register.address, current)
    scenario.sticky = 0


def config():
    scenario = Scenario("config", 91, "register map, commits, scale values, pass-through, W1C, "
                        "and TRACK_RESTART acting once")
    registers = register_map()
    commands = [register for register in registers if register.mask_of("CMD")]
    events = [register for register in registers if register.mask_of("W1C")]
    if [register.address for register in commands] != [REG_COMMIT] or len(events) != 1:
        raise ValueError("config: expected COMMIT as the one command register and one register of event bits")
    maps = quiet_maps(7, 20.0, 20.0)
    frames = 11
    for f in range(frames):
        scenario.send_block(scenario.block_for(0, maps=maps), due=f)

    # Reset values of the whole words, and unmapped words that read 0 and ignore writes
    scenario.start(None, go=False)
    for register in registers:
        read_word(scenario, register.address, register.reset)
    for address in unmapped_words(registers):
        read_word(scenario, address, 0)
        scenario.command("wr", f"{address:03x}", "ffffffff")
        read_word(scenario, address, 0)

    # All ones, then a different pattern in each register, and every register read back after each round
    current = {register.address: register.reset for register in registers}
    writable = [register for register in registers if not register.mask_of("CMD")]
    for round_number in range(2):
        for index, register in enumerate(writable):
            value = 0xFFFFFFFF if round_number == 0 else (0x9E3779B9 * (index + 1)) & 0xFFFFFFFF
            write_register(scenario, register, value)
            current[register.address] = after_write(register, current[register.address], value, scenario.staged)
        for register in registers:
            read_word(scenario, register.address, current[register.address])

    # COMMIT: writing 0 does nothing, and 1 reads busy until the core has the set
    commit = commands[0]
    write_register(scenario, commit, 0)
    read_word(scenario, commit.address, commit.reset)
    scenario.write_config(BASE_CONFIG)
    write_register(scenario, commit, commit.mask_of("CMD"))
    read_word(scenario, commit.address, commit.mask_of("CMD"))
    scenario.command("poll", f"{commit.address:03x}", f"{commit.mask_of('CMD'):x}", 0, 40)
    scenario.pending = BASE_CONFIG
    scenario.go()

    def one_frame():
        frame(scenario, [{"raw": scenario.scene(VALUES_PER_LINE, 70)}], ob_rows=1)

    def settle_and_read(config):
        scenario.sync()
        scenario.command("dly", 250)
        scenario.command("rd", "04c", f"{config.scale:x}", "ffff")
        scenario.idle(300)

    one_frame()
    scenario.check_status()

    sets = [
        replace_config(BASE_CONFIG, temp=(-150) & 0xFFFF),
        replace_config(BASE_CONFIG, temp=250, exposure=0x0C00),
        replace_config(BASE_CONFIG, temp=2000),
        replace_config(BASE_CONFIG, temp=3, tdouble=0),
        replace_config(BASE_CONFIG, correct_en=0),
        replace_config(BASE_CONFIG, exposure=0x2000, tref=(-40) & 0xFFFF),
    ]
    for config in sets:
        scenario.sync()
        scenario.commit(config)
        scenario.idle(800)
        if config.scale_saturated:
            # a short OB row adds LINE_ERROR, so that W1C can be seen clearing one bit of two
            scenario.line(raw=scenario.ob_level(100, 68), ob=True, frame_start=True)
            scenario.line(raw=scenario.scene(VALUES_PER_LINE, 70))
            settle_and_read(config)
            scenario.check_status(clear=False, counters=False)
            clear_events(scenario, events[0])
        else:
            one_frame()
            settle_and_read(config)

    # two commits before one frame start: the later set wins
    scenario.sync()
    earlier = replace_config(BASE_CONFIG, exposure=0x0800)
    later = replace_config(BASE_CONFIG, exposure=0x3000)
    scenario.commit(earlier)
    scenario.commit(later)
    scenario.idle(1200)
    one_frame()
    settle_and_read(later)

    # a staging write right behind a COMMIT never reaches the set in flight
    scenario.sync()
    committed = replace_config(BASE_CONFIG, temp=100)
    scenario.commit(committed, poll=False)
    scenario.command("wrb", "014", "400", 2)
    scenario.command("rd", "014", "400", "ffff")
    scenario.command("poll", "030", 1, 0, 40)
    scenario.staged = replace_config(committed, exposure=0x400)
    scenario.idle(1000)
    one_frame()
    settle_and_read(committed)

    # a frame start while the scale is still computing
    scenario.sync()
    racing = replace_config(BASE_CONFIG, exposure=0x1C00, temp=(-30) & 0xFFFF)
    scenario.write_config(racing)
    scenario.command("wr", "030", 1)
    go = scenario.trigger()
    scenario.pixel_wait(go)
    scenario.uncertain = racing
    frame(scenario, [{"raw": scenario.scene(VALUES_PER_LINE, 70)}], ob_rows=1, first_idle=16)
    scenario.idle(400)
    one_frame()
    settle_and_read(racing)
    scenario.check_status()

    restart_once(scenario)
    return scenario


def line_errors():
    scenario = Scenario("line_errors", 101, "short, long and gapped lines, and OB rows, at the fixed latency")
    plan = [{}, {"raw": scenario.scene(300, 68)}, "ob", {}, {"raw": scenario.scene(520, 68)}, {},
            {"gaps": {200: 7, 401: 3}}, {}, "idle", {}]
    mapped = sum(1 for p in plan if isinstance(p, dict))
    for index in range(mapped):
        scenario.send_block(scenario.block_for(index), due=index)
    for index in range(2):
        scenario.send_block(scenario.block_for(index), due=mapped + index)
    scenario.start(BASE_CONFIG)

    scenario.line(raw=scenario.ob_level(VALUES_PER_LINE, 68), ob=True, frame_start=True)
    for item in plan:
        if item == "ob":
            scenario.line(raw=scenario.ob_level(VALUES_PER_LINE, 68), ob=True)
        elif item == "idle":
            scenario.idle(1500)
        else:
            args = dict(item)
            args.setdefault("raw", scenario.scene(VALUES_PER_LINE, 68))
            scenario.line(**args)
    scenario.check_status()

    scenario.line(raw=scenario.ob_level(200, 68), ob=True, frame_start=True)
    scenario.line(raw=scenario.ob_level(VALUES_PER_LINE, 68), ob=True)
    for _ in range(2):
        scenario.line(raw=scenario.scene(VALUES_PER_LINE, 68))
    scenario.check_status()
    return scenario


# Revision 02: a line without a map counts only with correction on

OFF_CONFIG = replace_config(BASE_CONFIG, correct_en=0)

# Commits swept across line starts. The sweep's lines are short, so that ten
# of them fit in the case, and each waits SWEEP_WAIT cycles for the previous
# commit to finish. With COMMIT_LEAD the core took the ten commits from 6
# cycles before to 3 cycles after their lines' first cycles in the revision 02
# RTL, so the sweep must be checked again if the crossing's latency changes.
SWEEP_BEATS = 128
SWEEP_WAIT = 300
SWEEP_IDLE = 134
COMMIT_LEAD = 112


def mapped_line(scenario, **args):
    beats = args.pop("beats", VALUES_PER_LINE)
    scenario.line(raw=scenario.scene(beats, 68), **args)


def ob_line(scenario, frame_start=True):
    scenario.line(raw=scenario.ob_level(VALUES_PER_LINE, 68), ob=True, frame_start=frame_start)


def clear_status_bits(scenario, bits):
    """W1C of some STATUS bits, then STATUS read back."""
    scenario.command("wr", "040", f"{bits:x}")
    scenario.sticky &= ~bits
    expected = scenario.sticky | (ST_PRIMED if scenario.tracker.primed else 0)
    scenario.command("rd", "040", f"{expected:x}", "7f")


def commit_at_line_starts(scenario, config, count, beats=VALUES_PER_LINE, idle=SWEEP_IDLE):
    """Mapped lines, each with a COMMIT of the staged config timed to reach the core as the line starts.

    The lines start a core cycle later each against the register clock, so
    over ten lines the copy in the core lands once in the first cycle of a
    line. Whichever cycle it lands in, the set waits for the next frame start.
    """
    for step in range(count):
        if step:
            scenario.pixel.append(f"i {SWEEP_WAIT}")
        scenario.command("wp", scenario.pixel_event())
        scenario.command("dly", COMMIT_LEAD)
        scenario.command("wr", f"{REG_COMMIT:03x}", 1)
        scenario.command("poll", f"{REG_COMMIT:03x}", 1, 0, 40)
        scenario.pending = config
        mapped_line(scenario, beats=beats, idle=idle)


def missing_rule():
    scenario = Scenario("missing_rule", 111, "MAP_MISSING and MISSING_COUNT only for lines with correction on: "
                        "no map with correction off, commits that turn it on and off, W1C, a held block")

    # Correction off and no map streamed
    scenario.start(OFF_CONFIG)
    for _ in range(3):
        mapped_line(scenario, frame_start=True)
    scenario.check_status()
    scenario.command("rd", f"{fpn_model.REG_ID:03x}", ID_TEXT, "ffffffff")

    # On from a frame start on a mapped line, which counts, and so does the next
    scenario.sync()
    scenario.commit(BASE_CONFIG)
    scenario.idle(800)
    mapped_line(scenario, frame_start=True)
    scenario.check_status(clear=False)
    mapped_line(scenario)
    scenario.check_status(clear=False)
    clear_status_bits(scenario, 0x3F & ~ST_MAP_MISSING)
    clear_status_bits(scenario, ST_MAP_MISSING)

    # Still on, so the next line sets it again. The off set is committed as line 1
    # starts, which begins two cycles early to meet the commit's landing cycle.
    scenario.write_config(OFF_CONFIG)
    ob_line(scenario)
    mapped_line(scenario)
    commit_at_line_starts(scenario, OFF_CONFIG, 1, idle=SWEEP_IDLE - 2)
    scenario.check_status()

    # Off from a frame start on an OB row, while the on set is committed at ten line starts
    scenario.write_config(BASE_CONFIG)
    ob_line(scenario)
    commit_at_line_starts(scenario, BASE_CONFIG, 10, beats=SWEEP_BEATS)
    ob_line(scenario, frame_start=False)
    scenario.check_status()

    # On from a frame start on an OB row
    ob_line(scenario)
    mapped_line(scenario)
    scenario.check_status()

    # Correction off while the marked block arrives after line 0 has started. The
    # block is stale, and so is the block of line 1 behind it once the next frame,
    # with correction on, has begun. Both of that frame's lines count as missing.
    scenario.sync()
    scenario.commit(OFF_CONFIG)
    scenario.idle(800)
    late = scenario.trigger_later()
    scenario.map_wait(late)
    first = scenario.seq
    scenario.send_block(scenario.block_for(0, maps=quiet_maps(130, 0.6, 0.6)), due=first + 1)
    scenario.send_block(scenario.block_for(1, maps=quiet_maps(131, 0.6, 0.6)), due=first + 3)
    mapped_line(scenario, frame_start=True, mark_beat=10)
    mapped_line(scenario)
    scenario.command("wp", scenario.last_mark)
    scenario.command("trig", late)
    scenario.commit(BASE_CONFIG)
    scenario.check_status()
    mapped_line(scenario, frame_start=True)
    mapped_line(scenario)
    scenario.check_status()
    return scenario


def missing_resets():
    scenario = Scenario("missing_resets", 121, "core, fabric and register resets alone in mid-line with correction "
                        "off and on, each followed by reads in the first register cycle after it")
    lines = 2
    identity = ("rd", f"{fpn_model.REG_ID:03x}", ID_TEXT, "ffffffff")

    def missing_bit(value):
        return ("rd", "040", f"{value * ST_MAP_MISSING:x}", f"{ST_MAP_MISSING:x}")

    def commit_words(config):
        words = [("wrw", f"{address:03x}", f"{value:x}", 0) for address, value in config.registers().items()]
        return words + [("wrw", f"{REG_COMMIT:03x}", 1, 0), ("poll", f"{REG_COMMIT:03x}", 1, 0, 40)]

    def send_two_frames(trigger):
        scenario.map_wait(trigger)
        send_frame_blocks(scenario, scenario.seq + lines, lines)
        send_frame_blocks(scenario, scenario.seq + 2 * lines, lines)

    def send_after_core_reset(trigger, counts):
        """Blocks for the frames after the one that a core reset cuts, given as (lines, blocks) pairs."""
        scenario.map_wait(trigger)
        first = scenario.seq + lines
        for mapped, blocks in counts:
            send_frame_blocks(scenario, first, blocks)
            first += mapped

    def cut(core=0, fabric=0, register=0, words=()):
        beat = GRADE[0]["fabric_cut_beat"] if fabric else 300
        return {"cut": (beat, core, fabric, register, list(words))}

    scenario.start(OFF_CONFIG)
    frame(scenario, [{}], ob_rows=0)
    scenario.check_status()

    # Correction off, no map. The core reset brings back the reset set, so the off set is committed
    # again. The source starts once the reads are done, with the block of the next frame.
    restart_off = scenario.trigger_later()
    send_after_core_reset(restart_off, [(1, 1), (lines, lines)])
    words = [("dly", 31), identity, missing_bit(0), ("trig", restart_off)] + commit_words(OFF_CONFIG)
    frame(scenario, [cut(core=30, words=words), {}])
    scenario.writes_may_wait = False
    scenario.pending = OFF_CONFIG
    scenario.staged = OFF_CONFIG
    frame(scenario, [{}], ob_rows=0)
    scenario.check_status()

    # The register reset leaves the core's set alone; the maps for the next two frames start meanwhile
    maps_off = scenario.trigger_later()
    send_two_frames(maps_off)
    frame(scenario, [cut(register=30, words=[("dly", 31), ("rdr",) + identity[1:], missing_bit(0)]), {"mark_beat": 10}])
    scenario.command("wp", scenario.last_mark)
    scenario.command("trig", maps_off)
    scenario.check_status()

    # Correction off with maps: the line after the fabric reset gets none
    frame(scenario, [cut(fabric=20, words=[("dly", 21), identity, missing_bit(0)]), {}])
    scenario.check_status()
    frame(scenario, [{}] * lines)
    scenario.check_status()

    # Correction on, no map
    scenario.sync()
    scenario.commit(BASE_CONFIG)
    scenario.idle(800)
    frame(scenario, [{}], ob_rows=0)
    scenario.check_status(clear=False)

    # The core reset keeps STATUS, clears the counters and brings back the reset set, which
    # corrects. A staged write right after it waits for the configuration crossing.
    # The source then sends the marked block of each of the next two frames and leaves out the
    # block of their line 1, which counts as missing before and after the register reset. The frame
    # numbers stay aligned, so the line in progress at the fabric reset keeps its map.
    restart_on = scenario.trigger_later()
    send_after_core_reset(restart_on, [(lines, 1), (lines, 1)])
    staged_write = ("wrw", "004", f"{BASE_CONFIG.ctrl:x}", 0)
    words = [("dly", 31), staged_write, identity, missing_bit(1), ("trig", restart_on)]
    frame(scenario, [cut(core=30, words=words), {}])
    scenario.check_status(clear=False)
    frame(scenario, [{}] * lines)
    scenario.check_status()

    # The register reset clears STATUS, the next line without a map sets it again, and the count goes on
    maps_on = scenario.trigger_later()
    send_two_frames(maps_on)
    frame(scenario, [cut(register=30, words=[("dly", 31), ("rdr",) + identity[1:], missing_bit(0)]), {"mark_beat": 10}])
    scenario.command("wp", scenario.last_mark)
    scenario.command("trig", maps_on)
    scenario.check_status()

    # Correction on with maps: the line after the fabric reset gets none and counts
    frame(scenario, [cut(fabric=20, words=[("dly", 21), identity, missing_bit(0)]), {}])
    scenario.check_status()
    frame(scenario, [{}] * lines)
    scenario.check_status()
    return scenario


# Revision 03: TRACK_RESTART acts once

# temp - tref = -18 TDOUBLE, so the scale's shift step runs its longest (30 cycles)
SLOW_SCALE_TEMP = -18 * 112

# The restart frames have short mapped lines, and short OB rows where no restart is due, to keep
# the config case under 1 MB. Only a full row primes the tracker, so after a wrong restart on a
# short row the next line takes BLACK_DEFAULT and fails its check.
RESTART_BEATS = 64


def restart_once(scenario):
    """TRACK_RESTART acts once (revision 03), at the end of the config run."""

    def next_frame(level):
        scenario.command("dly", 100)
        go = scenario.trigger()
        scenario.pixel_wait(go)
        restarting = scenario.pending is not None and scenario.pending.track_restart
        ob_beats = VALUES_PER_LINE if restarting or not scenario.tracker.primed else RESTART_BEATS
        scenario.line(raw=scenario.ob_level(ob_beats, level, noise=2), ob=True, frame_start=True)
        scenario.line(raw=scenario.scene(RESTART_BEATS, level))

    def commit_then_frame(config, level, address_list=None):
        scenario.sync()
        scenario.commit(config, address_list=address_list)
        scenario.read_staged(REG_CTRL)
        next_frame(level)

    def expect_restarts(count):
        if scenario.restarts != count:
            raise ValueError(f"config: {scenario.restarts} tracker restarts, expected {count}")

    # The config run's blocks are used up by now, so these lines correct with the tracked black
    # alone and each counts as missing its map. The OB level moves at every frame, so a restart
    # shows as the tracker taking the new level at once.

    # One restart, then two commits of a new EXPOSURE alone, which must not restart
    commit_then_frame(replace_config(BASE_CONFIG, track_restart=1), 110)
    for step, level in enumerate((80, 140)):
        changed = replace_config(scenario.staged, exposure=0x1400 + 0x200 * (step + 1))
        commit_then_frame(changed, level, address_list=[REG_EXPOSURE])
    expect_restarts(1)
    scenario.check_status()

    # A CTRL write held on busy completes in the cycle in which the bit clears, and its value stands
    scenario.sync()
    slow = replace_config(BASE_CONFIG, temp=SLOW_SCALE_TEMP, track_restart=1)
    scenario.commit(slow, poll=False)
    scenario.write(REG_CTRL, slow.ctrl, wait=2)
    scenario.read_staged(REG_CTRL)

    # The next commit carries the bit again and clears it under another such write. The commit
    # after that waits for the previous set's scale, and the core reset that starts 20 ns after
    # its write is requested cuts it off before the copy, so the bit stays.
    scenario.write(REG_COMMIT, 1)
    scenario.write(REG_CTRL, slow.ctrl, wait=2)
    scenario.command("rstbg", 20, 30, 0, 0)
    scenario.command("wrb", f"{REG_COMMIT:03x}", 1, 0)
    scenario.registers.commit()
    scenario.model_core_reset()
    scenario.command("dly", 100)
    scenario.command("rd", f"{REG_COMMIT:03x}", 0, 1)
    scenario.read_staged(REG_CTRL)

    # A register reset returns the bit to 0
    scenario.command("rst", 0, 0, 30)
    scenario.model_reg_reset()
    scenario.command("dly", 60)
    scenario.read_staged(REG_CTRL)
    scenario.command("rd", f"{fpn_model.REG_ID:03x}", ID_TEXT, "ffffffff")

    # The tracker starts afresh after the core reset
    scenario.commit(BASE_CONFIG)
    scenario.read_staged(REG_CTRL)
    next_frame(90)

    # An EXPOSURE write held behind a commit with the bit completes in the clear cycle. The bit
    # clears all the same, so that set restarts the tracker and the commit after it does not.
    scenario.sync()
    scenario.commit(replace_config(scenario.staged, track_restart=1), poll=False, address_list=[REG_CTRL])
    scenario.write(REG_EXPOSURE, 0x1500, wait=2)
    scenario.command("rd", f"{REG_COMMIT:03x}", 0, 1)
    scenario.read_staged(REG_CTRL)
    scenario.read_staged(REG_EXPOSURE)
    next_frame(130)
    commit_then_frame(replace_config(scenario.staged, exposure=0x1700), 75, address_list=[REG_EXPOSURE])
    expect_restarts(2)

    # Two commits while the pixel stream waits for its trigger, so no frame start falls between
    # them. The later set, a new BLACK_BASE with the bit cleared, replaces one that carries it,
    # and that restart never happens.
    scenario.sync()
    scenario.commit(replace_config(scenario.staged, track_restart=1), address_list=[REG_CTRL])
    scenario.read_staged(REG_CTRL)
    commit_then_frame(replace_config(scenario.staged, black_base=52), 160, address_list=[REG_BLACK_BASE])
    expect_restarts(2)
    if scenario.active.black_base != 52:
        raise ValueError("config: the later of two commits is not the active set")

    # The bit written again restarts the tracker at the frame start of its set
    commit_then_frame(replace_config(scenario.staged, track_restart=1), 70, address_list=[REG_CTRL])
    expect_restarts(3)
    scenario.check_status()


TESTS = {
    "workload": workload,
    "escapes": lambda: escapes(DEPTH[0]),
    "blocks": blocks,
    "tracker": tracker,
    "tracker_pairs": tracker_pairs,
    "core_reset": core_reset,
    "held_beat_reset": held_beat_reset,
    "fabric_reset": fabric_reset,
    "reg_reset": reg_reset,
    "reset_min": reset_min,
    "config": config,
    "line_errors": line_errors,
    "missing_rule": missing_rule,
    "missing_resets": missing_resets,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tests", nargs="*", help="tests to write (default: all)")
    parser.add_argument("--out", help="folder of the cases (default: the grade's)")
    parser.add_argument("--depth", type=int, default=MAP_FIFO_DEPTH,
                        help="MAP_FIFO_DEPTH of the design (default %(default)s)")
    parser.add_argument("--grade", type=int, choices=sorted(GRADES), default=1000,
                        help="speed grade by core clock in MHz (default %(default)s)")
    args = parser.parse_args(argv)
    DEPTH[0] = args.depth
    GRADE[0] = GRADES[args.grade]
    Scenario.fabric_cut_exact = GRADE[0]["fabric_cut_exact"]
    out = args.out or GRADE[0]["out"]
    command = COMMAND if args.grade == 1000 else f"{COMMAND} --grade {args.grade}"
    names = args.tests or list(TESTS)
    for name in names:
        scenario = TESTS[name]()
        folder = scenario.save(out, command)
        size = sum(p.stat().st_size for p in folder.iterdir())
        print(f"{name}: {scenario.stats['lines']} lines, {scenario.stats['beats']} beats, "
              f"{scenario.stats['blocks']} blocks, {size / 1e6:.2f} MB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
