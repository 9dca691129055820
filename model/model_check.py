#!/usr/bin/env python3
"""Tiled against untiled check of the reference model."""

import sys
from dataclasses import dataclass, replace

import programs
from tsu_model import (CACHES, Tile, TileGeometry, check_program, ring_word, row_restores,
                       word_saves)


@dataclass
class CacheEntry:
    pixel: tuple
    origin: tuple
    saver: tuple


def untiled(program):
    """The same group run as one tile over the whole image."""
    whole = replace(program, tile_w=program.out_w, tile_h=program.out_h)
    return TileGeometry(whole, Tile(0, 0, 0, 0))


def stream_by_increments(geometry, index):
    """Address stream built the way a generator does, from four increments."""
    slot = geometry.program.slots[index]
    ws, we, wsy, wey = geometry.window(index)
    width = we - ws + 1
    height = wey - wsy + 1
    s0, s1, s2, s3 = slot.strides
    step_i = s0
    step_x = s1 - slot.icb_m1 * s0
    step_y = s2 - (width - 1) * s1 - slot.icb_m1 * s0
    step_o = s3 - (height - 1) * s2 - (width - 1) * s1 - slot.icb_m1 * s0
    address = slot.base + wsy * s2 + ws * s1
    for o in range(slot.ocb_m1 + 1):
        for y in range(height):
            for x in range(width):
                for i in range(slot.icb_m1 + 1):
                    yield address & 0xFFFFFFFF
                    if i < slot.icb_m1:
                        address += step_i
                    elif x < width - 1:
                        address += step_x
                    elif y < height - 1:
                        address += step_y
                    else:
                        address += step_o


def check_image(name, program):
    errors = []
    layers = program.layers
    tiles = program.tiles()
    position = {}
    for tile in tiles:
        position[(tile.y0 // program.tile_h, tile.x0 // program.tile_w)] = tile
    caches = [dict() for _ in range(CACHES)]
    computed = {}
    last_layer = {}

    # walk every tile in raster order
    for tile in tiles:
        here = (tile.y0 // program.tile_h, tile.x0 // program.tile_w)
        left = (here[0], here[1] - 1)
        above = (here[0] - 1, here[1])
        diagonal = (here[0] - 1, here[1] - 1)
        geometry = TileGeometry(program, tile)

        # last layer output, once per pixel
        x = geometry.x[layers - 1]
        y = geometry.y[layers - 1]
        for py in range(y.a, y.b + 1):
            for px in range(x.a, x.b + 1):
                last_layer[(px, py)] = last_layer.get((px, py), 0) + 1

        # streams against the increment form
        for index in range(layers):
            direct = list(geometry.stream(index))
            stepped = list(stream_by_increments(geometry, index))
            if direct != stepped or len(direct) != geometry.stream_length(index):
                errors.append(f"{name} tile {here} slot {index}: stream differs from its increment form")

        for ring in geometry.rings:
            index = ring.slot
            output_x = geometry.x[index]
            output_y = geometry.y[index]
            window = {(ring.origin_x + c, ring.origin_y + j)
                      for j in range(ring.height) for c in range(ring.width)}
            produced = {(px, py) for py in range(output_y.a, output_y.b + 1)
                        for px in range(output_x.a, output_x.b + 1)}
            restored = set()
            words = {}

            for row in range(ring.height):
                entries = {}

                # restores on entering the row
                for column, cache, address in row_restores(program, ring, tile.tcol, row):
                    pixel = (index, ring.origin_x + column, ring.origin_y + row)
                    restored.add(pixel[1:])
                    entry = caches[cache].get(address)
                    source = above if row < ring.ry else left
                    if entry is None or entry.pixel != pixel:
                        errors.append(f"{name} tile {here} ring {index} row {row} word {column}: "
                                      f"restore of {pixel} from cache {cache} word {address} "
                                      f"finds {entry.pixel if entry else None}")
                        continue
                    if entry.saver != source:
                        errors.append(f"{name} tile {here} ring {index}: {pixel} saved by {entry.saver}, "
                                      f"expected {source}")
                    if entry.origin not in (left, above, diagonal):
                        errors.append(f"{name} tile {here} ring {index}: {pixel} computed by "
                                      f"{entry.origin}, not a neighbour")
                    entries[column] = entry

                # every word of the row, restored or computed, then its saves
                for column in range(ring.width):
                    pixel = (index, ring.origin_x + column, ring.origin_y + row)
                    if column in entries:
                        origin = entries[column].origin
                    else:
                        origin = here
                        computed.setdefault(pixel, []).append(here)
                    words.setdefault(ring_word(ring, row, column), []).append(pixel)
                    for cache, address in word_saves(program, ring, tile.tcol, row, column):
                        caches[cache][address] = CacheEntry(pixel, origin, here)

            # restored and computed words tile the window
            if restored & produced:
                errors.append(f"{name} tile {here} ring {index}: {len(restored & produced)} words "
                              f"both restored and computed")
            if restored | produced != window:
                errors.append(f"{name} tile {here} ring {index}: restored and computed words "
                              f"do not cover the window")
            if any(word >= ring.rows * ring.width for word in words):
                errors.append(f"{name} tile {here} ring {index}: word outside the ring")

    # every needed pixel computed once, or at least once where a halo is recomputed
    whole = untiled(program)
    for ring in whole.rings:
        index = ring.slot
        slot = program.slots[index]
        needed = {(index, ring.origin_x + c, ring.origin_y + j)
                  for j in range(ring.height) for c in range(ring.width)}
        done = {pixel for pixel in computed if pixel[0] == index}
        if done != needed:
            errors.append(f"{name} ring {index}: tiles compute {len(done)} pixels, the untiled "
                          f"group needs {len(needed)}")
        if slot.reuse_x and slot.reuse_y:
            twice = [pixel for pixel in done if len(computed[pixel]) > 1]
            if twice:
                errors.append(f"{name} ring {index}: {len(twice)} pixels computed more than once, "
                              f"first {twice[0]} by {computed[twice[0]]}")
    expected = {(px, py) for py in range(program.out_h) for px in range(program.out_w)}
    if set(last_layer) != expected or any(count != 1 for count in last_layer.values()):
        errors.append(f"{name}: last layer output not covered exactly once")
    return errors


def main():
    failures = 0
    for name in programs.ALL:
        program = getattr(programs, name)()
        problems = check_program(program) + check_image(name, program)
        tiles = len(program.tiles())
        addresses = sum(TileGeometry(program, tile).stream_length(index)
                        for tile in program.tiles() for index in range(program.layers))
        status = "ok" if not problems else "FAIL"
        print(f"model-check {name}: {tiles} tiles, {program.layers} layers, "
              f"{addresses} addresses: {status}")
        for problem in problems[:20]:
            print(f"  {problem}")
        failures += bool(problems)
    if failures:
        print(f"model-check: {failures} groups FAIL")
        return 1
    print("model-check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
