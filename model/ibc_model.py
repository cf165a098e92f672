from pathlib import Path

import numpy as np

from common import block_origin, crc12, read_hex, to_signed, to_unsigned, unpack_pixels, vector_bits
from lane_model import Lane, fetch

LCU = 128
QUADRANT = 64
LANES = 4
BLOCK_OFFSETS = [(0, 0), (8, 0), (0, 8), (8, 8)]
LOCAL_RINGS = 15
STEPPING_ID = {1: 0x1BC50001, 2: 0x1BC50002, 3: 0x1BC50003}
SURPLUS_SET_DELAY = 3


def local_pattern():
    offsets = [(0, 0)]
    for k in range(1, LOCAL_RINGS + 1):
        offsets += [(x, -k) for x in range(-k, k + 1)]
        offsets += [(k, y) for y in range(-k + 1, k + 1)]
        offsets += [(x, k) for x in range(k - 1, -k - 1, -1)]
        offsets += [(-k, y) for y in range(k - 1, -k, -1)]
    return offsets


LOCAL_PATTERN = local_pattern()


class HashTable:
    def __init__(self):
        self.buckets = [[0, 0, 0] for _ in range(2048)]

    def insert(self, key, entry):
        bucket = self.buckets[key & 0x7FF]
        self.buckets[key & 0x7FF] = [entry] + bucket[:2]

    def lookup(self, key):
        check = (key >> 11) & 1
        return [entry for entry in self.buckets[key & 0x7FF]
                if (entry >> 12) & 1 and ((entry >> 10) & 1) == check]

    def word(self, key):
        bucket = self.buckets[key & 0x7FF]
        return bucket[0] | (bucket[1] << 13) | (bucket[2] << 26)


def hash_entry(key, parity, x_ring, y_ring):
    return (1 << 12) | (parity << 11) | (((key >> 11) & 1) << 10) | ((y_ring // 4) << 5) | (x_ring // 4)


def parse_header(beat):
    predictors = []
    for index in range(7):
        field = (beat >> (18 * index)) & 0x3FFFF
        valid = (field >> 17) & 1
        dx = to_signed(field >> 8, 9)
        dy = to_signed(field, 8)
        predictors.append((valid, dx, dy))
    return predictors, (beat >> 126) & 1


def pack_header(predictors, picture_start):
    beat = picture_start << 126
    for index, (valid, dx, dy) in enumerate(predictors):
        field = (valid << 17) | (to_unsigned(dx, 9) << 8) | to_unsigned(dy, 8)
        beat |= field << (18 * index)
    return beat


def result_word(found, kind, index, block, column, row, dx=0, dy=0, cost=0, length=0):
    if index < 16:
        size, position = 0, index
    elif index < 20:
        size, position = 1, index - 16
    else:
        size, position = 2, 0
    word = (found << 95) | (kind << 94) | (size << 92) | (position << 88)
    word |= (block << 82) | ((column % 64) << 76) | ((row % 32) << 71)
    if found:
        word |= (to_unsigned(dx, 9) << 62) | (to_unsigned(dy, 8) << 54)
        word |= (cost << 36) | (length << 27)
    return word


class Engine:
    """Engine in exact mode: lookups of quadrant s see the inserts and window of quadrants up to s-2."""

    def __init__(self, width, height, lam, rounds, control):
        self.width = width
        self.height = height
        self.lam = lam
        self.rounds = (rounds & 0x3F) or 1
        self.control = control & 0xF
        self.columns = max(1, -(-width // LCU))
        self.block_table = HashTable()
        self.string_table = HashTable()
        self.lane = Lane()
        self.statistics = {"listed": [], "dispatched": [], "sources": {}, "outside_blocks": 0}
        self.places = None

    def lcu_place(self, lcu):
        if self.places is not None:
            return self.places[lcu]
        return lcu % self.columns, lcu // self.columns

    def count_places(self, headers):
        # columns and rows restart at each picture start and run on past the
        # picture's last row for the LCUs of a stream that holds too many. a
        # width of 0 puts every LCU in a row of its own.
        places = []
        index = 0
        for header in headers:
            if parse_header(header)[1]:
                index = 0
            places.append((index % self.columns, index // self.columns))
            index += 1
        return places

    def quadrant_origin(self, quadrant):
        column, row = self.lcu_place(quadrant // 4)
        q = quadrant % 4
        return column * LCU + QUADRANT * (q & 1), row * LCU + QUADRANT * (q >> 1)

    def reconstruct(self, quadrant, pixels):
        column, row = self.lcu_place(quadrant // 4)
        left, top = self.quadrant_origin(quadrant)
        parity = column % 2
        y_ring0 = top - row * LCU
        x_ring0 = left % LCU
        self.lane.window[y_ring0:y_ring0 + QUADRANT, x_ring0:x_ring0 + QUADRANT] = pixels
        self.picture[top:top + QUADRANT, left:left + QUADRANT] = pixels

        # inserts in order of last pixel, then x
        runs = []
        for y in range(0, QUADRANT, 4):
            for x in range(0, QUADRANT, 4):
                runs.append(((y, (x + 3) // 16, x), x, y))
        for _, x, y in sorted(runs):
            key = crc12(pixels[y, x:x + 4])
            self.string_table.insert(key, hash_entry(key, parity, x_ring0 + x, y_ring0 + y))
        blocks = []
        for y in range(0, QUADRANT - 7, 4):
            for x in range(0, QUADRANT - 7, 4):
                blocks.append(((y + 7, (x + 7) // 16, x), x, y))
        for _, x, y in sorted(blocks):
            key = crc12(pixels[y:y + 8, x:x + 8].ravel())
            self.block_table.insert(key, hash_entry(key, parity, x_ring0 + x, y_ring0 + y))

    def in_reference(self, x, y, column, row, q):
        if x < 0 or y < 0 or x + 15 >= self.width or y + 15 >= self.height:
            return False
        for corner_x, corner_y in [(x, y), (x + 15, y), (x, y + 15), (x + 15, y + 15)]:
            if corner_y // LCU != row:
                return False
            j = (corner_x % LCU >= QUADRANT) + 2 * (corner_y % LCU >= QUADRANT)
            if corner_x // LCU == column:
                if j > q - 2:
                    return False
            elif corner_x // LCU == column - 1:
                if not q < j <= q + 2:
                    return False
            else:
                return False
        return True

    def hit_position(self, entry, column, row):
        parity = (entry >> 11) & 1
        hit_column = column if parity == column % 2 else column - 1
        return hit_column * LCU + 4 * (entry & 31), row * LCU + 4 * ((entry >> 5) & 31)

    def fallback_centre(self, block_x, block_y, column, row, q):
        """Pattern centre without a legal predictor: the block moved into its quadrant's reference area."""
        span_x = min(LCU, self.width - column * LCU)
        span_y = min(LCU, self.height - row * LCU)
        if q == 0:
            return (-64, 0)
        if q == 1:
            return (-128, min(64, span_y - 16 - (block_y - row * LCU)))
        if q == 2 and span_x < 16:
            return (-64, 0)
        return (0, -64)

    def candidate_list(self, current, block_x, block_y, predictors, column, row, q):
        listed = []
        if self.control & 1:
            for valid, dx, dy in predictors:
                if valid:
                    listed.append((block_x + dx, block_y + dy, "predictor"))
        if self.control & 2:
            for offset_x, offset_y in BLOCK_OFFSETS:
                key = crc12(current[offset_y:offset_y + 8, offset_x:offset_x + 8].ravel())
                for entry in self.block_table.lookup(key):
                    x, y = self.hit_position(entry, column, row)
                    listed.append((x - offset_x, y - offset_y, "block hash"))
        if self.control & 4:
            for r in range(16):
                key = crc12(current[r, 0:4])
                for entry in self.string_table.lookup(key):
                    x, y = self.hit_position(entry, column, row)
                    listed.append((x, y - r, "string hash"))
        if self.control & 8:
            centre = self.fallback_centre(block_x, block_y, column, row, q)
            for valid, dx, dy in predictors:
                if valid and self.in_reference(block_x + dx, block_y + dy, column, row, q):
                    centre = (dx, dy)
                    break
            for offset_x, offset_y in LOCAL_PATTERN:
                listed.append((block_x + centre[0] + offset_x, block_y + centre[1] + offset_y, "local"))
        return listed

    def search_block(self, lcu, block, current, predictors):
        column, row = self.lcu_place(lcu)
        q = block // 16
        origin_x, origin_y = block_origin(block)
        block_x = column * LCU + origin_x
        block_y = row * LCU + origin_y
        words = []
        if block_x >= self.width or block_y >= self.height:
            self.statistics["outside_blocks"] += 1
            for index in range(21):
                words.append(result_word(0, 0, index, block, column, row))
                words.append(result_word(0, 1, index, block, column, row))
            return words

        listed = self.candidate_list(current, block_x, block_y, predictors, column, row, q)
        valid = [item for item in listed if self.in_reference(item[0], item[1], column, row, q)]
        valid = valid[:4 * self.rounds]
        self.statistics["listed"].append(len(listed))
        self.statistics["dispatched"].append(len(valid))
        for item in valid:
            self.statistics["sources"][item[2]] = self.statistics["sources"].get(item[2], 0) + 1

        lane_words = []
        for lane in range(LANES):
            commands = []
            for x, y, _ in valid[lane::LANES]:
                bits = vector_bits(x - block_x, y - block_y)
                assert bits < 32
                commands.append({"use": 1, "x": x % LCU, "y": y - row * LCU, "bits": bits, "lambda": self.lam})
                assert np.array_equal(fetch(self.lane.window, x % LCU, y - row * LCU),
                                      self.picture[y:y + 16, x:x + 16])
            lane_words.append(self.lane.block_words(commands, current))

        for index in range(21):
            words.append(self.merge_block_vector(lane_words, index, block, column, row, block_x, block_y, q))
            words.append(self.merge_string(lane_words, index, block, column, row, block_x, block_y, q))
        return words

    def picture_position(self, x_ring, y_ring, column, row, q):
        current = q == 3 or (q == 2 and y_ring < QUADRANT)
        return (column if current else column - 1) * LCU + x_ring, row * LCU + y_ring

    def merge_block_vector(self, lane_words, index, block, column, row, block_x, block_y, q):
        best = None
        for lane in range(LANES):
            word = lane_words[lane][2 * index]
            if word >> 31 and (best is None or ((word >> 14) & 0x1FFFF) < ((best >> 14) & 0x1FFFF)):
                best = word
        if best is None:
            return result_word(0, 0, index, block, column, row)
        x, y = self.picture_position(best & 0x7F, (best >> 7) & 0x7F, column, row, q)
        return result_word(1, 0, index, block, column, row, x - block_x, y - block_y, (best >> 14) & 0x1FFFF)

    def merge_string(self, lane_words, index, block, column, row, block_x, block_y, q):
        best = None
        for lane in range(LANES):
            word = lane_words[lane][2 * index + 1]
            if not word >> 31:
                continue
            length = (word >> 22) & 0x1FF
            sbits = (word >> 14) & 0xFF
            if best is None or length > best[0] or (length == best[0] and sbits < best[1]):
                best = (length, sbits, word)
        if best is None:
            return result_word(0, 1, index, block, column, row)
        length, sbits, word = best
        x, y = self.picture_position(word & 0x7F, (word >> 7) & 0x7F, column, row, q)
        return result_word(1, 1, index, block, column, row, x - block_x, y - block_y, self.lam * sbits, length)

    def run(self, current_beats, reconstruction_beats):
        lcus = len(current_beats) // (1 + 64 * 16)
        assert len(current_beats) == lcus * (1 + 64 * 16)
        assert parse_header(current_beats[0])[1], "the stream starts with a picture"
        self.places = self.count_places(current_beats[::1025])
        rows = max(row for _, row in self.places) + 1

        # the picture holds what the window was last given at each position, so
        # a later picture overwrites an earlier one quadrant by quadrant
        self.picture = np.zeros((rows * LCU, self.columns * LCU), dtype=np.uint8)
        quadrants = []
        for quadrant in range(len(reconstruction_beats) // 256):
            beats = reconstruction_beats[256 * quadrant:256 * quadrant + 256]
            quadrants.append(np.stack([unpack_pixels(beat) for beat in beats]).reshape(QUADRANT, QUADRANT))

        words = []
        for lcu in range(lcus):
            beats = current_beats[lcu * 1025:(lcu + 1) * 1025]
            predictors, _ = parse_header(beats[0])
            for block in range(64):
                quadrant = 4 * lcu + block // 16
                if block % 16 == 0 and quadrant >= 2:
                    self.reconstruct(quadrant - 2, quadrants[quadrant - 2])
                rows16 = beats[1 + 16 * block:1 + 16 * block + 16]
                current = np.stack([unpack_pixels(beat) for beat in rows16])
                words += self.search_block(lcu, block, current, predictors)
        return words


def engine_id(stepping):
    return STEPPING_ID[stepping]


def compared_row(row, stepping=3):
    """LCU row as the surplus compare sees it. Stepping 2 counts five bits that wrap, and a sixth bit that the wrap
    sets; stepping 3 counts seven bits, and an eighth bit that the wrap sets puts every later row below the
    picture."""
    if stepping == 2:
        return row if row < 64 else 32 + row % 32
    return min(row, 128)


def surplus(row, height, stepping=3):
    """Whether an LCU in this row sets STATUS.surplus, for the height taken at the picture start."""
    return stepping >= 2 and LCU * compared_row(row, stepping) >= height


def surplus_lcus(headers, sizes, stepping=3):
    """Indices of the LCUs that set STATUS.surplus; sizes gives (width, height) for each picture start."""
    assert parse_header(headers[0])[1], "the stream starts with a picture"
    flagged = []
    pictures = iter(sizes)
    for lcu, header in enumerate(headers):
        if parse_header(header)[1]:
            width, height = next(pictures)
            columns = max(1, -(-width // LCU))
            index = 0
        if surplus(index // columns, height, stepping):
            flagged.append(lcu)
        index += 1
    return flagged


def surplus_flag(headers, clears, cycles):
    """STATUS.surplus after each core edge, for surplus header beats taken in the given core cycles and clear
    writes taken at the given AXI edges."""
    set_cycles = {cycle + SURPLUS_SET_DELAY for cycle in headers}
    clear_cycles = {edge + offset for edge in clears for offset in (1, 2)}
    flags = []
    flag = 0
    set_before = False
    for cycle in range(cycles):
        set_now = cycle in set_cycles
        if set_now:
            flag = 1
        elif cycle in clear_cycles:
            # set wins: a set in the cycle before holds against the clear's first cycle, one in its first against
            # its second
            flag = int(set_before)
        set_before = set_now
        flags.append(flag)
    return flags


def surplus_reads(flags, edge):
    """The values a STATUS read taken at this AXI edge may return in bit 2."""
    return {flags[edge - 1], flags[edge]}


def read_engine_case(folder):
    folder = Path(folder)
    meta = read_hex(folder / "meta.hex")
    current = read_hex(folder / "cur.hex")
    reconstruction = read_hex(folder / "rec.hex")
    expected = read_hex(folder / "exp.hex")
    assert meta[5] == len(current) and meta[6] == len(reconstruction) and meta[7] == len(expected)
    return meta, current, reconstruction, expected


def run_engine_case(meta, current, reconstruction):
    engine = Engine(width=meta[0], height=meta[1], lam=meta[2], rounds=meta[3], control=meta[4])
    return engine.run(current, reconstruction), engine


def check_engine_case(folder):
    """Recompute a committed engine case and return the list of mismatching word indices."""
    meta, current, reconstruction, expected = read_engine_case(folder)
    words, _ = run_engine_case(meta, current, reconstruction)
    if len(words) != len(expected):
        return [-1]
    return [index for index, (got, want) in enumerate(zip(words, expected)) if got != want]
