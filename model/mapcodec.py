"""Signed-Rice map stream: encoder, decoder and block framing."""

from dataclasses import dataclass, field

LANES = 8
SUBSTREAMS = 16
VALUES_PER_LINE = 512
MAX_GROUPS = 56
MAX_K = 11
WORD_BITS = 64
ESCAPE_ZEROS = 16
ESCAPE_BITS = 28
MAP_FIFO_DEPTH = 8


class EncodeError(ValueError):
    pass


def zigzag(value):
    return 2 * value if value >= 0 else -2 * value - 1


def unzigzag(z):
    return (z >> 1) ^ -(z & 1)


def to_signed12(raw):
    raw &= 0xFFF
    return raw - 4096 if raw & 0x800 else raw


def code_length(value, k):
    q = zigzag(value) >> k
    length = q + 1 + k
    return ESCAPE_BITS if length > 16 else length


def is_escape(value, k):
    return (zigzag(value) >> k) + 1 + k > 16


def encode_value(value, k):
    """Return the code of one value as a string of '0' and '1', MSB first."""
    if not -2048 <= value <= 2047:
        raise EncodeError(f"value {value} is outside the signed 12-bit range")
    z = zigzag(value)
    q = z >> k
    if q + 1 + k > 16:
        return "0" * ESCAPE_ZEROS + format(value & 0xFFF, "012b")
    remainder = format(z & ((1 << k) - 1), f"0{k}b") if k else ""
    return "0" * q + "1" + remainder


def substream_bits(values, k):
    return sum(code_length(v, k) for v in values)


def best_k(values):
    """Rice parameter with the fewest bits for this substream (smallest k on a tie)."""
    costs = [substream_bits(values, k) for k in range(MAX_K + 1)]
    return min(range(MAX_K + 1), key=lambda k: (costs[k], k))


def escape_count(values, k):
    return sum(1 for v in values if is_escape(v, k))


@dataclass
class Block:
    """One line's maps as stream words, with what the encoder chose."""
    words: list
    groups: int
    ks: list
    escapes: list
    mark: bool = False
    tag: str = ""
    dark: list = field(default_factory=list)
    gain: list = field(default_factory=list)

    def beats(self):
        """128-bit beats as (data, last, user); word 0 is the lower half."""
        count = len(self.words) // 2
        result = []
        for b in range(count):
            data = self.words[2 * b] | (self.words[2 * b + 1] << 64)
            result.append((data, b == count - 1, self.mark and b == 0))
        return result


def header_word(k, groups):
    return ((k & 0xF) << 60) | ((groups & 0x3F) << 54)


def encode_block(dark, gain, groups=None, ks=None, max_escapes=MAP_FIFO_DEPTH,
                 mark=False, tag=""):
    """Encode the dark and gain maps of one line.

    dark and gain are 8 lists (one per lane) of 512 signed 12-bit values.
    groups forces the block size (padding), ks forces k per substream.
    A substream with more than max_escapes escapes is refused, since the
    lane FIFO can only absorb that many in one line.
    """
    values = [list(dark[lane]) for lane in range(LANES)] + \
             [list(gain[lane]) for lane in range(LANES)]
    for stream in values:
        if len(stream) != VALUES_PER_LINE:
            raise EncodeError("every substream needs exactly 512 values")

    chosen = []
    codes = []
    escapes = []
    for d, stream in enumerate(values):
        k = best_k(stream) if ks is None or ks[d] is None else ks[d]
        if not 0 <= k <= MAX_K:
            raise EncodeError(f"k = {k} is outside 0..{MAX_K}")
        count = escape_count(stream, k)
        if max_escapes is not None and count > max_escapes:
            raise EncodeError(f"substream {d} carries {count} escapes, more than {max_escapes}")
        chosen.append(k)
        escapes.append(count)
        codes.append("".join(encode_value(v, k) for v in stream))

    needed = 1 + max((len(c) + WORD_BITS - 1) // WORD_BITS for c in codes)
    if groups is None:
        groups = needed
    if groups < needed:
        raise EncodeError(f"block needs {needed} groups, {groups} requested")
    if groups > MAX_GROUPS:
        raise EncodeError(f"block of {groups} groups is above {MAX_GROUPS}")

    words = [0] * (SUBSTREAMS * groups)
    payload = (groups - 1) * WORD_BITS
    for d in range(SUBSTREAMS):
        words[d] = header_word(chosen[d], groups)
        bits = codes[d].ljust(payload, "0")
        for j in range(1, groups):
            chunk = bits[(j - 1) * WORD_BITS:j * WORD_BITS]
            words[SUBSTREAMS * j + d] = int(chunk, 2)

    return Block(words=words, groups=groups, ks=chosen, escapes=escapes, mark=mark,
                 tag=tag, dark=[list(x) for x in dark], gain=[list(x) for x in gain])


def block_is_valid(words):
    """Fill check: every header carries the block's group count and a legal k."""
    if len(words) == 0 or len(words) % SUBSTREAMS:
        return False
    groups = len(words) // SUBSTREAMS
    if groups > MAX_GROUPS:
        return False
    for d in range(SUBSTREAMS):
        k = (words[d] >> 60) & 0xF
        n = (words[d] >> 54) & 0x3F
        if n != groups or k > MAX_K:
            return False
    return True


class BitReader:
    def __init__(self, words):
        self.words = words
        self.position = 0

    def peek(self, count):
        value = 0
        for i in range(count):
            bit_index = self.position + i
            word = bit_index // WORD_BITS
            bit = 0
            if word < len(self.words):
                bit = (self.words[word] >> (63 - bit_index % WORD_BITS)) & 1
            value = (value << 1) | bit
        return value

    def take(self, count):
        value = self.peek(count)
        self.position += count
        return value


def decode_substream(words, k):
    """Decode 512 values from a substream's code words (word 1 onwards)."""
    reader = BitReader(words)
    values = []
    escapes = 0
    for _ in range(VALUES_PER_LINE):
        if reader.peek(ESCAPE_ZEROS) == 0:
            reader.take(ESCAPE_ZEROS)
            values.append(to_signed12(reader.take(12)))
            escapes += 1
            continue
        q = 0
        while reader.peek(1) == 0:
            reader.take(1)
            q += 1
        reader.take(1)
        r = reader.take(k) if k else 0
        values.append(unzigzag((q << k) | r))
    return values, escapes, reader.position


def decode_block(words):
    """Return (dark, gain, groups, ks) of a valid block, as the decoders see it."""
    if not block_is_valid(words):
        raise EncodeError("block fails the header check")
    groups = len(words) // SUBSTREAMS
    maps = []
    ks = []
    for d in range(SUBSTREAMS):
        k = (words[d] >> 60) & 0xF
        stream = [words[SUBSTREAMS * j + d] for j in range(1, groups)]
        values, _, used = decode_substream(stream, k)
        if used > (groups - 1) * WORD_BITS:
            raise EncodeError(f"substream {d} runs past its last word")
        tail = BitReader(stream)
        tail.position = used
        if tail.peek((groups - 1) * WORD_BITS - used) != 0:
            raise EncodeError(f"substream {d} padding is not zero")
        maps.append(values)
        ks.append(k)
    return maps[:LANES], maps[LANES:], groups, ks
