#!/usr/bin/env python3
# Ardmore-ECS model case generator

import argparse
import pathlib
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import ecs_model as model

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASE_PATH = REPOSITORY / "tests" / "cases" / "model_case.txt"
NUM_ENGINES = 4

PARITY_STREAM = 2
PARITY_GEOMETRY = (3, 4)
PLAIN_STREAM = 5
PLAIN_GEOMETRY = (1, 0)

FIRST_BASES = [0x3A5C1, 0xF0F0F, 0x80001, 0x00000, 0xFFFFE]
LATER_BASES = [0x12345, 0x6DB6D]

MARKED_BEAT = 5
EXPECTED_ERRORS = (1, 0)

MASK64 = (1 << 64) - 1


def splitmix(state):
    state = (state + 0x9E3779B97F4A7C15) & MASK64
    mixed = state
    mixed = ((mixed ^ (mixed >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    mixed = ((mixed ^ (mixed >> 27)) * 0x94D049BB133111EB) & MASK64
    return state, mixed ^ (mixed >> 31)


def pattern_beat(stream, position):
    state = (stream << 32) | position
    value = 0
    for word in range(4):
        state, mixed = splitmix(state)
        value |= mixed << (64 * word)
    return value


UNMARKED_RUN = [
    (0, model.header_beat(PARITY_STREAM, 1)),
    (1, pattern_beat(6, 0)),
    (0, pattern_beat(6, 1)),
]


def table_one():
    table = [[model.gf_pow(0x02, 29 * slot + 11 * shard + 5) for shard in range(model.MAX_DATA_SHARDS)]
             for slot in range(model.MAX_PARITY_SHARDS)]

    # Put the pass-through and top-bit coefficients into the shards that the case uses.
    table[0][0] = 0x01
    table[2][1] = 0x80
    table[3][2] = 0xFF
    return table


def build_stimulus():
    items = []
    positions = {PARITY_STREAM: 0, PLAIN_STREAM: 0}

    def comment(text):
        items.append(("#", text))

    def write(address, data):
        items.append(("C", address, data))

    def host_write(number, stream, sectors, reserved=0, marked_beat=None):
        unit = "sector" if sectors == 1 else "sectors"
        comment(f"write {number}: stream {stream}, {sectors} {unit}")
        items.append(("I", 0, 1, model.header_beat(stream, sectors, reserved)))
        beats = model.SECTOR_BEATS * sectors
        for offset in range(beats):
            tdata = pattern_beat(stream, positions[stream])
            positions[stream] += 1
            if offset == marked_beat:
                comment(f"data beat {offset + 1} of write {number} carries tuser 1 and is taken as data")
            items.append(("I", int(offset == beats - 1), int(offset == marked_beat), tdata))

    def unmarked_run():
        # Make the first beat a legal header and give the run an early tlast, so that neither ends it.
        comment(f"{len(UNMARKED_RUN)} beats with tuser 0 where a header is expected, dropped, HDR_ERRORS 1")
        for tlast, tdata in UNMARKED_RUN:
            items.append(("I", tlast, 0, tdata))

    comment(f"NUM_ENGINES {NUM_ENGINES}")
    comment("Each C write completes before the next I beat is offered, and every C write ends OKAY.")

    comment("set geometry, with reserved bits set on stream 5")
    write(model.geometry_address(PARITY_STREAM), model.geometry_value(*PARITY_GEOMETRY))
    write(model.geometry_address(PLAIN_STREAM), model.geometry_value(*PLAIN_GEOMETRY) | 0xF8F0)

    comment("fill the free list, with reserved bits set on the first base")
    write(model.ADDR_FREE_PUSH, 0xABC00000 | FIRST_BASES[0])
    for base in FIRST_BASES[1:]:
        write(model.ADDR_FREE_PUSH, base)

    comment("program table 1")
    coefficients = table_one()
    for slot in range(model.MAX_PARITY_SHARDS):
        for shard in range(model.MAX_DATA_SHARDS):
            write(model.coeff_address(1, slot, shard), coefficients[slot][shard])

    host_write(1, PARITY_STREAM, 5)
    host_write(2, PLAIN_STREAM, 3, reserved=pattern_beat(7, 0))

    comment("select table 1 for the segments that open from now on")
    write(model.ADDR_TABLE_SELECT, 1)

    host_write(3, PARITY_STREAM, 8, reserved=pattern_beat(7, 1))
    host_write(4, PLAIN_STREAM, 2, marked_beat=MARKED_BEAT)

    comment("refill the free list")
    for base in LATER_BASES:
        write(model.ADDR_FREE_PUSH, base)

    host_write(5, PARITY_STREAM, 7)
    host_write(6, PLAIN_STREAM, 3, reserved=pattern_beat(7, 2))
    unmarked_run()
    host_write(7, PARITY_STREAM, 4)
    host_write(8, PLAIN_STREAM, 1)
    host_write(9, PARITY_STREAM, 2, reserved=pattern_beat(7, 3))
    return items


def build_case():
    stimulus = build_stimulus()
    items, responses, state = model.expect_case(stimulus, NUM_ENGINES)

    # Refuse to write a case that the testbench could not replay as stated
    refused = [f"{address:03x} {data:08x}" for address, data, response in responses if response != model.OKAY]
    if refused:
        raise RuntimeError("refused writes in the case: " + ", ".join(refused))
    if state.pending:
        raise RuntimeError(f"{len(state.pending)} beats wait for a base at the end of the case")
    if (state.hdr_errors, state.tlast_errors) != EXPECTED_ERRORS:
        raise RuntimeError(f"HDR_ERRORS {state.hdr_errors} and TLAST_ERRORS {state.tlast_errors} "
                           f"at the end of the case, expected {EXPECTED_ERRORS}")

    lines = ["# Written by model/make_cases.py from the reference model, regenerate rather than edit"]
    lines.extend(model.format_item(item) for item in items)
    return lines, state


def main():
    parser = argparse.ArgumentParser(description="Write the reference model's case for the testbench")
    parser.add_argument("--output", type=pathlib.Path, default=CASE_PATH)
    arguments = parser.parse_args()

    print("building the case")
    lines, state = build_case()
    counts = {}
    for line in lines:
        counts[line[0]] = counts.get(line[0], 0) + 1
    print("  " + ", ".join(f"{kind} {counts[kind]}" for kind in "CIDPS#" if kind in counts))
    print(f"  HDR_ERRORS {state.hdr_errors}, TLAST_ERRORS {state.tlast_errors}")
    for record in state.seals:
        fields = model.split_record(record)
        print("  seal {sequence}: stream {stream} index {index} k {k} m {m} base {base:05x}".format(**fields))

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"wrote {len(lines)} lines to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
