#!/usr/bin/env python3
"""Random map blocks and line schedules for the decoder unit testbench."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import mapcodec as codec  # noqa: E402
from model.mapcodec import (LANES, MAP_FIFO_DEPTH, MAX_GROUPS, MAX_K, SUBSTREAMS, VALUES_PER_LINE,
                            WORD_BITS)  # noqa: E402

RING_GROUPS = 128
PAYLOAD_BITS = (MAX_GROUPS - 1) * WORD_BITS
UNCHECKED = -1
PREFILLED = MAP_FIFO_DEPTH + 2

# Line kinds of one seed, in a shuffled order
LINE_KINDS = ["crossing"] * 4 + ["escapes"] * 4 + ["random"] * 5 + ["dense"] * 2 + \
    ["padded"] * 2 + ["small"] * 3 + ["drop384"] * 4
RUN_CODES = 20
RUNS_PER_STREAM = 4
FREE_RUNNING_START = 16

# drop384 lines: the code of value 384 leaves its word and lands 12 to 15 bits into the next one,
# inside a run of 16-bit codes, after 0 to 3 escapes that move the drop by as many cycles
DROP_VALUE = 384
DROP_RUN_BEFORE = 12
DROP_RUN_AFTER = 16
DROP_FILL_CODES = 8
DROP_ESCAPE_AT = (100, 150, 200)


def value_of_length(rng, k, length):
    """A value whose normal code is exactly length bits long."""
    q = length - 1 - k
    z = (q << k) | (rng.randrange(1 << k) if k else 0)
    if q < 0 or z > 4095:
        raise ValueError(f"no {length}-bit code at k = {k}")
    return codec.unzigzag(z)


def escape_value(rng, k):
    while True:
        value = rng.randrange(-2048, 2048)
        if codec.is_escape(value, k):
            return value


def short_value(rng, k, mean_zeros):
    """A normal code with a geometric count of leading zeros, kept at 16 bits or less."""
    zeros = 0
    while rng.random() < mean_zeros / (1.0 + mean_zeros) and zeros + 1 + k < 16 and zeros < 4095 >> k:
        zeros += 1
    return value_of_length(rng, k, zeros + 1 + k)


def stream_bits(values, k):
    return sum(codec.code_length(v, k) for v in values)


def fit_budget(rng, values, k, budget, keep=()):
    """Shorten random codes to k + 1 bits until the substream fits its budget."""
    order = [i for i in range(len(values)) if i not in keep]
    rng.shuffle(order)
    total = stream_bits(values, k)
    for index in order:
        if total <= budget:
            break
        if codec.is_escape(values[index], k):
            continue
        total -= codec.code_length(values[index], k) - (k + 1)
        values[index] = value_of_length(rng, k, k + 1)
    if total > budget:
        raise ValueError("substream does not fit its budget")
    return values


def place_escapes(rng, values, k, count):
    """Escapes as one run, a few runs or scattered, anywhere in the line."""
    style = rng.choice(["run", "runs", "scattered", "head", "tail"])
    if style == "run":
        start = rng.randrange(VALUES_PER_LINE - count + 1)
        places = list(range(start, start + count))
    elif style == "head":
        places = list(range(count))
    elif style == "tail":
        places = list(range(VALUES_PER_LINE - count, VALUES_PER_LINE))
    elif style == "runs":
        places = set()
        while len(places) < count:
            start = rng.randrange(VALUES_PER_LINE - 3)
            places.update(range(start, start + min(3, count - len(places))))
        places = sorted(places)[:count]
    else:
        places = rng.sample(range(VALUES_PER_LINE), count)
    for index in places:
        values[index] = escape_value(rng, k)
    return set(places)


def random_stream(rng, k, escapes=0, mean_zeros=None):
    if mean_zeros is None:
        mean_zeros = rng.uniform(0.0, 2.0)
    values = [short_value(rng, k, mean_zeros) for _ in range(VALUES_PER_LINE)]
    keep = place_escapes(rng, values, k, escapes) if escapes else set()
    return fit_budget(rng, values, k, PAYLOAD_BITS, keep)


def crossing_stream(rng, k, offsets):
    """Runs of 16-bit codes, each started so that word boundaries fall at one given bit offset
    inside its codes. The runs start after the pre-fill, where the decoder steps every cycle."""
    values = [short_value(rng, k, 0.3) for _ in range(FREE_RUNNING_START)]
    for offset in offsets:
        values += [short_value(rng, k, 0.3) for _ in range(rng.randrange(1, 12))]
        gap = (-offset - stream_bits(values, k)) % 16
        if gap and gap < k + 1:
            values.append(value_of_length(rng, k, (gap + 16) // 2))
            gap = (gap + 16) - (gap + 16) // 2
        if gap:
            values.append(value_of_length(rng, k, gap))
        assert (stream_bits(values, k) + offset) % 16 == 0
        values += [value_of_length(rng, k, 16) for _ in range(RUN_CODES)]
    runs_end = len(values)
    values += [short_value(rng, k, 0.5) for _ in range(VALUES_PER_LINE - len(values))]
    return fit_budget(rng, values, k, PAYLOAD_BITS, keep=set(range(runs_end)))


def drop_stream(rng, k, landing, escapes):
    """Short codes, then 16-bit codes from DROP_RUN_BEFORE values ahead of DROP_VALUE, placed so that
    the code of DROP_VALUE ends landing bits into a word."""
    run_start = DROP_VALUE - DROP_RUN_BEFORE
    fill_start = run_start - DROP_FILL_CODES
    values = [short_value(rng, k, 0.3) for _ in range(fill_start)]
    for index in DROP_ESCAPE_AT[:escapes]:
        values[index] = escape_value(rng, k)

    # Filler codes of k + 1 to 16 bits bring the run's start to the bit offset it needs.
    target = (landing - 16 * (DROP_RUN_BEFORE + 1) - stream_bits(values, k)) % WORD_BITS
    if target < DROP_FILL_CODES * (k + 1):
        target += WORD_BITS
    lengths = [k + 1] * DROP_FILL_CODES
    for index in range(DROP_FILL_CODES):
        extra = min(16 - lengths[index], target - sum(lengths))
        lengths[index] += extra
    assert sum(lengths) == target
    values += [value_of_length(rng, k, length) for length in lengths]

    values += [value_of_length(rng, k, 16) for _ in range(DROP_RUN_BEFORE + 1 + DROP_RUN_AFTER)]
    values += [short_value(rng, k, 0.3) for _ in range(VALUES_PER_LINE - len(values))]
    assert stream_bits(values[:DROP_VALUE + 1], k) % WORD_BITS == landing
    return values


def first_miss(values, k):
    """Pop at which a substream starts to underrun, or 512 if it never does.

    The FIFO, its output register and the decoder's code register hold the first PREFILLED values
    when the first pop comes, and from then on the decoder writes one value a cycle, less one
    cycle for each escape. The FIFO absorbs MAP_FIFO_DEPTH escapes after the pre-filled values,
    and the value that completes the next one is not ready at its pop. Every later pop misses
    too, because the dropped values keep the decoder one value behind to the end of the line."""
    late = 0
    for index in range(PREFILLED, VALUES_PER_LINE):
        if codec.is_escape(values[index], k):
            late += 1
            if late > MAP_FIFO_DEPTH:
                return index
    return VALUES_PER_LINE


def block_words(streams, ks, groups):
    """Stream words of a block as the encoder lays them out, with substreams that run past the
    block cut at its last word."""
    words = [0] * (SUBSTREAMS * groups)
    payload = (groups - 1) * WORD_BITS
    for d in range(SUBSTREAMS):
        words[d] = codec.header_word(ks[d], groups)
        bits = "".join(codec.encode_value(v, ks[d]) for v in streams[d])[:payload].ljust(payload, "0")
        for j in range(1, groups):
            words[SUBSTREAMS * j + d] = int(bits[(j - 1) * WORD_BITS:j * WORD_BITS], 2)
    return words


def make_block(rng, kind, kind_index):
    ks = [0] * SUBSTREAMS
    streams = []
    escapes = [0] * SUBSTREAMS
    k_top = rng.randrange(1, 6)
    for d in range(SUBSTREAMS):
        if kind == "crossing":
            k = rng.randrange(0, 4)
            offsets = [(RUNS_PER_STREAM * kind_index + run + d) % 16 for run in range(RUNS_PER_STREAM)]
            stream = crossing_stream(rng, k, offsets)
        elif kind == "drop384":
            # Over the four lines every decoder meets each landing offset once and each slot phase once.
            k = rng.randrange(0, 4)
            stream = drop_stream(rng, k, 15 - (kind_index + d) % 4, (kind_index + d // 4) % 4)
        elif kind == "escapes":
            k = rng.randrange(0, k_top + 1)
            count = [MAP_FIFO_DEPTH, MAP_FIFO_DEPTH + 1][d % 2] if d % 4 < 2 else rng.randrange(0, 10)
            stream = random_stream(rng, k, count, mean_zeros=rng.uniform(0.0, 0.8))
        elif kind == "random":
            k = rng.randrange(0, MAX_K + 1)
            count = rng.randrange(0, MAP_FIFO_DEPTH + 1) if k <= 9 and rng.random() < 0.5 else 0
            if k <= 5:
                stream = random_stream(rng, k, count)
            else:
                stream = [short_value(rng, k, 0.5) for _ in range(VALUES_PER_LINE)]
                for index in rng.sample(range(VALUES_PER_LINE), count):
                    stream[index] = escape_value(rng, k)
        elif kind == "dense":
            k = rng.randrange(0, 3)
            stream = random_stream(rng, k, 0, mean_zeros=4.0)
        elif kind == "padded":
            k = rng.randrange(0, 6)
            stream = random_stream(rng, k, rng.randrange(0, 4), mean_zeros=0.3)
        else:
            k = 0
            stream = [0 if rng.random() < 0.95 else rng.randrange(-3, 4) for _ in range(VALUES_PER_LINE)]
        ks[d] = k
        streams.append(stream)
        escapes[d] = codec.escape_count(stream, k)

    needed = 1 + max(min(-(-stream_bits(s, k) // WORD_BITS), MAX_GROUPS - 1) for s, k in zip(streams, ks))
    groups = MAX_GROUPS if kind == "padded" else needed
    words = block_words(streams, ks, groups)

    # Expected values
    # A substream of k = 6 or more cannot carry 512 codes in 55 words, so it runs out of bits. Only
    # the codes that lie wholly inside the block are defined, and its underruns are not counted.
    checked = []
    underruns = []
    expected = []
    payload = (groups - 1) * WORD_BITS
    for d in range(SUBSTREAMS):
        code_words = [words[SUBSTREAMS * j + d] for j in range(1, groups)]
        decoded, _, _ = codec.decode_substream(code_words, ks[d])
        lengths = [codec.code_length(v, ks[d]) for v in streams[d]]
        inside = 0
        total = 0
        for length in lengths:
            total += length
            if total > payload:
                break
            inside += 1
        if inside == VALUES_PER_LINE:
            assert decoded == streams[d]
            checked.append(VALUES_PER_LINE)
            underruns.append(first_miss(streams[d], ks[d]))
        else:
            assert decoded[:inside] == streams[d][:inside]
            assert codec.escape_count(streams[d][:inside], ks[d]) <= MAP_FIFO_DEPTH
            checked.append(inside)
            underruns.append(UNCHECKED)
        expected.append(decoded)

    # A block whose substreams all fit must come out of the model's encoder word for word.
    if all(count == VALUES_PER_LINE for count in checked):
        block = codec.encode_block(streams[:LANES], streams[LANES:], groups=groups, ks=ks, max_escapes=None)
        assert block.words == words
        dark, gain, _, _ = codec.decode_block(words)
        assert dark + gain == expected

    return {"kind": kind, "groups": groups, "ks": ks, "words": words, "expected": expected,
            "checked": checked, "underruns": underruns, "escapes": escapes}


def crossing_offsets(block):
    """Word-boundary offsets inside 16-bit codes that start after the pre-fill, per substream."""
    found = []
    for d in range(SUBSTREAMS):
        k = block["ks"][d]
        lengths = [codec.code_length(v, k) for v in block["expected"][d][:block["checked"][d]]]
        position = 0
        offsets = set()
        for index, length in enumerate(lengths):
            in_run = all(lengths[i] == 16 for i in range(max(0, index - 3), index + 1))
            boundary = -position % WORD_BITS
            if in_run and index >= FREE_RUNNING_START and boundary < 16:
                offsets.add(boundary)
            position += length
        found.append(offsets)
    return found


def generate(seed, out):
    rng = random.Random(seed)
    kinds = list(LINE_KINDS)
    rng.shuffle(kinds)

    blocks = []
    kind_count = {}
    for kind in kinds:
        blocks.append(make_block(rng, kind, kind_count.get(kind, 0)))
        kind_count[kind] = kind_count.get(kind, 0) + 1

    # Ring placement, each block after the one before it
    start = rng.randrange(RING_GROUPS)
    wraps = 0
    for block in blocks:
        block["g0"] = start
        if start + block["groups"] > RING_GROUPS:
            wraps += 1
        start = (start + block["groups"]) % RING_GROUPS

    # Line schedule
    # A line may first restart the previous line's block, which is still in the ring, pop part of
    # it and then flush it (or start over it directly) at a random point.
    lines = []
    for index in range(len(blocks)):
        abandon = 0 if index == 0 else rng.choice([0, 0, 1, 2])
        lines.append({"gap": rng.randrange(0, 8), "abandon": abandon,
                      "prefill": rng.randrange(8, 129), "pops": rng.randrange(0, 400)})

    # One abandoned start of a crossing block is popped until a lane has two reads open in one decoder
    # and none or two in the other, then flushed with the lane's own busy low, so that only the
    # decoders' busy keeps its clock running until the words come back.
    two_open = rng.choice([index for index in range(1, len(lines)) if blocks[index - 1]["kind"] == "crossing"])
    lines[two_open]["abandon"] = 3
    for kind in (1, 2):
        if not any(line["abandon"] == kind for line in lines):
            lines[rng.choice([index for index in range(1, len(lines)) if index != two_open])]["abandon"] = kind

    # drop384 lines start in slot 0, so that their escapes alone set the slot phase of the drop.
    for line, block in zip(lines, blocks):
        line["slot"] = 0 if block["kind"] == "drop384" else -1

    out.mkdir(parents=True, exist_ok=True)
    with open(out / "blocks.txt", "w") as handle:
        handle.write(f"{len(blocks)}\n")
        for block in blocks:
            fields = [block["g0"], block["groups"]] + block["checked"] + block["underruns"]
            handle.write(" ".join(str(field) for field in fields) + "\n")
    with open(out / "lines.txt", "w") as handle:
        handle.write(f"{len(lines)}\n")
        for line in lines:
            handle.write(f"{line['gap']} {line['abandon']} {line['prefill']} {line['pops']} {line['slot']}\n")
    with open(out / "kinds.txt", "w") as handle:
        handle.writelines(f"{block['kind']}\n" for block in blocks)
    with open(out / "words.hex", "w") as handle:
        for block in blocks:
            handle.writelines(f"{word:016x}\n" for word in block["words"])
    with open(out / "values.hex", "w") as handle:
        for block in blocks:
            for d in range(SUBSTREAMS):
                handle.writelines(f"{value & 0xFFF:03x}\n" for value in block["expected"][d])

    # Coverage of the seed
    offsets = [set() for _ in range(SUBSTREAMS)]
    for block in blocks:
        for d, found in enumerate(crossing_offsets(block)):
            offsets[d] |= found
    missing = [d for d in range(SUBSTREAMS) if len(offsets[d]) < 16]
    ks_used = sorted({k for block in blocks for k in block["ks"]})
    escape_counts = sorted({count for block in blocks for count in block["escapes"]})
    sizes = sorted(block["groups"] for block in blocks)
    summary = (f"seed {seed}: {len(blocks)} blocks of {sizes[0]} to {sizes[-1]} groups, {wraps} across group 127, "
               f"k {ks_used[0]} to {ks_used[-1]}, escapes a substream {escape_counts[0]} to {escape_counts[-1]}, "
               f"flushes {sum(line['abandon'] == 1 for line in lines)}, "
               f"restarts {sum(line['abandon'] == 2 for line in lines)}")
    problems = []
    if missing:
        problems.append(f"crossing offsets incomplete in substreams {missing}")
    if wraps == 0:
        problems.append("no block wraps past group 127")
    if sizes[-1] != MAX_GROUPS:
        problems.append("no block of 56 groups")
    if ks_used != list(range(MAX_K + 1)):
        problems.append(f"k values {ks_used}")
    if MAP_FIFO_DEPTH not in escape_counts or MAP_FIFO_DEPTH + 1 not in escape_counts:
        problems.append("no substream with exactly 8 or 9 escapes")
    return summary, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    summary, problems = generate(args.seed, args.out)
    print(summary)
    for problem in problems:
        print(f"stimulus: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
