# Netlist copy with one gated flop moved onto core_clk

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Clock one gated flop of a netlist from core_clk instead.")
parser.add_argument("netlist", type=Path)
parser.add_argument("output", type=Path)
parser.add_argument("register", help="register name of the flop, as the netlist gives it")
arguments = parser.parse_args()

# Find the flop by its escaped instance name
text = arguments.netlist.read_text()
name = re.escape("\\" + arguments.register) + r"\$_[A-Z0-9_]+_"
instances = list(re.finditer(r"^\s*sg13g2_s?df\w+\s+" + name + r"\s*\((.*?)\);", text, re.M | re.S))
if len(instances) != 1:
    sys.exit(f"gated_flops_bad: found {len(instances)} flops of {arguments.register} in {arguments.netlist}")
body = instances[0]
clock = re.search(r"\.CLK\(\s*(\\\S+\s|[\w$]+)\s*\)", body.group(1))
if not clock:
    sys.exit(f"gated_flops_bad: no CLK connection on {arguments.register}")
net = clock.group(1).strip()
if net in ("core_clk", "cfg_clk"):
    sys.exit(f"gated_flops_bad: {arguments.register} is already clocked from {net}")

# Write the copy
start = body.start(1) + clock.start(1)
end = body.start(1) + clock.end(1)
arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text(text[:start] + "core_clk" + text[end:])
print(f"gated_flops_bad: {arguments.register} moved from {net} to core_clk in {arguments.output}", flush=True)
