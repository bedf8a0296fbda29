#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases from the reference model."""

import sys

import dms_model as model
import numpy as np
import workload

CASES = model.REPOSITORY / "tests" / "cases"
FILES = ("bank.hex", "words.hex", "raw.hex", "rgb.hex", "info.txt")


def layer_names(layers):
    return [layer.name for layer in layers]


def write_case(name, program, seed, bank, names, stream, extra=None):
    engine = model.Engine(bank)
    engine.feed_all(stream.beats)
    if engine.tile_log != stream.expected:
        raise SystemExit(f"{name}: tiles out {engine.tile_log}, expected {stream.expected}")

    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    for file in FILES:
        (folder / file).unlink(missing_ok=True)

    model.write_bank_hex(folder / "bank.hex", bank)
    used = sorted(bank.touched)
    (folder / "words.hex").write_text("".join(f"{address:03X}\n" for address in used) + "FFF\n")
    model.write_stream_hex(folder / "raw.hex", [(2 * first + last, data) for first, last, data in stream.beats])
    model.write_stream_hex(folder / "rgb.hex", [(int(last), data) for last, data in engine.output])

    layers = [item.layer for item in bank.program()]
    info = {
        "program": program,
        "seed": seed,
        "frames": stream.frames(),
        "tiles": len(engine.tile_log),
        "batches": engine.batches,
        "raw_beats": len(stream.beats),
        "rgb_beats": len(engine.output),
        "rgb_last": sum(last for last, _ in engine.output),
        "batch_cycles_3": model.batch_cycles(layers, 3),
        "batch_cycles_2": model.batch_cycles(layers, 2),
    }
    info.update(extra or {})
    (folder / "info.txt").write_text("".join(f"{key} = {value}\n" for key, value in info.items()))

    # Read the files back the way a testbench loads them
    _, produced, expected = model.run_case(folder)
    if produced != expected:
        raise SystemExit(f"{name}: the written files do not reproduce rgb.hex")

    print(f"{name}: {info['frames']} frames, {info['tiles']} tiles, {info['batches']} batches, "
          f"{info['rgb_last']} frame ends, {len(used)} bank words, {info['batch_cycles_3']} cycles a batch")
    for number, statistics in enumerate(engine.statistics):
        statistics.name = names[number]
    return engine


def print_ranges(statistics):
    print(f"  {'layer':7} {'accumulator':>21} {'output':>10} {'zero':>6} {'at limit':>9}")
    for item in statistics:
        print(f"  {item.name:7} {item.total_low:10} {item.total_high:10} {item.result_low:4} {item.result_high:5}"
              f" {100 * item.zeros / item.count:5.1f}% {100 * item.saturated / item.count:8.1f}%")


def stock_workload():
    seed = 1
    rng = np.random.default_rng(seed)
    tiles = workload.TileSource(rng, junk=True).take(16)
    layers, weights, scales = workload.stock_program(rng, tiles)
    stream = workload.Stream()
    stream.expect(stream.frame(tiles[:8]))
    stream.expect(stream.frame(tiles[8:]))
    engine = write_case("stock_workload", "stock", seed, model.assemble(layers, weights, scales),
                        layer_names(layers), stream)
    print_ranges(engine.statistics)


def short_bank():
    rng = np.random.default_rng(2)
    tiles = workload.TileSource(rng, junk=True).take(8)
    layers = workload.short_layers()
    weights, scales = workload.random_program(rng, layers, tiles)
    return model.assemble(layers, weights, scales), layer_names(layers), tiles


def short_cases():
    bank, names, tiles = short_bank()

    stream = workload.Stream()
    stream.expect(stream.frame(tiles))
    write_case("short_program", "short", 2, bank, names, stream)

    # Partial batch closed by raw_last, then a full one from partition 0
    rng = np.random.default_rng(3)
    tiles = workload.TileSource(rng, junk=True).take(11)
    stream = workload.Stream()
    stream.expect(stream.frame(tiles[:3]))
    stream.expect(stream.frame(tiles[3:]))
    write_case("short_partial", "short", 3, bank, names, stream)

    # raw_last on beat 154, then raw_first on beat 100
    rng = np.random.default_rng(4)
    source = workload.TileSource(rng, junk=True)
    stream = workload.Stream()
    starts = stream.frame(source.take(3), closes=False)
    stream.tile(source.take(1)[0], last=True, count=155)
    stream.expect(starts)
    stream.junk(rng, 40, last_at=20)
    stream.expect(stream.frame(source.take(2)))
    starts = stream.frame(source.take(2), closes=False)
    stream.tile(source.take(1)[0], count=100)
    stream.expect(starts)
    stream.expect(stream.frame(source.take(3)))
    stream.expect(stream.frame(source.take(1)))
    write_case("short_framing", "short", 4, bank, names, stream)

    # Beats before the first raw_first, cuts at batch and tile boundaries, a one-beat frame
    rng = np.random.default_rng(5)
    source = workload.TileSource(rng, junk=True)
    stream = workload.Stream()
    stream.junk(rng, 50, last_at=10)
    starts = stream.frame(source.take(8), closes=False)
    stream.tile(source.take(1)[0], last=True, count=155)
    stream.expect(starts, frame_end=False)
    stream.expect(stream.frame(source.take(3), closes=False))
    stream.expect(stream.frame(source.take(2)))
    stream.beat(int(rng.integers(0, 1 << 63)), first=True, last=True)
    stream.expect(stream.frame(source.take(1)))
    stream.expect(stream.frame(source.take(8), closes=False), frame_end=False)
    stream.expect(stream.frame(source.take(1)))
    write_case("short_framing_edges", "short", 5, bank, names, stream)

    rng = np.random.default_rng(6)
    stream = workload.Stream()
    stream.expect(stream.frame(workload.TileSource(rng, junk=True).take(11)))
    write_case("short_long_frame", "short", 6, bank, names, stream)

    rng = np.random.default_rng(7)
    stream = workload.Stream()
    for tile in workload.TileSource(rng, junk=True).take(3):
        stream.expect(stream.frame([tile]))
    write_case("single_tile", "short", 7, bank, names, stream)


def head_only():
    rng = np.random.default_rng(10)
    layers, weights, scales = workload.head_only_program()
    source = workload.TileSource(rng, junk=True)
    stream = workload.Stream()
    stream.expect(stream.frame(source.take(1)))
    stream.expect(stream.frame(source.take(2)))
    write_case("head_only", "head_only", 10, model.assemble(layers, weights, scales), layer_names(layers), stream)


def overflow_cases():
    for seed, (name, build) in enumerate(workload.OVERFLOW_PROGRAMS.items(), start=8):
        rng = np.random.default_rng(seed)
        layers, weights, scales = build()
        bank = model.assemble(layers, weights, scales)
        stream = workload.Stream()
        stream.expect(stream.frame(workload.saturating_tiles(rng, 8)))

        narrow = model.Engine(model.assemble(layers, weights, scales), accumulator_bits=24)
        narrow.feed_all(stream.beats)
        wide = model.Engine(model.assemble(layers, weights, scales))
        wide.feed_all(stream.beats)
        index = layer_names(layers).index(name.split("_")[1])
        differing = sum(((ours >> shift) & 0x3FFFFFFF) != ((theirs >> shift) & 0x3FFFFFFF)
                        for (_, ours), (_, theirs) in zip(wide.output, narrow.output) for shift in (0, 32))
        if differing == 0:
            raise SystemExit(f"{name}: 24-bit accumulators give the same output")

        statistics = wide.statistics[index]
        extra = {
            "accumulator_low": statistics.total_low,
            "accumulator_high": statistics.total_high,
            "pixels_differing_at_24_bits": differing,
        }
        write_case(name, name, seed, bank, layer_names(layers), stream, extra)
        print(f"  {layers[index].name} accumulators {statistics.total_low} to {statistics.total_high}, "
              f"{narrow.statistics[index].wrapped} sums wrap at 24 bits, {differing} of {len(wide.output) * 2} "
              f"pixels differ")


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    stock_workload()
    short_cases()
    head_only()
    overflow_cases()
    return 0


if __name__ == "__main__":
    sys.exit(main())
