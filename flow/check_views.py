#!/usr/bin/env python3
# Liberty views against sign-off's timing

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

TOLERANCE_NS = 0.005
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
TIMEOUT_S = 1800
KINDS = ("setup", "hold", "clock_to_output_late", "clock_to_output_early", "clock_tree_min", "clock_tree_max")

# The session that times the routed netlist as sign-off does, with every input driven from its own pin
MEASURE = r"""
set output [open $::env(FIGURES) w]
if {[catch {
    set_thread_count $::env(THREADS)
    set corner $::env(CORNER)
    define_corners $corner
    foreach lib $::env(LIBERTY) {
        read_liberty -corner $corner $lib
    }
    read_db $::env(DESIGN_INPUT)
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    write_sdc -no_timestamp -digits 6 $::env(FIGURES).sdc
    puts $output "worst max [sta::format_time [sta::worst_slack_cmd max] 5]"
    puts $output "worst min [sta::format_time [sta::worst_slack_cmd min] 5]"
    set means {}
    foreach clock [all_clocks] {
        dict set means [get_name $clock] [mean_clock_arrival $clock]
    }

    # Replace each input's driving cell by the slew that it gives at the pin
    set slews {}
    foreach port [all_inputs] {
        set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
        foreach edge {rise fall} {
            foreach side {min max} {
                dict set slews $port $edge $side [sta::time_sta_ui [$vertex slew $edge $side]]
            }
        }
    }
    dict for {port edges} $slews {
        sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
        dict for {edge sides} $edges {
            dict for {side slew} $sides {
                set_input_transition -$edge -$side $slew $port
            }
        }
    }
    foreach clock [all_clocks] {
        set name [get_name $clock]
        puts $output "mean $name [dict get $means $name] [mean_clock_arrival $clock]"
    }

    # Clock insertion delay, earliest and latest, over every register and macro clock pin
    foreach clock [all_clocks] {
        set source [get_full_name [lindex [$clock sources] 0]]
        foreach edge {rise fall} {
            set offset [sta::time_sta_ui [$clock time $edge]]
            set early {}
            set late {}
            foreach pin [all_registers -clock $clock -clock_pins] {
                lappend early [expr {[get_property $pin arrival_min_$edge] - $offset}]
                lappend late [expr {[get_property $pin arrival_max_$edge] - $offset}]
            }
            puts $output "figure clock_tree_min $source - $edge [tcl::mathfunc::min {*}$early]"
            puts $output "figure clock_tree_max $source - $edge [tcl::mathfunc::max {*}$late]"
        }
    }

    # Setup and hold at the inputs: data path from the pin, less the capture insertion delay, plus the margin
    foreach port [all_inputs] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach {side check} {max setup min hold} {
                foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1] {
                    set points [get_property $path_end points]
                    set path_delay [expr {[get_property [lindex $points end] arrival] \
                        - [get_property [lindex $points 0] arrival]}]
                    set insertion [sta::time_sta_ui [$path_end target_clk_delay]]
                    set margin [sta::time_sta_ui [$path_end margin]]
                    set clock_pin [get_full_name [lindex [[$path_end target_clk] sources] 0]]
                    if {$check eq "setup"} {
                        set figure [expr {$path_delay - $insertion + $margin}]
                    } else {
                        set figure [expr {$insertion - $path_delay + $margin}]
                    }
                    puts $output "figure $check $name $clock_pin $edge $figure"
                }
            }
        }
    }

    # Clock to output, from the launching clock's edge at its pin
    # Arrivals at a port count from the launching edge in the clock's own waveform, so they hold no cycle
    # offset, as long as one clock launches every path to the port.
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set pin [sta::get_port_pin_error port $port]
        foreach edge {rise fall} {
            set launching {}
            foreach path_end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1 \
                    -endpoint_path_count 20 -unique_paths_to_endpoint] {
                set start [get_property $path_end startpoint]
                if {[$start is_top_level_port]} {
                    error "$name has a path from the input [get_full_name $start]"
                }
                dict set launching [get_full_name [lindex [[get_property $path_end startpoint_clock] sources] 0]] 1
            }
            if {[dict size $launching] > 1} {
                error "$name is launched by [join [dict keys $launching] { and }]"
            }
            foreach clock_pin [dict keys $launching] {
                puts $output "figure clock_to_output_late $name $clock_pin $edge [get_property $pin arrival_max_$edge]"
                puts $output "figure clock_to_output_early $name $clock_pin $edge [get_property $pin arrival_min_$edge]"
            }
        }
    }
    puts $output end
} message]} {
    puts "Error: $message"
    close $output
    exit 1
}
close $output
"""


class CannotRun(Exception):
    pass


def progress(text):
    print(f"check_views: {text}", flush=True)


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{what} {path} is missing")
    return path


# Liberty
OPEN = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
CLOSE = re.compile(r"^\s*\}\s*$")
COMPLEX = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;\s*$")
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$')


def read_liberty(path):
    """Groups of the file as {kind, name, attributes, groups}; any other line stops the check."""
    root = {"kind": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if match := OPEN.match(line):
            group = {"kind": match[1], "name": match[2], "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif CLOSE.match(line):
            if len(stack) == 1:
                raise CannotRun(f"{path}:{number}: a closing brace without a group")
            stack.pop()
        elif match := COMPLEX.match(line):
            stack[-1]["attributes"][match[1]] = match[2].strip().strip('"')
        elif match := SIMPLE.match(line):
            stack[-1]["attributes"][match[1]] = match[2]
        else:
            raise CannotRun(f"{path}:{number}: unparsed line: {line.strip()}")
    if len(stack) != 1 or len(root["groups"]) != 1 or root["groups"][0]["kind"] != "library":
        raise CannotRun(f"{path}: not one complete library group")
    return root["groups"][0]


def numbers(text, where):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise CannotRun(f"{where}: unreadable numbers '{text}'") from None


def view_arcs(path, top):
    """{(kind, pin, related, edge): value}, with clock to output as (loads, delays)."""
    library = read_liberty(path)
    units = library["attributes"]
    if units.get("time_unit") != "1ns" or units.get("capacitive_load_unit", "").replace(" ", "") != "1,pF":
        raise CannotRun(f"{path}: time unit {units.get('time_unit')} and load unit "
                        f"{units.get('capacitive_load_unit')}, where 1ns and 1,pF are read")
    templates = {group["name"]: group["attributes"].get("index_1") for group in library["groups"]
                 if group["kind"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if [cell["name"] for cell in cells] != [top]:
        raise CannotRun(f"{path}: cells {[cell['name'] for cell in cells]}, where only {top} is read")
    pins = []
    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            pins.append(group)
        elif group["kind"] == "bus":
            pins += [member for member in group["groups"] if member["kind"] == "pin"]
    arcs = {}
    for pin in pins:
        for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
            where = f"{path}: pin {pin['name']}"
            kind = timing["attributes"].get("timing_type", "combinational")
            related = timing["attributes"].get("related_pin", "-")
            tables = {group["kind"]: group for group in timing["groups"]}
            if kind in ("setup_rising", "hold_rising"):
                for edge in ("rise", "fall"):
                    table = tables.get(f"{edge}_constraint")
                    if table is None or table["name"] != "scalar":
                        raise CannotRun(f"{where}: {kind} has no scalar {edge}_constraint")
                    [value] = numbers(table["attributes"]["values"], where)
                    arcs[(kind.split("_")[0], pin["name"], related, edge)] = value
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for edge in ("rise", "fall"):
                    table = tables.get(f"cell_{edge}")
                    if table is None or table["name"] != "scalar":
                        raise CannotRun(f"{where}: {kind} has no scalar cell_{edge}")
                    [value] = numbers(table["attributes"]["values"], where)
                    arcs[(f"clock_tree_{kind[:3]}", pin["name"], "-", edge)] = value
            elif kind == "rising_edge":
                for edge in ("rise", "fall"):
                    table = tables.get(f"cell_{edge}")
                    if table is None:
                        raise CannotRun(f"{where}: rising_edge has no cell_{edge}")
                    loads = numbers(table["attributes"].get("index_1") or templates.get(table["name"]) or "", where)
                    delays = numbers(table["attributes"]["values"], where)
                    if len(loads) != len(delays) or len(loads) < 2:
                        raise CannotRun(f"{where}: cell_{edge} has {len(loads)} loads and {len(delays)} delays")
                    arcs[("clock_to_output", pin["name"], related, edge)] = (loads, delays)
            else:
                raise CannotRun(f"{where}: a {kind} arc, which this check does not compare")
    return arcs


def at_load(table, load):
    loads, delays = table
    for low in range(len(loads) - 1):
        if load <= loads[low + 1] or low == len(loads) - 2:
            share = (load - loads[low]) / (loads[low + 1] - loads[low])
            return delays[low] + share * (delays[low + 1] - delays[low])


# Sign-off's run
def signoff_inputs(signoff, corner, database):
    """Libraries and functional constraints of sign-off's timing at the corner, and its parasitics."""
    report = json.loads(need(signoff / "report.json", "sign-off's report").read_text())
    digest = hashlib.sha256(need(database, "the database").read_bytes()).hexdigest()
    timed = [name for name, value in report.get("inputs", {}).items() if name.endswith(".odb") and value == digest]
    if not timed:
        raise CannotRun(f"{signoff} timed another database than {database}")
    script = need(signoff / "timing" / "func" / corner / "sta.tcl", "sign-off's timing script").read_text()
    fields = {}
    for name in ("libs", "sdc", "root"):
        match = re.search(rf'^set ::so::{name} (?:\[list ((?:"[^"]*" ?)*)\]|"([^"]*)")$', script, re.M)
        if not match:
            raise CannotRun(f"{signoff}/timing/func/{corner}/sta.tcl: no ::so::{name}")
        fields[name] = re.findall(r'"([^"]*)"', match[1]) if match[1] is not None else [match[2]]
    root = fields["root"][0].rstrip("/") + "/"
    if len(fields["sdc"]) != 1:
        raise CannotRun(f"sign-off reads {len(fields['sdc'])} files of func constraints, and this check one")
    sdc = fields["sdc"][0].removeprefix(root)
    libraries = [need(lib, "a library of sign-off's") for lib in fields["libs"]]
    spef = need(signoff / "parasitics" / f"{corner}.spef", "sign-off's parasitics")
    return libraries, need(sdc, "the func constraints"), spef


LINE = re.compile(r"^(?:worst (max|min) (\S+)|mean (\S+) (\S+) (\S+)|figure (\w+) (\S+) (\S+) (rise|fall) (\S+)|end)$")


def measure(corner, libraries, sdc, spef, database, out, threads):
    figures_file = out / f"signoff_{corner}.txt"
    log = out / f"signoff_{corner}.log"
    script = out / "measure.tcl"
    script.write_text(MEASURE)
    env = dict(os.environ, QT_QPA_PLATFORM="offscreen", CORNER=corner, LIBERTY=" ".join(map(str, libraries)),
               DESIGN_INPUT=str(database), SPEF=str(spef), SDC_FILE=str(sdc), FIGURES=str(figures_file),
               THREADS=str(threads))
    figures_file.unlink(missing_ok=True)
    progress(f"timing {database} at {corner} with {spef} (log {log})")
    try:
        with open(log, "w") as handle:
            run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], env=env,
                                 stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except FileNotFoundError:
        raise CannotRun("openroad is not on the path") from None
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the session at {corner} took over {TIMEOUT_S} s") from None
    if run.returncode != 0 or not figures_file.is_file():
        raise CannotRun(f"the session at {corner} failed with status {run.returncode}, see {log}")
    measured, means, worst, ended = {}, {}, {}, False
    for number, line in enumerate(figures_file.read_text().splitlines(), 1):
        match = LINE.match(line)
        if not match or ended:
            raise CannotRun(f"{figures_file}:{number}: unparsed line: {line}")
        if match[1]:
            worst[match[1]] = float(match[2])
        elif match[3]:
            means[match[3]] = (float(match[4]), float(match[5]))
        elif match[6]:
            if match[6] not in KINDS:
                raise CannotRun(f"{figures_file}:{number}: unknown figure {match[6]}")
            key = (match[6], match[7], match[8], match[9])
            value = float(match[10])
            worse = max if match[6] in ("setup", "hold", "clock_tree_max", "clock_to_output_late") else min
            measured[key] = worse(value, measured[key]) if key in measured else value
        else:
            ended = True
    if not ended:
        raise CannotRun(f"{figures_file} ends before its last line")
    return measured, means, worst, figures_file.with_name(figures_file.name + ".sdc")


def constraints(sdc):
    """Derates and output loads as the session wrote them back."""
    text = sdc.read_text()
    derates = {}
    for line in re.findall(r"^set_timing_derate .*$", text, re.M):
        words = line.split()[1:]
        side = [word[1:] for word in words if word in ("-early", "-late")]
        kinds = [word[1:] for word in words if word in ("-cell_delay", "-net_delay", "-cell_check")]
        if len(side) != 1 or len(words) != 2 + len(kinds):
            raise CannotRun(f"{sdc}: unread derate: {line}")
        for kind in kinds or ("cell_delay", "net_delay"):
            derates[side[0], kind] = float(words[-1])
    for side in ("early", "late"):
        cell, net = derates.get((side, "cell_delay")), derates.get((side, "net_delay"))
        if cell is None or cell != net:
            raise CannotRun(f"{sdc}: the {side} derates of cells and nets are not one figure")
    loads = {port: float(value) for value, port in
             re.findall(r"^set_load -pin_load (\S+) \[get_ports \{([^}]+)\}\]$", text, re.M)}
    return derates["early", "cell_delay"], derates["late", "cell_delay"], loads


def compare(arcs, measured, early, late, loads):
    """Rows of kind, pin, related, edge, view figure, sign-off figure and difference; None where one side has none."""
    expected = {}
    for (kind, pin, related, edge), value in arcs.items():
        if kind == "clock_to_output":
            if pin not in loads:
                raise CannotRun(f"the constraints set no load on {pin}")
            delay = at_load(value, loads[pin])
            expected[("clock_to_output_late", pin, related, edge)] = delay * late
            expected[("clock_to_output_early", pin, related, edge)] = delay * early
        elif kind == "clock_tree_min":
            expected[(kind, pin, related, edge)] = value * early
        elif kind == "clock_tree_max":
            expected[(kind, pin, related, edge)] = value * late
        else:
            expected[(kind, pin, related, edge)] = value
    rows = []
    for key in sorted(set(expected) | set(measured), key=lambda key: (KINDS.index(key[0]), key[1:])):
        view, signoff = expected.get(key), measured.get(key)
        difference = None if view is None or signoff is None else view - signoff
        rows.append((*key, view, signoff, difference))
    return rows


def show(value):
    return "none" if value is None else f"{value:.4f}"


def main():
    parser = argparse.ArgumentParser(description="Compare the Liberty views with sign-off's timing of the same database.")
    parser.add_argument("--views", required=True, type=Path, help="folder of TOP_CORNER.lib")
    parser.add_argument("--database", required=True, type=Path, help="the routed database of the views")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off's run folder of that database")
    parser.add_argument("--corners", default="slow typ fast", help="view corners to compare")
    parser.add_argument("--top", default="bragg_locator")
    parser.add_argument("--out", required=True, type=Path, help="folder for the sessions and the table")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    failed = 0
    summary = []
    details = ["corner\tfigure\tpin\trelated\tedge\tview_ns\tsignoff_ns\tdifference_ns"]
    try:
        for corner in args.corners.split():
            if corner not in CORNERS:
                raise CannotRun(f"unknown corner {corner}, not one of {' '.join(CORNERS)}")
            signoff_corner = CORNERS[corner]
            view = need(args.views / f"{args.top}_{corner}.lib", "the view")
            progress(f"reading {view}")
            arcs = view_arcs(view, args.top)
            libraries, sdc, spef = signoff_inputs(args.signoff, signoff_corner, args.database)
            measured, means, worst, written = measure(signoff_corner, libraries, sdc, spef, args.database,
                                                      args.out, args.threads)
            early, late, loads = constraints(written)
            progress(f"{signoff_corner}: worst slack {worst.get('max')} ns setup, {worst.get('min')} ns hold; "
                     f"derates {early} and {late}")
            for clock, (before, after) in sorted(means.items()):
                progress(f"{signoff_corner}: {clock} mean arrival {before:.4f} ns with the input driver, "
                         f"{after:.4f} ns from the pin")
            rows = compare(arcs, measured, early, late, loads)
            for kind in KINDS:
                mine = [row for row in rows if row[0] == kind]
                over = [row for row in mine if row[6] is None or abs(row[6]) > TOLERANCE_NS]
                known = [row for row in mine if row[6] is not None]
                worst_row = max(known, key=lambda row: abs(row[6]), default=None)
                summary.append((signoff_corner, kind, len(mine), worst_row, len(over)))
                failed += len(over)
                for row in over:
                    print(f"FAIL {row[1]} {kind} {row[3]} against {row[2]} at {signoff_corner}: view {show(row[4])}, "
                          f"sign-off {show(row[5])}, difference {show(row[6])} ns", flush=True)
            details += ["\t".join([signoff_corner, *row[:4], *(show(value) for value in row[4:])]) for row in rows]
    except CannotRun as error:
        print(f"check_views: cannot run: {error}", flush=True)
        return 2

    table = args.out / "check_views.tsv"
    table.write_text("\n".join(details) + "\n")
    header = ("Corner", "Figure", "Arcs", "Largest difference (ns)", "At", "Over")
    lines = [header] + [(corner, kind, str(count), show(row[6]) if row else "none",
                         f"{row[1]} {row[3]}" if row else "", str(over))
                         for corner, kind, count, row, over in summary]
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    for line in lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    progress(f"every arc in {table}")
    if failed:
        progress(f"FAIL, {failed} figures differ by more than {TOLERANCE_NS} ns or have no counterpart")
        return 1
    progress(f"pass, every figure within {TOLERANCE_NS} ns of sign-off's timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
