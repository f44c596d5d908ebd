#!/usr/bin/env python3
# Bench at other entry widths

import argparse
import concurrent.futures
import difflib
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from mutant_compare import CLOCK_GATE_MODEL, kit_models

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402

WIDTH_LINE = re.compile(r"^(\s*parameter int ENTRY_BITS = )(\d+);$", flags=re.M)
SUFFIXES = [".tin.hex", ".tout.hex", ".ring.hex", ".count.hex"]
ROW0_CASES = list(gen_cases.ROW0_GAINS)

# The bench has no run that takes a case by name, so each row 0 case is sent
# by the short run from a folder of its own, under that run's case name.
ROW0_RUN = "short"
RUN_SECONDS = 600

MISMATCH = re.compile(r"^mismatch at word (\d+) .*expected ([0-9a-f]+) got ([0-9a-f]+)", flags=re.M)


class Broken(Exception):
    pass


def copy_rtl(design, work, bits, replacements):
    rtl = work / "rtl"
    rtl.mkdir(parents=True)
    names = [Path(name).name for name in design["files"]]
    for name in design["files"]:
        shutil.copy(ROOT / name, rtl / Path(name).name)

    # replace whole files, ahead of the width
    for path in replacements:
        if path.name not in names:
            raise Broken(f"{path} replaces no file of design.json")
        shutil.copy(path, rtl / path.name)
        print(f"entry bits {bits}: {path.name} replaced by {path}", flush=True)

    # set the width, and check that exactly that line changed
    package = rtl / "mdet_pkg.sv"
    before = package.read_text()
    after = WIDTH_LINE.sub(lambda found: f"{found.group(1)}{bits};", before)
    package.write_text(after)
    diff = [line for line in difflib.unified_diff(before.splitlines(), after.splitlines(), lineterm="", n=0)
            if line[:1] in "+-" and line[:3] not in ("+++", "---")]
    removed = [line[1:] for line in diff if line[0] == "-"]
    added = [line[1:] for line in diff if line[0] == "+"]
    values = [int(found.group(2)) for found in WIDTH_LINE.finditer(after)]
    if len(removed) != 1 or len(added) != 1 or values != [bits] or not WIDTH_LINE.match(added[0]):
        raise Broken(f"the package copy does not set ENTRY_BITS to {bits}: {len(removed)} lines removed, "
                     f"{len(added)} added, ENTRY_BITS lines read {values}")
    old = int(WIDTH_LINE.match(removed[0]).group(2))
    print(f"entry bits {bits}: the package copy sets ENTRY_BITS = {bits} in place of {old}, no other line changed",
          flush=True)


def write_cases(work, bits, names):
    folder = work / "cases"
    argv = [sys.executable, "model/gen_cases.py", "--entry-bits", str(bits), "--out", str(folder), *names]
    log = work / "cases.log"
    with open(log, "w") as stream:
        if subprocess.run(argv, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT).returncode != 0:
            raise Broken(f"gen_cases.py failed, see {log}")
    for name in names:
        for suffix in SUFFIXES:
            if not (folder / (name + suffix)).is_file():
                raise Broken(f"gen_cases.py wrote no {name}{suffix}")
    print(f"entry bits {bits}: {len(names)} cases written by the model at ENTRY_BITS {bits} to {folder}", flush=True)

    # a folder for each row 0 case, under the case name of its run
    for name in ROW0_CASES:
        (work / "row0" / name).mkdir(parents=True)
        for suffix in SUFFIXES:
            shutil.copy(folder / (name + suffix), work / "row0" / name / (ROW0_RUN + suffix))


# Build without C++ optimization: the runs take seconds, the compile most
# of the time.
def build(work, design, jobs):
    models = kit_models()
    for path in models:
        if not path.is_file():
            raise Broken(f"kit model {path} is missing")
    gate = work / "clock_gate.sv"
    gate.write_text("\n".join(CLOCK_GATE_MODEL))
    files = [*models, gate, *[work / "rtl" / Path(name).name for name in design["files"]],
             *[ROOT / name for name in design["bench"]["files"]]]
    argv = ["verilator", "--binary", "--timing", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
            "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique", "-j", str(jobs),
            "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
            "--Mdir", str(work / "obj"), "--top-module", design["bench"]["top"], "-o", "bench", *map(str, files)]
    log = work / "build.log"
    with open(log, "w") as stream:
        try:
            status = subprocess.run(argv, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT).returncode
        except FileNotFoundError:
            raise Broken("verilator is not installed")
    if status != 0:
        raise Broken(f"the bench did not build, see {log}")
    return work / "obj" / "bench"


def plan(design, work, binary, row0_only):
    period = design["clocks"][0]["period_ns"]
    listed = [(name, [f"+test={ROW0_RUN}", f"+cases={work / 'row0' / name}"]) for name in ROW0_CASES]
    if not row0_only:
        for plusargs in design["bench"]["plusargs"]:
            words = plusargs.split()
            name = ",".join(word.lstrip("+") for word in words if not word.startswith("+verilator+"))
            listed.append((name, [*words, f"+cases={work / 'cases'}"]))
    return [(name, [str(binary), "+verilator+seed+1", *words, f"+period_ns={period}"]) for name, words in listed]


def streams(word):
    value = int(word, 16)
    parts = []
    for k in range(4):
        re_part = (value >> (24 * k)) & 0xFFF
        im_part = (value >> (24 * k + 12)) & 0xFFF
        gain = (value >> (96 + 8 * k)) & 0xFF
        parts.append((re_part - 4096 if re_part & 0x800 else re_part, im_part - 4096 if im_part & 0x800 else im_part, gain))
    return parts


# Name the first stream that differs in the first mismatch
def first_mismatch(text):
    found = MISMATCH.search(text)
    if not found:
        return None
    word, expected, got = found.groups()
    for k, (want, have) in enumerate(zip(streams(expected), streams(got))):
        if want != have:
            return (f"word {word}, stream {k}: expected ({want[0]}, {want[1]}) gain {want[2]}, "
                    f"got ({have[0]}, {have[1]}) gain {have[2]}")
    return f"word {word}: markers differ"


def simulate(work, name, argv):
    log = work / "runs" / f"{name}.log"
    with open(log, "w") as stream:
        try:
            status = subprocess.run(argv, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            stream.write(f"\nENTRY BITS run timed out after {RUN_SECONDS} s\n")
            status = None
    text = log.read_text()
    if status is None:
        return name, False, f"timed out after {RUN_SECONDS} s", None
    passed = status == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text
    failure = re.search(r"^BENCH FAIL (.*)$", text, flags=re.M)
    if passed:
        reason = "bench pass"
    elif failure:
        reason = f"BENCH FAIL {failure.group(1)}"
    else:
        reason = f"no verdict, exit {status}"
    return name, passed, reason, first_mismatch(text)


def check_width(design, work, bits, args):
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    start = time.time()
    copy_rtl(design, work, bits, args.replace)
    write_cases(work, bits, ROW0_CASES if args.row0_only else gen_cases.CASES)
    print(f"entry bits {bits}: building the bench in {work}", flush=True)
    binary = build(work, design, args.jobs)
    print(f"entry bits {bits}: bench built after {time.time() - start:.0f} s", flush=True)

    (work / "runs").mkdir()
    runs = plan(design, work, binary, args.row0_only)
    failed = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for name, passed, reason, mismatch in pool.map(lambda item: simulate(work, *item), runs):
            print(f"  {bits} {name}: {reason}", flush=True)
            if mismatch:
                print(f"    first mismatch: {mismatch}", flush=True)
            if not passed:
                failed.append(f"{bits} {name}")
    print(f"entry bits {bits}: {len(runs)} runs, {len(runs) - len(failed)} pass, {len(failed)} fail, "
          f"{time.time() - start:.0f} s in all", flush=True)
    return len(runs), failed


def main():
    parser = argparse.ArgumentParser(description="Run the bench on a copy of the RTL at each given ENTRY_BITS, "
                                                 "with cases written by the model at that width")
    parser.add_argument("bits", type=int, nargs="+", help="ENTRY_BITS values, 10 to 14")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "entry_bits", help="build folder, one folder a width")
    parser.add_argument("--row0-only", action="store_true", help="only the row 0 cases")
    parser.add_argument("--replace", type=Path, action="append", default=[],
                        help="a file that takes the place of the design file of the same name in the copy")
    parser.add_argument("-j", dest="jobs", type=int, default=2)
    args = parser.parse_args()
    design = json.loads((ROOT / "design.json").read_text())

    total = 0
    failed = []
    for bits in args.bits:
        if not 10 <= bits <= 14:
            print(f"ENTRY BITS ERROR: {bits} lies outside 10 to 14")
            failed.append(f"{bits} width")
            continue
        try:
            count, missed = check_width(design, (args.work / str(bits)).resolve(), bits, args)
        except Broken as error:
            print(f"ENTRY BITS ERROR: entry bits {bits}: {error}")
            failed.append(f"{bits} did not run")
            continue
        total += count
        failed += missed

    widths = " and ".join(map(str, args.bits))
    if failed:
        print(f"ENTRY BITS FAIL at ENTRY_BITS {widths}: {', '.join(failed)}")
        sys.exit(1)
    print(f"ENTRY BITS PASS at ENTRY_BITS {widths}: {total} runs")


if __name__ == "__main__":
    main()
