#!/usr/bin/env python3
# Bench runs that the unpatched RTL must fail

import json
import sys

# runs that load a final_ case; every other run sends only cases that both revisions treat alike
FINAL_RUNS = ["backpressure", "ring_reset", "refresh", "traveling"]


def run_test(name):
    words = dict(word.split("=", 1) for word in name.split("/", 1)[1].split(",") if "=" in word)
    return words.get("test")


def main():
    report = json.load(open(sys.argv[1]))
    bench = report["checks"].get("bench", {})
    runs = [item for item in bench.get("items", []) if item["name"].startswith("run/")]
    if not runs:
        print("final bench: the unpatched run has no bench runs")
        return 1
    wrong = []
    for item in runs:
        test = run_test(item["name"])
        expected = "fail" if test in FINAL_RUNS else "pass"
        print(f"  {item['name']}: {item['status']} ({item['text'][:100]}), expected {expected}")
        if item["status"] != expected:
            wrong.append(test)
    missing = [test for test in FINAL_RUNS if test not in [run_test(item["name"]) for item in runs]]
    if wrong or missing:
        print(f"final bench: unexpected verdicts in {', '.join(wrong + missing)}")
        return 1
    print(f"final bench: the unpatched RTL fails the {len(FINAL_RUNS)} runs with final cases and passes the other {len(runs) - len(FINAL_RUNS)}, as it must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
