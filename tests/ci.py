#!/usr/bin/env python3
import os
import subprocess
import sys
import threading
import time
from pathlib import Path

root = Path(__file__).resolve().parent.parent
logs = root / "build" / "ci"

# cores that the steps may hold at once; each step names the threads it is pinned to
CORES = int(os.environ.get("CI_CORES", "16"))

# name, command, steps it waits for, threads
steps = [
    ("model", ["python3", "-m", "pytest", "-q", "tests/model"], [], 1),
    ("unit benches", ["make", "-k", "units"], [], 1),
    ("bench lint", ["make", "lint-bench"], [], 1),
    ("lane function", ["signoff", "run", "signoff/jrx_lane.toml", "--only", "lock,design,bench,coverage,mutants",
                       "-j", "4", "--out", "build/signoff/ci_jrx_lane"], [], 4),
    ("top function", ["signoff", "run", "signoff/gazelle_jrx.toml", "--only", "lock,design,bench,coverage,mutants",
                      "-j", "4", "--out", "build/signoff/ci_gazelle_jrx"], [], 4),
    ("lane synthesis", ["make", "synth-jrx_lane", "SYNTH_THREADS=8"], [], 6),
    ("lane placement and checks", ["make", "layout-ci", "PNR_THREADS=8"], ["lane synthesis"], 6),
    ("lane equivalence", ["make", "equiv-jrx_lane", "EQUIV_THREADS=4",
                          "EQUIV_NETLIST_jrx_lane=build/jrx_lane/3_2_place_detail.v"],
     ["lane placement and checks"], 4),
    ("lane early sign-off", ["signoff", "run", "signoff/jrx_lane.toml", "--early",
                             "build/jrx_lane/3_2_place_detail.def", "-j", "2", "--out", "build/signoff/ci_jrx_lane_early"],
     ["lane placement and checks"], 2),
    ("lane views", ["make", "views-jrx_lane", "PNR_THREADS=8"], ["lane placement and checks"], 8),
    ("top synthesis", ["make", "synth-gazelle_jrx", "SYNTH_THREADS=8"], ["lane views"], 6),
    ("top early sign-off", ["signoff", "run", "signoff/gazelle_jrx.toml", "--early", "build/gazelle_jrx/1_synth.v",
                            "-j", "2", "--out", "build/signoff/ci_gazelle_jrx_early"], ["top synthesis"], 2),
]

results = {}
running = {}
state = threading.Condition()
started = time.monotonic()


def run_step(name, command, threads):
    log = logs / (name.replace(" ", "_") + ".log")
    begin = time.monotonic()
    with open(log, "w") as output:
        status = subprocess.call(command, cwd=root, stdout=output, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - begin
    with state:
        results[name] = status
        del running[name]
        verdict = "PASS" if status == 0 else "FAIL"
        print(f"{verdict}  {name}  ({seconds:.0f} s, exit {status}, "
              f"at {time.monotonic() - started:.0f} s)", flush=True)
        if status != 0:
            print("".join(log.read_text(errors="replace").splitlines(keepends=True)[-40:]), flush=True)
        state.notify_all()


logs.mkdir(parents=True, exist_ok=True)
waiting = list(steps)
with state:
    while waiting or running:
        for step in list(waiting):
            name, command, needs, threads = step
            failed = [need for need in needs if need in results and results[need] != 0]
            if failed:
                waiting.remove(step)
                results[name] = 1
                print(f"FAIL  {name}  (not run: {', '.join(failed)} failed)", flush=True)
                continue
            if any(need not in results for need in needs):
                continue
            if running and sum(running.values()) + threads > CORES:
                continue
            waiting.remove(step)
            running[name] = threads
            threading.Thread(target=run_step, args=(name, command, threads)).start()
        if waiting or running:
            state.wait()

failed = [name for name, status in results.items() if status != 0]
print(f"{len(results) - len(failed)} passed, {len(failed)} failed "
      f"in {time.monotonic() - started:.0f} s")
sys.exit(1 if failed or len(results) != len(steps) else 0)
