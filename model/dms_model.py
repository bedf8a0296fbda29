#!/usr/bin/env python3
"""Bit-exact reference model of the shaoyang-dms demosaic engine."""

import argparse
import dataclasses
import math
import os
import pathlib
import re
import sys

# The model does integer work only, and needs no BLAS thread per core
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

REPOSITORY = pathlib.Path(__file__).resolve().parents[1]


def package_constants(path):
    text = path.read_text()
    pairs = re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)
    return {name: int(value) for name, value in pairs}


PACKAGE = package_constants(REPOSITORY / "rtl" / "dms_pkg.sv")
LANE_COLUMNS = PACKAGE["LANE_COLUMNS"]
ACC_WIDTH = PACKAGE["ACC_WIDTH"]
PARTITIONS = PACKAGE["PARTITIONS"]
TILE_BEATS = PACKAGE["TILE_BEATS"]
TILE_WORDS = PACKAGE["TILE_WORDS"]
START_GAP = PACKAGE["START_GAP"]
END_GAP = PACKAGE["END_GAP"]
BANK_WORDS = PACKAGE["BANK_WORDS"]
MAX_LAYERS = PACKAGE["MAX_LAYERS"]
DESCRIPTOR_BASE = 1008
FRAMING_BREAKS_LIMIT = 0xFFFF
BUFFER_WORDS = 256
BEAT_MASK = (1 << 128) - 1


class ProgramError(Exception):
    pass


class AccumulatorOverflow(Exception):
    pass


class UndefinedOutput(Exception):
    pass


# Descriptor fields with their low bit and width
FIELDS = (
    ("source", 0, 2),
    ("upsample", 2, 1),
    ("source_channels", 3, 6),
    ("skip_source", 9, 2),
    ("skip_channels", 11, 5),
    ("destination", 16, 2),
    ("skip_destination", 18, 2),
    ("out_groups", 20, 3),
    ("kernel3", 23, 1),
    ("stride2", 24, 1),
    ("grid_log2", 25, 3),
    ("window_start", 28, 4),
    ("window_size", 32, 5),
    ("shift", 37, 5),
    ("head", 42, 1),
    ("weight_beat", 128, 11),
    ("scale_beat", 139, 11),
    ("last_layer", 150, 1),
)

SOURCE_BUFFERS = {0: "input", 1: "a", 2: "b"}
SKIP_BUFFERS = {1: "skip1", 2: "skip2"}
DESTINATION_BUFFERS = {0: "a", 1: "b", 2: "output"}
WORD_CHANNELS = {"input": 4, "a": 8, "b": 8, "skip1": 8, "skip2": 4}


@dataclasses.dataclass
class Layer:
    source: int = 0
    upsample: int = 0
    source_channels: int = 4
    skip_source: int = 0
    skip_channels: int = 0
    destination: int = 0
    skip_destination: int = 0
    out_groups: int = 1
    kernel3: int = 1
    stride2: int = 0
    grid_log2: int = 4
    window_start: int = 0
    window_size: int = 16
    shift: int = 0
    head: int = 0
    weight_beat: int = 0
    scale_beat: int = 0
    last_layer: int = 0
    name: str = dataclasses.field(default="", compare=False)

    def encode(self):
        word = 0
        for field, low, width in FIELDS:
            value = getattr(self, field)
            if not 0 <= value < (1 << width):
                raise ProgramError(f"{self.name or 'layer'}: {field} = {value} does not fit {width} bits")
            word |= value << low
        return word

    @classmethod
    def decode(cls, word, name=""):
        values = {field: (word >> low) & ((1 << width) - 1) for field, low, width in FIELDS}
        return cls(name=name, **values)

    @property
    def channels(self):
        return self.source_channels + self.skip_channels

    @property
    def outputs(self):
        return 8 * self.out_groups

    @property
    def taps(self):
        return 9 if self.kernel3 else 1

    @property
    def side(self):
        return 1 << self.grid_log2

    @property
    def out_side(self):
        return self.side >> self.stride2

    @property
    def weight_beats(self):
        return self.out_groups * self.taps * self.channels // 2

    def tap_offsets(self):
        if self.kernel3:
            return [(tap // 3 - 1, tap % 3 - 1) for tap in range(9)]
        return [(0, 0)]

    def validate(self):
        label = self.name or "layer"
        problems = []

        if self.source not in SOURCE_BUFFERS:
            problems.append(f"source {self.source}")
        elif self.source == 0 and self.source_channels != 4:
            problems.append("the input buffer has 4 channels")
        elif self.source != 0 and self.source_channels not in (8, 16, 32):
            problems.append(f"source channels {self.source_channels}")
        if (self.skip_source, self.skip_channels) not in ((0, 0), (1, 8), (2, 16)):
            problems.append(f"skip source {self.skip_source} with {self.skip_channels} channels")
        if self.destination not in DESTINATION_BUFFERS:
            problems.append(f"destination {self.destination}")
        if self.skip_destination not in (0, 1, 2):
            problems.append(f"skip destination {self.skip_destination}")
        if not 1 <= self.out_groups <= 4:
            problems.append(f"output groups {self.out_groups}")
        if self.grid_log2 not in (2, 3, 4):
            problems.append(f"grid {self.grid_log2}")
        if not 1 <= self.window_size <= 16:
            problems.append(f"window size {self.window_size}")
        elif self.window_start + self.window_size > self.out_side:
            problems.append(f"window {self.window_start}, {self.window_size} on an output side of {self.out_side}")

        if self.taps * (self.source_channels + self.skip_channels) < 8:
            problems.append("a layer needs at least 8 cycles per output group (taps times channels)")
        if self.head != (self.destination == 2):
            problems.append("the head bit and destination 2 must agree")
        if self.head and (self.out_groups != 2 or self.window_size > 8 or self.skip_destination):
            problems.append("a head layer needs 2 output groups, a window of 8 or less and no skip destination")

        reads = {SOURCE_BUFFERS.get(self.source), SKIP_BUFFERS.get(self.skip_source)}
        writes = {DESTINATION_BUFFERS.get(self.destination), SKIP_BUFFERS.get(self.skip_destination)}
        if (reads & writes) - {None}:
            problems.append("a buffer is both read and written")
        if self.weight_beat + self.weight_beats > 2 * BANK_WORDS:
            problems.append("weights run past the bank")

        if problems:
            raise ProgramError(f"{label}: " + ", ".join(problems))


@dataclasses.dataclass
class ProgramLayer:
    layer: Layer
    weights: np.ndarray
    scales: np.ndarray


# Weight stream layout

def stream_pairs(layer):
    source_width = WORD_CHANNELS[SOURCE_BUFFERS[layer.source]]
    words = [(word * source_width, source_width) for word in range(layer.source_channels // source_width)]
    if layer.skip_source:
        skip_width = WORD_CHANNELS[SKIP_BUFFERS[layer.skip_source]]
        words += [(layer.source_channels + word * skip_width, skip_width)
                  for word in range(layer.skip_channels // skip_width)]
    return [first + 2 * pair for first, width in words for pair in range(width // 2)]


def weight_stream(layer, weights):
    beats = []
    for group in range(layer.out_groups):
        rows = slice(8 * group, 8 * group + 8)
        for tap in range(layer.taps):
            for channel in stream_pairs(layer):
                pair = np.concatenate([weights[rows, channel, tap], weights[rows, channel + 1, tap]])
                beats.append(int.from_bytes(pair.astype(np.int8).tobytes(), "little"))
    return beats


def scale_stream(layer, scales):
    return [int.from_bytes(scales[8 * group:8 * group + 8].astype("<u2").tobytes(), "little")
            for group in range(layer.out_groups)]


class Bank:
    def __init__(self, words=None):
        self.words = list(words) if words is not None else [None] * BANK_WORDS
        self.touched = set()

    def word(self, address):
        if self.words[address] is None:
            raise ProgramError(f"bank word {address} is read but was never loaded")
        self.touched.add(address)
        return self.words[address]

    def beat(self, number):
        if not 0 <= number < 2 * BANK_WORDS:
            raise ProgramError(f"beat {number} is outside the banks")
        return (self.word(number >> 1) >> (128 * (number & 1))) & BEAT_MASK

    def put_beat(self, number, value):
        shift = 128 * (number & 1)
        word = self.words[number >> 1] or 0
        self.words[number >> 1] = (word & ~(BEAT_MASK << shift)) | (value << shift)

    def decode_weights(self, layer):
        weights = np.zeros((layer.outputs, layer.channels, layer.taps), np.int64)
        beat = layer.weight_beat
        for group in range(layer.out_groups):
            rows = slice(8 * group, 8 * group + 8)
            for tap in range(layer.taps):
                for channel in stream_pairs(layer):
                    values = np.frombuffer(self.beat(beat).to_bytes(16, "little"), np.int8)
                    weights[rows, channel, tap] = values[0:8]
                    weights[rows, channel + 1, tap] = values[8:16]
                    beat += 1
        return weights

    def decode_scales(self, layer):
        beats = [self.beat(layer.scale_beat + group).to_bytes(16, "little") for group in range(layer.out_groups)]
        return np.frombuffer(b"".join(beats), "<u2").astype(np.int64)

    def program(self):
        layers = []
        for index in range(MAX_LAYERS):
            layer = Layer.decode(self.word(DESCRIPTOR_BASE + index), name=f"layer {index}")
            layer.validate()
            layers.append(ProgramLayer(layer, self.decode_weights(layer), self.decode_scales(layer)))
            if layer.last_layer:
                return layers
        raise ProgramError("no descriptor in words 1008 to 1023 has the last-layer bit")


def place(layers, weight_base, scale_base=None):
    beat = weight_base
    for layer in layers:
        layer.weight_beat = beat
        beat += layer.weight_beats
    beat = beat if scale_base is None else scale_base
    for layer in layers:
        layer.scale_beat = beat
        beat += layer.out_groups
    return layers


def assemble(layers, weights, scales):
    if not 1 <= len(layers) <= MAX_LAYERS:
        raise ProgramError(f"{len(layers)} layers")
    bank = Bank()
    used = set()

    def put(beat, value):
        if beat in used or beat >= 2 * DESCRIPTOR_BASE:
            raise ProgramError(f"beat {beat} is used twice or overlaps the descriptors")
        used.add(beat)
        bank.put_beat(beat, value)

    for index, (layer, weight, scale) in enumerate(zip(layers, weights, scales)):
        layer.last_layer = int(index == len(layers) - 1)
        layer.validate()
        bank.words[DESCRIPTOR_BASE + index] = layer.encode()
        for offset, value in enumerate(weight_stream(layer, np.asarray(weight))):
            put(layer.weight_beat + offset, value)
        for offset, value in enumerate(scale_stream(layer, np.asarray(scale))):
            put(layer.scale_beat + offset, value)
    return bank


# Partition memories

class Partition:
    def __init__(self):
        self.input = np.zeros((2, BUFFER_WORDS), np.uint64)
        self.input_known = np.zeros((2, BUFFER_WORDS), bool)
        self.activation = {name: np.zeros((BUFFER_WORDS, WORD_CHANNELS[name]), np.uint8)
                           for name in ("a", "b", "skip1", "skip2")}
        self.activation_known = {name: np.zeros(data.shape, bool) for name, data in self.activation.items()}
        self.output = np.zeros(BUFFER_WORDS, np.uint32)
        self.output_known = np.zeros(BUFFER_WORDS, bool)

    def randomize(self, rng):
        self.input[:] = rng.integers(0, 1 << 64, self.input.shape, dtype=np.uint64)
        for name, data in self.activation.items():
            data[:] = rng.integers(0, 256, data.shape, dtype=np.uint8)
        self.output[:] = rng.integers(0, 1 << 30, self.output.shape, dtype=np.uint32)
        for known in (self.input_known, self.output_known, *self.activation_known.values()):
            known[:] = True

    def load_raw(self, buffer, beat, data):
        self.input[buffer, beat] = data
        self.input_known[buffer, beat] = True

    def drain(self):
        if not self.output_known.all():
            count = int((~self.output_known).sum())
            raise UndefinedOutput(f"{count} output words depend on SRAM words never written")
        words = [int(word) for word in self.output]
        return [words[2 * beat] | (words[2 * beat + 1] << 32) for beat in range(TILE_WORDS)]


def read_buffer(partition, name, channels, side, input_buffer):
    per_word = WORD_CHANNELS[name]
    channel = np.arange(channels)[:, None, None]
    position = np.arange(side * side).reshape(1, side, side)
    address = position * (channels // per_word) + channel // per_word
    if address.max() >= BUFFER_WORDS:
        raise ProgramError(f"{name} read at word {address.max()}")

    if name == "input":
        raw = partition.input[input_buffer][address]
        values = (raw >> (16 * channel + 4).astype(np.uint64)) & np.uint64(0xFF)
        known = partition.input_known[input_buffer][address]
    else:
        values = partition.activation[name][address, channel % per_word]
        known = partition.activation_known[name][address, channel % per_word]
    return values.astype(np.int64), known


def layer_inputs(partition, layer, input_buffer):
    values, known = read_buffer(partition, SOURCE_BUFFERS[layer.source], layer.source_channels,
                                layer.side >> layer.upsample, input_buffer)
    if layer.upsample:
        values = values.repeat(2, axis=1).repeat(2, axis=2)
        known = known.repeat(2, axis=1).repeat(2, axis=2)

    if layer.skip_source:
        skip_values, skip_known = read_buffer(partition, SKIP_BUFFERS[layer.skip_source], layer.skip_channels,
                                              layer.side, input_buffer)
        values = np.concatenate([values, skip_values])
        known = np.concatenate([known, skip_known])
    return values, known


def accumulate(layer, weights, values, known, exact=False):
    # int64 is exact here because no valid layer can exceed 2**25 before the
    # scale or 2**41 after it. The exact switch repeats the sums with Python
    # integers to show that.
    kind = object if exact else np.int64
    side = layer.side
    size = layer.window_size
    padded = np.zeros((layer.channels, side + 2, side + 2), kind)
    padded[:, 1:-1, 1:-1] = values
    unknown = np.zeros((side + 2, side + 2), np.int64)
    unknown[1:-1, 1:-1] = (~known).sum(axis=0)

    centre = (layer.window_start + np.arange(size)) * (1 + layer.stride2) + 1
    total = np.zeros((layer.outputs, size * size), kind)
    missing = np.zeros((size, size), np.int64)
    for tap, (row, column) in enumerate(layer.tap_offsets()):
        rows = (centre + row)[:, None]
        columns = (centre + column)[None, :]
        patch = padded[:, rows, columns].reshape(layer.channels, size * size)
        total = total + weights[:, :, tap].astype(kind) @ patch
        missing += unknown[rows, columns]
    return total.reshape(layer.outputs, size, size), missing == 0


def wrap(values, bits):
    low = -(1 << (bits - 1))
    outside = (values < low) | (values > -low - 1)
    return (values - low) % (1 << bits) + low, int(outside.sum())


def requantize(total, scales, shift, limit):
    product = total * scales.astype(total.dtype)[:, None, None]
    if shift:
        product = (product + (1 << (shift - 1))) >> shift
    return np.minimum(np.maximum(product, 0), limit).astype(np.int64)


def write_results(partition, layer, result, known):
    size = layer.window_size
    start = layer.window_start
    position = start + np.arange(size)
    rows = position[:, None]
    columns = position[None, :]

    # Head: quad results to RGB pixel words
    if layer.head:
        for pixel in range(4):
            channel = 8 * (pixel // 2) + 3 * (pixel % 2)
            value = (result[channel] << 20) | (result[channel + 1] << 10) | result[channel + 2]
            address = (2 * (rows - start) + pixel // 2) * 16 + 2 * (columns - start) + pixel % 2
            partition.output[address] = value
            partition.output_known[address] = known
        return

    output = np.arange(layer.outputs)[:, None, None]
    place_index = (rows * layer.out_side + columns)[None]
    targets = [(DESTINATION_BUFFERS[layer.destination], place_index * layer.out_groups + output // 8, output % 8)]
    if layer.skip_destination == 1:
        targets.append(("skip1", place_index * layer.out_groups + output // 8, output % 8))
    if layer.skip_destination == 2:
        targets.append(("skip2", place_index * 2 * layer.out_groups + output // 4, output % 4))

    for name, address, lane in targets:
        if address.max() >= BUFFER_WORDS:
            raise ProgramError(f"{layer.name}: {name} written at word {address.max()}")
        address, lane = np.broadcast_arrays(address, lane)
        partition.activation[name][address, lane] = result.astype(np.uint8)
        partition.activation_known[name][address, lane] = np.broadcast_to(known, address.shape)


@dataclasses.dataclass
class LayerRecord:
    totals: np.ndarray
    result: np.ndarray
    wrapped: int


def run_layer(partition, program_layer, input_buffer, accumulator_bits=ACC_WIDTH, exact=False):
    layer = program_layer.layer
    values, known = layer_inputs(partition, layer, input_buffer)
    totals, result_known = accumulate(layer, program_layer.weights, values, known, exact)

    limit = 1 << (ACC_WIDTH - 1)
    if totals.min() < -limit or totals.max() >= limit:
        raise AccumulatorOverflow(f"{layer.name}: accumulator at {totals.min()} .. {totals.max()}")
    wrapped = 0
    used = totals
    if accumulator_bits < ACC_WIDTH:
        used, wrapped = wrap(totals, accumulator_bits)

    result = requantize(used, program_layer.scales, layer.shift, 1023 if layer.head else 255)
    write_results(partition, layer, result, result_known)
    return LayerRecord(totals, result, wrapped)


class LayerStatistics:
    def __init__(self, name, limit):
        self.name = name
        self.limit = limit
        self.total_low = None
        self.total_high = None
        self.result_low = None
        self.result_high = None
        self.count = 0
        self.zeros = 0
        self.saturated = 0
        self.wrapped = 0

    def add(self, record):
        low = int(record.totals.min())
        high = int(record.totals.max())
        self.total_low = low if self.total_low is None else min(self.total_low, low)
        self.total_high = high if self.total_high is None else max(self.total_high, high)
        low = int(record.result.min())
        high = int(record.result.max())
        self.result_low = low if self.result_low is None else min(self.result_low, low)
        self.result_high = high if self.result_high is None else max(self.result_high, high)
        self.count += record.result.size
        self.zeros += int((record.result == 0).sum())
        self.saturated += int((record.result == self.limit).sum())
        self.wrapped += record.wrapped


class Engine:
    def __init__(self, bank, accumulator_bits=ACC_WIDTH, exact=False):
        self.bank = bank
        self.accumulator_bits = accumulator_bits
        self.exact = exact
        self.partitions = [Partition() for _ in range(PARTITIONS)]
        self.output = []
        self.tile_log = []
        self.statistics = []
        self.batches = 0
        self.transferred = 0
        self.reset()

    def reset(self):
        self.hunting = True
        self.beat = 0
        self.tile_start = 0
        self.complete = []
        self.buffer = 0
        self.clear_framing()

    # Framing status (STATUS bit 3) and FRAMING_BREAKS, which ERROR_CLEAR bit 1 clears
    def clear_framing(self):
        self.framing = False
        self.framing_breaks = 0

    def framing_break(self):
        self.framing = True
        self.framing_breaks = min(self.framing_breaks + 1, FRAMING_BREAKS_LIMIT)

    def error_clear(self, value):
        if value & 2:
            self.clear_framing()

    def feed(self, first, last, data):
        index = self.transferred
        self.transferred += 1

        # Frame start, or a misplaced one that cuts the open frame. A beat
        # that also carries a misplaced raw_last is one break, not two.
        broken = False
        if first:
            if not self.hunting:
                self.cut()
                self.framing_break()
                broken = True
            self.hunting = False
        if self.hunting:
            return

        if self.beat == 0:
            self.tile_start = index
        self.partitions[len(self.complete)].load_raw(self.buffer, self.beat, data)
        if last and self.beat != TILE_BEATS - 1:
            self.cut()
            self.hunting = True
            if not broken:
                self.framing_break()
            return

        self.beat += 1
        if self.beat < TILE_BEATS:
            return
        self.beat = 0
        self.complete.append(self.tile_start)
        if last:
            self.close(frame_end=True)
            self.hunting = True
        elif len(self.complete) == PARTITIONS:
            self.close(frame_end=False)

    def feed_all(self, beats):
        for first, last, data in beats:
            self.feed(first, last, data)
        return self.output

    def cut(self):
        self.beat = 0
        if self.complete:
            self.close(frame_end=True)

    def close(self, frame_end):
        tiles = len(self.complete)
        self.run_batch(self.buffer, tiles)

        # Drain in tile order
        for partition, start in enumerate(self.complete):
            beats = self.partitions[partition].drain()
            final = frame_end and partition == tiles - 1
            self.output += [(final and beat == TILE_WORDS - 1, data) for beat, data in enumerate(beats)]
            self.tile_log.append((start, final))

        self.complete = []
        self.buffer ^= 1
        self.batches += 1

    def run_batch(self, buffer, tiles=PARTITIONS):
        program = self.bank.program()
        if not self.statistics:
            self.statistics = [LayerStatistics(item.layer.name, 1023 if item.layer.head else 255)
                               for item in program]

        # Partitions without a tile in this batch run too, on stale input
        for number, partition in enumerate(self.partitions):
            for index, item in enumerate(program):
                record = run_layer(partition, item, buffer, self.accumulator_bits, self.exact)
                if number < tiles and index < len(self.statistics):
                    self.statistics[index].add(record)


# Schedule

def layer_cycles(layer, lane_columns):
    groups = math.ceil(layer.window_size ** 2 / lane_columns)
    arithmetic = groups * layer.out_groups * layer.taps * layer.channels
    broadcast = 2 + 2 * layer.out_groups + START_GAP + END_GAP
    return arithmetic, broadcast


def batch_cycles(layers, lane_columns=LANE_COLUMNS):
    return sum(sum(layer_cycles(layer, lane_columns)) for layer in layers)


# Stock program

STOCK = (
    # name, source, upsample, source channels, skip, skip channels, destination,
    # skip destination, groups, 3x3, stride 2, grid, window start, window size
    ("enc1a", 0, 0, 4, 0, 0, 0, 0, 1, 1, 0, 4, 0, 16),
    ("enc1b", 1, 0, 8, 0, 0, 1, 1, 1, 1, 0, 4, 0, 16),
    ("enc2a", 2, 0, 8, 0, 0, 0, 0, 2, 1, 1, 4, 0, 8),
    ("enc2b", 1, 0, 16, 0, 0, 1, 2, 2, 1, 0, 3, 0, 8),
    ("enc3a", 2, 0, 16, 0, 0, 0, 0, 4, 1, 1, 3, 0, 4),
    ("enc3b", 1, 0, 32, 0, 0, 1, 0, 4, 1, 0, 2, 0, 4),
    ("dec2a", 2, 1, 32, 2, 16, 0, 0, 2, 1, 0, 3, 0, 8),
    ("dec2b", 1, 0, 16, 0, 0, 1, 0, 2, 1, 0, 3, 1, 6),
    ("dec1a", 2, 1, 16, 1, 8, 0, 0, 1, 1, 0, 4, 3, 10),
    ("dec1b", 1, 0, 8, 0, 0, 1, 0, 1, 1, 0, 4, 4, 8),
    ("head", 2, 0, 8, 0, 0, 2, 0, 2, 0, 0, 4, 4, 8),
)

FULL_DECODER_WINDOWS = {"dec2b": (0, 8), "dec1a": (0, 16), "dec1b": (0, 16)}


def stock_layers(windows=None):
    layers = []
    for row in STOCK:
        name, source, upsample, channels, skip, skip_channels, destination, skip_destination, \
            groups, kernel3, stride2, grid, start, size = row
        start, size = (windows or {}).get(name, (start, size))
        layers.append(Layer(name=name, source=source, upsample=upsample, source_channels=channels,
                            skip_source=skip, skip_channels=skip_channels, destination=destination,
                            skip_destination=skip_destination, out_groups=groups, kernel3=kernel3,
                            stride2=stride2, grid_log2=grid, window_start=start, window_size=size,
                            head=int(destination == 2)))
    return place(layers, 0)


# Hex files

def read_bank_hex(path, words_path=None):
    words = [int(line, 16) for line in pathlib.Path(path).read_text().split()]
    if len(words) != BANK_WORDS:
        raise ValueError(f"{path}: {len(words)} words")
    if words_path is None:
        return Bank(words)
    bank = Bank()
    for line in pathlib.Path(words_path).read_text().split():
        address = int(line, 16)
        if address == 0xFFF:
            break
        bank.words[address] = words[address]
    return bank


def write_bank_hex(path, bank):
    lines = [f"{word or 0:064X}" for word in bank.words]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def read_stream_hex(path):
    beats = []
    for line in pathlib.Path(path).read_text().split():
        value = int(line, 16)
        if value >> 67:
            return beats
        beats.append(((value >> 64) & 0x7, value & ((1 << 64) - 1)))
    raise ValueError(f"{path} has no end line")


def write_stream_hex(path, beats):
    lines = [f"{(flags << 64) | data:017X}" for flags, data in beats]
    lines.append(f"{1 << 67:017X}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def run_case(folder, accumulator_bits=ACC_WIDTH):
    folder = pathlib.Path(folder)
    bank = read_bank_hex(folder / "bank.hex", folder / "words.hex")
    engine = Engine(bank, accumulator_bits)
    for flags, data in read_stream_hex(folder / "raw.hex"):
        engine.feed(bool(flags & 2), bool(flags & 1), data)
    produced = [(int(last), data) for last, data in engine.output]
    expected = read_stream_hex(folder / "rgb.hex")
    return engine, produced, expected


# Command line

def show_cycles():
    layers = stock_layers()
    for lane_columns in (2, 3):
        print(f"LANE_COLUMNS = {lane_columns}")
        print(f"  {'layer':8} {'arithmetic':>10} {'broadcast':>10} {'total':>8}")
        for layer in layers:
            arithmetic, broadcast = layer_cycles(layer, lane_columns)
            print(f"  {layer.name:8} {arithmetic:10} {broadcast:10} {arithmetic + broadcast:8}")
        arithmetic = sum(layer_cycles(layer, lane_columns)[0] for layer in layers)
        print(f"  {'batch':8} {arithmetic:10} {batch_cycles(layers, lane_columns) - arithmetic:10}"
              f" {batch_cycles(layers, lane_columns):8}")


def parse_windows(items):
    windows = {}
    for item in items or []:
        name, _, value = item.partition("=")
        start, size = (int(part) for part in value.split(","))
        windows[name] = (start, size)
    return windows


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Reference model of the demosaic engine.")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="run the self-checks and the decoder trim check")
    check.add_argument("--window", action="append", metavar="LAYER=START,SIZE",
                       help="override a window of the trimmed stock program")

    commands.add_parser("cycles", help="print the schedule estimate of the stock program")

    run = commands.add_parser("run", help="run a case folder and compare with its rgb.hex")
    run.add_argument("folder")
    run.add_argument("--accumulator-bits", type=int, default=ACC_WIDTH)

    options = parser.parse_args(arguments)

    if options.command == "cycles":
        show_cycles()
        return 0

    if options.command == "run":
        engine, produced, expected = run_case(options.folder, options.accumulator_bits)
        differing = sum(a != b for a, b in zip(produced, expected)) + abs(len(produced) - len(expected))
        print(f"{len(produced)} beats produced, {len(expected)} expected, {differing} differ")
        print(f"{engine.framing_breaks} framing breaks, framing bit {int(engine.framing)}")
        return 0 if differing == 0 else 1

    import checks
    return checks.run(parse_windows(options.window))


if __name__ == "__main__":
    sys.exit(main())
