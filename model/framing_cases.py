#!/usr/bin/env python3
"""Write the case folders of the framing-break runs, with the model's count after every step."""

import argparse
import pathlib
import sys

import numpy as np

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("copy", help="the patched copy's folder, whose model is used")
parser.add_argument("cases", help="folder that receives the case folders")
args = parser.parse_args()

sys.path.insert(0, str(pathlib.Path(args.copy) / "model"))
import dms_model as model  # noqa: E402
import workload  # noqa: E402

# Step actions, as dms_tb_framing.svh reads them
READS = 1
BUSY_WRITE = 2
CLEAR = 4
RACE = 8
CLEAR_DURING = 16
CORE_RESET = 32
REGISTER_RESETS = 64
BOTH_RESETS = 128
COUNT_WRITE = 256

COLUMNS = ("start", "stop", "passes", "action", "clear", "count", "framing", "count_after", "framing_after", "at")


class Case:
    def __init__(self, name, bank=None):
        self.name = name
        self.bank = bank
        self.stream = workload.Stream()
        self.engine = model.Engine(bank)
        self.steps = []

    def step(self, beats, passes=1, action=0, clear=0, at=0):
        start = len(self.stream.beats)
        self.stream.beats += beats
        stop = len(self.stream.beats)
        if action & (RACE | CLEAR_DURING) and not (action & CLEAR and clear & 2):
            raise SystemExit(f"{self.name}: a race must end with a clear of the count")
        if action & READS and action & BUSY_WRITE:
            raise SystemExit(f"{self.name}: reads and the busy write share the register port")
        if action & RACE and (len(beats) != 1 or self.engine.framing_breaks):
            raise SystemExit(f"{self.name}: a race needs one beat and a cleared count")
        if action & CORE_RESET:
            self.check_reset_point(beats, at)

        for _ in range(passes):
            for index, (first, last, data) in enumerate(beats):
                if action & CORE_RESET and index == at:
                    self.engine.reset()
                self.engine.feed(first, last, data)
        count, framing = self.engine.framing_breaks, self.engine.framing
        if action & CLEAR:
            self.engine.error_clear(clear)
        if action & BOTH_RESETS:
            self.engine.reset()
        self.steps.append((start, stop, passes, action, clear, count, int(framing),
                           self.engine.framing_breaks, int(self.engine.framing), at))

    def check_reset_point(self, beats, at):
        # The reset falls within a few beats of beat AT, so those carry no flag, and no beat after it
        # may start a frame, or the count after the reset would depend on where exactly it fell
        if any(first or last for first, last, _ in beats[at - 4:at + 8]):
            raise SystemExit(f"{self.name}: flags near the core reset")
        if any(first for first, _, _ in beats[at:]):
            raise SystemExit(f"{self.name}: raw_first after the core reset")

    def write(self, folder):
        folder = pathlib.Path(folder) / self.name
        folder.mkdir(parents=True, exist_ok=True)
        model.write_stream_hex(folder / "raw.hex", [(2 * first + last, data) for first, last, data in self.stream.beats])
        model.write_stream_hex(folder / "rgb.hex", [(int(last), data) for last, data in self.engine.output])
        if self.bank is not None:
            model.write_bank_hex(folder / "bank.hex", self.bank)
            used = sorted(self.bank.touched)
            (folder / "words.hex").write_text("".join(f"{address:03X}\n" for address in used) + "FFF\n")

        lines = ["// " + " ".join(f"{column:>8}" for column in COLUMNS)]
        lines += ["   " + " ".join(f"{value:08X}" for value in step) for step in self.steps]
        lines.append("   " + " ".join(["FFFFFFFF"] * len(COLUMNS)))
        (folder / "steps.hex").write_text("\n".join(lines) + "\n")
        print(f"{self.name}: {len(self.stream.beats)} beats, {len(self.steps)} steps, "
              f"{len(self.engine.output)} output beats, {self.engine.batches} batches")


# Beats
def plain(rng, count, last_at=()):
    return [(False, number in last_at, int(rng.integers(0, 1 << 63))) for number in range(count)]


def frame(tile, count=model.TILE_BEATS, first=True, last=False):
    return [(first and number == 0, last and number == count - 1, tile[number]) for number in range(count)]


def single(rng, first, last):
    return [(first, last, int(rng.integers(0, 1 << 63)))]


def random_tile(rng):
    return [int(data) for data in rng.integers(0, 1 << 63, model.TILE_BEATS)]


def breaks_case(rng):
    layers, weights, scales = workload.head_only_program()
    case = Case("framing_breaks", model.assemble(layers, weights, scales))
    tiles = iter(workload.TileSource(rng, junk=True).take(8))

    # Hunt after reset, with stray raw_last beats
    case.step(plain(rng, 12, last_at=(3, 9)))

    # raw_last on beat 154, then drops in the hunt
    case.step(frame(next(tiles), 155, last=True))
    case.step(plain(rng, 6, last_at=(0, 5)))

    # raw_first in mid-tile, raw_first on a tile boundary, then a frame that ends as it should, read
    # while it streams
    beats = frame(next(tiles), 100)
    beats += frame(next(tiles))
    beats += frame(next(tiles), last=True)
    beats += plain(rng, 3, last_at=(1,))
    case.step(beats, action=READS)

    # raw_first with raw_last in the hunt, and in an open frame
    case.step(single(rng, True, True) + plain(rng, 2, last_at=(0,)))
    case.step(frame(next(tiles), 40) + single(rng, True, True))

    # raw_first on consecutive beats, then raw_last on the next one
    case.step(single(rng, True, False) * 3 + single(rng, False, True))

    # A batch that runs while a bank write sets the error bit, then ERROR_CLEAR bit 1 alone
    case.step(frame(next(tiles), last=True), action=BUSY_WRITE | CLEAR, clear=0x2)

    # raw_last on the first beat of a frame's second tile, then both bits cleared in one write
    case.step(frame(next(tiles)) + single(rng, False, True), action=CLEAR, clear=0x3)

    # ERROR_CLEAR bit 0 alone, writes of the read-only count, bits without a field, and bit 1 among them
    case.step(single(rng, True, True) * 3, action=CLEAR, clear=0x1)
    case.step([], action=COUNT_WRITE, clear=0x0)
    case.step([], action=COUNT_WRITE, clear=0xFFFF_FFFF)
    case.step([], action=CLEAR, clear=0xFFFF_FFFC)
    case.step([], action=CLEAR, clear=0xFFFF_FFFE)

    # A clear swept across a single break, then one inside a stream of breaks
    case.step(single(rng, True, True), action=RACE | CLEAR, clear=0x2)
    case.step(single(rng, True, True) * 64, action=CLEAR_DURING | CLEAR, clear=0x2)

    # A last whole frame
    case.step(plain(rng, 2) + frame(next(tiles), last=True))
    return case


def saturation_case(rng):
    case = Case("framing_saturation")
    block = 4096
    beats = single(rng, True, True) * block
    case.step(beats, passes=15, action=READS)
    case.step(beats[:block - 2])
    case.step(beats[:1])

    # Past the limit, then ERROR_CLEAR bit 0 alone and bit 1
    case.step(beats[:16], action=READS | CLEAR, clear=0x1)
    case.step([], action=CLEAR, clear=0x2)
    case.step(beats[:1])
    if case.steps[2][5] != model.FRAMING_BREAKS_LIMIT:
        raise SystemExit("framing_saturation does not reach the limit")
    return case


def resets_case(rng):
    case = Case("framing_resets")
    case.step([])

    # Breaks, then a core reset in a frame whose later beats would break it
    beats = plain(rng, 3, last_at=(1,)) + single(rng, True, True) + frame(random_tile(rng), 30)
    beats += single(rng, True, False) + single(rng, False, True)
    beats += frame(random_tile(rng), 60, last=True)
    at = len(beats) + 100
    beats += frame(random_tile(rng), 200) + single(rng, False, True) + plain(rng, 20, last_at=(7,))
    case.step(beats, action=CORE_RESET, at=at)

    # Breaks that register resets must leave
    beats = single(rng, True, True) * 4 + frame(random_tile(rng), 9, last=True)
    beats += frame(random_tile(rng), 5) + single(rng, True, False) + single(rng, False, True)
    case.step(beats, action=REGISTER_RESETS)

    # A random stream, then both resets at their minimum lengths, and a break after them
    flags = rng.random((300, 2)) < (0.08, 0.05)
    beats = [(bool(first), bool(last), int(rng.integers(0, 1 << 63))) for first, last in flags]
    beats += plain(rng, 1, last_at=(0,))
    case.step(beats, action=BOTH_RESETS)
    case.step(single(rng, True, True), action=CLEAR, clear=0x2)
    return case


rng = np.random.default_rng(9301)
for build in (resets_case, breaks_case, saturation_case):
    case = build(rng)
    if case.bank is None and case.engine.output:
        raise SystemExit(f"{case.name} has no program, but tiles come out")
    case.write(args.cases)
