"""Raw tiles, streams and programs for the model's checks and the test cases."""

import numpy as np

import dms_model as model

# Colour index of each Bayer site
BAYER = np.array([[0, 1], [1, 2]])


def scene(rng, height, width):
    rows, columns = np.mgrid[0:height, 0:width]
    image = np.empty((height, width, 3))

    # Gradient background
    for colour in range(3):
        level, vertical, horizontal = rng.uniform(0.1, 0.6), rng.uniform(-0.4, 0.4), rng.uniform(-0.4, 0.4)
        image[..., colour] = level + (vertical * rows + horizontal * columns) / max(height, width)

    # Flat discs with hard edges
    for _ in range(rng.integers(3, 7)):
        centre_row, centre_column = rng.uniform(0, height), rng.uniform(0, width)
        radius = rng.uniform(3, width / 4)
        inside = (rows - centre_row) ** 2 + (columns - centre_column) ** 2 < radius ** 2
        image[inside] = rng.uniform(0, 1, 3)

    # Striped patch near the sampling limit
    top, left = rng.integers(0, height // 2), rng.integers(0, width // 2)
    angle, period = rng.uniform(0, np.pi), rng.uniform(2.5, 8)
    stripes = 0.5 + 0.5 * np.sin(2 * np.pi * (rows * np.cos(angle) + columns * np.sin(angle)) / period)
    patch = (rows >= top) & (rows < top + height // 3) & (columns >= left) & (columns < left + width // 3)
    image[patch] = stripes[patch, None] * rng.uniform(0.3, 1, 3)

    image += rng.normal(0, 0.02, image.shape)
    raw = np.take_along_axis(image, BAYER[rows % 2, columns % 2][..., None], axis=2)[..., 0]
    return np.clip(np.round(raw * 4095), 0, 4095).astype(np.int64)


def tile_beats(pixels, junk=None):
    fields = (pixels[0::2, 0::2], pixels[0::2, 1::2], pixels[1::2, 0::2], pixels[1::2, 1::2])
    beats = np.zeros(model.TILE_BEATS, np.uint64)
    for index, field in enumerate(fields):
        value = field.reshape(-1).astype(np.uint64)
        if junk is not None:
            value |= junk[index].astype(np.uint64) << np.uint64(12)
        beats |= value << np.uint64(16 * index)
    return [int(beat) for beat in beats]


class TileSource:
    """Tiles cut with their halos from synthetic frames of 2 x 4 tiles."""

    def __init__(self, rng, junk=False):
        self.rng = rng
        self.junk = junk
        self.queue = []

    def take(self, count):
        while len(self.queue) < count:
            raw = scene(self.rng, 2 * 16 + 16, 4 * 16 + 16)
            for row in range(2):
                for column in range(4):
                    pixels = raw[16 * row:16 * row + 32, 16 * column:16 * column + 32]
                    junk = self.rng.integers(0, 16, (4, model.TILE_BEATS)) if self.junk else None
                    self.queue.append(tile_beats(pixels, junk))
        taken, self.queue = self.queue[:count], self.queue[count:]
        return taken


def uniform_tiles(rng, count, low=0, high=4096):
    return [tile_beats(rng.integers(low, high, (32, 32)), rng.integers(0, 16, (4, model.TILE_BEATS)))
            for _ in range(count)]


class Stream:
    def __init__(self):
        self.beats = []
        self.expected = []

    def beat(self, data, first=False, last=False):
        self.beats.append((first, last, data))

    def tile(self, tile, first=False, last=False, count=model.TILE_BEATS):
        start = len(self.beats)
        for number in range(count):
            self.beat(tile[number], first and number == 0, last and number == count - 1)
        return start

    def frame(self, tiles, closes=True):
        return [self.tile(tile, first=index == 0, last=closes and index == len(tiles) - 1)
                for index, tile in enumerate(tiles)]

    def junk(self, rng, count, last_at=None):
        for number in range(count):
            self.beat(int(rng.integers(0, 1 << 63)), last=number == last_at)

    def expect(self, starts, frame_end=True):
        for index, start in enumerate(starts):
            self.expected.append((start, frame_end and index == len(starts) - 1))

    def frames(self):
        return sum(first for first, _, _ in self.beats)


# Random weights with per-channel scales fitted to a set of tiles

def calibrate(layers, weights, tiles, percentile=99):
    partitions = []
    for tile in tiles:
        partition = model.Partition()
        for beat, data in enumerate(tile):
            partition.load_raw(0, beat, data)
        partitions.append(partition)

    scales = []
    for layer, weight in zip(layers, weights):
        inputs = [model.layer_inputs(partition, layer, 0) for partition in partitions]

        def totals():
            parts = [model.accumulate(layer, weight, values, known)[0] for values, known in inputs]
            return np.concatenate([part.reshape(layer.outputs, -1) for part in parts], axis=1)

        # Turn round channels that the ReLU would nearly always clear
        quiet = (totals() > 0).mean(axis=1) < 0.3
        weight[quiet] = np.clip(-weight[quiet], -128, 127)
        top = np.maximum(np.percentile(totals(), percentile, axis=1), 1)

        target = 1000 if layer.head else 240
        fitting = [shift for shift in range(32) if target * 2.0 ** shift / top.min() <= 65535]
        layer.shift = max(fitting, default=0)
        scale = np.clip(np.round(target * 2.0 ** layer.shift / top), 1, 65535).astype(np.int64)
        scales.append(scale)

        item = model.ProgramLayer(layer, weight, scale)
        for partition in partitions:
            model.run_layer(partition, item, 0)
    return scales


def random_program(rng, layers, tiles):
    weights = [rng.integers(-128, 128, (layer.outputs, layer.channels, layer.taps)) for layer in layers]
    scales = calibrate(layers, weights, tiles)
    return weights, scales


def stock_program(rng, tiles):
    layers = model.stock_layers()
    weights, scales = random_program(rng, layers, tiles)
    return layers, weights, scales


def short_layers():
    layers = [
        model.Layer(name="conv", source=0, source_channels=4, destination=1, out_groups=1,
                    kernel3=1, grid_log2=4, window_start=0, window_size=16),
        model.Layer(name="head", source=2, source_channels=8, destination=2, head=1, out_groups=2,
                    kernel3=0, grid_log2=4, window_start=4, window_size=8),
    ]
    return model.place(layers, 611, 1301)


# A 1 x 1 layer on the 4-channel input buffer would give the requantizer
# only 4 cycles per output group, so these layers are 3 x 3 with weights on
# the centre tap alone, which gives the same values.
CENTRE_TAP = 4


def head_only_program():
    layer = model.Layer(name="head", source=0, source_channels=4, destination=2, head=1, out_groups=2,
                        kernel3=1, grid_log2=4, window_start=4, window_size=8)
    weights = np.zeros((16, 4, 9), np.int64)
    scales = np.zeros(16, np.int64)

    # Every pixel of a quad gets R, Gr + Gb and B of that quad
    for group in range(2):
        for half in range(2):
            base = 8 * group + 3 * half
            weights[base, 0, CENTRE_TAP] = 1
            weights[base + 1, 1:3, CENTRE_TAP] = 1
            weights[base + 2, 3, CENTRE_TAP] = 1
            scales[base:base + 3] = (4, 2, 4)
    return model.place([layer], 1500), [weights], [scales]


# Directed overflow programs

def fill_layer(name, grid, groups, destination, skip_destination=0):
    return model.Layer(name=name, source=0, source_channels=4, destination=destination,
                       skip_destination=skip_destination, out_groups=groups, kernel3=1,
                       grid_log2=grid, window_start=0, window_size=1 << grid)


def centre_weights(outputs, value):
    weights = np.zeros((outputs, 4, 9), np.int64)
    weights[:, :, CENTRE_TAP] = value
    return weights


def extreme_weights(layer):
    sign = np.where(np.arange(layer.outputs) % 2 == 0, 127, -128)
    return np.broadcast_to(sign[:, None, None], (layer.outputs, layer.channels, layer.taps)).copy()


def pass_head(source, channels, upsample):
    layer = model.Layer(name="head", source=source, upsample=upsample, source_channels=channels,
                        destination=2, head=1, out_groups=2, kernel3=0, grid_log2=3,
                        window_start=0, window_size=8)
    weights = np.zeros((16, channels, 1), np.int64)
    for group in range(2):
        for rank in range(6):
            weights[8 * group + rank, 6 * group + rank] = 1
    return layer, weights, np.full(16, 4, np.int64)


def overflow_enc3b():
    fill = fill_layer("fill", 2, 4, destination=0)
    middle = model.Layer(name="enc3b", source=1, source_channels=32, destination=1, out_groups=4,
                         kernel3=1, grid_log2=2, window_start=0, window_size=4, shift=20)
    head, head_weights, head_scales = pass_head(2, 32, upsample=1)
    layers = model.place([fill, middle, head], 700)
    weights = [centre_weights(32, 127), extreme_weights(middle), head_weights]
    scales = [np.ones(32, np.int64), np.full(32, 28, np.int64), head_scales]
    return layers, weights, scales


def overflow_dec2a():
    deep = fill_layer("fill deep", 2, 4, destination=1)
    skip = fill_layer("fill skip", 3, 2, destination=0, skip_destination=2)
    middle = model.Layer(name="dec2a", source=2, upsample=1, source_channels=32, skip_source=2,
                         skip_channels=16, destination=0, out_groups=2, kernel3=1, grid_log2=3,
                         window_start=0, window_size=8, shift=20)
    head, head_weights, head_scales = pass_head(1, 16, upsample=0)
    layers = model.place([deep, skip, middle, head], 41)
    weights = [centre_weights(32, 127), centre_weights(16, 127), extreme_weights(middle), head_weights]
    scales = [np.ones(32, np.int64), np.ones(16, np.int64), np.full(16, 18, np.int64), head_scales]
    return layers, weights, scales


OVERFLOW_PROGRAMS = {"overflow_enc3b": overflow_enc3b, "overflow_dec2a": overflow_dec2a}


def saturating_tiles(rng, count):
    return uniform_tiles(rng, count, low=0x800)
