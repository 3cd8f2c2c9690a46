# Register count by unit

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import textwrap
import time

GRAPH_SCRIPT = "flow/rtl_registers.tcl"
TOP = "bragg_locator"
UNITS = ["u_ingest", "u_sobel", "u_vote_gen", "u_xbar"] + [f"u_bank[{bank}].u_acc" for bank in range(8)] + [
    "u_peak", "u_regs", "u_core_reset", "u_cfg_reset"]
RESET_ROW = "reset syncs"
RESET_UNITS = {"u_core_reset", "u_cfg_reset"}
MAXIMUM_LANES = 16
FLOP_NAME = re.compile(r"^(?P<base>.*)\$_[A-Z0-9_]+_$")
AUTO_NAME = re.compile(r"^_\d+_$")
BIT_INDEX = re.compile(r"^(?P<register>.*)\[(?P<index>\d+)\]$")

# Vote generator lane registers
# The lane of a bit is its array element, or its 6-bit field in the packed vote outputs.
LANE_RULES = [
    (re.compile(r"^u_vote_gen\.stage2_lane_(dx|dy)\[(\d+)\]\[\d+\]$"), lambda match: int(match.group(2))),
    (re.compile(r"^u_vote_gen\.(stage2_lane_live|vote_lane_valid)\[(\d+)\]$"), lambda match: int(match.group(2))),
    (re.compile(r"^u_vote_gen\.vote_lane_(row|col)\[(\d+)\]$"), lambda match: int(match.group(2)) // 6),
]

BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$buf", "$pos", "$_AND_", "$_OR_", "$_XOR_", "$_NOT_",
           "$_BUF_"}


def progress(message):
    print(f"[{time.strftime('%H:%M:%S')}] {message}", file=sys.stderr, flush=True)


def fail(message):
    print(f"register_count: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def unit_of(name):
    parts = name.split(".")
    if re.fullmatch(r"u_bank\[\d+\]", parts[0]) and len(parts) > 2:
        return ".".join(parts[:2])
    if parts[0] in UNITS and len(parts) > 1:
        return parts[0]
    return "top"


def lane_of(bit_name):
    for pattern, lane in LANE_RULES:
        match = pattern.match(bit_name)
        if match:
            return lane(match)
    return None


def row_of(bit_name, unit):
    lane = lane_of(bit_name)
    if unit == "u_vote_gen" and lane is not None:
        return f"u_vote_gen lane {lane}"
    if unit in RESET_UNITS:
        return RESET_ROW
    return unit


def bit_names(netnames):
    names = collections.defaultdict(list)
    for name, net in netnames.items():
        if name.startswith("$"):
            continue
        bits = net["bits"]
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        for position, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            if len(bits) == 1:
                names[bit].append(name)
            else:
                index = offset + (len(bits) - 1 - position if upto else position)
                names[bit].append(f"{name}[{index}]")
    return names


# Trace fanout reach by unit
# Each source bit gets a mask of the units and lanes whose register, clock gate, macro or port inputs it
# reaches through logic. Strongly connected components are found as in Tarjan's method, because a
# word-level cell maps all its inputs to all its outputs and can close a loop that the logic does not have.
def reach_masks(successors, direct, roots):
    index, low, partial, done = {}, {}, {}, {}
    stack = []
    counter = 0
    for root in roots:
        if root in index:
            continue
        index[root] = low[root] = counter
        counter += 1
        stack.append(root)
        partial[root] = direct.get(root, 0)
        work = [(root, iter(successors.get(root, ())))]
        while work:
            node, children = work[-1]
            descended = False
            for child in children:
                if child not in index:
                    index[child] = low[child] = counter
                    counter += 1
                    stack.append(child)
                    partial[child] = direct.get(child, 0)
                    work.append((child, iter(successors.get(child, ()))))
                    descended = True
                    break
                if child in done:
                    partial[node] |= done[child]
                elif index[child] < low[node]:
                    low[node] = index[child]
            if descended:
                continue
            work.pop()
            if low[node] == index[node]:
                members = []
                while True:
                    member = stack.pop()
                    members.append(member)
                    if member == node:
                        break
                mask = 0
                for member in members:
                    mask |= partial.pop(member)
                for member in members:
                    done[member] = mask
            if work:
                parent = work[-1][0]
                if node in done:
                    partial[parent] |= done[node]
                elif low[node] < low[parent]:
                    low[parent] = low[node]
    return done


class Graph:
    def __init__(self):
        self.successors = collections.defaultdict(list)
        self.direct = collections.defaultdict(int)
        self.virtual = 0

    def connect(self, inputs, outputs):
        inputs = [bit for bit in inputs if not isinstance(bit, str)]
        outputs = [bit for bit in outputs if not isinstance(bit, str)]
        if not inputs or not outputs:
            return
        if len(outputs) == 1:
            for bit in inputs:
                self.successors[bit].append(outputs[0])
            return
        self.virtual -= 1
        for bit in inputs:
            self.successors[bit].append(self.virtual)
        self.successors[self.virtual] = outputs

    def end(self, bits, mask):
        for bit in bits:
            if not isinstance(bit, str):
                self.direct[bit] |= mask


def run_yosys(design_input, graph_file, log_file, rtl_files):
    environment = dict(os.environ, DESIGN_INPUT=design_input, GRAPH_FILE=graph_file, RTL_FILES=rtl_files,
                       TMPDIR="/tmp")
    started = time.time()
    result = subprocess.run(["yosys", "-q", "-l", log_file, "-c", GRAPH_SCRIPT], env=environment,
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0 or not os.path.exists(graph_file):
        fail(f"yosys on {design_input} failed ({result.returncode}), see {log_file}: "
             f"{result.stderr.strip()[-300:]}")
    progress(f"yosys read {design_input} in {time.time() - started:.0f} s")
    with open(graph_file) as handle:
        design = json.load(handle)
    os.remove(graph_file)
    if TOP not in design["modules"]:
        fail(f"{graph_file} has no module {TOP}")
    return design["modules"][TOP]


def clock_pin(pin):
    return pin == "CLK" or pin.endswith("_CLK")


# Read the RTL registers and their fanout
def read_rtl(module, masks):
    cells = module["cells"]
    names = bit_names(module["netnames"])
    buffer_outputs = collections.defaultdict(list)
    for cell in cells.values():
        if cell["type"] == "$buf":
            for a, y in zip(cell["connections"]["A"], cell["connections"]["Y"]):
                buffer_outputs[a].append(y)

    registers = {}
    alias = {}
    memories = collections.defaultdict(dict)
    for cell_name, cell in cells.items():
        if cell["type"] != "$dff":
            continue
        path = re.sub(r"^\$(flatten|memory)\\", "", cell_name)
        path = re.sub(r"\$\d+$", "", path)
        path = path.replace("$driver$", "")
        unit = unit_of(path)
        word = BIT_INDEX.match(path)
        if cell_name.startswith("$memory") and word:
            memories[word.group("register")][int(word.group("index"))] = len(cell["connections"]["Q"])
        for bit in cell["connections"]["Q"]:
            aliases = set()
            pending = [bit]
            while pending:
                current = pending.pop()
                aliases.update(names.get(current, []))
                pending.extend(buffer_outputs.get(current, []))
            own = sorted(name for name in aliases if BIT_INDEX.sub(r"\g<register>", name) == path or name == path)
            local = sorted(name for name in aliases if unit_of(name) == unit)
            canonical = (own or local or sorted(aliases) or [f"{path}?{bit}"])[0]
            registers[canonical] = {"bit": bit, "unit": unit, "row": row_of(canonical, unit)}
            for name in aliases:
                alias[name] = canonical

    graph = Graph()
    for cell_name, cell in cells.items():
        kind = cell["type"]
        connections = cell["connections"]
        if kind in ("$dff", "$scopeinfo"):
            continue
        if not kind.startswith("$"):
            mask = masks[row_of(cell_name, unit_of(cell_name))]
            directions = cell["port_directions"]
            for pin, bits in connections.items():
                if directions[pin] == "input" and not clock_pin(pin):
                    graph.end(bits, mask)
            continue
        directions = cell["port_directions"]
        inputs = {pin: bits for pin, bits in connections.items() if directions[pin] == "input"}
        outputs = [bit for pin, bits in connections.items() if directions[pin] == "output" for bit in bits]
        if kind in BITWISE and all(len(bits) == len(outputs) for bits in inputs.values()):
            for position, y in enumerate(outputs):
                graph.connect([bits[position] for bits in inputs.values()], [y])
        elif kind in ("$mux", "$pmux"):
            width = len(outputs)
            select = inputs["S"]
            data = inputs["A"] + inputs["B"]
            for position, y in enumerate(outputs):
                graph.connect(data[position::width], [y])
            graph.connect(select, outputs)
        else:
            graph.connect([bit for bits in inputs.values() for bit in bits], outputs)

    # End each register's D input at its own unit or lane
    by_bit = {register["bit"]: register for register in registers.values()}
    for cell in cells.values():
        if cell["type"] == "$dff":
            for d, q in zip(cell["connections"]["D"], cell["connections"]["Q"]):
                graph.end([d], masks[by_bit[q]["row"]])
    for port in module["ports"].values():
        if port["direction"] == "output":
            graph.end(port["bits"], masks["ports"])
    return registers, alias, memories, graph


# Name the RTL bits of a widened memory
# Synthesis joins k consecutive words of a memory into one word k times as wide, so that netlist bit
# [w][b] is bit w * k * width + b of the memory as written. The smallest k that gives the netlist's word
# count and holds its highest bit is taken.
def widened_names(memory, words, seen):
    width = set(words.values())
    if len(width) != 1 or sorted(words) != list(range(len(words))):
        return {}
    width = width.pop()
    netlist_words = max(word for word, bit in seen) + 1
    highest = max(bit for word, bit in seen)
    if highest < width and width > 1:
        return {}
    for factor in range(2, len(words) + 1):
        if -(-len(words) // factor) == netlist_words and factor * width > highest:
            names = {}
            for word, bit in seen:
                position = word * factor * width + bit
                names[word, bit] = f"{memory}[{position // width}]" + (f"[{position % width}]" if width > 1 else "")
            return names
    return {}


# Read the netlist flops and their fanout
def read_netlist(module, masks, alias, registers, memories):
    cells = module["cells"]
    graph = Graph()
    found = {}
    clocked_cells = []
    for cell_name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {cell_name} of type {cell['type']} has no pin directions")
        connections = cell["connections"]
        inputs = {pin: bits for pin, bits in connections.items() if directions[pin] == "input"}
        outputs = [bit for pin, bits in connections.items() if directions[pin] == "output" for bit in bits]
        if any(clock_pin(pin) for pin in inputs):
            clocked_cells.append((cell_name, inputs, "Q" in connections))
            if "Q" in connections:
                match = FLOP_NAME.match(cell_name)
                found[cell_name] = {"base": match.group("base") if match else cell_name, "q": connections["Q"][0]}
        else:
            graph.connect([bit for bits in inputs.values() for bit in bits], outputs)

    # Translate the bits of widened memories
    seen = collections.defaultdict(set)
    for flop in found.values():
        match = re.match(r"^(?P<memory>.+)\[(?P<word>\d+)\]\[(?P<bit>\d+)\]$", flop["base"])
        if match and match.group("memory") in memories:
            seen[match.group("memory")].add((int(match.group("word")), int(match.group("bit"))))
    translated = {}
    for memory, bits in seen.items():
        for (word, bit), name in widened_names(memory, memories[memory], bits).items():
            translated[f"{memory}[{word}][{bit}]"] = name
    widened = sorted(memory for memory in seen if any(name.startswith(memory + "[") for name in translated))

    # Place each flop in the unit and lane of its register
    flops = {}
    for cell_name, flop in found.items():
        base = flop["base"]
        canonical = alias.get(translated.get(base, base))
        if canonical is not None:
            unit = registers[canonical]["unit"]
            row = registers[canonical]["row"]
        elif AUTO_NAME.match(cell_name):
            unit = row = "unnamed"
        else:
            unit = unit_of(base)
            row = row_of(base, unit)
        flops[cell_name] = dict(flop, canonical=canonical, unit=unit, row=row)
    for cell_name, inputs, is_flop in clocked_cells:
        mask = masks.get(flops[cell_name]["row"] if is_flop else row_of(cell_name, unit_of(cell_name)),
                         masks["top"])
        for pin, bits in inputs.items():
            if not clock_pin(pin):
                graph.end(bits, mask)
    for port in module["ports"].values():
        if port["direction"] == "output":
            graph.end(port["bits"], masks["ports"])
    return flops, widened, graph


def unit_list(mask, names):
    return ", ".join(name for position, name in enumerate(names) if mask >> position & 1)


def compress(indices):
    indices = sorted(indices)
    spans = []
    start = previous = indices[0]
    for index in indices[1:] + [None]:
        if index is not None and index == previous + 1:
            previous = index
            continue
        spans.append(f"{start}" if start == previous else f"{start}:{previous}")
        if index is not None:
            start = previous = index
    return ",".join(spans)


def local_name(name, unit):
    return name[len(unit) + 1:] if name.startswith(unit + ".") else name


def report(label, netlist, registers, rtl_reach, flops, netlist_reach, widened, rows, reach_names, masks, output):
    lines = []
    write = lines.append
    present = {flop["canonical"] for flop in flops.values() if flop["canonical"]}
    missing = [name for name in registers if name not in present]
    unmatched = [name for name, flop in flops.items() if flop["canonical"] is None]
    kept_units = collections.defaultdict(set)
    for flop in flops.values():
        if flop["canonical"]:
            kept_units[local_name(flop["canonical"], flop["unit"])].add(flop["unit"])
    missing_by_local = collections.defaultdict(list)
    for name in missing:
        if rtl_reach.get(registers[name]["bit"], 0):
            missing_by_local[local_name(name, registers[name]["unit"])].append(name)

    # Find the flops that serve another unit or lane
    # A flop counts as merged when its fanout reaches a unit or lane that its RTL register never reaches.
    # A merged chain of pipeline registers shows this only at its ends, so a flop whose same-named bits are
    # missing in other units is listed too, by name.
    merged = []
    for name, flop in sorted(flops.items()):
        if flop["canonical"] is None:
            continue
        rtl_mask = rtl_reach.get(registers[flop["canonical"]]["bit"], 0)
        extra = netlist_reach.get(flop["q"], 0) & ~rtl_mask & ~masks[flop["row"]] & ~masks["unnamed"]
        absorbed = sorted(other for other in missing_by_local.get(local_name(flop["canonical"], flop["unit"]), [])
                          if registers[other]["unit"] != flop["unit"])
        if extra or absorbed:
            merged.append((name, flop, extra, absorbed))

    write(f"Register count of {netlist} ({label}) against the RTL")
    write("")
    note = ("RTL bits are counted after elaboration, proc, flatten and memory mapping. Only opt_expr and "
            "opt_clean ran, so no register is merged and constant registers are kept. opt_clean removed the "
            "registers that drive no named net, and those whose named nets have no load stay in the count. "
            "Netlist flops are matched to RTL bits by the name of the net that each flop drives, through every "
            "alias of that net in the flat RTL. Memories that synthesis widened have their bits matched by "
            f"position: {', '.join(widened) or 'none'}.")
    lines.extend(textwrap.wrap(note, 100))
    write("")

    # Count by unit
    rtl_count = collections.Counter(register["row"] for register in registers.values())
    flop_count = collections.Counter(flop["row"] for flop in flops.values())
    missing_count = collections.Counter(registers[name]["row"] for name in missing)
    unmatched_count = collections.Counter(flops[name]["row"] for name in unmatched)
    merged_count = collections.Counter(flop["row"] for name, flop, extra, absorbed in merged)
    header = f"{'Unit':<22} {'RTL bits':>9} {'Netlist flops':>14} {'Difference':>11} {'Missing':>8} " \
             f"{'Unmatched':>10} {'Merged':>7}"
    write(header)
    write("-" * len(header))
    table_rows = [row for row in rows if row != "unnamed" or flop_count[row]]
    table_rows += sorted(set(flop_count) - set(table_rows))
    totals = [0, 0, 0, 0, 0]
    for row in table_rows:
        values = [rtl_count[row], flop_count[row], missing_count[row], unmatched_count[row], merged_count[row]]
        totals = [total + value for total, value in zip(totals, values)]
        write(f"{row:<22} {values[0]:>9} {values[1]:>14} {values[1] - values[0]:>+11} {values[2]:>8} "
              f"{values[3]:>10} {values[4]:>7}")
    write("-" * len(header))
    write(f"{'total':<22} {totals[0]:>9} {totals[1]:>14} {totals[1] - totals[0]:>+11} {totals[2]:>8} "
          f"{totals[3]:>10} {totals[4]:>7}")
    write("")
    write("Missing counts RTL bits with no flop of their name. Unmatched counts flops whose name is no RTL")
    write("register bit, placed by the prefix of their name, and unnamed flops drive only internal nets.")
    write("Merged counts flops that serve another unit or lane, as listed below.")
    write("")

    # List the merged registers
    write(f"Flops serving another unit or lane: {len(merged)}")
    for name, flop, extra, absorbed in merged:
        write(f"  {name}  ({flop['row']})")
        if extra:
            write(f"    fanout also reaches {unit_list(extra, reach_names)}")
        if absorbed:
            write(f"    in place of {', '.join(absorbed)}")
    write("")

    # List the missing registers by unit
    write(f"RTL register bits missing from the netlist: {len(missing)}")
    grouped = collections.defaultdict(lambda: collections.defaultdict(list))
    for name in missing:
        register = registers[name]
        match = BIT_INDEX.match(name)
        base, index = (match.group("register"), int(match.group("index"))) if match else (name, None)
        if not rtl_reach.get(register["bit"], 0):
            reason = "no load in the RTL"
        else:
            others = sorted(kept_units.get(local_name(name, register["unit"]), set()) - {register["unit"]})
            reason = f"merged, same bit kept in {', '.join(others)}" if others \
                else "removed, or merged within its unit"
        grouped[register["row"]][(base, reason)].append(index)
    for row in table_rows:
        if row not in grouped:
            continue
        write(f"  {row}: {missing_count[row]} bits")
        for (base, reason), indices in sorted(grouped[row].items()):
            bits = [index for index in indices if index is not None]
            span = f"[{compress(bits)}]" if bits else ""
            write(f"    {base}{span}  {len(indices)} bits, {reason}")
    write("")

    write(f"Netlist flops matching no RTL register bit: {len(unmatched)}")
    for name in sorted(unmatched):
        reach = unit_list(netlist_reach.get(flops[name]["q"], 0), reach_names) or "nothing"
        write(f"  {name}  ({flops[name]['row']}, fanout reaches {reach})")
    text = "\n".join(lines) + "\n"
    with open(output, "w") as handle:
        handle.write(text)
    print(text, end="")
    return missing, merged, unmatched


def main():
    parser = argparse.ArgumentParser(description="Count the register bits of each unit in the RTL and in netlists.")
    parser.add_argument("--netlist", action="append", required=True, metavar="LABEL=PATH",
                        help="a synthesized netlist and the label of its report")
    parser.add_argument("--out-dir", default="build/analysis")
    arguments = parser.parse_args()

    # Check the inputs before the long steps
    netlists = []
    for entry in arguments.netlist:
        label, separator, path = entry.partition("=")
        if not separator or not label or not path:
            fail(f"--netlist wants LABEL=PATH, got '{entry}'")
        if not os.path.isfile(path):
            fail(f"netlist {path} not found")
        netlists.append((label, path))
    os.makedirs(arguments.out_dir, exist_ok=True)
    with open("design.json") as handle:
        rtl_files = " ".join(json.load(handle)["files"])

    # Elaborate the RTL and trace its fanout
    progress("elaborating the RTL")
    module = run_yosys("rtl", os.path.join(arguments.out_dir, "rtl_graph.json"),
                       os.path.join(arguments.out_dir, "rtl_graph.log"), rtl_files)
    rows = []
    for unit in UNITS:
        if unit in RESET_UNITS:
            if RESET_ROW not in rows:
                rows.append(RESET_ROW)
            continue
        rows.append(unit)
        if unit == "u_vote_gen":
            rows += [f"u_vote_gen lane {lane}" for lane in range(MAXIMUM_LANES)]
    rows += ["top", "unnamed"]
    reach_names = rows + ["ports"]
    masks = {name: 1 << position for position, name in enumerate(reach_names)}
    registers, alias, memories, rtl_graph = read_rtl(module, masks)
    del module
    if not registers:
        fail("the RTL holds no register")
    lanes = sorted({lane_of(name) for name in registers if lane_of(name) is not None})
    if not lanes or lanes != list(range(len(lanes))) or len(lanes) > MAXIMUM_LANES:
        fail(f"vote generator lanes not recognized in the RTL: {lanes}")
    for pattern, lane in LANE_RULES:
        if not any(pattern.match(name) for name in registers):
            fail(f"no RTL register matches the lane rule {pattern.pattern}")
    progress(f"RTL: {len(registers)} register bits, {len(lanes)} vote lanes")
    rows = [row for row in rows if not row.startswith("u_vote_gen lane ") or int(row.split()[-1]) < len(lanes)]
    rtl_reach = reach_masks(rtl_graph.successors, rtl_graph.direct,
                            [register["bit"] for register in registers.values()])
    del rtl_graph
    progress("RTL fanout traced")

    # Compare each netlist with the RTL
    for label, path in netlists:
        progress(f"reading {path}")
        module = run_yosys(path, os.path.join(arguments.out_dir, f"netlist_{label}.json"),
                           os.path.join(arguments.out_dir, f"netlist_{label}.log"), rtl_files)
        flops, widened, netlist_graph = read_netlist(module, masks, alias, registers, memories)
        progress(f"{label}: widened memories {', '.join(widened) or 'none'}")
        del module
        if not flops:
            fail(f"{path} holds no flop")
        matched = sum(1 for flop in flops.values() if flop["canonical"])
        if matched < 0.9 * len(flops):
            fail(f"only {matched} of {len(flops)} flops of {path} match an RTL register by name, so the "
                 f"netlist does not name its flops after their registers")
        progress(f"{label}: {len(flops)} flops")
        netlist_reach = reach_masks(netlist_graph.successors, netlist_graph.direct,
                                    [flop["q"] for flop in flops.values()])
        del netlist_graph
        progress(f"{label}: fanout traced")
        output = os.path.join(arguments.out_dir, f"registers_{label}.txt")
        missing, merged, unmatched = report(label, path, registers, rtl_reach, flops, netlist_reach, widened,
                                            rows, reach_names, masks, output)
        progress(f"{label}: {len(missing)} missing, {len(merged)} merged, {len(unmatched)} unmatched, "
                 f"written to {output}")

        # Write the unit of each named flop for the net reports
        unit_map = os.path.join(arguments.out_dir, f"flop_units_{label}.txt")
        with open(unit_map, "w") as handle:
            for name, flop in sorted(flops.items()):
                if flop["unit"] != "unnamed":
                    handle.write(f"{name} {flop['unit']}\n")
        progress(f"{label}: flop units written to {unit_map}")


if __name__ == "__main__":
    main()
