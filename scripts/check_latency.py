#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys

LATENCY = re.compile(r"^PHY-to-output latency: ([0-9.]+) core cycles at the release point", re.M)
REFERENCE_RUN = "workload"
RESET_RUNS = ("reset_core", "reset_cfg", "reset_rx")


def run_bench(name, logs):
    command = [os.environ.get("MAKE", "make"), "--no-print-directory", f"bench-{name}"]
    result = subprocess.run(command, capture_output=True, text=True)
    log = logs / f"{name}.log"
    log.write_text(result.stdout + result.stderr)
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", result.stdout, re.M)
    if result.returncode != 0 or verdicts[-1:] != ["PASS"]:
        return None, f"bench run {name} did not pass (see {log})"
    found = LATENCY.findall(result.stdout)
    if len(found) != 1:
        return None, f"bench run {name} printed {len(found)} latency lines, not one (see {log})"
    return found[0], None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", type=pathlib.Path, required=True)
    arguments = parser.parse_args()
    arguments.logs.mkdir(parents=True, exist_ok=True)

    failures = []
    latencies = {}
    for name in (REFERENCE_RUN,) + RESET_RUNS:
        latency, problem = run_bench(name, arguments.logs)
        if problem:
            failures.append(problem)
            print(f"{name}: no figure")
            continue
        latencies[name] = latency
        print(f"{name}: {latency} core cycles")

    reference = latencies.get(REFERENCE_RUN)
    for name in RESET_RUNS:
        if reference and name in latencies and latencies[name] != reference:
            failures.append(f"{name} latency {latencies[name]} differs from {reference}")

    if failures:
        print(f"FAIL: latency across resets: {'; '.join(failures)}")
        sys.exit(1)
    print(f"PASS: latency across resets, {reference} core cycles in every run")


if __name__ == "__main__":
    main()
