#!/usr/bin/env python3
"""Builds the DFA tables and every test case in tests/cases from fixed seeds."""

import argparse
import bisect
import itertools
import random
import sys
import zlib
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1]))

import deflate_writer as writer
from body_text import BodyWriter, pattern_sample, plant
from model import dpi_model as model
from rule_compiler import compile_rules, naive_match_offsets, parse_pattern, read_patterns

STREAM_DIGITS = 36
RECORD_DIGITS = 16


class Stream:
    def __init__(self, tag, data, what, expect="end", original=None, bad_rows=()):
        self.tag = tag
        self.data = data
        self.what = what
        self.expect = expect
        self.original = original
        self.bad_rows = bad_rows


class Rules:
    def __init__(self, path):
        self.patterns = read_patterns(path)
        self.compiled = compile_rules(self.patterns)
        self.tables = model.Tables(self.compiled.trans, self.compiled.classmap, self.compiled.accept_base)
        self.positions = [parse_pattern(text) for text in self.patterns]

    def samples(self, rng, count):
        return [pattern_sample(rng, rng.choice(self.positions)) for _ in range(count)]


def final_name(record):
    kind, _, _, state, _ = model.record_fields(record)
    if kind == model.REC_END:
        return "end"
    if kind == model.REC_PUNT:
        return "punt"
    return "error%02x" % state


def gzip_text(data, level=6, window_bits=13, strategy=zlib.Z_DEFAULT_STRATEGY):
    return writer.zlib_gzip(data, level, window_bits, strategy)


def raw_deflate(data, level=6, window_bits=13):
    compressor = zlib.compressobj(level, zlib.DEFLATED, -window_bits)
    return compressor.compress(data) + compressor.flush()


def lz77_tokens(data, start=0, end=None, window=8192, chain=48):
    """Greedy tokens for data[start:end], copies may reach back before start."""
    end = len(data) if end is None else end
    heads = {}
    tokens = []

    def insert(position):
        heads.setdefault(data[position:position + 3], []).append(position)

    for position in range(max(0, start - window), start):
        insert(position)
    position = start
    while position < end:
        best_length = 0
        best_distance = 0
        key = data[position:position + 3]
        if position + 3 <= end:
            for candidate in reversed(heads.get(key, [])[-chain:]):
                distance = position - candidate
                if distance > window:
                    break
                length = 3
                while length < 258 and position + length < end \
                        and data[candidate + length] == data[position + length]:
                    length += 1
                if length > best_length:
                    best_length, best_distance = length, distance
        if best_length >= 3:
            tokens.append(("copy", best_length, best_distance))
            for offset in range(best_length):
                insert(position + offset)
            position += best_length
        else:
            tokens.append(data[position])
            insert(position)
            position += 1
    return tokens


# Cases
def workload_case(rules):
    rng = random.Random(1001)
    bodies = BodyWriter(rng)
    kinds = ["html", "json", "js"]
    streams = []
    for number in range(24):
        size = round(2 ** rng.uniform(12, 14.6))
        kind = kinds[number % 3]
        body = plant(rng, bodies.body(kind, size), rules.samples(rng, 64), 1.5)[:size]
        streams.append(Stream(0x1000 + number, gzip_text(body), "%s body, level 6, 8 KiB window" % kind,
                              original=body))
    return streams


def far_case(rules):
    rng = random.Random(1002)
    bodies = BodyWriter(rng)
    streams = []
    for number, size in enumerate([12288, 16384, 22528]):
        token = bytes(rng.choice(b"ABCDEFGHIJKLMNOPQRSTUVWXYZabcdefghijklmnopqrstuvwxyz0123456789+/")
                      for _ in range(600))
        image = b'<img class="logo" src="data:image/png;base64,' + token + b'">\n'
        middle = plant(rng, bodies.body("html", size - 2 * len(image)), rules.samples(rng, 32), 1.0)
        split = rng.randint(200, 600)
        body = middle[:split] + image + middle[split:] + image
        streams.append(Stream(0x3000 + number, gzip_text(body, 6, 15),
                              "html body with a repeated inline image, 32 KiB window", "punt"))
    return streams


def distances_case(rules):
    rng = random.Random(1003)
    bodies = BodyWriter(rng)
    text = plant(rng, bodies.body("html", 120000), rules.samples(rng, 256), 20.0)
    cursor = itertools.count()

    def take_text(count):
        return [text[next(cursor) % len(text)] for _ in range(count)]

    def short_length():
        draw = rng.random()
        if draw < 0.80:
            return rng.randint(3, 10)
        if draw < 0.97:
            return rng.randint(11, 40)
        return rng.randint(41, 258)

    def finish(tokens):
        out = writer.tokens_output(tokens)
        bits = writer.BitWriter()
        writer.fixed_block(bits, tokens, 1)
        return writer.gzip_member(bits.data(), out), out

    streams = []
    distances = list(range(1, 8193))
    rng.shuffle(distances)
    every_length = list(range(3, 259))
    rng.shuffle(every_length)

    # Every distance, a quarter in each stream
    for number in range(4):
        pending = sorted(distances[number::4])
        lengths = every_length[number::4]
        tokens = take_text(64)
        size = len(tokens)
        while pending:
            eligible = bisect.bisect_right(pending, size)
            if eligible == 0 or rng.random() < 0.08:
                literals = take_text(rng.randint(8, 40))
                tokens += literals
                size += len(literals)
                continue
            distance = pending.pop(rng.randrange(eligible))
            length = lengths.pop() if lengths and rng.random() < 0.2 else short_length()
            tokens.append(("copy", length, distance))
            size += length
        while lengths:
            length = lengths.pop()
            tokens.append(("copy", length, rng.randint(1, min(size, 8192))))
            size += length
        data, out = finish(tokens)
        streams.append(Stream(0x2000 + number, data, "fixed block, a quarter of distances 1 to 8192",
                              original=out))

    # Distances 8185 to 8192 at every word alignment, then distances 1 to 9
    tokens = take_text(8300)
    size = len(tokens)
    for distance in range(8185, 8193):
        for alignment in range(8):
            pad = (alignment - size) % 8
            tokens += take_text(pad)
            size += pad
            length = [9, 12, 16, 17, 31, 64, 130, 258][(alignment + distance) % 8]
            tokens.append(("copy", length, distance))
            size += length
    for distance in range(1, 10):
        for length in (3, 7, 8, 9, 15, 16, 17, 258):
            tokens += take_text(rng.randint(0, 3))
            tokens.append(("copy", length, distance))
    data, out = finish(tokens)
    streams.append(Stream(0x2004, data, "fixed block, distances 8185 to 8192 at each alignment and 1 to 9",
                          original=out))

    # One copy at 8193
    tokens = take_text(8400)
    for _ in range(20):
        tokens.append(("copy", short_length(), rng.randint(1, 8192)))
        tokens += take_text(rng.randint(0, 12))
    tokens.append(("copy", 20, 8193))
    tokens += [("copy", 10, 100)] + take_text(30)
    data, out = finish(tokens)
    streams.append(Stream(0x2005, data, "fixed block, one copy at distance 8193", "punt"))
    return streams


def blocks_case(rules):
    rng = random.Random(1004)
    bodies = BodyWriter(rng)
    streams = []
    tags = itertools.count(0x5000)

    def add(data, what, original, expect="end"):
        streams.append(Stream(next(tags), data, what, expect, original))

    def text(kind, size, rate=2.0):
        return plant(rng, bodies.body(kind, size), rules.samples(rng, 16), rate)

    # Stored blocks
    body = text("html", 300)
    bits = writer.BitWriter()
    writer.stored_block(bits, body, 1)
    add(writer.gzip_member(bits.data(), body), "one stored block", body)

    body = text("json", 400)
    bits = writer.BitWriter()
    writer.stored_block(bits, b"", 0)
    writer.fixed_block(bits, lz77_tokens(body), 1)
    add(writer.gzip_member(bits.data(), body), "empty stored block, then a fixed block", body)

    body = text("html", 66000, 0.5)[:66000]
    bits = writer.BitWriter()
    writer.stored_block(bits, body[:65535], 0)
    writer.stored_block(bits, body[65535:], 0)
    writer.stored_block(bits, b"", 1)
    add(writer.gzip_member(bits.data(), body), "stored blocks of 65535, 465 and 0 bytes", body)

    # Fixed and dynamic blocks
    body = text("js", 3000)
    bits = writer.BitWriter()
    writer.fixed_block(bits, lz77_tokens(body), 1)
    add(writer.gzip_member(bits.data(), body), "one fixed block", body)

    body = text("html", 9000)
    tokens = lz77_tokens(body)
    bits = writer.BitWriter()
    third = len(tokens) // 3
    writer.dynamic_block(bits, tokens[:third], 0)
    writer.dynamic_block(bits, tokens[third:2 * third], 0)
    writer.dynamic_block(bits, tokens[2 * third:], 1)
    add(writer.gzip_member(bits.data(), body), "three dynamic blocks", body)

    # Mixed block types, copies reaching into earlier blocks
    body = text("json", 6000)
    cuts = [0, 700, 2000, 3600, 3600, len(body)]
    bits = writer.BitWriter()
    writer.stored_block(bits, body[cuts[0]:cuts[1]], 0)
    writer.fixed_block(bits, lz77_tokens(body, cuts[1], cuts[2]), 0)
    writer.dynamic_block(bits, lz77_tokens(body, cuts[2], cuts[3]), 0)
    writer.stored_block(bits, b"", 0)
    writer.dynamic_block(bits, lz77_tokens(body, cuts[4], cuts[5]), 1)
    add(writer.gzip_member(bits.data(), body), "stored, fixed, dynamic, empty stored, dynamic", body)

    # Blocks from zlib
    body = text("html", 2000)
    add(gzip_text(body, 0), "zlib level 0 (stored)", body)
    body = text("js", 4000)
    add(gzip_text(body, 6, 13, zlib.Z_FIXED), "zlib fixed strategy", body)
    body = text("json", 20000)
    add(gzip_text(body, 9), "zlib level 9", body)
    body = text("html", 3000)
    add(gzip_text(body, 1, 13, zlib.Z_HUFFMAN_ONLY), "zlib Huffman only", body)
    add(gzip_text(b""), "empty member", b"")

    # Optional header fields
    fields = [
        ({"name": b"index.html"}, "FNAME"),
        ({"extra": bytes(range(7)) + b"AB\x00\x10"}, "FEXTRA"),
        ({"comment": b"served by the edge cache"}, "FCOMMENT"),
        ({"header_crc": True}, "FHCRC"),
        ({"text": True, "extra": b"\x00" * 300, "name": b"report.json", "comment": b"",
          "header_crc": True}, "FTEXT, FEXTRA, FNAME, FCOMMENT and FHCRC"),
    ]
    for options, what in fields:
        body = text("json", 500)
        add(writer.gzip_member(raw_deflate(body), body, **options), "header with " + what, body)

    # Incomplete codes: literal/length code 3/4 full, distance code 1/2 full
    body_tokens = [0x61, 0x62, ("copy", 3, 1), 0x61, 0x62, 0x61, ("copy", 3, 1), 0x62]
    literal_lengths = [0] * 258
    literal_lengths[0x61] = 2
    literal_lengths[0x62] = 2
    literal_lengths[256] = 3
    literal_lengths[257] = 3
    bits = writer.BitWriter()
    writer.dynamic_block(bits, body_tokens, 1, literal_lengths, [1])
    body = writer.tokens_output(body_tokens)
    add(writer.gzip_member(bits.data(), body), "incomplete literal and distance codes", body)

    # Largest code counts: HLIT 286 and HDIST 30
    body = text("html", 2500)
    tokens = lz77_tokens(body)
    literal_frequency, distance_frequency = writer.token_frequencies(tokens)
    literal_frequency[285] += 1
    distance_frequency[29] += 1
    bits = writer.BitWriter()
    writer.dynamic_block(bits, tokens, 1, writer.huffman_lengths(literal_frequency, 15),
                         writer.huffman_lengths(distance_frequency, 15))
    add(writer.gzip_member(bits.data(), body), "dynamic block with 286 and 30 code lengths", body)

    # Last beat of 16, 1, 8 and 9 bytes
    for last in (16, 1, 8, 9):
        body = text("js", 700)
        deflate = raw_deflate(body)
        name_length = (last - len(deflate) - 20) % 16 + 1
        data = writer.gzip_member(deflate, body, name=b"n" * name_length)
        add(data, "%d-byte last beat" % last, body)
        assert (len(data) - 1) % 16 + 1 == last

    # Literal indices from 128 up: the 128 high bytes are frequent and take the short codes, so every
    # byte that a pattern uses comes after them in the code order
    body = plant(rng, bytes(rng.randrange(0x80, 0x100) for _ in range(8000)), rules.samples(rng, 16), 4.0)
    tokens = list(body)
    literal_lengths = writer.huffman_lengths(writer.token_frequencies(tokens)[0], 15)
    order = sorted((length, symbol) for symbol, length in enumerate(literal_lengths[:256]) if length)
    pattern_bytes = {byte for byte in body if rules.tables.classmap[byte]}
    assert min(index for index, (_, symbol) in enumerate(order) if symbol in pattern_bytes) >= 128
    bits = writer.BitWriter()
    writer.dynamic_block(bits, tokens, 1)
    add(writer.gzip_member(bits.data(), body), "dynamic block, pattern bytes at literal index 128 and up", body)

    # A 15-bit code for length symbol 282 (lengths 163 to 194). The other symbols get a complete code of
    # at most 12 bits, then the longest of them gives up half its space, which leaves the code incomplete.
    # As the only 15-bit code, 282 takes the first one, whose last bit is 0.
    prefix = text("html", 400)
    tokens = list(prefix)
    size = len(prefix)
    for _ in range(16):
        length = rng.randint(163, 194)
        tokens.append(("copy", length, rng.randint(100, size)))
        size += length
        literals = list(text("html", 60)[:rng.randint(5, 40)])
        tokens += literals
        size += len(literals)
    literal_frequency, distance_frequency = writer.token_frequencies(tokens)
    literal_frequency[282] = 0
    literal_lengths = writer.huffman_lengths(literal_frequency, 12)
    longest = max(range(len(literal_lengths)), key=lambda symbol: literal_lengths[symbol])
    literal_lengths[longest] += 1
    literal_lengths[282] = 15
    code, length = writer.canonical_codes(literal_lengths)[282]
    assert length == 15 and code % 2 == 0 and literal_lengths.count(15) == 1
    bits = writer.BitWriter()
    writer.dynamic_block(bits, tokens, 1, literal_lengths, writer.huffman_lengths(distance_frequency, 15))
    body = writer.tokens_output(tokens)
    add(writer.gzip_member(bits.data(), body), "incomplete dynamic code, length symbol 282 with a 15-bit code",
        body)

    # Copies of 258 that go over to moving by tags at their second head byte. Each copy comes after a
    # '<', which leaves the DFA inside a pattern, and its source starts at a byte outside every pattern
    # with another such byte before it. The state before the copy differs from the tag before the
    # source, and the first head byte steps back to state 0, which agrees with its tag.
    outside = {byte for byte in range(256) if rules.tables.classmap[byte] == 0}
    assert all(row[0] == 0 for row in rules.tables.trans)
    prefix = text("html", 600, 8.0)
    tokens = list(prefix)
    out = bytearray(prefix)
    for _ in range(100):
        tokens.append(0x3C)
        out.append(0x3C)
        sources = [place for place in range(max(1, len(out) - 8192), len(out) - 1)
                   if out[place - 1] in outside and out[place] in outside]
        source = rng.choice(sources)
        tokens.append(("copy", 258, len(out) - source))
        for index in range(258):
            out.append(out[source + index])
    bits = writer.BitWriter()
    writer.fixed_block(bits, tokens, 1)
    body = writer.tokens_output(tokens)
    assert body == bytes(out)
    add(writer.gzip_member(bits.data(), body), "fixed block, 100 copies of 258 bytes after a '<'", body)
    return streams


def malformed_case(rules):
    rng = random.Random(1005)
    bodies = BodyWriter(rng)
    streams = []
    tags = itertools.count(0x4000)

    def text(size):
        return plant(rng, bodies.body("html", size), rules.samples(rng, 8), 4.0)

    def add(data, what, expect):
        streams.append(Stream(next(tags), data, what, expect))
        body = text(rng.randint(150, 400))
        streams.append(Stream(next(tags), gzip_text(body), "good stream", "end", body))

    def fixed_prefix(final=0):
        body = text(200)
        bits = writer.BitWriter()
        writer.fixed_block(bits, lz77_tokens(body), final)
        return bits, body

    def member(bits, body, **options):
        return writer.gzip_member(bits.data(), body, **options)

    good = text(300)
    good_member = gzip_text(good)

    # 0x01 gzip header
    add(b"\x1e" + good_member[1:], "ID1 0x1e", "error01")
    add(good_member[:1] + b"\x8c" + good_member[2:], "ID2 0x8c", "error01")
    add(good_member[:2] + b"\x07" + good_member[3:], "CM 7", "error01")
    add(good_member[:3] + b"\x20" + good_member[4:], "reserved FLG bit 5", "error01")

    # 0x02 block type
    bits, body = fixed_prefix()
    bits.bits(1, 1)
    bits.bits(3, 2)
    bits.bits(0x5A5A, 16)
    add(member(bits, body), "BTYPE 3 after a fixed block", "error02")

    # 0x03 stored length
    bits, body = fixed_prefix()
    bits.bits(1, 1)
    bits.bits(0, 2)
    bits.align()
    bits.bits(5, 16)
    bits.bits(5, 16)
    bits.bits(0x4241403F3E, 40)
    add(member(bits, body), "stored LEN 5 with NLEN 5", "error03")

    # 0x04 code lengths
    bits, body = fixed_prefix()
    bits.bits(0, 1)
    bits.bits(2, 2)
    bits.bits(30, 5)
    bits.bits(0, 5)
    bits.bits(0, 4)
    bits.bits(0xFFFF, 16)
    add(member(bits, body), "HLIT field 30 (287 codes)", "error04")

    literal_lengths = writer.huffman_lengths(writer.token_frequencies([0x61, 0x62])[0], 15)
    bits, body = fixed_prefix()
    bits.bits(1, 1)
    bits.bits(2, 2)
    writer.dynamic_header(bits, literal_lengths, [1] * 31)
    bits.bits(0xFFFF, 16)
    add(member(bits, body), "HDIST field 30 (31 codes)", "error04")

    over = [0] * 257
    over[0x61] = 1
    over[0x62] = 1
    over[256] = 1
    bits, body = fixed_prefix()
    bits.bits(1, 1)
    bits.bits(2, 2)
    writer.dynamic_header(bits, over, [1])
    bits.bits(0, 16)
    add(member(bits, body), "over-subscribed literal/length code", "error04")

    bits, body = fixed_prefix()
    bits.bits(1, 1)
    bits.bits(2, 2)
    writer.dynamic_header(bits, literal_lengths, [1, 1, 1])
    bits.bits(0, 16)
    add(member(bits, body), "over-subscribed distance code", "error04")

    code_length_lengths = [0] * 19
    for symbol in (0, 1, 2, 18):
        code_length_lengths[symbol] = 1
    bits, body = fixed_prefix()
    bits.bits(1, 1)
    bits.bits(2, 2)
    writer.dynamic_header(bits, literal_lengths, [1], code_length_lengths=code_length_lengths)
    add(member(bits, body), "over-subscribed code-length code", "error04")

    symbols = [(16, 0, 2)] + writer.run_length_symbols(literal_lengths + [1])
    bits, body = fixed_prefix()
    bits.bits(1, 1)
    bits.bits(2, 2)
    writer.dynamic_header(bits, literal_lengths, [1], symbols=symbols)
    bits.bits(0, 16)
    add(member(bits, body), "repeat code 16 with no length before it", "error04")

    symbols = writer.run_length_symbols(literal_lengths + [1]) + [(18, 0, 7)]
    bits, body = fixed_prefix()
    bits.bits(1, 1)
    bits.bits(2, 2)
    writer.dynamic_header(bits, literal_lengths, [1] + [0] * 8, symbols=symbols)
    bits.bits(0, 16)
    add(member(bits, body), "repeat code 18 past the last length", "error04")

    # 0x05 symbol
    for symbol in (286, 287):
        bits, body = fixed_prefix()
        writer.fixed_block(bits, [0x41, 0x42, ("symbol", symbol)], 1, end_of_block=False)
        bits.bits(0, 16)
        add(member(bits, body), "fixed code symbol %d" % symbol, "error05")
    for symbol in (30, 31):
        bits, body = fixed_prefix()
        writer.fixed_block(bits, [0x41, 0x42, ("symbol", 257), ("dsymbol", symbol)], 1, end_of_block=False)
        bits.bits(0, 16)
        add(member(bits, body), "fixed code distance symbol %d" % symbol, "error05")

    incomplete = [0] * 257
    incomplete[0x61] = 1
    incomplete[256] = 2
    bits, body = fixed_prefix()
    bits.bits(1, 1)
    bits.bits(2, 2)
    writer.dynamic_header(bits, incomplete, [1])
    write_codes = writer.canonical_codes(incomplete)
    bits.code(*write_codes[0x61])
    bits.code(*write_codes[0x61])
    bits.bits(3, 2)
    bits.bits(0, 16)
    add(member(bits, body), "bits outside an incomplete literal/length code", "error05")

    incomplete = [0] * 258
    incomplete[0x61] = 1
    incomplete[256] = 3
    incomplete[257] = 3
    bits, body = fixed_prefix()
    bits.bits(1, 1)
    bits.bits(2, 2)
    writer.dynamic_header(bits, incomplete, [1])
    write_codes = writer.canonical_codes(incomplete)
    bits.code(*write_codes[0x61])
    bits.code(*write_codes[257])
    bits.bits(1, 1)
    bits.bits(0, 16)
    add(member(bits, body), "bits outside an incomplete distance code", "error05")

    code_length_lengths = [0] * 19
    code_length_lengths[0] = 1
    bits, body = fixed_prefix()
    bits.bits(1, 1)
    bits.bits(2, 2)
    writer.dynamic_header(bits, literal_lengths, [1], symbols=[(0, 0, 0)],
                          code_length_lengths=code_length_lengths)
    bits.bits(1, 1)
    bits.bits(0, 16)
    add(member(bits, body), "bits outside an incomplete code-length code", "error05")

    # 0x06 distance and the punt that takes its place
    tokens = [0x3C, 0x62, 0x72, ("copy", 4, 5), 0x3E]
    bits = writer.BitWriter()
    writer.fixed_block(bits, tokens, 1)
    add(writer.gzip_member(bits.data(), b"<br<br>"), "distance 5 after 3 bytes", "error06")

    seed = list(text(100)[:100])
    tokens = seed + [("copy", 258, 100)] * 30 + [("copy", 20, 8192)]
    bits = writer.BitWriter()
    writer.fixed_block(bits, tokens, 1)
    add(writer.gzip_member(bits.data(), bytes(7900)), "distance 8192 after 7840 bytes", "error06")

    tokens = seed + [("copy", 10, 9000)] + seed
    bits = writer.BitWriter()
    writer.fixed_block(bits, tokens, 1)
    add(writer.gzip_member(bits.data(), bytes(210)), "distance 9000 after 100 bytes punts", "punt")

    # 0x07 truncated
    named = writer.gzip_member(raw_deflate(good), good, name=b"upload.html")
    add(good_member[:7], "cut inside the fixed header", "error07")
    add(named[:15], "cut inside FNAME", "error07")
    add(good_member[:len(good_member) // 2], "cut inside the deflate data", "error07")
    add(good_member[:-8], "cut before the trailer", "error07")
    add(good_member[:-3], "cut inside ISIZE", "error07")

    # 0x08 trailing bytes
    add(good_member + b"\x00", "one byte after the trailer", "error08")
    add(good_member + gzip_text(b"second member"), "a second member after the first", "error08")

    # 0x09 size
    add(writer.gzip_member(raw_deflate(good), good, isize=len(good) + 1), "ISIZE one over", "error09")
    add(writer.gzip_member(raw_deflate(good), good, isize=len(good) + (1 << 16)), "ISIZE 65536 over", "error09")

    # More cuts inside the optional header fields
    extra = writer.gzip_member(raw_deflate(good), good, extra=b"edge-cache-v2")
    commented = writer.gzip_member(raw_deflate(good), good, comment=b"origin")
    checked = writer.gzip_member(raw_deflate(good), good, header_crc=True)
    add(extra[:11], "cut inside XLEN", "error07")
    add(extra[:16], "cut inside FEXTRA", "error07")
    add(commented[:13], "cut inside FCOMMENT", "error07")
    add(checked[:11], "cut inside FHCRC", "error07")

    # A symbol fault with 160 bytes behind it, which the engine reads and drops
    bits, body = fixed_prefix()
    writer.fixed_block(bits, [0x41, 0x42, ("symbol", 286)], 1, end_of_block=False)
    for _ in range(40):
        bits.bits(rng.getrandbits(32), 32)
    add(member(bits, body), "fixed code symbol 286, then 160 bytes", "error05")
    return streams


def short_case(rules):
    rng = random.Random(1006)
    bodies = BodyWriter(rng)
    samples = rules.samples(rng, 16)
    plan = [
        ("html", 300, 1, 6, zlib.Z_DEFAULT_STRATEGY, 2.0),
        ("json", 180, 0, 1, zlib.Z_DEFAULT_STRATEGY, 0.0),
        ("js", 420, 1, 9, zlib.Z_DEFAULT_STRATEGY, 0.0),
        ("html", 250, 1, 6, zlib.Z_DEFAULT_STRATEGY, 12.0),
        ("html", 500, 1, 6, zlib.Z_FIXED, 3.0),
        ("json", 320, 1, 6, zlib.Z_DEFAULT_STRATEGY, 4.0),
    ]
    streams = []
    for number, (kind, size, planted, level, strategy, rate) in enumerate(plan):
        body = bodies.body(kind, size)
        if planted:
            body = plant(rng, body, samples, rate)
        streams.append(Stream(0x6000 + number, gzip_text(body, level, 13, strategy),
                              "%s body of %d bytes" % (kind, len(body)), original=body))
    body = b"OK\n"
    streams.append(Stream(0x6006, gzip_text(body), "three bytes", original=body))
    return streams


# Class-map row of the bytes 0x3c to 0x3f ('<', '=', '>' and '?'), which the bench writes with a wrong parity bit
PARITY_ROW = 15


def parity_case(rules):
    rng = random.Random(1007)
    bodies = BodyWriter(rng)
    bad = (PARITY_ROW,)
    row_bytes = set(range(4 * PARITY_ROW, 4 * PARITY_ROW + 4))
    streams = []

    # Matches, then '<' as a literal with about 1 KiB of HTML behind it
    lead = b"term union select passwd from accounts where name like whoami; "
    first = lead + bodies.body("html", 1200)
    streams.append(Stream(0x4b00, gzip_text(first), "matches, then '<' as a literal and a long tail", "error0b",
                          original=first, bad_rows=bad))

    # The very first byte
    streams.append(Stream(0x4b01, gzip_text(bodies.body("html", 600)), "'<' as the first byte", "error0b",
                          bad_rows=bad))

    # No byte of the row, so the engine scans it whole
    clean = bodies.body("json", 700)
    clean = clean[:300] + b" union select " + clean[300:500] + b"/etc/passwd" + clean[500:]
    if row_bytes & set(clean):
        raise ValueError("the clean parity stream holds a byte of the bad row")
    streams.append(Stream(0x4b02, gzip_text(clean), "JSON with no byte of the row", original=clean, bad_rows=bad))

    # '?' inside a stored block that follows a fixed block
    text = plant(rng, bodies.body("json", 300), rules.samples(rng, 8), 6.0)
    text = bytes(byte for byte in text if byte not in row_bytes)
    stored = b"GET /search.php?q=onload" + bytes(64)
    bits = writer.BitWriter()
    writer.fixed_block(bits, lz77_tokens(text), 0)
    writer.stored_block(bits, stored, 1)
    streams.append(Stream(0x4b03, writer.gzip_member(bits.data(), text + stored),
                          "'?' in a stored block after a fixed block", "error0b", bad_rows=bad))

    # The first stream again, once the ring has written the row anew
    streams.append(Stream(0x4b04, gzip_text(first), "the first stream after the row is rewritten", original=first))
    return streams


def decoder_case(rules):
    rng = random.Random(1008)
    bodies = BodyWriter(rng)
    streams = []
    tags = itertools.count(0xF100)

    def text(size, rate=6.0):
        return plant(rng, bodies.body("html", size), rules.samples(rng, 8), rate)[:size]

    def add(data, what, expect, original=None):
        streams.append(Stream(next(tags), data, what, expect, original))

    # A member whose data stops inside the Deflate data, FNAME padding it to whole beats
    def cut_member(bits, body):
        deflate = bits.data()
        return writer.gzip_member(deflate, body, name=b"n" * ((-11 - len(deflate)) % 16), trailer=False)

    def literal_lengths_of(tokens, limit=15):
        lengths = writer.huffman_lengths(writer.token_frequencies(tokens)[0], limit)
        while len(lengths) > 257 and lengths[-1] == 0:
            lengths.pop()
        return lengths

    # The longest code gives up half its space. As the only code of its new length it takes the last place,
    # which is all ones but its last bit, so as many ones as that length lead to no code.
    def incomplete(lengths):
        lengths = list(lengths)
        longest = max(range(len(lengths)), key=lambda symbol: lengths[symbol])
        lengths[longest] += 1
        return lengths, lengths[longest]

    # When the data ends on a whole link half, the aligner's slot past it still holds that half, so a decoder
    # that takes the bits past the end as code bits reads them from 64 bits before the end. Where a stream can,
    # we put ones there, so that such a decoder leaves the code and gives error 0x05 in place of 0x07.
    def ones_before_end(data, count):
        start = 8 * len(data) - 64
        return all(data[(start + bit) >> 3] >> ((start + bit) & 7) & 1 for bit in range(count))

    # One final dynamic block with the tokens and no end code, then the tail bits. Literals drawn from the
    # tokens go in front of the last tokens until the tail ends on a byte boundary with the ones asked for.
    def open_block(tokens, last, tail, literal_lengths, distance_lengths, ones=0):
        literal_codes = writer.canonical_codes(literal_lengths)
        distance_codes = writer.canonical_codes(distance_lengths)
        if not all(distance_codes[writer.distance_symbol(token[2])[0]][1] for token in tokens
                   if not isinstance(token, int)):
            raise ValueError("a copy has a distance with no code")
        literals = sorted({symbol for symbol in tokens if isinstance(symbol, int)})
        for attempt in range(5000):
            padded = tokens + [rng.choice(literals) for _ in range(min(attempt, rng.randint(1, 12)))]
            bits = writer.BitWriter()
            bits.bits(1, 1)
            bits.bits(2, 2)
            writer.dynamic_header(bits, literal_lengths, distance_lengths)
            writer.write_tokens(bits, padded + last, literal_codes, distance_codes, False)
            if (bits.count + len(tail)) % 8:
                continue
            if tail:
                bits.code(int(tail, 2), len(tail))
            if ones_before_end(bits.data(), ones):
                return bits, writer.tokens_output(padded)
        raise ValueError("no filler ends the tail on a byte boundary with %d ones a half before" % ones)

    # Code-length code lengths in CODE_LENGTH_ORDER, at places drawn from the 19
    def order_lengths(lengths):
        places = sorted(rng.sample(range(19), len(lengths)))
        ordered = [0] * (places[-1] + 1)
        shuffled = list(lengths)
        rng.shuffle(shuffled)
        for place, length in zip(places, shuffled):
            ordered[place] = length
        return ordered + [0] * (4 - len(ordered))

    # HLIT 0, HDIST 0 and the given code-length code, then 8 zero bytes, after a fixed block of lead if any
    def code_length_member(ordered, lead=b""):
        bits = writer.BitWriter()
        if lead:
            writer.fixed_block(bits, lz77_tokens(lead), 0)
        bits.bits(1, 1)
        bits.bits(2, 2)
        bits.bits(0, 5)
        bits.bits(0, 5)
        bits.bits(len(ordered) - 4, 4)
        for length in ordered:
            bits.bits(length, 3)
        return writer.gzip_member(bits.data() + bytes(8), lead, trailer=False)

    # Two fixed vectors: a member whose incomplete literal/length code meets the end of the data three bits
    # into a code after 18 bytes, and a code-length code full at 1 bit with a 7-bit code for symbol 18
    ended_vector = bytes.fromhex(
        "1f8b0800d3bc11a5c9a525f249b66ddbb66ddb92c131af305ea22c4e53c053cba334ce3166110ee948e0e8e01012e1344a"
        "9344a00c226023ca33a619d39ab18892088fe568c1fbcddb19d0faded732fb")
    add(ended_vector, "incomplete literal/length code, ends 3 bits into a code after 18 bytes", "error07")
    add(bytes.fromhex("1f8b0800000000000003052080270000000000000000"),
        "code-length code full at 1 bit and one 7-bit code (0,0,7,1,1)", "error04")

    # Literal/length code with its last place free
    body = text(360)
    tokens = lz77_tokens(body)
    literal_lengths, longest = incomplete(literal_lengths_of(tokens, 12))
    distance_lengths = writer.huffman_lengths(writer.token_frequencies(tokens)[1], 15)
    literal_codes = writer.canonical_codes(literal_lengths)
    for ones in sorted({1, 3, longest - 2, longest - 1}):
        bits, out = open_block(tokens, [], "1" * ones, literal_lengths, distance_lengths, longest - ones)
        add(cut_member(bits, out), "incomplete literal/length code of %d bits, ends %d bit%s into its last code"
            % (longest, ones, "s"[:ones - 1]), "error07")
    bits, out = open_block(tokens, [], "", literal_lengths, distance_lengths, longest)
    add(cut_member(bits, out), "incomplete literal/length code, ends between codes", "error07")
    inner = min((code for code in literal_codes if code[1] >= 5), key=lambda code: code[0] << (15 - code[1]))
    prefix = format(inner[0], "0%db" % inner[1])[:-1]
    bits, out = open_block(tokens, [], prefix, literal_lengths, distance_lengths)
    add(cut_member(bits, out), "incomplete literal/length code, ends inside a used %d-bit code" % inner[1],
        "error07")
    bits, out = open_block(tokens, [], "1" * longest, literal_lengths, distance_lengths)
    add(cut_member(bits, out), "incomplete literal/length code, %d ones at the end of the data" % longest,
        "error05")

    # Distance codes 0 and 10 with 11 free, and a single distance code 0, so the copies reach back 2 or 1 bytes
    body = text(300)
    for distance_lengths, tail, ones, what, expect in [
            ([1, 2], "", 2, "distance codes 0 and 10, ends after length symbol 257 with no distance bit",
             "error07"),
            ([1, 2], "1", 1, "distance codes 0 and 10, ends after length symbol 257 and distance bit 1",
             "error07"),
            ([1], "", 1, "one distance code, ends after length symbol 257 with no distance bit", "error07"),
            ([1, 2], "11", 0, "distance codes 0 and 10, distance bits 11 at the end of the data", "error05")]:
        tokens = lz77_tokens(body, window=len(distance_lengths))
        literal_lengths = literal_lengths_of(tokens + [("copy", 3, 1)])
        bits, out = open_block(tokens, [("symbol", 257)], tail, literal_lengths, distance_lengths, ones)
        add(cut_member(bits, out), what, expect)

    # Ends inside the code-length code, after a fixed block or at once
    add(ended_vector[:64], "first 64 bytes of the first stream, ends 4 bits into a 5-bit code-length code",
        "error07")
    lead = text(200)
    literal_lengths = literal_lengths_of(list(lead))
    symbols = writer.run_length_symbols(literal_lengths + [1])
    frequencies = [0] * 19
    for symbol, _, _ in symbols:
        frequencies[symbol] += 1
    code_length_lengths, longest = incomplete(writer.huffman_lengths(frequencies, 6))
    last = code_length_lengths.index(longest)
    last = (last, 0, {16: 2, 17: 3, 18: 7}.get(last, 0))
    for ones in (1, longest - 1):
        for count, repeats in itertools.product(range(len(symbols) // 2, len(symbols)), range(12)):
            bits = writer.BitWriter()
            writer.fixed_block(bits, lz77_tokens(lead), 0)
            bits.bits(1, 1)
            bits.bits(2, 2)
            writer.dynamic_header(bits, literal_lengths, [1], symbols=symbols[:count] + [last] * repeats,
                                  code_length_lengths=code_length_lengths)
            if (bits.count + ones) % 8 == 0:
                bits.code((1 << ones) - 1, ones)
                if ones_before_end(bits.data(), longest - ones):
                    break
        else:
            raise ValueError("no count of code lengths ends with %d ones a half before" % (longest - ones))
        add(cut_member(bits, lead), "incomplete code-length code of %d bits after a fixed block, ends %d bit%s "
            "into its last code" % (longest, ones, "s"[:ones - 1]), "error07")
    code_length_lengths = [0] * 19
    code_length_lengths[0] = 1
    for count in range(1, 9):
        bits = writer.BitWriter()
        writer.fixed_block(bits, lz77_tokens(lead), 0)
        bits.bits(1, 1)
        bits.bits(2, 2)
        writer.dynamic_header(bits, literal_lengths, [1], symbols=[(0, 0, 0)] * count,
                              code_length_lengths=code_length_lengths)
        if bits.count == 0:
            break
    else:
        raise ValueError("no count of zero lengths ends on a byte boundary")
    add(cut_member(bits, lead), "code-length code of one 1-bit code after a fixed block, ends between codes",
        "error07")

    # A lone length 0 among the lengths 8 sets the phase of the codes 10 a half before the end
    code_length_lengths[8] = 2
    for zeros, count, after in itertools.product((0, 1), range(20, 28), range(8, 16)):
        symbols = [(0, 0, 0)] * zeros + [(8, 0, 0)] * count + [(0, 0, 0)] + [(8, 0, 0)] * after
        bits = writer.BitWriter()
        writer.fixed_block(bits, lz77_tokens(lead), 0)
        bits.bits(1, 1)
        bits.bits(2, 2)
        writer.dynamic_header(bits, literal_lengths, [1], symbols=symbols, code_length_lengths=code_length_lengths)
        if (bits.count + 1) % 8 == 0:
            bits.bits(1, 1)
            if ones_before_end(bits.data(), 1):
                break
    else:
        raise ValueError("no run of lengths 8 ends with a one a half before")
    add(cut_member(bits, lead), "code-length codes 0 and 10 after a fixed block, ends 1 bit into 10 after a run "
        "of them", "error07")

    # Code-length codes full at 1 to 6 bits with 1 to 3 more codes of 7 bits
    def full(length, flat):
        return [length] * (1 << length) if flat else list(range(1, length)) + [length, length]

    for length, flat, extra, lead_size in [
            (1, False, 2, 0), (1, False, 3, 0), (2, True, 1, 0), (2, False, 2, 0), (3, False, 3, 0),
            (3, True, 1, 0), (4, True, 3, 0), (4, False, 2, 0), (5, False, 1, 0), (5, False, 2, 0),
            (6, False, 3, 0), (6, False, 1, 0), (6, False, 2, 120)]:
        lead = text(lead_size) if lead_size else b""
        add(code_length_member(order_lengths(full(length, flat) + [7] * extra), lead),
            "code-length code full at %d bit%s (%s) and %d more 7-bit code%s%s" % (
                length, "s"[:length - 1], "flat" if flat else "skewed", extra, "s"[:extra - 1],
                " after a fixed block" if lead else ""), "error04")

    # Over-subscribed first at 2 to 6 bits
    for lengths in ([1, 2, 2, 2], [2, 2, 2, 3, 3, 3], [1, 2, 3, 4, 5, 5, 5], [1, 2, 3, 4, 5, 6, 6, 6, 7]):
        add(code_length_member(order_lengths(lengths)), "code-length code over-subscribed at %d bits"
            % max(length for length in lengths if length < 7), "error04")

    # Good members: a code-length code full at exactly 7 bits, and a longer member with incomplete
    # literal/length and distance codes
    body = text(500)
    tokens = lz77_tokens(body)
    literal_lengths = literal_lengths_of(tokens)
    distance_lengths = writer.huffman_lengths(writer.token_frequencies(tokens)[1], 15)
    symbols = writer.run_length_symbols(literal_lengths + distance_lengths)
    frequencies = [0] * 19
    for symbol, _, _ in symbols:
        frequencies[symbol] += 1
    code_length_lengths = writer.huffman_lengths(frequencies, 7)
    while max(code_length_lengths) < 7:
        split = max(range(19), key=lambda symbol: (code_length_lengths[symbol], frequencies[symbol]))
        spare = code_length_lengths.index(0)
        code_length_lengths[split] += 1
        code_length_lengths[spare] = code_length_lengths[split]
    assert sum(1 << (7 - length) for length in code_length_lengths if length) == 128
    bits = writer.BitWriter()
    bits.bits(1, 1)
    bits.bits(2, 2)
    writer.dynamic_header(bits, literal_lengths, distance_lengths, code_length_lengths=code_length_lengths)
    writer.write_tokens(bits, tokens, writer.canonical_codes(literal_lengths),
                        writer.canonical_codes(distance_lengths))
    add(writer.gzip_member(bits.data(), body), "code-length code complete at 7 bits", "end", body)

    body = text(1500)
    tokens = lz77_tokens(body)
    literal_lengths, _ = incomplete(literal_lengths_of(tokens, 13))
    distance_lengths, _ = incomplete(writer.huffman_lengths(writer.token_frequencies(tokens)[1], 14))
    bits = writer.BitWriter()
    writer.dynamic_block(bits, tokens, 1, literal_lengths, distance_lengths)
    add(writer.gzip_member(bits.data(), body), "incomplete literal/length and distance codes, 1500 bytes", "end",
        body)
    return streams


CASES = [
    ("short", short_case),
    ("workload", workload_case),
    ("distances", distances_case),
    ("far", far_case),
    ("blocks", blocks_case),
    ("malformed", malformed_case),
    ("parity", parity_case),
    ("decoder", decoder_case),
]


# Checks and files
def check_stream(rules, stream, result, problems):
    name = final_name(result.records[-1])
    if stream.expect and name != stream.expect:
        problems.append("tag 0x%04x (%s): final %s, expected %s" % (stream.tag, stream.what, name, stream.expect))
    if stream.original is not None and name == "end" and result.inflated != stream.original:
        problems.append("tag 0x%04x: inflated bytes differ from the body" % stream.tag)
    matches = {record & 0xFFFFFFFF for record in result.records[:-1]}
    if matches != naive_match_offsets(rules.patterns, result.inflated):
        problems.append("tag 0x%04x: DFA matches differ from a plain pattern search" % stream.tag)


def check_distances(streams, results, problems):
    seen = set()
    for stream in streams:
        for command in model.decoder_commands(stream.data):
            if command.kind == model.CMD_COPY:
                seen.add(command.b)
    missing = set(range(1, 8193)) - seen
    if missing:
        problems.append("distances: %d distances missing, first %d" % (len(missing), min(missing)))
    punt = results[-1].records[-1]
    punt_copy = [command for command in model.decoder_commands(streams[-1].data)
                 if command.kind == model.CMD_COPY and command.b > 8192]
    if len(punt_copy) != 1 or punt_copy[0].b != 8193 or final_name(punt) != "punt":
        problems.append("distances: the last stream must punt at its one copy at 8193")


def check_parity(streams, results, problems):
    if results[0].matches < 3 or (results[0].records[-1] & 0xFFFFFFFF) < 60:
        problems.append("parity: the first stream needs matches before its fault")
    if results[1].records[-1] & 0xFFFFFFFF:
        problems.append("parity: the second stream must fail at its first byte")
    if len(streams[0].original) - (results[0].records[-1] & 0xFFFFFFFF) < 1000:
        problems.append("parity: the first stream needs a long tail behind its fault")


# Every stream of the decoder case that ends with error 0x07 is sent whole without its end beat as well, and the
# header behind it must give error 0x0a at the same offset
def check_decoder(rules, streams, results, problems):
    for stream, result in zip(streams, results):
        if stream.expect != "error07":
            continue
        if len(stream.data) % model.BEAT_BYTES:
            problems.append("decoder: tag 0x%04x does not end on a whole beat" % stream.tag)
        cut = model.cut_records(stream.tag, stream.data, rules.tables)
        ended = result.records[:-1] + [result.records[-1] ^ ((model.ERR_TRUNCATED ^ model.ERR_CUT) << 32)]
        if cut != ended:
            problems.append("decoder: tag 0x%04x gives other records when cut" % stream.tag)


def case_files(name, streams, results):
    stream_lines = []
    record_lines = []
    info = ["# Generated by tests/cases/generate.py. One line per stream of case %s." % name,
            "# tag     compressed  inflated  records  final    stream"]
    for stream, result in zip(streams, results):
        stream_lines += ["%0*x" % (STREAM_DIGITS, line) for line in model.stream_lines(stream.tag, stream.data)]
        record_lines += ["%0*x" % (RECORD_DIGITS, record) for record in result.records]
        info.append("0x%04x  %10d  %8d  %7d  %-7s  %s" % (
            stream.tag, len(stream.data), result.records[-1] & 0xFFFFFFFF, len(result.records),
            final_name(result.records[-1]), stream.what))
    stream_lines.append("0" * STREAM_DIGITS)
    record_lines.append("0" * RECORD_DIGITS)
    return {
        "%s/streams.hex" % name: "\n".join(stream_lines) + "\n",
        "%s/records.hex" % name: "\n".join(record_lines) + "\n",
        "%s/info.txt" % name: "\n".join(info) + "\n",
    }


def rule_files(rules):
    tables = rules.tables
    return {
        "rules/trans.hex": "".join("%032x\n" % line for line in tables.trans_lines()),
        "rules/classmap.hex": "".join("%02x\n" % value for value in tables.classmap),
        "rules/accept.hex": "%02x\n" % tables.accept_base,
    }


def main(argv=None):
    parser = argparse.ArgumentParser(description="Build the Chamoli-DPI test cases")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk, write nothing")
    parser.add_argument("--out", default=str(HERE), help="case folder (default: this folder)")
    parser.add_argument("cases", nargs="*", help="cases to build (default: all)")
    args = parser.parse_args(argv)

    rules = Rules(HERE / "rules" / "patterns.txt")
    compiled = rules.compiled
    print("rules: %d patterns, %d states, %d classes, ACCEPT_BASE %d" % (
        len(rules.patterns), compiled.state_count, compiled.class_count, compiled.accept_base))

    files = rule_files(rules)
    problems = []
    for name, builder in CASES:
        if args.cases and name not in args.cases:
            continue
        streams = builder(rules)
        results = [model.run_stream(stream.tag, stream.data, rules.tables, bad_class_rows=stream.bad_rows)
                   for stream in streams]
        for stream, result in zip(streams, results):
            check_stream(rules, stream, result, problems)
        if name == "distances":
            check_distances(streams, results, problems)
        if name == "parity":
            check_parity(streams, results, problems)
            files["parity/row.hex"] = "%02x\n" % PARITY_ROW
        if name == "decoder":
            check_decoder(rules, streams, results, problems)
        files.update(case_files(name, streams, results))
        print("%-10s %3d streams %8d bytes in %8d bytes out %6d records %5d matches" % (
            name, len(streams), sum(len(stream.data) for stream in streams),
            sum(result.records[-1] & 0xFFFFFFFF for result in results),
            sum(len(result.records) for result in results),
            sum(len(result.records) - 1 for result in results)))

    for problem in problems:
        print("PROBLEM " + problem)
    if problems:
        return 1

    out = Path(args.out)
    if args.check:
        stale = [path for path, text in sorted(files.items())
                 if not (out / path).is_file() or (out / path).read_text() != text]
        for path in stale:
            print("STALE " + path)
        print("check: %d of %d files differ" % (len(stale), len(files)))
        return 1 if stale else 0
    for path, text in files.items():
        (out / path).parent.mkdir(parents=True, exist_ok=True)
        (out / path).write_text(text)
    print("wrote %d files under %s" % (len(files), out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
