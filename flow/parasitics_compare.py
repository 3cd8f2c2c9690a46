#!/usr/bin/env python3
"""Wire capacitance of two SPEF files, net by net"""
import argparse
import re
import statistics
import sys

UNITS = {"PF": 1.0, "FF": 1e-3}


def read_totals(path):
    """Return {net name: total capacitance in pF} from a SPEF file."""
    names = {}
    totals = {}
    unit = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                match = re.match(r"^(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                elif not line.startswith("*NAME_MAP"):
                    in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                name = names.get(fields[1], fields[1]).replace("\\", "")
                totals[name] = float(fields[2])
    if unit is None:
        sys.exit(f"parasitics_compare.py: {path} has no *C_UNIT line")
    if not totals:
        sys.exit(f"parasitics_compare.py: {path} has no *D_NET")
    return {name: value * unit for name, value in totals.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("estimate")
    parser.add_argument("reference")
    parser.add_argument("--reference-scale", type=float, default=1.0)
    args = parser.parse_args()
    estimate = read_totals(args.estimate)
    reference = {name: value / args.reference_scale for name, value in read_totals(args.reference).items()}
    common = sorted(set(estimate) & set(reference))
    if not common:
        sys.exit("parasitics_compare.py: no net in both files")
    print(f"nets: {len(estimate)} estimated, {len(reference)} extracted, {len(common)} in both")
    total_estimate = sum(estimate[name] for name in common)
    total_reference = sum(reference[name] for name in common)
    print(f"sum of wire capacitance: estimate {total_estimate:.3f} pF, extraction {total_reference:.3f} pF, "
          f"ratio {total_reference / total_estimate:.3f}")
    # Nets are grouped by the estimate, which is what the flow's repair sees, and by the extraction.
    for title, key in (("estimated fF", estimate), ("extracted fF", reference)):
        print_groups(title, key, estimate, reference, common)


def print_groups(title, key, estimate, reference, common):
    """Print the ratios of reference to estimate for nets grouped by key's capacitance."""
    print(f"{title:<14} {'nets':>6}   sum ratio   median ratio   quartiles")
    for low, high in ((0, 5), (5, 20), (20, 50), (50, 100), (100, 1e9)):
        nets = [name for name in common if low <= key[name] * 1e3 < high and estimate[name] > 0]
        label = f"{low:g} to {high:g}" if high < 1e9 else f"{low:g} and more"
        if not nets:
            print(f"{label:<14} {0:>6}")
            continue
        ratios = sorted(reference[name] / estimate[name] for name in nets)
        quarter = ratios[len(ratios) // 4], ratios[(3 * len(ratios)) // 4]
        ratio_sum = sum(reference[name] for name in nets) / sum(estimate[name] for name in nets)
        print(f"{label:<14} {len(nets):>6}   {ratio_sum:9.3f}   {statistics.median(ratios):12.3f}   "
              f"{quarter[0]:.3f} to {quarter[1]:.3f}")


if __name__ == "__main__":
    main()
