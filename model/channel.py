# Time-varying multipath channel for test symbols

import numpy as np

from icic_model import LEVEL_COUNT, LEVEL_NORM, N

SAMPLE_RATE = 64e6 / 7
CARRIER_SPACING = SAMPLE_RATE / N
PERIOD = 8256


class Channel:
    """Paths with fixed delays, each one Doppler tone (Jakes angles) on an exponential profile."""

    def __init__(self, rng, count, doppler_fraction=0.1, spread=300, long_delays=(), delays=None):
        if delays is None:
            delays = np.sort(rng.choice(np.arange(0, 4 * spread), size=count, replace=False))
            delays[: len(long_delays)] = long_delays
        self.delay = np.asarray(delays, dtype=np.int64)

        # draw power by delay, long delays a tenth of the strongest path
        excess = np.minimum(self.delay, N - self.delay)
        power = np.exp(-excess / spread) * rng.uniform(0.3, 1.0, count)
        power[: len(long_delays)] = 0.1 * power.max()
        power /= power.sum()
        self.amplitude = np.sqrt(power) * np.exp(2j * np.pi * rng.random(count))
        angle = 2 * np.pi * rng.random(count)
        self.frequency = doppler_fraction * CARRIER_SPACING * np.cos(angle)

    def gain(self, time):
        time = np.asarray(time, dtype=np.float64)
        phase = 2 * np.pi * self.frequency[:, None] * time[None, :] / SAMPLE_RATE
        return self.amplitude[:, None] * np.exp(1j * phase)

    def entries(self, symbol, period=PERIOD, active=None):
        """List entries (delay, gain I, gain Q) at the centre of the symbol, Q1.14."""
        g = self.gain([symbol * period + N // 2])[:, 0]
        if active is not None:
            g = np.where(active, g, 0)
        gain_i = np.clip(np.round(g.real * 16384), -32768, 32767).astype(np.int64)
        gain_q = np.clip(np.round(g.imag * 16384), -32768, 32767).astype(np.int64)
        return np.stack([self.delay, gain_i, gain_q], axis=1)


def qam(rng, constellation, count):
    levels = LEVEL_COUNT[constellation]
    scale = np.sqrt(LEVEL_NORM[constellation])
    axis_i = 2 * rng.integers(0, levels, count) - (levels - 1)
    axis_q = 2 * rng.integers(0, levels, count) - (levels - 1)
    return (axis_i + 1j * axis_q) / scale


def carriers(rng, constellation, first=688, last=7504):
    """Unit-power QAM on carriers first..last, indexed by carrier k."""
    values = np.zeros(N, dtype=complex)
    values[first:last + 1] = qam(rng, constellation, last - first + 1)
    return values


def transmit(values):
    """Time signal in units of 8 sample LSBs: 16 * sum over bins of X exp(+j 2 pi b n / N)."""
    spectrum = np.zeros(N, dtype=complex)
    spectrum[np.arange(N) ^ 4096] = values
    return 16 * N * np.fft.ifft(spectrum)


def receive(signal, channel, symbol, rng, snr_db=35.0, period=PERIOD, active=None):
    """12-bit samples (I, Q) of one symbol through the channel, with complex Gaussian noise."""
    n = np.arange(N)
    gains = channel.gain(symbol * period + n)
    if active is not None:
        gains = gains * np.asarray(active)[:, None]
    received = np.zeros(N, dtype=complex)
    for path in range(len(channel.delay)):
        received += gains[path] * signal[(n - channel.delay[path]) % N]
    received /= 8
    power = np.mean(np.abs(received) ** 2)
    sigma = np.sqrt(power / 2 * 10 ** (-snr_db / 10))
    received += sigma * (rng.standard_normal(N) + 1j * rng.standard_normal(N))
    sample_i = np.clip(np.round(received.real), -2048, 2047).astype(np.int64)
    sample_q = np.clip(np.round(received.imag), -2048, 2047).astype(np.int64)
    return np.stack([sample_i, sample_q])


def carrier_error_db(words, values, first=688, last=7504):
    """Mean squared error of the equalized carriers against the sent ones, relative to unit power."""
    from icic_model import unpack_carriers
    z, _, _ = unpack_carriers(words)
    estimate = (z[0] + 1j * z[1]) / 4096
    sent = values[first:last + 1]
    return 10 * np.log10(np.mean(np.abs(estimate - sent) ** 2))
