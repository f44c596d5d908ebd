#!/usr/bin/env python3
# Internal properties behind the surviving mutants

import argparse
import concurrent.futures
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

from mutant_compare import CLOCK_GATE_MODEL, PatchError, kit_models, patch_copy

ROOT = Path(__file__).resolve().parent.parent
CHECKS = ROOT / "tb" / "checks" / "mdet_properties.sv"
FACTOR_BENCH = ROOT / "tb" / "checks" / "mdet_factor_tb.sv"
FACTOR_SEEDS = [1, 2]

# instances that report each property in a run of the full design
INSTANCES = {"accumulator_hold": 4, "row_write_slot": 4, "gate_idle": 1, "slot_work": 1, "hold_h_idle": 4, "factor_limit": 1,
             "normalize_exact": 1}
# and in a run of the filter factorization's own bench
FACTOR_INSTANCES = {"factor_limit": 1, "normalize_exact": 1}

CAUGHT_BY = {
    "filter_factor_439_f_im_limit": "factor_limit",
    "normalize_80_round_carry": "normalize_exact",
    "lane_1041_lane2_load": "accumulator_hold",
    "sequencer_1009_lane0_row_write": "row_write_slot",
    "sequencer_828_lane_busy": "gate_idle",
    "sequencer_292_start_finish": "slot_work",
    "sequencer_1294_lane2_prediction_read": "hold_h_idle",
}

SUMMARY = re.compile(r"^PROPERTY (\w+): .*?(\d+) checked, (\d+) failed(.*)$", flags=re.M)
FAILURE = re.compile(r"^PROPERTY FAIL (\w+): (.*)$", flags=re.M)
LIMITS = re.compile(r"below its limit (\d+) times, above (\d+) times")


class Broken(Exception):
    pass


def sources(work, patch):
    design = json.loads((ROOT / "design.json").read_text())
    rtl = [ROOT / name for name in design["files"]]
    if patch:
        try:
            rtl = patch_copy(rtl, work, patch)
        except PatchError as error:
            raise Broken(str(error))
    gate = work / "clock_gate.sv"
    gate.write_text("\n".join(CLOCK_GATE_MODEL))
    return design, [*kit_models(), gate, *rtl, CHECKS]


# Build without C++ optimization: the runs take seconds, the compile most
# of the time.
def build(work, design, files, top, name, jobs):
    argv = ["verilator", "--binary", "--timing", "--assert", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
            "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique", "-j", str(jobs),
            "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
            "--Mdir", str(work / f"obj_{name}"), "--top-module", top, "-o", name, *map(str, files)]
    log = work / f"build_{name}.log"
    with open(log, "w") as stream:
        try:
            status = subprocess.run(argv, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT).returncode
        except FileNotFoundError:
            raise Broken("verilator is not installed")
        if status != 0:
            raise Broken(f"build of {name} failed, see {log}")
    return work / f"obj_{name}" / name


def plan(design, bench, factor):
    period = design["clocks"][0]["period_ns"]
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        words = plusargs.split()
        name = ",".join(word.lstrip("+") for word in words if not word.startswith("+verilator+"))
        runs.append((name, [str(bench), "+verilator+seed+1", *words, f"+period_ns={period}"], "bench"))
    for seed in FACTOR_SEEDS:
        runs.append((f"factor,seed={seed}", [str(factor), f"+seed={seed}"], "factor"))
    return runs


def simulate(work, name, argv, kind):
    log = work / "runs" / f"{name}.log"
    with open(log, "w") as stream:
        try:
            subprocess.run(argv, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=300)
        except subprocess.TimeoutExpired:
            stream.write("\nPROPERTIES timed out\n")
    text = log.read_text()
    if kind == "bench":
        finished = "BENCH PASS" in text or "BENCH FAIL" in text
        verdict = "bench pass" if "BENCH PASS" in text and "BENCH FAIL" not in text else "BENCH FAIL"
    else:
        finished = "FACTOR DONE" in text
        verdict = "factor done"
    return name, kind, text, finished, verdict


def judge(results, patched):
    totals = {name: [0, 0, None] for name in INSTANCES}
    limits = [0, 0]
    problems = []
    for name, kind, text, finished, verdict in results:
        if not finished:
            problems.append(f"{name}: no verdict")
        if verdict == "BENCH FAIL" and not patched:
            problems.append(f"{name}: BENCH FAIL")
        found = {key: 0 for key in INSTANCES}
        for prop, checked, failed, rest in SUMMARY.findall(text):
            found[prop] += 1
            totals[prop][0] += int(checked)
            totals[prop][1] += int(failed)
            if kind == "factor" and LIMITS.search(rest):
                below, above = map(int, LIMITS.search(rest).groups())
                limits[0] += below
                limits[1] += above
        for prop, message in FAILURE.findall(text):
            if totals[prop][2] is None:
                totals[prop][2] = f"{message} ({name})"
        expected = INSTANCES if kind == "bench" else FACTOR_INSTANCES
        for prop, count in expected.items():
            if found[prop] != count:
                problems.append(f"{name}: {found[prop]} summaries of {prop}, expected {count}")
    for prop, (checked, failed, first) in totals.items():
        if checked == 0:
            problems.append(f"{prop}: never checked")
    if 0 in limits:
        problems.append(f"factor_limit: f_im went below its limit {limits[0]} times and above {limits[1]} times, both are needed")
    return totals, limits, problems


def run(work, patch, jobs):
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    design, files = sources(work, patch)
    bench = build(work, design, [*files, *[ROOT / name for name in design["bench"]["files"]]], design["bench"]["top"], "bench", jobs)
    factor = build(work, design, [*files, FACTOR_BENCH], "mdet_factor_tb", "factor", jobs)
    (work / "runs").mkdir()

    runs = plan(design, bench, factor)
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        results = list(pool.map(lambda item: simulate(work, *item), runs))
    for name, kind, text, finished, verdict in results:
        failed = len(FAILURE.findall(text))
        print(f"  {name}: {verdict if finished else 'NO VERDICT'}, {failed} property failures shown", flush=True)
    totals, limits, problems = judge(results, patch is not None)
    for prop, (checked, failed, first) in totals.items():
        line = f"  {prop}: {checked} checked, {failed} failed"
        if prop == "factor_limit":
            line += f", f_im past its negative limit {limits[0]} times and its positive limit {limits[1]} times"
        if first:
            line += f", first: {first}"
        print(line, flush=True)
    return totals, problems


def check_rtl(args):
    work = args.work.resolve()
    print(f"properties: RTL in {work}", flush=True)
    try:
        totals, problems = run(work, None, args.jobs)
    except Broken as error:
        print(f"PROPERTIES ERROR: {error}")
        print("properties RTL: did not run")
        return 1
    for problem in problems:
        print(f"PROPERTIES ERROR: {problem}")
    failed = [prop for prop, (checked, count, first) in totals.items() if count]
    if problems:
        print(f"properties RTL: incomplete, {len(problems)} problems")
        return 1
    if failed:
        print(f"properties RTL: {len(failed)} of {len(totals)} properties failed ({', '.join(failed)})")
        return 1
    print(f"properties RTL: all {len(totals)} properties held")
    return 0


def check_patches(args):
    patches = sorted(args.mutants.glob("*.patch"))
    caught = []
    for patch in patches:
        work = (args.work / patch.stem).resolve()
        expected = CAUGHT_BY.get(patch.stem)
        print(f"properties: {patch.name} in {work}", flush=True)
        if expected is None:
            print(f"MISSED {patch.name}: no property is named for it")
            continue
        try:
            totals, problems = run(work, patch, args.jobs)
        except Broken as error:
            print(f"MISSED {patch.name}: {error}")
            continue
        for problem in problems:
            print(f"PROPERTIES ERROR: {problem}")
        checked, failed, first = totals[expected]
        others = [prop for prop, (count, fails, message) in totals.items() if fails and prop != expected]
        if problems or not failed:
            print(f"MISSED {patch.name}: {expected} {'did not run in full' if problems else 'held'}")
            continue
        caught.append(patch)
        also = f" (also {', '.join(others)})" if others else ""
        print(f"CAUGHT {patch.name} by {expected}{also}: {first}", flush=True)

    print(f"properties on the patches: {len(caught)} of {len(patches)} caught")
    return 0 if patches and len(caught) == len(patches) else 1


def main():
    parser = argparse.ArgumentParser(description="Check the internal properties on the RTL, or on patched copies of it")
    parser.add_argument("--mutants", type=Path, help="folder of patches against rtl/, each of which must be caught")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "properties", help="build folder, emptied first")
    parser.add_argument("-j", dest="jobs", type=int, default=2)
    args = parser.parse_args()
    sys.exit(check_patches(args) if args.mutants else check_rtl(args))


if __name__ == "__main__":
    main()
