#!/usr/bin/env python3
"""Fixed-point study of MDET's word sizes

Runs packets through the bit-accurate model at each ENTRY_BITS from 10 to 14
and through a floating-point MMSE receiver on the same received tones, and
prints the error vector magnitude of each. Run from the repository root:
python3 model/study.py
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel  # noqa: E402
import mdet_model as model  # noqa: E402


def unpack_streams(word):
    streams = []
    for k in range(4):
        re = (word >> (24 * k)) & 0xFFF
        im = (word >> (24 * k + 12)) & 0xFFF
        re = re - 4096 if re & 0x800 else re
        im = im - 4096 if im & 0x800 else im
        streams.append(complex(re, im) / 512.0)
    return streams


def float_receiver(records, nsts, tone_count, noise_power):
    """Least-squares D-LTF estimate and MMSE filter in double precision, no tracking."""
    ltf_count = model.LTF_COUNT[nsts - 1]
    samples = np.array([[complex(*s) for s in model.unpack_samples(r["data"])] for r in records])
    samples = samples.reshape(-1, tone_count, 4)
    signs = np.array([-1.0 if r["ltf_sign"] else 1.0 for r in records[:tone_count]])
    cover = np.array(model.P_MATRIX)[:nsts, :ltf_count]
    estimate = np.einsum("nta,kn->tak", samples[:ltf_count], cover) / ltf_count * signs[:, None, None]
    out = []
    for symbol in samples[ltf_count:]:
        row = []
        for t in range(tone_count):
            h = estimate[t]
            gram = h.conj().T @ h + noise_power * np.eye(nsts)
            row.append(np.linalg.solve(gram, h.conj().T) @ symbol[t])
        out.append(row)
    return np.array(out)


def evm_db(got, sent):
    return 10 * np.log10(np.mean(np.abs(got - sent) ** 2) / np.mean(np.abs(sent) ** 2))


def study(nsts, modulation, snr_db, doppler_hz, symbols, seed):
    rng = np.random.default_rng(seed)
    records, sent, noise_power = channel.make_packet(rng, nsts, modulation, 242, symbols, snr_db, doppler_hz)
    sent = np.array(sent)
    row = {"float": evm_db(float_receiver(records, nsts, 242, noise_power), sent)}
    for bits in range(10, 15):
        settings = [0, 0, 5, 4, 0, 64, 64, 64, 64]
        noise = channel.noise_setting(noise_power, bits)
        settings[0] = noise & 0xFF
        settings[1] = noise >> 8
        block = model.Mdet(entry_bits=bits, settings=settings)
        words = []
        for record in records:
            words.extend(block.feed(record))
        got = np.array([unpack_streams(w["data"])[:nsts] for w in words]).reshape(sent.shape)
        row[bits] = evm_db(got, sent)
    return row


CONDITIONS = [
    ("4 streams, 64-QAM, 30 dB, 60 Hz", 4, 3, 30, 60.0),
    ("4 streams, 16-QAM, 20 dB, 60 Hz", 4, 2, 20, 60.0),
    ("2 streams, 64-QAM, 30 dB, 200 Hz", 2, 3, 30, 200.0),
    ("1 stream, 64-QAM, 35 dB, 200 Hz", 1, 3, 35, 200.0),
]


def main():
    print("EVM in dB over 6 data symbols of 242 tones")
    print(f"{'condition':36s} {'float':>7s} " + " ".join(f"{'B=' + str(b):>7s}" for b in range(10, 15)))
    for index, (name, nsts, modulation, snr, doppler) in enumerate(CONDITIONS):
        row = study(nsts, modulation, snr, doppler, 6, 500 + index)
        print(f"{name:36s} {row['float']:7.2f} " + " ".join(f"{row[b]:7.2f}" for b in range(10, 15)), flush=True)


if __name__ == "__main__":
    main()
