#!/usr/bin/env python3
# Madrone-TRF reference model

import sys
from dataclasses import dataclass
from pathlib import Path

MASK48 = (1 << 48) - 1
DISTANCE_LIMIT = 32767
LANES = 4
CONTEXTS = 16
BUFFER_WORDS = 256

MEMORY_BYTES = 2 << 20
BEAT_BYTES = 32
BLOCK_BYTES = 64
WORD_BYTES = 16
ERROR_FILL = 0x8F

NORMAL, SYNC, PAD, NORMAL_ALT = range(4)
ALU, LOAD, STORE, BRANCH = range(4)

NOP, DESC, START, STOP, POWER_OFF, POWER_ON, WAIT, END = range(8)

MODE_NONE, MODE_ONE, MODE_RESTARTED, MODE_ANY = range(4)


# Trace records

@dataclass(frozen=True)
class TraceRecord:
    offset: int
    length: int
    record_class: int
    kind: int
    dest: int | None
    src1: int | None
    src2: int | None
    pc_size: int
    addr_size: int
    # Deltas of a normal record, absolute values of a sync record
    pc_value: int
    addr_value: int


@dataclass(frozen=True)
class OutputRecord:
    pc: int
    addr: int
    record_class: int
    src1_distance: int
    src2_distance: int

    def pack(self):
        return (self.pc
                | self.addr << 48
                | self.record_class << 96
                | self.src1_distance << 98
                | self.src2_distance << 113)


def unpack_output(value):
    return OutputRecord(value & MASK48,
                        value >> 48 & MASK48,
                        value >> 96 & 0x3,
                        value >> 98 & 0x7FFF,
                        value >> 113 & 0x7FFF)


def register(byte):
    return byte & 0x3F if byte & 0x40 else None


def signed(data):
    return int.from_bytes(data, "little", signed=True)


def decode_record(trace, offset):
    length = (trace[offset] & 0x0F) + 1
    if offset + length > len(trace):
        return None

    # Read bytes at and beyond the length as 0
    raw = bytes(trace[offset:offset + length]).ljust(16, b"\0")

    pc_size = raw[1] >> 7 | (raw[2] >> 7) << 1 | (raw[3] >> 7) << 2
    pc_size = min(pc_size, 6)
    addr_size = min(6, max(0, length - 4 - pc_size))

    kind = raw[0] >> 6
    if kind == SYNC:
        pc_value = int.from_bytes(raw[4:10], "little")
        addr_value = int.from_bytes(raw[10:16], "little")
    else:
        pc_value = signed(raw[4:4 + pc_size])
        addr_value = signed(raw[4 + pc_size:4 + pc_size + addr_size])

    return TraceRecord(offset, length, raw[0] >> 4 & 0x3, kind,
                       register(raw[1]), register(raw[2]), register(raw[3]),
                       pc_size, addr_size, pc_value, addr_value)


def decode_trace(trace):
    records = []
    offset = 0
    while offset < len(trace):
        record = decode_record(trace, offset)
        if record is None:
            break
        records.append(record)
        offset += record.length
    return records


def encode_record(kind, record_class, length, dest=None, src1=None, src2=None,
                  pc_size=0, body=b""):
    header = bytearray(4)
    header[0] = (length - 1) | record_class << 4 | kind << 6
    for position, reg in ((1, dest), (2, src1), (3, src2)):
        if reg is not None:
            header[position] = 0x40 | reg
        header[position] |= (pc_size >> (position - 1) & 1) << 7
    return bytes(header + bytes(body)).ljust(16, b"\0")[:length]


# Lane context

class ContextState:
    def __init__(self):
        self.pc = 0
        self.addr = 0
        self.number = 0
        self.writers = {}

    def distance(self, source):
        if source is None or source not in self.writers:
            return 0
        distance = self.number - self.writers[source]
        return distance if distance <= DISTANCE_LIMIT else 0

    def step(self, record):
        if record.kind == PAD:
            return None

        if record.kind == SYNC:
            pc = record.pc_value
            addr = record.addr_value
        else:
            pc = self.pc + (record.pc_value if record.pc_size else 4)
            addr = self.addr + record.addr_value
        pc &= MASK48
        addr &= MASK48

        # Look up both sources before the record's own destination is entered
        output = OutputRecord(pc, addr, record.record_class,
                              self.distance(record.src1),
                              self.distance(record.src2))
        if record.dest is not None:
            self.writers[record.dest] = self.number

        self.pc = pc
        self.addr = addr
        self.number += 1
        return output


def replay(trace):
    state = ContextState()
    outputs = (state.step(record) for record in decode_trace(trace))
    return [output for output in outputs if output is not None]


# Trace memory

@dataclass(frozen=True)
class Descriptor:
    address: int
    length: int
    base: int
    size: int

    @staticmethod
    def from_packet(packet):
        return Descriptor(int.from_bytes(packet[8:13], "little"),
                          int.from_bytes(packet[16:19], "little"),
                          packet[20] & 0x3F,
                          packet[21] & 0x3F)

    def words(self):
        count = 4 * (self.size or 64)
        return {(4 * self.base + k) % BUFFER_WORDS for k in range(count)}


class TraceMemory:
    def __init__(self, size=MEMORY_BYTES):
        self.data = bytearray(size)
        self.error_beats = set()
        self.written = []

    def write(self, address, payload):
        end = address + len(payload)
        if address < 0 or end > len(self.data):
            raise ValueError(f"write at {address:#x} leaves the memory")
        self.data[address:end] = payload
        if payload:
            self.written.append((address // BEAT_BYTES, -(-end // BEAT_BYTES)))

    def beat(self, index, control=False):
        if index in self.error_beats:
            return bytes(BEAT_BYTES) if control else bytes([ERROR_FILL]) * BEAT_BYTES
        start = index * BEAT_BYTES
        if start + BEAT_BYTES > len(self.data):
            raise ValueError(f"beat {index:#x} is beyond the memory")
        return bytes(self.data[start:start + BEAT_BYTES])

    def trace(self, descriptor):
        first = (descriptor.address & ~(BLOCK_BYTES - 1)) // BEAT_BYTES
        beats = 2 * descriptor.length
        return b"".join(self.beat(first + k) for k in range(beats))

    def beat_ranges(self):
        ranges = []
        for first, end in sorted(self.written):
            if ranges and first <= ranges[-1][1]:
                ranges[-1][1] = max(ranges[-1][1], end)
            else:
                ranges.append([first, end])
        return ranges


# Configuration packets

def packet(opcode, index=0, fields=()):
    data = bytearray(BEAT_BYTES)
    data[0] = opcode
    data[1] = index
    for offset, size, value in fields:
        data[offset:offset + size] = value.to_bytes(size, "little")
    return bytes(data)


def desc_packet(index, descriptor):
    return packet(DESC, index, ((8, 5, descriptor.address),
                                (16, 3, descriptor.length),
                                (20, 1, descriptor.base),
                                (21, 1, descriptor.size)))


def wait_packet(cycles):
    return packet(WAIT, 0, ((8, 4, cycles),))


@dataclass
class Run:
    descriptor: Descriptor
    ending: str = "end"


def parse_control(memory, base=0):
    descriptors = {}
    running = {}
    runs = {}
    lanes_on = True

    index = (base & ~(BLOCK_BYTES - 1)) // BEAT_BYTES
    while True:
        data = memory.beat(index, control=True)
        index += 1
        opcode = data[0]
        context = data[1] & 0x3F

        if opcode == DESC:
            descriptors[context] = Descriptor.from_packet(data)

        elif opcode == START and lanes_on and context not in running:
            if context not in descriptors:
                raise ValueError(f"START of context {context} without a descriptor")
            run = Run(descriptors[context])
            lane = context // CONTEXTS
            for other, other_run in running.items():
                if other // CONTEXTS == lane and run.descriptor.words() & other_run.descriptor.words():
                    raise ValueError(f"regions of contexts {context} and {other} overlap")
            running[context] = run
            runs.setdefault(context, []).append(run)

        elif opcode == STOP and context in running:
            running.pop(context).ending = "stop"

        elif opcode == POWER_OFF and lanes_on:
            for run in running.values():
                run.ending = "power"
            running.clear()
            lanes_on = False

        elif opcode == POWER_ON:
            lanes_on = True

        elif opcode == END:
            return runs


def context_mode(runs):
    if not runs:
        return MODE_NONE
    if runs[-1].ending != "end":
        return MODE_ANY
    return MODE_ONE if len(runs) == 1 else MODE_RESTARTED


def expected_top(memory, base=0):
    streams = {}
    modes = [MODE_NONE] * (LANES * CONTEXTS)
    for context, runs in sorted(parse_control(memory, base).items()):
        traces = {memory.trace(run.descriptor) for run in runs}
        if len(traces) != 1:
            raise ValueError(f"context {context} restarts with a different trace")
        streams[context] = replay(traces.pop())
        modes[context] = context_mode(runs)
    return streams, modes


# Case files

END_MARKER = 1 << 135


def write_lines(path, lines):
    Path(path).write_text("".join(line + "\n" for line in lines))


def read_values(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def write_mem(path, memory):
    lines = []
    for first, end in memory.beat_ranges():
        lines.append(f"@{first:x}")
        for index in range(first, end):
            start = index * BEAT_BYTES
            value = int.from_bytes(memory.data[start:start + BEAT_BYTES], "little")
            lines.append(f"{value:064x}")
    write_lines(path, lines)


def read_mem(path):
    memory = TraceMemory()
    index = 0
    for line in Path(path).read_text().split():
        if line.startswith("@"):
            index = int(line[1:], 16)
            continue
        memory.write(index * BEAT_BYTES, int(line, 16).to_bytes(BEAT_BYTES, "little"))
        index += 1
    return memory


def write_expect(path, streams):
    lines = []
    for context in sorted(streams):
        for record in streams[context]:
            lines.append(f"{context << 128 | record.pack():034x}")
    lines.append(f"{END_MARKER:034x}")
    write_lines(path, lines)


def read_expect(path):
    streams = {}
    values = read_values(path)
    if not values or values[-1] != END_MARKER:
        raise ValueError(f"{path} does not end with the end marker")
    last = 0
    for value in values[:-1]:
        context = value >> 128
        if value >> 134 or context < last:
            raise ValueError(f"{path} has an entry out of place ({value:034x})")
        streams.setdefault(context, []).append(unpack_output(value & ((1 << 128) - 1)))
        last = context
    return streams


def write_modes(path, modes):
    write_lines(path, [f"{mode:x}" for mode in modes])


def write_errors(path, beats):
    write_lines(path, [f"{beat:08x}" for beat in sorted(beats)] + ["ffffffff"])


def read_errors(path):
    values = read_values(path)
    if not values or values[-1] != 0xFFFFFFFF:
        raise ValueError(f"{path} does not end with FFFFFFFF")
    return set(values[:-1])


def write_regions(path, regions):
    lines = []
    for context in range(CONTEXTS):
        if context in regions:
            base, size = regions[context]
            lines.append(f"{1 << 12 | base << 6 | size:04x}")
        else:
            lines.append("0000")
    write_lines(path, lines)


def read_regions(path):
    regions = {}
    for context, value in enumerate(read_values(path)):
        if value >> 12 & 1:
            regions[context] = (value >> 6 & 0x3F, value & 0x3F)
    return regions


def write_flits(path, traces):
    lines = []
    for context in sorted(traces):
        trace = traces[context]
        if len(trace) % WORD_BYTES:
            raise ValueError(f"trace of context {context} is not a whole number of words")
        for start in range(0, len(trace), WORD_BYTES):
            word = int.from_bytes(trace[start:start + WORD_BYTES], "little")
            lines.append(f"{context << 128 | word:034x}")
    lines.append(f"{END_MARKER:034x}")
    write_lines(path, lines)


def read_flits(path):
    traces = {}
    values = read_values(path)
    if not values or values[-1] != END_MARKER:
        raise ValueError(f"{path} does not end with the end marker")
    last = 0
    for value in values[:-1]:
        context = value >> 128
        if value >> 132 or context < last:
            raise ValueError(f"{path} has an entry out of place ({value:034x})")
        word = (value & ((1 << 128) - 1)).to_bytes(WORD_BYTES, "little")
        traces.setdefault(context, bytearray()).extend(word)
        last = context
    return {context: bytes(trace) for context, trace in traces.items()}


# Case check

def check_case(directory):
    directory = Path(directory)
    lane_case = not (directory / "mem.hex").exists()
    problems = []
    expect = read_expect(directory / "expect.hex")
    modes = read_values(directory / "ctxmode.hex")

    # Rebuild the streams from the case inputs
    if lane_case:
        regions = read_regions(directory / "regions.hex")
        traces = read_flits(directory / "flits.hex")
        if set(traces) != set(regions):
            problems.append("flits.hex and regions.hex name different contexts")
        streams = {context: replay(trace) for context, trace in traces.items()}
        model_modes = [MODE_ONE if context in regions else MODE_NONE for context in range(CONTEXTS)]
    else:
        memory = read_mem(directory / "mem.hex")
        memory.error_beats = read_errors(directory / "errors.hex")
        streams, model_modes = expected_top(memory)

    # Compare context modes
    # A mode of 3 is accepted for any context that runs, because the testbench
    # of such a case disturbs the block (a reset) or stops contexts itself.
    if len(modes) != len(model_modes):
        problems.append(f"ctxmode.hex has {len(modes)} lines, not {len(model_modes)}")
    for context, (mode, model_mode) in enumerate(zip(modes, model_modes)):
        runs = model_mode != MODE_NONE
        if mode > MODE_ANY or (mode != MODE_NONE) != runs:
            problems.append(f"context {context} has mode {mode}, the model gives {model_mode}")
        elif runs and mode != MODE_ANY and mode != model_mode and not lane_case:
            problems.append(f"context {context} has mode {mode}, the model gives {model_mode}")

    # Compare streams
    for context in sorted(set(streams) | set(expect)):
        model_stream = streams.get(context, [])
        case_stream = expect.get(context, [])
        if model_stream != case_stream:
            first = next((n for n, pair in enumerate(zip(model_stream, case_stream))
                          if pair[0] != pair[1]), min(len(model_stream), len(case_stream)))
            problems.append(f"context {context} differs from record {first} "
                            f"({len(case_stream)} in expect.hex, {len(model_stream)} from the model)")
    records = sum(len(stream) for stream in expect.values())
    return records, problems


def main(arguments):
    if not arguments:
        print("usage: trf_model.py CASE_DIRECTORY...")
        return 2

    failed = 0
    for directory in arguments:
        name = Path(directory).name
        try:
            records, problems = check_case(directory)
        except (OSError, ValueError) as error:
            records, problems = 0, [str(error)]
        status = "FAIL" if problems else "ok"
        print(f"{name:18} {records:7} records  {status}")
        for problem in problems[:10]:
            print(f"    {problem}")
        failed += bool(problems)

    print(f"{len(arguments) - failed} of {len(arguments)} cases match the model")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
