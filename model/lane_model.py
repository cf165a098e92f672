from pathlib import Path

import numpy as np

from common import GOLOMB_TABLE, evaluate, read_hex, unpack_pixels

RING = 128


def pack_command(use, first, last, x, y, bits, lam):
    return (use << 29) | (first << 28) | (last << 27) | (x << 20) | (y << 13) | (bits << 8) | lam


def unpack_command(word):
    return {
        "use": (word >> 29) & 1,
        "first": (word >> 28) & 1,
        "last": (word >> 27) & 1,
        "x": (word >> 20) & 0x7F,
        "y": (word >> 13) & 0x7F,
        "bits": (word >> 8) & 0x1F,
        "lambda": word & 0xFF,
    }


def block_word(cost, x, y):
    return (1 << 31) | (cost << 14) | (y << 7) | x


def string_word(length, sbits, x, y):
    return (1 << 31) | (length << 22) | (sbits << 14) | (y << 7) | x


def fetch(window, x, y):
    # both ring coordinates wrap, as the 7-bit bank addressing does
    rows = (y + np.arange(16)) % RING
    columns = (x + np.arange(16)) % RING
    return window[np.ix_(rows, columns)]


def choose_bests(costs, lengths, sbits):
    """Index of the kept candidate per sub-block, or -1.

    costs: (N, 21) block-vector costs, lowest wins, earlier on a tie.
    lengths, sbits: (N, 21), longest wins, then fewer bits, then earlier.
    Rows that take no part carry a cost of -1 and a length of 0.
    """
    count = costs.shape[0]
    if count == 0:
        return np.full(21, -1), np.full(21, -1)
    masked = np.where(costs < 0, np.iinfo(np.int64).max, costs)
    block_best = np.argmin(masked, axis=0)
    block_best = np.where(costs[block_best, np.arange(21)] < 0, -1, block_best)
    score = lengths.astype(np.int64) * 1024 - sbits
    string_best = np.argmax(score, axis=0)
    string_best = np.where(lengths[string_best, np.arange(21)] == 0, -1, string_best)
    return block_best, string_best


class Lane:
    def __init__(self):
        self.window = np.zeros((RING, RING), dtype=np.uint8)
        self.ties = {"block": 0, "string": 0}

    def write(self, row, column, data):
        self.window[row, 16 * column:16 * column + 16] = unpack_pixels(data)

    def block_words(self, commands, current):
        used = [command for command in commands if command["use"]]
        if not used:
            return [0] * 42
        candidates = np.stack([fetch(self.window, c["x"], c["y"]) for c in used])
        sad, lengths = evaluate(candidates, current)
        bits = np.array([c["bits"] for c in used], dtype=np.int64)[:, None]
        lambdas = np.array([c["lambda"] for c in used], dtype=np.int64)[:, None]
        costs = sad + lambdas * bits
        sbits = bits + GOLOMB_TABLE[lengths]
        block_best, string_best = choose_bests(costs, lengths, sbits)
        self.count_ties(used, costs, lengths, sbits)
        words = []
        for index in range(21):
            best = block_best[index]
            if best < 0:
                words.append(0)
            else:
                words.append(block_word(int(costs[best, index]), used[best]["x"], used[best]["y"]))
            best = string_best[index]
            if best < 0:
                words.append(0)
            else:
                words.append(string_word(int(lengths[best, index]), int(sbits[best, index]),
                                         used[best]["x"], used[best]["y"]))
        return words

    def count_ties(self, used, costs, lengths, sbits):
        positions = np.array([c["x"] * 128 + c["y"] for c in used])
        for index in range(21):
            best = costs[:, index].min()
            if len(set(positions[costs[:, index] == best])) > 1:
                self.ties["block"] += 1
            if lengths[:, index].max() == 0:
                continue
            score = lengths[:, index] * 1024 - sbits[:, index]
            if len(set(positions[score == score.max()])) > 1:
                self.ties["string"] += 1

    def run(self, commands, currents):
        words = []
        block = []
        current = None
        for command, rows in zip(commands, currents):
            if command["first"]:
                block = []
                current = rows
            block.append(command)
            if command["last"]:
                words += self.block_words(block, current)
                block = []
        return words


def window_beat(row, column, data):
    return (row << 131) | (column << 128) | data


def read_lane_case(folder):
    folder = Path(folder)
    meta = read_hex(folder / "meta.hex")
    beats = read_hex(folder / "win.hex")
    commands = [unpack_command(word) for word in read_hex(folder / "cmd.hex")]
    rows = read_hex(folder / "cur.hex")
    currents = []
    for index in range(len(commands)):
        block = [unpack_pixels(word) for word in rows[16 * index:16 * index + 16]]
        currents.append(np.stack(block))
    expected = read_hex(folder / "exp.hex")
    assert meta[0] == len(beats) and meta[1] == len(commands) and meta[2] == len(expected)
    return meta, beats, commands, currents, expected


def run_lane_case(beats, commands, currents, lane=None):
    if lane is None:
        lane = Lane()
    for beat in beats:
        lane.write((beat >> 131) & 0x7F, (beat >> 128) & 0x7, beat & ((1 << 128) - 1))
    return lane.run(commands, currents)


def check_lane_case(folder):
    """Recompute a committed lane case and return the list of mismatching word indices."""
    meta, beats, commands, currents, expected = read_lane_case(folder)
    words = run_lane_case(beats, commands, currents)
    if len(words) != len(expected):
        return [-1]
    return [index for index, (got, want) in enumerate(zip(words, expected)) if got != want]
