"""Generate the bench's test vectors: python3 -m model.generate [TEST ...]"""

import argparse
import sys

import numpy as np

from model.fpn_model import ConfigSet
from model.mapcodec import LANES, MAP_FIFO_DEPTH, MAX_GROUPS, VALUES_PER_LINE
from model.scenario import Scenario

COMMAND = "python3 -m model.generate"

BASE_CONFIG = ConfigSet(black_base=60, black_default=64, track_shift=4, exposure=0x1400,
                        temp=40, tref=0, tdouble=112)


def dense_pattern_maps(shift=0):
    """k = 0 with eleven 1-bit codes and eight 16-bit codes, as far as 56 groups allow."""
    period = [0] * 11 + [-8] * 8
    values = (period * 25 + [0] * VALUES_PER_LINE)[:VALUES_PER_LINE]
    values = values[shift:] + values[:shift] if shift else values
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


def frame(sc, mapped, ob_rows=1, ob_level=68, noise=3, black=68, first_idle=None, **line_args):
    """One frame: OB rows then mapped lines; mapped is a list of per-line keyword dicts."""
    for row in range(ob_rows):
        sc.line(raw=sc.ob_level(VALUES_PER_LINE, ob_level, noise), ob=True, frame_start=row == 0,
                idle=first_idle if row == 0 else None)
    for index, extra in enumerate(mapped):
        args = dict(line_args)
        args.update(extra or {})
        if ob_rows == 0 and index == 0:
            args["frame_start"] = True
            args["idle"] = first_idle
        if "raw" not in args:
            args["raw"] = sc.scene(VALUES_PER_LINE, black)
        sc.line(**args)


def send_frame_blocks(sc, first_seq, count, styles=None, idle_every=0):
    for index in range(count):
        style = (styles or {}).get(index)
        if style == "dense":
            block = sc.block_for(index, maps=dense_pattern_maps(), ks=[0] * 16)
        elif style == "wide":
            block = sc.block_for(index, maps=wide_run_maps(), ks=[0] * 16)
        elif style == "max":
            block = sc.block_for(index, groups=MAX_GROUPS)
        else:
            block = sc.block_for(index)
        sc.send_block(block, due=first_seq + index, idle_every=idle_every)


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
    sc = Scenario("workload", 11, "three frames of two OB rows and six mapped lines at full rate")
    styles = {1: "max", 2: "dense", 3: "wide", 5: "max"}
    for f in range(3):
        send_frame_blocks(sc, 6 * f, 6, styles)
    sc.start(BASE_CONFIG)
    for f in range(3):
        frame(sc, [{}] * 6, ob_rows=2)
    sc.check_status()
    return sc


def escapes(depth):
    sc = Scenario("escapes", 21, f"D = {depth} and D + 1 escapes in a substream, spread and clustered")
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
    ]
    # values near the first miss must differ from the default to be seen
    for maps, underrun, _ in plans:
        if underrun:
            lane, which, first, last = underrun
            stream = maps[which][lane]
            for position in range(first, last + 1):
                if stream[position] == 0:
                    stream[position] = 3
    blocks = []
    for index, (maps, underrun, ks) in enumerate(plans):
        block = sc.block_for(index, maps=maps, ks=ks, max_escapes=None)
        if underrun:
            assert block.escapes[8 * underrun[1] + underrun[0]] == depth + 1
        assert sorted(block.escapes)[-2] <= depth, block.escapes
        blocks.append(block)
    for f in range(2):
        for index, block in enumerate(blocks):
            sc.send_block(block, due=len(plans) * f + index)
    sc.start(BASE_CONFIG)
    for f in range(2):
        frame(sc, [{"underrun": plan[1], "raw": sc.rng.integers(3000, 30000, (VALUES_PER_LINE, LANES))}
                   for plan in plans], ob_rows=1)
    sc.check_status()
    return sc


def blocks():
    sc = Scenario("blocks", 31, "dropped blocks, a frame with a block too many and one too few, a slow source")
    lines = 4

    # frame A: the block of line 2 carries a wrong group count in one header
    for index in range(lines):
        block = sc.block_for(index)
        if index == 2:
            block = copy_block(block)
            block.words[5] = (block.words[5] & ~(0x3F << 54)) | ((block.groups - 1) << 54)
            block.tag = "line2-bad-header"
        sc.send_block(block, due=index)

    # frame B: line 1 has a block of 57 groups, and an extra block follows line 4's
    for index in range(lines):
        block = sc.block_for(index)
        if index == 1:
            long_block = copy_block(sc.block_for(index, groups=MAX_GROUPS))
            long_block.words = [(w & ~(0x3F << 54)) | (57 << 54) if position < 16 else w
                                for position, w in enumerate(long_block.words)] + [0] * 16
            long_block.groups = 57
            long_block.tag = "line1-57-groups"
            block = long_block
        sc.send_block(block, due=lines + index)
    extra = copy_block(sc.block_for(0, mark=False))
    extra.tag = "extra"
    sc.send_block(extra, due=2 * lines)

    # frame C: no block for line 4
    for index in range(lines - 1):
        sc.send_block(sc.block_for(index), due=2 * lines + index)

    # frame D: maximum-size blocks from a source that idles one beat in eight
    for index in range(lines):
        sc.send_block(sc.block_for(index, groups=MAX_GROUPS), due=3 * lines + index, idle_every=8)

    # frame E: small blocks, so several are queued before the frame starts
    for index in range(lines):
        block = sc.block_for(index, maps=quiet_maps(50 + index, 0.6, 0.6))
        sc.send_block(block, due=4 * lines + index)

    sc.start(BASE_CONFIG)
    frame(sc, [{}] * lines, ob_rows=2)
    sc.check_status()
    for _ in range(4):
        frame(sc, [{}] * lines, ob_rows=1)
        sc.check_status()
    return sc


def copy_block(block):
    from dataclasses import replace
    return replace(block, words=list(block.words))


def tracker():
    sc = Scenario("tracker", 41, "short and long first OB rows, levels above 4095 DN, saturation, drift, restart")
    base = ConfigSet(black_base=4000, black_default=100, track_shift=4, exposure=0x1000,
                     temp=0, tref=0, tdouble=112)
    columns = np.arange(LANES * VALUES_PER_LINE).reshape(VALUES_PER_LINE, LANES)
    group = columns % 4

    def ob(beats, shift=0.0, noise=2):
        level = np.choose(group[:beats], [4200, 4000, 8200, 4060]) + shift
        raw = level + sc.rng.integers(-noise, noise + 1, (beats, LANES))
        return np.clip(np.round(raw), 0, 65535).astype(np.int64)

    mapped_counts = [3, 2, 2, 1, 1]
    seq = 0
    for count in mapped_counts:
        for index in range(count):
            sc.send_block(sc.block_for(index), due=seq)
            seq += 1

    sc.start(base)
    black = 8300

    # frame 1: a 300-beat first row, a 520-beat row, then three normal rows
    sc.line(raw=ob(300), ob=True, frame_start=True)
    sc.line(raw=sc.scene(VALUES_PER_LINE, black))
    long_row = np.concatenate([ob(VALUES_PER_LINE), ob(8)])
    sc.line(raw=long_row, ob=True)
    sc.line(raw=sc.scene(VALUES_PER_LINE, black))
    for _ in range(3):
        sc.line(raw=ob(VALUES_PER_LINE), ob=True)
    sc.line(raw=sc.scene(VALUES_PER_LINE, black))
    sc.check_status()

    # frame 2: s = 6 and a level that drifts by less than 2 DN
    sc.commit(replace_config(base, track_shift=6))
    sc.idle(200)
    for row in range(6):
        sc.line(raw=ob(VALUES_PER_LINE, shift=0.3 * row, noise=1), ob=True, frame_start=row == 0)
    for _ in range(2):
        sc.line(raw=sc.scene(VALUES_PER_LINE, black))
    sc.check_status()

    # frame 3: tracker restart, a first row with a gap, then a full row
    sc.commit(replace_config(base, track_shift=2, track_restart=1))
    sc.idle(200)
    sc.line(raw=ob(VALUES_PER_LINE), ob=True, frame_start=True, gaps={101: 5})
    sc.line(raw=sc.scene(VALUES_PER_LINE, black))
    sc.line(raw=ob(VALUES_PER_LINE), ob=True)
    sc.line(raw=sc.scene(VALUES_PER_LINE, black))
    sc.check_status()

    # frame 4: tracking off, so a brighter OB row changes nothing
    sc.commit(replace_config(base, track_shift=2, track_en=0))
    sc.idle(200)
    sc.line(raw=ob(VALUES_PER_LINE, shift=50), ob=True, frame_start=True)
    sc.line(raw=sc.scene(VALUES_PER_LINE, black))

    # frame 5: s = 0 takes every OB value as it is
    sc.commit(replace_config(base, track_shift=0))
    sc.idle(200)
    sc.line(raw=ob(VALUES_PER_LINE, shift=-30), ob=True, frame_start=True)
    sc.line(raw=sc.scene(VALUES_PER_LINE, black))
    sc.check_status()
    return sc


def replace_config(config, **changes):
    from dataclasses import replace
    return replace(config, **changes)


def core_reset():
    sc = Scenario("core_reset", 51, "core reset alone in mid-line, with a COMMIT written during the reset")
    config = BASE_CONFIG
    lines = 4
    for f in range(4):
        send_frame_blocks(sc, lines * f, lines)
    sc.start(config)
    frame(sc, [{}] * lines)
    sc.check_status()

    # stage a new set now; its COMMIT is written while the core is held in reset
    staged = replace_config(config, exposure=0x1800, black_default=90)
    sc.sync()
    sc.write(0x014, staged.exposure)
    sc.write(0x00C, staged.black_default)
    cut = (100, 400, 0, 0, [("wrw", "030", 1, 30), ("poll", "030", 1, 0, 40)])
    frame(sc, [{}, {"cut": cut}, {}, {}])
    sc.pending = staged
    sc.staged = staged
    frame(sc, [{}] * lines)
    frame(sc, [{}] * lines)
    sc.check_status(mask=0x7F & ~0x06)
    return sc


def fabric_reset():
    sc = Scenario("fabric_reset", 61, "fabric reset alone in mid-line, the next frame exact")
    lines = 4
    for f in range(4):
        send_frame_blocks(sc, lines * f, lines)
    sc.start(BASE_CONFIG)
    frame(sc, [{}] * lines)
    sc.check_status()
    release_read = [("dly", 38), ("rd", "000", "46504e01", "ffffffff")]
    frame(sc, [{}, {"cut": (300, 0, 40, 0, release_read)}, {}, {}])

    # lines after the reset have unspecified pixels; count from here
    sc.sync()
    sc.ctl("dly", 250)
    sc.ctl("rdk", "044")
    sc.ctl("rdk", "050")
    sc.ctl("rdk", "048")
    sc.ctl("wr", "040", "3f")
    sc.sticky = 0
    sc.idle(500)
    frame(sc, [{}] * lines)
    frame(sc, [{}] * lines)
    sc.sync()
    sc.ctl("dly", 250)
    sc.ctl("rdd", "044", 0)
    sc.ctl("rdd", "050", 0)
    sc.ctl("rdd", "048", 2)
    sc.ctl("rd", "040", f"{0x40:x}", "7f")
    sc.idle(400)
    return sc


def reg_reset():
    sc = Scenario("reg_reset", 71, "register reset alone in mid-frame, with a read held across it")
    lines = 3
    for f in range(4):
        send_frame_blocks(sc, lines * f, lines)
    first = replace_config(BASE_CONFIG, exposure=0x0E00, temp=100)
    sc.start(first)
    frame(sc, [{}] * lines)
    sc.check_status()

    reads = [("rdr", "000", "46504e01", "ffffffff")]
    for address, value in ConfigSet().registers().items():
        reads.append(("rd", f"{address:03x}", f"{value:x}", "ffffffff"))
    reads += [("rd", "030", 0, 1), ("dly", 300), ("rd", "040", "40", "7f"), ("rd", "048", 2, "ffffffff"),
              ("rd", "04c", f"{first.scale:x}", "ffff")]
    frame(sc, [{}, {"cut": (256, 0, 0, 60, reads)}, {}])

    second = replace_config(BASE_CONFIG, exposure=0x1A00, temp=-60, black_base=58)
    sc.sync()
    sc.commit(second)
    sc.idle(800)
    frame(sc, [{}] * lines)
    frame(sc, [{}] * lines)
    sc.check_status()
    return sc


def reset_min():
    sc = Scenario("reset_min", 81, "minimum reset lengths, alone and together, swept across clock crossings")
    lines = 2

    # random traffic from an unknown state, then all resets together at their minimum
    sc.pixel_random(300)
    sc.map_random(300)
    sc.map_wait(1)
    sc.pixel_wait(1)
    sc.pixel_checking(True)
    sc.ctl("dly", 400)
    sc.ctl("rst", 30, 5, 30)
    sc.ctl("dly", 60)
    sc.model_core_reset()
    sc.model_fabric_reset()
    sc.model_reg_reset()
    first = replace_config(BASE_CONFIG, exposure=0x1300)
    sc.commit(first)
    sc.ctl("trig", 1)
    sc.next_trigger = 2
    sc.next_idle = 700
    for f in range(4):
        send_frame_blocks(sc, lines * f, lines)

    frame(sc, [{}] * lines)
    frame(sc, [{"cut": (100, 30, 0, 0, None)}, {}])
    frame(sc, [{"cut": (100, 0, 5, 0, None)}, {}])
    frame(sc, [{"cut": (300, 0, 0, 30, [("rdr", "000", "46504e01", "ffffffff")])}, {}])

    # COMMIT handshake: a core or register reset at each step of the transfer
    gate = sc.trigger_later()
    sc.map_wait(gate)
    sc.sync()
    sc.idle(300)
    offsets = list(range(0, 42, 3))
    for step, offset in enumerate(offsets + offsets):
        core = step < len(offsets)
        interrupted = replace_config(BASE_CONFIG, track_en=0, exposure=0x0800 + 0x40 * step)
        settled = replace_config(BASE_CONFIG, track_en=0, exposure=0x1000 + 0x40 * step, temp=8 * step)
        for address, value in interrupted.registers().items():
            sc.ctl("wrw", f"{address:03x}", f"{value:x}", 0)
        sc.ctl("rstbg", offset, 30 if core else 0, 0, 0 if core else 30)
        sc.ctl("wrw", "030", 1, 0)
        sc.ctl("dly", 100)
        sc.ctl("poll", "030", 1, 0, 40)
        if core:
            sc.model_core_reset()
        else:
            sc.model_reg_reset()
        for address, value in settled.registers().items():
            sc.ctl("wrw", f"{address:03x}", f"{value:x}", 0)
        sc.ctl("wrw", "030", 1, 0)
        sc.ctl("poll", "030", 1, 0, 40)
        sc.ctl("dly", 150)
        sc.pending = settled
        go = sc.trigger()
        sc.pixel_wait(go)
        sc.line(raw=sc.ob_level(1, 68), ob=True, frame_start=True, idle=20)
        sc.sync()
        sc.ctl("dly", 300)
        sc.ctl("rd", "04c", f"{settled.scale:x}", "ffff")

    # fill crossing: a fabric or core reset at each step of one beat's transfer
    sc.ctl("trig", gate)
    for step in range(10):
        core = step >= 8
        start_block = sc.trigger_later()
        sc.map_wait(start_block)
        cut_event = sc.new_map_event()
        done_event = sc.new_map_event()
        cut_item = sc.send_block(sc.block_for(0, maps=quiet_maps(90 + step, 1.0, 1.0)), due=None,
                                 events={60: cut_event}, cut=True)
        kept = sc.block_for(0, maps=quiet_maps(100 + step, 1.0, 1.0))
        kept_item = sc.send_block(kept, due=None, events={len(kept.beats()) - 1: done_event})
        sc.ctl("trig", start_block)
        sc.ctl("wm", cut_event)
        sc.ctl("dly", [0, 1, 2, 3, 4, 5, 6, 7, 1, 5][step])
        sc.ctl("rst", 30 if core else 0, 0 if core else 5, 0)
        if core:
            sc.model_core_reset()
        else:
            sc.model_fabric_reset()
        sc.ctl("wm", done_event)
        sc.arrive_now(kept_item)
        go = sc.trigger()
        sc.pixel_wait(go)
        # after a core reset the first mapped line needs an OB row before it
        frame(sc, [{"raw": sc.scene(VALUES_PER_LINE, 68)}], ob_rows=1 if core else 0, first_idle=300)
        sc.sync()
        assert cut_item.cut

    # a last full frame
    tail = sc.trigger()
    sc.map_wait(tail)
    send_frame_blocks(sc, sc.seq, 1)
    sc.need_deadline = True
    sc.idle(600)
    frame(sc, [{}])
    return sc


def config():
    sc = Scenario("config", 91, "register map, commits, scale values, pass-through and W1C")
    maps = quiet_maps(7, 20.0, 20.0)
    frames = 11
    for f in range(frames):
        sc.send_block(sc.block_for(0, maps=maps), due=f)

    sc.start(None, go=False)
    reset_values = ConfigSet().registers()
    reads = [("000", 0x46504E01), (0x030, 0), (0x040, 0), (0x044, 0), (0x048, 0), (0x04C, 0x1000),
             (0x050, 0), (0x024, 0), (0x02C, 0), (0x054, 0), (0x100, 0), (0xFFFC, 0)]
    for address, value in list(reset_values.items()) + reads:
        address = int(address, 16) if isinstance(address, str) else address
        sc.ctl("rd", f"{address:03x}", f"{value:x}", "ffffffff")
    sc.ctl("wr", "024", "ffffffff")
    sc.ctl("rd", "024", 0, "ffffffff")
    for address, value, seen in [(0x004, 0xFFFFFFFF, 0x7), (0x010, 0xFFFFFFFF, 0xF),
                                 (0x008, 0x12345678, 0x5678), (0x018, 0xFFFF8000, 0x8000)]:
        sc.write(address, value)
        sc.ctl("rd", f"{address:03x}", f"{seen:x}", "ffffffff")
    sc.ctl("wr", "040", "7f")
    sc.ctl("rd", "040", 0, "ffffffff")
    sc.commit(BASE_CONFIG)
    sc.go()

    def one_frame():
        frame(sc, [{"raw": sc.scene(VALUES_PER_LINE, 70)}], ob_rows=1)

    def settle_and_read(config):
        sc.sync()
        sc.ctl("dly", 250)
        sc.ctl("rd", "04c", f"{config.scale:x}", "ffff")
        sc.idle(300)

    one_frame()
    sc.check_status()

    sets = [
        replace_config(BASE_CONFIG, temp=(-150) & 0xFFFF),
        replace_config(BASE_CONFIG, temp=250, exposure=0x0C00),
        replace_config(BASE_CONFIG, temp=2000),
        replace_config(BASE_CONFIG, temp=3, tdouble=0),
        replace_config(BASE_CONFIG, correct_en=0),
        replace_config(BASE_CONFIG, exposure=0x2000, tref=(-40) & 0xFFFF),
    ]
    for config in sets:
        sc.sync()
        sc.commit(config)
        sc.idle(800)
        one_frame()
        settle_and_read(config)
        if config.scale_saturated:
            sc.check_status(clear=False)
            sc.ctl("wr", "040", "20")
            sc.ctl("rd", "040", "40", "7f")
            sc.ctl("wr", "040", "40")
            sc.ctl("rd", "040", "40", "7f")
            sc.sticky = 0

    # two commits before one frame start: the later set wins
    sc.sync()
    earlier = replace_config(BASE_CONFIG, exposure=0x0800)
    later = replace_config(BASE_CONFIG, exposure=0x3000)
    sc.commit(earlier)
    sc.commit(later)
    sc.idle(1200)
    one_frame()
    settle_and_read(later)

    # a staging write right behind a COMMIT never reaches the set in flight
    sc.sync()
    committed = replace_config(BASE_CONFIG, temp=100)
    sc.commit(committed, poll=False)
    sc.ctl("wrw", "014", "400", 0)
    sc.ctl("rd", "014", "400", "ffff")
    sc.ctl("poll", "030", 1, 0, 40)
    sc.staged = replace_config(committed, exposure=0x400)
    sc.idle(1000)
    one_frame()
    settle_and_read(committed)

    # a frame start while the scale is still computing
    sc.sync()
    racing = replace_config(BASE_CONFIG, exposure=0x1C00, temp=(-30) & 0xFFFF)
    sc.write_config(racing)
    sc.ctl("wr", "030", 1)
    go = sc.trigger()
    sc.pixel_wait(go)
    sc.uncertain = racing
    frame(sc, [{"raw": sc.scene(VALUES_PER_LINE, 70)}], ob_rows=1, first_idle=16)
    sc.idle(400)
    one_frame()
    settle_and_read(racing)
    sc.check_status()
    return sc


def line_errors():
    sc = Scenario("line_errors", 101, "short, long and gapped lines, and OB rows, at the fixed latency")
    plan = [{}, {"raw": sc.scene(300, 68)}, "ob", {}, {"raw": sc.scene(520, 68)}, {},
            {"gaps": {200: 7, 401: 3}}, {}, "idle", {}]
    mapped = sum(1 for p in plan if isinstance(p, dict))
    for index in range(mapped):
        sc.send_block(sc.block_for(index), due=index)
    for index in range(2):
        sc.send_block(sc.block_for(index), due=mapped + index)
    sc.start(BASE_CONFIG)

    sc.line(raw=sc.ob_level(VALUES_PER_LINE, 68), ob=True, frame_start=True)
    for item in plan:
        if item == "ob":
            sc.line(raw=sc.ob_level(VALUES_PER_LINE, 68), ob=True)
        elif item == "idle":
            sc.idle(1500)
        else:
            args = dict(item)
            args.setdefault("raw", sc.scene(VALUES_PER_LINE, 68))
            sc.line(**args)
    sc.check_status()

    sc.line(raw=sc.ob_level(200, 68), ob=True, frame_start=True)
    sc.line(raw=sc.ob_level(VALUES_PER_LINE, 68), ob=True)
    for _ in range(2):
        sc.line(raw=sc.scene(VALUES_PER_LINE, 68))
    sc.check_status()
    return sc


TESTS = {
    "workload": workload,
    "escapes": lambda: escapes(MAP_FIFO_DEPTH),
    "blocks": blocks,
    "tracker": tracker,
    "core_reset": core_reset,
    "fabric_reset": fabric_reset,
    "reg_reset": reg_reset,
    "reset_min": reset_min,
    "config": config,
    "line_errors": line_errors,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tests", nargs="*", help="tests to write (default: all)")
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args(argv)
    names = args.tests or list(TESTS)
    for name in names:
        sc = TESTS[name]()
        folder = sc.save(args.out, COMMAND)
        size = sum(p.stat().st_size for p in folder.iterdir())
        print(f"{name}: {sc.stats['lines']} lines, {sc.stats['beats']} beats, "
              f"{sc.stats['blocks']} blocks, {size / 1e6:.2f} MB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
