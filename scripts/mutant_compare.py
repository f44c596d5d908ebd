#!/usr/bin/env python3
# Lockstep comparison of the RTL with a mutated copy

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODELS = ["RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
               "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
EXTRA_SEED_OFFSETS = [100, 200]
STARTS = [0, 1]

# The kit's clock gate cell, as its Liberty function: a latch open while
# the clock is low. Verilator does not read the kit's UDP models.
CLOCK_GATE_MODEL = ["module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);",
                    "  logic open_state;", "", "  always_latch begin", "    if (!CLK)", "      open_state = GATE | SCE;",
                    "  end", "", "  assign GCLK = CLK & open_state;", "", "endmodule", ""]


class PatchError(Exception):
    pass


def kit_models():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    return [kit / name for name in SRAM_MODELS]


def patch_copy(files, directory, patch):
    (directory / "rtl").mkdir(parents=True)
    copies = []
    for path in files:
        shutil.copy(path, directory / "rtl" / path.name)
        copies.append(directory / "rtl" / path.name)
    result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", str(directory), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise PatchError(f"{patch} does not apply\n{result.stdout}{result.stderr}")
    if all(path.read_text() == copy.read_text() for path, copy in zip(files, copies)):
        raise PatchError(f"{patch} changes nothing")
    return copies


def module_names(files):
    names = []
    for path in files:
        names += re.findall(r"^\s*module\s+(\w+)", path.read_text(), flags=re.M)
    return names


def rename(files, names, suffix):
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, names)) + r")\b")
    for path in files:
        path.write_text(pattern.sub(lambda found: found.group(1) + suffix, path.read_text()))


def top_ports(path):
    text = path.read_text()
    start = text.index("module mdet")
    header = text[start:text.index(");", start)]
    ports = []
    for direction, width, name in re.findall(r"(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", header):
        ports.append((direction, width, name))
    return ports


def write_wrapper(path, ports):
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    clocks = [name for direction, width, name in ports if name in ("clk", "ring_clk")]
    lines = ["// MDET lockstep pair", "", "module mdet ("]
    lines += [f"  {direction} logic {width} {name}," for direction, width, name in ports]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]
    lines += [f"  logic {width} mutant_{name};" for width, name in outputs]
    lines += ["", "  mdet_ref u_ref (.*);", ""]
    connections = [f"    .{name}({'mutant_' if direction == 'output' else ''}{name})"
                   for direction, width, name in ports]
    lines += ["  mdet_mut u_mut (", ",\n".join(connections), "  );", ""]

    # Outputs settle between edges, so each edge sees the values of the cycle before it.
    edges = " or ".join(f"posedge {clock} or negedge {clock}" for clock in clocks)
    lines += ["  longint edges = 0;", "  longint differences = 0;", "  realtime first_time = 0;",
              "  string first_port = \"\";", "", f"  always @({edges}) begin", "    edges++;"]
    for width, name in outputs:
        lines += [f"    if ({name} !== mutant_{name}) begin",
                  "      differences++;",
                  "      if (differences == 1) begin",
                  "        first_time = $realtime;",
                  f"        first_port = \"{name}\";",
                  "      end",
                  "      if (differences <= 5)",
                  f"        $display(\"COMPARE DIFFERS at %0.3f ns: {name} %h, mutant %h\", $realtime, {name}, mutant_{name});",
                  "    end"]
    lines += ["  end", "",
              "  final begin",
              "    if (differences == 0)",
              "      $display(\"COMPARE SAME over %0d edges\", edges);",
              "    else",
              "      $display(\"COMPARE DIFFERS in %0d port edges of %0d, first %s at %0.3f ns\", differences, edges, first_port, first_time);",
              "  end", "", "endmodule", ""]

    lines += CLOCK_GATE_MODEL
    path.write_text("\n".join(lines))


def prepare(work, patch):
    design = json.loads((ROOT / "design.json").read_text())
    rtl = [ROOT / name for name in design["files"]]
    package = [path for path in rtl if re.search(r"^\s*package\s", path.read_text(), flags=re.M)]
    modules = [path for path in rtl if path not in package]

    if work.exists():
        shutil.rmtree(work)
    (work / "ref" / "rtl").mkdir(parents=True)
    for path in modules:
        shutil.copy(path, work / "ref" / "rtl" / path.name)

    # mutate
    try:
        mut_files = patch_copy(modules, work / "mut", patch)
    except PatchError as error:
        sys.exit(f"COMPARE ERROR: {error}")

    # rename each copy
    ref_files = [work / "ref" / "rtl" / path.name for path in modules]
    rename(ref_files, ["mdet"], "_ref")
    rename(mut_files, module_names(mut_files), "_mut")
    top = next(path for path in modules if re.search(r"^\s*module\s+" + design["top"] + r"\b", path.read_text(), flags=re.M))
    write_wrapper(work / "mdet_pair.sv", top_ports(top))
    return design, package + ref_files + mut_files + [work / "mdet_pair.sv"]


def build(work, design, sources, jobs):
    bench = design["bench"]
    argv = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
            "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique", "-j", str(jobs),
            "--Mdir", str(work / "obj"), "--top-module", bench["top"], "-o", "bench",
            *map(str, kit_models()), *map(str, sources),
            *[str(ROOT / name) for name in bench["files"]]]
    with open(work / "build.log", "w") as log:
        if subprocess.run(argv, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"COMPARE ERROR: build failed, see {work / 'build.log'}")
    return work / "obj" / "bench"


def runs(design):
    listed = []
    for plusargs in design["bench"]["plusargs"]:
        words = [word for word in plusargs.split() if not word.startswith("+verilator+")]
        listed.append(words)
        seed = next((int(word.split("=")[1]) for word in words if word.startswith("+seed=")), None)
        if seed is not None:
            for offset in EXTRA_SEED_OFFSETS:
                listed.append([word if not word.startswith("+seed=") else f"+seed={seed + offset}" for word in words])
    period = design["clocks"][0]["period_ns"]
    return [(words + [f"+period_ns={period}"], start) for words in listed for start in STARTS]


def simulate(binary, work, words, start):
    name = ",".join(word.lstrip("+") for word in words if not word.startswith("+period_ns")) + f",start={start}"
    log = work / "runs" / f"{name}.log"
    argv = [str(binary), "+verilator+seed+1", f"+verilator+rand+reset+{start}", *words]
    with open(log, "w") as stream:
        try:
            subprocess.run(argv, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=600)
        except subprocess.TimeoutExpired:
            stream.write("\nCOMPARE timed out\n")
    text = log.read_text()
    passed = "BENCH PASS" in text and "BENCH FAIL" not in text
    verdict = re.search(r"^COMPARE (SAME|DIFFERS in).*$", text, flags=re.M)
    return name, passed, verdict.group(0) if verdict else "COMPARE no verdict"


def main():
    parser = argparse.ArgumentParser(description="Simulate the RTL and a mutated copy in lockstep on every bench run")
    parser.add_argument("patch", type=Path, help="unified diff against rtl/, paths a/rtl/... b/rtl/...")
    parser.add_argument("--work", type=Path, help="build folder, emptied first")
    parser.add_argument("-j", dest="jobs", type=int, default=4)
    args = parser.parse_args()
    work = (args.work or ROOT / "build" / "compare" / args.patch.stem).resolve()

    design, sources = prepare(work, args.patch)
    print(f"compare: building {args.patch.name} in {work}", flush=True)
    binary = build(work, design, sources, args.jobs)
    (work / "runs").mkdir()

    # every bench run and two more seeds of each seeded run, from all zeros and all ones
    plan = runs(design)
    same = differs = broken = 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for name, passed, verdict in pool.map(lambda item: simulate(binary, work, *item), plan):
            print(f"  {name}: {'bench pass' if passed else 'BENCH FAIL'}, {verdict}", flush=True)
            same += verdict.startswith("COMPARE SAME")
            differs += verdict.startswith("COMPARE DIFFERS")
            broken += not passed

    print(f"compare {args.patch.stem}: {len(plan)} runs, {same} same, {differs} differ, {broken} without BENCH PASS")
    if differs or broken or same != len(plan):
        print("COMPARE FAIL")
        sys.exit(1)
    print("COMPARE PASS")


if __name__ == "__main__":
    main()
