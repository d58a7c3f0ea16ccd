#!/usr/bin/env python3
import argparse
import pathlib
import sys


def last_verdict(path):
    if not path.is_file():
        return None, [f"{path} is missing"]
    lines = path.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith(("PASS", "FAIL"))]
    if not verdicts:
        return None, [f"{path} has no PASS or FAIL line"]
    return verdicts[-1], []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--show", action="store_true", help="print each report whole, not only its verdict")
    parser.add_argument("check")
    parser.add_argument("reports", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()

    failures = []
    for report in arguments.reports:
        verdict, problems = last_verdict(report)
        failures += problems
        if verdict is None:
            continue
        if arguments.show:
            print(report.read_text(errors="replace").rstrip())
        else:
            print(f"{report.stem}: {verdict}")
        if verdict.startswith("FAIL"):
            failures.append(verdict[len("FAIL:"):].strip())

    if failures:
        print(f"FAIL: {arguments.check}: {'; '.join(failures)}")
        sys.exit(1)
    print(f"PASS: {arguments.check}")


if __name__ == "__main__":
    main()
