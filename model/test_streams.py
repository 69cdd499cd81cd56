from registers import FrameConfig
from streams import FrameStreams


def config(stride, mask_base=0x1000, bin_base=0x2000):
    return FrameConfig(0, 16, 8, 4, 4, 0, 0, 0, 0, mask_base, bin_base, stride)


def beats(streams):
    return [(w.address, w.data, w.strobes) for w in streams.writes]


def test_one_triangle_batch():
    streams = FrameStreams(config(0x40))
    streams.add(1 << 0 | 1 << 5)
    streams.flush()
    assert beats(streams) == [
        (0x1000, 0x21, 0xFFFF),
        (0x2000, 0x1, 0x00FF),
        (0x2140, 0x1, 0x00FF),
    ]


def test_second_word_goes_to_the_upper_lane():
    streams = FrameStreams(config(0x40))
    for _ in range(65):
        streams.add(1)
    streams.flush()
    assert beats(streams) == [
        (0x1000, 0x1, 0xFFFF),
        (0x2000, (1 << 64) - 1, 0x00FF),
        (0x1010, 0x1, 0xFFFF),
        (0x2000, 1 << 64, 0xFF00),
    ]
    assert not streams.overflow


def test_batch_bits_follow_triangle_numbers():
    streams = FrameStreams(config(0x40))
    for t in range(70):
        streams.add(1 << 3 if t in (2, 63, 66) else 0)
    streams.flush()
    assert beats(streams) == [
        (0x1000, 1 << 3, 0xFFFF),
        (0x2000 + 3 * 0x40, 1 << 2 | 1 << 63, 0x00FF),
        (0x1010, 1 << 3, 0xFFFF),
        (0x2000 + 3 * 0x40, 1 << 2 << 64, 0xFF00),
    ]


def test_word_at_capacity_is_dropped():
    streams = FrameStreams(config(8))
    for _ in range(128):
        streams.add(1 << 7)
    streams.flush()
    assert beats(streams) == [
        (0x1000, 1 << 7, 0xFFFF),
        (0x2030, ((1 << 64) - 1) << 64, 0xFF00),
        (0x1010, 1 << 7, 0xFFFF),
    ]
    assert streams.overflow
    assert streams.pointers[7] == 1


def test_zero_stride_writes_masks_only():
    streams = FrameStreams(config(0))
    streams.add(0b11)
    streams.flush()
    assert beats(streams) == [(0x1000, 0b11, 0xFFFF)]
    assert streams.overflow
    assert streams.dropped == 2


def test_odd_word_stride_alternates_lanes():
    streams = FrameStreams(config(24))
    streams.add(0b111)
    streams.flush()
    assert beats(streams) == [
        (0x1000, 0b111, 0xFFFF),
        (0x2000, 1, 0x00FF),
        (0x2010, 1 << 64, 0xFF00),
        (0x2030, 1, 0x00FF),
    ]


def test_culled_batch_writes_an_empty_mask():
    streams = FrameStreams(config(0x40))
    streams.add(0)
    streams.flush()
    assert beats(streams) == [(0x1000, 0, 0xFFFF)]


def test_empty_partial_batch_writes_nothing():
    streams = FrameStreams(config(0x40))
    for _ in range(64):
        streams.add(0)
    count = len(streams.writes)
    streams.flush()
    assert count == 1
    assert len(streams.writes) == 1


def test_addresses_wrap_at_40_bits():
    streams = FrameStreams(config(0x40, mask_base=0xFF_FFFF_FFF0, bin_base=0xFF_FFFF_FFC0))
    streams.add(0b10)
    streams.add(0b10)
    streams.flush()
    assert beats(streams) == [(0xFF_FFFF_FFF0, 0b10, 0xFFFF), (0x00_0000_0000, 0b11, 0x00FF)]
