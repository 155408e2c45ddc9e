#!/usr/bin/env python3
# Ardmore-ECS reference model

import argparse
import sys

FIELD_POLYNOMIAL = 0x11D
SHARD_BEATS = 64
BEAT_BYTES = 32
MAX_DATA_SHARDS = 12
MAX_PARITY_SHARDS = 4
STREAMS = 8
FREE_LIST_DEPTH = 32
SECTOR_BEATS = 16
MAX_SECTORS = 8
INDEX_MASK = 0x1FFFF
SEQUENCE_MASK = 0x1FFFF
BASE_MASK = 0xFFFFF
COUNTER_LIMIT = 0xFFFF

OKAY = 0
SLVERR = 2

ID_VALUE = 0x45435331
GEOMETRY_RESET = 0x0408

ADDR_ID = 0x000
ADDR_CONFIG = 0x004
ADDR_STATUS = 0x008
ADDR_TABLE_SELECT = 0x00C
ADDR_FREE_PUSH = 0x010
ADDR_FREE_COUNT = 0x014
ADDR_HDR_ERRORS = 0x018
ADDR_TLAST_ERRORS = 0x01C
ADDR_SEAL_COUNT = 0x020
ADDR_GEOMETRY = 0x040
ADDR_COEFF = 0x200


# Field tables
EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLYNOMIAL
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]
del _value, _power


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("0 has no inverse in GF(2^8)")
    return EXP[255 - LOG[a]]


def gf_pow(a, exponent):
    if a == 0:
        return 1 if exponent == 0 else 0
    return EXP[(LOG[a] * exponent) % 255]


# One translation row per coefficient, so a whole beat multiplies with bytes.translate.
MUL_ROWS = [bytes(gf_mul(c, v) for v in range(256)) for c in range(256)]


def default_table():
    return [[gf_inv((12 + j) ^ i) for i in range(MAX_DATA_SHARDS)]
            for j in range(MAX_PARITY_SHARDS)]


def scale_beat(coefficient, tdata):
    lanes = tdata.to_bytes(BEAT_BYTES, "little")
    return int.from_bytes(lanes.translate(MUL_ROWS[coefficient]), "little")


def beat_lane(tdata, lane):
    return (tdata >> (8 * lane)) & 0xFF


def beat_from_lanes(lanes):
    return int.from_bytes(bytes(lanes), "little")


# Address and record encoding
def beat_address(base, shard, beat):
    return ((base & BASE_MASK) << 10) | ((shard & 0xF) << 6) | (beat & 0x3F)


def split_address(address):
    return (address >> 10) & BASE_MASK, (address >> 6) & 0xF, address & 0x3F


def seal_record(sequence, k, m, stream, index, base):
    logical = ((stream & 0x7) << 17) | (index & INDEX_MASK)
    return ((sequence & SEQUENCE_MASK)
            | ((k & 0xF) << 17)
            | ((m & 0x7) << 21)
            | (logical << 24)
            | ((base & BASE_MASK) << 44))


def split_record(record):
    logical = (record >> 24) & 0xFFFFF
    return {
        "sequence": record & SEQUENCE_MASK,
        "k": (record >> 17) & 0xF,
        "m": (record >> 21) & 0x7,
        "stream": logical >> 17,
        "index": logical & INDEX_MASK,
        "base": (record >> 44) & BASE_MASK,
    }


# Header encoding
def header_beat(stream, sectors, reserved=0):
    field_mask = 0x7 | (0xF << 8)
    return (reserved & ~field_mask & ((1 << 256) - 1)) | (stream & 0x7) | ((sectors & 0xF) << 8)


def parse_header(tdata):
    return tdata & 0x7, (tdata >> 8) & 0xF


def coeff_address(table, slot, shard):
    return ADDR_COEFF + 0x100 * table + 4 * (16 * slot + shard)


def geometry_address(stream):
    return ADDR_GEOMETRY + 4 * stream


def geometry_value(k, m):
    return (k & 0xF) | ((m & 0x7) << 8)


class StreamState:
    def __init__(self):
        self.open = False
        self.opened = 0
        self.index = 0
        self.base = 0
        self.k = 0
        self.m = 0
        self.table = 0
        self.shard = 0
        self.beat = 0
        self.accumulators = []


class EcsModel:
    def __init__(self, num_engines=4):
        if not 2 <= num_engines <= 4:
            raise ValueError("NUM_ENGINES must be 2 to 4")
        self.num_engines = num_engines
        self.events = []
        self.reset_core()

    # Core reset
    def reset_core(self):
        self.tables = [default_table(), default_table()]
        self.table_select = 0
        self.geometry = [GEOMETRY_RESET] * STREAMS
        self.free_list = []
        self.hdr_errors = 0
        self.tlast_errors = 0
        self.sequence = 0
        self.streams = [StreamState() for _ in range(STREAMS)]
        self.pending = []
        self.parse_state = "header"
        self.write_stream = 0
        self.write_remaining = 0
        self.first_beat = True

    # Output views
    @property
    def data_beats(self):
        return [(event[1], event[2]) for event in self.events if event[0] == "D"]

    def parity_beats(self, port):
        return [(event[2], event[3]) for event in self.events
                if event[0] == "P" and event[1] == port]

    @property
    def seals(self):
        return [event[1] for event in self.events if event[0] == "S"]

    def tables_in_use(self):
        mask = 0
        for stream in self.streams:
            if stream.open:
                mask |= 1 << stream.table
        return mask

    def status(self):
        value = self.table_select & 1
        value |= int(not self.free_list) << 1
        value |= int(len(self.free_list) == FREE_LIST_DEPTH) << 2
        value |= self.tables_in_use() << 4
        for number, stream in enumerate(self.streams):
            value |= int(stream.open) << (8 + number)
        return value

    # Register reads
    def read(self, address):
        address &= 0xFFC
        if address == ADDR_ID:
            return OKAY, ID_VALUE
        if address == ADDR_CONFIG:
            return OKAY, self.num_engines
        if address == ADDR_STATUS:
            return OKAY, self.status()
        if address == ADDR_TABLE_SELECT:
            return OKAY, self.table_select
        if address == ADDR_FREE_PUSH:
            # The specification gives no outcome for reading a write-only register. The model answers OKAY with 0.
            return OKAY, 0
        if address == ADDR_FREE_COUNT:
            return OKAY, len(self.free_list)
        if address == ADDR_HDR_ERRORS:
            return OKAY, self.hdr_errors
        if address == ADDR_TLAST_ERRORS:
            return OKAY, self.tlast_errors
        if address == ADDR_SEAL_COUNT:
            return OKAY, self.sequence
        if ADDR_GEOMETRY <= address < ADDR_GEOMETRY + 4 * STREAMS:
            return OKAY, self.geometry[(address - ADDR_GEOMETRY) >> 2]
        coeff = self._coeff_index(address)
        if coeff is not None:
            table, slot, shard = coeff
            return OKAY, self.tables[table][slot][shard]
        return SLVERR, 0

    # Register writes
    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if strobe != 0xF:
            return SLVERR
        if address == ADDR_TABLE_SELECT:
            self.table_select = data & 1
            return OKAY
        if address == ADDR_FREE_PUSH:
            if len(self.free_list) == FREE_LIST_DEPTH:
                return SLVERR
            self.free_list.append(data & BASE_MASK)
            self._drain()
            return OKAY
        if ADDR_GEOMETRY <= address < ADDR_GEOMETRY + 4 * STREAMS:
            k = data & 0xF
            m = (data >> 8) & 0x7
            if k == 0 or k > MAX_DATA_SHARDS or m > MAX_PARITY_SHARDS:
                return SLVERR
            self.geometry[(address - ADDR_GEOMETRY) >> 2] = geometry_value(k, m)
            return OKAY
        coeff = self._coeff_index(address)
        if coeff is not None:
            table, slot, shard = coeff
            if table == self.table_select or self.tables_in_use() & (1 << table):
                return SLVERR
            self.tables[table][slot][shard] = data & 0xFF
            return OKAY
        return SLVERR

    @staticmethod
    def _coeff_index(address):
        if not ADDR_COEFF <= address < ADDR_COEFF + 0x200:
            return None
        offset = address - ADDR_COEFF
        word = (offset & 0xFF) >> 2
        shard = word & 0xF
        if shard >= MAX_DATA_SHARDS:
            return None
        return offset >> 8, word >> 4, shard

    # Ingest parsing
    def ingest(self, tlast, tuser, tdata):
        tlast = bool(tlast)
        tuser = bool(tuser)

        # Leave a run of unmarked beats only at a marked one, whatever their tlast
        if self.parse_state == "hunt":
            if not tuser:
                return
            self.parse_state = "header"

        # Exempt only a run that starts at the first beat after a core reset, because that run is the
        # rest of the interrupted write. A run after a header taken since the reset counts.
        first_beat, self.first_beat = self.first_beat, False

        if self.parse_state == "header":
            if not tuser:
                if not first_beat:
                    self._count_header_error()
                self.parse_state = "hunt"
                return
            stream, sectors = parse_header(tdata)
            if tlast:
                self._count_header_error()
            elif sectors == 0 or sectors > MAX_SECTORS:
                self._count_header_error()
                self.parse_state = "drop"
            else:
                self.write_stream = stream
                self.write_remaining = SECTOR_BEATS * sectors
                self.parse_state = "data"
            return

        if self.parse_state == "drop":
            if tlast:
                self.parse_state = "header"
            return

        self._queue(self.write_stream, tdata)
        self.write_remaining -= 1
        if self.write_remaining == 0:
            if tlast:
                self.parse_state = "header"
            else:
                self._count_tlast_error()
                self.parse_state = "drop"
        elif tlast:
            self._count_tlast_error()
            while self.write_remaining:
                self._queue(self.write_stream, 0)
                self.write_remaining -= 1
            self.parse_state = "header"

    def _count_header_error(self):
        self.hdr_errors = min(self.hdr_errors + 1, COUNTER_LIMIT)

    def _count_tlast_error(self):
        self.tlast_errors = min(self.tlast_errors + 1, COUNTER_LIMIT)

    def ingest_write(self, stream, beats, sectors=None, reserved=0):
        if sectors is None:
            sectors = len(beats) // SECTOR_BEATS
        self.ingest(0, 1, header_beat(stream, sectors, reserved))
        for position, tdata in enumerate(beats):
            self.ingest(position == len(beats) - 1, 0, tdata)

    def _queue(self, stream, tdata):
        self.pending.append((stream, tdata))
        self._drain()

    # Beat issue
    def _drain(self):
        while self.pending:
            number, tdata = self.pending[0]
            stream = self.streams[number]
            if not stream.open:
                if not self.free_list:
                    return
                self._open(number, stream)
            self.pending.pop(0)
            self._issue(number, stream, tdata)

    def _open(self, number, stream):
        geometry = self.geometry[number]
        stream.open = True
        stream.base = self.free_list.pop(0)
        stream.k = geometry & 0xF
        stream.m = (geometry >> 8) & 0x7
        stream.table = self.table_select
        stream.index = stream.opened
        stream.opened = (stream.opened + 1) & INDEX_MASK
        stream.shard = 0
        stream.beat = 0
        stream.accumulators = [[0] * SHARD_BEATS for _ in range(stream.m)]

    def _issue(self, number, stream, tdata):
        self.events.append(("D", beat_address(stream.base, stream.shard, stream.beat), tdata))

        table = self.tables[stream.table]
        for slot in range(stream.m):
            product = scale_beat(table[slot][stream.shard], tdata)
            stream.accumulators[slot][stream.beat] ^= product

        last_shard = stream.shard == stream.k - 1
        if last_shard:
            for slot in range(stream.m):
                address = beat_address(stream.base, stream.k + slot, stream.beat)
                parity = stream.accumulators[slot][stream.beat]
                self.events.append(("P", slot % self.num_engines, address, parity))

        if last_shard and stream.beat == SHARD_BEATS - 1:
            record = seal_record(self.sequence, stream.k, stream.m, number, stream.index, stream.base)
            self.events.append(("S", record))
            self.sequence = (self.sequence + 1) & SEQUENCE_MASK
            stream.open = False
            return

        stream.beat += 1
        if stream.beat == SHARD_BEATS:
            stream.beat = 0
            stream.shard += 1


# Case files
def format_item(item):
    kind = item[0]
    if kind == "#":
        return "#" + (" " + item[1] if item[1] else "")
    if kind == "C":
        return f"C {item[1]:03x} {item[2]:08x}"
    if kind == "I":
        return f"I {int(item[1])} {int(item[2])} {item[3]:064x}"
    if kind == "D":
        return f"D {item[1]:08x} {item[2]:064x}"
    if kind == "P":
        return f"P {item[1]} {item[2]:08x} {item[3]:064x}"
    if kind == "S":
        return f"S {item[1]:016x}"
    raise ValueError(f"unknown item {item!r}")


def parse_item(line):
    line = line.rstrip("\n")
    if not line.strip():
        return None
    if line.startswith("#"):
        return ("#", line[1:].strip())
    fields = line.split()
    kind = fields[0]
    expected_fields = {"C": 3, "I": 4, "D": 3, "P": 4, "S": 2}
    if expected_fields.get(kind) != len(fields):
        raise ValueError(f"malformed case line: {line!r}")
    if kind == "C":
        return ("C", int(fields[1], 16), int(fields[2], 16))
    if kind == "I":
        flags = int(fields[1]), int(fields[2])
        if not set(flags) <= {0, 1}:
            raise ValueError(f"tlast and tuser must be 0 or 1: {line!r}")
        return ("I", *flags, int(fields[3], 16))
    if kind == "D":
        return ("D", int(fields[1], 16), int(fields[2], 16))
    if kind == "P":
        return ("P", int(fields[1]), int(fields[2], 16), int(fields[3], 16))
    return ("S", int(fields[1], 16))


def read_case(path):
    with open(path) as handle:
        return [item for item in map(parse_item, handle) if item is not None]


def expect_case(items, num_engines=4):
    # Replay C and I items, placing the expected D, P and S items after their cause
    model = EcsModel(num_engines)
    result = []
    responses = []
    for item in items:
        if item[0] in "DPS":
            continue
        result.append(item)
        mark = len(model.events)
        if item[0] == "C":
            responses.append((item[1], item[2], model.write(item[1], item[2])))
        elif item[0] == "I":
            model.ingest(item[1], item[2], item[3])
        result.extend(model.events[mark:])
    return result, responses, model


def channels(items):
    ordered = {}
    for item in items:
        if item[0] == "D":
            ordered.setdefault("m_data", []).append(item[1:])
        elif item[0] == "P":
            ordered.setdefault(f"m_par{item[1]}", []).append(item[2:])
        elif item[0] == "S":
            ordered.setdefault("m_seal", []).append(item[1:])
    return ordered


def compare_case(items, num_engines=4):
    # Compare per port and in order, because the testbench checks each port on its own
    expected, _, _ = expect_case(items, num_engines)
    given = channels(items)
    model_view = channels(expected)
    problems = []
    for port in sorted(set(given) | set(model_view)):
        in_case = given.get(port, [])
        in_model = model_view.get(port, [])
        if len(in_case) != len(in_model):
            problems.append(f"{port}: case has {len(in_case)} items, model {len(in_model)}")
        for position, (case_item, model_item) in enumerate(zip(in_case, in_model)):
            if case_item != model_item:
                problems.append(f"{port} item {position}: case {case_item_hex(case_item)}, "
                                f"model {case_item_hex(model_item)}")
                break
    return problems


def case_item_hex(fields):
    if len(fields) == 1:
        return f"{fields[0]:016x}"
    return f"{fields[0]:08x} {fields[1]:064x}"


# Command line
def main(argv=None):
    parser = argparse.ArgumentParser(description="Ardmore-ECS reference model")
    parser.add_argument("--engines", type=int, default=4, help="NUM_ENGINES, 2 to 4")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("table", help="print the reset coefficient table")
    multiply = commands.add_parser("mul", help="multiply two field elements")
    multiply.add_argument("a", type=lambda text: int(text, 16))
    multiply.add_argument("b", type=lambda text: int(text, 16))
    expect = commands.add_parser("expect", help="print a case with the model's expected beats and records")
    expect.add_argument("case")
    check = commands.add_parser("check", help="compare a case's expected beats and records with the model")
    check.add_argument("case")
    arguments = parser.parse_args(argv)

    if arguments.command == "table":
        for slot, row in enumerate(default_table()):
            print(slot, " ".join(f"{value:02x}" for value in row))
        return 0

    if arguments.command == "mul":
        print(f"{gf_mul(arguments.a & 0xFF, arguments.b & 0xFF):02x}")
        return 0

    try:
        items = read_case(arguments.case)
    except (OSError, ValueError) as error:
        print(f"cannot read {arguments.case}: {error}", file=sys.stderr)
        if arguments.command == "check":
            print("CHECK FAIL")
        return 1
    if arguments.command == "expect":
        result, responses, _ = expect_case(items, arguments.engines)
        for item in result:
            print(format_item(item))
        refused = [entry for entry in responses if entry[2] != OKAY]
        for address, data, _ in refused:
            print(f"refused write {address:03x} {data:08x}", file=sys.stderr)
        return 0

    print(f"checking {arguments.case} with NUM_ENGINES = {arguments.engines}")
    problems = compare_case(items, arguments.engines)
    counts = channels(items)
    for port in sorted(counts):
        print(f"  {port}: {len(counts[port])} items")
    for problem in problems:
        print("MISMATCH " + problem)
    print("CHECK FAIL" if problems else "CHECK PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
