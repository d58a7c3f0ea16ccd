#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MESSAGE = re.compile(r"^(\[(WARNING|ERROR)\b|(Warning|Error):)")


def main():
    parser = argparse.ArgumentParser(description="fail on any warning or error in tool logs")
    parser.add_argument("--expected", type=pathlib.Path, help="file of patterns of expected messages, one a line")
    parser.add_argument("check")
    parser.add_argument("logs", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()

    expected = []
    if arguments.expected:
        lines = arguments.expected.read_text().splitlines()
        expected = [re.compile(line) for line in lines if line.strip() and not line.startswith("#")]

    failures = []
    for log in arguments.logs:
        if not log.is_file():
            failures.append(f"{log} is missing")
            continue
        messages = [line for line in log.read_text(errors="replace").splitlines()
                    if MESSAGE.match(line) and not any(pattern.search(line) for pattern in expected)]
        for line in messages[:20]:
            print(f"{log.name}: {line}")
        if messages:
            failures.append(f"{len(messages)} warnings or errors in {log.name}")

    if failures:
        print(f"FAIL: {arguments.check}: {'; '.join(failures)}")
        sys.exit(1)
    print(f"PASS: {arguments.check}: {len(arguments.logs)} logs without warnings")


if __name__ == "__main__":
    main()
