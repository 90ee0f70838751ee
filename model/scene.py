# Synthetic scenes shared with the testbenches

# The benches compute the same depth and luma from these integer formulas,
# so the case files need to hold only parameters, samples and results.

ROOM = 0
NEAR = 1
FAR = 2
SPREAD = 3


def mix(value):
    value &= 0xFFFFFFFF
    value = (value * 0x9E3779B1) & 0xFFFFFFFF
    value ^= value >> 16
    value = (value * 0x85EBCA6B) & 0xFFFFFFFF
    value ^= value >> 13
    return value


def in_box(x, y, eye):
    return ((x + 40 * eye) & 255) < 88 and (y & 127) < 56


def source_depth(scene, eye, u, v):
    if u < 0 or v < 0 or u > 1023 or v > 1023:
        return 0
    h = mix(u + (v << 10) + (eye << 20) + (scene << 21))
    if scene == ROOM:
        if (h & 31) == 0:
            return 0
        if in_box(u, v, eye):
            return 900 + ((u + v) & 63) + ((h >> 12) & 3)
        return 2400 + 2 * u + v + ((h >> 8) & 15)
    if scene == NEAR:
        return 200 + ((h >> 8) & 63)
    if scene == FAR:
        if (h & 15) == 0:
            return 0
        return 6000 + ((h >> 8) & 255)
    if (h & 7) == 0:
        return 0
    return 1 + ((h >> 4) & 0x7FFF)


def luma_at(scene, eye, x, y):
    h = mix(((y + 64) << 11) + (x + 64) + (eye << 22) + (scene << 24))
    base = 48 if in_box(x, y, eye) else 168
    return base + (h & 31)


def tile_window(scene, eye, tx, ty):
    u0, v0 = 58 * tx - 19, 58 * ty - 19
    return [[source_depth(scene, eye, u0 + i, v0 + j) for i in range(96)]
            for j in range(96)]


def tile_luma(scene, eye, tx, ty):
    ox, oy = 58 * tx - 3, 58 * ty - 3
    return [[luma_at(scene, eye, ox + x, oy + y) for x in range(64)]
            for y in range(64)]


def stream_samples(number):
    """Samples that the top bench sends with tile `number`."""
    count = mix(number ^ 0x2545F491) % 65
    samples = []
    for k in range(count):
        h = mix((number << 8) + k + 0x01000000)
        depth = 0 if (h >> 28) == 0 else 700 + ((h >> 12) & 4095)
        samples.append((h & 63, (h >> 6) & 63, depth))
    return samples
