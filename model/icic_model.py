# Skrymir-ICIC reference model

from dataclasses import dataclass

import numpy as np

N = 8192
WORDS = N // 4
MAX_PATHS = 256
CENTRE = N // 2
T_SQUARE_MEAN = 5592405

MODE_SIGNAL = 0
MODE_IMPULSE = 1
MODE_INVERSE = 2

QPSK = 0
QAM16 = 1
QAM64 = 2
QAM256 = 3

FORWARD_PASSES = [(2, 4096), (4, 1024), (4, 256), (4, 64), (4, 16), (4, 4), (4, 1)]
INVERSE_PASSES = [(4, 1), (4, 4), (4, 16), (4, 64), (4, 256), (4, 1024), (2, 4096)]
PASS_SHIFTS = {
    MODE_SIGNAL: [1, 1, 1, 1, 1, 1, 1],
    MODE_IMPULSE: [1, 0, 0, 0, 0, 0, 0],
    MODE_INVERSE: [2, 1, 1, 1, 1, 1, 1],
}


@dataclass
class Config:
    constellation: int = QAM256
    iterations: int = 3
    first: int = 688
    last: int = 7504
    period: int = 8256


# integer helpers

def rnd(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat(x, width):
    return np.clip(x, -(1 << (width - 1)), (1 << (width - 1)) - 1)


def wrap(x, width):
    x = np.asarray(x, dtype=np.int64) & ((1 << width) - 1)
    return np.where(x >= (1 << (width - 1)), x - (1 << width), x)


def to_unsigned(x, width):
    return np.asarray(x, dtype=np.int64) & ((1 << width) - 1)


def zero_buffer():
    return np.zeros((2, N), dtype=np.int64)


# digit-reversed positions

def pos(b):
    b = np.asarray(b, dtype=np.int64)
    return (((b & 1) << 12) | (((b >> 1) & 3) << 10) | (((b >> 3) & 3) << 8)
            | (((b >> 5) & 3) << 6) | (((b >> 7) & 3) << 4) | (((b >> 9) & 3) << 2)
            | ((b >> 11) & 3))


POS = pos(np.arange(N))
BIN = np.empty(N, dtype=np.int64)
BIN[POS] = np.arange(N)


def bin_of(p):
    return BIN[np.asarray(p, dtype=np.int64)]


def carrier_position(k):
    return POS[np.asarray(k, dtype=np.int64) ^ 4096]


# tables

def twiddle_table():
    e = np.arange(N)
    c = np.floor(16384 * np.cos(2 * np.pi * e / N) + 0.5).astype(np.int64)
    s = np.floor(-16384 * np.sin(2 * np.pi * e / N) + 0.5).astype(np.int64)
    return c, s


TW_COS, TW_SIN = twiddle_table()

RECIPROCAL = np.array([((1 << 25) + 513 + 2 * i) // (2 * (513 + 2 * i)) for i in range(256)],
                      dtype=np.int64)

LEVEL_COUNT = {QPSK: 2, QAM16: 4, QAM64: 8, QAM256: 16}
LEVEL_NORM = {QPSK: 2, QAM16: 10, QAM64: 42, QAM256: 170}


def slicer_levels(constellation):
    count = LEVEL_COUNT[constellation]
    norm = LEVEL_NORM[constellation]
    levels = [int(np.floor(4096 * (2 * i - (count - 1)) / np.sqrt(norm) + 0.5)) for i in range(count)]
    middles = [(levels[i] + levels[i + 1]) >> 1 for i in range(count - 1)]
    return np.array(levels, dtype=np.int64), np.array(middles, dtype=np.int64)


# copy

def copy(samples):
    return 8 * np.asarray(samples, dtype=np.int64)


# fitter

def fit_reciprocals(period):
    t = max(int(period), N)
    r1 = (1 << 31) // t
    r2 = (r1 * r1) >> 19
    return r1, r2


def _present(entries, count):
    if entries is None:
        return np.zeros(count, dtype=bool), np.zeros((count, 2), dtype=np.int64)
    entries = np.asarray(entries, dtype=np.int64).reshape(-1, 3)
    gains = np.zeros((count, 2), dtype=np.int64)
    used = min(count, len(entries))
    gains[:used] = entries[:used, 1:3]
    present = np.zeros(count, dtype=bool)
    present[:used] = (gains[:used, 0] != 0) | (gains[:used, 1] != 0)
    return present, gains


def fit(prev, cur, nxt, period):
    """Coefficients (delay, mI, mQ, aI, aQ, bI, bQ) per entry of the current list."""
    cur = np.asarray(cur, dtype=np.int64).reshape(-1, 3)
    count = len(cur)
    r1, r2 = fit_reciprocals(period)
    has_prev, gp = _present(prev, count)
    has_cur, gc = _present(cur, count)
    has_next, gn = _present(nxt, count)

    # linear and quadratic terms per presence case
    both = (has_prev & has_next)[:, None]
    only_next = (~has_prev & has_next)[:, None]
    only_prev = (has_prev & ~has_next)[:, None]
    a = np.where(both, ((gn - gp) * r1) >> 18,
                 np.where(only_next, (2 * (gn - gc) * r1) >> 18,
                          np.where(only_prev, (2 * (gc - gp) * r1) >> 18, 0)))
    b = np.where(both, ((gn - 2 * gc + gp) * r2) >> 18, 0)
    a = sat(a, 20)
    b = sat(b, 20)
    m = sat(gc + ((b * 21845) >> 18), 16)

    coef = np.zeros((count, 7), dtype=np.int64)
    coef[:, 0] = cur[:, 0]
    coef[:, 1:3] = m
    coef[:, 3:5] = a
    coef[:, 5:7] = b
    coef[~has_cur] = 0
    return coef


# impulse build

def impulse(coef):
    buffer = zero_buffer()
    for delay, m_i, m_q in np.asarray(coef, dtype=np.int64).reshape(-1, 7)[:, :3]:
        buffer[0, delay] = min(max(buffer[0, delay] + m_i, -32768), 32767)
        buffer[1, delay] = min(max(buffer[1, delay] + m_q, -32768), 32767)
    return buffer


# transform

def _butterfly_forward(x, radix):
    xi, xq = x[0], x[1]
    if radix == 2:
        return [(xi[:, 0] + xi[:, 1], xq[:, 0] + xq[:, 1]),
                (xi[:, 0] - xi[:, 1], xq[:, 0] - xq[:, 1])]
    a0 = (xi[:, 0] + xi[:, 2], xq[:, 0] + xq[:, 2])
    a1 = (xi[:, 0] - xi[:, 2], xq[:, 0] - xq[:, 2])
    a2 = (xi[:, 1] + xi[:, 3], xq[:, 1] + xq[:, 3])
    a3 = (xi[:, 1] - xi[:, 3], xq[:, 1] - xq[:, 3])
    y0 = (a0[0] + a2[0], a0[1] + a2[1])
    y2 = (a0[0] - a2[0], a0[1] - a2[1])
    y1 = (a1[0] + a3[1], a1[1] - a3[0])
    y3 = (a1[0] - a3[1], a1[1] + a3[0])
    return [y0, y1, y2, y3]


def _butterfly_inverse(t, radix):
    ti, tq = t
    if radix == 2:
        return [(ti[:, 0] + ti[:, 1], tq[:, 0] + tq[:, 1]),
                (ti[:, 0] - ti[:, 1], tq[:, 0] - tq[:, 1])]
    a0 = (ti[:, 0] + ti[:, 2], tq[:, 0] + tq[:, 2])
    a1 = (ti[:, 0] - ti[:, 2], tq[:, 0] - tq[:, 2])
    a2 = (ti[:, 1] + ti[:, 3], tq[:, 1] + tq[:, 3])
    a3 = (ti[:, 1] - ti[:, 3], tq[:, 1] - tq[:, 3])
    y0 = (a0[0] + a2[0], a0[1] + a2[1])
    y2 = (a0[0] - a2[0], a0[1] - a2[1])
    y1 = (a1[0] - a3[1], a1[1] + a3[0])
    y3 = (a1[0] + a3[1], a1[1] - a3[0])
    return [y0, y1, y2, y3]


def _exponents(radix, stride):
    span = radix * stride
    m = np.arange(radix)[:, None]
    q = np.arange(stride)[None, :]
    return m * q * (N // span)


def fft_pass(buffer, mode, index):
    """One pass of the transform: returns the image that the pass writes."""
    shift = PASS_SHIFTS[mode][index]
    inverse = mode == MODE_INVERSE
    radix, stride = (INVERSE_PASSES if inverse else FORWARD_PASSES)[index]
    blocks = N // (radix * stride)
    x = np.asarray(buffer, dtype=np.int64).reshape(2, blocks, radix, stride)
    e = _exponents(radix, stride)
    c = TW_COS[e][None]
    s = TW_SIN[e][None]
    out = np.empty_like(x)

    if inverse:
        ti = x[0] * c + x[1] * s
        tq = x[1] * c - x[0] * s
        ys = _butterfly_inverse((ti, tq), radix)
        for m, (yi, yq) in enumerate(ys):
            out[0, :, m] = sat(rnd(yi, 14 + shift), 16)
            out[1, :, m] = sat(rnd(yq, 14 + shift), 16)
    else:
        ys = _butterfly_forward(x, radix)
        for m, (yi, yq) in enumerate(ys):
            cm = c[:, m]
            sm = s[:, m]
            out[0, :, m] = sat(rnd(yi * cm - yq * sm, 14 + shift), 16)
            out[1, :, m] = sat(rnd(yi * sm + yq * cm, 14 + shift), 16)
    return out.reshape(2, N)


def fft(buffer, mode, images=None):
    """Seven passes from A; the result stands in B. images collects each pass's output."""
    data = np.asarray(buffer, dtype=np.int64)
    for index in range(7):
        data = fft_pass(data, mode, index)
        if images is not None:
            images.append(data)
    return data


# weight unit

def weight(transform):
    """Response word fields per carrier k: (wm_i, wm_q, exponent, index)."""
    h = np.asarray(transform, dtype=np.int64)[:, POS[np.arange(N) ^ 4096]]
    energy = h[0] * h[0] + h[1] * h[1]
    nonzero = energy > 0
    exponent = np.where(nonzero, np.frexp(energy.astype(np.float64))[1] - 1, 0).astype(np.int64)
    index = (((energy << (31 - exponent)) & 0xFFFFFFFF) >> 23) & 255
    index = np.where(nonzero, index, 0)
    recip = RECIPROCAL[index]
    shift = ((exponent + 2) >> 1) + 4
    wm_i = sat((h[0] * recip) >> shift, 12)
    wm_q = sat((-h[1] * recip) >> shift, 12)
    wm_i = np.where(nonzero, wm_i, 0)
    wm_q = np.where(nonzero, wm_q, 0)
    return np.stack([wm_i, wm_q, exponent, index])


def pack_resp(fields):
    wm_i, wm_q, exponent, index = np.asarray(fields, dtype=np.int64)
    return to_unsigned(wm_i, 12) | (to_unsigned(wm_q, 12) << 12) | (exponent << 24) | (index << 29)


def unpack_resp(words):
    words = np.asarray(words, dtype=np.int64)
    return np.stack([wrap(words, 12), wrap(words >> 12, 12), (words >> 24) & 31, (words >> 29) & 255])


# equalizer and slicer

def equalize_carriers(transform, resp_fields, carriers):
    """Equalized value Z (Q4.12) and channel state of the given carriers."""
    carriers = np.asarray(carriers, dtype=np.int64)
    y = np.asarray(transform, dtype=np.int64)[:, carrier_position(carriers)]
    wm_i, wm_q, exponent, index = np.asarray(resp_fields, dtype=np.int64)[:, carriers]
    p_i = y[0] * wm_i - y[1] * wm_q
    p_q = y[0] * wm_q + y[1] * wm_i
    shift = exponent - (((exponent + 2) >> 1) + 4)
    right = np.maximum(shift, 1)
    left = np.maximum(-shift, 0)

    def scale(p):
        return sat(np.where(shift > 0, (p + (1 << (right - 1))) >> right, p << left), 16)

    z = np.stack([scale(p_i), scale(p_q)])
    csi = np.minimum(((256 + index) << exponent) >> 23, 65535)
    return z, csi


def slice_axis(z, constellation):
    levels, middles = slicer_levels(constellation)
    choice = (np.asarray(z, dtype=np.int64)[..., None] > middles).sum(axis=-1)
    return levels[choice]


def equalize_iteration(transform, resp_fields, constellation, first, last):
    """Iteration pass: decisions written to A at the position of each carrier."""
    carriers = np.arange(N)
    z, _ = equalize_carriers(transform, resp_fields, carriers)
    decision = np.stack([slice_axis(z[0], constellation), slice_axis(z[1], constellation)])
    active = (carriers >= first) & (carriers <= last)
    decision[:, ~active] = 0
    out = zero_buffer()
    out[:, carrier_position(carriers)] = decision
    return out


def equalize_output(transform, resp_fields, first, last):
    """Output pass: carrier words (last << 48 | csi << 32 | Z.Q << 16 | Z.I) for first..last."""
    carriers = np.arange(first, last + 1)
    z, csi = equalize_carriers(transform, resp_fields, carriers)
    words = pack_carriers(z, csi)
    if len(words):
        words[-1] |= 1 << 48
    return words


def pack_carriers(z, csi):
    z = np.asarray(z, dtype=np.int64)
    return to_unsigned(z[0], 16) | (to_unsigned(z[1], 16) << 16) | (np.asarray(csi, dtype=np.int64) << 32)


def unpack_carriers(words):
    """(Z, csi, last) from carrier words."""
    words = np.asarray(words, dtype=np.int64)
    z = np.stack([wrap(words, 16), wrap(words >> 16, 16)])
    return z, (words >> 32) & 0xFFFF, (words >> 48) & 1


# regenerator

def regen(coef, transform, samples, chunk=32):
    """Residual 8r - sum of each path's deviation applied to the delayed decisions."""
    coef = np.asarray(coef, dtype=np.int64).reshape(-1, 7)
    x = np.asarray(transform, dtype=np.int64)
    n = np.arange(N, dtype=np.int64)
    t = n - CENTRE
    v = (t * t - T_SQUARE_MEAN) >> 9
    acc_i = np.zeros(N, dtype=np.int64)
    acc_q = np.zeros(N, dtype=np.int64)

    # accumulate paths in chunks to bound memory
    for start in range(0, len(coef), chunk):
        part = coef[start:start + chunk]
        delay = part[:, 0:1]
        dev_i = sat(((part[:, 3:4] * t) >> 14) + ((part[:, 5:6] * v) >> 17), 16)
        dev_q = sat(((part[:, 4:5] * t) >> 14) + ((part[:, 6:7] * v) >> 17), 16)
        source = (n[None, :] - delay) % N
        x_i = x[0][source]
        x_q = x[1][source]
        acc_i += ((dev_i * x_i - dev_q * x_q) >> 14).sum(axis=0)
        acc_q += ((dev_i * x_q + dev_q * x_i) >> 14).sum(axis=0)

    acc_i = wrap(acc_i, 24)
    acc_q = wrap(acc_q, 24)
    r = np.asarray(samples, dtype=np.int64)
    return np.stack([sat(8 * r[0] - acc_i, 16), sat(8 * r[1] - acc_q, 16)])


# word packing

def pack_buffer(buffer):
    """2048 work buffer words as 32-digit hex strings."""
    buffer = np.asarray(buffer, dtype=np.int64)
    lanes = (to_unsigned(buffer[0], 16) | (to_unsigned(buffer[1], 16) << 16)).reshape(WORDS, 4)
    return ["%08x%08x%08x%08x" % (w[3], w[2], w[1], w[0]) for w in lanes.tolist()]


def unpack_buffer(words):
    buffer = zero_buffer()
    for w, text in enumerate(words):
        value = int(text, 16) if isinstance(text, str) else int(text)
        for j in range(4):
            lane = (value >> (32 * j)) & 0xFFFFFFFF
            buffer[0, 4 * w + j] = lane & 0xFFFF
            buffer[1, 4 * w + j] = lane >> 16
    return wrap(buffer, 16)


def pack_coef(coef):
    """Coefficient words as Python integers."""
    words = []
    for delay, m_i, m_q, a_i, a_q, b_i, b_q in np.asarray(coef, dtype=np.int64).reshape(-1, 7).tolist():
        words.append((delay & 0x1FFF)
                     | ((m_i & 0xFFFF) << 13) | ((m_q & 0xFFFF) << 29)
                     | ((a_i & 0xFFFFF) << 45) | ((a_q & 0xFFFFF) << 65)
                     | ((b_i & 0xFFFFF) << 85) | ((b_q & 0xFFFFF) << 105))
    return words


def _signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unpack_coef(words):
    rows = []
    for word in words:
        word = int(word, 16) if isinstance(word, str) else int(word)
        rows.append([word & 0x1FFF, _signed(word >> 13, 16), _signed(word >> 29, 16),
                     _signed(word >> 45, 20), _signed(word >> 65, 20),
                     _signed(word >> 85, 20), _signed(word >> 105, 20)])
    return np.array(rows, dtype=np.int64).reshape(-1, 7)


def pack_paths(entries):
    """45-bit path entries: gain Q 44:29, gain I 28:13, delay 12:0."""
    entries = np.asarray(entries, dtype=np.int64).reshape(-1, 3)
    return (entries[:, 0] & 0x1FFF) | (to_unsigned(entries[:, 1], 16) << 13) | (to_unsigned(entries[:, 2], 16) << 29)


def unpack_paths(words):
    words = np.asarray(words, dtype=np.int64)
    return np.stack([words & 0x1FFF, wrap(words >> 13, 16), wrap(words >> 29, 16)], axis=1)


def pack_samples(samples):
    """24-bit samples {Q, I}."""
    samples = np.asarray(samples, dtype=np.int64)
    return to_unsigned(samples[0], 12) | (to_unsigned(samples[1], 12) << 12)


def unpack_samples(words):
    words = np.asarray(words, dtype=np.int64)
    return np.stack([wrap(words, 12), wrap(words >> 12, 12)])


# symbol and stream

def process_symbol(samples, prev, cur, nxt, config, trace=None):
    """Carrier words of one symbol. prev and nxt are None when absent."""
    coef = fit(prev, cur, nxt, config.period)
    response = fft(impulse(coef), MODE_IMPULSE)
    resp_fields = weight(response)
    transform = fft(copy(samples), MODE_SIGNAL)
    if trace is not None:
        trace.update(coef=coef, response=response, resp=resp_fields, transforms=[transform], decisions=[],
                     residuals=[])

    for _ in range(config.iterations):
        decisions = equalize_iteration(transform, resp_fields, config.constellation, config.first, config.last)
        residual = regen(coef, fft(decisions, MODE_INVERSE), samples)
        transform = fft(residual, MODE_SIGNAL)
        if trace is not None:
            trace["decisions"].append(decisions)
            trace["residuals"].append(residual)
            trace["transforms"].append(transform)

    return equalize_output(transform, resp_fields, config.first, config.last)


def expected_stream(symbols, lists, outputs, configs):
    """Carrier words of each output symbol.

    symbols and lists are indexed by symbol number; outputs holds (symbol, prev_absent, next_absent);
    configs holds one Config per symbol number (or one for all).
    """
    result = []
    for number, prev_absent, next_absent in outputs:
        config = configs[number] if isinstance(configs, (list, tuple)) else configs
        prev = None if prev_absent or number == 0 else lists[number - 1]
        nxt = None if next_absent or number + 1 >= len(lists) else lists[number + 1]
        result.append(process_symbol(symbols[number], prev, lists[number], nxt, config))
    return result
