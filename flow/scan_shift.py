#!/usr/bin/env python3
# Scan shift simulation through every chain

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SUPPORT = ROOT / "flow" / "scan_shift"
HAND_MODELS = {
    "sg13g2_slgcp_1": SUPPORT / "sg13g2_slgcp_1.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist": SUPPORT / "sram_macro.v",
}
TOP = "bragg_locator"
THREADS = 4
SEEDS = (1, 2)
STIMULUS_SEED = 2024
START = time.monotonic()

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|`[^\n]*"
    r"|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(.)",
    re.S,
)
ESCAPED, IDENTIFIER, SYMBOL = 1, 2, 4
SKIPPED = {"wire", "assign", "reg", "tri", "supply0", "supply1", "parameter", "localparam"}


def say(text):
    print(f"scan-shift: [{time.monotonic() - START:6.1f} s] {text}", flush=True)


def fail(text):
    print(f"scan-shift: FAIL {text}", flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def tcl_list(text):
    items = []
    size = len(text)
    i = 0
    while True:
        while i < size and text[i].isspace():
            i += 1
        if i >= size:
            return items
        if text[i] == "{":
            depth = 1
            j = i + 1
            while j < size and depth:
                if text[j] == "\\":
                    j += 2
                    continue
                if text[j] == "{":
                    depth += 1
                elif text[j] == "}":
                    depth -= 1
                j += 1
            if depth:
                raise ValueError("unbalanced braces")
            items.append(text[i + 1:j - 1])
            i = j
            continue
        quoted = text[i] == '"'
        if quoted:
            i += 1
        word = []
        while i < size and (text[i] != '"' if quoted else not text[i].isspace()):
            if text[i] == "\\" and i + 1 < size:
                i += 1
            word.append(text[i])
            i += 1
        if quoted:
            if i >= size:
                raise ValueError("unclosed quote")
            i += 1
        items.append("".join(word))


def read_chains(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        try:
            index, clock, length, names = tcl_list(line)
            index = int(index)
            length = int(length)
            names = [plain(name) for name in tcl_list(names)]
        except ValueError as error:
            fail(f"{path}:{number} cannot be parsed ({error})")
        if index in chains:
            fail(f"{path}:{number} repeats chain {index}")
        if len(names) != length:
            fail(f"{path}:{number} chain {index} gives length {length} but lists {len(names)} flops")
        chains[index] = (clock, names)
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def read_instance(tokens):
    name = plain(tokens[1][1])
    pins = {}
    i = 3
    while i < len(tokens) and tokens[i][1] != ")":
        if tokens[i][1] != "." or tokens[i + 2][1] != "(":
            raise ValueError(f"instance {name} has a connection that is not by name")
        pin = tokens[i + 1][1]
        depth = 0
        j = i + 3
        while depth or tokens[j][1] != ")":
            if tokens[j][1] in "({":
                depth += 1
            elif tokens[j][1] in ")}":
                depth -= 1
            j += 1
        pins[pin] = (tokens[i + 3][2], tokens[j - 1][3]) if j > i + 3 else None
        i = j + 1
        if tokens[i][1] == ",":
            i += 1
    return tokens[0][1], name, pins


def read_netlist(path):
    text = path.read_text()
    modules = {}
    ports = instances = None
    statement = []

    # Split the text into statements and keep instances and ports of every module
    for match in TOKEN.finditer(text):
        kind = match.lastindex
        if kind is None:
            continue
        value = match.group(kind)
        if kind == IDENTIFIER and value == "endmodule":
            statement = []
            continue
        if value != ";" or kind != SYMBOL:
            statement.append((kind, value, match.start(), match.end()))
            continue
        head = statement[0][1] if statement else ""
        if head == "module":
            ports = {}
            instances = {}
            modules[plain(statement[1][1])] = (ports, instances)
        elif head in ("input", "output", "inout"):
            width = 1
            names = statement[1:]
            if names and names[0][1] == "[":
                width = abs(int(names[1][1]) - int(names[3][1])) + 1
                names = names[5:]
            for name in names:
                if name[0] in (ESCAPED, IDENTIFIER):
                    ports[plain(name[1])] = width
        elif head not in SKIPPED and len(statement) > 2 and statement[2][1] == "(":
            cell, name, pins = read_instance(statement)
            if name in instances:
                raise ValueError(f"instance {name} appears twice")
            instances[name] = (cell, pins)
        statement = []
    return text, modules


def model_ports(path):
    ports = {}
    for name, body in re.findall(r"\bmodule\s+(\w+)\s*\(([^)]*)\)", path.read_text()):
        ports[name] = set(re.findall(r"(\w+)\s*(?:,|$)", body.strip()))
    return ports


def run(command, log, timeout):
    try:
        with open(log, "w") as output:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=timeout, cwd=ROOT).returncode
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s, see {log}")


parser = argparse.ArgumentParser(description="Shift a pseudo-random sequence through every scan chain.")
parser.add_argument("netlist", type=Path)
parser.add_argument("chains", type=Path)
parser.add_argument("--build", type=Path, default=ROOT / "build" / "scan-shift")
parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                    help="swap two SCD connections of this chain in a copy of the netlist and check the copy")
arguments = parser.parse_args()

# Check the tools and the inputs
for tool in ("yosys", "verilator", "make"):
    if not shutil.which(tool):
        fail(f"{tool} not found")
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set, so the kit Liberty cannot be found")
liberty = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
for path in (arguments.netlist, arguments.chains, liberty, *HAND_MODELS.values(),
             SUPPORT / "shift_top.sv", SUPPORT / "shift_main.cpp"):
    if not path.is_file():
        fail(f"{path} not found")
build = arguments.build.absolute()
build.mkdir(parents=True, exist_ok=True)

# Build the cell models from the kit Liberty
say(f"building cell models from {liberty.name}")
models = build / "cells.v"
status = run(["yosys", "-p", f"read_liberty -ignore_miss_func {liberty}; delete {' '.join(HAND_MODELS)}; "
              f"write_verilog -noattr {models}"], build / "models.log", 300)
if status != 0 or not models.is_file():
    fail(f"Yosys could not write the cell models, see {build / 'models.log'}")
cell_ports = model_ports(models)
for path in HAND_MODELS.values():
    cell_ports.update(model_ports(path))
scan_cells = {cell for cell, ports in cell_ports.items() if "SCD" in ports}
say(f"{len(cell_ports)} cell models, scan flops: {' '.join(sorted(scan_cells))}")

# Read the chains and the netlist
chains = read_chains(arguments.chains)
say(f"read {len(chains)} chains from {arguments.chains}")
try:
    text, modules = read_netlist(arguments.netlist)
except (ValueError, IndexError) as error:
    fail(f"{arguments.netlist} cannot be parsed ({error or 'unexpected end of statement'})")
if TOP not in modules:
    fail(f"{arguments.netlist} has no module {TOP}")
ports, instances = modules[TOP]
say(f"read {len(instances)} instances of {TOP} from {arguments.netlist}")

# Every cell needs a model
unknown = {}
for cell, _ in instances.values():
    if cell not in cell_ports:
        unknown[cell] = unknown.get(cell, 0) + 1
for cell, count in sorted(unknown.items()):
    say(f"no model for {cell}, {count} instances")
if unknown:
    fail(f"{len(unknown)} cell types of {arguments.netlist} have no model")

# The chains must hold exactly the scan flops of the netlist
bits = list(range(ports.get("scan_out", 0)))
if sorted(chains) != bits or ports.get("scan_in") != len(bits):
    fail(f"chains {sorted(chains)} do not match the {len(bits)} scan_in and scan_out bits")
scan_flops = {name for name, (cell, _) in instances.items() if cell in scan_cells}
position = {}
problems = []
for index, (_, names) in sorted(chains.items()):
    for name in names:
        if name in position:
            problems.append(f"{name} is in chain {position[name]} and again in chain {index}")
        elif name not in scan_flops:
            problems.append(f"{name} of chain {index} is not a scan flop of the netlist")
        position[name] = index
for name in sorted(scan_flops - set(position)):
    problems.append(f"scan flop {name} is in no chain")
for problem in problems[:20]:
    say(problem)
if problems:
    fail(f"the chain file and the netlist disagree on {len(problems)} scan flops")
say(f"the chains hold exactly the {len(scan_flops)} scan flops of the netlist")

# Swap the SCD connections of two neighbours in a copy of the netlist
netlist = arguments.netlist.absolute()
if arguments.break_chain is not None:
    if arguments.break_chain not in chains:
        fail(f"there is no chain {arguments.break_chain} to break")
    names = chains[arguments.break_chain][1]
    first, second = names[len(names) // 2], names[len(names) // 2 + 1]
    spans = [instances[name][1].get("SCD") for name in (first, second)]
    if None in spans:
        fail(f"{first} or {second} has no SCD connection to swap")
    (a_start, a_end), (b_start, b_end) = sorted(spans)
    # pad with a space, because an escaped name ends only at white space
    text = (text[:a_start] + text[b_start:b_end] + " " + text[a_end:b_start]
            + text[a_start:a_end] + " " + text[b_end:])
    netlist = build / "broken.v"
    netlist.write_text(text)
    say(f"wrote {netlist} with the SCD connections of {first} and {second} swapped")

# Compile the netlist with the shift top
# The clock tree leaves the outputs of its dummy loads unconnected, so PINMISSING is no error here.
# An input left off would read as an undriven net, which the random initial states cover.
say(f"compiling {netlist.name} with Verilator on {THREADS} threads")
objects = build / "obj"
shutil.rmtree(objects, ignore_errors=True)
log = build / "verilator.log"
status = run(["verilator", "--cc", "--exe", "--build", "-j", str(THREADS), "--top-module", "shift_top",
              "--Mdir", str(objects), "-o", "shift", "--x-assign", "unique", "--x-initial", "unique",
              "-Wno-PINMISSING",
              str(models), *map(str, HAND_MODELS.values()), str(netlist),
              str(SUPPORT / "shift_top.sv"), str(SUPPORT / "shift_main.cpp")], log, 1200)
if status != 0:
    messages = [line for line in log.read_text().splitlines() if line.startswith("%")]
    for line in messages[:10]:
        print(line)
    fail(f"Verilator stopped with code {status}, see {log}")

# Make one pseudo-random bit per chain and cycle
# The sequence covers the longest chain twice plus 64 bits, so that the initial contents of every
# chain have left and a full chain length of known bits is compared on every output.
lengths = {index: len(names) for index, (_, names) in chains.items()}
cycles = 2 * max(lengths.values()) + 64
generator = random.Random(STIMULUS_SEED)
words = [generator.getrandbits(len(chains)) for _ in range(cycles)]
stimulus = build / "stimulus.txt"
stimulus.write_text("".join(f"{word:x}\n" for word in words))

# Shift twice from different random initial states
# Verilator has no X, so each run fills every flop, latch and undriven net with random bits. A chain
# that depends on such a value then differs from the sequence in at least one run.
responses = {}
for seed in SEEDS:
    say(f"simulating {cycles} shift cycles from random initial state {seed}")
    response = build / f"response{seed}.txt"
    status = run([str(objects / "shift"), str(stimulus), str(response), "+verilator+rand+reset+2",
                  f"+verilator+seed+{seed}"], build / f"simulation{seed}.log", 300)
    if status != 0:
        fail(f"the simulation stopped with code {status}, see {build / f'simulation{seed}.log'}")
    responses[seed] = [int(line, 16) for line in response.read_text().split()]
    if len(responses[seed]) != cycles:
        fail(f"the simulation recorded {len(responses[seed])} of {cycles} cycles")

# Compare every scan_out with its scan_in delayed by the chain length
broken = 0
for index, (clock, names) in sorted(chains.items()):
    length = lengths[index]
    sent = [(word >> index) & 1 for word in words]
    bad = None
    for seed in SEEDS:
        seen = [(word >> index) & 1 for word in responses[seed]]
        cycle = next((t for t in range(length, cycles) if seen[t] != sent[t - length]), None)
        if cycle is not None:
            bad = (seed, cycle, seen)
            break
    if bad is None:
        say(f"chain {index} on {clock}, {length} flops: pass, {cycles - length} bits compared in each run")
        continue
    broken += 1
    seed, cycle, seen = bad
    latencies = [delay for delay in range(cycles - 64)
                 if all(seen[t] == sent[t - delay] for t in range(delay, cycles))]
    found = f"after {latencies[0]} cycles" if latencies else "at no latency"
    print(f"scan-shift: FAIL chain {index} on {clock}, {length} flops: first bad cycle {cycle} in run {seed} "
          f"(scan_out[{index}] is {seen[cycle]}, expected {sent[cycle - length]}), "
          f"the sequence comes out {found}", flush=True)

if broken:
    fail(f"{broken} of {len(chains)} chains do not shift")
say(f"PASS, {len(chains)} chains and {len(scan_flops)} scan flops shift {cycles} cycles in {len(SEEDS)} runs")
