#!/usr/bin/env python3
"""Zero-delay models of the kit's LVT and SLVT cells, made at run time from its RVT models."""

import argparse
import re
import sys
from pathlib import Path

UNIT = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.M | re.S)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b", re.M | re.S)
DELAYED = re.compile(r"\bdelayed_(\w+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models", type=Path, help="the kit's folder of Verilog cell models")
    parser.add_argument("output", type=Path)
    parser.add_argument("--flavors", default="L,SL")
    options = parser.parse_args()

    files = sorted(options.models.glob("asap7sc7p5t_*_RVT_*.v")) + [options.models / "empty.v"]
    primitives = {}
    modules = {}
    for path in files:
        if not path.is_file():
            print(f"cell models: cannot read {path}")
            return 1
        for match in UNIT.finditer(path.read_text()):
            kind, name = match.group(1), match.group(2)
            (primitives if kind == "primitive" else modules).setdefault(name, match.group(0))
    if not modules:
        print(f"cell models: no modules in {options.models}")
        return 1

    # The timing checks drive the delayed_ copies of the inputs. Without them each copy is tied to its
    # pin, so the cells act at once and every net starts from X.
    lines = ["`timescale 1ns/1ps", ""]
    lines += primitives.values()
    for flavor in options.flavors.split(","):
        for name, text in modules.items():
            if not name.endswith("_ASAP7_75t_R"):
                continue
            body = SPECIFY.sub("", text)
            pins = sorted({pin for pin in DELAYED.findall(body) if not pin.endswith("__bar")})
            ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in pins)
            body = re.sub(r"^(endmodule)", ties + r"\1", body, flags=re.M)
            body = body.replace(name, name[: -len("_R")] + "_" + flavor, 1)
            lines.append(body)
    options.output.parent.mkdir(parents=True, exist_ok=True)
    options.output.write_text("\n\n".join(lines) + "\n")
    print(f"cell models: {len(modules)} cells in {len(options.flavors.split(','))} flavors to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
