"""Self-test of the reference model against zlib and the committed test vectors."""

import argparse
import gzip
import io
import random
import sys
import zlib
from pathlib import Path

try:
    from . import dpi_model as model
except ImportError:
    import dpi_model as model

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"
STRATEGIES = [zlib.Z_DEFAULT_STRATEGY, zlib.Z_FILTERED, zlib.Z_HUFFMAN_ONLY, zlib.Z_RLE, zlib.Z_FIXED]
WORDS = b"union select alert( the of a and to in is for on that with by <div class= href ../ ; {} ( ) 0 1 42"


class Tally:
    def __init__(self):
        self.runs = 0
        self.failures = []

    def check(self, ok, what):
        self.runs += 1
        if not ok:
            self.failures.append(what)


def sample_inputs(rng):
    words = WORDS.split()
    text = b" ".join(rng.choice(words) for _ in range(12000))
    return [
        ("empty", b""),
        ("one byte", b"x"),
        ("short text", text[:100]),
        ("text 3000", text[:3000]),
        ("text 20000", text[20000:40000]),
        ("random 20000", bytes(rng.randrange(256) for _ in range(20000))),
        ("runs 70000", b"a" * 30000 + text[:10000] + b"\x00" * 30000),
    ]


def flip(data, rng):
    if not data:
        return data
    position = rng.randrange(8 * len(data))
    changed = bytearray(data)
    changed[position >> 3] ^= 1 << (position & 7)
    return bytes(changed)


def test_raw(tally, inputs, rng, corrupt):
    for name, data in inputs:
        full_grid = len(data) <= 20000
        for window_bits in (9, 13, 15):
            for level in (0, 1, 6, 9):
                for strategy in STRATEGIES if full_grid else STRATEGIES[:1]:
                    if not full_grid and level not in (0, 6):
                        continue
                    compressor = zlib.compressobj(level, zlib.DEFLATED, -window_bits, 8, strategy)
                    stream = compressor.compress(data) + compressor.flush()
                    expected = zlib.decompress(stream, -15)
                    if corrupt:
                        stream = flip(stream, rng)
                    out, error = model.inflate_raw(stream)
                    tally.check(out == expected and error is None,
                                "raw %s wbits %d level %d strategy %d" % (name, window_bits, level, strategy))


def test_gzip(tally, inputs, rng, corrupt):
    for name, data in inputs:
        members = [
            ("zlib gzip", zlib.compressobj(6, zlib.DEFLATED, 31)),
            ("zlib gzip 8 KiB", zlib.compressobj(9, zlib.DEFLATED, 29)),
        ]
        streams = [(label, compressor.compress(data) + compressor.flush()) for label, compressor in members]
        streams.append(("gzip module with FNAME", gzip_with_name(data)))
        for label, stream in streams:
            expected = gzip.decompress(stream)
            if corrupt:
                stream = flip(stream, rng)
            commands = model.decoder_commands(stream, tag=1)
            last = commands[-1]
            out = model.inflate_commands(commands)
            tally.check(last.kind == model.CMD_END and last.a == len(expected) and out == expected,
                        "%s of %s" % (label, name))


def gzip_with_name(data):
    buffer = io.BytesIO()
    with gzip.GzipFile(filename="body.html", mode="wb", fileobj=buffer, mtime=0) as handle:
        handle.write(data)
    return buffer.getvalue()


def test_truncation(tally, rng, corrupt, count=12):
    """A stream cut anywhere must give the bytes that zlib gives for the same prefix, then 0x07."""
    words = WORDS.split()
    for number in range(count):
        data = b" ".join(rng.choice(words) for _ in range(rng.randint(5, 150)))
        compressor = zlib.compressobj(rng.choice([0, 1, 6, 9]), zlib.DEFLATED, -15, 8, rng.choice(STRATEGIES))
        stream = compressor.compress(data) + compressor.flush()
        agree = True
        for cut in range(len(stream)):
            expected = zlib.decompressobj(-15).decompress(stream[:cut])
            prefix = flip(stream[:cut], rng) if corrupt else stream[:cut]
            out, error = model.inflate_raw(prefix)
            agree = agree and out == expected and error == model.ERR_TRUNCATED
        tally.check(agree, "truncation of stream %d" % number)


def test_mutations(tally, rng, count=400):
    """Streams with flipped bits that zlib still inflates must inflate the same here."""
    words = WORDS.split()
    agreed = 0
    for number in range(count):
        data = b" ".join(rng.choice(words) for _ in range(rng.randint(10, 600)))
        compressor = zlib.compressobj(rng.choice([1, 6, 9]), zlib.DEFLATED, -15, 8, rng.choice(STRATEGIES))
        stream = compressor.compress(data) + compressor.flush()
        for _ in range(rng.randint(1, 3)):
            stream = flip(stream, rng)
        decompressor = zlib.decompressobj(-15)
        try:
            expected = decompressor.decompress(stream) + decompressor.flush()
        except zlib.error:
            continue
        if not decompressor.eof or decompressor.unused_data:
            continue
        out, error = model.inflate_raw(stream)
        agreed += 1
        tally.check(out == expected and error is None, "mutation %d" % number)
    return agreed


def test_vectors(tally, rng, corrupt):
    """Committed records.hex must be what the model gives for streams.hex now."""
    rules = CASES / "rules"
    try:
        tables = model.Tables.load(rules)
    except (OSError, ValueError) as problem:
        tally.check(False, "tables in %s: %s" % (rules, problem))
        return
    folders = sorted(path.parent for path in CASES.glob("*/streams.hex"))
    tally.check(bool(folders), "no case folders under %s" % CASES)
    for folder in folders:
        streams = model.read_streams(folder / "streams.hex")
        expected = [value for value in model.read_hex(folder / "records.hex")]
        if expected and expected[-1] == 0:
            expected.pop()
        records = []
        for number, (tag, data) in enumerate(streams):
            if corrupt:
                data = flip(data, rng)
            records += model.stream_records(tag, data, tables)
        tally.check(records == expected, "records of case %s" % folder.name)

        # Head scan with a class-map row that never occurs
        tag, data = streams[0]
        plain = model.stream_records(tag, data, tables)
        scanned = model.parity_records(tag, data, tables, {0x3F})
        present = any(byte >> 2 == 0x3F for byte in model.run_stream(tag, data, tables).inflated)
        tally.check(present or plain == scanned, "head scan records of case %s" % folder.name)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Self-test of the reference model")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip a bit in every input before decoding; the test must then fail")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args(argv)

    rng = random.Random(args.seed)
    tally = Tally()
    inputs = sample_inputs(rng)

    test_raw(tally, inputs, rng, args.corrupt)
    print("raw deflate: %d runs" % tally.runs)
    test_gzip(tally, inputs, rng, args.corrupt)
    print("gzip members: %d runs in all" % tally.runs)
    test_truncation(tally, rng, args.corrupt)
    print("truncated streams: %d runs in all" % tally.runs)
    if not args.corrupt:
        agreed = test_mutations(tally, rng)
        tally.check(agreed >= 10, "only %d mutated streams to compare" % agreed)
        print("mutated streams that zlib accepts: %d" % agreed)
    test_vectors(tally, rng, args.corrupt)
    print("test vectors: %d runs in all" % tally.runs)

    for failure in tally.failures[:20]:
        print("FAIL " + failure)
    if tally.failures:
        print("SELFTEST FAIL: %d of %d checks" % (len(tally.failures), tally.runs))
        return 1
    print("SELFTEST PASS: %d checks" % tally.runs)
    return 0


if __name__ == "__main__":
    sys.exit(main())
