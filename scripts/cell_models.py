#!/usr/bin/env python3
import argparse
import pathlib
import re

# The kit models its cells in the RVT flavour only. The LVT and SLVT cells behave alike, so each
# module is repeated under their names, and the primitives, which several files repeat, are kept once.
FLAVOURS = ("R", "L", "SL")
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", type=pathlib.Path, required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    sources = sorted(arguments.models.glob("asap7sc7p5t_*_RVT_*.v")) + [arguments.models / "empty.v"]
    missing = [str(source) for source in sources if not source.is_file()]
    if len(sources) < 6 or missing:
        raise SystemExit(f"cell models missing in {arguments.models}: {missing}")

    primitives = {}
    modules = []
    for source in sources:
        text = source.read_text()
        for primitive in PRIMITIVE.findall(text):
            primitives.setdefault(primitive.split()[1].split("(")[0], primitive)
        modules.append(PRIMITIVE.sub("", text))

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    with arguments.output.open("w") as output:
        output.write("".join(primitives.values()))
        for flavour in FLAVOURS:
            for text in modules:
                output.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
    print(f"{arguments.output}: {len(primitives)} primitives, {len(modules)} files in {len(FLAVOURS)} flavours")


if __name__ == "__main__":
    main()
