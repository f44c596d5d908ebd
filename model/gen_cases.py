#!/usr/bin/env python3
"""Writes the testbench cases into tests/cases

Each case NAME gets NAME.tin.hex (input tones), NAME.tout.hex (expected
output words from mdet_model), NAME.ring.hex (ring bytes 0 to 8) and
NAME.count.hex (tone and word counts, and the number of builds that
clamped a pivot). Run from the repository root:
python3 model/gen_cases.py [--entry-bits N, default the package's ENTRY_BITS] [--revision base|final] [--out DIR]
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
    raise ValueError(name)


def package_entry_bits():
    """ENTRY_BITS as set in rtl/mdet_pkg.sv."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "mdet_pkg.sv")
    with open(path) as handle:
        match = re.search(r"parameter int ENTRY_BITS = (\d+);", handle.read())
    if not match:
        raise SystemExit("ENTRY_BITS not found in rtl/mdet_pkg.sv")
    return int(match.group(1))


CASES = ["workload", "streams", "short", "fullscale", "singular", "refresh16", "pilots"]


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


def write_case(name, entry_bits, revision, out_dir, seed):
    rng = np.random.default_rng(seed)
    packets, options = case_packets(name, rng, entry_bits)
    noise_power = max(p[2] for p in packets)
    settings = settings_for(channel.noise_setting(noise_power, entry_bits), **options)
    block = model.Mdet(entry_bits=entry_bits, revision=revision, settings=settings)
    records = [r for packet in packets for r in packet[0]]
    outputs = []
    for record in records:
        outputs.extend(block.feed(record))

    base = os.path.join(out_dir, name)
    with open(base + ".tin.hex", "w") as handle:
        for record in records:
            handle.write(f"{record_word(record):028x}\n")
    with open(base + ".tout.hex", "w") as handle:
        for output in outputs:
            handle.write(f"{output_word(output):035x}\n")
    with open(base + ".ring.hex", "w") as handle:
        for value in settings:
            handle.write(f"{value:02x}\n")
    with open(base + ".count.hex", "w") as handle:
        handle.write(f"{len(records):08x}\n{len(outputs):08x}\n{block.clamp_count:08x}\n")
    print(f"{name}: {len(records)} tones, {len(outputs)} words, {block.packet_count} packets, "
          f"{block.clamp_count} clamped builds, settings {' '.join(f'{v:02x}' for v in settings)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--entry-bits", type=int, default=package_entry_bits())
    parser.add_argument("--revision", default="base")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("cases", nargs="*", default=CASES)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for index, name in enumerate(args.cases):
        write_case(name, args.entry_bits, args.revision, args.out, seed=1000 + CASES.index(name))


if __name__ == "__main__":
    main()
