import argparse
import sys
import time
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

from common import block_origin, pack_pixels, write_hex  # noqa: E402
from ibc_model import Engine, pack_header, run_engine_case  # noqa: E402
from lane_model import Lane, fetch, pack_command, run_lane_case, unpack_command, window_beat  # noqa: E402
from pictures import flat, glyph_bank, gradient, noise, screen_content, text  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
LAST_ROW = 112


def random_position(rng):
    return int(rng.integers(0, 128)), int(rng.integers(0, LAST_ROW + 1))


def plant(window, source, target):
    block = fetch(window, *source).copy()
    rows = (target[1] + np.arange(16)) % 128
    columns = (target[0] + np.arange(16)) % 128
    window[np.ix_(rows, columns)] = block


def perturb(block, rng, changes):
    block = block.copy()
    for _ in range(changes):
        row, column = rng.integers(0, 16, size=2)
        block[row, column] = (int(block[row, column]) + int(rng.integers(1, 40))) % 256
    return block


def command(x, y, bits, lam, use=1):
    return {"use": use, "x": x % 128, "y": y, "bits": bits, "lambda": lam}


def empty_command(lam=0):
    return {"use": 0, "x": 0, "y": 0, "bits": 0, "lambda": lam}


def mixed_block(rng, window, lam, source, duplicates=(), count=12, changes=2, empties=1, seam=1):
    current = perturb(fetch(window, *source), rng, changes)
    commands = [command(source[0], source[1], int(rng.integers(2, 24)), lam)]
    for dx, dy in [(1, 0), (-1, 0), (0, 1), (2, -1)]:
        y = min(max(source[1] + dy, 0), LAST_ROW)
        commands.append(command(source[0] + dx, y, int(rng.integers(2, 24)), lam))
    for target in duplicates:
        commands.append(command(target[0], target[1], commands[0]["bits"], lam))
    for _ in range(seam):
        commands.append(command(int(rng.integers(113, 128)), int(rng.integers(0, LAST_ROW + 1)),
                                int(rng.integers(2, 32)), lam))
    while len(commands) < count:
        x, y = random_position(rng)
        commands.append(command(x, y, int(rng.integers(2, 32)), lam))
    order = rng.permutation(len(commands))
    commands = [commands[index] for index in order]
    for _ in range(empties):
        commands.insert(int(rng.integers(0, len(commands) + 1)), empty_command(lam))
    return current, commands


def lane_basic(rng):
    window = screen_content((128, 128), rng)
    window[64:96, 0:48] = noise((32, 48), rng)
    sources = [(4, 70), (118, 40), (124, 100), (10, 12)]
    plant(window, sources[0], (60, 8))
    plant(window, sources[0], (90, 96))
    plant(window, sources[1], (30, 80))
    blocks = []
    blocks.append(mixed_block(rng, window, 16, sources[0], duplicates=[(60, 8), (90, 96)], count=14))
    blocks.append(mixed_block(rng, window, 16, sources[1], duplicates=[(30, 80)], count=10, seam=4,
                              changes=0))
    current = perturb(fetch(window, *sources[2]), rng, 1)
    blocks.append((current, [command(sources[2][0], sources[2][1], 9, 16)]))
    blocks.append(mixed_block(rng, window, 16, sources[3], count=24, changes=4, empties=3))
    blocks.append((noise((16, 16), rng), [empty_command(16) for _ in range(3)]))
    current = fetch(window, 20, 20)
    blocks.append((current, [empty_command(16), command(20, 20, 4, 16), empty_command(16)]))
    return window, blocks


def lane_ties(rng):
    window = screen_content((128, 128), rng)
    tile = noise((16, 16), rng)
    window[0:64, :] = np.tile(tile, (4, 8))
    glyphs = glyph_bank(rng, count=4)
    window[64:128, :] = text((64, 128), rng, glyphs, background=240, foreground=10)
    lam = 4
    window[46, 74] = (int(window[46, 74]) + 2 * lam) % 256
    grid = [(3 + 16 * k, 5 + 16 * m) for k in range(7) for m in range(3)]
    blocks = []

    current = perturb(fetch(window, 3, 5), rng, 1)
    blocks.append((current, [command(3, 5, 10, lam), command(19, 5, 10, lam), command(35, 21, 8, lam),
                             command(51, 37, 8, lam), command(115, 21, 8, lam), command(99, 5, 9, lam)]))

    current = fetch(window, 3, 5)
    blocks.append((current, [command(3, 5, 10, lam), command(67, 37, 8, lam), command(83, 37, 8, lam),
                             command(67, 37, 8, lam)]))

    commands = []
    for x, y in grid:
        commands.append(command(x, y, int(rng.integers(6, 9)), lam))
    current = perturb(fetch(window, 3, 5), rng, 3)
    blocks.append((current, [commands[index] for index in rng.permutation(len(commands))]))

    current = fetch(window, 8, 72)
    commands = [command(8 + 8 * k, 72 + 8 * m, 12, lam) for k in range(6) for m in range(3)]
    blocks.append((current, commands))

    current = fetch(window, 0, 64)
    commands = [command(x, y, bits, lam) for x, y in [(16, 64), (0, 64), (32, 64), (40, 64), (0, 72), (64, 64)]
                for bits in (12, 11)]
    blocks.append((current, commands))
    return window, blocks


def lane_lambda(rng):
    window = screen_content((128, 128), rng)
    window[96:112, 96:112] = 0
    window[0:32, 64:96] = noise((32, 32), rng)
    source = (70, 4)
    blocks = []
    for lam in (0, 1, 7, 64, 255):
        current, commands = mixed_block(rng, window, lam, source, count=16, changes=6, empties=0)
        blocks.append((current, commands))
    current, commands = mixed_block(rng, window, 0, source, count=16, changes=6, empties=0)
    for item in commands:
        item["lambda"] = int(rng.integers(0, 256))
    blocks.append((current, commands))
    current = np.full((16, 16), 255, dtype=np.uint8)
    blocks.append((current, [command(96, 96, 31, 255), command(96, 96, 30, 255), command(97, 96, 31, 255)]))
    return window, blocks


def write_lane_case(name, seed, builder, pixels=16):
    rng = np.random.default_rng(seed)
    window, blocks = builder(rng)
    beats = [window_beat(row, column, pack_pixels(window[row, 16 * column:16 * column + 16]))
             for row in range(128) for column in range(8)]
    words = []
    rows = []
    for current, commands in blocks:
        for index, item in enumerate(commands):
            first = int(index == 0)
            last = int(index == len(commands) - 1)
            words.append(pack_command(item["use"], first, last, item["x"], item["y"], item["bits"],
                                      item["lambda"]))
            rows += [pack_pixels(row) for row in current]
    commands = [unpack_command(word) for word in words]
    currents = [current for current, items in blocks for _ in items]
    lane = Lane()
    expected = run_lane_case(beats, commands, currents, lane)
    folder = CASES / "lane" / name
    write_hex(folder / "meta.hex", [len(beats), len(words), len(expected), pixels, 0], 8)
    write_hex(folder / "win.hex", beats, 35)
    write_hex(folder / "cmd.hex", words, 8)
    write_hex(folder / "cur.hex", rows, 32)
    write_hex(folder / "exp.hex", expected, 8)
    return lane_statistics(name, blocks, expected) + f", tied sub-blocks {lane.ties}"



def lane_statistics(name, blocks, words):
    used = [sum(item["use"] for item in commands) for _, commands in blocks]
    found = sum(1 for word in words if word >> 31)
    strings = [(word >> 22) & 0x1FF for word in words[1::2]]
    full = sum(1 for index, word in enumerate(words[1::2]) if (word >> 22) & 0x1FF == [16, 64, 256][
        0 if index % 21 < 16 else (1 if index % 21 < 20 else 2)])
    return (f"lane {name}: {len(blocks)} blocks, candidates per block {used}, "
            f"found words {found} of {len(words)}, longest string {max(strings)}, "
            f"whole-sub-block strings {full}")


class PictureBuilder:
    def __init__(self, rng, width, height, lcus, background):
        self.rng = rng
        self.width = width
        self.height = height
        self.lcus = lcus
        self.checker = Engine(width, height, 0, 34, 0xF)
        columns = self.checker.columns
        rows = -(-lcus // columns)
        self.canvas = background((rows * 128, columns * 128))
        self.predictors = []
        self.copies = []

    def block_place(self, lcu, block):
        column, row = self.checker.lcu_place(lcu)
        x, y = block_origin(block)
        return column * 128 + x, row * 128 + y, column, row

    def source(self, lcu, block, align=1, vertical_phase=None):
        block_x, block_y, column, row = self.block_place(lcu, block)
        q = block // 16
        for _ in range(400):
            x = int(self.rng.integers(block_x - 256, block_x + 65))
            y = int(self.rng.integers(row * 128, row * 128 + 113))
            x -= x % align
            if vertical_phase is None:
                y -= y % align
            else:
                y -= (y - vertical_phase) % 4
            if self.checker.in_reference(x, y, column, row, q):
                return x, y
        return None

    def valid(self, lcu, block, x, y):
        _, _, column, row = self.block_place(lcu, block)
        return self.checker.in_reference(x, y, column, row, block // 16)

    def copy(self, lcu, block, x, y, first_row=0, changes=0):
        block_x, block_y, _, _ = self.block_place(lcu, block)
        area = self.canvas[y:y + 16, x:x + 16].copy()
        area = perturb(area, self.rng, changes)
        self.canvas[block_y + first_row:block_y + 16, block_x:block_x + 16] = area[first_row:]
        self.copies.append((lcu, block, x - block_x, y - block_y, first_row, changes))

    def streams(self, picture_fill=None, last=True):
        current = []
        for lcu in range(self.lcus):
            current.append(pack_header(self.predictors[lcu], int(lcu == 0)))
            for block in range(64):
                block_x, block_y, _, _ = self.block_place(lcu, block)
                for row in range(16):
                    current.append(pack_pixels(self.canvas[block_y + row, block_x:block_x + 16]))
        reconstruction = []
        for quadrant in range(4 * self.lcus - int(last)):
            left, top = self.checker.quadrant_origin(quadrant)
            for row in range(64):
                for beat in range(4):
                    pixels = self.canvas[top + row, left + 16 * beat:left + 16 * beat + 16]
                    reconstruction.append(pack_pixels(pixels))
        return current, reconstruction


def predictor_set(rng, vectors):
    predictors = [(1, dx, dy) for dx, dy in vectors]
    while len(predictors) < 7:
        if rng.random() < 0.5:
            predictors.append((0, int(rng.integers(-256, 256)), int(rng.integers(-128, 128))))
        else:
            predictors.append((1, int(rng.integers(-200, 60)), int(rng.integers(-100, 100))))
    return predictors[:7]


def screen_background(rng, weights=(0.2, 0.2, 0.35, 0.25)):
    glyphs = glyph_bank(rng)
    return lambda shape: screen_content(shape, rng, weights=weights, glyphs=glyphs)


def mixed_picture(builder, copy_share=0.6, vectors=None):
    rng = builder.rng
    for lcu in range(builder.lcus):
        if vectors is None:
            choice = [(-64, 0), (-128, 64), (0, -64), (-80, 16)]
            choice = [choice[index] for index in rng.permutation(3)][:2]
        else:
            choice = vectors
        builder.predictors.append(predictor_set(rng, choice))
        for block in range(64):
            if rng.random() > copy_share:
                continue
            block_x, block_y, _, _ = builder.block_place(lcu, block)
            kind = rng.choice(["predictor", "aligned", "noisy", "partial", "any"])
            position = None
            if kind == "predictor":
                for valid, dx, dy in builder.predictors[lcu]:
                    if valid:
                        x = block_x + dx + int(rng.integers(-5, 6))
                        y = block_y + dy + int(rng.integers(-5, 6))
                        if builder.valid(lcu, block, x, y):
                            position = (x, y)
                            break
            elif kind == "aligned":
                position = builder.source(lcu, block, align=4)
            else:
                position = builder.source(lcu, block)
            if position is None:
                continue
            first_row = int(rng.integers(1, 16)) if kind == "partial" else 0
            changes = int(rng.integers(1, 6)) if kind == "noisy" else 0
            builder.copy(lcu, block, *position, first_row=first_row, changes=changes)


def engine_exact_small(rng):
    builder = PictureBuilder(rng, 256, 128, 2, screen_background(rng))
    mixed_picture(builder)
    return builder, {"lambda": 16, "rounds": 34, "control": 0xF, "flags": 1}


def engine_edge_2160(rng):
    builder = PictureBuilder(rng, 128, 176, 2, screen_background(rng))
    mixed_picture(builder, copy_share=0.8, vectors=[(0, -64), (-16, -48)])
    return builder, {"lambda": 12, "rounds": 12, "control": 0xF, "flags": 1}


def engine_row_offsets(rng):
    builder = PictureBuilder(rng, 256, 128, 2, screen_background(rng, weights=(0.0, 0.2, 0.0, 0.8)))
    offset = 0
    for lcu in range(builder.lcus):
        builder.predictors.append([(0, 0, 0)] * 7)
        for block in range(64):
            block_x, block_y, _, _ = builder.block_place(lcu, block)
            position = builder.source(lcu, block, align=4, vertical_phase=(-offset) % 4)
            if position is None:
                continue
            builder.copy(lcu, block, *position, first_row=offset)
            builder.canvas[block_y:block_y + offset, block_x:block_x + 16] = noise((offset, 16), rng)
            offset = (offset + 1) % 16
    return builder, {"lambda": 20, "rounds": 34, "control": 0x4, "flags": 1}


def flat_background(rng):
    glyphs = glyph_bank(rng, count=3)

    def fill(shape):
        picture = np.zeros(shape, dtype=np.uint8)
        levels = [32, 128, 224]
        for top in range(0, shape[0], 32):
            for left in range(0, shape[1], 32):
                choice = rng.random()
                if choice < 0.7:
                    area = flat((32, 32), levels[int(rng.integers(0, 3))])
                elif choice < 0.9:
                    area = text((32, 32), rng, glyphs, background=224, foreground=32)
                else:
                    area = gradient((32, 32), rng)
                picture[top:top + 32, left:left + 32] = area
        return picture
    return fill


def engine_flat(rng):
    builder = PictureBuilder(rng, 256, 128, 2, flat_background(rng))
    for lcu in range(builder.lcus):
        builder.predictors.append(predictor_set(rng, [(-64, 0), (0, -64)]))
    return builder, {"lambda": 8, "rounds": 12, "control": 0xF, "flags": 1 | 2}


def engine_workload(rng):
    builder = PictureBuilder(rng, 384, 128, 3, screen_background(rng, weights=(0.15, 0.15, 0.5, 0.2)))
    mixed_picture(builder, copy_share=0.75, vectors=[(-64, 0), (-128, 64), (0, -64)])
    return builder, {"lambda": 16, "rounds": 34, "control": 0xF, "flags": 0}


def engine_enables(rng):
    builder = PictureBuilder(rng, 256, 128, 2, screen_background(rng))
    mixed_picture(builder)
    return builder, {"lambda": 40, "rounds": 8, "control": 0x9, "flags": 1}


def engine_no_pattern(rng):
    builder = PictureBuilder(rng, 256, 128, 2, screen_background(rng))
    mixed_picture(builder)
    return builder, {"lambda": 16, "rounds": 8, "control": 0x7, "flags": 1}


def engine_rounds_zero(rng):
    builder = PictureBuilder(rng, 256, 128, 2, screen_background(rng))
    mixed_picture(builder)
    return builder, {"lambda": 24, "rounds": 0, "control": 0x7, "flags": 1}


class RepeatedPicture:
    """The picture with its surplus LCUs, then the same picture again without them."""

    def __init__(self, builder, inside):
        self.builder = builder
        self.inside = inside
        self.width = builder.width
        self.height = builder.height
        self.lcus = builder.lcus + inside
        self.copies = builder.copies

    def streams(self):
        current, reconstruction = self.builder.streams(last=False)
        current += current[:1025 * self.inside]
        reconstruction += reconstruction[:256 * (4 * self.inside - 1)]
        return current, reconstruction


def engine_surplus(rng):
    builder = PictureBuilder(rng, 128, 112, 2, screen_background(rng))
    mixed_picture(builder, vectors=[(0, -64), (-32, -64)])
    return RepeatedPicture(builder, 1), {"lambda": 16, "rounds": 8, "control": 0x7, "flags": 1}


def copy_from(builder, lcu, block, x, y, rng):
    kind = rng.choice(["exact", "noisy", "partial"])
    first_row = int(rng.integers(1, 16)) if kind == "partial" else 0
    changes = int(rng.integers(1, 6)) if kind == "noisy" else 0
    builder.copy(lcu, block, x, y, first_row=first_row, changes=changes)


def engine_wide(rng):
    builder = PictureBuilder(rng, 8448, 16, 66, screen_background(rng))
    builder.canvas[16:] = 0
    for lcu in range(builder.lcus):
        predictors = []
        for _ in range(7):
            valid = int(rng.random() < 0.6)
            if rng.random() < 0.7:
                predictors.append((valid, int(rng.integers(-112, -15)), 0))
            else:
                predictors.append((valid, int(rng.integers(-256, 256)), int(rng.integers(-128, 128))))
        if lcu == 64:
            predictors[0] = (1, -40, 0)
            predictors[2] = (1, -64, 0)
        builder.predictors.append(predictors)

        # in 16 lines only the top blocks of quadrant 0 have a reference area, in the LCU to the left
        left = builder.block_place(lcu, 0)[2] * 128
        for block in (0, 1, 4, 5):
            if lcu == 0 or rng.random() > 0.6:
                continue
            copy_from(builder, lcu, block, left - int(rng.integers(16, 65)), 0, rng)
    return builder, {"lambda": 16, "rounds": 1, "control": 0x9, "flags": 1}


def engine_tall(rng):
    builder = PictureBuilder(rng, 16, 4100, 33, screen_background(rng))
    builder.canvas[:, 16:] = 0
    builder.canvas[4100:] = 0
    for lcu in range(builder.lcus):
        predictors = [(1, 0, -64)]
        for _ in range(6):
            valid = int(rng.random() < 0.5)
            predictors.append((valid, int(rng.integers(-8, 1)), int(rng.integers(-120, -15))))
        builder.predictors.append(predictors)
        top = builder.block_place(lcu, 0)[3] * 128
        for block in (32, 34, 40, 42):
            if rng.random() > 0.7 or builder.block_place(lcu, block)[1] >= builder.height:
                continue
            copy_from(builder, lcu, block, 0, top + int(rng.integers(0, 49)), rng)
    return builder, {"lambda": 16, "rounds": 1, "control": 0x9, "flags": 1}


def engine_nopred_screen(rng):
    builder = PictureBuilder(rng, 384, 256, 6, screen_background(rng))
    for lcu in range(builder.lcus):
        builder.predictors.append([(0, int(rng.integers(-256, 256)), int(rng.integers(-128, 128)))
                                   for _ in range(7)])
        for block in range(64):
            if rng.random() > 0.5:
                continue
            position = builder.source(lcu, block, align=int(rng.choice([1, 4])))
            if position is not None:
                copy_from(builder, lcu, block, *position, rng)
    return builder, {"lambda": 16, "rounds": 34, "control": 0xF, "flags": 0}


def flat_tiles(rng):
    def fill(shape):
        values = rng.integers(0, 256, size=(shape[0] // 16, shape[1] // 16))
        return np.kron(values, np.ones((16, 16), dtype=np.int64)).astype(np.uint8)
    return fill


def engine_nopred_copies(rng):
    builder = PictureBuilder(rng, 384, 256, 6, flat_tiles(rng))
    for lcu in range(builder.lcus):
        builder.predictors.append([(0, 0, 0)] * 7)
        for block in range(64):
            position = builder.source(lcu, block, align=4)
            if position is not None:
                builder.copy(lcu, block, *position)
    return builder, {"lambda": 16, "rounds": 34, "control": 0xF, "flags": 0}


def engine_edges(rng):
    # a last LCU column 8 pixels wide and a last LCU row of 96 lines, no valid predictor: blocks of quadrant 2 of
    # the last column copy the left LCU's quadrant 3, and blocks of quadrant 1 copy the left LCU below line 64
    builder = PictureBuilder(rng, 264, 96, 3, screen_background(rng))
    for lcu in range(builder.lcus):
        builder.predictors.append([(0, 0, 0)] * 7)
    for block in (32, 34, 40, 42):
        builder.copy(2, block, 128 + 64 + 8, 64 + 4 * (block % 8))
    for block in (24, 25, 26, 27):
        builder.copy(1, block, 40, 72)
    return builder, {"lambda": 16, "rounds": 34, "control": 0x8, "flags": 1}


def write_engine_case(name, seed, build):
    start = time.time()
    rng = np.random.default_rng(seed)
    builder, settings = build(rng)
    current, reconstruction = builder.streams()
    meta = [builder.width, builder.height, settings["lambda"], settings["rounds"], settings["control"],
            len(current), len(reconstruction), 0, builder.lcus, 16, settings["flags"]]
    words, engine = run_engine_case(meta, current, reconstruction)
    meta[7] = len(words)
    folder = CASES / "engine" / name
    write_hex(folder / "meta.hex", meta, 8)
    write_hex(folder / "cur.hex", current, 32)
    write_hex(folder / "rec.hex", reconstruction, 32)
    write_hex(folder / "exp.hex", words, 24)
    if name == "workload":
        picture = builder.canvas[:builder.height, :builder.width].ravel()
        write_hex(folder / "pic.hex", picture, 2)
    return engine_statistics(name, engine, words, builder) + f", {time.time() - start:.1f} s"


def engine_statistics(name, engine, words, builder):
    found = sum(1 for word in words if word >> 95)
    lengths = [(word >> 27) & 0x1FF for word in words if (word >> 94) & 1]
    whole = sum(1 for word in words if (word >> 94) & 1 and (word >> 92) & 3 == 2 and (word >> 27) & 0x1FF == 256)
    statistics = engine.statistics
    listed = statistics["listed"]
    dispatched = statistics["dispatched"]
    rounds = sum(max(1, -(-count // 4)) for count in dispatched) + statistics["outside_blocks"]
    return (f"engine {name}: {builder.lcus} LCUs, {len(words)} words, found {found}, rounds {rounds}, "
            f"searched blocks {len(listed)}, outside blocks {statistics['outside_blocks']}, "
            f"listed per block mean {np.mean(listed):.1f} max {max(listed)}, "
            f"dispatched per block mean {np.mean(dispatched):.1f} max {max(dispatched)} "
            f"(zero in {dispatched.count(0)}), sources {statistics['sources']}, "
            f"longest string {max(lengths)}, whole 16x16 strings {whole}, copies {len(builder.copies)}")


ENGINE_CASES = [
    ("exact_small", 201, engine_exact_small),
    ("edge_2160", 202, engine_edge_2160),
    ("row_offsets", 203, engine_row_offsets),
    ("flat", 204, engine_flat),
    ("workload", 205, engine_workload),
    ("enables", 206, engine_enables),
    ("rounds_zero", 207, engine_rounds_zero),
    ("surplus", 208, engine_surplus),
    ("no_pattern", 209, engine_no_pattern),
    ("wide_8448", 210, engine_wide),
    ("tall_4100", 211, engine_tall),
    ("nopred_screen", 212, engine_nopred_screen),
    ("nopred_copies", 213, engine_nopred_copies),
    ("edges_264x96", 214, engine_edges),
]


LANE_CASES = [
    ("basic", 101, lane_basic, 16),
    ("ties", 102, lane_ties, 16),
    ("lambda", 103, lane_lambda, 16),
    ("p8", 104, lane_basic, 8),
]


def main():
    parser = argparse.ArgumentParser(description="write the test cases into tests/cases")
    parser.add_argument("--lane-only", action="store_true")
    parser.add_argument("--only", nargs="*", help="engine cases to write")
    parser.add_argument("--out", type=Path, help="folder to write into in place of tests/cases")
    arguments = parser.parse_args()
    global CASES
    if arguments.out:
        CASES = arguments.out
    start = time.time()
    for name, seed, builder, pixels in LANE_CASES:
        print(write_lane_case(name, seed, builder, pixels))
    print(f"lane cases written in {time.time() - start:.1f} s")
    if arguments.lane_only:
        return
    for name, seed, build in ENGINE_CASES:
        if arguments.only and name not in arguments.only:
            continue
        print(write_engine_case(name, seed, build))
    print(f"all cases written in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
