# Gated and free-running flops

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import register_count  # noqa: E402

CLOCKS = ["core_clk", "cfg_clk"]
GATE_CELL = "sg13g2_slgcp_1"
FLOP_PREFIXES = ("sg13g2_df", "sg13g2_sdf")
CLOCK_BUFFER = re.compile(r"^sg13g2_buf_\d+$")
TARGET_SHARE = 0.9
REASONS = ["loads on most cycles", "group too small for a gate", "enable cannot meet timing", "reset synchronizer"]
TABLE_HEADER = ["unit", "register", "reason"]
UNIT_ORDER = register_count.UNITS + ["top", "unnamed"]

failures = []


def progress(message):
    register_count.progress(f"gated_flops: {message}")


def error(message):
    print(f"gated_flops: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def failure(message):
    failures.append(message)
    print(f"FAIL {message}", flush=True)


# Match a glob on a register name
# Only * and ? are wild, because register names hold brackets of their own.
def glob_pattern(text):
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in text) + "$")


def read_table(path):
    rows = []
    header_seen = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split("\t")]
            if not header_seen:
                if fields != TABLE_HEADER:
                    error(f"{path}:{number}: the first row must be the header {' '.join(TABLE_HEADER)}")
                header_seen = True
                continue
            if len(fields) != 3 or not all(fields):
                error(f"{path}:{number}: a row needs a unit, a register pattern and a reason, separated by tabs")
            unit, pattern, reason = fields
            rows.append({"line": number, "unit": unit, "pattern": pattern, "reason": reason,
                         "unit_match": glob_pattern(unit), "name_match": glob_pattern(pattern),
                         "flops": collections.Counter()})
    if not header_seen:
        error(f"{path} has no header row")
    return rows


# Sort the library cells by kind
def sequential_cells():
    settings = "source flow/settings.tcl; puts [lindex $corner_libs(slow) 0]"
    result = subprocess.run(["tclsh"], input=settings, capture_output=True, text=True)
    library = result.stdout.strip()
    if result.returncode != 0 or not os.path.isfile(library):
        error(f"cannot find the cell library through flow/settings.tcl: {result.stderr.strip()}")
    with open(library) as handle:
        text = handle.read()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)]
    kinds = {}
    for position, (start, name) in enumerate(starts):
        end = starts[position + 1][0] if position + 1 < len(starts) else len(text)
        body = text[start:end]
        for kind in ("ff", "latch", "statetable"):
            if re.search(rf"\b{kind}\s*\(", body):
                kinds[name] = kind
                break
    progress(f"{library}: {len(kinds)} sequential cells of {len(starts)}")
    return kinds


def main():
    parser = argparse.ArgumentParser(description="Count the flops behind a clock gate and the free-running flops.")
    parser.add_argument("--netlist", default="build/bragg_locator/synth/synth.v")
    parser.add_argument("--table", default="flow/free_running.tsv")
    parser.add_argument("--report", default="build/bragg_locator/reports/gated_flops.txt")
    parser.add_argument("--draft", metavar="TSV",
                        help="also write a table with one row per free-running register, reasons from --table")
    arguments = parser.parse_args()
    started = time.time()

    # Check the inputs
    if not os.path.isfile(arguments.netlist):
        error(f"netlist {arguments.netlist} not found")
    rows = read_table(arguments.table)
    progress(f"{arguments.table}: {len(rows)} rows")
    work_dir = os.path.splitext(arguments.report)[0]
    os.makedirs(work_dir, exist_ok=True)
    with open("design.json") as handle:
        rtl_files = " ".join(json.load(handle)["files"])
    kinds = sequential_cells()

    # Map flop names to units through the RTL
    # The fanout masks of register_count.py are not needed here, so every mask is zero.
    masks = collections.defaultdict(int)
    progress("elaborating the RTL")
    module = register_count.run_yosys("rtl", os.path.join(work_dir, "rtl_graph.json"),
                                      os.path.join(work_dir, "rtl_graph.log"), rtl_files)
    registers, alias, memories, _ = register_count.read_rtl(module, masks)
    del module
    progress(f"RTL: {len(registers)} register bits")

    # Read the netlist and place its flops in units
    progress(f"reading {arguments.netlist}")
    module = register_count.run_yosys(arguments.netlist, os.path.join(work_dir, "netlist.json"),
                                      os.path.join(work_dir, "netlist.log"), rtl_files)
    named, _, _ = register_count.read_netlist(module, masks, alias, registers, memories)
    cells = module["cells"]

    # Find the flops, the gates and any other sequential cell
    flops = {}
    gates = []
    for name, cell in cells.items():
        kind = cell["type"]
        if kind.startswith(FLOP_PREFIXES):
            if name not in named or "CLK" not in cell["connections"]:
                error(f"flop {name} ({kind}) has no CLK pin or no Q pin")
            flops[name] = dict(named[name], type=kind, clk=cell["connections"]["CLK"][0],
                               d=cell["connections"].get("D", [None])[0])
        elif kind == GATE_CELL:
            gates.append(name)
        elif kind in kinds:
            failure(f"unknown sequential cell {name} ({kind}, a {kinds[kind]})")
    progress(f"{len(flops)} flops, {len(gates)} clock gates")
    if not flops:
        error(f"{arguments.netlist} holds no flop")

    # Index the drivers of every net
    drivers = {}
    for port, net in module["ports"].items():
        if net["direction"] == "input":
            for bit in net["bits"]:
                drivers[bit] = ("port", port, None)
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    drivers[bit] = (name, cell["type"], pin)

    # Trace each clock net back to a port
    # Buffers are traced through, and so is a gate, which marks the flops beyond it as gated.
    traced = {}

    def trace(bit):
        if bit in traced:
            return traced[bit]
        gated = False
        current = bit
        while True:
            driver = drivers.get(current)
            if driver is None:
                result = (None, gated, "an undriven or constant net")
                break
            source, kind, pin = driver
            if source == "port":
                result = (kind, gated, None) if kind in CLOCKS else (None, gated, f"the input port {kind}")
                break
            if kind == GATE_CELL and pin == "GCLK":
                gated = True
                current = cells[source]["connections"]["CLK"][0]
            elif CLOCK_BUFFER.match(kind):
                current = cells[source]["connections"]["A"][0]
            else:
                result = (None, gated, f"{source} ({kind}, pin {pin})")
                break
        traced[bit] = result
        return result

    gate_load = collections.Counter()
    gate_clocks = collections.Counter()
    for name in gates:
        clock, _, problem = trace(cells[name]["connections"]["CLK"][0])
        if problem:
            failure(f"clock gate {name} is clocked from {problem}, not from {' or '.join(CLOCKS)}")
        gate_clocks[clock] += 1
    for name, flop in flops.items():
        clock, gated, problem = trace(flop["clk"])
        if problem:
            failure(f"flop {name} is clocked from {problem}, not from {' or '.join(CLOCKS)}")
        flop["clock"] = clock
        flop["gated"] = gated
        driver = drivers.get(flop["clk"])
        if gated and driver and driver[1] == GATE_CELL:
            gate_load[driver[0]] += 1
    idle_gates = sorted(set(gates) - set(gate_load))
    progress("clock nets traced")

    # Name the unnamed copies of named flops
    # Synthesis can duplicate a register bit under a generated name. Such a flop takes the name and unit
    # of the named flop that shares its D input.
    by_d = collections.defaultdict(list)
    for name, flop in flops.items():
        if flop["unit"] != "unnamed":
            by_d[flop["d"]].append(flop)
    copies = {}
    for name, flop in flops.items():
        if flop["unit"] == "unnamed" and by_d.get(flop["d"]):
            twin = sorted(by_d[flop["d"]], key=lambda flop: flop["base"])[0]
            flop["unit"] = twin["unit"]
            flop["base"] = twin["base"]
            copies[name] = twin["base"]

    # Match the free-running flops to the table
    unmatched = collections.defaultdict(list)
    for name, flop in flops.items():
        if flop["gated"] or flop["clock"] is None:
            continue
        flop["row"] = None
        for row in rows:
            if row["unit_match"].match(flop["unit"]) and row["name_match"].match(flop["base"]):
                flop["row"] = row
                row["flops"][flop["clock"]] += 1
                break
        if flop["row"] is None:
            unmatched[flop["unit"], register_count.BIT_INDEX.sub(r"\g<register>", flop["base"])].append(
                flop)
    for (unit, register), group in sorted(unmatched.items()):
        clocks = "/".join(sorted({flop["clock"] for flop in group}))
        count = f"{len(group)} flop" + ("s" if len(group) > 1 else "")
        failure(f"free-running {register} ({unit}, {count} on {clocks}) matches no row of {arguments.table}")
    for row in rows:
        if not row["flops"]:
            failure(f"{arguments.table}:{row['line']} ({row['unit']}, {row['pattern']}) matches no free-running flop")
    progress(f"table matched, failures so far: {len(failures)}")

    # Count by unit and clock
    counts = collections.defaultdict(lambda: [0, 0])
    for flop in flops.values():
        if flop["clock"] is not None:
            counts[flop["unit"], flop["clock"]][0 if flop["gated"] else 1] += 1
    units = [unit for unit in UNIT_ORDER if any((unit, clock) in counts for clock in CLOCKS)]
    units += sorted({unit for unit, clock in counts} - set(units))

    lines = []
    write = lines.append

    def share(gated, free):
        return f"{100.0 * gated / (gated + free):.1f}%" if gated + free else "-"

    write(f"Clock-gated flops of {arguments.netlist}")
    write("")
    header = f"{'Unit':<18} {'Clock':<9} {'Gated':>7} {'Free-running':>13} {'Gated share':>12}"
    write(header)
    write("-" * len(header))
    for unit in units:
        for clock in CLOCKS:
            if (unit, clock) in counts:
                gated, free = counts[unit, clock]
                write(f"{unit:<18} {clock:<9} {gated:>7} {free:>13} {share(gated, free):>12}")
    write("-" * len(header))
    total = [0, 0]
    for clock in CLOCKS:
        gated = sum(counts[unit, clock][0] for unit in units if (unit, clock) in counts)
        free = sum(counts[unit, clock][1] for unit in units if (unit, clock) in counts)
        total = [total[0] + gated, total[1] + free]
        write(f"{'all units':<18} {clock:<9} {gated:>7} {free:>13} {share(gated, free):>12}")
    write(f"{'total':<18} {'':<9} {total[0]:>7} {total[1]:>13} {share(*total):>12}")
    write("")
    overall = total[0] / sum(total) if sum(total) else 0.0
    verdict = "meets" if overall >= TARGET_SHARE else "misses"
    write(f"{total[0]} of {sum(total)} flops are behind a clock gate ({100 * overall:.1f}%), "
          f"which {verdict} the {100 * TARGET_SHARE:.0f}% target.")
    by_clock = ", ".join(f"{gate_clocks[clock]} on {clock}" for clock in CLOCKS)
    write(f"{len(gates)} clock gates ({by_clock}) drive {total[0]} flops, and {len(idle_gates)} gates drive "
          f"no flop directly"
          + (f" ({', '.join(idle_gates[:5])}{', ...' if len(idle_gates) > 5 else ''})." if idle_gates else "."))
    untraced = sum(1 for flop in flops.values() if flop["clock"] is None)
    if untraced:
        write(f"{untraced} flops whose clock does not trace back to {' or '.join(CLOCKS)} are left out of the counts.")
    if copies:
        write(f"{len(copies)} unnamed flops are counted as copies of the named flop with the same D input:")
        for name, base in sorted(copies.items()):
            write(f"  {name}  copy of {base}")
    write("")

    # List the free-running groups
    write(f"Free-running groups from {arguments.table}")
    write("")
    header = f"{'Unit':<18} {'Register':<40} {'Flops':>6}  {'Clock':<9} Reason"
    write(header)
    write("-" * len(header))
    for row in rows:
        for clock in CLOCKS:
            if row["flops"][clock]:
                write(f"{row['unit']:<18} {row['pattern']:<40} {row['flops'][clock]:>6}  {clock:<9} {row['reason']}")
    reasons = collections.Counter()
    for row in rows:
        reasons[row["reason"]] += sum(row["flops"].values())
    write("")
    write("Free-running flops by reason")
    for reason in REASONS + sorted(set(reasons) - set(REASONS)):
        if reasons[reason]:
            write(f"  {reasons[reason]:>6}  {reason}")
    write("")
    if failures:
        write(f"Failures: {len(failures)}")
        for message in failures:
            write(f"  FAIL {message}")
    else:
        write(f"Every free-running flop matches a row of {arguments.table}, and every row matches a flop.")

    # Write the report
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write(text)
    print(text, end="", flush=True)
    progress(f"report written to {arguments.report}")

    # Draft a table for editing
    if arguments.draft:
        groups = collections.OrderedDict()
        for flop in sorted(flops.values(), key=lambda flop: (UNIT_ORDER.index(flop["unit"])
                                                             if flop["unit"] in UNIT_ORDER else len(UNIT_ORDER),
                                                             flop["base"])):
            if flop["gated"] or flop["clock"] is None:
                continue
            unit = re.sub(r"^u_bank\[\d+\]", "u_bank[*]", flop["unit"])
            pattern = re.sub(r"\[\d+\]", "[*]", flop["base"])
            reason = flop["row"]["reason"] if flop["row"] else ""
            groups.setdefault((unit, pattern), reason)
        with open(arguments.draft, "w") as handle:
            handle.write("\t".join(TABLE_HEADER) + "\n")
            for (unit, pattern), reason in groups.items():
                handle.write(f"{unit}\t{pattern}\t{reason}\n")
        progress(f"{len(groups)} rows drafted in {arguments.draft}")

    progress(f"took {time.time() - started:.0f} s")
    if failures:
        print(f"gated_flops: FAIL (failures: {len(failures)})", flush=True)
        sys.exit(1)
    print("gated_flops: PASS", flush=True)


if __name__ == "__main__":
    main()
