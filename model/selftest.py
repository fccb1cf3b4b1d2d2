"""Self-test of the reference model: run with python3 -m model.selftest."""

import sys

import numpy as np

from model import mapcodec
from model.fpn_model import (REG_BLACK_BASE, REG_COMMIT, REG_CTRL, REG_EXPOSURE, ST_BLOCK_DROPPED,
                             ST_MAP_MISSING, TBL, ConfigSet, FrameControl, StagedSet, Tracker,
                             correct_beats, dark_scale, lfsr_next, lfsr_seed, number_step)
from model.mapcodec import (LANES, MAP_FIFO_DEPTH, MAX_GROUPS, VALUES_PER_LINE,
                            EncodeError, decode_block, encode_block)

failures = []


def check(condition, text):
    if not condition:
        failures.append(text)
        print("FAIL", text)


def random_maps(rng, spread, outliers=0):
    dark = []
    gain = []
    for _ in range(LANES):
        for target in (dark, gain):
            values = np.clip(np.round(rng.normal(0, spread, VALUES_PER_LINE)), -2048, 2047)
            for position in rng.choice(VALUES_PER_LINE, outliers, replace=False):
                values[position] = rng.choice([-2048, -1500, 1800, 2047])
            target.append([int(v) for v in values])
    return dark, gain


def round_trip(block, dark, gain, text):
    decoded_dark, decoded_gain, groups, ks = decode_block(block.words)
    check(decoded_dark == dark and decoded_gain == gain, f"{text}: values differ after decoding")
    check(groups == block.groups, f"{text}: group count {groups} != {block.groups}")
    check(ks == block.ks, f"{text}: k differs")
    check(len(block.beats()) == 8 * block.groups, f"{text}: beat count")


def test_codes():
    for k in range(12):
        for value in range(-2048, 2048):
            code = mapcodec.encode_value(value, k)
            words = [int(code.ljust(64, "0")[:64], 2)] + ([int(code[64:].ljust(64, "0"), 2)] if len(code) > 64 else [0])
            reader = mapcodec.BitReader(words)
            if reader.peek(16) == 0:
                reader.take(16)
                decoded = mapcodec.to_signed12(reader.take(12))
            else:
                q = 0
                while reader.take(1) == 0:
                    q += 1
                decoded = mapcodec.unzigzag((q << k) | (reader.take(k) if k else 0))
            if decoded != value or len(code) != mapcodec.code_length(value, k):
                check(False, f"code of {value} with k={k}")
                return
    check(mapcodec.encode_value(-8, 0) == "0" * 15 + "1", "k=0 value -8 is a 16-bit code")
    check(mapcodec.is_escape(8, 0), "k=0 value 8 is an escape")


def test_blocks(rng):
    for spread in (0.5, 3, 12, 16):
        dark, gain = random_maps(rng, spread)
        block = encode_block(dark, gain)
        round_trip(block, dark, gain, f"spread {spread}")
        check(max(block.escapes) <= MAP_FIFO_DEPTH, f"spread {spread}: escapes bounded")

    dark, gain = random_maps(rng, 4, outliers=MAP_FIFO_DEPTH)
    block = encode_block(dark, gain, groups=MAX_GROUPS)
    round_trip(block, dark, gain, "padded with escapes")
    check(block.groups == MAX_GROUPS, "padding to 56 groups")
    check(max(block.escapes) == MAP_FIFO_DEPTH, "exactly D escapes kept")

    dark, gain = random_maps(rng, 4, outliers=MAP_FIFO_DEPTH + 1)
    try:
        encode_block(dark, gain)
        check(False, "D+1 escapes must be refused by default")
    except EncodeError:
        pass
    block = encode_block(dark, gain, max_escapes=None)
    round_trip(block, dark, gain, "D+1 escapes on request")

    pattern = [0] * 11 + [-8] * 8
    run = (pattern * 27)[:VALUES_PER_LINE]
    try:
        encode_block([run] * LANES, [run] * LANES, ks=[0] * 16)
        check(False, "a whole line of the dense pattern cannot fit 56 groups")
    except EncodeError:
        pass

    wide = [-8] * 200 + [0] * 312
    block = encode_block([wide] * LANES, [wide] * LANES, ks=[0] * 16)
    round_trip(block, [wide] * LANES, [wide] * LANES, "200 16-bit codes")
    check(block.groups == MAX_GROUPS, f"200 16-bit codes fill {block.groups} groups")

    block = encode_block(*random_maps(rng, 3))
    block.words[5] ^= 1 << 54
    check(not mapcodec.block_is_valid(block.words), "a wrong header count is caught")


def test_scale():
    check(TBL[0] == 4096 and TBL[16] == 8192, "table ends")
    check(all(TBL[m] < TBL[m + 1] for m in range(16)), "table rises")
    check(dark_scale(0x1000, 0, 0, 112) == (4096, False), "scale of unity")
    check(dark_scale(0x1000, 112, 0, 112) == (8192, False), "one doubling")
    check(dark_scale(0x1000, (-112) & 0xFFFF, 0, 112) == (2048, False), "one halving")
    check(dark_scale(0x1000, 0x7FFF, 0x8000, 112)[1], "large offset saturates")
    check(dark_scale(0x1000, 56, 0, 0) == (65535, True), "TDOUBLE of 0 counts as 1")
    worst = 0.0
    for temp in range(-1600, 1601, 7):
        scale, saturated = dark_scale(0x1000, temp & 0xFFFF, 0, 112)
        if saturated or scale < 1024:
            continue
        exact = 4096 * 2.0 ** (temp / 112)
        worst = max(worst, abs(scale - exact) / exact)
    check(worst < 0.005, f"scale within 0.4% of 2^x (worst {worst:.5f})")


def test_tracker(rng):
    x = lfsr_seed(0)
    seen = {x}
    for _ in range(70000):
        x = lfsr_next(x)
        if x in seen:
            break
        seen.add(x)
    check(len(seen) > 30000, f"LFSR period {len(seen)}")

    config = ConfigSet(black_base=100, track_shift=6)
    tracker = Tracker()
    gaps = np.zeros(VALUES_PER_LINE, dtype=bool)
    tracker.ob_row(np.full((VALUES_PER_LINE, LANES), 120), gaps, config)
    check(tracker.primed, "a full row primes")
    for _ in range(1500):
        raw = 121 + (rng.random((VALUES_PER_LINE, LANES)) < 0.5)
        tracker.ob_row(raw, gaps, config)
    mean = tracker.offset.mean() / 16
    check(abs(mean - 21.5) < 0.1, f"dithered tracker converges to 21.5 DN above base (got {mean:.3f})")

    short = Tracker()
    short.ob_row(np.full((300, LANES), 120), gaps, config)
    check(not short.primed, "a short row does not prime")
    check(short.written.sum() == 300 * LANES, "a short row writes its own columns")


def staged_ctrl(registers):
    """CTRL as read, or None while a commit is in flight."""
    try:
        return registers.read(REG_CTRL)
    except ValueError:
        return None


def test_staged_set():
    restart = ConfigSet(track_restart=1).ctrl

    # A copy acknowledged clears the bit and leaves the rest of CTRL
    registers = StagedSet()
    registers.write(REG_CTRL, restart)
    copied = registers.commit()
    check(copied.track_restart == 1, "the copied set carries TRACK_RESTART")
    check(staged_ctrl(registers) is None, "a CTRL read while the commit is in flight is refused")
    registers.acknowledge()
    check(staged_ctrl(registers) == restart & ~4, "the acknowledge clears TRACK_RESTART alone")
    check(registers.commit().track_restart == 0, "the next commit carries no restart")

    # A CTRL write held to the clear cycle keeps its value
    registers = StagedSet()
    registers.write(REG_CTRL, restart)
    registers.write(REG_COMMIT, 1)
    registers.write(REG_CTRL, restart)
    check(staged_ctrl(registers) == restart, "a CTRL write in the clear cycle wins")

    # Another staged write in that cycle does not stop the clear
    registers = StagedSet()
    registers.write(REG_CTRL, restart)
    registers.write(REG_COMMIT, 1)
    registers.write(REG_EXPOSURE, 0x1500)
    check(staged_ctrl(registers) == restart & ~4, "an EXPOSURE write in the clear cycle lets the bit clear")
    check(registers.read(REG_EXPOSURE) == 0x1500, "the EXPOSURE write lands")

    # A commit lost to a core reset clears nothing, and a register reset does
    registers = StagedSet()
    registers.write(REG_CTRL, restart)
    registers.commit()
    registers.core_reset()
    check(staged_ctrl(registers) == restart, "a commit lost to a core reset leaves the bit")
    registers.write(REG_BLACK_BASE, 52)
    check(staged_ctrl(registers) == restart, "a later write after the lost commit leaves the bit")
    registers.register_reset()
    check(staged_ctrl(registers) == ConfigSet().ctrl, "a register reset brings back CTRL's reset value")

    # A later commit before the frame start carries the cleared bit
    registers = StagedSet()
    registers.write(REG_CTRL, restart)
    registers.commit()
    registers.write(REG_BLACK_BASE, 52)
    later = registers.commit()
    check(later.track_restart == 0 and later.black_base == 52, "a later set replaces the copied one without the bit")


def test_arithmetic():
    raw = np.array([[1000] * LANES])
    zero = np.zeros((1, LANES), dtype=np.int64)
    black = np.full(4096, 16 * 100)
    out = correct_beats(raw, zero, zero, black, 4096)
    check(int(out[0, 0]) == 900, "raw minus black")
    out = correct_beats(raw, np.full((1, LANES), 50), np.full((1, LANES), 2048), black, 8192)
    check(int(out[0, 0]) == 1200, "dark times scale and gain of 1.5")
    out = correct_beats(np.array([[5] * LANES]), zero, zero, black, 4096)
    check(int(out[0, 0]) == 0, "clamp at zero")
    out = correct_beats(np.array([[65535] * LANES]), zero, np.full((1, LANES), 2047), np.zeros(4096, dtype=np.int64), 4096)
    check(int(out[0, 0]) == 65535, "clamp at full scale")


# Block selection

class Stream:
    """Frame control driven line by line, with blocks named by their tag."""

    def __init__(self):
        self.control = FrameControl()
        self.events = set()
        self.lines = []

    def block(self, tag, mark, bad=False):
        values = [[len(tag) % 3] * VALUES_PER_LINE for _ in range(LANES)]
        block = encode_block(values, values, mark=mark, tag=tag)
        if bad:
            block.words[5] ^= 1 << 54
        self.control.arrive(block, self.events)

    def frame(self, mapped=1, ob=True):
        self.control.frame_start(window=ob)
        for _ in range(mapped):
            self.line()

    def line(self):
        used = self.control.mapped_line_start(self.events, True)
        self.lines.append(used.block.tag if used else None)
        self.control.mapped_line_end(used)


def test_frame_control():
    check([number_step(n, 3) for n in (3, 130, 131, 2, 0)] == [0, 127, -128, -1, -3], "frame numbers modulo 256")
    check(number_step(0, 255) == 1 and number_step(248, 0) == -8, "frame numbers wrap at 256")

    # The first frame's block is taken before its frame start
    stream = Stream()
    stream.block("a0", True)
    check(stream.control.selected is not None, "first marked block taken before the first frame start")
    stream.block("a1", False)
    stream.frame(2)
    check(stream.lines == ["a0", "a1"], f"first frame exact: {stream.lines}")

    # A late marked block costs its own line, and the next frame takes its own
    stream.frame(1)
    stream.block("c0", True)
    stream.block("d0", True)
    stream.frame(1)
    check(stream.lines[2:] == [None, "d0"], f"late marked block is stale: {stream.lines}")
    check(not stream.control.queue and stream.control.selected is None, "late block dropped")

    # One block too many: a frame start on an OB row drops nothing that is needed
    stream = Stream()
    for tag, mark in (("a0", True), ("a1", False), ("a2", False), ("b0", True), ("b1", False)):
        stream.block(tag, mark)
    stream.frame(2)
    stream.frame(2)
    check(stream.lines == ["a0", "a1", "b0", "b1"], f"extra block before an OB row: {stream.lines}")

    # and a frame start that opens a mapped line loses that line 0 only
    stream = Stream()
    for tag, mark in (("a0", True), ("a1", False), ("a2", False), ("b0", True), ("b1", False),
                      ("c0", True), ("c1", False)):
        stream.block(tag, mark)
    stream.frame(2)
    stream.frame(2, ob=False)
    stream.frame(2, ob=False)
    check(stream.lines == ["a0", "a1", None, "b1", "c0", "c1"], f"extra block before a mapped line: {stream.lines}")

    # Two blocks too many leave an unmarked head at the frame start, which is stale there
    stream = Stream()
    for tag, mark in (("a0", True), ("a1", False), ("a2", False), ("a3", False), ("b0", True)):
        stream.block(tag, mark)
    stream.frame(2)
    stream.frame(1)
    check(stream.lines == ["a0", "a1", "b0"], f"two extra blocks: {stream.lines}")

    # A dropped marked block is still counted, so the next frame's block waits
    stream = Stream()
    for tag, mark, bad in (("a0", True, False), ("b0", True, True), ("c0", True, False)):
        stream.block(tag, mark, bad)
    check(ST_BLOCK_DROPPED in stream.events, "bad header sets BLOCK_DROPPED")
    for _ in range(3):
        stream.frame(1, ob=False)
    check(stream.lines == ["a0", None, "c0"], f"dropped marked block: {stream.lines}")
    check(ST_MAP_MISSING in stream.events, "missing line sets MAP_MISSING")

    # A frame without mapped lines does not move the number
    stream = Stream()
    stream.block("a0", True)
    stream.frame(1)
    stream.frame(0)
    stream.block("b0", True)
    stream.frame(1)
    check(stream.lines == ["a0", "b0"], f"frame without mapped lines: {stream.lines}")

    # A marked block held at a fill reset serves line 0 of the frame in progress
    stream = Stream()
    stream.block("a0", True)
    stream.frame(1)
    stream.block("b0", True)
    stream.control.frame_start()
    stream.control.fill_reset()
    stream.block("c0", True)
    stream.line()
    stream.line()
    stream.frame(1)
    check(stream.lines == ["a0", "b0", None, "c0"], f"block held for the frame in progress: {stream.lines}")

    # or line 0 of the next frame when it was taken for that one, and its resent copy is stale
    stream = Stream()
    stream.block("a0", True)
    stream.frame(1)
    stream.block("b0", True)
    stream.control.fill_reset()
    check(stream.control.carried, "block taken for the next frame is carried over the reset")
    stream.block("b0-copy", True)
    check(not stream.control.queue, "resent copy of a carried block dropped at once")
    stream.block("b1", False)
    stream.frame(2)
    check(stream.lines == ["a0", "b0", "b1"], f"block held for the next frame: {stream.lines}")
    check(not stream.control.queue, "resent copy of a held block dropped")

    # A carried block stays carried over a second reset, and each copy is dropped
    stream = Stream()
    stream.block("a0", True)
    stream.frame(1)
    stream.block("b0", True)
    for _ in range(2):
        stream.control.fill_reset()
        stream.block("b0-copy", True)
        check(not stream.control.queue, "copy after a second reset dropped at once")
    stream.block("b1", False)
    stream.frame(2)
    check(stream.lines == ["a0", "b0", "b1"], f"carried over two resets: {stream.lines}")

    # A copy that arrives during a mapped line waits for the window
    stream = Stream()
    stream.block("a0", True)
    stream.frame(0)
    stream.line()
    stream.block("b0", True)
    stream.control.mapped_line_start(stream.events, True)
    stream.control.fill_reset()
    check(stream.control.carried, "marked block kept at a reset in line 1 is carried")
    stream.block("b0-copy", True)
    check(len(stream.control.queue) == 1, "copy stays queued during a mapped line")
    stream.control.mapped_line_end(None)
    check(not stream.control.queue, "copy dropped in the next window")

    # A block held for line 0 of the frame in progress serves it across two resets,
    # and the resent block is the next frame's, which is not dropped
    stream = Stream()
    stream.block("a0", True)
    stream.frame(1)
    stream.block("b0", True)
    stream.control.frame_start()
    for _ in range(2):
        stream.control.fill_reset()
        check(stream.control.held_for_current and not stream.control.carried,
              "block held for the frame in progress after a reset")
        stream.block("c0", True)
        check(len(stream.control.queue) == 1, "next frame's block waits behind a block held for line 0")
    stream.line()
    check(stream.control.next_number == 1, "held line 0 leaves N alone")
    stream.frame(1)
    check(stream.lines == ["a0", "b0", "c0"], f"held for line 0 over two resets: {stream.lines}")

    # A block held for a frame that ends without mapped lines is carried to the next frame
    stream = Stream()
    stream.block("a0", True)
    stream.frame(1)
    stream.block("b0", True)
    stream.control.frame_start()
    stream.control.fill_reset()
    stream.frame(0)
    check(stream.control.carried, "held block carried at a frame start without a line 0")
    stream.block("b0-copy", True)
    check(not stream.control.queue, "copy of a block carried from the frame in progress dropped")
    stream.frame(1)
    check(stream.lines == ["a0", "b0"], f"held block serves the next frame: {stream.lines}")

    # The counted frame ends at the next frame start, so its late block is stale in the next frame
    stream = Stream()
    stream.block("a0", True)
    stream.frame(1)
    stream.control.frame_start()
    stream.block("a1", False)
    check(not stream.control.queue, "previous frame's block stale after the frame start")
    stream.block("b0", True)
    stream.line()
    check(stream.lines == ["a0", "b0"], f"late unmarked block after a frame start: {stream.lines}")

    # Blocks sent before frames that moved the number are stale after a core reset
    stream = Stream()
    stream.control.core_reset()
    stream.frame(1)
    stream.frame(1)
    stream.block("late0", True)
    stream.frame(1)
    check(stream.lines == [None, None, None], f"blocks behind the frame count: {stream.lines}")


def main():
    rng = np.random.default_rng(7)
    test_codes()
    test_blocks(rng)
    test_scale()
    test_tracker(rng)
    test_staged_set()
    test_arithmetic()
    test_frame_control()
    if failures:
        print(f"model selftest: {len(failures)} failures")
        return 1
    print("model selftest: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
