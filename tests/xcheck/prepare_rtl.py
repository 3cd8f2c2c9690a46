"""Icarus copy of the RTL."""

import re
import sys
from pathlib import Path

ASSERTION = re.compile(r"^\s*(\w+\s*:\s*)?assert\s+property\b")
ARRAY = re.compile(r"^\s*logic\s*(\[[^\]]+\]\s*)*(\w+)\s*\[(\d+)\]\s*;")
COPY = re.compile(r"^(\s*)(\w+)\s*<=\s*(\w+)\s*;\s*$")


def prepare(source: Path, target: Path) -> None:
    lines = source.read_text().splitlines(keepends=True)
    sizes = {}
    for line in lines:
        match = ARRAY.match(line)
        if match:
            sizes[match.group(2)] = int(match.group(3))

    out = []
    for number, line in enumerate(lines, 1):
        where = f"{source}:{number}"

        # Drop concurrent assertions, which Icarus cannot parse. They are
        # checked by the sign-off bench, and this copy only looks for X.
        if ASSERTION.match(line):
            if not line.rstrip().endswith(";"):
                sys.exit(f"{where}: assertion spans several lines, cannot drop it")
            print(f"prepare: {where}: dropped concurrent assertion")
            continue

        # Copy whole unpacked arrays element by element, because Icarus
        # rejects a nonblocking assignment of a whole array
        match = COPY.match(line)
        if match and match.group(2) in sizes and match.group(3) in sizes:
            indent, left, right = match.groups()
            if sizes[left] != sizes[right]:
                sys.exit(f"{where}: arrays {left} and {right} differ in size")
            count = sizes[left]
            line = (f"{indent}for (int element = 0; element < {count}; element++) "
                    f"{left}[element] <= {right}[element];\n")
            print(f"prepare: {where}: copied {left} <= {right} by element")
        out.append(line)

    target.write_text("".join(out))


def main() -> None:
    if len(sys.argv) < 3:
        sys.exit("usage: prepare_rtl.py OUTPUT_DIR FILE...")
    output = Path(sys.argv[1])
    output.mkdir(parents=True, exist_ok=True)
    for name in sys.argv[2:]:
        source = Path(name)
        prepare(source, output / source.name)


if __name__ == "__main__":
    main()
