# Muhabura-DPE reference model

import numpy as np

TILE = 64
WINDOW = 96
KEPT = 58
EMPTY_DEPTH = 65535
RESULT_BEATS = 841
OUTPUT_BEATS = 421


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


# Pose and intrinsics as written to the registers

class Pose:
    def __init__(self, rotation, translation, fx=0x02000000, fy=0x02000000,
                 cx=0x02000000, cy=0x02000000, ifx=0x00800000, ify=0x00800000):
        self.rotation = [[wrap(v, 32) for v in row] for row in rotation]
        self.translation = [wrap(v, 32) for v in translation]
        self.fx = wrap(fx, 32)
        self.fy = wrap(fy, 32)
        self.cx = wrap(cx, 32)
        self.cy = wrap(cy, 32)
        self.ifx = unsigned(ifx, 32)
        self.ify = unsigned(ify, 32)

    def register_words(self):
        """Register values in address order from 0x040 to 0x084."""
        words = [self.rotation[i][j] for i in range(3) for j in range(3)]
        words += self.translation
        words += [self.fx, self.fy, self.cx, self.cy, self.ifx, self.ify]
        return [unsigned(w, 32) for w in words]


IDENTITY = Pose([[1 << 30, 0, 0], [0, 1 << 30, 0], [0, 0, 1 << 30]], [0, 0, 0])


# Setup arithmetic

def frame_matrix(pose):
    r = pose.rotation
    fx, fy, cx, cy = pose.fx, pose.fy, pose.cx, pose.cy
    w = []
    for i in range(3):
        w0 = wrap(r[i][0] * pose.ifx, 64) >> 32
        w1 = wrap(r[i][1] * pose.ify, 64) >> 32
        w2 = wrap(r[i][2] - (wrap(w0 * cx, 64) >> 16) - (wrap(w1 * cy, 64) >> 16), 64)
        w.append([w0, w1, w2])
    m = [[0] * 3 for _ in range(3)]
    for j in range(3):
        m[0][j] = wrap(wrap(fx * w[0][j] + cx * w[2][j], 64) >> 30, 32)
        m[1][j] = wrap(wrap(fy * w[1][j] + cy * w[2][j], 64) >> 30, 32)
        m[2][j] = wrap(w[2][j] >> 14, 32)
    t = pose.translation
    translation = [
        wrap(wrap(fx * t[0] + cx * t[2], 64) >> 16, 48),
        wrap(wrap(fy * t[1] + cy * t[2], 64) >> 16, 48),
        wrap(t[2], 48),
    ]
    return m, translation


def tile_coordinates(number):
    eye, rest = divmod(number, 324)
    ty, tx = divmod(rest, 18)
    return eye, tx, ty


def tile_origins(tx, ty):
    """Source window origin (u0, v0) and tile store origin (ox, oy)."""
    return 58 * tx - 19, 58 * ty - 19, 58 * tx - 3, 58 * ty - 3


def tile_params(m, translation, tx, ty):
    u0, v0, ox, oy = tile_origins(tx, ty)
    a = [wrap(m[k][0] * u0 + m[k][1] * v0 + m[k][2], 32) for k in range(3)]
    p = {}
    p['A0x'] = wrap(a[0] - ox * a[2], 32)
    p['A0y'] = wrap(a[1] - oy * a[2], 32)
    p['A0z'] = a[2]
    p['DUx'] = wrap(m[0][0] - ox * m[2][0], 32)
    p['DUy'] = wrap(m[1][0] - oy * m[2][0], 32)
    p['DUz'] = m[2][0]
    p['DVx'] = wrap(m[0][1] - ox * m[2][1], 32)
    p['DVy'] = wrap(m[1][1] - oy * m[2][1], 32)
    p['DVz'] = m[2][1]
    p['TTx'] = wrap(translation[0] - ox * translation[2], 48)
    p['TTy'] = wrap(translation[1] - oy * translation[2], 48)
    p['TTz'] = translation[2]
    return p


# Lanes

def project(params, window):
    """Splats of a 96 x 96 window (rows of depths) as (x, y, z) in raster order."""
    splats = []
    ttx, tty, ttz = params['TTx'], params['TTy'], params['TTz']
    for j in range(WINDOW):
        row = window[j]
        for i in range(WINDOW):
            d = row[i]
            if d == 0:
                continue
            ax = wrap(params['A0x'] + i * params['DUx'] + j * params['DVx'], 32)
            ay = wrap(params['A0y'] + i * params['DUy'] + j * params['DVy'], 32)
            az = wrap(params['A0z'] + i * params['DUz'] + j * params['DVz'], 32)
            x_num = wrap(d * ax + ttx, 50)
            y_num = wrap(d * ay + tty, 50)
            z_num = wrap(d * az + ttz, 50)
            if z_num <= 0:
                continue
            sx = 2 * x_num + z_num
            sy = 2 * y_num + z_num
            if not (0 <= sx < 128 * z_num and 0 <= sy < 128 * z_num):
                continue
            x = sx // (2 * z_num)
            y = sy // (2 * z_num)
            z = min(max(z_num >> 16, 1), 65534)
            splats.append((x, y, z))
    return splats


# Splat and merge

def fill_store(splats, samples, splat_confidence, sample_confidence):
    depth = np.full((TILE, TILE), EMPTY_DEPTH, dtype=np.int64)
    confidence = np.zeros((TILE, TILE), dtype=np.int64)
    for x, y, z in splats:
        if z < depth[y, x]:
            depth[y, x] = z
            confidence[y, x] = splat_confidence
    for x, y, d in samples:
        depth[y, x] = d
        confidence[y, x] = sample_confidence
    return depth, confidence


# Propagation

SPACE_WEIGHT = {(-1, -1): 1, (0, -1): 2, (1, -1): 1,
                (-1, 0): 2, (0, 0): 4, (1, 0): 2,
                (-1, 1): 1, (0, 1): 2, (1, 1): 1}


def propagate(depth, confidence, luma, range_shift):
    depth = depth.copy()
    confidence = confidence.copy()
    luma = np.asarray(luma, dtype=np.int64)
    for p in (1, 2, 3):
        lo, hi = p, TILE - p
        centre_luma = luma[lo:hi, lo:hi]
        weight_sum = np.zeros_like(centre_luma)
        depth_sum = np.zeros_like(centre_luma)
        for (dx, dy), s in SPACE_WEIGHT.items():
            q_depth = depth[lo + dy:hi + dy, lo + dx:hi + dx]
            q_conf = confidence[lo + dy:hi + dy, lo + dx:hi + dx]
            q_luma = luma[lo + dy:hi + dy, lo + dx:hi + dx]
            r = np.maximum(0, 16 - (np.abs(centre_luma - q_luma) >> range_shift))
            w = q_conf * r * s
            weight_sum += w
            depth_sum += w * q_depth
        safe = np.where(weight_sum == 0, 1, weight_sum)
        new_depth = np.where(weight_sum == 0, EMPTY_DEPTH,
                             (2 * depth_sum + weight_sum) // (2 * safe))
        new_conf = np.where(weight_sum == 0, 0, weight_sum >> 8)
        depth[lo:hi, lo:hi] = new_depth
        confidence[lo:hi, lo:hi] = new_conf
    return depth, confidence


def kept_depths(depth):
    return [int(v) for v in depth[3:61, 3:61].reshape(-1)]


def run_tile(params, window, luma, samples, range_shift, splat_confidence,
             sample_confidence):
    splats = project(params, window)
    depth, confidence = fill_store(splats, samples, splat_confidence,
                                   sample_confidence)
    depth, confidence = propagate(depth, confidence, luma, range_shift)
    return kept_depths(depth)


# Engine packets

def pack_sample(x, y, d):
    return (x & 63) | ((y & 63) << 6) | ((d & 0xFFFF) << 12)


def engine_header(number, samples, range_shift, splat_confidence,
                  sample_confidence, params):
    beats = [(number & 0xFFFF) | (len(samples) << 16) | ((range_shift & 7) << 23)
             | ((splat_confidence & 0xFFFF) << 32)
             | ((sample_confidence & 0xFFFF) << 48)]
    u32 = {k: unsigned(v, 32) for k, v in params.items()}
    beats.append(u32['A0x'] | (u32['A0y'] << 32))
    beats.append(u32['A0z'] | (u32['DUx'] << 32))
    beats.append(u32['DUy'] | (u32['DUz'] << 32))
    beats.append(u32['DVx'] | (u32['DVy'] << 32))
    beats.append(u32['DVz'])
    for key in ('TTx', 'TTy', 'TTz'):
        beats.append(unsigned(params[key], 64))
    for k in range(0, len(samples), 2):
        low = pack_sample(*samples[k])
        high = pack_sample(*samples[k + 1]) if k + 1 < len(samples) else 0
        beats.append(low | (high << 32))
    return beats


def engine_packet(number, samples, range_shift, splat_confidence,
                  sample_confidence, params, luma, window):
    beats = engine_header(number, samples, range_shift, splat_confidence,
                          sample_confidence, params)
    flat_luma = [v for row in luma for v in row]
    for k in range(0, TILE * TILE, 8):
        beats.append(sum(flat_luma[k + n] << (8 * n) for n in range(8)))
    flat_depth = [v for row in window for v in row]
    for k in range(0, WINDOW * WINDOW, 4):
        beats.append(sum(flat_depth[k + n] << (16 * n) for n in range(4)))
    return beats


def result_packet(number, kept):
    beats = [number & 0xFFFF]
    for k in range(0, len(kept), 4):
        beats.append(sum(kept[k + n] << (16 * n) for n in range(4)))
    return beats


def output_beats(kept):
    beats = []
    for k in range(0, len(kept), 8):
        group = kept[k:k + 8]
        beats.append(sum(v << (16 * n) for n, v in enumerate(group)))
    return beats


# Input stream

def stream_tile(tx, ty, eye, samples, luma, window):
    """256-bit beats of one tile as (data, header)."""
    beats = [(tx | (ty << 5) | (eye << 10) | (len(samples) << 11), True)]
    for k in range(0, len(samples), 8):
        group = samples[k:k + 8]
        beats.append((sum(pack_sample(*s) << (32 * n) for n, s in enumerate(group)), False))
    flat_luma = [v for row in luma for v in row]
    for k in range(0, TILE * TILE, 32):
        beats.append((sum(flat_luma[k + n] << (8 * n) for n in range(32)), False))
    flat_depth = [v for row in window for v in row]
    for k in range(0, WINDOW * WINDOW, 16):
        beats.append((sum(flat_depth[k + n] << (16 * n) for n in range(16)), False))
    return beats
