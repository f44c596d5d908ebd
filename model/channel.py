"""Packets through a fading 4x4 channel

Draws a time-varying multipath channel, forms the D-LTFs and data symbols of
one packet, adds noise and quantizes the tones to the 12-bit input format.
"""

import numpy as np

import mdet_model as model

SYMBOL_SECONDS = 40e-6
TAPS = 6
TARGET_RMS = 512.0

# unit-energy constellation levels per axis
AXIS_LEVELS = {
    0: np.array([-1.0, 1.0]),
    1: np.array([-1.0, 1.0]) / np.sqrt(2.0),
    2: np.array([-3.0, -1.0, 1.0, 3.0]) / np.sqrt(10.0),
    3: np.array([-7.0, -5.0, -3.0, -1.0, 1.0, 3.0, 5.0, 7.0]) / np.sqrt(42.0),
}


class Channel:
    """Sum-of-sinusoids Rayleigh taps, one set per antenna and stream."""

    def __init__(self, rng, tone_count, doppler_hz, delay_spread_taps=1.5):
        self.tone_count = tone_count
        power = np.exp(-np.arange(TAPS) / delay_spread_taps)
        self.power = power / power.sum()
        self.paths = 8
        shape = (4, 4, TAPS, self.paths)
        self.angle = rng.uniform(0, 2 * np.pi, shape)
        self.phase = rng.uniform(0, 2 * np.pi, shape)
        self.doppler = doppler_hz
        fft_size = 256 if tone_count > 128 else (128 if tone_count > 64 else 64)
        offsets = np.arange(tone_count) - tone_count // 2
        self.steer = np.exp(-2j * np.pi * np.outer(offsets, np.arange(TAPS)) / fft_size)

    def response(self, time):
        shift = 2 * np.pi * self.doppler * np.cos(self.angle) * time + self.phase
        taps = np.exp(1j * shift).sum(axis=3) / np.sqrt(self.paths)
        taps = taps * np.sqrt(self.power)[None, None, :]
        # h[t, antenna, stream]
        return np.einsum("tp,asp->tas", self.steer, taps)


def constellation_symbols(rng, modulation, shape):
    levels = AXIS_LEVELS[modulation]
    re = rng.choice(levels, shape)
    if modulation == 0:
        return re + 0j
    im = rng.choice(levels, shape)
    return re + 1j * im


def quantize(values):
    re = np.clip(np.round(values.real), -2048, 2047).astype(int)
    im = np.clip(np.round(values.imag), -2048, 2047).astype(int)
    return re, im


def make_packet(rng, nsts, modulation, tone_count, data_symbols, snr_db, doppler_hz,
                tpilot=False, channel_override=None, ltf_scale=None):
    """Return (records, transmitted data symbols, noise variance per antenna in LSB^2)."""
    ltf_count = model.LTF_COUNT[nsts - 1]
    channel = Channel(rng, tone_count, doppler_hz)
    training = rng.choice([1, -1], tone_count)
    pilot_count = 8 if tone_count > 128 else (6 if tone_count > 64 else 4)
    symbols = ltf_count + data_symbols

    # receive scale: average receive power per antenna at TARGET_RMS
    scale = TARGET_RMS / np.sqrt(nsts)
    if ltf_scale is not None:
        scale = ltf_scale
    noise_power = (TARGET_RMS ** 2) * 10 ** (-snr_db / 10)

    records = []
    sent = []
    for n in range(symbols):
        h = channel.response(n * SYMBOL_SECONDS)[:, :, :nsts]
        if channel_override is not None:
            h = channel_override(h)
        if n < ltf_count:
            x = np.array([[model.P_MATRIX[k][n] * training[t] for k in range(nsts)]
                          for t in range(tone_count)], dtype=complex)
            pilots = np.zeros(tone_count, dtype=bool)
            pilot_values = np.zeros(tone_count, dtype=int)
        else:
            x = constellation_symbols(rng, modulation, (tone_count, nsts))
            start = (n - ltf_count) % (tone_count // pilot_count)
            pilots = np.zeros(tone_count, dtype=bool)
            pilots[start::tone_count // pilot_count] = True
            pilot_values = rng.integers(0, 16, tone_count)
            for t in np.nonzero(pilots)[0]:
                for k in range(nsts):
                    x[t, k] = -1.0 if (pilot_values[t] >> k) & 1 else 1.0
            sent.append(x)
        noise = rng.normal(0, np.sqrt(noise_power / 2), (tone_count, 4, 2))
        y = scale * np.einsum("tas,ts->ta", h, x) + noise[..., 0] + 1j * noise[..., 1]
        re, im = quantize(y)
        for t in range(tone_count):
            samples = [(int(re[t, a]), int(im[t, a])) for a in range(4)]
            records.append({
                "data": model.pack_samples(samples),
                "first": int(n == 0 and t == 0),
                "nsts": nsts - 1,
                "mod": modulation,
                "tpilot": int(tpilot),
                "ltf_sign": int(n < ltf_count and training[t] < 0),
                "pilot": int(bool(pilots[t])),
                "pilot_value": int(pilot_values[t]) if pilots[t] else 0,
                "sym_last": int(t == tone_count - 1),
                "pkt_last": int(t == tone_count - 1 and n == symbols - 1),
            })
    return records, sent, noise_power


def noise_setting(noise_power, entry_bits):
    """NOISE register value for a noise variance per antenna in input LSB^2 (16 LSB^2 a step)."""
    value = noise_power / 16.0
    return int(max(1, min(0xFFFF, round(value))))
