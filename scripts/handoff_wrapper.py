#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([A-Za-z_]\w*)\s*;")


def block_ports(netlist, top):
    ports = []
    inside = False
    for line in netlist.read_text().splitlines():
        if not inside:
            inside = re.match(rf"\s*module\s+{re.escape(top)}\b", line) is not None
            continue
        if re.match(r"\s*(endmodule|wire|assign)\b", line) or re.match(r"\s*\w+\s+\\?\S+\s*\(", line):
            break
        if re.match(r"\s*(input|output|inout)\b", line):
            match = DECLARATION.fullmatch(line)
            if match is None:
                sys.exit(f"FAIL: {netlist}: unparsed port declaration: {line.strip()}")
            ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if not inside:
        sys.exit(f"FAIL: {netlist} has no module {top}")
    if not ports:
        sys.exit(f"FAIL: {netlist}: module {top} declares no ports")
    return ports


def main():
    parser = argparse.ArgumentParser(description="write a netlist that holds one instance of a block")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True, type=Path)
    arguments = parser.parse_args()

    ports = block_ports(arguments.netlist, arguments.top)
    names = [name for _, _, name in ports]
    lines = [f"module {arguments.top}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {arguments.top} u_block (", f"    {connections});", "endmodule"]
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"{arguments.output}: {arguments.top} with {len(ports)} ports")


if __name__ == "__main__":
    main()
