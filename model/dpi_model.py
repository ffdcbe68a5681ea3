"""Reference model of the Chamoli-DPI engine and of the cluster's record stream."""

import argparse
import sys
from collections import namedtuple
from pathlib import Path

NUM_STATES = 256
NUM_CLASSES = 32
MAX_DISTANCE = 8192
BEAT_BYTES = 16

# Record kinds
REC_MATCH = 1
REC_END = 2
REC_PUNT = 3
REC_ERROR = 4

# Error codes
ERR_GZIP_HEADER = 0x01
ERR_BLOCK_TYPE = 0x02
ERR_STORED_LEN = 0x03
ERR_CODE_LENGTHS = 0x04
ERR_SYMBOL = 0x05
ERR_DISTANCE = 0x06
ERR_TRUNCATED = 0x07
ERR_TRAILING = 0x08
ERR_ISIZE = 0x09
ERR_CUT = 0x0A
ERR_PARITY = 0x0B

# Decoder command kinds
CMD_START = 0
CMD_LIT = 1
CMD_COPY = 2
CMD_END = 3
CMD_ERROR = 4

# START: a = tag, b = parity. LIT: a = byte. COPY: a = length, b = distance.
# END: a = ISIZE. ERROR: a = code.
Command = namedtuple("Command", "kind a b", defaults=(0, 0))

# Deflate code tables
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


class Fault(Exception):
    def __init__(self, code):
        super().__init__("fault 0x%02x" % code)
        self.code = code


class BitReader:
    def __init__(self, data):
        self.data = bytes(data)
        self.position = 0
        self.limit = len(self.data) * 8

    def remaining(self):
        return self.limit - self.position

    def peek(self, count):
        index = self.position >> 3
        shift = self.position & 7
        chunk = int.from_bytes(self.data[index:index + (shift + count + 7) // 8], "little")
        return (chunk >> shift) & ((1 << count) - 1)

    def read(self, count):
        if count > self.limit - self.position:
            raise Fault(ERR_TRUNCATED)
        value = self.peek(count)
        self.position += count
        return value

    def skip_bytes(self, count):
        if 8 * count > self.limit - self.position:
            raise Fault(ERR_TRUNCATED)
        self.position += 8 * count

    def align(self):
        self.position = (self.position + 7) & ~7


class HuffmanCode:
    """Canonical Huffman code built from code lengths.

    An incomplete code is accepted. The codes fill the 15-bit left-justified
    code space from 0 up to self.used, so a prefix whose left-justified value
    reaches self.used can lead to no code and is an error as soon as it is read.
    """

    def __init__(self, lengths):
        counts = [0] * 16
        for length in lengths:
            counts[length] += 1
        counts[0] = 0
        self.counts = counts
        self.used = sum(counts[length] << (15 - length) for length in range(1, 16))
        if self.used > 1 << 15:
            raise Fault(ERR_CODE_LENGTHS)

        # Canonical first codes
        self.first = [0] * 16
        self.offset = [0] * 16
        code = 0
        index = 0
        for length in range(1, 16):
            code = (code + counts[length - 1]) << 1
            self.first[length] = code
            self.offset[length] = index
            index += counts[length]
        self.symbols = [symbol for length in range(1, 16)
                        for symbol, size in enumerate(lengths) if size == length]

        # Lookup on max_length bits, first bit in bit 0
        self.max_length = max(lengths, default=0)
        self.table = [-1] * (1 << self.max_length)
        next_code = list(self.first)
        for symbol, length in enumerate(lengths):
            if not length:
                continue
            code = next_code[length]
            next_code[length] += 1
            reversed_code = int(format(code, "0%db" % length)[::-1], 2)
            entry = (symbol << 4) | length
            for index in range(reversed_code, len(self.table), 1 << length):
                self.table[index] = entry

    def decode(self, reader):
        if self.max_length and reader.remaining() >= self.max_length:
            entry = self.table[reader.peek(self.max_length)]
            if entry < 0:
                raise Fault(ERR_SYMBOL)
            reader.position += entry & 15
            return entry >> 4
        return self.decode_bitwise(reader)

    def decode_bitwise(self, reader):
        code = 0
        for length in range(16):
            if length:
                code = (code << 1) | reader.read(1)
                index = code - self.first[length]
                if 0 <= index < self.counts[length]:
                    return self.symbols[self.offset[length] + index]
            if code << (15 - length) >= self.used:
                raise Fault(ERR_SYMBOL)
        raise Fault(ERR_SYMBOL)


_fixed_codes = None


def fixed_codes():
    global _fixed_codes
    if _fixed_codes is None:
        _fixed_codes = (HuffmanCode(FIXED_LITERAL_LENGTHS), HuffmanCode(FIXED_DISTANCE_LENGTHS))
    return _fixed_codes


class Inflater:
    """Decoder of one stream, giving the commands of the engine's decoder."""

    def __init__(self, data, ended=True):
        self.reader = BitReader(data)
        self.ended = ended
        self.commands = []
        self.inflated = 0
        self.trailer_isize = None

    def run_member(self):
        try:
            self.header()
            self.blocks()
            self.trailer()
        except Fault as fault:
            code = fault.code
            if code == ERR_TRUNCATED and not self.ended:
                code = ERR_CUT
            self.commands.append(Command(CMD_ERROR, code))
        return self

    def run_raw(self):
        try:
            self.blocks()
        except Fault as fault:
            self.commands.append(Command(CMD_ERROR, fault.code))
        return self

    # gzip header
    def header(self):
        reader = self.reader
        if reader.read(8) != 0x1F:
            raise Fault(ERR_GZIP_HEADER)
        if reader.read(8) != 0x8B:
            raise Fault(ERR_GZIP_HEADER)
        if reader.read(8) != 8:
            raise Fault(ERR_GZIP_HEADER)
        flags = reader.read(8)
        if flags & 0xE0:
            raise Fault(ERR_GZIP_HEADER)
        reader.skip_bytes(6)
        if flags & 0x04:
            reader.skip_bytes(reader.read(16))
        if flags & 0x08:
            while reader.read(8):
                pass
        if flags & 0x10:
            while reader.read(8):
                pass
        if flags & 0x02:
            reader.skip_bytes(2)

    # Deflate blocks
    def blocks(self):
        reader = self.reader
        while True:
            final = reader.read(1)
            block_type = reader.read(2)
            if block_type == 0:
                self.stored_block()
            elif block_type == 1:
                self.coded_block(*fixed_codes())
            elif block_type == 2:
                self.coded_block(*self.dynamic_header())
            else:
                raise Fault(ERR_BLOCK_TYPE)
            if final:
                return

    def stored_block(self):
        reader = self.reader
        reader.align()
        length = reader.read(16)
        complement = reader.read(16)
        if length ^ complement != 0xFFFF:
            raise Fault(ERR_STORED_LEN)
        for _ in range(length):
            self.commands.append(Command(CMD_LIT, reader.read(8)))
            self.inflated += 1

    def dynamic_header(self):
        reader = self.reader
        literal_count = reader.read(5) + 257
        if literal_count > 286:
            raise Fault(ERR_CODE_LENGTHS)
        distance_count = reader.read(5) + 1
        if distance_count > 30:
            raise Fault(ERR_CODE_LENGTHS)
        length_count = reader.read(4) + 4

        code_lengths = [0] * 19
        for symbol in CODE_LENGTH_ORDER[:length_count]:
            code_lengths[symbol] = reader.read(3)
        length_code = HuffmanCode(code_lengths)

        total = literal_count + distance_count
        lengths = []
        while len(lengths) < total:
            symbol = length_code.decode(reader)
            if symbol < 16:
                lengths.append(symbol)
                continue
            if symbol == 16:
                if not lengths:
                    raise Fault(ERR_CODE_LENGTHS)
                value = lengths[-1]
                repeat = 3 + reader.read(2)
            elif symbol == 17:
                value = 0
                repeat = 3 + reader.read(3)
            else:
                value = 0
                repeat = 11 + reader.read(7)
            if len(lengths) + repeat > total:
                raise Fault(ERR_CODE_LENGTHS)
            lengths.extend([value] * repeat)

        literal_code = HuffmanCode(lengths[:literal_count])
        distance_code = HuffmanCode(lengths[literal_count:])
        return literal_code, distance_code

    def coded_block(self, literal_code, distance_code):
        reader = self.reader
        commands = self.commands
        while True:
            symbol = literal_code.decode(reader)
            if symbol < 256:
                commands.append(Command(CMD_LIT, symbol))
                self.inflated += 1
                continue
            if symbol == 256:
                return
            if symbol > 285:
                raise Fault(ERR_SYMBOL)
            index = symbol - 257
            length = LENGTH_BASE[index] + reader.read(LENGTH_EXTRA[index])
            symbol = distance_code.decode(reader)
            if symbol > 29:
                raise Fault(ERR_SYMBOL)
            distance = DIST_BASE[symbol] + reader.read(DIST_EXTRA[symbol])
            commands.append(Command(CMD_COPY, length, distance))
            self.inflated += length

    # gzip trailer
    def trailer(self):
        reader = self.reader
        reader.align()
        reader.read(32)
        isize = reader.read(32)
        self.trailer_isize = isize
        if reader.remaining():
            raise Fault(ERR_TRAILING)
        if not self.ended:
            raise Fault(ERR_CUT)
        self.commands.append(Command(CMD_END, isize))


def decoder_commands(data, tag=0, parity=0, ended=True):
    """Commands that the decoder gives for one stream, START first.

    ended=False models a stream whose end beat never came (a header beat for
    the slot arrived first): every symbol whose bits were delivered is decoded,
    and the stream closes with ERROR 0x0a unless an earlier fault decides.
    """
    inflater = Inflater(data, ended).run_member()
    return [Command(CMD_START, tag & 0xFFFF, parity & 1)] + inflater.commands


def command_sequence(streams, parity=0):
    """Commands for (tag, data) or (tag, data, ended) streams in order, parity toggling."""
    commands = []
    for stream in streams:
        tag, data = stream[0], stream[1]
        ended = stream[2] if len(stream) > 2 else True
        commands.extend(decoder_commands(data, tag, parity, ended))
        parity ^= 1
    return commands


def command_word(command):
    """40-bit cmd_data word of a command."""
    kind, a, b = command
    if kind == CMD_START:
        payload = ((b & 1) << 16) | (a & 0xFFFF)
    elif kind == CMD_LIT:
        payload = a & 0xFF
    elif kind == CMD_COPY:
        payload = ((b & 0xFFFF) << 9) | (a & 0x1FF)
    elif kind == CMD_END:
        payload = a & 0xFFFFFFFF
    elif kind == CMD_ERROR:
        payload = a & 0xFF
    else:
        raise ValueError("unknown command kind %d" % kind)
    return (kind << 37) | payload


def inflate_commands(commands):
    """Bytes that the LIT and COPY commands give, up to the first bad copy."""
    out = bytearray()
    for kind, a, b in commands:
        if kind == CMD_LIT:
            out.append(a)
        elif kind == CMD_COPY:
            if b > len(out):
                break
            start = len(out) - b
            for index in range(a):
                out.append(out[start + index])
    return bytes(out)


def inflate_raw(data):
    """Raw Deflate data to (bytes, error code or None)."""
    inflater = Inflater(data).run_raw()
    error = None
    if inflater.commands and inflater.commands[-1].kind == CMD_ERROR:
        error = inflater.commands[-1].a
    return inflate_commands(inflater.commands), error


# Records
def make_record(kind, tag, state, offset, slot=0):
    return ((kind & 0xF) << 60) | ((slot & 0xF) << 56) | ((tag & 0xFFFF) << 40) \
        | ((state & 0xFF) << 32) | (offset & 0xFFFFFFFF)


def record_fields(record):
    """(kind, slot, tag, state, offset) of a 64-bit record."""
    return ((record >> 60) & 0xF, (record >> 56) & 0xF, (record >> 40) & 0xFFFF,
            (record >> 32) & 0xFF, record & 0xFFFFFFFF)


def set_slot(record, slot):
    return (record & ~(0xF << 56)) | ((slot & 0xF) << 56)


def format_record(record):
    kind, slot, tag, state, offset = record_fields(record)
    name = {REC_MATCH: "match", REC_END: "end", REC_PUNT: "punt", REC_ERROR: "error"}.get(kind, "kind%d" % kind)
    return "%016x %s slot=%d tag=0x%04x state=0x%02x offset=%d" % (record, name, slot, tag, state, offset)


class Tables:
    """DFA tables: TRANS[state][class], CLASS[byte] and ACCEPT_BASE."""

    def __init__(self, trans, classmap, accept_base):
        if len(trans) != NUM_STATES or any(len(row) != NUM_CLASSES for row in trans):
            raise ValueError("transition table must be 256 x 32")
        if len(classmap) != 256:
            raise ValueError("class map must have 256 entries")
        if any(not 0 <= value < NUM_STATES for row in trans for value in row):
            raise ValueError("transition out of range")
        if any(not 0 <= value < NUM_CLASSES for value in classmap):
            raise ValueError("class out of range")
        self.trans = [list(row) for row in trans]
        self.classmap = list(classmap)
        self.accept_base = accept_base

    @classmethod
    def load(cls, directory):
        directory = Path(directory)
        trans_lines = read_hex(directory / "trans.hex")
        classmap = read_hex(directory / "classmap.hex")
        accept = read_hex(directory / "accept.hex")
        if len(trans_lines) != 2 * NUM_STATES or len(classmap) != 256 or len(accept) != 1:
            raise ValueError("%s: table files have the wrong line count" % directory)
        trans = []
        for state in range(NUM_STATES):
            row = []
            for half in range(2):
                line = trans_lines[2 * state + half]
                row.extend((line >> (8 * lane)) & 0xFF for lane in range(16))
            trans.append(row)
        return cls(trans, classmap, accept[0])

    def trans_lines(self):
        """512 words of 128 bits: word 2s + h is half h of row s."""
        lines = []
        for row in self.trans:
            for half in range(2):
                value = 0
                for lane in range(16):
                    value |= row[16 * half + lane] << (8 * lane)
                lines.append(value)
        return lines

    def class_rows(self):
        """64 class-map rows of 21 bits with the even-parity bit 20."""
        rows = []
        for row in range(64):
            value = 0
            for lane in range(4):
                value |= self.classmap[4 * row + lane] << (5 * lane)
            value |= (bin(value).count("1") & 1) << 20
            rows.append(value)
        return rows

    def run(self, data, state=0):
        """States after each byte of data."""
        trans = self.trans
        classmap = self.classmap
        states = []
        for byte in data:
            state = trans[state][classmap[byte]]
            states.append(state)
        return states


def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def records_from_commands(commands, tables, bad_class_rows=()):
    """Records of one stream from its commands (START first), as the back end makes them.

    Commands after the stream's final record are dropped. With bad_class_rows
    (class-map rows read with wrong parity) the copy head scan is followed
    exactly: bytes that a copy moves with their stored tags are never looked
    up in the class map, so only literals and head bytes can give error 0x0b.
    """
    if not commands or commands[0].kind != CMD_START:
        raise ValueError("a stream begins with START")
    tag = commands[0].a
    trans = tables.trans
    classmap = tables.classmap
    accept = tables.accept_base
    bad_rows = frozenset(bad_class_rows)
    out = bytearray()
    tags = bytearray()
    records = []
    state = 0

    def final(kind, state_field=0, offset=None):
        records.append(make_record(kind, tag, state_field, len(out) if offset is None else offset))
        return records

    for kind, a, b in commands[1:]:
        if kind == CMD_LIT:
            if a >> 2 in bad_rows:
                return final(REC_ERROR, ERR_PARITY)
            state = trans[state][classmap[a]]
            if state >= accept:
                records.append(make_record(REC_MATCH, tag, state, len(out)))
            out.append(a)
            tags.append(state)
        elif kind == CMD_COPY:
            length, distance = a, b
            if distance > MAX_DISTANCE:
                return final(REC_PUNT)
            if distance > len(out):
                return final(REC_ERROR, ERR_DISTANCE)
            start = len(out) - distance
            bulk = False
            for index in range(length):
                source = start + index
                byte = out[source]
                if bulk:
                    state = tags[source]
                else:
                    if bad_rows:
                        if byte >> 2 in bad_rows:
                            return final(REC_ERROR, ERR_PARITY)
                        state = trans[state][classmap[byte]]
                        bulk = state == tags[source]
                    else:
                        state = trans[state][classmap[byte]]
                if state >= accept:
                    records.append(make_record(REC_MATCH, tag, state, len(out)))
                out.append(byte)
                tags.append(state)
        elif kind == CMD_END:
            if a != len(out) & 0xFFFFFFFF:
                return final(REC_ERROR, ERR_ISIZE)
            return final(REC_END)
        elif kind == CMD_ERROR:
            return final(REC_ERROR, a)
        elif kind == CMD_START:
            raise ValueError("START inside a stream")
    raise ValueError("stream has no final command")


class StreamResult:
    def __init__(self, tag, data, records, inflated):
        self.tag = tag
        self.data = data
        self.records = records
        self.inflated = inflated

    @property
    def final(self):
        return record_fields(self.records[-1])

    @property
    def matches(self):
        return len(self.records) - 1


def run_stream(tag, data, tables, ended=True, bad_class_rows=()):
    """StreamResult of one stream: records and inflated bytes."""
    inflater = Inflater(data, ended).run_member()
    commands = [Command(CMD_START, tag & 0xFFFF, 0)] + inflater.commands

    records = records_from_commands(commands, tables, bad_class_rows)
    inflated = inflate_commands(commands)[:records_final_offset(records)]
    return StreamResult(tag & 0xFFFF, bytes(data), records, inflated)


def records_final_offset(records):
    return records[-1] & 0xFFFFFFFF


def stream_records(tag, data, tables):
    """Exact records of one stream (slot field 0)."""
    return run_stream(tag, data, tables).records


def cut_records(tag, delivered, tables):
    """Records of a stream cut by a header beat after the bytes in delivered (error 0x0a)."""
    return run_stream(tag, delivered, tables, ended=False).records


def parity_records(tag, data, tables, bad_class_rows):
    """Records of a stream scanned with class-map rows of wrong parity (error 0x0b)."""
    return run_stream(tag, data, tables, bad_class_rows=bad_class_rows).records


def cluster_records(streams, tables):
    """Expected records of each slot for (slot, tag, data) streams, slot field filled.

    Streams of one slot are taken in list order. The cluster may interleave
    the lists of different slots in any order.
    """
    by_slot = {}
    for slot, tag, data in streams:
        by_slot.setdefault(slot, []).extend(set_slot(record, slot)
                                            for record in stream_records(tag, data, tables))
    return by_slot


# Framing
def stream_lines(tag, data):
    """144-bit streams.hex lines of one stream: a header, then 16-byte beats."""
    if not data:
        raise ValueError("a stream carries at least one byte")
    lines = [(1 << 140) | (tag & 0xFFFF)]
    for start in range(0, len(data), BEAT_BYTES):
        chunk = data[start:start + BEAT_BYTES]
        lines.append((2 << 140) | (len(chunk) << 132) | int.from_bytes(chunk, "little"))
    return lines


def read_streams(path):
    """(tag, data) streams back from a streams.hex file."""
    streams = []
    for value in read_hex(path):
        if value == 0:
            break
        kind = value >> 140
        if kind == 1:
            streams.append((value & 0xFFFF, bytearray()))
        elif kind == 2 and streams:
            count = (value >> 132) & 0xFF
            streams[-1][1].extend((value & ((1 << 128) - 1)).to_bytes(16, "little")[:count])
        else:
            raise ValueError("%s: bad line %x" % (path, value))
    return [(tag, bytes(data)) for tag, data in streams]


def link_beats(tag, data):
    """Dispatch-link beats (sop, eop, bytes, data) of one stream, as dispatch splits it."""
    beats = [(1, 0, 0, tag & 0xFFFF)]
    for start in range(0, len(data), BEAT_BYTES):
        chunk = data[start:start + BEAT_BYTES]
        last = start + BEAT_BYTES >= len(data)
        low = int.from_bytes(chunk[:8], "little")
        high = int.from_bytes(chunk[8:], "little")
        if not last:
            beats.append((0, 0, 0, low))
            beats.append((0, 0, 0, high))
        elif len(chunk) <= 8:
            beats.append((0, 1, len(chunk) - 1, low))
        else:
            beats.append((0, 0, 0, low))
            beats.append((0, 1, len(chunk) - 9, high))
    return beats


def main(argv=None):
    parser = argparse.ArgumentParser(description="Chamoli-DPI reference model")
    parser.add_argument("action", choices=["records", "commands"])
    parser.add_argument("files", nargs="+", help="gzip members, one stream each")
    parser.add_argument("--rules", default=str(Path(__file__).resolve().parents[1] / "tests/cases/rules"))
    parser.add_argument("--tag", type=lambda text: int(text, 0), default=0)
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args(argv)

    tables = Tables.load(args.rules) if args.action == "records" else None
    parity = 0
    for number, name in enumerate(args.files):
        data = Path(name).read_bytes()
        tag = args.tag + number
        if args.action == "records":
            for record in stream_records(tag, data, tables):
                print(format_record(record) if args.verbose else "%016x" % record)
        else:
            for command in decoder_commands(data, tag, parity):
                print("%010x" % command_word(command))
            parity ^= 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
