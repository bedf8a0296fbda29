"""Self-checks of the reference model, run by `dms_model.py check`."""

import numpy as np

import dms_model as model
import workload

SEED = 7001


class State:
    def __init__(self, windows):
        self.windows = windows
        rng = np.random.default_rng(SEED)
        self.tiles = workload.TileSource(rng, junk=True).take(4) + workload.uniform_tiles(rng, 4)
        self.layers, self.weights, self.scales = workload.stock_program(rng, self.tiles)
        self.trimmed = None

    def bank(self, windows):
        layers = model.stock_layers(windows)
        for layer, calibrated in zip(layers, self.layers):
            layer.shift = calibrated.shift
        return model.assemble(layers, self.weights, self.scales), layers


def one_frame(tiles):
    stream = workload.Stream()
    stream.expect(stream.frame(tiles))
    return stream


def pixels(beats):
    values = []
    for _, data in beats:
        values += [data & 0x3FFFFFFF, (data >> 32) & 0x3FFFFFFF]
    return np.array(values)


def check_round_trip(state):
    bank = model.assemble(state.layers, state.weights, state.scales)
    program = bank.program()
    for layer, weights, scales, item in zip(state.layers, state.weights, state.scales, program):
        if item.layer != layer or not np.array_equal(item.weights, weights) or not np.array_equal(item.scales, scales):
            return False, f"{layer.name} reads back differently"
        if model.Layer.decode(layer.encode()) != layer:
            return False, f"{layer.name} descriptor reads back differently"
    weight_beats = sum(layer.weight_beats for layer in state.layers)
    scale_beats = sum(layer.out_groups for layer in state.layers)
    return True, f"{len(program)} layers, {weight_beats} weight beats, {scale_beats} scale beats"


def naive_program(words, tile):
    """The layer rules read literally, on memories held as Python integers."""
    memory = {"input": list(tile), "a": [0] * 256, "b": [0] * 256, "skip1": [0] * 256, "skip2": [0] * 256,
              "output": [0] * 256}
    for index in range(16):
        descriptor = words[1008 + index]

        def field(low, width):
            return (descriptor >> low) & ((1 << width) - 1)

        source, upsample, source_channels = field(0, 2), field(2, 1), field(3, 6)
        skip, skip_channels = field(9, 2), field(11, 5)
        destination, skip_destination, groups = field(16, 2), field(18, 2), field(20, 3)
        kernel3, stride2, side = field(23, 1), field(24, 1), 1 << field(25, 3)
        start, size, shift, head = field(28, 4), field(32, 5), field(37, 5), field(42, 1)
        weight_beat, scale_beat, last = field(128, 11), field(139, 11), field(150, 1)
        source_name = ("input", "a", "b")[source]
        skip_name = (None, "skip1", "skip2")[skip]
        source_width = 4 if source == 0 else 8
        skip_width = 4 if skip == 2 else 8
        taps = [(tap // 3 - 1, tap % 3 - 1) for tap in range(9)] if kernel3 else [(0, 0)]

        def beat(number):
            return (words[number // 2] >> (128 * (number % 2))) & ((1 << 128) - 1)

        # Weights and scales in stream order
        weight = {}
        number = weight_beat
        stream_words = [(w * source_width, source_width) for w in range(source_channels // source_width)]
        stream_words += [(source_channels + w * skip_width, skip_width) for w in range(skip_channels // skip_width)]
        for group in range(groups):
            for tap in range(len(taps)):
                for first, width in stream_words:
                    for pair in range(width // 2):
                        value = beat(number)
                        number += 1
                        for half in range(2):
                            for rank in range(8):
                                byte = (value >> (64 * half + 8 * rank)) & 255
                                weight[8 * group + rank, first + 2 * pair + half, tap] = byte - 256 * (byte >> 7)
        scale = [(beat(scale_beat + o // 8) >> (16 * (o % 8))) & 0xFFFF for o in range(8 * groups)]

        # Layer input with zero padding
        def read(name, channel, position, channels, width):
            word = memory[name][position * (channels // width) + channel // width]
            if name == "input":
                return (word >> (16 * channel + 4)) & 255
            return (word >> (8 * (channel % width))) & 255

        inputs = {}
        for y in range(side):
            for x in range(side):
                small = side >> upsample
                for channel in range(source_channels):
                    position = (y >> upsample) * small + (x >> upsample)
                    inputs[channel, y, x] = read(source_name, channel, position, source_channels, source_width)
                for channel in range(skip_channels):
                    inputs[source_channels + channel, y, x] = read(skip_name, channel, y * side + x,
                                                                   skip_channels, skip_width)

        out_side = side >> stride2
        for oy in range(start, start + size):
            for ox in range(start, start + size):
                results = []
                for o in range(8 * groups):
                    total = 0
                    for tap, (dy, dx) in enumerate(taps):
                        y = oy * (1 + stride2) + dy
                        x = ox * (1 + stride2) + dx
                        if 0 <= y < side and 0 <= x < side:
                            total += sum(weight[o, c, tap] * inputs[c, y, x]
                                         for c in range(source_channels + skip_channels))
                    product = total * scale[o]
                    if shift:
                        product = (product + (1 << (shift - 1))) >> shift
                    results.append(min(max(product, 0), 1023 if head else 255))

                # Writes
                if head:
                    for pixel in range(4):
                        base = 8 * (pixel // 2) + 3 * (pixel % 2)
                        address = (2 * (oy - start) + pixel // 2) * 16 + 2 * (ox - start) + pixel % 2
                        memory["output"][address] = (results[base] << 20) | (results[base + 1] << 10) | results[base + 2]
                    continue
                for o, value in enumerate(results):
                    targets = [(("a", "b")[destination], (oy * out_side + ox) * groups + o // 8, o % 8)]
                    if skip_destination == 1:
                        targets.append(("skip1", (oy * out_side + ox) * groups + o // 8, o % 8))
                    if skip_destination == 2:
                        targets.append(("skip2", (oy * out_side + ox) * 2 * groups + o // 4, o % 4))
                    for name, address, lane in targets:
                        old = memory[name][address] & ~(255 << (8 * lane))
                        memory[name][address] = old | (value << (8 * lane))
        if last:
            return memory


def partition_words(partition):
    memory = {"output": [int(word) for word in partition.output]}
    for name, data in partition.activation.items():
        memory[name] = [int.from_bytes(row.tobytes(), "little") for row in data]
    return memory


def check_naive(state):
    bank, _ = state.bank(state.windows)
    cases = [(bank, state.tiles[0])]
    tile = workload.saturating_tiles(np.random.default_rng(SEED), 1)[0]
    for build in workload.OVERFLOW_PROGRAMS.values():
        cases.append((model.assemble(*build()), tile))

    for bank, tile in cases:
        partition = model.Partition()
        for beat, data in enumerate(tile):
            partition.load_raw(0, beat, data)
        for item in bank.program():
            model.run_layer(partition, item, 0)
        ours = partition_words(partition)
        theirs = naive_program([word or 0 for word in bank.words], tile)
        for name, words in ours.items():
            if words != theirs[name]:
                return False, f"{name} buffer differs from the literal reading"
    return True, f"{len(cases)} programs leave every buffer word as the literal reading does"


def check_schedule(state):
    layers = model.stock_layers()
    arithmetic = sum(model.layer_cycles(layer, 3)[0] for layer in layers)
    detail = (f"stock batch {model.batch_cycles(layers, 3)} cycles at 3 columns, "
              f"{model.batch_cycles(layers, 2)} at 2 ({arithmetic} of arithmetic at 3)")
    return arithmetic == 60904, detail


def run_stock(state, windows, seed=None):
    bank, layers = state.bank(windows)
    engine = model.Engine(bank)
    if seed is not None:
        rng = np.random.default_rng(seed)
        for partition in engine.partitions:
            partition.randomize(rng)
    engine.feed_all(one_frame(state.tiles).beats)
    return engine, layers


def check_trim(state):
    trimmed, layers = run_stock(state, state.windows, seed=1)
    full, _ = run_stock(state, model.FULL_DECODER_WINDOWS, seed=1)
    state.trimmed = trimmed

    windows = ", ".join(f"{layer.name} {layer.window_start}..{layer.window_start + layer.window_size - 1}"
                        for layer in layers if layer.name in ("dec2b", "dec1a", "dec1b"))
    ours = pixels(trimmed.output)
    theirs = pixels(full.output)
    differing = int((ours != theirs).sum())
    if differing:
        return False, f"{differing} of {ours.size} pixels differ from the full decoder ({windows})"
    return True, f"{ours.size} pixels of {len(state.tiles)} tiles equal the full decoder's ({windows})"


def check_power_up(state):
    engine, _ = run_stock(state, state.windows)
    if state.trimmed is None or pixels(engine.output).tolist() != pixels(state.trimmed.output).tolist():
        return False, "outputs depend on the SRAM contents before the batch"
    return True, "no output reads a word that the batch did not write"


def check_exact(state):
    bank, _ = state.bank(state.windows)
    programs = [bank.program()]
    for build in workload.OVERFLOW_PROGRAMS.values():
        programs.append(model.assemble(*build()).program())
    tile = workload.saturating_tiles(np.random.default_rng(SEED), 1)[0]

    layers = 0
    for number, program in enumerate(programs):
        fast = model.Partition()
        exact = model.Partition()
        for beat, data in enumerate(state.tiles[0] if number == 0 else tile):
            fast.load_raw(0, beat, data)
            exact.load_raw(0, beat, data)
        for item in program:
            first = model.run_layer(fast, item, 0)
            second = model.run_layer(exact, item, 0, exact=True)
            if not np.array_equal(first.totals, second.totals) or not np.array_equal(first.result, second.result):
                return False, f"{item.layer.name} differs with Python integers"
            layers += 1
    return True, f"{layers} layers give the same sums with int64 and with Python integers"


def check_range(state):
    if state.trimmed is None:
        return False, "the trim check did not run"
    peak = max(max(-item.total_low, item.total_high) for item in state.trimmed.statistics)
    limit = (1 << (model.ACC_WIDTH - 1)) - 1
    return peak <= limit, f"largest accumulator magnitude {peak} on random tiles, limit {limit}"


def check_overflow(state):
    tiles = workload.saturating_tiles(np.random.default_rng(SEED + 1), 8)
    details = []
    for name, build in workload.OVERFLOW_PROGRAMS.items():
        layers, weights, scales = build()
        bank = model.assemble(layers, weights, scales)
        wide = model.Engine(bank)
        wide.feed_all(one_frame(tiles).beats)
        narrow = model.Engine(bank, accumulator_bits=24)
        narrow.feed_all(one_frame(tiles).beats)

        index = [layer.name for layer in layers].index(name.split("_")[1])
        layer = layers[index]
        products = layer.taps * layer.channels * 255
        expected = (-128 * products, 127 * products)
        found = (wide.statistics[index].total_low, wide.statistics[index].total_high)
        if found != expected:
            return False, f"{layer.name} accumulators {found}, expected {expected}"

        ours = pixels(wide.output)
        differing = int((ours != pixels(narrow.output)).sum())
        if differing == 0 or any(item.wrapped for item in wide.statistics):
            return False, f"{layer.name}: 24-bit run does not differ"
        details.append(f"{layer.name} {found[0]} to {found[1]}, "
                       f"{narrow.statistics[index].wrapped} sums wrap at 24 bits, "
                       f"{differing} of {ours.size} pixels differ")
    return True, "; ".join(details)


def check_framing(state):
    layers, weights, scales = workload.head_only_program()
    engine = model.Engine(model.assemble(layers, weights, scales))
    rng = np.random.default_rng(SEED + 2)
    tiles = iter(workload.uniform_tiles(rng, 40))

    def take(count):
        return [next(tiles) for _ in range(count)]

    stream = workload.Stream()

    # Hunt after reset, past a stray raw_last
    stream.junk(rng, 5, last_at=2)
    stream.expect(stream.frame(take(2)))

    # raw_last on beat 154
    starts = stream.frame(take(3), closes=False)
    stream.tile(next(tiles), last=True, count=155)
    stream.expect(starts)
    stream.junk(rng, 3)

    # raw_first in mid-tile
    starts = stream.frame(take(2), closes=False)
    stream.tile(next(tiles), count=100)
    stream.expect(starts)
    stream.expect(stream.frame(take(3)))

    # Cut that leaves the open batch empty
    starts = stream.frame(take(8), closes=False)
    stream.tile(next(tiles), last=True, count=155)
    stream.expect(starts, frame_end=False)

    # raw_first on a tile boundary, then a one-beat frame
    stream.expect(stream.frame(take(3), closes=False))
    stream.expect(stream.frame(take(1)))
    stream.beat(0, first=True, last=True)

    # Nine tiles in two batches
    stream.expect(stream.frame(take(9)))

    # Stray beat between frames, then raw_first with raw_last in mid-frame
    stream.junk(rng, 1)
    starts = stream.frame(take(2), closes=False)
    stream.tile(next(tiles), count=40)
    stream.beat(0, first=True, last=True)
    stream.expect(starts)
    stream.expect(stream.frame(take(1)))

    engine.feed_all(stream.beats)
    ends = sum(last for last, _ in engine.output)
    if engine.tile_log != stream.expected or len(engine.output) != 128 * len(stream.expected):
        return False, f"tile log {engine.tile_log} against {stream.expected}"
    if ends != sum(final for _, final in stream.expected):
        return False, f"{ends} beats with rgb_last"
    if engine.framing_breaks != 6 or not engine.framing:
        return False, f"{engine.framing_breaks} framing breaks, expected 6"
    return True, (f"{len(stream.expected)} tiles out of {stream.frames()} frames, {ends} with rgb_last, "
                  f"{engine.framing_breaks} framing breaks")


def check_framing_breaks(state):
    engine = model.Engine(None)

    # One-beat frames: raw_first with raw_last, one break each
    for _ in range(model.FRAMING_BREAKS_LIMIT + 3):
        engine.feed(True, True, 0)
    if engine.framing_breaks != model.FRAMING_BREAKS_LIMIT or not engine.framing:
        return False, f"count at {engine.framing_breaks} after {model.FRAMING_BREAKS_LIMIT + 3} breaks"

    # ERROR_CLEAR bit 0 leaves the count, bit 1 clears it
    engine.error_clear(1)
    if engine.framing_breaks != model.FRAMING_BREAKS_LIMIT:
        return False, "ERROR_CLEAR bit 0 changed the count"
    engine.error_clear(2)
    if engine.framing_breaks or engine.framing:
        return False, "ERROR_CLEAR bit 1 left the count"

    # Hunt drops, then raw_first on consecutive beats and a stray raw_last
    for first, last in ((False, True), (False, False), (True, False), (True, False), (True, False),
                        (False, True), (False, True)):
        engine.feed(first, last, 0)
    if engine.framing_breaks != 3:
        return False, f"{engine.framing_breaks} breaks in the short stream, expected 3"
    engine.reset()
    if engine.framing_breaks or engine.framing:
        return False, "a core reset left the count"
    return True, f"saturates at {model.FRAMING_BREAKS_LIMIT:#x}, clears and resets"


def check_cases(state):
    folders = sorted(path.parent for path in (model.REPOSITORY / "tests" / "cases").glob("*/bank.hex"))
    if not folders:
        return None, "no case folders to compare"
    for folder in folders:
        _, produced, expected = model.run_case(folder)
        if produced != expected:
            return False, f"{folder.name} does not reproduce its rgb.hex"
        if folder.name.startswith("overflow"):
            _, narrow, _ = model.run_case(folder, accumulator_bits=24)
            if narrow == expected:
                return False, f"{folder.name} gives the same output with 24-bit accumulators"
    return True, f"{len(folders)} case folders reproduce their rgb.hex"


CHECKS = (
    ("bank round trip", check_round_trip),
    ("literal reading", check_naive),
    ("schedule", check_schedule),
    ("decoder trim", check_trim),
    ("power-up contents", check_power_up),
    ("exact sums", check_exact),
    ("accumulator range", check_range),
    ("directed overflow", check_overflow),
    ("framing", check_framing),
    ("framing breaks", check_framing_breaks),
    ("case files", check_cases),
)


def run(windows):
    state = State(windows)
    counts = {True: 0, False: 0, None: 0}
    for title, check in CHECKS:
        try:
            outcome, detail = check(state)
        except (model.ProgramError, model.AccumulatorOverflow, model.UndefinedOutput) as error:
            outcome, detail = False, f"{type(error).__name__}: {error}"
        counts[outcome] += 1
        print(f"{ {True: 'PASS', False: 'FAIL', None: 'SKIP'}[outcome] }  {title}: {detail}", flush=True)

    summary = f"{counts[True]} passed, {counts[False]} failed"
    if counts[None]:
        summary += f", {counts[None]} skipped"
    print(summary)
    return 1 if counts[False] else 0
