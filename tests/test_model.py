import subprocess
import sys
import tempfile
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "model"))

from common import crc12, exp_golomb_bits, read_hex, to_signed, unpack_pixels  # noqa: E402
from ibc_model import (LOCAL_PATTERN, check_engine_case, engine_id, pack_header, parse_header, read_engine_case,  # noqa: E402
                       result_word, run_engine_case, surplus, surplus_flag, surplus_lcus, surplus_reads)
from lane_model import check_lane_case, read_lane_case  # noqa: E402

CASES = ROOT / "tests" / "cases"
LANE_CASES = ["basic", "ties", "lambda", "p8"]
ENGINE_CASES = ["exact_small", "edge_2160", "row_offsets", "flat", "workload", "enables", "rounds_zero", "surplus",
                "no_pattern", "wide_8448", "tall_4100", "nopred_screen", "nopred_copies", "edges_264x96"]


def bitwise_crc12(data):
    crc = 0
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((crc >> 11) & 1) ^ ((int(byte) >> bit) & 1)
            crc = (crc << 1) & 0xFFF
            if feedback:
                crc ^= 0x80F
    return crc


def eg(value):
    bits = 0
    while (value + 1) >> (bits + 1):
        bits += 1
    return 2 * bits + 1


def sub_block(index):
    if index < 16:
        group, part = divmod(index, 4)
        return 8 * (group % 2) + 4 * (part % 2), 8 * (group // 2) + 4 * (part // 2), 4
    if index < 20:
        group = index - 16
        return 8 * (group % 2), 8 * (group // 2), 8
    return 0, 0, 16


def block_position(block):
    x = y = 0
    for level in range(3):
        x += ((block >> (2 * level)) & 1) << (4 + level)
        y += ((block >> (2 * level + 1)) & 1) << (4 + level)
    return x, y


def naive_lane_words(window, commands, current):
    used = [command for command in commands if command["use"]]
    words = []
    for index in range(21):
        left, top, size = sub_block(index)
        best_vector = None
        best_string = None
        for command in used:
            pairs = []
            for row in range(size):
                for column in range(size):
                    reference = int(window[(command["y"] + top + row) % 128][(command["x"] + left + column) % 128])
                    pairs.append((reference, int(current[top + row][left + column])))
            sad = sum(abs(a - b) for a, b in pairs)
            length = 0
            while length < len(pairs) and pairs[length][0] == pairs[length][1]:
                length += 1
            cost = sad + command["lambda"] * command["bits"]
            if best_vector is None or cost < best_vector[0]:
                best_vector = (cost, command)
            if length:
                bits = command["bits"] + eg(length)
                if best_string is None or length > best_string[0] or (length == best_string[0] and bits < best_string[1]):
                    best_string = (length, bits, command)
        if best_vector is None:
            words.append(0)
        else:
            cost, command = best_vector
            words.append((1 << 31) | (cost << 14) | (command["y"] << 7) | command["x"])
        if best_string is None:
            words.append(0)
        else:
            length, bits, command = best_string
            words.append((1 << 31) | (length << 22) | (bits << 14) | (command["y"] << 7) | command["x"])
    return words


def naive_lane_case(folder):
    meta, beats, commands, currents, expected = read_lane_case(folder)
    window = np.zeros((128, 128), dtype=np.int64)
    for beat in beats:
        row = (beat >> 131) & 0x7F
        column = (beat >> 128) & 7
        window[row, 16 * column:16 * column + 16] = unpack_pixels(beat)
    words = []
    block = []
    for command, current in zip(commands, currents):
        if command["first"]:
            block = []
            block_current = current
        block.append(command)
        if command["last"]:
            words += naive_lane_words(window, block, block_current)
    return words, expected


class NaiveEngine:
    def __init__(self, meta):
        self.width, self.height, self.lam, rounds, self.control = meta[:5]
        self.rounds = max(1, rounds & 63)
        self.columns = (self.width + 127) // 128
        self.tables = {"block": {}, "string": {}}
        self.window = np.zeros((128, 128), dtype=np.int64)
        self.places = []

    def place(self, quadrant):
        lcu, q = divmod(quadrant, 4)
        column, row = self.places[lcu]
        return column, row, column * 128 + 64 * (q % 2), row * 128 + 64 * (q // 2)

    def insert(self, table, key, entry):
        bucket = self.tables[table].setdefault(key % 2048, [])
        bucket.insert(0, entry)
        del bucket[3:]

    def reconstruct(self, quadrant, pixels):
        column, row, left, top = self.place(quadrant)
        self.window[top - 128 * row:top - 128 * row + 64, left % 128:left % 128 + 64] = pixels
        for y in range(0, 64, 4):
            for x in range(0, 64, 4):
                key = bitwise_crc12(pixels[y, x:x + 4])
                self.insert("string", key, (key >> 11, column % 2, (left + x) % 128, top - 128 * row + y))
        for y in range(0, 57, 4):
            for x in range(0, 57, 4):
                key = bitwise_crc12(pixels[y:y + 8, x:x + 8].ravel())
                self.insert("block", key, (key >> 11, column % 2, (left + x) % 128, top - 128 * row + y))

    def hits(self, table, key, column, row):
        for check, parity, x, y in self.tables[table].get(key % 2048, []):
            if check == key >> 11:
                yield (column if parity == column % 2 else column - 1) * 128 + x, row * 128 + y

    def fallback(self, block_x, block_y, column, row, q):
        room_x = min(128, self.width - 128 * column)
        room_y = min(128, self.height - 128 * row) - 16 - (block_y - 128 * row)
        return [(-64, 0), (-128, min(64, room_y)), (-64, 0) if room_x < 16 else (0, -64), (0, -64)][q]

    def legal(self, x, y, column, row, q):
        if x < 0 or y < 0 or x + 16 > self.width or y + 16 > self.height:
            return False
        for cell_y in range(y // 64, (y + 15) // 64 + 1):
            for cell_x in range(x // 64, (x + 15) // 64 + 1):
                if cell_y // 2 != row:
                    return False
                j = (cell_x % 2) + 2 * (cell_y % 2)
                if cell_x // 2 == column and j <= q - 2:
                    continue
                if cell_x // 2 == column - 1 and q < j <= q + 2:
                    continue
                return False
        return True

    def block_words(self, lcu, block, current, predictors):
        column, row = self.places[lcu]
        q = block // 16
        offset_x, offset_y = block_position(block)
        block_x, block_y = 128 * column + offset_x, 128 * row + offset_y
        candidates = []
        if block_x < self.width and block_y < self.height:
            if self.control & 1:
                candidates += [(block_x + dx, block_y + dy) for valid, dx, dy in predictors if valid]
            if self.control & 2:
                for sub_x, sub_y in [(0, 0), (8, 0), (0, 8), (8, 8)]:
                    key = bitwise_crc12(current[sub_y:sub_y + 8, sub_x:sub_x + 8].ravel())
                    candidates += [(x - sub_x, y - sub_y) for x, y in self.hits("block", key, column, row)]
            if self.control & 4:
                for r in range(16):
                    key = bitwise_crc12(current[r, :4])
                    candidates += [(x, y - r) for x, y in self.hits("string", key, column, row)]
            if self.control & 8:
                centre = next(((dx, dy) for valid, dx, dy in predictors
                               if valid and self.legal(block_x + dx, block_y + dy, column, row, q)),
                              self.fallback(block_x, block_y, column, row, q))
                candidates += [(block_x + centre[0] + dx, block_y + centre[1] + dy) for dx, dy in ring_walk()]
            candidates = [item for item in candidates if self.legal(*item, column, row, q)][:4 * self.rounds]
        lanes = []
        for lane in range(4):
            commands = []
            for x, y in candidates[lane::4]:
                bits = eg(abs(x - block_x)) + eg(abs(y - block_y))
                commands.append({"use": 1, "x": x % 128, "y": y - 128 * row, "bits": bits, "lambda": self.lam})
            lanes.append(naive_lane_words(self.window, commands, current))
        words = []
        for index in range(21):
            size, position = (0, index) if index < 16 else ((1, index - 16) if index < 20 else (2, 0))
            for kind in range(2):
                offers = [lanes[lane][2 * index + kind] for lane in range(4)]
                offers = [(word, lane) for lane, word in enumerate(offers) if word >> 31]
                base = (kind << 94) | (size << 92) | (position << 88) | (block << 82) | (column % 64 << 76) | (row % 32 << 71)
                if not offers:
                    words.append(base)
                    continue
                if kind == 0:
                    word = min(offers, key=lambda item: ((item[0] >> 14) & 0x1FFFF, item[1]))[0]
                    cost, length = (word >> 14) & 0x1FFFF, 0
                else:
                    word = min(offers, key=lambda item: (-((item[0] >> 22) & 0x1FF), (item[0] >> 14) & 0xFF,
                                                         item[1]))[0]
                    cost, length = self.lam * ((word >> 14) & 0xFF), (word >> 22) & 0x1FF
                x_ring, y_ring = word & 0x7F, (word >> 7) & 0x7F
                in_current = q == 3 or (q == 2 and y_ring < 64)
                x = (column if in_current else column - 1) * 128 + x_ring
                y = row * 128 + y_ring
                dx, dy = (x - block_x) & 0x1FF, (y - block_y) & 0xFF
                words.append(base | (1 << 95) | (dx << 62) | (dy << 54) | (cost << 36) | (length << 27))
        return words

    def run(self, current, reconstruction):
        quadrants = [np.array([[(beat >> (8 * i)) & 255 for beat in reconstruction[256 * s + 4 * r:256 * s + 4 * r + 4]
                                for i in range(16)] for r in range(64)]) for s in range(len(reconstruction) // 256)]
        index = 0
        for header in current[::1025]:
            index = 0 if (header >> 126) & 1 else index
            self.places.append((index % self.columns, index // self.columns))
            index += 1
        words = []
        for lcu in range(len(current) // 1025):
            beats = current[1025 * lcu:1025 * lcu + 1025]
            predictors = []
            for index in range(7):
                field = beats[0] >> (18 * index)
                predictors.append(((field >> 17) & 1, to_signed(field >> 8, 9), to_signed(field, 8)))
            for block in range(64):
                if block % 16 == 0 and 4 * lcu + block // 16 >= 2:
                    self.reconstruct(4 * lcu + block // 16 - 2, quadrants[4 * lcu + block // 16 - 2])
                rows = beats[1 + 16 * block:17 + 16 * block]
                block_current = np.array([[(beat >> (8 * i)) & 255 for i in range(16)] for beat in rows])
                words += self.block_words(lcu, block, block_current, predictors)
        return words


def ring_walk():
    offsets = [(0, 0)]
    for k in range(1, 16):
        x, y = -k, -k
        steps = [(1, 0)] * (2 * k) + [(0, 1)] * (2 * k) + [(-1, 0)] * (2 * k) + [(0, -1)] * (2 * k - 1)
        offsets.append((x, y))
        for step_x, step_y in steps:
            x, y = x + step_x, y + step_y
            offsets.append((x, y))
    return offsets


def test_crc12():
    assert crc12(b"123456789") == 0xF5B
    rng = np.random.default_rng(1)
    for length in (4, 64, 9):
        data = rng.integers(0, 256, size=length)
        assert crc12(data) == bitwise_crc12(data)


def test_exp_golomb():
    assert [exp_golomb_bits(v) for v in (0, 1, 2, 3, 6, 7, 255, 256)] == [1, 3, 3, 5, 5, 7, 17, 17]
    assert all(exp_golomb_bits(v) == eg(v) for v in range(600))


def test_local_pattern():
    assert LOCAL_PATTERN == ring_walk()
    assert len(set(LOCAL_PATTERN)) == 961
    assert LOCAL_PATTERN[1:9] == [(-1, -1), (0, -1), (1, -1), (1, 0), (1, 1), (0, 1), (-1, 1), (-1, 0)]


def test_header_round_trip():
    predictors = [(1, -256, 127), (0, 255, -128), (1, -64, 0), (1, 0, -64), (0, 0, 0), (1, 3, -5), (1, -1, -1)]
    beat = pack_header(predictors, 1)
    assert parse_header(beat) == (predictors, 1)


def test_result_word_fields():
    word = result_word(1, 1, 18, 37, 5, 3, dx=-7, dy=-100, cost=1234, length=64)
    assert word >> 95 == 1 and (word >> 94) & 1 == 1
    assert (word >> 92) & 3 == 1 and (word >> 88) & 15 == 2
    assert (word >> 82) & 63 == 37 and (word >> 76) & 63 == 5 and (word >> 71) & 31 == 3
    assert to_signed(word >> 62, 9) == -7 and to_signed(word >> 54, 8) == -100
    assert (word >> 36) & 0x3FFFF == 1234 and (word >> 27) & 0x1FF == 64 and word & 0x7FFFFFF == 0
    empty = result_word(0, 0, 20, 63, 1, 0)
    assert empty & ((1 << 71) - 1) == 0 and (empty >> 92) & 3 == 2


def test_lane_cases_current():
    for name in LANE_CASES:
        assert check_lane_case(CASES / "lane" / name) == [], name


def test_lane_against_naive():
    for name in LANE_CASES:
        words, expected = naive_lane_case(CASES / "lane" / name)
        assert words == expected, name


def test_engine_cases_current():
    for name in ENGINE_CASES:
        assert check_engine_case(CASES / "engine" / name) == [], name


def test_engine_against_naive():
    for name in ["exact_small", "edge_2160", "row_offsets", "enables", "rounds_zero", "surplus", "no_pattern", "wide_8448",
                 "tall_4100", "edges_264x96"]:
        folder = CASES / "engine" / name
        meta = read_hex(folder / "meta.hex")
        words = NaiveEngine(meta).run(read_hex(folder / "cur.hex"), read_hex(folder / "rec.hex"))
        assert words == read_hex(folder / "exp.hex"), name


def test_wide_narrowed():
    # the engine testbench also runs wide_8448 at 8,360 pixels, with the blocks right of the edge emptied
    meta, current, reconstruction, expected = read_engine_case(CASES / "engine" / "wide_8448")
    words, _ = run_engine_case([8360] + meta[1:], current, reconstruction)
    narrowed = []
    for index, word in enumerate(expected):
        lcu, block = divmod(index // 42, 64)
        if 128 * (lcu % 66) + block_position(block)[0] >= 8360:
            word &= ~((1 << 95) | ((1 << 71) - 1))
        narrowed.append(word)
    assert words == narrowed
    assert words != expected


def counted_surplus(row, height):
    low = 0
    wrapped = 0
    for _ in range(row):
        low = (low + 1) % 32
        wrapped |= low == 0
    return 128 * (32 * wrapped + low) >= height


def test_engine_id():
    assert engine_id(1) == 0x1BC50001
    assert engine_id(2) == 0x1BC50002
    assert engine_id(3) == 0x1BC50003


def test_surplus_rule_stepping_2():
    rows = [31, 32, 33, 34, 63, 64]
    expected = {
        2160: [1, 1, 1, 1, 1, 1],
        4096: [0, 1, 1, 1, 1, 1],
        4320: [0, 0, 0, 1, 1, 0],
        8064: [0, 0, 0, 0, 1, 0],
        8065: [0, 0, 0, 0, 0, 0],
        0: [1, 1, 1, 1, 1, 1],
    }
    for height, flags in expected.items():
        assert [int(surplus(row, height, stepping=2)) for row in rows] == flags, height
        assert [int(counted_surplus(row, height)) for row in rows] == flags, height
        assert not any(surplus(row, height, stepping=1) for row in rows), height
    for row in range(200):
        for height in (0, 1, 128, 2160, 4096, 4097, 4320, 8064, 8065, 16383):
            assert surplus(row, height, stepping=2) == counted_surplus(row, height), (row, height)


def test_surplus_exact():
    for height in range(1, 16384):
        first = -(-height // 128)
        assert surplus(first, height) and not surplus(first - 1, height), height
    for row in range(128, 400):
        assert surplus(row, 16383), row
    assert surplus(0, 0) and not surplus(0, 1)


def test_surplus_case():
    folder = CASES / "engine" / "surplus"
    meta = read_hex(folder / "meta.hex")
    headers = read_hex(folder / "cur.hex")[::1025]
    sizes = [(meta[0], meta[1])] * 2
    assert surplus_lcus(headers, sizes) == [1]
    assert surplus_lcus(headers, sizes, stepping=1) == []
    assert surplus_lcus(headers, [(128, 2160), (128, 0)]) == [2]


def test_surplus_set_timing():
    header = 20
    flags = surplus_flag([header], [], 40)
    assert flags[:header + 3] == [0] * (header + 3) and flags[header + 3:] == [1] * (40 - header - 3)
    assert surplus_reads(flags, header + 2) == {0}
    assert surplus_reads(flags, header + 3) == {0, 1}
    assert surplus_reads(flags, header + 4) == {1}


def test_surplus_clear_timing():
    flags = surplus_flag([10], [20], 40)
    assert surplus_reads(flags, 20) == {1}
    assert flags[21] == 0 and surplus_reads(flags, 22) == {0}
    assert surplus_flag([10], [20], 40)[-1] == 0
    assert surplus_flag([], [20], 40) == [0] * 40


def test_surplus_set_against_clear():
    edge = 30
    # set in the clear's first core cycle, in its second, in the cycle before and two cycles before
    cases = [(edge + 1, {1}, 1), (edge + 2, {0, 1}, 1), (edge, {0, 1}, 0), (edge - 1, {0}, 0)]
    for set_cycle, read, last in cases:
        flags = surplus_flag([set_cycle - 3], [edge], 50)
        assert surplus_reads(flags, edge + 2) == read, set_cycle
        assert flags[-1] == last and surplus_reads(flags, edge + 4) == {last}, set_cycle


def test_generation_repeatable():
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, str(ROOT / "model" / "make_cases.py"), "--out", folder],
                       check=True, capture_output=True)
        fresh = sorted(path.relative_to(folder) for path in Path(folder).rglob("*.hex"))
        committed = sorted(path.relative_to(CASES) for path in CASES.rglob("*.hex"))
        assert fresh == committed
        for path in fresh:
            assert (Path(folder) / path).read_bytes() == (CASES / path).read_bytes(), str(path)


if __name__ == "__main__":
    for name, function in list(globals().items()):
        if name.startswith("test_") and callable(function):
            function()
            print(f"{name} passed")
