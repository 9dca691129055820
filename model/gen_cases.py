#!/usr/bin/env python3
"""Case files of the testbench runs."""

import argparse
import random
import sys
from pathlib import Path

import programs
from tsu_model import SLOTS, TileGeometry, check_program, ring_word, stream_hash

CASE_MAGIC = 0x54535543
PROGRAM_MAGIC = 0x50524F47
SLOT_WORDS = 8
TILE_WORDS = 2 + 4 * SLOTS + 4 * SLOTS

# Groups of each run, with the tiles that the run sends: all, the first few, the last, or all and
# then the first two of the next frame
RUNS = {
    "workload": [("workload", None)],
    "apb": [("registers", None), ("single", None)],
    "streams": [("streams", None), ("streams_wide_strides", None), ("stream_shapes", None),
                ("far_tile", "last"), ("near_end", None)],
    "halos": [("halo_wide_rows", None), ("halo_corners", 6), ("halo_recompute", None), ("halo_deep", 6),
              ("halo_deep_even", 6), ("halo_whole_save", 2), ("halo_deep", 6), ("halo_deep_even", 6),
              ("halo_deep_short", 6), ("halo_frames", "next_frame")],
    "lanes": [("lanes", None), ("halo_deep", 6), ("halo_lag", 2)],
    "core_reset": [("halo_deep", 6)],
    "apb_reset": [("reset_traffic", None)],
    "both_resets": [("halo_deep", 6)],
    "done": [("pointwise", None), ("halo_deep", 6)],
    "cache_rate": [("cache_rate", None), ("save_limit", 5)],
    "ordering": [("order_restore", None), ("order_row_end", None), ("order_rows_ahead", None),
                 ("workload", None)],
    "rows": [("order_restore", 2), ("order_restore", None)],
}

# Groups with ring rows restored whole, which only the ordering agents of the bench handle
WHOLE_RESTORES = {"order_restore"}


def register_program(seed):
    """Random values for every register, and writes to unmapped addresses."""
    generator = random.Random(seed)
    writes = []
    for address in range(0x000, 0x010, 4):
        writes.append((address, generator.getrandbits(32)))
    for slot in range(SLOTS):
        for offset in range(0, 0x40, 4):
            value = generator.getrandbits(32)
            if offset == 0:
                value = (value & ~0xFF) | generator.randint(1, 15) | generator.randint(1, 15) << 4
            writes.append((0x100 + 0x40 * slot + offset, value))
    for address in (0x010, 0x0FC, 0x300, 0x340, 0x7FC, 0xFFC):
        writes.append((address, generator.getrandbits(32)))
    generator.shuffle(writes)
    return writes


def ring_problems(geometry, whole=False):
    problems = []
    for index in range(geometry.program.layers):
        if geometry.stream_length(index) <= 0:
            problems.append(f"slot {index} has no addresses")
    for ring in geometry.rings:
        if not whole and (ring.ry >= ring.height or ring.rx >= ring.width):
            problems.append(f"ring {ring.slot} is restored whole")
        if max(ring.rx, ring.ry, ring.sx, ring.sy) > 255 or ring.rows > 16:
            problems.append(f"ring {ring.slot} halo does not fit its field")
    return problems


def first_restores(ring):
    """Ring words that a tile restores before the array writes it."""
    words = set()
    for row in range(ring.ry):
        words |= {ring_word(ring, row, column) for column in range(ring.width)}
    words |= {ring_word(ring, ring.ry, column) for column in range(ring.rx)}
    return words


def program_words(program, tiles, tag_base, whole=False):
    layers = program.layers
    words = [PROGRAM_MAGIC, 0, len(tiles), layers, 0]

    # slot parameters that the stream checker replays
    for slot in program.slots:
        words += [slot.base, *slot.strides, slot.icb_m1 | slot.ocb_m1 << 8,
                  int(slot.reuse_x) | int(slot.reuse_y) << 1, 0]
    writes = program.register_writes()
    words[1] = len(writes)
    for address, value in writes:
        words += [address, value]

    geometries = [TileGeometry(program, tile) for tile in tiles]
    for number, (tile, geometry) in enumerate(zip(tiles, geometries)):
        problems = ring_problems(geometry, whole)
        if problems:
            raise ValueError(f"tile {tile}: {'; '.join(problems)}")
        tile.tag = (tag_base + 0x35 * number) & 0xFF
        command = tile.command()
        record = [command & 0xFFFFFFFF, command >> 32]
        for index in range(SLOTS):
            if index < layers:
                ws, we, wsy, wey = geometry.window(index)
                record += [ws | we << 16, wsy | wey << 16, geometry.stream_length(index),
                           stream_hash(geometry.stream(index))]
            else:
                record += [0, 0, 0, 0]
        for index in range(SLOTS):
            if index < len(geometry.rings):
                ring = geometry.rings[index]
                last = ring_word(ring, ring.height - 1, ring.width - 1)
                clobbered = 0
                if number + 1 < len(tiles):
                    clobbered = int(last in first_restores(geometries[number + 1].rings[index]))
                record += [ring.width | ring.height << 16, ring.rows | clobbered << 8,
                           ring.rx | ring.ry << 8 | ring.sx << 16 | ring.sy << 24,
                           ring.origin_x | ring.origin_y << 16]
            else:
                record += [0, 0, 0, 0]
        assert len(record) == TILE_WORDS
        words += record
    return words


def case_words(run, seed):
    groups = []
    for number, (name, count) in enumerate(RUNS[run]):
        if name == "registers":
            writes = register_program(seed)
            words = [PROGRAM_MAGIC, len(writes), 0, 0, 0] + [0] * (SLOT_WORDS * SLOTS)
            for address, value in writes:
                words += [address, value]
            groups.append(words)
            continue
        program = getattr(programs, name)()
        tiles = program.tiles()
        if count == "last":
            tiles = tiles[-1:]
        elif count == "next_frame":
            tiles = tiles + tiles[:2]
        elif count is not None:
            tiles = tiles[:count]
        problems = check_program(program, tiles)
        if problems:
            raise ValueError(f"{name}: {problems[0]}")
        groups.append(program_words(program, tiles, 0x11 * (number + 1), name in WHOLE_RESTORES))

    # directory of groups, then the groups
    words = [CASE_MAGIC, len(groups)]
    offset = 2 + len(groups)
    for group_words in groups:
        words.append(offset)
        offset += len(group_words)
    for group_words in groups:
        words += group_words
    return words


def write_case(path, run, words):
    lines = [f"// Generated by model/gen_cases.py from model/tsu_model.py, run {run}; do not edit"]
    lines += [f"{word & 0xFFFFFFFF:08x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for run in RUNS:
        words = case_words(run, arguments.seed)
        write_case(out / f"{run}.hex", run, words)
        print(f"gen_cases: {run}: {len(words)} words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
