from dataclasses import dataclass, field

import registers
from registers import RegisterFile
from streams import FrameStreams, ADDRESS_MASK
from transform import transform
from triangle import set_up, WINDOW_W, WINDOW_H

OP_DRAW = 0
OP_END_FRAME = 1


@dataclass(frozen=True)
class Descriptor:
    op: int
    index32: int
    triangles: int
    index_base: int
    base_vertex: int


def decode_descriptor(value):
    return Descriptor(
        op=value & 3,
        index32=value >> 2 & 1,
        triangles=value >> 8 & 0xFFFFFF,
        index_base=value >> 32 & ADDRESS_MASK,
        base_vertex=value >> 72 & 0xFFFFFFFF,
    )


def encode_descriptor(op, triangles=0, index_base=0, base_vertex=0, index32=0,
                      reserved_low=0, reserved_high=0):
    return (op | index32 << 2 | (reserved_low & 0x1F) << 3
            | (triangles & 0xFFFFFF) << 8
            | (index_base & ADDRESS_MASK) << 32
            | (base_vertex & 0xFFFFFFFF) << 72
            | (reserved_high & 0xFFFFFF) << 104)


@dataclass
class TriangleRecord:
    frame: int
    number: int
    draw: int
    indices: tuple
    vertex_numbers: tuple
    vertices: tuple
    result: object


@dataclass
class Frame:
    number: int
    config: object
    streams: FrameStreams
    triangles: int = 0
    draws: int = 0


@dataclass
class Totals:
    triangles: int = 0
    windows: int = 0
    draws: int = 0
    index_beats: int = 0
    vertex_numbers: set = field(default_factory=set)


class Binner:
    def __init__(self, memory, positions, window_w=WINDOW_W, window_h=WINDOW_H):
        self.memory = memory
        self.positions = positions
        self.window_w = window_w
        self.window_h = window_h
        self.registers = RegisterFile()
        self.frame = None
        self.frames = []
        self.frame_count = 0
        self.triangle_count = 0
        self.sticky = 0
        self.draw_number = 0
        self.writes = []
        self.records = []
        self.totals = Totals()

    def status(self):
        busy = registers.STATUS_BUSY if self.frame else 0
        return self.sticky | busy

    def read_register(self, address):
        return self.registers.read(address, self.status(), self.frame_count,
                                   self.triangle_count)

    def write_register(self, address, data):
        self.registers.write(address, data)

    def run(self, commands):
        for command in commands:
            if command[0] == "reg":
                self.write_register(command[1], command[2])
            elif command[0] == "draw":
                self.descriptor(command[1])
            elif command[0] != "idle":
                raise ValueError(f"unknown command {command!r}")

    def begin_frame(self):
        config = self.registers.frame_config()
        self.frame = Frame(len(self.frames), config, FrameStreams(config))
        self.frames.append(self.frame)
        self.triangle_count = 0
        self.sticky = 0

    def descriptor(self, value):
        d = decode_descriptor(value)
        if d.op == OP_DRAW:
            if self.frame is None:
                self.begin_frame()
            self.draw(d)
        elif d.op == OP_END_FRAME:
            if self.frame is None:
                self.begin_frame()
            self.end_frame()
        else:
            self.sticky |= registers.STATUS_BAD_DESCRIPTOR

    def end_frame(self):
        streams = self.frame.streams
        streams.flush()
        self.writes.extend(streams.writes)
        if streams.overflow:
            self.sticky |= registers.STATUS_OVERFLOW
        self.frame_count += 1
        self.frame = None

    def index(self, address, size):
        beat = self.memory.get(address & ~15 & ADDRESS_MASK)
        if beat is None:
            raise KeyError(f"no index beat at {address & ~15:010x}")
        return beat >> (8 * (address & 15)) & ((1 << (8 * size)) - 1)

    def draw(self, d):
        size = 4 if d.index32 else 2
        base = d.index_base & ~(size - 1)
        frame = self.frame
        frame.draws += 1
        self.totals.draws += 1
        self.draw_number += 1
        if d.triangles:
            first = base & ~15
            last = (base + (3 * d.triangles - 1) * size) & ~15
            self.totals.index_beats += (last - first) // 16 + 1

        config = frame.config
        for t in range(d.triangles):
            indices = tuple(self.index((base + (3 * t + i) * size) & ADDRESS_MASK, size)
                            for i in range(3))
            numbers = tuple((i + d.base_vertex) & 0xFFFFFFFF for i in indices)
            vertices = tuple(self.vertex(n, config) for n in numbers)
            result = set_up(config, vertices, self.window_w, self.window_h)

            self.records.append(TriangleRecord(frame.number, frame.triangles,
                                               self.draw_number - 1, indices,
                                               numbers, vertices, result))
            frame.streams.add(result.column)
            frame.triangles += 1
            self.triangle_count += 1
            self.totals.triangles += 1
            self.totals.windows += result.windows
            self.totals.vertex_numbers.update(numbers)

    def vertex(self, number, config):
        if number not in self.positions:
            raise KeyError(f"no position for vertex {number:08x}")
        data = self.positions[number]
        x = data & 0xFFFFFFFF
        y = data >> 32 & 0xFFFFFFFF
        w = data >> 96 & 0xFFFFFFFF
        return transform(x, y, w, config.scale_x, config.scale_y,
                         config.bias_x, config.bias_y)
