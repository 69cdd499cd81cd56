from dataclasses import dataclass

BATCH = 64
ADDRESS_MASK = (1 << 40) - 1


@dataclass(frozen=True)
class WriteBeat:
    address: int
    data: int
    strobes: int
    stream: str


class FrameStreams:
    def __init__(self, config):
        self.config = config
        self.pointers = [0] * 128
        self.columns = []
        self.batch = 0
        self.writes = []
        self.overflow = False
        self.dropped = 0

    def add(self, column):
        self.columns.append(column)
        if len(self.columns) == BATCH:
            self.flush()

    def flush(self):
        if not self.columns:
            return
        words = [0] * 128
        for j, column in enumerate(self.columns):
            for b in range(128):
                if column >> b & 1:
                    words[b] |= 1 << j
        mask = 0
        for b in range(128):
            if words[b]:
                mask |= 1 << b

        config = self.config
        address = (config.mask_base + 16 * self.batch) & ADDRESS_MASK
        self.writes.append(WriteBeat(address, mask, 0xFFFF, "mask"))

        capacity = config.bin_stride // 8
        for b in range(128):
            if not words[b]:
                continue
            if self.pointers[b] >= capacity:
                self.overflow = True
                self.dropped += 1
                continue
            address = (config.bin_base + b * config.bin_stride
                       + 8 * self.pointers[b]) & ADDRESS_MASK
            if address & 8:
                beat = WriteBeat(address & ~15, words[b] << 64, 0xFF00, f"bin {b}")
            else:
                beat = WriteBeat(address & ~15, words[b], 0x00FF, f"bin {b}")
            self.writes.append(beat)
            self.pointers[b] += 1

        self.columns = []
        self.batch += 1
