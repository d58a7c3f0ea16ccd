#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MESSAGE = re.compile(r"^(\[(WARNING|ERROR)\b|(Warning|Error):)")


def main():
    parser = argparse.ArgumentParser(description="fail on any warning or error in tool logs")
    parser.add_argument("--allow", action="append", default=[], help="pattern of a message that is expected")
    parser.add_argument("check")
    parser.add_argument("logs", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()

    failures = []
    for log in arguments.logs:
        if not log.is_file():
            failures.append(f"{log} is missing")
            continue
        messages = [line for line in log.read_text(errors="replace").splitlines()
                    if MESSAGE.match(line) and not any(re.search(pattern, line) for pattern in arguments.allow)]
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
