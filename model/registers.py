from dataclasses import dataclass

from transform import signed18

ID_VALUE = 0x4D420001

ID = 0x000
CONTROL = 0x004
GRID = 0x008
SCALE_X = 0x010
SCALE_Y = 0x014
BIAS_X = 0x018
BIAS_Y = 0x01C
MASK_BASE_LO = 0x020
MASK_BASE_HI = 0x024
BIN_BASE_LO = 0x028
BIN_BASE_HI = 0x02C
BIN_STRIDE = 0x030
STATUS = 0x040
FRAME_COUNT = 0x044
TRIANGLE_COUNT = 0x048

WRITABLE = {
    CONTROL: 0x00000001,
    GRID: 0x000077FF,
    SCALE_X: 0x0003FFFF,
    SCALE_Y: 0x0003FFFF,
    BIAS_X: 0x0003FFFF,
    BIAS_Y: 0x0003FFFF,
    MASK_BASE_LO: 0xFFFFFFF0,
    MASK_BASE_HI: 0x000000FF,
    BIN_BASE_LO: 0xFFFFFFF8,
    BIN_BASE_HI: 0x000000FF,
    BIN_STRIDE: 0x00FFFFF8,
}

NAMES = {
    ID: "ID", CONTROL: "CONTROL", GRID: "GRID", SCALE_X: "SCALE_X",
    SCALE_Y: "SCALE_Y", BIAS_X: "BIAS_X", BIAS_Y: "BIAS_Y",
    MASK_BASE_LO: "MASK_BASE_LO", MASK_BASE_HI: "MASK_BASE_HI",
    BIN_BASE_LO: "BIN_BASE_LO", BIN_BASE_HI: "BIN_BASE_HI",
    BIN_STRIDE: "BIN_STRIDE", STATUS: "STATUS", FRAME_COUNT: "FRAME_COUNT",
    TRIANGLE_COUNT: "TRIANGLE_COUNT",
}

STATUS_BUSY = 1 << 0
STATUS_OVERFLOW = 1 << 1
STATUS_AXI_ERROR = 1 << 2
STATUS_BAD_DESCRIPTOR = 1 << 3
STATUS_PROTOCOL_ERROR = 1 << 4


def encode_grid(columns, rows, bin_width_log2, bin_height_log2):
    # log2 of 9 to 11 gives the codes 5 to 7, which act as 8
    return ((columns - 1) | (rows - 1) << 4
            | (bin_width_log2 - 4) << 8 | (bin_height_log2 - 4) << 12)


@dataclass(frozen=True)
class FrameConfig:
    front_cw: int
    columns: int
    rows: int
    bin_width_log2: int
    bin_height_log2: int
    scale_x: int
    scale_y: int
    bias_x: int
    bias_y: int
    mask_base: int
    bin_base: int
    bin_stride: int

    @property
    def bins(self):
        return self.columns * self.rows


class RegisterFile:
    def __init__(self):
        self.values = {address: 0 for address in WRITABLE}

    def write(self, address, data):
        address &= 0xFFC
        if address in WRITABLE:
            self.values[address] = data & WRITABLE[address]

    def read(self, address, status, frame_count, triangle_count):
        address &= 0xFFC
        if address == ID:
            return ID_VALUE
        if address == STATUS:
            return status
        if address == FRAME_COUNT:
            return frame_count & 0xFFFFFFFF
        if address == TRIANGLE_COUNT:
            return triangle_count & 0xFFFFFFFF
        return self.values.get(address, 0)

    def frame_config(self):
        v = self.values
        grid = v[GRID]
        columns = (grid & 0xF) + 1
        rows = min(((grid >> 4) & 0xF) + 1, 128 // columns)

        # codes above 4 act as 4
        bin_width_log2 = min((grid >> 8) & 0x7, 4) + 4
        bin_height_log2 = min((grid >> 12) & 0x7, 4) + 4

        return FrameConfig(
            front_cw=v[CONTROL] & 1,
            columns=columns,
            rows=rows,
            bin_width_log2=bin_width_log2,
            bin_height_log2=bin_height_log2,
            scale_x=signed18(v[SCALE_X]),
            scale_y=signed18(v[SCALE_Y]),
            bias_x=signed18(v[BIAS_X]),
            bias_y=signed18(v[BIAS_Y]),
            mask_base=v[MASK_BASE_HI] << 32 | v[MASK_BASE_LO],
            bin_base=v[BIN_BASE_HI] << 32 | v[BIN_BASE_LO],
            bin_stride=v[BIN_STRIDE],
        )
