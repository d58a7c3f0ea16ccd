#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys

LATENCY = re.compile(r"^PHY-to-output latency: ([0-9.]+) core cycles at the release point$", re.M)
AFTER = re.compile(r"^PHY-to-output latency: ([0-9.]+) core cycles at the release point after the (.+), "
                   r"lane ([0-9]) on codeword ([0-9]+), ([0-9.]+) before$", re.M)
REFERENCE_RUN = "workload"
LANES = range(4)

# the figures that each run must print after its resets or relocks, by event and lane
AFTER_EVENTS = {
    "reset_core": [("core reset", lane) for lane in LANES] + [("short core resets", lane) for lane in LANES],
    "reset_cfg": [("cfg reset", lane) for lane in LANES],
    "reset_rx": [("rx reset", lane) for lane in LANES] + [("header offset relocks", lane) for lane in LANES],
    "drift": [("relock", 1)],
    "errors": [("eight bad headers", lane) for lane in LANES],
}
COMPARED_RUNS = tuple(AFTER_EVENTS)


def run_bench(name, logs):
    command = [os.environ.get("MAKE", "make"), "--no-print-directory", f"bench-{name}"]
    result = subprocess.run(command, capture_output=True, text=True)
    log = logs / f"{name}.log"
    log.write_text(result.stdout + result.stderr)
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", result.stdout, re.M)
    if result.returncode != 0 or verdicts[-1:] != ["PASS"]:
        return None, None, f"bench run {name} did not pass (see {log})"
    found = LATENCY.findall(result.stdout)
    if len(found) != 1:
        return None, None, f"bench run {name} printed {len(found)} latency lines, not one (see {log})"
    return found[0], result.stdout, None


# every figure after a reset or relock must be printed once and equal the one before it
def check_after(name, output, reference):
    problems = []
    printed = {}
    for after, event, lane, _, before in AFTER.findall(output):
        key = (event, int(lane))
        if key in printed:
            problems.append(f"{name} printed lane {lane} after the {event} twice")
        printed[key] = (after, before)
    for event, lane in sorted(set(printed) - set(AFTER_EVENTS.get(name, []))):
        problems.append(f"{name} printed lane {lane} after the {event}, which is not expected")
    for event, lane in AFTER_EVENTS.get(name, []):
        if (event, lane) not in printed:
            problems.append(f"{name} printed no latency of lane {lane} after the {event}")
            continue
        after, before = printed[(event, lane)]
        if after != before:
            problems.append(f"{name} lane {lane} latency {after} after the {event}, {before} before")
        if lane == 0 and reference and after != reference:
            problems.append(f"{name} lane 0 latency {after} after the {event} differs from {reference}")
    return problems, len(printed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", type=pathlib.Path, required=True)
    arguments = parser.parse_args()
    arguments.logs.mkdir(parents=True, exist_ok=True)

    failures = []
    latencies = {}
    outputs = {}
    for name in (REFERENCE_RUN,) + COMPARED_RUNS:
        latency, output, problem = run_bench(name, arguments.logs)
        if problem:
            failures.append(problem)
            print(f"{name}: no figure")
            continue
        latencies[name] = latency
        outputs[name] = output
        print(f"{name}: {latency} core cycles")

    reference = latencies.get(REFERENCE_RUN)
    compared = 0
    for name in COMPARED_RUNS:
        if reference and name in latencies and latencies[name] != reference:
            failures.append(f"{name} latency {latencies[name]} differs from {reference}")
        if name in outputs:
            problems, count = check_after(name, outputs[name], reference)
            failures += problems
            compared += count
            print(f"figures after resets or relocks in {name}: {count}")

    if failures:
        print(f"FAIL: latency across resets: {'; '.join(failures)}")
        sys.exit(1)
    print(f"PASS: latency across resets, {reference} core cycles in every run, "
          f"{compared} figures after resets and relocks unchanged")


if __name__ == "__main__":
    main()
