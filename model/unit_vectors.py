#!/usr/bin/env python3
# Unit test vectors

import argparse
import os
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import icic_model as m  # noqa: E402
from channel import Channel, carriers, receive, transmit  # noqa: E402

SEED = 20240


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            if isinstance(value, str):
                handle.write(value + "\n")
            else:
                handle.write("%0*x\n" % (digits, int(value)))


def read_hex(path):
    with open(path) as handle:
        return [line.split("//")[0].strip() for line in handle if line.split("//")[0].strip()]


def read_ints(path):
    return np.array([int(text, 16) for text in read_hex(path)], dtype=np.int64)


class SetWriter:
    def __init__(self, root, unit, name):
        self.folder = os.path.join(root, unit, name)
        os.makedirs(self.folder, exist_ok=True)
        self.files = []

    def hex(self, name, values, digits):
        write_hex(os.path.join(self.folder, name), values, digits)
        self.files.append(name)

    def params(self, *values):
        self.hex("params.hex", values, 4)

    def buffer(self, name, buffer):
        self.hex(name, m.pack_buffer(buffer), 32)

    def coef(self, coef):
        words = m.pack_coef(coef) + [0] * (m.MAX_PATHS - len(coef))
        self.hex("coef.hex", words, 32)

    def paths(self, name, entries):
        words = np.zeros(m.MAX_PATHS, dtype=np.int64)
        if entries is not None and len(entries):
            words[:len(entries)] = m.pack_paths(entries)
        self.hex(name, words, 12)

    def samples(self, samples):
        self.hex("smp.hex", m.pack_samples(samples), 6)

    def resp(self, fields):
        self.hex("resp.hex", m.pack_resp(fields), 10)

    def report(self):
        print("  %-22s %s" % (os.path.join(*self.folder.split(os.sep)[-2:]), " ".join(self.files)))


# input material

def realistic(rng, paths, constellation, iterations=1):
    channel = Channel(rng, paths, spread=100, long_delays=(4095, 6000)[: max(0, paths - 4)])
    lists = [channel.entries(j) for j in range(3)]
    values = carriers(rng, constellation)
    samples = receive(transmit(values), channel, 1, rng)
    trace = {}
    config = m.Config(constellation=constellation, iterations=iterations)
    m.process_symbol(samples, lists[0], lists[1], lists[2], config, trace)
    return lists, samples, trace


def random_buffer(rng, low=-32768, high=32767):
    return rng.integers(low, high + 1, size=(2, m.N), dtype=np.int64)


def random_gains(rng, count, zero_share=0.2):
    gains = np.where(rng.random((count, 1)) < 0.5,
                     rng.integers(-32768, 32768, size=(count, 2)),
                     rng.integers(-3000, 3001, size=(count, 2)))
    zero = rng.random(count) < zero_share
    gains[zero] = 0
    half = rng.random(count) < 0.05
    gains[half, 0] = 0
    return gains


def random_list(rng, length, delays=None):
    if length == 0:
        return None
    if delays is None:
        delays = rng.integers(0, m.N, size=length)
    return np.column_stack([delays[:length], random_gains(rng, length)])


# units

def fitter_sets(root, rng):
    cases = [("mixed", 8192, 200, 256, 230), ("no_prev", 10240, 0, 200, 256), ("single", 16383, 256, 1, 0)]
    for name, period, len_prev, len_cur, len_next in cases:
        writer = SetWriter(root, "fitter", name)
        delays = rng.integers(0, m.N, size=m.MAX_PATHS)
        prev = random_list(rng, len_prev, delays)
        cur = random_list(rng, len_cur, delays)
        nxt = random_list(rng, len_next, delays)
        for entries in (prev, cur, nxt):
            if entries is not None:
                entries[0, 1:3] = rng.integers(1, 20000, size=2)
        writer.params(period, len_prev, len_cur, len_next)
        writer.paths("path_prev.hex", prev)
        writer.paths("path_cur.hex", cur)
        writer.paths("path_next.hex", nxt)
        writer.coef(m.fit(prev, cur, nxt, period))
        writer.report()


def impulse_sets(root, rng):
    # shared delays among realistic coefficients
    lists, _, trace = realistic(rng, 256, m.QAM64)
    coef = trace["coef"].copy()
    shared = rng.choice(256, size=64, replace=False)
    coef[shared, 0] = rng.choice([0, 17, 4095, 8191], size=64)
    coef[rng.choice(256, size=8, replace=False)] = 0

    # saturation in both directions, in an order that matters
    extreme = np.zeros((43, 7), dtype=np.int64)
    extreme[:40, 0] = np.repeat([5, 4096, 8191, 100], 10)
    extreme[:40, 1] = np.tile([30000, 30000, -30000, 20000, -32768, -32768, 1, 32767, -5, 0], 4)
    extreme[:40, 2] = np.tile([-30000, -30000, 30000, 5, 32767, 32767, -32768, -32768, 7, 0], 4)
    extreme[40:, 0] = 200
    extreme[40:, 1:3] = [[32767, -32768], [100, -100], [5, 0]]
    extreme[:, 3:] = rng.integers(-1000, 1000, size=(43, 4))

    for name, table in [("shared", coef), ("saturate", extreme)]:
        writer = SetWriter(root, "impulse", name)
        writer.params(len(table))
        writer.coef(table)
        writer.buffer("a_in.hex", random_buffer(rng))
        writer.buffer("a_out.hex", m.impulse(table))
        writer.report()


def copy_sets(root, rng):
    samples = rng.integers(-2048, 2048, size=(2, m.N), dtype=np.int64)
    samples[:, :4] = [[-2048, 2047, 0, -1], [2047, -2048, -1, 0]]
    writer = SetWriter(root, "copy", "full")
    writer.params(0)
    writer.samples(samples)
    writer.buffer("a_in.hex", random_buffer(rng))
    writer.buffer("a_out.hex", m.copy(samples))
    writer.report()


def fft_sets(root, rng):
    lists, _, trace = realistic(rng, 20, m.QAM16)
    square = np.where((np.arange(m.N) // 512) % 2 == 0, 32767, -32768)
    inputs = [
        ("signal_random", m.MODE_SIGNAL, 8 * rng.integers(-2048, 2048, size=(2, m.N), dtype=np.int64)),
        ("impulse_image", m.MODE_IMPULSE, m.impulse(trace["coef"])),
        ("inverse_random", m.MODE_INVERSE, rng.integers(-4096, 4097, size=(2, m.N), dtype=np.int64)),
        ("signal_square", m.MODE_SIGNAL, np.stack([square, np.roll(-square - 1, 256)])),
    ]
    for name, mode, data in inputs:
        writer = SetWriter(root, "fft", name)
        images = []
        m.fft(data, mode, images)
        writer.params(mode)
        writer.buffer("a_in.hex", data)
        writer.buffer("a_out.hex", images[5])
        writer.buffer("b_out.hex", images[6])
        for index, image in enumerate(images):
            writer.buffer("pass%d.hex" % index, image)
        writer.report()


def weight_sets(root, rng):
    # random, with zero, tiny and full-scale values
    random_h = random_buffer(rng)
    picks = rng.choice(m.N, size=(6, 64), replace=False)
    random_h[:, picks[0]] = 0
    random_h[:, picks[1]] = rng.integers(-1, 2, size=(2, 64))
    random_h[:, picks[2]] = rng.choice([-32768, 32767], size=(2, 64))
    random_h[:, picks[3]] = rng.integers(-16, 17, size=(2, 64))
    random_h[0, picks[4]] = 0
    random_h[1, picks[5]] = -32768

    _, _, trace = realistic(rng, 32, m.QAM64)
    for name, data in [("random", random_h), ("channel", trace["response"])]:
        writer = SetWriter(root, "weight", name)
        writer.params(0)
        writer.buffer("b_in.hex", data)
        writer.resp(m.weight(data))
        writer.report()


def equalizer_sets(root, rng):
    ranges = {
        (m.QPSK, 1): (0, 8191), (m.QPSK, 0): (688, 7504),
        (m.QAM16, 1): (688, 7504), (m.QAM16, 0): (0, 8191),
        (m.QAM64, 1): (4000, 4200), (m.QAM64, 0): (100, 8000),
        (m.QAM256, 1): (688, 7504), (m.QAM256, 0): (688, 7504),
    }
    names = {m.QPSK: "qpsk", m.QAM16: "qam16", m.QAM64: "qam64", m.QAM256: "qam256"}
    for (constellation, final), (first, last) in ranges.items():
        _, _, trace = realistic(rng, 24, constellation)
        transform = trace["transforms"][0].copy()
        fields = trace["resp"].copy()

        # stir in arbitrary response words and full-scale carriers
        odd = rng.choice(m.N, size=800, replace=False)
        fields[:, odd] = np.stack([rng.integers(-2048, 2048, 800), rng.integers(-2048, 2048, 800),
                                   rng.integers(0, 32, 800), rng.integers(0, 256, 800)])
        loud = rng.choice(m.N, size=200, replace=False)
        transform[:, loud] = rng.integers(-32768, 32768, size=(2, 200))

        writer = SetWriter(root, "equalizer", "%s_%s" % (names[constellation], "output" if final else "iteration"))
        writer.params(final, constellation, first, last)
        writer.buffer("b_in.hex", transform)
        writer.resp(fields)
        if final:
            before = random_buffer(rng)
            writer.buffer("a_in.hex", before)
            writer.buffer("a_out.hex", before)
            cars = m.equalize_output(transform, fields, first, last)
            writer.hex("car.hex", cars, 13)
        else:
            writer.buffer("a_out.hex", m.equalize_iteration(transform, fields, constellation, first, last))
        writer.report()


def regen_sets(root, rng):
    lists, samples, trace = realistic(rng, 256, m.QAM256)
    decisions = m.fft(trace["decisions"][0], m.MODE_INVERSE)

    # five paths at the window edges, two of them saturating the tap
    five = np.zeros((5, 7), dtype=np.int64)
    five[:, 0] = [0, 1, 4095, 4096, 8191]
    five[:, 1:3] = rng.integers(-20000, 20000, size=(5, 2))
    five[:, 3:] = rng.integers(-6000, 6000, size=(5, 4))
    five[1, 3:5] = [(1 << 19) - 1, -(1 << 19)]
    five[3, 5:7] = [-(1 << 19), (1 << 19) - 1]

    # random paths on a sparse window, zero words, and a bundle whose sum wraps to a small value
    many = np.zeros((256, 7), dtype=np.int64)
    many[:, 0] = rng.integers(0, m.N, size=256)
    many[:, 1:3] = rng.integers(-32768, 32768, size=(256, 2))
    many[:64, 3:] = rng.integers(-(1 << 19), 1 << 19, size=(64, 4))
    many[64:128, 3:] = rng.integers(-20000, 20000, size=(64, 4))
    many[rng.choice(128, size=16, replace=False)] = 0
    many[128:, 0] = 77
    many[128:, 3:] = [(1 << 19) - 1, -(1 << 19), 0, 0]
    sparse = m.zero_buffer()
    spots = rng.choice(np.arange(100, 5900), size=96, replace=False)
    sparse[:, spots] = rng.integers(-32768, 32768, size=(2, 96))
    sparse[:, 6000:6004] = 32767
    for name, table, data in [("five_paths", five, decisions), ("full_list", many, sparse)]:
        writer = SetWriter(root, "regen", name)
        writer.params(len(table))
        writer.coef(table)
        writer.buffer("b_in.hex", data)
        writer.samples(samples)
        writer.buffer("a_in.hex", random_buffer(rng))
        writer.buffer("a_out.hex", m.regen(table, data, samples))
        writer.report()


# check every set back from its files

def load_buffer(folder, name):
    return m.unpack_buffer(read_hex(os.path.join(folder, name)))


def load_coef(folder, count):
    return m.unpack_coef(read_hex(os.path.join(folder, "coef.hex")))[:count]


def load_paths(folder, name, length):
    if length == 0:
        return None
    return m.unpack_paths(read_ints(os.path.join(folder, name)))[:length]


def check_set(unit, folder):
    params = read_ints(os.path.join(folder, "params.hex"))
    samples = m.unpack_samples(read_ints(os.path.join(folder, "smp.hex"))) \
        if os.path.exists(os.path.join(folder, "smp.hex")) else None

    if unit == "fitter":
        period, len_prev, len_cur, len_next = params
        coef = m.fit(load_paths(folder, "path_prev.hex", len_prev), load_paths(folder, "path_cur.hex", len_cur),
                     load_paths(folder, "path_next.hex", len_next), period)
        words = m.pack_coef(coef) + [0] * (m.MAX_PATHS - len(coef))
        return words == [int(text, 16) for text in read_hex(os.path.join(folder, "coef.hex"))]
    if unit == "impulse":
        return np.array_equal(m.impulse(load_coef(folder, params[0])), load_buffer(folder, "a_out.hex"))
    if unit == "copy":
        return np.array_equal(m.copy(samples), load_buffer(folder, "a_out.hex"))
    if unit == "fft":
        data = load_buffer(folder, "a_in.hex")
        for index in range(7):
            data = m.fft_pass(data, params[0], index)
            if not np.array_equal(data, load_buffer(folder, "pass%d.hex" % index)):
                return False
        return (np.array_equal(data, load_buffer(folder, "b_out.hex"))
                and np.array_equal(load_buffer(folder, "pass5.hex"), load_buffer(folder, "a_out.hex")))
    if unit == "weight":
        words = m.pack_resp(m.weight(load_buffer(folder, "b_in.hex")))
        return np.array_equal(words, read_ints(os.path.join(folder, "resp.hex")))
    if unit == "equalizer":
        final, constellation, first, last = params
        transform = load_buffer(folder, "b_in.hex")
        fields = m.unpack_resp(read_ints(os.path.join(folder, "resp.hex")))
        if final:
            cars = m.equalize_output(transform, fields, first, last)
            return (np.array_equal(cars, read_ints(os.path.join(folder, "car.hex")))
                    and np.array_equal(load_buffer(folder, "a_in.hex"), load_buffer(folder, "a_out.hex")))
        out = m.equalize_iteration(transform, fields, constellation, first, last)
        return np.array_equal(out, load_buffer(folder, "a_out.hex"))
    if unit == "regen":
        out = m.regen(load_coef(folder, params[0]), load_buffer(folder, "b_in.hex"), samples)
        return np.array_equal(out, load_buffer(folder, "a_out.hex"))
    return False


UNITS = [("fitter", fitter_sets), ("impulse", impulse_sets), ("copy", copy_sets), ("fft", fft_sets),
         ("weight", weight_sets), ("equalizer", equalizer_sets), ("regen", regen_sets)]


def main():
    parser = argparse.ArgumentParser(description="Write the unit test vectors.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--no-check", action="store_true")
    args = parser.parse_args()

    rng = np.random.default_rng(SEED)
    for unit, writer in UNITS:
        print("writing %s" % unit)
        writer(args.out, rng)

    if args.no_check:
        return 0

    # read back and recompute each set
    failed = 0
    for unit, _ in UNITS:
        for name in sorted(os.listdir(os.path.join(args.out, unit))):
            good = check_set(unit, os.path.join(args.out, unit, name))
            failed += not good
            print("check %-10s %-20s %s" % (unit, name, "ok" if good else "MISMATCH"))
    print("UNIT VECTORS %s" % ("PASS" if failed == 0 else "FAIL"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
