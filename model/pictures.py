import numpy as np


def glyph_bank(rng, count=16, height=8, width=8):
    glyphs = np.zeros((count, height, width), dtype=bool)
    for glyph in glyphs:
        for _ in range(3):
            if rng.random() < 0.5:
                row = rng.integers(1, height - 1)
                start, stop = sorted(rng.integers(1, width - 1, size=2))
                glyph[row, start:stop + 1] = True
            else:
                column = rng.integers(1, width - 1)
                start, stop = sorted(rng.integers(1, height - 1, size=2))
                glyph[start:stop + 1, column] = True
    return glyphs


def flat(shape, value):
    return np.full(shape, value, dtype=np.uint8)


def gradient(shape, rng):
    height, width = shape
    start = int(rng.integers(0, 256))
    step_x = int(rng.integers(-3, 4))
    step_y = int(rng.integers(-3, 4))
    rows = np.arange(height)[:, None]
    columns = np.arange(width)[None, :]
    return ((start + step_x * columns + step_y * rows) % 256).astype(np.uint8)


def noise(shape, rng, low=0, high=256):
    return rng.integers(low, high, size=shape, dtype=np.int64).astype(np.uint8)


def text(shape, rng, glyphs, background=None, foreground=None):
    height, width = shape
    glyph_height, glyph_width = glyphs.shape[1:]
    if background is None:
        background = int(rng.integers(200, 256))
    if foreground is None:
        foreground = int(rng.integers(0, 60))
    area = np.full(shape, background, dtype=np.uint8)
    for top in range(0, height - glyph_height + 1, glyph_height):
        for left in range(0, width - glyph_width + 1, glyph_width):
            if rng.random() < 0.15:
                continue
            glyph = glyphs[rng.integers(0, len(glyphs))]
            area[top:top + glyph_height, left:left + glyph_width][glyph] = foreground
    return area


def screen_content(shape, rng, tile=16, weights=(0.2, 0.2, 0.35, 0.25), glyphs=None):
    """Screen-like picture built from tiles of flat, gradient, text and noise."""
    height, width = shape
    if glyphs is None:
        glyphs = glyph_bank(rng)
    picture = np.zeros(shape, dtype=np.uint8)
    kinds = ["flat", "gradient", "text", "noise"]
    for top in range(0, height, tile):
        for left in range(0, width, tile):
            kind = kinds[rng.choice(4, p=np.array(weights) / sum(weights))]
            area = (min(tile, height - top), min(tile, width - left))
            if kind == "flat":
                content = flat(area, int(rng.integers(0, 256)))
            elif kind == "gradient":
                content = gradient(area, rng)
            elif kind == "text":
                content = text(area, rng, glyphs, background=230, foreground=20)
            else:
                content = noise(area, rng)
            picture[top:top + area[0], left:left + area[1]] = content
    return picture
