# Reference model tests

import os
import sys

import numpy as np
import pytest

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import icic_model as m  # noqa: E402
from channel import Channel, carriers, receive, transmit  # noqa: E402

# bounds taken from measured figures with margin
ROUND_TRIP_RMS = 1.0
ROUND_TRIP_MAX_AWAY = 6
ROUND_TRIP_MAX_NEAR = 40
DOPPLER_GAIN_DB = 10.0


def progress(text):
    print(text, flush=True)


def entry_list(rows):
    return np.array(rows, dtype=np.int64).reshape(-1, 3)


def weighted_error_db(words, values, first=688, last=7504):
    z, csi, _ = m.unpack_carriers(words)
    error = np.abs((z[0] + 1j * z[1]) / 4096 - values[first:last + 1]) ** 2
    return 10 * np.log10(np.sum(csi * error) / np.sum(csi))


# positions and transforms

def test_pos_and_bin_are_inverse():
    b = np.arange(m.N)
    assert np.array_equal(np.sort(m.pos(b)), b)
    assert np.array_equal(m.bin_of(m.pos(b)), b)
    assert np.array_equal(m.pos(m.bin_of(b)), b)
    assert m.pos(1) == 4096 and m.pos(2) == 1024 and m.pos(2048) == 1
    progress("pos and bin are inverse permutations of 0..8191")


def test_forward_leaves_bin_at_pos():
    rng = np.random.default_rng(1)
    x = rng.integers(-4000, 4000, size=(2, m.N))
    y = m.fft(x, m.MODE_SIGNAL)
    reference = np.fft.fft(x[0] + 1j * x[1]) / 128
    got = y[0][m.POS] + 1j * y[1][m.POS]
    error = np.abs(got - reference)
    low = np.arange(m.N) < 16
    progress("forward vs DFT/128: rms %.2f, max %.1f LSB over bins from 16, %.1f below"
             % (np.sqrt(np.mean(error ** 2)), error[~low].max(), error[low].max()))
    assert np.sqrt(np.mean(error ** 2)) < 2.0
    assert error[~low].max() < 10.0
    assert error[low].max() < 64.0


def test_forward_then_inverse_returns_quarter_input():
    n = np.arange(m.N)
    near = np.minimum(n, m.N - n) <= 4
    for seed, amplitude in [(0, 16000), (1, 4000), (2, 1000)]:
        rng = np.random.default_rng(seed)
        x = rng.integers(-amplitude, amplitude, size=(2, m.N))
        z = m.fft(m.fft(x, m.MODE_SIGNAL), m.MODE_INVERSE)
        error = np.abs(z - x / 4).max(axis=0)
        rms = np.sqrt(np.mean(np.abs(z - x / 4) ** 2))
        progress("round trip amplitude %5d: rms %.2f, max %.2f away from n=0, %.2f within 4 of n=0"
                 % (amplitude, rms, error[~near].max(), error[near].max()))
        assert rms <= ROUND_TRIP_RMS
        assert error[~near].max() <= ROUND_TRIP_MAX_AWAY
        assert error[near].max() <= ROUND_TRIP_MAX_NEAR


def test_inverse_matches_idft():
    rng = np.random.default_rng(3)
    d = rng.integers(-3000, 3000, size=(2, m.N))
    z = m.fft(d, m.MODE_INVERSE)
    reference = np.fft.ifft(d[0][m.POS] + 1j * d[1][m.POS]) * m.N / 256
    error = np.abs(z[0] + 1j * z[1] - reference)
    progress("inverse vs IDFT*32: rms %.2f LSB" % np.sqrt(np.mean(error ** 2)))
    assert np.sqrt(np.mean(error ** 2)) < 2.0


def test_pass_images_chain():
    rng = np.random.default_rng(4)
    for mode in (m.MODE_SIGNAL, m.MODE_IMPULSE, m.MODE_INVERSE):
        images = []
        out = m.fft(rng.integers(-2000, 2000, size=(2, m.N)), mode, images)
        assert len(images) == 7 and np.array_equal(images[6], out)
    progress("seven pass images per mode, the last equal to the output")


# fitter

def test_fit_reciprocals():
    assert m.fit_reciprocals(8192) == (262144, 131072)
    assert m.fit_reciprocals(100) == (262144, 131072)
    assert m.fit_reciprocals(10240) == (209715, 83885)
    assert m.fit_reciprocals(16383) == (131080, 32772)


def test_fitter_presence_cases():
    gp, gc, gn = (1000, -200), (2000, 100), (4000, 700)
    prev = entry_list([[7, *gp], [8, *gp], [9, 0, 0], [10, *gp], [11, *gp]])
    cur = entry_list([[7, *gc], [8, *gc], [9, *gc], [10, *gc], [11, 0, 0], [12, *gc]])
    nxt = entry_list([[7, *gn], [8, 0, 0], [9, *gn], [10, 0, 0], [11, *gn], [12, 0, 0]])
    coef = m.fit(prev, cur, nxt, 8192)

    # both neighbours: a = gn - gp, b = (gn - 2gc + gp) / 2, m = gc + b / 12
    assert coef[0, 0] == 7
    assert coef[0, 3:5].tolist() == [3000, 900]
    assert coef[0, 5:7].tolist() == [500, 150]
    assert coef[0, 1:3].tolist() == [2041, 112]

    # only previous, only next, neither, current absent
    assert coef[1].tolist() == [8, 2000, 100, 2000, 600, 0, 0]
    assert coef[2].tolist() == [9, 2000, 100, 4000, 1200, 0, 0]
    assert coef[3].tolist() == [10, 2000, 100, 2000, 600, 0, 0]
    assert coef[4].tolist() == [0] * 7
    assert coef[5].tolist() == [12, 2000, 100, 0, 0, 0, 0]
    progress("fitter: both, only prev, only next, neither and absent current as expected")


def test_fitter_zero_gain_and_length_rules():
    cur = entry_list([[5, 300, 0], [6, 0, 300], [7, 400, 400]])
    prev_short = entry_list([[5, 100, 0]])
    prev_zero = entry_list([[5, 0, 0], [6, 0, 0], [7, 0, 0]])
    nxt = entry_list([[5, 500, 0], [6, 0, 500], [7, 500, 500]])
    alone = m.fit(None, cur, nxt, 8192)
    assert np.array_equal(m.fit(prev_zero, cur, nxt, 8192), alone)
    short = m.fit(prev_short, cur, nxt, 8192)
    assert np.array_equal(short[1:], alone[1:])
    assert short[0, 3] == 400 and short[0, 5] == 0
    assert alone[1].tolist() == [6, 0, 300, 0, 400, 0, 0]
    progress("zero gain and entries beyond a list's length count as absent")


def test_fitter_matches_continuous_fit():
    rng = np.random.default_rng(5)
    for period in (8192, 10240, 16383):
        g = rng.integers(-20000, 20000, size=(3, 64, 2))
        delays = np.arange(64)[:, None]
        lists = [np.hstack([delays, g[j]]) for j in range(3)]
        coef = m.fit(lists[0], lists[1], lists[2], period)
        a = (g[2] - g[0]) * 2 ** 13 / period
        b = (g[2] - 2 * g[1] + g[0]) * 2 ** 25 / period ** 2
        assert np.abs(coef[:, 3:5] - a).max() <= 1.0
        assert np.abs(coef[:, 5:7] - b).max() <= 2.0
        present = (g[1] != 0).any(axis=1)
        assert present.all()


# saturation and wrap

def test_impulse_saturates_in_order():
    coef = np.zeros((4, 7), dtype=np.int64)
    coef[:, 0] = 9
    coef[:, 1] = [30000, 30000, -30000, 0]
    coef[:, 2] = [-30000, -30000, -30000, 5]
    a = m.impulse(coef)
    assert a[:, 9].tolist() == [2767, -32768 + 5]
    assert np.count_nonzero(a) == 2
    progress("impulse build saturates after each add")


def test_forward_saturates_on_constant():
    x = np.full((2, m.N), 20000, dtype=np.int64)
    y = m.fft(x, m.MODE_SIGNAL)
    assert y[0, m.pos(0)] == 32767 and y[1, m.pos(0)] == 32767
    assert y.max() <= 32767 and y.min() >= -32768


def test_equalizer_saturates_and_clamps_state():
    transform = m.zero_buffer()
    fields = np.zeros((4, m.N), dtype=np.int64)
    k = np.array([100, 101, 102])
    transform[:, m.carrier_position(k)] = [[32767, -32768, 1000], [32767, 32767, 0]]
    fields[:, k] = [[2047, 2047, 1024], [0, 0, 0], [0, 31, 20], [0, 255, 0]]
    z, csi = m.equalize_carriers(transform, fields, k)
    assert z[:, 0].tolist() == [32767, 32767]
    assert z[:, 1].tolist() == [-32752, 32751]
    assert z[:, 2].tolist() == [32000, 0]
    assert csi.tolist() == [0, 65535, 32]
    progress("equalizer output saturates to 16 bits and channel state to 65535")


def test_weight_extremes():
    transform = m.zero_buffer()
    k = np.array([10, 11, 12, 13])
    transform[:, m.carrier_position(k)] = [[0, 1, -32768, 3], [0, 0, -32768, -4]]
    wm_i, wm_q, exponent, index = m.weight(transform)[:, k]
    assert (wm_i[0], wm_q[0], exponent[0], index[0]) == (0, 0, 0, 0)
    assert (wm_i[1], wm_q[1], exponent[1], index[1]) == (1022, 0, 0, 0)
    assert exponent[2] == 31 and index[2] == 0
    assert exponent[3] == 4 and index[3] == ((25 << 27) >> 23) & 255
    assert m.RECIPROCAL[0] == 32704 and m.RECIPROCAL[255] == 16400


def test_regen_tap_saturates_and_accumulator_wraps():
    samples = np.zeros((2, m.N), dtype=np.int64)
    transform = m.zero_buffer()
    transform[:, 6000] = 32767
    coef = np.zeros((256, 7), dtype=np.int64)
    coef[:, 0] = 77
    coef[:128, 3:5] = [(1 << 19) - 1, -(1 << 19)]
    coef[128:, 3:5] = [(1 << 19) - 1, (1 << 19) - 1]
    out = m.regen(coef, transform, samples)
    mixed = ((32767 * 32767 + 32768 * 32767) >> 14, (32767 * 32767 - 32768 * 32767) >> 14)
    same = (0, (2 * 32767 * 32767) >> 14)
    total = [128 * (mixed[0] + same[0]), 128 * (mixed[1] + same[1])]
    assert min(total) >= 1 << 23
    assert out[:, 6077].tolist() == [int(m.sat(-m.wrap(t, 24), 16)) for t in total]
    assert np.count_nonzero(out) == 2
    progress("regenerator tap saturates and the 24-bit accumulator wraps: %s" % out[:, 6077].tolist())


# word formats

def test_word_round_trips():
    rng = np.random.default_rng(6)
    buffer = rng.integers(-32768, 32768, size=(2, m.N))
    assert np.array_equal(m.unpack_buffer(m.pack_buffer(buffer)), buffer)
    coef = np.hstack([rng.integers(0, 8192, (50, 1)), rng.integers(-32768, 32768, (50, 2)),
                      rng.integers(-(1 << 19), 1 << 19, (50, 4))])
    words = m.pack_coef(coef)
    assert max(words) < 1 << 125
    assert np.array_equal(m.unpack_coef(words), coef)
    paths = np.hstack([rng.integers(0, 8192, (50, 1)), rng.integers(-32768, 32768, (50, 2))])
    assert np.array_equal(m.unpack_paths(m.pack_paths(paths)), paths)
    samples = rng.integers(-2048, 2048, size=(2, m.N))
    assert np.array_equal(m.unpack_samples(m.pack_samples(samples)), samples)
    fields = np.stack([rng.integers(-2048, 2048, m.N), rng.integers(-2048, 2048, m.N),
                       rng.integers(0, 32, m.N), rng.integers(0, 256, m.N)])
    assert np.array_equal(m.unpack_resp(m.pack_resp(fields)), fields)
    assert m.pack_buffer(np.stack([np.arange(m.N), -np.arange(m.N)]))[0] == \
        "fffd0003fffe0002ffff000100000000"


# channel behaviour

def doppler_symbol(paths=8, constellation=m.QAM64):
    rng = np.random.default_rng(11)
    channel = Channel(rng, paths, doppler_fraction=0.1, spread=100)
    lists = [channel.entries(j) for j in range(3)]
    values = carriers(rng, constellation)
    samples = receive(transmit(values), channel, 1, rng, snr_db=40)
    return lists, values, samples


def test_cancellation_beats_one_tap_under_doppler():
    lists, values, samples = doppler_symbol()
    errors = []
    for iterations in range(4):
        config = m.Config(constellation=m.QAM64, iterations=iterations)
        words = m.process_symbol(samples, lists[0], lists[1], lists[2], config)
        errors.append(weighted_error_db(words, values))
        progress("8 paths, Doppler 0.1 of spacing, 40 dB: %d iterations, error %.1f dB" % (iterations, errors[-1]))
    assert errors[0] - errors[3] >= DOPPLER_GAIN_DB


def test_zero_gain_paths_are_inert():
    lists, values, samples = doppler_symbol()
    rng = np.random.default_rng(12)

    # insert silent tracks at the same positions of every list
    slots = np.sort(rng.choice(len(lists[1]) + 6, size=6, replace=False))
    padded = []
    for j, entries in enumerate(lists):
        rows = list(entries)
        for slot in slots:
            live = [rng.integers(0, 8192), rng.integers(-9000, 9000), rng.integers(-9000, 9000)]
            rows.insert(slot, [live[0], 0, 0] if j == 1 else live)
        padded.append(np.array(rows, dtype=np.int64))

    config = m.Config(constellation=m.QAM64, iterations=3)
    plain, wide = {}, {}
    out_plain = m.process_symbol(samples, lists[0], lists[1], lists[2], config, plain)
    out_wide = m.process_symbol(samples, padded[0], padded[1], padded[2], config, wide)
    assert not wide["coef"][slots].any()
    for iteration in range(3):
        assert np.array_equal(plain["decisions"][iteration], wide["decisions"][iteration])
        assert np.array_equal(plain["residuals"][iteration], wide["residuals"][iteration])
        progress("iteration %d identical with six zero-gain tracks added" % (iteration + 1))
    assert np.array_equal(out_plain, out_wide)


def test_stream_pairing():
    lists, values, samples = doppler_symbol(paths=4)
    config = m.Config(constellation=m.QAM64, iterations=1)
    symbols = [samples, samples, samples]
    words = m.expected_stream(symbols, lists, [(0, True, False), (1, False, False), (2, False, True)], config)
    assert np.array_equal(words[1], m.process_symbol(samples, lists[0], lists[1], lists[2], config))
    assert np.array_equal(words[2], m.process_symbol(samples, lists[1], lists[2], None, config))
    _, _, last = m.unpack_carriers(words[0])
    assert len(words[0]) == 6817 and last[-1] == 1 and last.sum() == 1


if __name__ == "__main__":
    code = pytest.main([__file__, "-v", "-s", "-p", "no:cacheprovider"])
    print("MODEL TESTS %s" % ("PASS" if code == 0 else "FAIL"))
    sys.exit(code)
