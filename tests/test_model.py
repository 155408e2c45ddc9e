#!/usr/bin/env python3
# Reference model known-answer tests

import pathlib
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))
import ecs_model as model
import make_cases

# Reset coefficient table as listed in the interface specification, section Parity
CAUCHY = [
    [0x3d, 0xaa, 0x5d, 0x96, 0xad, 0x9d, 0xdd, 0x98, 0x47, 0xa7, 0x7a, 0xba],
    [0xaa, 0x3d, 0x96, 0x5d, 0x9d, 0xad, 0x98, 0xdd, 0xa7, 0x47, 0xba, 0x7a],
    [0x5d, 0x96, 0x3d, 0xaa, 0xdd, 0x98, 0xad, 0x9d, 0x7a, 0xba, 0x47, 0xa7],
    [0x96, 0x5d, 0xaa, 0x3d, 0x98, 0xdd, 0x9d, 0xad, 0xba, 0x7a, 0xa7, 0x47],
]


def check(actual, expected, what):
    if actual != expected:
        show = (lambda value: hex(value)) if isinstance(expected, int) else repr
        raise AssertionError(f"{what}: got {show(actual)}, expected {show(expected)}")


# Shift-and-add multiply, kept apart from the model's log tables
def direct_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= 0x11D
    return product


def direct_inv(a):
    return next(candidate for candidate in range(1, 256) if direct_mul(a, candidate) == 1)


def make_model(num_engines=4, geometry=None, bases=()):
    ecs = model.EcsModel(num_engines)
    for stream, (k, m) in (geometry or {}).items():
        check(ecs.write(model.geometry_address(stream), model.geometry_value(k, m)), model.OKAY, "geometry write")
    for base in bases:
        check(ecs.write(model.ADDR_FREE_PUSH, base), model.OKAY, "free-list push")
    return ecs


def read(ecs, address):
    response, data = ecs.read(address)
    check(response, model.OKAY, f"read response at {address:#05x}")
    return data


# Field arithmetic
def test_products_typed_in():
    for a, b, product in [(0x57, 0x83, 0x31), (0x02, 0x80, 0x1d), (0xff, 0xff, 0xe2)]:
        check(direct_mul(a, b), product, f"direct {a:#04x} * {b:#04x}")
        check(model.gf_mul(a, b), product, f"model {a:#04x} * {b:#04x}")
        check(model.gf_mul(b, a), product, f"model {b:#04x} * {a:#04x}")


def test_every_product_against_direct_multiply():
    for a in range(256):
        row = model.MUL_ROWS[a]
        for b in range(256):
            if row[b] != direct_mul(a, b):
                raise AssertionError(f"{a:#04x} * {b:#04x}: model {row[b]:#04x}, direct {direct_mul(a, b):#04x}")


def test_inverses():
    for a, inverse in [(0x01, 0x01), (0x02, 0x8e), (0x0c, 0x3d), (0x0d, 0xaa)]:
        check(model.gf_inv(a), inverse, f"inverse of {a:#04x}")
        check(direct_mul(a, inverse), 1, f"{a:#04x} times its inverse")
    for a in range(1, 256):
        check(model.gf_mul(a, model.gf_inv(a)), 1, f"{a:#04x} times model inverse")
    try:
        model.gf_inv(0)
    except ZeroDivisionError:
        return
    raise AssertionError("inverse of 0 did not raise")


def test_default_table_as_specified():
    check(model.default_table(), CAUCHY, "model reset table")
    derived = [[direct_inv((12 + j) ^ i) for i in range(12)] for j in range(4)]
    check(derived, CAUCHY, "Cauchy formula against the typed table")
    ecs = model.EcsModel()
    for table in range(2):
        for slot in range(4):
            for shard in range(12):
                check(read(ecs, model.coeff_address(table, slot, shard)), CAUCHY[slot][shard],
                      f"COEFF[{table}][{slot}][{shard}] after reset")


# Encoding
def test_address_and_record_encoding():
    check(model.beat_address(0x5A5A5, 3, 0), 0x169694C0, "parity address")
    check(model.beat_address(0xFFFFF, 15, 63), 0x3FFFFFFF, "top address")
    check(model.split_address(0x169694C0), (0x5A5A5, 3, 0), "address fields")
    check(model.seal_record(0, 3, 2, 6, 0, 0x5A5A5), 0x5A5A5C0000460000, "record")
    check(model.seal_record(0x1FFFF, 12, 4, 7, 0x1FFFF, 0xFFFFF), 0xFFFFFFFFFF99FFFF, "full record")
    check(model.split_record(0x5A5A5C0000460000),
          {"sequence": 0, "k": 3, "m": 2, "stream": 6, "index": 0, "base": 0x5A5A5}, "record fields")
    check(model.parse_header(model.header_beat(5, 8, reserved=(1 << 256) - 1)), (5, 8), "header with reserved bits")


def test_registers_after_reset():
    ecs = model.EcsModel(3)
    expected = {
        model.ADDR_ID: 0x45435331,
        model.ADDR_CONFIG: 3,
        model.ADDR_STATUS: 0x2,
        model.ADDR_TABLE_SELECT: 0,
        model.ADDR_FREE_COUNT: 0,
        model.ADDR_HDR_ERRORS: 0,
        model.ADDR_TLAST_ERRORS: 0,
        model.ADDR_SEAL_COUNT: 0,
    }
    for stream in range(8):
        expected[model.geometry_address(stream)] = 0x0408
    for address, value in expected.items():
        check(read(ecs, address), value, f"register {address:#05x}")
    check(ecs.read(0x024), (model.SLVERR, 0), "unmapped read")
    check(ecs.read(model.coeff_address(0, 0, 12)), (model.SLVERR, 0), "COEFF read at shard 12")


# Segments and parity
def small_segment_byte(shard, beat, lane):
    return (83 * shard + 29 * beat + 7 * lane + ((beat * lane) ^ shard)) & 0xFF


def test_small_segment_parity():
    base = 0x5A5A5
    ecs = make_model(geometry={6: (3, 2)}, bases=[base])
    beats = [model.beat_from_lanes(small_segment_byte(shard, beat, lane) for lane in range(32))
             for shard in range(3) for beat in range(64)]
    ecs.ingest_write(6, beats[:128])
    ecs.ingest_write(6, beats[128:])

    data = ecs.data_beats
    check(len(data), 192, "data beats")
    for position, (address, tdata) in enumerate(data):
        check(address, model.beat_address(base, position // 64, position % 64), f"data address {position}")
        check(tdata, beats[position], f"data beat {position}")

    parity = [ecs.parity_beats(0), ecs.parity_beats(1)]
    check([len(port) for port in parity], [64, 64], "parity beats per port")
    check(parity[0][0][0], 0x169694C0, "first parity address on port 0")
    check(parity[1][0][0], 0x16969500, "first parity address on port 1")
    check(ecs.parity_beats(2) + ecs.parity_beats(3), [], "parity beats on unused ports")

    for slot, beat, lane in [(0, 0, 0), (0, 17, 5), (0, 63, 31), (1, 0, 31), (1, 40, 12), (1, 63, 0)]:
        expected = 0
        for shard in range(3):
            expected ^= direct_mul(CAUCHY[slot][shard], small_segment_byte(shard, beat, lane))
        check(model.beat_lane(parity[slot][beat][1], lane), expected, f"parity slot {slot} beat {beat} lane {lane}")

    check(ecs.seals, [0x5A5A5C0000460000], "seal records")
    check(read(ecs, model.ADDR_SEAL_COUNT), 1, "SEAL_COUNT")
    check(read(ecs, model.ADDR_STATUS), 0x2, "STATUS after the seal")


def r3_model():
    ecs = make_model(geometry={0: (3, 1)}, bases=[0x00010, 0x00020])
    for shard in range(3):
        check(ecs.write(model.coeff_address(1, 0, shard), 0x01), model.OKAY, "table 1 write")
    check(ecs.write(model.ADDR_TABLE_SELECT, 1), model.OKAY, "select table 1")
    return ecs


def test_r3_single_lane():
    ecs = r3_model()
    beats = [0] * 192
    beats[0] = 0x01
    beats[64] = 0x01
    beats[128] = 0x00
    ecs.ingest_write(0, beats[:128])
    ecs.ingest_write(0, beats[128:])
    parity = ecs.parity_beats(0)
    check(len(parity), 64, "parity beats")
    check(model.beat_lane(parity[0][1], 0), 0x00, "parity lane 0 of beat 0")
    check([tdata for _, tdata in parity], [0] * 64, "every parity beat")


def test_two_segments_on_one_stream():
    ecs = r3_model()
    first = [model.beat_from_lanes([1 << shard] * 32) for shard in range(3) for _ in range(64)]
    second = [model.beat_from_lanes([(beat + 16 * shard) & 0xFF] * 32) for shard in range(3) for beat in range(64)]
    for position in range(0, 384, 128):
        ecs.ingest_write(0, (first + second)[position:position + 128])

    parity = ecs.parity_beats(0)
    check(len(parity), 128, "parity beats")
    check(parity[0][1], model.beat_from_lanes([0x07] * 32), "first segment parity")
    for beat in range(64):
        lane = beat ^ (beat + 16) ^ (beat + 32)
        check(parity[64 + beat], (model.beat_address(0x00020, 3, beat), model.beat_from_lanes([lane] * 32)),
              f"second segment parity beat {beat}")
    records = [model.split_record(record) for record in ecs.seals]
    check([(fields["sequence"], fields["index"], fields["base"]) for fields in records],
          [(0, 0, 0x00010), (1, 1, 0x00020)], "sequence, index and base of both seals")


def test_write_crossing_a_segment_end():
    ecs = make_model(geometry={4: (1, 1)}, bases=[0x00AAA, 0x00BBB])
    beats = [model.beat_from_lanes([position & 0xFF] * 32) for position in range(96)]
    ecs.ingest_write(4, beats[:48])
    ecs.ingest_write(4, beats[48:])
    addresses = [address for address, _ in ecs.data_beats]
    check(addresses[63], model.beat_address(0x00AAA, 0, 63), "last beat of the first segment")
    check(addresses[64], model.beat_address(0x00BBB, 0, 0), "first beat of the second segment")
    check(len(ecs.seals), 1, "seals")
    check(read(ecs, model.ADDR_STATUS), 0x1000 | 0x10 | 0x2, "STATUS with stream 4 open on table 0")
    check(read(ecs, model.ADDR_FREE_COUNT), 0, "FREE_COUNT")


def test_seals_at_m_zero():
    bases = list(range(0x100, 0x105))
    ecs = make_model(geometry={3: (1, 0)}, bases=bases)
    for _ in range(5):
        ecs.ingest_write(3, [model.beat_from_lanes([position] * 32) for position in range(64)])
    check(len(ecs.seals), 5, "seals")
    for number, record in enumerate(ecs.seals):
        check(model.split_record(record),
              {"sequence": number, "k": 1, "m": 0, "stream": 3, "index": number, "base": bases[number]},
              f"record {number}")
    kinds = [event[0] for event in ecs.events]
    check(kinds.count("P"), 0, "parity beats")
    check(kinds.index("S"), 64, "first record position, after the 64th data beat")


def test_slots_share_ports_with_two_engines():
    ecs = make_model(num_engines=2, geometry={1: (1, 4)}, bases=[0x00042])
    ecs.ingest_write(1, [model.beat_from_lanes([1] * 32)] * 64, sectors=4)
    for port, slots in [(0, (0, 2)), (1, (1, 3))]:
        parity = ecs.parity_beats(port)
        check(len(parity), 128, f"parity beats on port {port}")
        check([address for address, _ in parity[:2]],
              [model.beat_address(0x00042, 1 + slot, 0) for slot in slots], f"slot order on port {port}")
        check(parity[0][1], model.beat_from_lanes([CAUCHY[slots[0]][0]] * 32), f"slot {slots[0]} parity")


# Header and tlast rules
def test_header_errors():
    ecs = make_model(geometry={2: (1, 0)}, bases=[0x00001])
    ecs.ingest(0, 1, model.header_beat(2, 0))
    ecs.ingest(0, 0, 0x11)
    ecs.ingest(1, 0, 0x12)
    ecs.ingest(0, 1, model.header_beat(2, 9))
    ecs.ingest(1, 0, 0x13)
    ecs.ingest(1, 1, model.header_beat(2, 1))
    check(read(ecs, model.ADDR_HDR_ERRORS), 3, "HDR_ERRORS")
    check(ecs.events, [], "events from dropped writes")

    ecs.ingest_write(2, [0x21] * 16)
    check(ecs.data_beats, [(model.beat_address(0x00001, 0, beat), 0x21) for beat in range(16)], "legal write")
    check(read(ecs, model.ADDR_TLAST_ERRORS), 0, "TLAST_ERRORS")


def test_unmarked_beats_dropped_up_to_the_next_header():
    base = 0x00001
    ecs = make_model(geometry={2: (1, 0)}, bases=[base])
    ecs.ingest_write(2, [0x50] * 16)

    # Start the run with a legal header and put tlast inside it, because neither may end it
    ecs.ingest(0, 0, model.header_beat(2, 1))
    ecs.ingest(1, 0, 0x51)
    ecs.ingest(0, 0, 0x52)
    ecs.ingest(1, 0, model.header_beat(2, 1))
    check(read(ecs, model.ADDR_HDR_ERRORS), 1, "HDR_ERRORS after one run of four beats")
    check(len(ecs.data_beats), 16, "data beats after the run")

    ecs.ingest_write(2, [0x53] * 16)
    ecs.ingest(0, 0, 0x54)
    ecs.ingest_write(2, [0x55] * 16)
    expected = [0x50] * 16 + [0x53] * 16 + [0x55] * 16
    check(ecs.data_beats, [(model.beat_address(base, 0, beat), tdata) for beat, tdata in enumerate(expected)],
          "data beats of the writes around the runs")
    check(read(ecs, model.ADDR_HDR_ERRORS), 2, "HDR_ERRORS after a second run")
    check(read(ecs, model.ADDR_TLAST_ERRORS), 0, "TLAST_ERRORS")


def test_first_run_after_core_reset_not_counted():
    ecs = make_model(geometry={0: (1, 0)}, bases=[0x00001])
    ecs.ingest(0, 1, model.header_beat(0, 2))
    for beat in range(20):
        ecs.ingest(0, 0, 0x60 + beat)

    # Offer the rest of the interrupted write after the reset, as the sender keeps it valid
    ecs.reset_core()
    mark = len(ecs.events)
    for beat in range(20, 32):
        ecs.ingest(beat == 31, 0, 0x60 + beat)
    check(read(ecs, model.ADDR_HDR_ERRORS), 0, "HDR_ERRORS after the interrupted write")

    check(ecs.write(model.geometry_address(0), model.geometry_value(1, 0)), model.OKAY, "geometry write")
    check(ecs.write(model.ADDR_FREE_PUSH, 0x00002), model.OKAY, "free-list push")
    ecs.ingest_write(0, [0x70] * 16)
    check([event[1:] for event in ecs.events[mark:]],
          [(model.beat_address(0x00002, 0, beat), 0x70) for beat in range(16)], "write after the reset")

    ecs.ingest(1, 0, 0x71)
    ecs.ingest_write(0, [0x72] * 16)
    check(read(ecs, model.ADDR_HDR_ERRORS), 1, "HDR_ERRORS after a later run")

    ecs.reset_core()
    ecs.ingest_write(0, [0x73] * 16)
    ecs.ingest(0, 0, 0x74)
    check(read(ecs, model.ADDR_HDR_ERRORS), 1, "HDR_ERRORS for a run after the first header since reset")


def test_marked_data_beat_taken_as_data():
    base = 0x00001
    ecs = make_model(geometry={2: (1, 0)}, bases=[base])
    beats = [0x80 + beat for beat in range(16)]
    beats[3] = model.header_beat(2, 1)
    ecs.ingest(0, 1, model.header_beat(2, 1))
    for position, tdata in enumerate(beats):
        ecs.ingest(position == 15, int(position in (0, 3, 15)), tdata)
    ecs.ingest_write(2, [0x90] * 16)

    expected = beats + [0x90] * 16
    check(ecs.data_beats, [(model.beat_address(base, 0, beat), tdata) for beat, tdata in enumerate(expected)],
          "data beats")
    check(read(ecs, model.ADDR_HDR_ERRORS), 0, "HDR_ERRORS")
    check(read(ecs, model.ADDR_TLAST_ERRORS), 0, "TLAST_ERRORS")


def test_tuser_ignored_on_dropped_beats():
    base = 0x00001
    ecs = make_model(geometry={2: (1, 0)}, bases=[base])

    # Mark every beat dropped after a bad count, and make one of them a legal header
    ecs.ingest(0, 1, model.header_beat(2, 0))
    ecs.ingest(0, 1, model.header_beat(2, 1))
    ecs.ingest(0, 1, 0xA1)
    ecs.ingest(1, 1, 0xA2)
    check(ecs.events, [], "events after the bad count")
    check(read(ecs, model.ADDR_HDR_ERRORS), 1, "HDR_ERRORS after the bad count")
    ecs.ingest_write(2, [0xA3] * 16)

    # Mark the excess beats of a write without tlast in the same way
    ecs.ingest(0, 1, model.header_beat(2, 1))
    for beat in range(16):
        ecs.ingest(0, 0, 0xB0 + beat)
    ecs.ingest(0, 1, model.header_beat(2, 1))
    ecs.ingest(1, 1, 0xC1)
    ecs.ingest_write(2, [0xC2] * 16)

    expected = [0xA3] * 16 + [0xB0 + beat for beat in range(16)] + [0xC2] * 16
    check(ecs.data_beats, [(model.beat_address(base, 0, beat), tdata) for beat, tdata in enumerate(expected)],
          "data beats")
    check(read(ecs, model.ADDR_HDR_ERRORS), 1, "HDR_ERRORS")
    check(read(ecs, model.ADDR_TLAST_ERRORS), 1, "TLAST_ERRORS")


def misplaced_tlast(tlast_beat):
    # Offer a 2-sector write with tlast on data beat tlast_beat, counted from 1, then a legal write
    ecs = make_model(geometry={2: (1, 0)}, bases=[0x00001])
    ecs.ingest(0, 1, model.header_beat(2, 2))
    for beat in range(1, tlast_beat + 1):
        ecs.ingest(beat == tlast_beat, 0, 0x100 + beat)
    ecs.ingest_write(2, [0x77] * 16)
    return ecs


def check_misplaced_tlast(ecs, taken):
    expected = taken + [0] * (32 - len(taken)) + [0x77] * 16
    check([tdata for _, tdata in ecs.data_beats], expected, "data beats")
    check(ecs.data_beats[32][0], model.beat_address(0x00001, 0, 32), "first beat of the next write")
    check(read(ecs, model.ADDR_TLAST_ERRORS), 1, "TLAST_ERRORS")
    check(read(ecs, model.ADDR_HDR_ERRORS), 0, "HDR_ERRORS")


def test_tlast_on_beat_16_of_32_pads_16():
    check_misplaced_tlast(misplaced_tlast(16), [0x100 + beat for beat in range(1, 17)])


def test_tlast_on_beat_15_of_32_pads_17():
    check_misplaced_tlast(misplaced_tlast(15), [0x100 + beat for beat in range(1, 16)])


def test_tlast_on_beat_40_of_32_drops_8():
    check_misplaced_tlast(misplaced_tlast(40), [0x100 + beat for beat in range(1, 33)])


def test_error_counters_saturate():
    ecs = model.EcsModel()
    ecs.hdr_errors = 0xFFFF
    ecs.tlast_errors = 0xFFFF
    ecs.ingest(1, 1, model.header_beat(0, 1))
    ecs.ingest(0, 1, model.header_beat(0, 1))
    ecs.ingest(1, 0, 0)
    ecs.ingest(0, 0, 0)
    ecs.ingest(1, 1, model.header_beat(0, 1))
    check(read(ecs, model.ADDR_HDR_ERRORS), 0xFFFF, "HDR_ERRORS")
    check(read(ecs, model.ADDR_TLAST_ERRORS), 0xFFFF, "TLAST_ERRORS")


# Registers
def test_refused_writes_change_nothing():
    ecs = model.EcsModel()
    refused = [
        (model.geometry_address(0), 0x0000, 0xF),
        (model.geometry_address(0), 0x000D, 0xF),
        (model.geometry_address(0), 0x0501, 0xF),
        (model.geometry_address(0), 0x0203, 0x7),
        (model.coeff_address(0, 0, 0), 0x55, 0xF),
        (model.coeff_address(1, 0, 12), 0x55, 0xF),
        (model.ADDR_ID, 0, 0xF),
        (model.ADDR_STATUS, 0, 0xF),
        (model.ADDR_SEAL_COUNT, 0, 0xF),
        (0x024, 0, 0xF),
        (0x400, 0, 0xF),
    ]
    for address, data, strobe in refused:
        check(ecs.write(address, data, strobe), model.SLVERR, f"write {data:#x} to {address:#05x}")
    check(read(ecs, model.geometry_address(0)), 0x0408, "geometry after refusals")
    check(read(ecs, model.coeff_address(0, 0, 0)), CAUCHY[0][0], "selected table after refusal")

    check(ecs.write(model.geometry_address(0), 0xFFFFFCF1), model.OKAY, "geometry with reserved bits")
    check(read(ecs, model.geometry_address(0)), 0x0401, "geometry reads back without reserved bits")

    for base in range(32):
        check(ecs.write(model.ADDR_FREE_PUSH, base), model.OKAY, f"push {base}")
    check(read(ecs, model.ADDR_STATUS) & 0x6, 0x4, "STATUS full and not empty")
    check(ecs.write(model.ADDR_FREE_PUSH, 99), model.SLVERR, "push to a full list")
    check(read(ecs, model.ADDR_FREE_COUNT), 32, "FREE_COUNT")


def test_table_latched_at_open():
    ecs = make_model(geometry={1: (1, 1)}, bases=[0x00007, 0x00008])
    check(ecs.write(model.coeff_address(1, 0, 0), 0x02), model.OKAY, "table 1 write")
    ecs.ingest_write(1, [0x01] * 32)

    check(ecs.write(model.ADDR_TABLE_SELECT, 1), model.OKAY, "select table 1")
    check(ecs.write(model.coeff_address(0, 0, 0), 0x03), model.SLVERR, "write to a table in use")
    check(ecs.write(model.coeff_address(1, 0, 0), 0x03), model.SLVERR, "write to the selected table")
    check(ecs.write(model.geometry_address(1), model.geometry_value(1, 2)), model.OKAY, "geometry change")
    check(read(ecs, model.ADDR_STATUS), 0x0200 | 0x10 | 0x1, "STATUS mid-segment")
    ecs.ingest_write(1, [0x01] * 32)
    check(ecs.write(model.coeff_address(0, 0, 0), 0x03), model.OKAY, "write to a free table")

    ecs.ingest_write(1, [0x01] * 16)
    parity = ecs.parity_beats(0)
    check(parity[63][1], CAUCHY[0][0], "first segment keeps table 0")
    check(parity[64][1], 0x02, "second segment uses table 1")
    check(len(ecs.parity_beats(1)), 16, "second segment takes the new m")
    check(model.split_record(ecs.seals[0])["m"], 1, "first record m")


def test_empty_free_list_holds_every_later_beat():
    ecs = make_model(geometry={0: (1, 0), 1: (1, 0)})
    ecs.ingest_write(0, [0xA0] * 16)
    ecs.ingest_write(1, [0xB0] * 16)
    check(ecs.events, [], "events before the push")
    check(read(ecs, model.ADDR_STATUS), 0x2, "STATUS while waiting")

    check(ecs.write(model.ADDR_FREE_PUSH, 0x0C0DE), model.OKAY, "first push")
    check(len(ecs.data_beats), 16, "beats issued on one base")
    check(ecs.write(model.ADDR_FREE_PUSH, 0x0BEEF), model.OKAY, "second push")
    check(ecs.data_beats[16], (model.beat_address(0x0BEEF, 0, 0), 0xB0), "second stream on the second base")


def test_index_and_sequence_wrap():
    ecs = make_model(geometry={7: (1, 0)}, bases=[0x00001, 0x00002])
    ecs.streams[7].opened = 0x1FFFF
    ecs.sequence = 0x1FFFF
    ecs.ingest_write(7, [0] * 128)
    fields = [model.split_record(record) for record in ecs.seals]
    check([(field["sequence"], field["index"]) for field in fields], [(0x1FFFF, 0x1FFFF), (0, 0)], "wrapped fields")
    check(read(ecs, model.ADDR_SEAL_COUNT), 1, "SEAL_COUNT after the wrap")


def test_core_reset_restores_everything():
    ecs = make_model(geometry={0: (2, 1)}, bases=[0x00001, 0x00002])
    ecs.write(model.coeff_address(1, 0, 0), 0x09)
    ecs.write(model.ADDR_TABLE_SELECT, 1)
    ecs.ingest(0, 1, model.header_beat(0, 2))
    for beat in range(20):
        ecs.ingest(0, 0, beat)
    ecs.reset_core()
    check(read(ecs, model.ADDR_STATUS), 0x2, "STATUS")
    check(read(ecs, model.ADDR_FREE_COUNT), 0, "FREE_COUNT")
    check(read(ecs, model.geometry_address(0)), 0x0408, "geometry")
    check(read(ecs, model.coeff_address(1, 0, 0)), CAUCHY[0][0], "table 1")
    ecs.ingest(1, 1, model.header_beat(0, 1))
    check(read(ecs, model.ADDR_HDR_ERRORS), 1, "parser back at a header after reset")


# Testbench case
def test_case_file_is_current():
    lines, _ = make_cases.build_case()
    committed = make_cases.CASE_PATH.read_text().splitlines()
    check(len(committed), len(lines), "line count of the committed case")
    for number, (old, new) in enumerate(zip(committed, lines), 1):
        if old != new:
            raise AssertionError(f"committed case differs from the generator at line {number}")


def test_case_file_matches_model():
    items = model.read_case(make_cases.CASE_PATH)
    check(model.compare_case(items), [], "mismatches")
    counts = {port: len(entries) for port, entries in model.channels(items).items()}
    check(counts, {"m_data": 560, "m_par0": 128, "m_par1": 128, "m_par2": 128, "m_par3": 128, "m_seal": 4},
          "expected items per port")
    _, _, state = model.expect_case(items)
    check((state.hdr_errors, state.tlast_errors), (1, 0), "HDR_ERRORS and TLAST_ERRORS at the end of the case")
    beats = [item for item in items if item[0] == "I"]
    check(len(beats), 572, "ingest beats")
    check(sum(tuser for _, _, tuser, _ in beats), 10, "beats with tuser 1")


def test_case_parser_refuses_old_and_bad_ingest_lines():
    tdata = "0" * 64
    check(model.parse_item(f"I 1 0 {tdata}"), ("I", 1, 0, 0), "ingest line")
    for line in [f"I 1 {tdata}", f"I 0 2 {tdata}", f"I 2 1 {tdata}"]:
        try:
            model.parse_item(line)
        except ValueError:
            continue
        raise AssertionError(f"line accepted: {line[:8]}")


def test_case_check_finds_a_changed_beat():
    items = model.read_case(make_cases.CASE_PATH)
    position = next(number for number, item in enumerate(items) if item[0] == "P" and item[1] == 2)
    kind, port, address, tdata = items[position]
    items[position] = (kind, port, address, tdata ^ (1 << 200))
    problems = model.compare_case(items)
    check(len(problems), 1, "mismatches after flipping one parity bit")
    check(problems[0].startswith("m_par2 item 0"), True, "mismatch names the port and item")


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    print(f"running {len(tests)} tests")
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            passed += 1
            print(f"PASS {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
