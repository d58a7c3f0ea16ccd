#!/usr/bin/env python3
import subprocess
import sys
import threading
import time
from pathlib import Path

root = Path(__file__).resolve().parent.parent
logs = root / "build" / "ci"

function_steps = [
    ("model", ["python3", "-m", "pytest", "-q", "tests/model"]),
    ("unit benches", ["make", "-k", "units"]),
    ("lane function", ["signoff", "run", "signoff/jrx_lane.toml", "--only", "lock,design,bench,mutants",
                       "-j", "4", "--out", "build/signoff/ci_jrx_lane"]),
    ("top function", ["signoff", "run", "signoff/gazelle_jrx.toml", "--only", "lock,design,bench,mutants",
                      "-j", "4", "--out", "build/signoff/ci_gazelle_jrx"]),
]

layout_steps = [
    ("lane synthesis", ["make", "synth-jrx_lane"]),
    ("lane placement and checks", ["make", "layout-ci"]),
    ("lane equivalence", ["make", "equiv-jrx_lane", "EQUIV_NETLIST_jrx_lane=build/jrx_lane/3_2_place_detail.v"]),
    ("lane early sign-off", ["signoff", "run", "signoff/jrx_lane.toml", "--early",
                             "build/jrx_lane/3_2_place_detail.def"]),
    ("top synthesis", ["make", "views-jrx_lane", "synth-gazelle_jrx"]),
    ("top early sign-off", ["signoff", "run", "signoff/gazelle_jrx.toml", "--early",
                            "build/gazelle_jrx/1_synth.v"]),
]

results = {}
lock = threading.Lock()


def run_steps(steps):
    for name, command in steps:
        log = logs / (name.replace(" ", "_") + ".log")
        start = time.monotonic()
        with open(log, "w") as output:
            status = subprocess.call(command, cwd=root, stdout=output, stderr=subprocess.STDOUT)
        seconds = time.monotonic() - start
        with lock:
            results[name] = (status, seconds, log)
            verdict = "PASS" if status == 0 else "FAIL"
            print(f"{verdict}  {name}  ({seconds:.0f} s, exit {status})", flush=True)
            if status != 0:
                print("".join(log.read_text(errors="replace").splitlines(keepends=True)[-40:]), flush=True)


logs.mkdir(parents=True, exist_ok=True)
workers = [threading.Thread(target=run_steps, args=(steps,)) for steps in (function_steps, layout_steps)]
for worker in workers:
    worker.start()
for worker in workers:
    worker.join()

failed = [name for name, (status, _, _) in results.items() if status != 0]
expected = len(function_steps) + len(layout_steps)
missing = expected - len(results)
print(f"{len(results) - len(failed)} passed, {len(failed) + missing} failed")
sys.exit(1 if failed or missing else 0)
