import argparse
import re
from pathlib import Path


def drop_outputs(netlist, top, names):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", netlist, re.S)
    if not header:
        raise SystemExit(f"module {top} not found in the netlist")
    ports = [port.strip() for port in header[1].split(",")]
    kept = [port for port in ports if port not in names]
    if len(kept) + len(names) != len(ports):
        raise SystemExit(f"{top} lacks one of the ports {' '.join(names)}")
    netlist = netlist[:header.start(1)] + ", ".join(kept) + netlist[header.end(1):]
    for name in names:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(name)}\s*;)", re.M)
        netlist, count = declaration.subn(r"\1wire\2", netlist, count=1)
        if not count:
            raise SystemExit(f"no output declaration of {name}")
    return netlist


def main():
    parser = argparse.ArgumentParser(description="prepare an equivalence job folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--template", required=True, type=Path)
    parser.add_argument("--clocks", required=True, nargs="+")
    parser.add_argument("--libs", required=True, nargs="+")
    parser.add_argument("--resets", required=True, nargs="+")
    parser.add_argument("--drop", nargs="*", default=[])
    parser.add_argument("--threads", default="8")
    parser.add_argument("--wall", default="3600")
    parser.add_argument("--clock-gates", choices=["as_cells", "as_enables"], default="as_cells")
    args = parser.parse_args()

    netlist = drop_outputs(args.netlist.read_text(), args.top, args.drop)
    (args.folder / "in" / "net.v").write_text(netlist)

    quoted = lambda words: ", ".join(f"'{word}'" for word in words)
    job = args.template.read_text()
    for key, value in {"TOP": args.top, "LIBS": quoted(args.libs), "CLOCKS": quoted(args.clocks),
                       "RESETS": ", ".join(f"{name}: 0" for name in args.resets),
                       "THREADS": args.threads, "WALL": args.wall,
                       "CLOCK_GATES": args.clock_gates}.items():
        job = job.replace(f"@{key}@", value)
    (args.folder / "job.yaml").write_text(job)


if __name__ == "__main__":
    main()
