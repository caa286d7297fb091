from dataclasses import dataclass, field

TILE_COLUMNS = 512
TILE_X_COLUMNS = 32
Z_SLICES = 8
VOXELS = TILE_COLUMNS * Z_SLICES
WINDOW_COLUMNS = 65
PACKET_ROWS = 16
MAX_PACKET_COLUMNS = 510
SLICE_COUNT = 16
DRAIN_BEATS = 2 * TILE_COLUMNS

ATAN_TABLE = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
              652, 326, 163, 81, 41, 20, 10, 5)
CORDIC_START = 39797

L_MINIMUM = 65536
L_MAXIMUM = 524287
RECIPROCAL_NUMERATOR = 1 << 35


# bit helpers

def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def fits_signed(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def fits_unsigned(value, width):
    return 0 <= value < (1 << width)


def field_of(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def pack_halfwords(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * index)
    return word


def unpack_halfwords(word, count=8, signed=True):
    values = [field_of(word, 16 * index, 16) for index in range(count)]
    if signed:
        values = [to_signed(value, 16) for value in values]
    return values


# sine and cosine

def cordic_cos_sin(angle):
    quadrant = (angle >> 14) & 3
    residual = angle & 0x3FFF

    x, y, z = CORDIC_START, 0, residual * 16
    for step, step_angle in enumerate(ATAN_TABLE):
        if z >= 0:
            x, y, z = x - (y >> step), y + (x >> step), z - step_angle
        else:
            x, y, z = x + (y >> step), y - (x >> step), z + step_angle
        assert fits_signed(x, 18) and fits_signed(y, 18) and fits_signed(z, 19)

    c = saturate(x >> 1, 16)
    s = saturate(y >> 1, 16)
    if quadrant == 0:
        return c, s
    if quadrant == 1:
        return saturate(-s, 16), c
    if quadrant == 2:
        return saturate(-c, 16), saturate(-s, 16)
    return s, saturate(-c, 16)


# configuration

@dataclass
class Geometry:
    slice_index: int = 0
    tile_x0: int = 0
    tile_y0: int = 0
    tile_z0: int = 0
    source_radius: int = 0
    column_scale: int = 0
    row_scale: int = 0
    center_column: int = 0
    center_row: int = 0
    slice_pitch: int = 0
    row_tilt: int = 0
    pi_table: list = field(default_factory=lambda: [0] * 32)


@dataclass
class ViewHeader:
    angle: int
    source_z: int
    row_origin: int
    columns: int
    first: bool
    last: bool
    window_columns: list = field(default_factory=lambda: [0] * SLICE_COUNT)


def parse_header(word):
    return ViewHeader(
        angle=field_of(word, 0, 16),
        source_z=to_signed(field_of(word, 16, 16), 16),
        row_origin=field_of(word, 32, 16),
        columns=field_of(word, 48, 16),
        first=bool(field_of(word, 64, 1)),
        last=bool(field_of(word, 65, 1)),
    )


def pack_header(header):
    word = header.angle & 0xFFFF
    word |= (header.source_z & 0xFFFF) << 16
    word |= (header.row_origin & 0xFFFF) << 32
    word |= (header.columns & 0xFFFF) << 48
    word |= int(header.first) << 64
    word |= int(header.last) << 65
    return word


def pack_window_beats(window_columns):
    return (pack_halfwords(window_columns[0:8]),
            pack_halfwords(window_columns[8:16]))


# column geometry

@dataclass
class ColumnValues:
    distance: int
    lateral: int
    length: int
    reciprocal: int
    column_gain: int
    row_gain: int
    u: int
    step: int
    v0: int
    radius_ratio: int
    weight: int
    lo: int
    hi: int


def pi_bounds(pi_table, u):
    position = clamp(u, 0, 131071)
    index = position >> 12
    next_index = min(index + 1, 31)
    fraction = (position >> 4) & 0xFF

    lo_here = pi_table[index] & 0xFFFF
    lo_next = pi_table[next_index] & 0xFFFF
    hi_here = (pi_table[index] >> 16) & 0xFFFF
    hi_next = (pi_table[next_index] >> 16) & 0xFFFF

    lo = lo_here + (((lo_next - lo_here) * fraction) >> 8)
    hi = hi_here + (((hi_next - hi_here) * fraction) >> 8)
    return lo, hi


def column_geometry(geometry, cos, sin, source_z, column):
    x = geometry.tile_x0 + column % TILE_X_COLUMNS
    y = geometry.tile_y0 + column // TILE_X_COLUMNS

    distance = (x * cos + y * sin) >> 7
    lateral = (y * cos - x * sin) >> 7
    length = clamp(geometry.source_radius * 256 - distance, L_MINIMUM, L_MAXIMUM)
    reciprocal = RECIPROCAL_NUMERATOR // length
    column_gain = (geometry.column_scale * reciprocal) >> 12
    row_gain = (geometry.row_scale * reciprocal) >> 12

    u = saturate(geometry.center_column + ((lateral * column_gain) >> 15), 24)
    step = min((geometry.slice_pitch * row_gain) >> 15, 65535)

    z_offset = geometry.tile_z0 - source_z
    tilt = (geometry.row_tilt * (u - geometry.center_column)) >> 12
    v0 = saturate(geometry.center_row + ((z_offset * row_gain) >> 11) + tilt, 24)

    radius_ratio = min((geometry.source_radius * reciprocal) >> 13, 65535)
    weight = min((radius_ratio * radius_ratio) >> 14, 65535)

    lo, hi = pi_bounds(geometry.pi_table, u)

    assert fits_signed(distance, 23) and fits_signed(lateral, 23)
    assert fits_unsigned(reciprocal, 20)
    assert fits_unsigned(column_gain, 20) and fits_unsigned(row_gain, 20)
    return ColumnValues(distance, lateral, length, reciprocal, column_gain,
                        row_gain, u, step, v0, radius_ratio, weight, lo, hi)


# lanes

@dataclass
class VoxelPosition:
    row: int
    row_fraction: int
    column: int
    column_fraction: int


def voxel_row(column_values, z_slice):
    return column_values.v0 + z_slice * column_values.step


def locate_voxel(column_values, z_slice, row_origin, window_column):
    v = voxel_row(column_values, z_slice)
    row_offset = v - row_origin * 256
    column_offset = column_values.u - window_column * 256

    if not column_values.lo <= v <= column_values.hi:
        return None
    if not 0 <= row_offset < (PACKET_ROWS - 1) * 256:
        return None
    if not 0 <= column_offset < (WINDOW_COLUMNS - 1) * 256:
        return None
    return VoxelPosition(row_offset >> 8, row_offset & 0xFF,
                         column_offset >> 8, column_offset & 0xFF)


def interpolate(window_samples, position):
    r, c = position.row, position.column
    s00 = window_samples[r][c]
    s01 = window_samples[r][c + 1]
    s10 = window_samples[r + 1][c]
    s11 = window_samples[r + 1][c + 1]

    a = s00 * 256 + (s01 - s00) * position.column_fraction
    b = s10 * 256 + (s11 - s10) * position.column_fraction
    p = a * 256 + (b - a) * position.row_fraction
    assert fits_signed(a, 24) and fits_signed(b, 24) and fits_signed(p, 32)
    return p


def is_rounding_tie(product):
    return product % (1 << 24) == 1 << 23


def round_contribution(product):
    whole = product >> 24
    remainder = product % (1 << 24)
    if remainder > 1 << 23 or (remainder == 1 << 23 and whole & 1):
        whole += 1
    assert fits_signed(whole, 24)
    return whole


def accumulate(total, contribution):
    return saturate(total + contribution, 32)


@dataclass
class ViewResult:
    contributions: list
    positions: list
    columns: list
    rounding_ties: int = 0
    overflows: list = field(default_factory=list)

    @property
    def overflowing_columns(self):
        return sorted({index // Z_SLICES for index in self.overflows})


def walk_view(geometry, header, window_samples):
    cos, sin = cordic_cos_sin(header.angle)
    window_column = header.window_columns[geometry.slice_index]
    result = ViewResult([0] * VOXELS, [None] * VOXELS, [])

    for n in range(TILE_COLUMNS):
        column_values = column_geometry(geometry, cos, sin, header.source_z, n)
        result.columns.append(column_values)
        for k in range(Z_SLICES):
            position = locate_voxel(column_values, k, header.row_origin,
                                    window_column)
            if position is None:
                continue
            product = interpolate(window_samples, position) * column_values.weight
            if is_rounding_tie(product):
                result.rounding_ties += 1
            result.contributions[n * Z_SLICES + k] = round_contribution(product)
            result.positions[n * Z_SLICES + k] = position
    return result


# drain

def drain_beats(sums):
    beats = []
    for n in range(TILE_COLUMNS):
        for half in range(2):
            data = 0
            for lane in range(4):
                value = sums[n * Z_SLICES + half * 4 + lane]
                data |= (value & 0xFFFFFFFF) << (32 * lane)
            beats.append((data, n == TILE_COLUMNS - 1 and half == 1))
    return beats


# registers

CTRL = 0x000
STATUS = 0x004
IRQ_ENABLE = 0x008
SLICE_INDEX = 0x00C
TILE_X0 = 0x010
TILE_Y0 = 0x014
TILE_Z0 = 0x018
SOURCE_RADIUS = 0x01C
COLUMN_SCALE = 0x020
ROW_SCALE = 0x024
CENTER_COLUMN = 0x028
CENTER_ROW = 0x02C
SLICE_PITCH = 0x030
ROW_TILT = 0x034
VIEW_COUNT = 0x038
TILE_COUNT = 0x03C
PI_TABLE = 0x100

# offset: name, stored bits, access
REGISTER_MAP = {
    CTRL: ("CTRL", 0x1, "rw"),
    STATUS: ("STATUS", 0x7, "status"),
    IRQ_ENABLE: ("IRQ_ENABLE", 0x7, "rw"),
    SLICE_INDEX: ("SLICE_INDEX", 0xF, "geometry"),
    TILE_X0: ("TILE_X0", 0xFFF, "geometry"),
    TILE_Y0: ("TILE_Y0", 0xFFF, "geometry"),
    TILE_Z0: ("TILE_Z0", 0xFFFF, "geometry"),
    SOURCE_RADIUS: ("SOURCE_RADIUS", 0xFFF, "geometry"),
    COLUMN_SCALE: ("COLUMN_SCALE", 0xFFF, "geometry"),
    ROW_SCALE: ("ROW_SCALE", 0xFFF, "geometry"),
    CENTER_COLUMN: ("CENTER_COLUMN", 0x3FFFF, "geometry"),
    CENTER_ROW: ("CENTER_ROW", 0x3FFFF, "geometry"),
    SLICE_PITCH: ("SLICE_PITCH", 0xFFF, "geometry"),
    ROW_TILT: ("ROW_TILT", 0xFFF, "geometry"),
    VIEW_COUNT: ("VIEW_COUNT", 0xFFFF, "read_only"),
    TILE_COUNT: ("TILE_COUNT", 0xFFFF, "read_only"),
}
for entry in range(32):
    REGISTER_MAP[PI_TABLE + 4 * entry] = (f"PI_TABLE[{entry}]", 0xFFFFFFFF, "geometry")

TILE_DONE = 0x1
PACKET_ERROR = 0x2
SATURATED = 0x4
FLAGS = TILE_DONE | PACKET_ERROR | SATURATED
IDLE = 0x100
TILE_OPEN = 0x200

OKAY = "OKAY"
ERROR = "ERROR"


class RegisterFile:
    def __init__(self):
        self.values = {offset: 0 for offset in REGISTER_MAP}

    def access_error(self, address, size, write, disabled):
        if size != 2 or address & 3:
            return True
        if address not in REGISTER_MAP:
            return True
        access = REGISTER_MAP[address][2]
        if write and access == "read_only":
            return True
        if write and access == "geometry" and not disabled:
            return True
        return False

    def write(self, address, data, disabled, size=2):
        if self.access_error(address, size, True, disabled):
            return ERROR
        mask = REGISTER_MAP[address][1]
        if address == STATUS:
            self.values[STATUS] &= ~data & mask
        else:
            self.values[address] = data & mask
        return OKAY

    def read(self, address, size=2):
        if self.access_error(address, size, False, True):
            return ERROR, 0
        return OKAY, self.values[address]

    @property
    def enable(self):
        return bool(self.values[CTRL] & 1)

    def geometry(self):
        values = self.values
        return Geometry(
            slice_index=values[SLICE_INDEX],
            tile_x0=to_signed(values[TILE_X0], 12),
            tile_y0=to_signed(values[TILE_Y0], 12),
            tile_z0=to_signed(values[TILE_Z0], 16),
            source_radius=values[SOURCE_RADIUS],
            column_scale=values[COLUMN_SCALE],
            row_scale=values[ROW_SCALE],
            center_column=values[CENTER_COLUMN],
            center_row=values[CENTER_ROW],
            slice_pitch=values[SLICE_PITCH],
            row_tilt=to_signed(values[ROW_TILT], 12),
            pi_table=[values[PI_TABLE + 4 * entry] for entry in range(32)],
        )


def geometry_writes(geometry):
    writes = [
        (SLICE_INDEX, geometry.slice_index),
        (TILE_X0, geometry.tile_x0 & 0xFFF),
        (TILE_Y0, geometry.tile_y0 & 0xFFF),
        (TILE_Z0, geometry.tile_z0 & 0xFFFF),
        (SOURCE_RADIUS, geometry.source_radius),
        (COLUMN_SCALE, geometry.column_scale),
        (ROW_SCALE, geometry.row_scale),
        (CENTER_COLUMN, geometry.center_column),
        (CENTER_ROW, geometry.center_row),
        (SLICE_PITCH, geometry.slice_pitch),
        (ROW_TILT, geometry.row_tilt & 0xFFF),
    ]
    writes += [(PI_TABLE + 4 * entry, word) for entry, word in enumerate(geometry.pi_table)]
    return writes


# slice

class SliceModel:
    def __init__(self):
        self.sums = [0] * VOXELS
        self.voxel_beats = []
        self.malformed_packets = 0
        self.views_walked = 0
        self.rounding_ties = 0
        self.positive_saturations = 0
        self.negative_saturations = 0
        self.saturating_sums = 0
        self.saturating_writes = 0
        self.view_results = []
        self.keep_view_results = False
        self.hold_drains = False
        self.beat_index = 0
        self.skipping = False
        self.reset(system=True)

    def reset(self, system=False):
        """A compute reset alone, or a system reset, which asserts both resets.
        A compute reset alone keeps the framing, so that the rest of a packet
        that it interrupts is skipped to its tlast without any check. After a
        system reset the next beat is a header."""
        # the accumulator SRAMs keep their contents
        self.registers = RegisterFile()
        self.skipping = not system and (self.beat_index > 0 or self.skipping)
        self.beat_index = 0
        self.header = None
        self.packet_checked = False
        self.packet_loading = False
        self.window_samples = None
        self.tile_open = False
        self.first_view_pending = False
        self.abandon_pending = False
        # beats of closed tiles that the voxel stream has not taken yet
        self.waiting_drains = []

    # status

    @property
    def idle(self):
        return not (self.beat_index > 0 and self.packet_loading) and not self.waiting_drains

    @property
    def disabled(self):
        return not self.registers.enable and self.idle

    @property
    def irq(self):
        values = self.registers.values
        return bool(values[STATUS] & values[IRQ_ENABLE])

    def set_flag(self, flag):
        self.registers.values[STATUS] |= flag

    def count_up(self, address):
        self.registers.values[address] = (self.registers.values[address] + 1) & 0xFFFF

    # configuration port

    def write_register(self, address, data, size=2):
        was_enabled = self.registers.enable
        response = self.registers.write(address, data, self.disabled, size)
        if response == OKAY and was_enabled and not self.registers.enable:
            self.abandon_pending = True
            if self.idle:
                self.finish_abandon()
        return response

    def read_register(self, address, size=2):
        response, data = self.registers.read(address, size)
        if response == OKAY and address == STATUS:
            data |= IDLE if self.idle else 0
            data |= TILE_OPEN if self.tile_open or self.waiting_drains else 0
        return response, data

    def finish_abandon(self):
        if self.abandon_pending:
            self.tile_open = False
            self.abandon_pending = False

    # projection stream

    def receive_beat(self, data, last):
        if self.skipping:
            self.skipping = not last
            return
        index = self.beat_index
        if index == 0:
            self.start_packet(data)
        elif index <= 2:
            half = index - 1
            self.header.window_columns[8 * half:8 * half + 8] = \
                unpack_halfwords(data, signed=False)
        elif self.packet_loading:
            self.store_samples(index, data)

        if last:
            self.end_packet(index)
            self.beat_index = 0
        else:
            self.beat_index = index + 1

    def start_packet(self, data):
        self.header = parse_header(data)
        # a packet that starts while disabled is only skipped to its tlast
        self.packet_checked = self.registers.enable
        self.packet_loading = self.registers.enable and (self.header.first or self.tile_open)
        self.window_samples = [[0] * WINDOW_COLUMNS for _ in range(PACKET_ROWS)]

    def store_samples(self, index, data):
        packet_column = (index - 3) // 2
        half = (index - 3) % 2
        window_column = self.header.window_columns[self.registers.values[SLICE_INDEX]]
        j = packet_column - window_column
        if 0 <= j < WINDOW_COLUMNS:
            for row, value in enumerate(unpack_halfwords(data)):
                self.window_samples[8 * half + row][j] = value

    def packet_well_formed(self, last_index):
        header = self.header
        if not 1 <= header.columns <= MAX_PACKET_COLUMNS:
            return False
        if last_index != 2 + 2 * header.columns:
            return False
        window_column = header.window_columns[self.registers.values[SLICE_INDEX]]
        return window_column + WINDOW_COLUMNS <= header.columns

    def end_packet(self, last_index):
        if not self.packet_checked:
            pass
        elif not self.packet_well_formed(last_index):
            self.malformed_packets += 1
            self.set_flag(PACKET_ERROR)
        elif self.packet_loading:
            self.use_view()
        self.packet_loading = False
        self.finish_abandon()

    def use_view(self):
        header = self.header
        if header.first:
            self.tile_open = True
            self.first_view_pending = True

        result = walk_view(self.registers.geometry(), header, self.window_samples)
        if self.keep_view_results:
            self.view_results.append((header, result))
        self.add_view(result)

        if header.last:
            self.tile_open = False
            self.waiting_drains.append(drain_beats(self.sums))
            if not self.hold_drains:
                self.take_voxel_beats(len(self.waiting_drains[-1]))

    def take_voxel_beats(self, count):
        while count and self.waiting_drains:
            drain = self.waiting_drains[0]
            taken = min(count, len(drain))
            self.voxel_beats += drain[:taken]
            del drain[:taken]
            count -= taken
            if not drain:
                self.waiting_drains.pop(0)
                self.set_flag(TILE_DONE)
                self.count_up(TILE_COUNT)

    def add_view(self, result):
        if self.first_view_pending:
            self.sums = list(result.contributions)
            self.first_view_pending = False
        else:
            for index, contribution in enumerate(result.contributions):
                if not fits_signed(self.sums[index] + contribution, 32):
                    result.overflows.append(index)
                total = accumulate(self.sums[index], contribution)
                if total == 0x7FFFFFFF and contribution > 0:
                    self.positive_saturations += 1
                elif total == -0x80000000 and contribution < 0:
                    self.negative_saturations += 1
                self.sums[index] = total
            self.saturating_sums += len(result.overflows)
            self.saturating_writes += len(result.overflowing_columns)
            if result.overflows:
                self.set_flag(SATURATED)
        self.rounding_ties += result.rounding_ties
        self.views_walked += 1
        self.count_up(VIEW_COUNT)
