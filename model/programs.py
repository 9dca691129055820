"""Layer groups of the testbench runs."""

from tsu_model import CACHES, CACHE_WORDS, SLOTS, Program, Slot, TileGeometry


def layer(ksize=3, pad=None, stride_log2=0, dil=1, reuse=True, size=(48, 16), rows=4,
          channels=(1, 1), cache=(0, 0, 0, 0), base=0, strides=None):
    if pad is None:
        pad = (ksize - 1) * dil // 2
    width, height = size
    if strides is None:
        word = 0x40
        strides = (word, word * channels[0], word * channels[0] * width,
                   word * channels[0] * width * height)
    return Slot(ksize=ksize, dil=dil, pad=pad, stride_log2=stride_log2,
                reuse_x=reuse if isinstance(reuse, bool) else reuse[0],
                reuse_y=reuse if isinstance(reuse, bool) else reuse[1],
                icb_m1=channels[0] - 1, ocb_m1=channels[1] - 1,
                in_w=width, in_h=height, ring_rows_m1=rows - 1,
                col_base=cache[0], col_half=cache[1], row_base=cache[2], row_step=cache[3],
                base=base, strides=tuple(value & 0xFFFFFFFF for value in strides))


def group(slots, tile, out, last_slot=None):
    program = Program(last_slot=len(slots) - 1 if last_slot is None else last_slot,
                      tile_w=tile[0], tile_h=tile[1], out_w=out[0], out_h=out[1])
    for index, slot in enumerate(slots):
        program.slots[index] = slot
    return program


def allocate_caches(program):
    """Place each slot's column and row areas in its cache, just large enough."""
    col_half = {}
    row_step = {}
    for tile in program.tiles():
        for ring in TileGeometry(program, tile).rings:
            col_half[ring.slot] = max(col_half.get(ring.slot, 0), ring.height * ring.sx)
            row_step[ring.slot] = max(row_step.get(ring.slot, 0), ring.sy * ring.width)
    columns = -(-program.out_w // program.tile_w)
    for cache in range(CACHES):
        free = 0
        for index in range(cache, program.layers - 1, CACHES):
            slot = program.slots[index]
            slot.col_base = free
            slot.col_half = col_half.get(index, 0)
            slot.row_base = free + 2 * slot.col_half
            slot.row_step = row_step.get(index, 0)
            free = slot.row_base + columns * slot.row_step
        if free > CACHE_WORDS:
            raise ValueError(f"cache {cache} needs {free} words")
    return program


def workload():
    """Five 3x3 convolutions and a 2x2 pooling, one per slot and without halo reuse, over two rows
    of three tiles."""
    slots = [layer(size=(48, 16), rows=4, reuse=False, channels=(2, 2), base=0x0010_0000 * (index + 1))
             for index in range(SLOTS - 1)]
    slots.append(layer(ksize=2, pad=0, stride_log2=1, reuse=False, size=(48, 16), rows=4, channels=(2, 2),
                       base=0x0010_0000 * SLOTS))
    return group(slots, tile=(8, 4), out=(24, 8))


def halo_wide_rows():
    """A 32 x 20 ring window in a 4-row ring, two tiles by two."""
    return group([
        layer(size=(62, 38), rows=4, cache=(0, 40, 80, 64), base=0x0100_0000),
        layer(size=(62, 38), rows=4, reuse=False, base=0x0200_0000),
    ], tile=(31, 19), out=(62, 38))


def halo_corners():
    """Six layers over three rows of three tiles, slots 0 and 4 on one cache."""
    return allocate_caches(group([
        layer(size=(30, 15), rows=3, base=0x0300_0000),
        layer(ksize=3, size=(30, 15), rows=5, base=0x0310_0000),
        layer(ksize=2, dil=2, size=(30, 15), rows=6, base=0x0320_0000),
        layer(ksize=5, size=(30, 15), rows=2, base=0x0330_0000),
        layer(ksize=1, size=(30, 15), rows=4, base=0x0340_0000),
        layer(ksize=3, size=(30, 15), rows=4, reuse=False, base=0x0350_0000),
    ], tile=(10, 5), out=(30, 15)))


def halo_recompute():
    """Four tile columns, wider than the row-halo area holds, so the row halo is recomputed."""
    return group([
        layer(size=(64, 16), rows=6, reuse=(True, False), cache=(0, 20, 40, 60), base=0x0400_0000),
        layer(size=(64, 16), rows=4, reuse=False, base=0x0410_0000),
    ], tile=(16, 8), out=(64, 16))


def streams():
    """Six layers with every loop count and most kernels, one a 3x3 layer on 32-word rows."""
    return allocate_caches(group([
        layer(ksize=3, size=(32, 24), rows=3, reuse=False, channels=(1, 2), base=0xFFFF_F000,
              strides=(0x800, 0x10, 0x400, 0x10_0000)),
        layer(ksize=3, size=(32, 24), rows=3, reuse=(True, False), channels=(3, 1), base=0x0001_0000,
              strides=(-0x10, 0x30, 0x600, 0)),
        layer(ksize=1, size=(32, 24), rows=4, reuse=(False, True), base=0x8000_0000,
              strides=(0, -8, 0x7000_0000, 0)),
        layer(ksize=3, size=(32, 24), rows=4, reuse=False, channels=(2, 2), base=0x0000_0000,
              strides=(0x400, 1, 32, 0x8000)),
        layer(ksize=2, stride_log2=1, pad=0, size=(32, 24), rows=6, channels=(1, 3),
              base=0x1234_5678, strides=(0, 0x44, 0x440, 0x10000)),
        layer(ksize=3, dil=2, size=(16, 12), rows=5, reuse=False, channels=(2, 1), base=0x0BAD_0000,
              strides=(0x8, 0x100, 0x2000, 0x10_0000)),
    ], tile=(8, 4), out=(16, 12), last_slot=15))


def streams_wide_strides():
    """Strides of four and eight, with dilation and padding."""
    return group([
        layer(ksize=2, stride_log2=3, pad=1, size=(48, 16), rows=2, reuse=False, channels=(1, 2),
              base=0xFFFF_FFF0, strides=(4, 0x100, 0x8000, 0x7FFF_FFFF)),
        layer(ksize=4, stride_log2=2, dil=3, pad=5, size=(6, 2), rows=4, reuse=False, channels=(2, 1),
              base=0x2000_0000, strides=(-1, -0x20, 0x1000, 0)),
    ], tile=(1, 1), out=(2, 1))


def lanes():
    """Two rings with halos and a plain last ring, two tiles by two."""
    return allocate_caches(group([
        layer(size=(24, 12), rows=4, base=0x0500_0000),
        layer(size=(24, 12), rows=3, base=0x0510_0000),
        layer(ksize=1, size=(24, 12), rows=4, reuse=False, base=0x0520_0000),
    ], tile=(12, 6), out=(24, 12)))


def pointwise():
    """Three 1x1 layers, so no tile has a halo."""
    return group([
        layer(ksize=1, size=(12, 6), rows=2, base=0x0600_0000),
        layer(ksize=1, size=(12, 6), rows=3, base=0x0610_0000),
        layer(ksize=1, size=(12, 6), rows=2, channels=(2, 1), base=0x0620_0000),
    ], tile=(6, 3), out=(12, 6))


def cache_rate():
    """Slots 0 and 4 share cache 0 with wide halos, more than one cache port can keep up with."""
    return allocate_caches(group([
        layer(size=(12, 12), rows=5, base=0x0700_0000),
        layer(ksize=5, size=(12, 12), rows=2, reuse=False, base=0x0710_0000),
        layer(ksize=1, size=(12, 12), rows=2, reuse=False, base=0x0720_0000),
        layer(ksize=1, size=(12, 12), rows=2, reuse=False, base=0x0730_0000),
        layer(ksize=1, size=(12, 12), rows=5, base=0x0740_0000),
        layer(ksize=3, size=(12, 12), rows=2, reuse=False, base=0x0750_0000),
    ], tile=(6, 4), out=(12, 12)))


def reset_traffic():
    """A short group that keeps every interface busy around a reset."""
    return allocate_caches(group([
        layer(size=(16, 8), rows=4, channels=(2, 1), base=0x0800_0000),
        layer(size=(16, 8), rows=4, base=0x0810_0000),
        layer(ksize=1, size=(16, 8), rows=2, reuse=False, channels=(1, 2), base=0x0820_0000),
    ], tile=(8, 4), out=(16, 8)))


# Groups that model_check runs over their whole image. halo_whole_save, far_tile and halo_lag are
# sent only in part, so their other tiles are not checked.
ALL = ["workload", "halo_wide_rows", "halo_corners", "halo_recompute", "streams",
       "streams_wide_strides", "lanes", "pointwise", "cache_rate", "reset_traffic", "single", "halo_deep", "halo_deep_even", "halo_deep_short", "near_end",
       "stream_shapes", "halo_frames", "save_limit", "order_restore", "order_row_end",
       "order_rows_ahead"]


def single():
    """One layer and one tile, for status checks."""
    return group([layer(ksize=1, size=(4, 2), rows=1, reuse=False, base=0x0900_0000)],
                 tile=(4, 2), out=(4, 2))


def halo_deep(odd=1, first_rows=3):
    """Eight layers with a halo on every ring and channel loops on every stream."""
    slots = []
    width = 15
    height = 9
    for index in range(SLOTS - 1, -1, -1):
        # Every other slot takes a 3x3 kernel, so the ring below it restores two rows and columns
        kernel = 3 if index % 2 == odd else 2
        if kernel == 2:
            width += 1
            height += 1
        slots.insert(0, layer(ksize=kernel, pad=1 if kernel == 3 else 0, size=(width, height),
                              rows=first_rows if index == 0 else 3 + index % 4,
                              reuse=index < SLOTS - 1, channels=(2, 2),
                              base=0x0A00_0000 + 0x10_0000 * index))
    return allocate_caches(group(slots, tile=(5, 3), out=(15, 9)))


def halo_deep_even():
    """The eight-layer group with the 3x3 kernels on the even slots."""
    return halo_deep(odd=0)


def halo_deep_short():
    """The eight-layer group with a two-row first ring, so its restored leading rows wrap."""
    return halo_deep(first_rows=2)


def near_end():
    """Slot 4 streams far fewer addresses than the others, so it alone brings cmd_ready."""
    channels = [(4, 2), (4, 2), (4, 2), (4, 2), (1, 1), (4, 2), (4, 2), (4, 2)]
    slots = [layer(ksize=1, size=(8, 4), rows=2, reuse=False, channels=channels[index],
                   base=0x0E00_0000 + 0x10_0000 * index) for index in range(SLOTS)]
    return group(slots, tile=(4, 2), out=(8, 4))


def halo_frames():
    """Two by two tiles, sent for one frame and the start of the next. Ring 0 holds two rows and its
    bottom-right tile restores two leading rows and two leading words, so they wrap the ring, while
    the first tile of the next frame restores nothing."""
    return allocate_caches(group([
        layer(size=(32, 12), rows=2, base=0x0F00_0000),
        layer(size=(32, 12), rows=3, base=0x0F10_0000),
        layer(size=(32, 12), rows=4, reuse=False, base=0x0F20_0000),
    ], tile=(16, 6), out=(32, 12)))


def save_limit():
    """Five halo rings of 3x3 layers over three by three tiles. In the middle tile every ring restores
    and saves two rows and two columns, and slots 0 and 4 share cache 0."""
    slots = [layer(size=(18, 12), rows=3, base=0x0F80_0000 + 0x10_0000 * index) for index in range(SLOTS - 1)]
    slots.append(layer(size=(18, 12), rows=2, reuse=False, base=0x0FF0_0000))
    return allocate_caches(group(slots, tile=(6, 4), out=(18, 12)))


def halo_whole_save():
    """A 5x5 last layer one output row high, so the last halo ring saves every row of the first tile row."""
    slots = [layer(ksize=1, size=(12, 8), rows=2, base=0x0B00_0000 + 0x10_0000 * index)
             for index in range(SLOTS - 1)]
    slots.append(layer(ksize=5, size=(12, 8), rows=2, reuse=False, base=0x0B70_0000))
    return allocate_caches(group(slots, tile=(6, 1), out=(12, 8)))


def stream_shapes():
    """Loop counts and window shapes that differ on every stream."""
    channels = [(5, 1), (1, 3), (16, 1), (2, 5), (6, 2), (1, 1), (7, 3), (9, 2)]
    slots = []
    for index in range(SLOTS):
        slots.append(layer(ksize=1, size=(3, 2), rows=1, reuse=False, channels=channels[index],
                           base=0x0C00_0000 * (index + 1),
                           strides=(0x10 + index, 0x1000 - 0x10 * index, 0x4_0000 + index, 0x100_0000 - index)))
    return group(slots, tile=(1, 2), out=(3, 2))


def far_tile():
    """One layer whose last tile lies beyond 8192 in both directions and is cut by the output size."""
    return group([layer(ksize=1, size=(9000, 9000), rows=1, reuse=False, channels=(1, 1),
                        base=0x0D00_0000, strides=(4, 8, 0x1_0000, 0))],
                 tile=(4096, 4096), out=(8194, 8194))


def halo_lag():
    """Six 5x5 layers on two-pixel tiles with column halos only, so that every row of a halo ring
    restores four of its six words and its last word can pass the restores."""
    slots = [layer(ksize=5, size=(16, 3), rows=3, reuse=(True, False), base=0x1000_0000 + 0x10_0000 * index)
             for index in range(SLOTS - 1)]
    slots.append(layer(ksize=5, size=(16, 3), rows=3, reuse=False, base=0x1050_0000))
    return allocate_caches(group(slots, tile=(2, 3), out=(16, 3)))


def order_restore():
    """Column halos on ring 0 over four by two tiles of 3 x 4. The last tile of each row has the
    ring window [8, 9], so all its ring rows are restored and the array writes none of them."""
    return group([
        layer(size=(10, 8), rows=4, reuse=(True, False), cache=(0, 10, 20, 1), base=0x1100_0000),
        layer(size=(10, 8), rows=4, reuse=False, base=0x1110_0000),
    ], tile=(3, 4), out=(10, 8))


def order_row_end():
    """Column halos on ring 0 with 4 x 8 ring tiles, two written words per row and two saves."""
    return group([
        layer(pad=0, size=(14, 10), rows=4, reuse=(True, False), cache=(0, 16, 32, 1), base=0x1200_0000),
        layer(pad=0, size=(12, 8), rows=4, reuse=False, base=0x1210_0000),
    ], tile=(2, 6), out=(10, 6))


def order_rows_ahead():
    """Row and column halos on ring 0 with tiles one pixel wide. In the second column of the second
    tile row, rows 0 and 1 of the ring tile are restored whole and every later row has one written word."""
    return allocate_caches(group([
        layer(pad=0, size=(6, 12), rows=6, base=0x1300_0000),
        layer(pad=0, size=(4, 10), rows=4, reuse=False, base=0x1310_0000),
    ], tile=(1, 4), out=(2, 8)))
