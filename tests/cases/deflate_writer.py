"""Small Deflate and gzip writer for crafted test streams."""

import heapq
import struct
import zlib

LENGTH_BASE = [3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
               35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258]
LENGTH_EXTRA = [0] * 8 + [1] * 4 + [2] * 4 + [3] * 4 + [4] * 4 + [5] * 4 + [0]
DIST_BASE = [1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
             257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145,
             8193, 12289, 16385, 24577]
DIST_EXTRA = [0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6,
              7, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13]
CODE_LENGTH_ORDER = [16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15]
FIXED_LITERAL_LENGTHS = [8] * 144 + [9] * 112 + [7] * 24 + [8] * 8
FIXED_DISTANCE_LENGTHS = [5] * 32


class BitWriter:
    def __init__(self):
        self.out = bytearray()
        self.value = 0
        self.count = 0

    def bits(self, value, count):
        self.value |= (value & ((1 << count) - 1)) << self.count
        self.count += count
        while self.count >= 8:
            self.out.append(self.value & 0xFF)
            self.value >>= 8
            self.count -= 8

    def code(self, code, length):
        self.bits(int(format(code, "0%db" % length)[::-1], 2) if length else 0, length)

    def align(self):
        if self.count:
            self.bits(0, 8 - self.count)

    def data(self):
        tail = bytes([self.value]) if self.count else b""
        return bytes(self.out) + tail


def canonical_codes(lengths):
    counts = [0] * 16
    for length in lengths:
        counts[length] += 1
    counts[0] = 0
    next_code = [0] * 16
    code = 0
    for length in range(1, 16):
        code = (code + counts[length - 1]) << 1
        next_code[length] = code
    codes = []
    for length in lengths:
        if length:
            codes.append((next_code[length], length))
            next_code[length] += 1
        else:
            codes.append((0, 0))
    return codes


def huffman_lengths(frequencies, limit):
    """Code lengths for the given frequencies, at most limit bits, at least two codes."""
    frequencies = list(frequencies)
    used = [index for index, count in enumerate(frequencies) if count]
    for index in range(len(frequencies)):
        if len(used) >= 2:
            break
        if not frequencies[index]:
            frequencies[index] = 1
            used.append(index)
    while True:
        heap = [(count, index, [index]) for index, count in enumerate(frequencies) if count]
        heapq.heapify(heap)
        lengths = [0] * len(frequencies)
        serial = len(frequencies)
        while len(heap) > 1:
            count_a, _, members_a = heapq.heappop(heap)
            count_b, _, members_b = heapq.heappop(heap)
            for index in members_a + members_b:
                lengths[index] += 1
            heapq.heappush(heap, (count_a + count_b, serial, members_a + members_b))
            serial += 1
        if max(lengths) <= limit:
            return lengths
        frequencies = [(count + 1) // 2 if count else 0 for count in frequencies]


def length_symbol(length):
    if length == 258:
        return 285, 0, 0
    index = max(i for i in range(28) if LENGTH_BASE[i] <= length)
    return 257 + index, length - LENGTH_BASE[index], LENGTH_EXTRA[index]


def distance_symbol(distance):
    index = max(i for i in range(30) if DIST_BASE[i] <= distance)
    return index, distance - DIST_BASE[index], DIST_EXTRA[index]


def token_frequencies(tokens):
    literal = [0] * 286
    distance = [0] * 30
    for token in tokens:
        if isinstance(token, int):
            literal[token] += 1
        elif token[0] == "copy":
            literal[length_symbol(token[1])[0]] += 1
            distance[distance_symbol(token[2])[0]] += 1
    literal[256] += 1
    return literal, distance


def write_tokens(writer, tokens, literal_codes, distance_codes, end_of_block=True):
    """Tokens: a byte value, ("copy", length, distance), ("symbol", n) for a raw
    literal/length code, ("dsymbol", n) for a raw distance code, ("bits", value, count)."""
    for token in tokens:
        if isinstance(token, int):
            writer.code(*literal_codes[token])
        elif token[0] == "copy":
            symbol, extra, extra_bits = length_symbol(token[1])
            writer.code(*literal_codes[symbol])
            writer.bits(extra, extra_bits)
            symbol, extra, extra_bits = distance_symbol(token[2])
            writer.code(*distance_codes[symbol])
            writer.bits(extra, extra_bits)
        elif token[0] == "symbol":
            writer.code(*literal_codes[token[1]])
        elif token[0] == "dsymbol":
            writer.code(*distance_codes[token[1]])
        elif token[0] == "bits":
            writer.bits(token[1], token[2])
        else:
            raise ValueError("unknown token %r" % (token,))
    if end_of_block:
        writer.code(*literal_codes[256])


def stored_block(writer, data, final):
    if len(data) > 65535:
        raise ValueError("stored block over 65535 bytes")
    writer.bits(final, 1)
    writer.bits(0, 2)
    writer.align()
    writer.bits(len(data), 16)
    writer.bits(len(data) ^ 0xFFFF, 16)
    for byte in data:
        writer.bits(byte, 8)


def fixed_block(writer, tokens, final, end_of_block=True):
    writer.bits(final, 1)
    writer.bits(1, 2)
    write_tokens(writer, tokens, canonical_codes(FIXED_LITERAL_LENGTHS),
                 canonical_codes(FIXED_DISTANCE_LENGTHS), end_of_block)


def run_length_symbols(lengths):
    """Code lengths as code-length symbols (value, extra, extra_bits)."""
    symbols = []
    index = 0
    while index < len(lengths):
        value = lengths[index]
        run = 1
        while index + run < len(lengths) and lengths[index + run] == value:
            run += 1
        if value == 0 and run >= 3:
            take = min(run, 138)
            symbols.append((17, take - 3, 3) if take <= 10 else (18, take - 11, 7))
        elif value and run >= 4:
            symbols.append((value, 0, 0))
            take = 1 + min(run - 1, 6)
            symbols.append((16, take - 4, 2))
        else:
            take = 1
            symbols.append((value, 0, 0))
        index += take
    return symbols


def dynamic_header(writer, literal_lengths, distance_lengths, symbols=None,
                   literal_field=None, distance_field=None, code_length_lengths=None):
    """Write a dynamic block's header. Every argument after the lengths overrides
    what the writer would choose, to build faulty headers."""
    if symbols is None:
        symbols = run_length_symbols(list(literal_lengths) + list(distance_lengths))
    if code_length_lengths is None:
        frequencies = [0] * 19
        for symbol, _, _ in symbols:
            frequencies[symbol] += 1
        code_length_lengths = huffman_lengths(frequencies, 7)
    count = 19
    while count > 4 and code_length_lengths[CODE_LENGTH_ORDER[count - 1]] == 0:
        count -= 1

    writer.bits(len(literal_lengths) - 257 if literal_field is None else literal_field, 5)
    writer.bits(len(distance_lengths) - 1 if distance_field is None else distance_field, 5)
    writer.bits(count - 4, 4)
    for symbol in CODE_LENGTH_ORDER[:count]:
        writer.bits(code_length_lengths[symbol], 3)
    length_codes = canonical_codes(code_length_lengths)
    for symbol, extra, extra_bits in symbols:
        writer.code(*length_codes[symbol])
        writer.bits(extra, extra_bits)


def dynamic_block(writer, tokens, final, literal_lengths=None, distance_lengths=None,
                  end_of_block=True):
    literal_frequency, distance_frequency = token_frequencies(tokens)
    if literal_lengths is None:
        literal_lengths = huffman_lengths(literal_frequency, 15)
        while len(literal_lengths) > 257 and literal_lengths[-1] == 0:
            literal_lengths.pop()
    if distance_lengths is None:
        distance_lengths = huffman_lengths(distance_frequency, 15)
        while len(distance_lengths) > 1 and distance_lengths[-1] == 0:
            distance_lengths.pop()
    writer.bits(final, 1)
    writer.bits(2, 2)
    dynamic_header(writer, literal_lengths, distance_lengths)
    write_tokens(writer, tokens, canonical_codes(literal_lengths),
                 canonical_codes(distance_lengths), end_of_block)


def tokens_output(tokens):
    """Bytes that literal and copy tokens give."""
    out = bytearray()
    for token in tokens:
        if isinstance(token, int):
            out.append(token)
        elif token[0] == "copy":
            start = len(out) - token[2]
            if start < 0:
                raise ValueError("copy reaches before the start")
            for index in range(token[1]):
                out.append(out[start + index])
    return bytes(out)


def gzip_member(deflate_data, inflated, name=None, comment=None, extra=None,
                header_crc=False, text=False, isize=None, trailer=True):
    flags = (0x01 if text else 0) | (0x02 if header_crc else 0) | (0x04 if extra is not None else 0) \
        | (0x08 if name is not None else 0) | (0x10 if comment is not None else 0)
    header = bytearray(b"\x1f\x8b\x08")
    header.append(flags)
    header += b"\x00\x00\x00\x00\x00\xff"
    if extra is not None:
        header += struct.pack("<H", len(extra)) + extra
    if name is not None:
        header += name + b"\x00"
    if comment is not None:
        header += comment + b"\x00"
    if header_crc:
        header += struct.pack("<H", zlib.crc32(header) & 0xFFFF)
    member = bytes(header) + deflate_data
    if trailer:
        size = len(inflated) if isize is None else isize
        member += struct.pack("<II", zlib.crc32(inflated), size & 0xFFFFFFFF)
    return member


def zlib_gzip(data, level=6, window_bits=15, strategy=zlib.Z_DEFAULT_STRATEGY):
    compressor = zlib.compressobj(level, zlib.DEFLATED, 16 + window_bits, 9, strategy)
    return compressor.compress(data) + compressor.flush()
