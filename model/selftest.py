"""Self-test of the reference model: run with python3 -m model.selftest."""

import sys

import numpy as np

from model import mapcodec
from model.fpn_model import (REG_BLACK_BASE, REG_COMMIT, REG_CTRL, REG_EXPOSURE, TBL, ConfigSet,
                             StagedSet, Tracker, correct_beats, dark_scale, lfsr_next, lfsr_seed)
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


def main():
    rng = np.random.default_rng(7)
    test_codes()
    test_blocks(rng)
    test_scale()
    test_tracker(rng)
    test_staged_set()
    test_arithmetic()
    if failures:
        print(f"model selftest: {len(failures)} failures")
        return 1
    print("model selftest: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
