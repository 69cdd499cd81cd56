import struct

import registers as reg
from binner import Binner, encode_descriptor, decode_descriptor, OP_DRAW, OP_END_FRAME


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def position(x, y, w=1.0):
    return bits(w) << 96 | bits(y) << 32 | bits(x)


def pack(indices, size, address=0):
    memory = {}
    for k, index in enumerate(indices):
        byte = address + k * size
        beat = byte & ~15
        memory[beat] = memory.get(beat, 0) | index << (8 * (byte & 15))
    return memory


# a triangle in bin 0 and one in bin 17 of a 16 x 8 grid of 16-pixel bins,
# with x and y in pixels on a viewport of scale 16 and bias 0
POSITIONS = {
    0: position(1, 1), 1: position(9, 1), 2: position(1, 9),
    3: position(17, 17), 4: position(25, 17), 5: position(17, 25),
}


def binner(indices, size=2, address=0x100, positions=POSITIONS):
    model = Binner(pack(indices, size, address), positions)
    for address, value in [(reg.GRID, 0x007F), (reg.SCALE_X, 16), (reg.SCALE_Y, 16),
                           (reg.MASK_BASE_LO, 0x1000), (reg.BIN_BASE_LO, 0x2000),
                           (reg.BIN_STRIDE, 0x100)]:
        model.write_register(address, value)
    return model


def draw(triangles, address=0x100, base_vertex=0, index32=0, **reserved):
    return encode_descriptor(OP_DRAW, triangles, address, base_vertex, index32, **reserved)


END_FRAME = encode_descriptor(OP_END_FRAME)


def test_descriptor_fields():
    value = encode_descriptor(0, 0xABCDEF, 0x12_3456_789A, 0xFEDC_BA98, 1, 0x1F, 0xFFFFFF)
    d = decode_descriptor(value)
    assert (d.op, d.index32, d.triangles) == (0, 1, 0xABCDEF)
    assert (d.index_base, d.base_vertex) == (0x12_3456_789A, 0xFEDC_BA98)
    assert value >> 104 == 0xFFFFFF


def test_two_triangles_one_frame():
    model = binner([0, 1, 2, 3, 4, 5])
    model.run([("draw", draw(2)), ("draw", END_FRAME)])
    assert [(w.address, w.data, w.strobes) for w in model.writes] == [
        (0x1000, 1 << 0 | 1 << 17, 0xFFFF),
        (0x2000, 0b01, 0x00FF),
        (0x2000 + 17 * 0x100, 0b10, 0x00FF),
    ]
    assert model.read_register(reg.FRAME_COUNT) == 1
    assert model.read_register(reg.TRIANGLE_COUNT) == 2
    assert model.read_register(reg.STATUS) == 0


def test_busy_until_end_frame():
    model = binner([0, 1, 2])
    model.run([("draw", draw(1))])
    assert model.read_register(reg.STATUS) == reg.STATUS_BUSY
    assert model.read_register(reg.TRIANGLE_COUNT) == 1


def test_unaligned_index_base_is_rounded_down():
    model = binner([9, 9, 3, 4, 5], size=2, address=0x100)
    model.run([("draw", draw(1, address=0x105)), ("draw", END_FRAME)])
    assert [r.indices for r in model.records] == [(3, 4, 5)]
    model = binner([3, 4, 5], size=4, address=0x100)
    model.run([("draw", draw(1, address=0x103, index32=1)), ("draw", END_FRAME)])
    assert [r.indices for r in model.records] == [(3, 4, 5)]


def test_index_spanning_beats():
    indices = [7] * 7 + [0, 1, 2]
    model = binner(indices, size=2, address=0x100)
    model.run([("draw", draw(1, address=0x10E)), ("draw", END_FRAME)])
    assert model.records[0].indices == (0, 1, 2)
    assert model.totals.index_beats == 2


def test_base_vertex_wraps():
    positions = {0xFFFFFFFF: POSITIONS[0], 0: POSITIONS[1], 1: POSITIONS[2]}
    model = binner([0, 1, 2], positions=positions)
    model.run([("draw", draw(1, base_vertex=0xFFFFFFFF)), ("draw", END_FRAME)])
    assert model.records[0].vertex_numbers == (0xFFFFFFFF, 0, 1)


def test_reserved_bits_are_ignored():
    model = binner([0, 1, 2])
    model.run([("draw", draw(1, reserved_low=0x1F, reserved_high=0xABCDEF)),
               ("draw", END_FRAME)])
    assert model.writes[0].data == 1


def test_empty_draw_and_end_frame_alone():
    model = binner([0, 1, 2])
    model.run([("draw", draw(0)), ("draw", END_FRAME), ("draw", END_FRAME)])
    assert model.writes == []
    assert model.read_register(reg.FRAME_COUNT) == 2
    assert model.read_register(reg.TRIANGLE_COUNT) == 0


def test_reserved_op_sets_bad_descriptor_until_next_frame():
    model = binner([0, 1, 2])
    reserved = encode_descriptor(3, 1, 0x100)
    model.run([("draw", draw(1)), ("draw", reserved), ("draw", END_FRAME)])
    assert len(model.records) == 1
    assert model.read_register(reg.STATUS) == reg.STATUS_BAD_DESCRIPTOR
    model.run([("draw", draw(1)), ("draw", END_FRAME)])
    assert model.read_register(reg.STATUS) == 0


def test_reserved_op_between_frames_is_cleared_by_next_frame():
    model = binner([0, 1, 2])
    model.run([("draw", encode_descriptor(2)), ("draw", draw(1)), ("draw", END_FRAME)])
    assert model.read_register(reg.STATUS) == 0


def test_configuration_is_copied_at_frame_start():
    model = binner([0, 1, 2])
    model.run([("draw", draw(1)), ("reg", reg.MASK_BASE_LO, 0x5000),
               ("draw", draw(1)), ("draw", END_FRAME), ("draw", draw(1)),
               ("draw", END_FRAME)])
    assert [w.address for w in model.writes if w.stream == "mask"] == [0x1000, 0x5000]
    assert model.read_register(reg.MASK_BASE_LO) == 0x5000


def test_overflow_status_is_sticky_per_frame():
    model = binner([0, 1, 2])
    model.write_register(reg.BIN_STRIDE, 0)
    model.run([("draw", draw(1)), ("draw", END_FRAME)])
    assert model.read_register(reg.STATUS) == reg.STATUS_OVERFLOW
    model.write_register(reg.BIN_STRIDE, 8)
    model.run([("draw", draw(1)), ("draw", END_FRAME)])
    assert model.read_register(reg.STATUS) == 0


def test_register_fields():
    model = Binner({}, {})
    for address in range(0, 0x100, 4):
        model.write_register(address, 0xFFFFFFFF)
    expected = {
        reg.ID: 0x4D420001, reg.CONTROL: 0x1, reg.GRID: 0x77FF,
        reg.SCALE_X: 0x3FFFF, reg.SCALE_Y: 0x3FFFF, reg.BIAS_X: 0x3FFFF,
        reg.BIAS_Y: 0x3FFFF, reg.MASK_BASE_LO: 0xFFFFFFF0, reg.MASK_BASE_HI: 0xFF,
        reg.BIN_BASE_LO: 0xFFFFFFF8, reg.BIN_BASE_HI: 0xFF, reg.BIN_STRIDE: 0xFFFFF8,
    }
    for address in range(0, 0x100, 4):
        assert model.read_register(address) == expected.get(address, 0)


def test_register_address_low_bits_are_ignored():
    model = Binner({}, {})
    model.write_register(0x013, 0x12345)
    assert model.read_register(0x012) == 0x12345


def test_grid_codes_above_four_act_as_four():
    model = Binner({}, {})
    model.write_register(reg.GRID, 0x7F7F)
    config = model.registers.frame_config()
    assert (config.columns, config.rows) == (16, 8)
    assert (config.bin_width_log2, config.bin_height_log2) == (8, 8)
