# Scan link swap in a netlist

import argparse
import os
import re
import sys
from pathlib import Path


def fail(text):
    print(f"swap-scan-links: FAIL {text}", flush=True)
    sys.exit(1)


def scan_data_span(text, name):
    # Find the instance by its plain or escaped name, then the expression on its SCD pin
    pattern = re.escape(name) if re.fullmatch(r"[A-Za-z_][\w$]*", name) else re.escape("\\" + name) + r"\s"
    headers = [match.end() for match in re.finditer(r"^\s*\w+\s+" + pattern + r"\s*\(", text, re.M)]
    if len(headers) != 1:
        fail(f"found {len(headers)} instances named {name}")
    pin = text.find(".SCD(", headers[0])
    end_of_instance = text.find(");", headers[0])
    if pin < 0 or pin > end_of_instance:
        fail(f"{name} has no SCD connection")
    start = pin + len(".SCD(")

    # An escaped name runs to white space and may hold a parenthesis
    if text[start] == "\\":
        end = start
        while not text[end].isspace():
            end += 1
        closing = text.find(")", end)
        if text[end:closing].strip():
            fail(f"cannot read the SCD connection of {name}")
        return start, end
    return start, text.find(")", start)


parser = argparse.ArgumentParser(description="Swap the SCD connections of two neighbours on a scan chain.")
parser.add_argument("netlist", type=Path)
parser.add_argument("chains", type=Path)
parser.add_argument("--chain", type=int, default=3)
arguments = parser.parse_args()

# Read the flops of the chain
names = None
for line in arguments.chains.read_text().splitlines():
    fields = line.split(None, 3)
    if len(fields) == 4 and fields[0] == str(arguments.chain):
        names = [name.replace("\\", "") for name in re.findall(r"\{([^{}]*)\}", fields[3])]
        if len(names) != int(fields[2]):
            fail(f"chain {arguments.chain} gives length {fields[2]} but lists {len(names)} flops")
if not names or len(names) < 3:
    fail(f"{arguments.chains} has no chain {arguments.chain} of three flops or more")
first, second = names[len(names) // 2], names[len(names) // 2 + 1]
print(f"swap-scan-links: chain {arguments.chain} has {len(names)} flops, swapping the SCD connections "
      f"of {first} and {second}", flush=True)

# Swap the two connections and replace the netlist
text = arguments.netlist.read_text()
(a_start, a_end), (b_start, b_end) = sorted([scan_data_span(text, first), scan_data_span(text, second)])
print(f"swap-scan-links: {text[a_start:a_end].strip()} and {text[b_start:b_end].strip()}", flush=True)
# Pad each name with a space, because an escaped name ends only at white space.
text = (text[:a_start] + text[b_start:b_end] + " " + text[a_end:b_start]
        + text[a_start:a_end] + " " + text[b_end:])
temporary = arguments.netlist.with_name(arguments.netlist.name + ".swap")
temporary.write_text(text)
os.replace(temporary, arguments.netlist)
print(f"swap-scan-links: wrote {arguments.netlist}", flush=True)
