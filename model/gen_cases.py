#!/usr/bin/env python3
"""Writes the testbench cases into tests/cases

Each case NAME gets NAME.tin.hex (input tones), NAME.tout.hex (expected
output words from mdet_model), NAME.ring.hex (ring bytes 0 to 8) and
NAME.count.hex (tone and word counts, and the number of builds that
clamped a pivot). Run from the repository root:
python3 model/gen_cases.py [--entry-bits N, default the package's ENTRY_BITS] [--revision base|final] [--out DIR]
The final revision writes its own cases, named with the prefix final_.
"""

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel  # noqa: E402
import mdet_model as model  # noqa: E402


def settings_for(noise, mu=5, pilot_mu=4, share16=False, out_gain=(64, 64, 64, 64)):
    return [noise & 0xFF, noise >> 8, mu, pilot_mu, int(share16)] + list(out_gain)


def singular_override(h):
    # streams 0 and 1 share one channel on every fourth tone
    h = h.copy()
    h[::4, :, 1] = h[::4, :, 0]
    return h


def fullscale_override(h):
    # stream 0 reaches every antenna at full scale, the others are weak
    h = h.copy()
    h[:, :, 0] = 0.9
    h[:, :, 1:] *= 0.15
    return h


# Tone whose lane 1 prediction error is driven into negative saturation. Its
# data samples are searched, first to throw the tracked rows far off with the
# largest step, then to meet lane 1's row with the opposite sign. The refresh
# after data symbol 1 rebuilds the tone's filter from the tracked rows.
OVERSHOOT_TONE = 9
OVERSHOOT_MU = 2


def lane_error(h_row, decisions, sample, entry_bits):
    """Lane prediction error before its saturation."""
    acc = (0, 0)
    for k in range(4):
        acc = model.cadd(acc, model.cmul(h_row[k], decisions[k]))
    return model.rnd((sample[0] << (entry_bits - 3)) - acc[0], 9 - model.ERROR_FRAC)


def data_step(h, w, samples, entry_bits):
    """Return the lane 1 error and the rows after tracking, as the model does for one data tone."""
    decisions = [model.decide(model.equalize(w[k], samples, entry_bits), 3) for k in range(4)]
    error = lane_error(h[1], decisions, samples[1], entry_bits)
    rows = [model.track(h[i], model.predict_error(h[i], decisions, samples[i], entry_bits), decisions,
                        OVERSHOOT_MU, entry_bits) for i in range(4)]
    return error, rows


def climb(rng, score):
    """Samples of one tone that maximize score, by a random local search."""
    samples = [(int(rng.integers(-2048, 2048)), int(rng.integers(-2048, 2048))) for _ in range(4)]
    best = score(samples)
    for _ in range(4000):
        trial = [list(value) for value in samples]
        for _ in range(int(rng.integers(1, 3))):
            antenna = int(rng.integers(0, 4))
            part = int(rng.integers(0, 2))
            step = int(rng.choice([16, 128, 1024, 4096]))
            trial[antenna][part] = int(np.clip(trial[antenna][part] + rng.integers(-step, step + 1), -2048, 2047))
        trial = [tuple(value) for value in trial]
        value = score(trial)
        if value >= best:
            samples, best = trial, value
    return samples, best


def overshoot_packet(rng, entry_bits, noise):
    """A 4-stream 64-QAM packet whose tone OVERSHOOT_TONE saturates lane 1's error negative in data symbol 1."""
    records, sent, noise_power = channel.make_packet(rng, 4, 3, 56, 3, 30, 20.0)
    tones = 56
    cover = np.array(model.P_MATRIX)
    while True:
        # D-LTFs through a strong random channel
        gains = (rng.normal(size=(4, 4)) + 1j * rng.normal(size=(4, 4))) * 500.0
        ltf = []
        for n in range(4):
            received = gains @ cover[:, n].astype(complex)
            re, im = channel.quantize(received)
            ltf.append([(int(re[a]), int(im[a])) for a in range(4)])
        h = [[(0, 0)] * 4 for _ in range(4)]
        for n in range(4):
            for i in range(4):
                for k in range(4):
                    h[i][k] = model.ltf_accumulate(h[i][k], ltf[n][i], cover[k][n], n == 0, entry_bits)
        h = [[model.ltf_final(h[i][k], 4, entry_bits) for k in range(4)] for i in range(4)]
        w, _, clamped = model.build_filter(h, noise, entry_bits)
        if clamped:
            continue

        # throw the row off, then meet it
        first, _ = climb(rng, lambda samples: data_step(h, w, samples, entry_bits)[0])
        _, tracked = data_step(h, w, first, entry_bits)
        second, depth = climb(rng, lambda samples: -data_step(tracked, w, samples, entry_bits)[0])
        if depth > (1 << (entry_bits + 5)) + 1024:
            break

    # place the tone's samples
    for n in range(4):
        records[n * tones + OVERSHOOT_TONE]["data"] = model.pack_samples(ltf[n])
        records[n * tones + OVERSHOOT_TONE]["ltf_sign"] = 0
    records[4 * tones + OVERSHOOT_TONE]["data"] = model.pack_samples(first)
    records[5 * tones + OVERSHOOT_TONE]["data"] = model.pack_samples(second)
    return records, sent, noise_power


# Each row 0 case sends one BPSK packet at N_STS 1 on 24 tones without
# noise, and antenna a receives ROW0_GAINS[name][a] times the sent value.
# Stream 0's filter row then holds a negative entry, so the lanes' resumed
# W0 sum ends negative. NOISE is set to 0 directly, below the least value
# that noise_setting gives.
ROW0_GAINS = {
    "row0_mixed": (512, -128, 0, 0),
    "row0_negative": (-512, 0, 0, 0),
}
ROW0_TONES = 24


def row0_packet(rng, gains):
    """One D-LTF and one data symbol; the sent value is the training value, then +1 or -1."""
    training = rng.choice([1, -1], ROW0_TONES)
    data = rng.choice([1, -1], ROW0_TONES)
    records = []
    for symbol, values in enumerate([training, data]):
        for t in range(ROW0_TONES):
            samples = [(int(gain * values[t]), 0) for gain in gains]
            last = t == ROW0_TONES - 1
            records.append({
                "data": model.pack_samples(samples),
                "first": int(symbol == 0 and t == 0),
                "nsts": 0,
                "mod": 0,
                "tpilot": 0,
                "ltf_sign": int(symbol == 0 and values[t] < 0),
                "pilot": 0,
                "pilot_value": 0,
                "sym_last": int(last),
                "pkt_last": int(last and symbol == 1),
            })
    return records, [data], 0.0


def case_packets(name, rng, entry_bits):
    """Return (list of packets as (records, noise_power)), settings."""
    if name == "workload":
        packets = [channel.make_packet(rng, 4, 3, 242, 16, 30, 60.0)]
        return packets, dict(mu=5)
    if name == "streams":
        packets = [
            channel.make_packet(rng, 4, 2, 56, 2, 30, 20.0),
            channel.make_packet(rng, 1, 0, 114, 2, 20, 20.0),
            channel.make_packet(rng, 2, 1, 56, 3, 25, 20.0),
            channel.make_packet(rng, 3, 3, 56, 2, 30, 20.0),
        ]
        return packets, dict(mu=6)
    if name == "short":
        return [channel.make_packet(rng, 4, 1, 242, 2, 25, 20.0)], dict(mu=5)
    if name == "fullscale":
        packets = [channel.make_packet(rng, 4, 2, 56, 2, 30, 20.0,
                                       channel_override=fullscale_override, ltf_scale=2047.0)]
        return packets, dict(mu=7)
    if name == "singular":
        packets = [channel.make_packet(rng, 4, 1, 56, 2, 40, 20.0,
                                       channel_override=singular_override)]
        return packets, dict(mu=5)
    if name == "refresh16":
        packets = [channel.make_packet(rng, 2, 2, 114, 6, 30, 200.0)]
        return packets, dict(mu=4, share16=True, out_gain=(80, 48, 64, 64))
    if name == "pilots":
        packets = [channel.make_packet(rng, 2, 1, 56, 4, 25, 200.0, tpilot=True)]
        return packets, dict(mu=5, pilot_mu=3)
    if name == "traveling":
        packets = [
            channel.make_packet(rng, 1, 1, 114, 6, 15, 600.0, tpilot=True),
            channel.make_packet(rng, 2, 2, 56, 6, 25, 200.0, tpilot=True),
            channel.make_packet(rng, 3, 1, 56, 3, 25, 200.0, tpilot=True),
            channel.make_packet(rng, 4, 2, 56, 3, 30, 200.0, tpilot=True),
        ]
        return packets, dict(mu=6, pilot_mu=2)
    if name == "slow_pilots":
        # PILOT_MU 0 lies outside 2 to 12 and acts as 12
        packets = [channel.make_packet(rng, 2, 3, 56, 4, 30, 200.0, tpilot=True)]
        return packets, dict(mu=3, pilot_mu=0)
    if name == "refresh8":
        packets = [channel.make_packet(rng, 4, 2, 24, 16, 30, 200.0)]
        return packets, dict(mu=5)
    if name == "broken":
        # The bench cuts the first packet short, so only the third packet's words are compared.
        packets = [channel.make_packet(rng, 2, 1, 32, 2, 30, 20.0) for _ in range(3)]
        return packets, dict(noise=20, mu=5)
    if name == "overshoot":
        noise_power = (channel.TARGET_RMS ** 2) * 10 ** (-30 / 10)
        noise = channel.noise_setting(noise_power, entry_bits)
        return [overshoot_packet(rng, entry_bits, noise)], dict(mu=OVERSHOOT_MU)
    if name in ROW0_GAINS:
        return [row0_packet(rng, ROW0_GAINS[name])], dict(noise=0, mu=5)
    raise ValueError(name)


def package_entry_bits():
    """ENTRY_BITS as set in rtl/mdet_pkg.sv."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "mdet_pkg.sv")
    with open(path) as handle:
        match = re.search(r"parameter int ENTRY_BITS = (\d+);", handle.read())
    if not match:
        raise SystemExit("ENTRY_BITS not found in rtl/mdet_pkg.sv")
    return int(match.group(1))


CASES = ["workload", "streams", "short", "fullscale", "singular", "refresh16", "pilots", "overshoot", "refresh8",
         "broken", "row0_mixed", "row0_negative"]

# Cases of the final revision. final_pilots sends the tones of pilots, and
# the other base cases give the same words in both revisions, because none of
# their packets has traveling pilots at one or two streams.
FINAL_CASES = ["pilots", "traveling", "slow_pilots"]
FINAL_PREFIX = "final_"


# Seeds follow the order in which the cases were added, so a later case leaves the others unchanged.
SEED_ORDER = CASES[:8] + FINAL_CASES + ["refresh8", "broken", "row0_mixed", "row0_negative"]

HEADER = "// written by model/gen_cases.py from the reference model, do not edit\n"


def case_seed(name):
    return 1000 + SEED_ORDER.index(name)


def record_word(record):
    word = record["data"]
    word |= record["first"] << 96
    word |= record["nsts"] << 97
    word |= record["mod"] << 99
    word |= record["tpilot"] << 101
    word |= record["ltf_sign"] << 102
    word |= record["pilot"] << 103
    word |= record["pilot_value"] << 104
    word |= record["sym_last"] << 108
    word |= record["pkt_last"] << 109
    return word


def output_word(output):
    word = output["data"]
    word |= output["tone"] << 128
    word |= output["pilot"] << 136
    word |= output["sym_last"] << 137
    word |= output["pkt_last"] << 138
    return word


def check_cut_packet(packets, settings, entry_bits, revision, outputs):
    """Stop unless the last packet gives the same words after a first packet cut after one data tone."""
    first = packets[0][0]
    symbol_tones = next(i for i, record in enumerate(first) if record["sym_last"]) + 1
    cut = model.LTF_COUNT[first[0]["nsts"]] * symbol_tones + 1
    block = model.Mdet(entry_bits=entry_bits, revision=revision, settings=settings)
    cut_outputs = []
    for record in first[:cut] + [r for packet in packets[1:] for r in packet[0]]:
        cut_outputs.extend(block.feed(record))
    last_words = len(packets[-1][1]) * symbol_tones
    if cut_outputs[-last_words:] != outputs[-last_words:]:
        raise SystemExit("broken: the last packet's words depend on the cut packet before")


def write_case(name, entry_bits, revision, out_dir, seed, prefix=""):
    rng = np.random.default_rng(seed)
    packets, options = case_packets(name, rng, entry_bits)
    noise = options.pop("noise", None)
    if noise is None:
        noise = channel.noise_setting(max(p[2] for p in packets), entry_bits)
    settings = settings_for(noise, **options)
    block = model.Mdet(entry_bits=entry_bits, revision=revision, settings=settings)
    records = [r for packet in packets for r in packet[0]]
    outputs = []
    for record in records:
        outputs.extend(block.feed(record))

    if name == "broken":
        check_cut_packet(packets, settings, entry_bits, revision, outputs)

    base = os.path.join(out_dir, prefix + name)
    with open(base + ".tin.hex", "w") as handle:
        handle.write(HEADER)
        for record in records:
            handle.write(f"{record_word(record):028x}\n")
    with open(base + ".tout.hex", "w") as handle:
        handle.write(HEADER)
        for output in outputs:
            handle.write(f"{output_word(output):035x}\n")
    with open(base + ".ring.hex", "w") as handle:
        handle.write(HEADER)
        for value in settings:
            handle.write(f"{value:02x}\n")
    with open(base + ".count.hex", "w") as handle:
        handle.write(HEADER)
        handle.write(f"{len(records):08x}\n{len(outputs):08x}\n{block.clamp_count:08x}\n")
    print(f"{prefix}{name}: {len(records)} tones, {len(outputs)} words, {block.packet_count} packets, "
          f"{block.clamp_count} clamped builds, settings {' '.join(f'{v:02x}' for v in settings)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--entry-bits", type=int, default=package_entry_bits())
    parser.add_argument("--revision", choices=["base", "final"], default="base")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--prefix", help="file name prefix, default final_ for the final revision")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    final = args.revision == "final"
    cases = args.cases or (FINAL_CASES if final else CASES)
    prefix = args.prefix if args.prefix is not None else (FINAL_PREFIX if final else "")
    os.makedirs(args.out, exist_ok=True)
    for name in cases:
        write_case(name, args.entry_bits, args.revision, args.out, case_seed(name), prefix)


if __name__ == "__main__":
    main()
