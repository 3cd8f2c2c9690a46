#!/usr/bin/env python3
"""Design file of the 138 MHz revision

Usage: eco_design.py BASE.json OUT.json
"""
import json
import sys

CLOCKS = {"core_clk": 7.246, "cfg_clk": 14.492}
SDC = ["constraints/eco138/func.sdc"]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    ports = {clock["port"] for clock in design["clocks"]}
    if ports != set(CLOCKS):
        sys.exit(f"eco_design.py: base clocks {sorted(ports)} are not {sorted(CLOCKS)}")
    for clock in design["clocks"]:
        clock["period_ns"] = CLOCKS[clock["port"]]
        clock["target_ns"] = CLOCKS[clock["port"]]
    design["flow"]["sdc"] = SDC
    with open(sys.argv[2], "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
