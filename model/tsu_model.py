"""TSU reference model."""

from dataclasses import dataclass, field

SLOTS = 6
LANES = 4
CACHES = 4
RING_WORDS = 128
CACHE_WORDS = 256


def signed16(value):
    if not -0x8000 <= value <= 0x7FFF:
        raise ValueError(f"coordinate {value} does not fit in 16 bits")
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


@dataclass
class Slot:
    ksize: int = 1
    dil: int = 1
    pad: int = 0
    stride_log2: int = 0
    reuse_x: bool = False
    reuse_y: bool = False
    icb_m1: int = 0
    ocb_m1: int = 0
    in_w: int = 1
    in_h: int = 1
    ring_rows_m1: int = 0
    col_base: int = 0
    col_half: int = 0
    row_base: int = 0
    row_step: int = 0
    base: int = 0
    strides: tuple = (0, 0, 0, 0)

    @property
    def kspan(self):
        return ((self.ksize - 1) * self.dil) & 0xFFFF

    @property
    def stride(self):
        return 1 << self.stride_log2

    @property
    def ring_rows(self):
        return self.ring_rows_m1 + 1

    def kernel_word(self):
        return (self.ksize & 0xF) | (self.dil & 0xF) << 4 | (self.pad & 0xF) << 8 \
            | (self.stride_log2 & 0x3) << 12 | int(self.reuse_x) << 16 | int(self.reuse_y) << 17

    def words(self):
        """Register words of the descriptor, by offset."""
        return [
            (0x00, self.kernel_word()),
            (0x04, (self.icb_m1 & 0xFF) | (self.ocb_m1 & 0xFF) << 8),
            (0x08, (self.in_w & 0xFFFF) | (self.in_h & 0xFFFF) << 16),
            (0x0C, self.ring_rows_m1 & 0xF),
            (0x10, (self.col_base & 0xFF) | (self.col_half & 0xFF) << 8
             | (self.row_base & 0xFF) << 16 | (self.row_step & 0xFF) << 24),
            (0x14, self.base & 0xFFFFFFFF),
        ] + [(0x18 + 4 * n, self.strides[n] & 0xFFFFFFFF) for n in range(4)]


@dataclass
class Program:
    last_slot: int
    tile_w: int
    tile_h: int
    out_w: int
    out_h: int
    slots: list = field(default_factory=lambda: [Slot() for _ in range(SLOTS)])

    @property
    def layers(self):
        return min(self.last_slot, SLOTS - 1) + 1

    def register_writes(self):
        """APB writes that load the program, slot descriptors first."""
        writes = []
        for index, slot in enumerate(self.slots):
            base = 0x100 + 0x40 * index
            writes += [(base + offset, value) for offset, value in slot.words()]
        writes += [
            (0x000, self.last_slot & 0xF),
            (0x008, (self.tile_w & 0xFFFF) | (self.tile_h & 0xFFFF) << 16),
            (0x00C, (self.out_w & 0xFFFF) | (self.out_h & 0xFFFF) << 16),
        ]
        return writes

    def tiles(self, tag_base=0):
        """Tile commands over the whole image, in raster order."""
        result = []
        columns = -(-self.out_w // self.tile_w)
        rows = -(-self.out_h // self.tile_h)
        for row in range(rows):
            for column in range(columns):
                tag = (tag_base + row * columns + column) & 0xFF
                result.append(Tile(column * self.tile_w, row * self.tile_h, column, tag))
        return result


@dataclass
class Tile:
    x0: int
    y0: int
    tcol: int
    tag: int

    def command(self):
        return (self.x0 & 0xFFFF) | (self.y0 & 0xFFFF) << 16 | (self.tcol & 0xFF) << 32 \
            | (self.tag & 0xFF) << 40


@dataclass
class Axis:
    """One slot's ranges in one direction."""
    a: int
    b: int
    left: int
    right: int
    ws: int
    we: int
    lw: int
    rw: int


@dataclass
class Ring:
    slot: int
    width: int
    height: int
    rows: int
    rx: int
    ry: int
    sx: int
    sy: int
    origin_x: int
    origin_y: int


def walk_axis(program, start, tile, out, size_name, reuse_name, first):
    layers = program.layers
    a = signed16(start)
    b = signed16(min(start + tile, out) - 1)
    left = signed16(start - 1)
    right = signed16(start + tile)
    result = [None] * layers
    for index in range(layers - 1, -1, -1):
        slot = program.slots[index]
        step = slot.stride
        span = slot.kspan
        pad = slot.pad
        size = getattr(slot, size_name)
        ws = signed16(max(0, a * step - pad))
        we = signed16(min(size - 1, b * step + span - pad))
        lw = signed16(min(size - 1, left * step + span - pad))
        rw = signed16(max(0, right * step - pad))
        result[index] = Axis(a, b, left, right, ws, we, lw, rw)

        # ranges of the slot below
        if index > 0:
            reuse = getattr(program.slots[index - 1], reuse_name)
            b = we
            left = lw
            a = lw + 1 if reuse and not first else ws
            right = we + 1 if reuse else rw
    return result


class TileGeometry:
    """Windows, rings and streams of one tile."""

    def __init__(self, program, tile):
        self.program = program
        self.tile = tile
        self.first_col = tile.x0 == 0
        self.last_col = tile.x0 + program.tile_w >= program.out_w
        self.first_row = tile.y0 == 0
        self.last_row = tile.y0 + program.tile_h >= program.out_h
        self.x = walk_axis(program, tile.x0, program.tile_w, program.out_w, "in_w", "reuse_x",
                           self.first_col)
        self.y = walk_axis(program, tile.y0, program.tile_h, program.out_h, "in_h", "reuse_y",
                           self.first_row)
        self.rings = [self._ring(index) for index in range(program.layers - 1)]

    def _ring(self, index):
        slot = self.program.slots[index]
        x = self.x[index + 1]
        y = self.y[index + 1]
        width = x.we - x.ws + 1
        height = y.we - y.ws + 1
        rx = x.lw - x.ws + 1 if slot.reuse_x and not self.first_col else 0
        ry = y.lw - y.ws + 1 if slot.reuse_y and not self.first_row else 0
        sx = x.we - x.rw + 1 if slot.reuse_x and not self.last_col else 0
        sy = y.we - y.rw + 1 if slot.reuse_y and not self.last_row else 0
        return Ring(index, width, height, slot.ring_rows, clamp(rx, 0, width), clamp(ry, 0, height),
                    clamp(sx, 0, width), clamp(sy, 0, height), x.ws, y.ws)

    def window(self, index):
        return self.x[index].ws, self.x[index].we, self.y[index].ws, self.y[index].we

    def stream_length(self, index):
        slot = self.program.slots[index]
        ws, we, wsy, wey = self.window(index)
        return (slot.ocb_m1 + 1) * (wey - wsy + 1) * (we - ws + 1) * (slot.icb_m1 + 1)

    def stream(self, index):
        """Addresses of one slot's stream, in issue order."""
        slot = self.program.slots[index]
        ws, we, wsy, wey = self.window(index)
        s0, s1, s2, s3 = slot.strides
        for o in range(slot.ocb_m1 + 1):
            for y in range(wsy, wey + 1):
                for x in range(ws, we + 1):
                    for i in range(slot.icb_m1 + 1):
                        yield (slot.base + y * s2 + x * s1 + o * s3 + i * s0) & 0xFFFFFFFF


def stream_hash(addresses):
    value = 0
    for address in addresses:
        value = ((value * 31) ^ address) & 0xFFFFFFFF
    return value


def word_data(slot, x, y):
    """Data that the array writes for one pixel of one layer."""
    value = (slot & 0xF) << 40 | (x & 0xFFFFF) << 20 | (y & 0xFFFFF)
    value = (value * 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
    return value ^ (value >> 29)


# Overlap cache areas

def col_save_address(slot, ring, tcol, row, column):
    return (slot.col_base + (tcol & 1) * slot.col_half + row * ring.sx
            + column - (ring.width - ring.sx)) % CACHE_WORDS


def col_restore_address(slot, ring, tcol, row, column):
    return (slot.col_base + (1 - (tcol & 1)) * slot.col_half + row * ring.rx + column) % CACHE_WORDS


def row_save_address(slot, ring, tcol, row, column):
    return (slot.row_base + (tcol & 0xFF) * slot.row_step + (row - (ring.height - ring.sy)) * ring.width
            + column) % CACHE_WORDS


def row_restore_address(slot, ring, tcol, row, column):
    return (slot.row_base + (tcol & 0xFF) * slot.row_step + row * ring.width + column) % CACHE_WORDS


def ring_word(ring, row, column):
    return (row % ring.rows) * ring.width + column


def row_restores(program, ring, tcol, row):
    """Restores on entering a ring row, as (column, cache, address) in write order."""
    slot = program.slots[ring.slot]
    cache = ring.slot % CACHES
    if row < ring.ry:
        return [(c, cache, row_restore_address(slot, ring, tcol, row, c)) for c in range(ring.width)]
    return [(c, cache, col_restore_address(slot, ring, tcol, row, c)) for c in range(ring.rx)]


def word_saves(program, ring, tcol, row, column):
    """Cache words that one ring word is saved to."""
    slot = program.slots[ring.slot]
    cache = ring.slot % CACHES
    saves = []
    if column >= ring.width - ring.sx:
        saves.append((cache, col_save_address(slot, ring, tcol, row, column)))
    if row >= ring.height - ring.sy:
        saves.append((cache, row_save_address(slot, ring, tcol, row, column)))
    return saves


def written_columns(ring, row):
    """Columns of a ring row that the array writes, the last one last."""
    if row < ring.ry:
        return []
    return list(range(ring.rx, ring.width))


def check_program(program, tiles=None):
    """Software rules of the specification that a program must keep, over the tiles sent."""
    problems = []
    layers = program.layers
    for index in range(layers):
        slot = program.slots[index]
        if not 1 <= slot.ksize <= 15 or not 1 <= slot.dil <= 15:
            problems.append(f"slot {index}: kernel size or dilation out of range")
        if not 1 <= slot.in_w <= 32767 or not 1 <= slot.in_h <= 32767:
            problems.append(f"slot {index}: input size out of range")
    for tile in program.tiles() if tiles is None else tiles:
        geometry = TileGeometry(program, tile)
        for index in range(layers):
            ws, we, wsy, wey = geometry.window(index)
            if we < ws or wey < wsy:
                problems.append(f"tile {tile}: slot {index} has an empty window")
        for ring in geometry.rings:
            slot = program.slots[ring.slot]
            if ring.rows * ring.width > RING_WORDS:
                problems.append(f"tile {tile}: ring {ring.slot} holds {ring.rows} x {ring.width} words")
            if ring.height * ring.sx > slot.col_half:
                problems.append(f"tile {tile}: ring {ring.slot} column halo exceeds COL_HALF")
            if ring.sy * ring.width > slot.row_step:
                problems.append(f"tile {tile}: ring {ring.slot} row halo exceeds ROW_STEP")
    problems += check_cache_areas(program)
    return problems


def cache_footprint(program):
    """Slots that save into each cache word, over the whole image."""
    used = {}
    for tile in program.tiles():
        geometry = TileGeometry(program, tile)
        for ring in geometry.rings:
            for row in range(ring.height):
                for column in range(ring.width):
                    for cache, address in word_saves(program, ring, tile.tcol, row, column):
                        used.setdefault((cache, address), set()).add(ring.slot)
    return used


def check_cache_areas(program):
    """Slots that share a cache must not save into each other's areas."""
    problems = []
    for (cache, address), slots in sorted(cache_footprint(program).items()):
        if len(slots) > 1:
            problems.append(f"cache {cache} word {address} is saved by slots {sorted(slots)}")
    return problems
