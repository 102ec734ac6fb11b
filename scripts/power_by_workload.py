#!/usr/bin/env python3
"""Power, RAM enables and clock gating by workload on the final netlist."""

import argparse
import re
import sys
from pathlib import Path

IDLE_LIMIT = 0.12
PASSTHROUGH_LIMIT = 0.40
GATED_LIMIT = 0.90
ANNOTATED_MIN = 0.95
RAM_COUNT = 14
CLOCK_GATE = "sg13g2_slgcp_1"
SPARE_PREFIX = "spare_"

# Limits on standard-cell power by run, as a share of the workload's
LIMITS = {"idle": IDLE_LIMIT, "stopping": IDLE_LIMIT,
          "passthrough": PASSTHROUGH_LIMIT, "passthrough_next": PASSTHROUGH_LIMIT}

# Each pass-through run passes one frame, so the other frame's six RAMs
# must stay off.
PASSTHROUGH_OFF = {"passthrough": "u_next_ram_", "passthrough_next": "u_prev_ram_"}


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# Liberty
# Only what the gating trace needs: pin directions, clock pins and which
# cells hold a flip-flop.
def read_liberty(paths):
    cells = {}
    group_open = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        stack = []
        cell = None
        pin = None
        for line in Path(path).read_text().splitlines():
            opened = group_open.match(line)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, {"pins": {}, "clocks": set(), "flop": False})
                elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin = name
                    cell["pins"].setdefault(pin, "input")
                elif kind == "ff" and cell is not None:
                    cell["flop"] = True
                if line.count("}") >= line.count("{"):
                    stack.pop()
                continue
            found = attribute.match(line)
            if found and cell is not None:
                key, value = found.groups()
                if key == "direction" and pin is not None and len(stack) == 3:
                    cell["pins"][pin] = value.strip()
                elif key == "clock" and value.strip() == "true" and pin is not None:
                    cell["clocks"].add(pin)
            for _ in range(line.count("}") - line.count("{")):
                if stack:
                    kind = stack.pop()
                    if kind in ("pin", "bus"):
                        pin = None
                    if kind == "cell":
                        cell = None
    if not cells:
        fail("no cells in the Liberty files")
    return cells


# Netlist
# A flat netlist as the router writes it: one module, one instance per
# statement, scalar nets on every clock pin.
def read_netlist(path):
    text = Path(path).read_text()
    body = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if body is None:
        fail(f"{path}: no module")
    instances = {}
    ports = set()
    name = r"(\\\S+ |[A-Za-z_][\w$]*)"
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+" + name + r"\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+ |[^()]*?)\s*\)", re.S)
    for statement in body.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            ports.update(n.strip() for n in re.sub(r"\[[^\]]*\]", "", statement.split(None, 1)[1]).split(","))
            continue
        if keyword == "wire":
            continue
        found = instance.match(statement)
        if found is None:
            fail(f"{path}: cannot read the statement '{statement[:80]}'")
        cell, label, pins = found.groups()
        instances[label.strip().lstrip("\\")] = (
            cell, {pin: net.strip() for pin, net in connection.findall(pins)})
    return instances, ports


def bypass_gates(netlist, gates, out):
    text = Path(netlist).read_text()
    for gate in gates:
        pattern = re.compile(CLOCK_GATE + r"\s+\\?" + re.escape(gate) + r"\s+\((.*?)\);", re.S)
        found = pattern.search(text)
        if found is None:
            fail(f"no clock gate {gate} in {netlist}")
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+ |[^()]*?)\s*\)", found.group(1)))
        buffer = f"sg13g2_buf_1 \\{gate} (.A({pins['CLK']}),\n    .X({pins['GCLK']}));"
        text = text[:found.start()] + buffer + text[found.end():]
    Path(out).write_text(text)
    print(f"{len(gates)} clock gates bypassed in {out}")


def tie_clocks(netlist, flops, out):
    text = Path(netlist).read_text()
    for index, flop in enumerate(flops):
        if flop.startswith(SPARE_PREFIX):
            fail(f"{flop} is a spare flop, whose clock is tied by design")
        pattern = re.compile(r"^\s*\w+\s+\\?" + re.escape(flop) + r"\s+\((.*?)\);", re.S | re.M)
        found = pattern.search(text)
        if found is None or ".CLK(" not in found.group(1):
            fail(f"no flop {flop} with a CLK pin in {netlist}")
        net = f"tied_clock_{index}"
        statement = re.sub(r"\.CLK\s*\(\s*(\\\S+ |[^()]*?)\s*\)", f".CLK({net})", found.group(0), count=1)
        tie = f"\n sg13g2_tielo tied_clock_tie_{index} (.L_LO({net}));"
        text = text[:found.start()] + f" wire {net};\n" + statement + tie + text[found.end():]
    Path(out).write_text(text)
    print(f"the clocks of {len(flops)} flops tied low in {out}")


def gating(netlist, liberty):
    cells = read_liberty(liberty)
    instances, ports = read_netlist(netlist)
    drivers = {}
    for label, (cell, pins) in instances.items():
        if cell not in cells:
            fail(f"cell {cell} of {label} is in no Liberty file")
        for pin, net in pins.items():
            if cells[cell]["pins"].get(pin) == "output" and net:
                drivers[net] = (label, pin)

    flops = gated = spares = 0
    roots = {}
    for label, (cell, pins) in sorted(instances.items()):
        if not cells[cell]["flop"]:
            continue
        spare = label.startswith(SPARE_PREFIX)
        clock_pins = sorted(cells[cell]["clocks"])
        if len(clock_pins) != 1:
            fail(f"flop {label} ({cell}) has clock pins {clock_pins}")
        net = pins.get(clock_pins[0], "")
        behind_gate = False
        seen = set()
        while True:
            if net in seen:
                fail(f"the clock of {label} runs in a loop at {net}")
            seen.add(net)
            if net not in drivers:
                if re.sub(r"\[\d+\]$", "", net) not in ports:
                    fail(f"the clock of {label} is undriven at {net}")
                root = net
                break
            source, _ = drivers[net]
            source_cell, source_pins = instances[source]
            inputs = [pin for pin, direction in cells[source_cell]["pins"].items() if direction == "input"]
            if source_cell == CLOCK_GATE:
                behind_gate = True
                root = source
                break
            # Spare flops wait with the clock tied low. Any other flop on a
            # tie cell is a fault.
            if source_cell.startswith("sg13g2_tie"):
                if not spare:
                    fail(f"the clock of {label} is tied at {source} ({source_cell}), and only spare flops may have a tied clock")
                root = source
                break
            if cells[source_cell]["flop"] or source_cell.startswith("sg13g2_IOPad"):
                root = source
                break
            # The clock muxes take the scan clock on A1 only while test_mode
            # is high, so the functional clock is followed through A0.
            if source_cell.startswith("sg13g2_mux2"):
                net = source_pins["A0"]
                continue
            if len(inputs) != 1:
                fail(f"the clock of {label} passes {source} ({source_cell}), which the trace does not know")
            net = source_pins[inputs[0]]
        flops += 1
        if spare:
            spares += 1
            continue
        gated += behind_gate
        roots[(root, behind_gate)] = roots.get((root, behind_gate), 0) + 1
    if flops == spares:
        fail(f"{netlist}: no flip-flops apart from spares")
    return flops, gated, spares, roots


def gated_shares(flops, gated, spares):
    # Spare flops counted as ungated, and left out
    return gated / flops, gated / (flops - spares)


def command_gating(arguments):
    netlist = arguments.netlist
    if arguments.bypass:
        gates = Path(arguments.bypass).read_text().split()
        if not gates:
            fail(f"{arguments.bypass} names no clock gate")
        netlist = Path(arguments.out).with_name("mci_chip_bypass.v")
        bypass_gates(arguments.netlist, gates, netlist)
    if arguments.tie_clock:
        tied = Path(arguments.tie_clock).read_text().split()
        if not tied:
            fail(f"{arguments.tie_clock} names no flop")
        netlist = Path(arguments.out).with_name("mci_chip_tied.v")
        tie_clocks(arguments.netlist, tied, netlist)
    flops, gated, spares, roots = gating(netlist, arguments.liberty)
    share, share_without_spares = gated_shares(flops, gated, spares)

    # Table for the report
    lines = [f"flops\t{flops}", f"gated\t{gated}", f"spare\t{spares}",
             f"share\tspares ungated\t{100 * share:.1f}",
             f"share\twithout spares\t{100 * share_without_spares:.1f}"]
    for (root, behind_gate), count in sorted(roots.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"{'gate' if behind_gate else 'ungated'}\t{root}\t{count}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    print(f"Gated flops: {gated} of {flops} ({100 * share:.1f}%), limit {100 * GATED_LIMIT:.0f}%")
    print(f"Gated flops without spares: {gated} of {flops - spares} ({100 * share_without_spares:.1f}%), "
          f"limit {100 * GATED_LIMIT:.0f}%")
    if spares:
        print(f"  {spares} spare flops, counted as ungated in the first share")
    for (root, behind_gate), count in sorted(roots.items()):
        if not behind_gate:
            print(f"  {count} flops clocked from {root} without a gate")
    if arguments.check and (share < GATED_LIMIT or share_without_spares < GATED_LIMIT):
        print("POWER FAIL gated-flop share below the limit")
        return 1
    return 0


# Activity window
SAIF_FRAME = re.compile(r"^(//.*|\s*\((SAIFILE|NET)|\((SAIFVERSION|DIRECTION|DIVIDER|TIMESCALE) .*\)|\s*\(INSTANCE \S+|\s*\)|)$")
SAIF_ENTRY = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")


def figures(log):
    values = {}
    lines = Path(log).read_text().splitlines()
    for line in lines:
        found = re.match(r"^FIGURE (\w+) (-?\d+)$", line)
        if found:
            if found.group(1) in values:
                fail(f"{log}: FIGURE {found.group(1)} is printed twice")
            values[found.group(1)] = int(found.group(2))
    return values, lines


def saif_duration_ps(lines, path):
    scale = {"1ps": 1, "1ns": 1000, "1fs": 0.001}
    timescale = next((line for line in lines[:20] if line.startswith("(TIMESCALE")), None)
    duration = next((line for line in lines[:20] if line.startswith("(DURATION")), None)
    if timescale is None or duration is None:
        fail(f"{path}: no TIMESCALE or DURATION")
    unit = timescale.split()[1].rstrip(")")
    if unit not in scale:
        fail(f"{path}: unknown TIMESCALE {unit}")
    return int(duration.split()[1].rstrip(")")) * scale[unit], scale[unit]


def command_window(arguments):
    run = arguments.run
    start_values, _ = figures(arguments.start_log)
    end_values, end_lines = figures(arguments.end_log)
    start_key, end_key = f"{run}_start_ns", f"{run}_end_ns"
    for key, values, log in ((start_key, start_values, arguments.start_log),
                             (start_key, end_values, arguments.end_log),
                             (end_key, end_values, arguments.end_log)):
        if key not in values:
            fail(f"{log}: no FIGURE {key}")
    start_ns, end_ns = end_values[start_key], end_values[end_key]
    if start_values[start_key] != start_ns:
        fail(f"the two runs of {run} disagree on the window start ({start_values[start_key]} and {start_ns} ns)")
    if not end_ns > start_ns:
        fail(f"{run}: window from {start_ns} to {end_ns} ns")
    verdicts = [line.strip() for line in end_lines if line.startswith("BENCH ")]
    if verdicts != ["BENCH PASS"]:
        fail(f"{arguments.end_log}: the testbench did not pass on the netlist ({verdicts or 'no verdict'})")

    before = Path(arguments.before).read_text().splitlines()
    until = Path(arguments.until).read_text().splitlines()
    before_ps, unit_ps = saif_duration_ps(before, arguments.before)
    until_ps, _ = saif_duration_ps(until, arguments.until)
    if before_ps != start_ns * 1000 or until_ps != end_ns * 1000:
        fail(f"{run}: the activity runs end at {before_ps} and {until_ps} ps, the window is {start_ns} to {end_ns} ns")
    if len(before) != len(until):
        fail(f"{run}: the two activity files hold different signals")

    window = []
    for first, last in zip(before, until):
        a, b = SAIF_ENTRY.match(first), SAIF_ENTRY.match(last)
        if a is None and b is None:
            if last.startswith("(DURATION"):
                last = f"(DURATION {round((end_ns - start_ns) * 1000 / unit_ps)})"
            elif last.startswith("(PROGRAM_NAME"):
                window.append(f"(DESIGN \"mci_tb test={run}\")")
            elif not SAIF_FRAME.match(last):
                fail(f"{arguments.until}: cannot read '{last.strip()}'")
            window.append(last)
            continue
        if a is None or b is None or a.group(2) != b.group(2):
            fail(f"{run}: the activity files differ at '{first.strip()}' and '{last.strip()}'")
        counts = [int(b.group(i)) - int(a.group(i)) for i in range(3, 9)]
        if min(counts) < 0:
            fail(f"{run}: activity of {a.group(2)} falls between the two runs")
        window.append("%s(%s (T0 %d) (T1 %d) (TZ %d) (TX %d) (TB %d) (TC %d))" % (a.group(1), a.group(2), *counts))
    Path(arguments.out).write_text("\n".join(window) + "\n")
    print(f"{run}: window {start_ns} to {end_ns} ns, {len(window)} lines of activity")
    return 0


# Report
def read_table(path):
    if not Path(path).is_file():
        fail(f"missing {path}")
    rows = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) < 2:
            fail(f"{path}:{number}: cannot read '{line}'")
        rows.setdefault(fields[0], []).append(fields[1:])
    return rows


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if value != value:
        fail(f"{where}: not a number")
    return value


def window_of(path, run):
    with open(path) as saif:
        header = [next(saif, "") for _ in range(12)]
    duration_ps, _ = saif_duration_ps(header, path)
    if f'(DESIGN "mci_tb test={run}")\n' not in header:
        fail(f"{path} is not the activity of run {run}")
    return duration_ps / 1000.0


def ram_instance(path):
    found = re.match(r"^TOP\.mci_tb\.dut\.(.+)\.u_enable_monitor$", path)
    if found is None:
        fail(f"RAM monitor {path} is not inside the chip")
    return found.group(1)


def command_report(arguments):
    folder = Path(arguments.dir)
    runs = arguments.runs
    for run in ["workload"] + sorted(LIMITS):
        if run not in runs:
            fail(f"the {run} run is missing, so its figures cannot be judged")
    period_ns = arguments.period_ns
    misses = []

    gating_rows = read_table(folder / "gating.tsv")
    for key in ("flops", "gated", "spare"):
        if key not in gating_rows:
            fail(f"gating.tsv has no {key}")
    flops = int(gating_rows["flops"][0][0])
    gated = int(gating_rows["gated"][0][0])
    spares = int(gating_rows["spare"][0][0])
    if spares < 0 or gated > flops - spares or flops - spares <= 0:
        fail(f"gating.tsv: {gated} gated and {spares} spare flops of {flops}")
    share, share_without_spares = gated_shares(flops, gated, spares)
    if share < GATED_LIMIT:
        misses.append(f"gated-flop share {100 * share:.1f}% is below {100 * GATED_LIMIT:.0f}%")
    if share_without_spares < GATED_LIMIT:
        misses.append(f"gated-flop share without spares {100 * share_without_spares:.1f}% "
                      f"is below {100 * GATED_LIMIT:.0f}%")

    figures_by_run = {}
    for run in runs:
        power_rows = read_table(folder / f"{run}.power")
        for key in ("run", "total", "sequential", "combinational", "clock", "macro", "pad", "annotated", "corner",
                    "parasitics"):
            if key not in power_rows:
                fail(f"{run}.power has no {key}")
        group = {key: number(power_rows[key][0][3], f"{run} {key}")
                 for key in ("total", "sequential", "combinational", "clock", "macro", "pad")}
        total, macro, pad = group["total"], group["macro"], group["pad"]
        if abs(sum(group.values()) - 2 * total) > 1e-4 * total:
            fail(f"{run}: the power groups do not add up to the total")
        ram_sum = sum(number(row[1], f"{run} RAM power") for row in power_rows.get("ram", []))
        pad_sum = sum(number(row[1], f"{run} pad power") for row in power_rows.get("pad_instance", []))
        if len(power_rows.get("ram", [])) != RAM_COUNT:
            fail(f"{run}: {len(power_rows.get('ram', []))} RAMs in the power report, expected {RAM_COUNT}")
        if abs(ram_sum - macro) > 1e-3 * max(macro, 1e-9) or abs(pad_sum - pad) > 1e-3 * max(pad, 1e-9):
            fail(f"{run}: the macro and pad groups are not exactly the RAMs and the pads")
        annotated = number(power_rows["annotated"][0][0], f"{run} annotated")
        if annotated < ANNOTATED_MIN:
            fail(f"{run}: only {100 * annotated:.1f}% of the pins have activity from the simulation")
        if power_rows["run"][0][0] != run:
            fail(f"{run}.power holds the power of run {power_rows['run'][0][0]}")
        window_ns = window_of(folder / f"{run}.window.saif", run)
        duty = {row[0]: number(row[2], f"{run} A_MEN duty") for row in power_rows["ram"]}

        enables = {}
        for path, values in read_table(folder / f"{run}.enables").items():
            enables[ram_instance(path)] = int(values[0][0])
        if sorted(enables) != sorted(duty):
            fail(f"{run}: the RAMs of the simulation and of the layout differ")
        for frame in PASSTHROUGH_OFF.values():
            if len([ram for ram in enables if frame in ram]) != 6:
                fail(f"{run}: not six RAMs named {frame}*")

        figures_by_run[run] = {
            "total": total,
            "macro": macro,
            "pad": pad,
            "cells": total - macro - pad,
            "annotated": annotated,
            "window_ns": window_ns,
            "enables": enables,
            "high_cycles": {ram: duty[ram] * window_ns / period_ns for ram in duty},
            "corner": power_rows["corner"][0][0],
            "parasitics": power_rows["parasitics"][0][0],
        }

    full = figures_by_run["workload"]
    output = []
    output.append(f"Power by workload on the final netlist, corner {full['corner']}, "
                  f"parasitics {full['parasitics']}")
    output.append(f"Gated flops: {gated} of {flops} ({100 * share:.1f}%, limit {100 * GATED_LIMIT:.0f}%)")
    output.append(f"Gated flops without spares: {gated} of {flops - spares} "
                  f"({100 * share_without_spares:.1f}%, limit {100 * GATED_LIMIT:.0f}%)")
    if spares:
        output.append(f"  {spares:5d} spare flops, counted as ungated in the first share")
    for root, count in gating_rows.get("ungated", []):
        output.append(f"  {int(count):5d} flops clocked from {root} without a gate")
    output.append("")

    for run in runs:
        figures_run = figures_by_run[run]
        cell_ratio = figures_run["cells"] / full["cells"]
        total_ratio = figures_run["total"] / full["total"]
        limit = LIMITS.get(run)
        output.append(f"Run {run}: window {figures_run['window_ns'] / 1000:.1f} us "
                      f"({figures_run['window_ns'] / period_ns:.0f} core cycles), "
                      f"{100 * figures_run['annotated']:.1f}% of pins annotated")
        output.append(f"  {'Power':16} {'mW':>9} {'of full load':>13} {'limit':>7}")
        rows = [("Standard cells", figures_run["cells"], cell_ratio, limit),
                ("RAMs", figures_run["macro"], figures_run["macro"] / full["macro"], None),
                ("Pads", figures_run["pad"], figures_run["pad"] / full["pad"], None),
                ("Core", figures_run["cells"] + figures_run["macro"],
                 (figures_run["cells"] + figures_run["macro"]) / (full["cells"] + full["macro"]), None),
                ("Total", figures_run["total"], total_ratio, None)]
        for label, value, ratio, row_limit in rows:
            limit_text = f"{100 * row_limit:.0f}%" if row_limit else ""
            output.append(f"  {label:16} {1000 * value:9.3f} {100 * ratio:12.1f}% {limit_text:>7}")
            if row_limit and ratio > row_limit:
                misses.append(f"{run}: {label.lower()} at {100 * ratio:.1f}% of full load, limit {100 * row_limit:.0f}%")
        output.append(f"  {'RAM':42} {'accesses':>9} {'A_MEN high':>11}")
        for ram in sorted(figures_run["enables"]):
            accesses = figures_run["enables"][ram]
            high = figures_run["high_cycles"][ram]
            output.append(f"  {ram:42} {accesses:9d} {high:11.0f}")
            must_be_off = run in ("idle", "stopping") or (run in PASSTHROUGH_OFF and PASSTHROUGH_OFF[run] in ram)
            if must_be_off and (accesses or high >= 0.5):
                misses.append(f"{run}: {ram} enabled ({accesses} accesses, A_MEN high for {high:.0f} cycles)")
        output.append("")

    for miss in misses:
        output.append(f"MISS {miss}")
    output.append("POWER FAIL" if misses else "POWER PASS")
    text = "\n".join(output) + "\n"
    Path(arguments.out).write_text(text)
    print(text, end="")
    return 1 if misses else 0


# Power by unit and by clock tree
def unit_of(name):
    parts = name.split(".")
    if parts[0].startswith("u_pad"):
        return "pads"
    if parts[0] == "u_core":
        parts = parts[1:]
    if len(parts) < 2:
        return "top"
    if parts[0] == "u_datapath" and len(parts) > 2 and parts[1].startswith("u_"):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def clock_graph(netlist, liberty):
    """Parent node of every clock-tree cell and clock sink.

    A node is a clock gate or a clock source (pad or port). Each cell on a
    clock path and each clocked cell is given the nearest node above it."""
    cells = read_liberty(liberty)
    instances, ports = read_netlist(netlist)
    drivers = {}
    for label, (cell, pins) in instances.items():
        if cell not in cells:
            fail(f"cell {cell} of {label} is in no Liberty file")
        for pin, net in pins.items():
            if cells[cell]["pins"].get(pin) == "output" and net:
                drivers[net] = (label, pin)

    tree_cells = {}
    sink_node = {}
    for label, (cell, pins) in sorted(instances.items()):
        for clock_pin in sorted(cells[cell]["clocks"]):
            net = pins.get(clock_pin, "")
            if not net:
                continue
            path = []
            while True:
                if net not in drivers:
                    if re.sub(r"\[\d+\]$", "", net) not in ports:
                        fail(f"the clock of {label} is undriven at {net}")
                    node = net
                    break
                source, _ = drivers[net]
                source_cell, source_pins = instances[source]
                if source_cell.startswith("sg13g2_tie"):
                    node = None
                    break
                if (source_cell == CLOCK_GATE or cells[source_cell]["flop"]
                        or source_cell.startswith("sg13g2_IOPad")):
                    node = source
                    break
                path.append(source)
                inputs = [pin for pin, direction in cells[source_cell]["pins"].items() if direction == "input"]
                if source_cell.startswith("sg13g2_mux2"):
                    net = source_pins["A0"]
                    continue
                if len(inputs) != 1:
                    fail(f"the clock of {label} passes {source} ({source_cell}), which the trace does not know")
                net = source_pins[inputs[0]]
            if node is None:
                continue
            for tree_cell in path:
                tree_cells[tree_cell] = node
            sink_node.setdefault(label, node)
    parent = {label: node for label, node in sink_node.items()
              if instances[label][0] == CLOCK_GATE}
    return instances, cells, tree_cells, sink_node, parent


ROOT_GATE = re.compile(r"^u_core\.u_clock_control\.u_gate_(\w+)\.u_cell$")


def root_of(node, parent):
    seen = set()
    while node in parent and node not in seen and not ROOT_GATE.match(node):
        seen.add(node)
        node = parent[node]
    return node


def tree_name(node):
    found = ROOT_GATE.match(node)
    if found:
        return found.group(1)
    found = re.match(r"^u_pad_(\w+)\.u_cell$", node)
    if found:
        return f"{found.group(1)} free"
    return node


def read_instances(path):
    if not Path(path).is_file():
        fail(f"missing {path}")
    power = {}
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{path}:{line_number}: cannot read '{line}'")
        power[fields[0].replace("\\", "")] = (fields[1], number(fields[2], f"{path}:{line_number}"))
    if not power:
        fail(f"{path}: no instances")
    return power


def command_breakdown(arguments):
    folder = Path(arguments.dir)
    runs = arguments.runs
    instances, cells, tree_cells, sink_node, parent = clock_graph(arguments.netlist, arguments.liberty)

    # Unit of every standard cell. Buffers that the layout added at the top
    # take the unit of the logic that drives them.
    drivers = {}
    for label, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if cells[cell]["pins"].get(pin) == "output" and net:
                drivers[net] = label

    def owner(label):
        seen = set()
        while unit_of(label) == "top" and label not in seen:
            seen.add(label)
            cell, pins = instances[label]
            inputs = [net for pin, net in pins.items() if cells[cell]["pins"].get(pin) == "input" and net in drivers]
            if not inputs:
                break
            label = drivers[inputs[0]]
        return unit_of(label)

    units = {}
    trees = {}
    for label, (cell, _) in instances.items():
        if cell.startswith("RM_IHPSG13") or cell.startswith("sg13g2_IOPad"):
            continue
        if label in tree_cells:
            trees[label] = (tree_name(root_of(tree_cells[label], parent)), "buffers")
        elif ROOT_GATE.match(label):
            trees[label] = (tree_name(label), "root gate")
        elif cell == CLOCK_GATE:
            trees[label] = (tree_name(root_of(parent[label], parent)), "local gates")
        units[label] = owner(label)

    # Decaps and fill cells are in the layout only
    power_by_run = {}
    physical_by_run = {}
    for run in runs:
        power = read_instances(folder / f"{run}.instances")
        power_rows = read_table(folder / f"{run}.power")
        total = number(power_rows["total"][0][3], f"{run} total")
        macro = number(power_rows["macro"][0][3], f"{run} macro")
        pad = number(power_rows["pad"][0][3], f"{run} pad")
        missing = [label for label in units if label not in power]
        if missing:
            fail(f"{run}: {len(missing)} cells of the netlist have no power, {missing[0]} first")
        physical = sum(value for label, (cell, value) in power.items()
                       if label not in instances and not cell.startswith(("RM_IHPSG13", "sg13g2_IOPad")))
        physical_by_run[run] = physical
        cell_sum = sum(power[label][1] for label in units) + physical
        if abs(cell_sum - (total - macro - pad)) > 1e-3 * (total - macro - pad):
            fail(f"{run}: the cells add up to {1000 * cell_sum:.3f} mW, the report has "
                 f"{1000 * (total - macro - pad):.3f} mW")
        power_by_run[run] = power

    def table(title, keys, value):
        lines = [title, f"  {'':40}" + "".join(f" {run:>16}" for run in runs)]
        rows = []
        for key in keys:
            values = [value(run, key) for run in runs]
            rows.append((key, values))
        rows.sort(key=lambda row: -row[1][0])
        for key, values in rows:
            lines.append(f"  {key:40}" + "".join(f" {1000 * v:16.3f}" for v in values))
        lines.append(f"  {'Sum':40}" + "".join(f" {1000 * sum(row[1][i] for row in rows):16.3f}"
                                               for i in range(len(runs))))
        lines.append("")
        return lines

    tsv = []
    output = ["Standard-cell power by unit and by clock tree on the final netlist, mW", ""]

    # Units without their clock trees
    unit_names = sorted({units[label] for label in units if label not in trees}) + ["decaps"]
    sums = {(run, unit): 0.0 for run in runs for unit in unit_names}
    for run in runs:
        sums[(run, "decaps")] = physical_by_run[run]
        for label, unit in units.items():
            if label not in trees:
                sums[(run, unit)] += power_by_run[run][label][1]
    output += table("Units, logic and registers", unit_names, lambda run, unit: sums[(run, unit)])
    for unit in unit_names:
        tsv.append("\t".join(["unit", unit] + [f"{sums[(run, unit)]:.6e}" for run in runs]))

    # Clock trees from each root: buffers, root gate and local gates
    tree_keys = sorted({f"{tree} {part}" for tree, part in trees.values()})
    tree_sums = {(run, key): 0.0 for run in runs for key in tree_keys}
    for run in runs:
        for label, (tree, part) in trees.items():
            tree_sums[(run, f"{tree} {part}")] += power_by_run[run][label][1]
    output += table("Clock trees, buffers and gates by root", tree_keys, lambda run, key: tree_sums[(run, key)])
    for key in tree_keys:
        tsv.append("\t".join(["tree", key] + [f"{tree_sums[(run, key)]:.6e}" for run in runs]))

    # Local gates with the buffers and registers right below them
    below = {}
    for label in units:
        if label in tree_cells:
            node = tree_cells[label]
        elif instances[label][0] == CLOCK_GATE:
            node = label
        else:
            node = sink_node.get(label)
        if node in instances and instances[node][0] == CLOCK_GATE and not ROOT_GATE.match(node):
            below.setdefault(node, []).append(label)
    gate_rows = []
    for gate, members in below.items():
        values = [sum(power_by_run[run][label][1] for label in members) for run in runs]
        gate_rows.append((gate, len(members), values))
    gate_rows.sort(key=lambda row: -max(row[2]))
    output.append("Local clock gates with the buffers and clocked cells right below them, largest 40")
    output.append(f"  {'':60} {'cells':>6}" + "".join(f" {run:>16}" for run in runs))
    for gate, count, values in gate_rows[:40]:
        output.append(f"  {gate[:60]:60} {count:6d}" + "".join(f" {1000 * v:16.3f}" for v in values))
        tsv.append("\t".join(["gate", gate, str(count)] + [f"{v:.6e}" for v in values]))
    output.append("")

    Path(arguments.out).write_text("\n".join(output) + "\n")
    Path(arguments.out).with_suffix(".tsv").write_text("\t".join(["kind", "name"] + runs) + "\n" + "\n".join(tsv) + "\n")
    print("\n".join(output))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    parser_gating = commands.add_parser("gating", help="share of flip-flops behind a clock gate")
    parser_gating.add_argument("--netlist", required=True)
    parser_gating.add_argument("--liberty", nargs="+", required=True)
    parser_gating.add_argument("--out", required=True)
    parser_gating.add_argument("--check", action="store_true", help="exit 1 below the limit")
    parser_cases = parser_gating.add_mutually_exclusive_group()
    parser_cases.add_argument("--bypass", help="file that names the clock gates to bypass in a copy of the netlist")
    parser_cases.add_argument("--tie-clock", help="file that names the flops whose clocks are tied low in a copy")

    parser_window = commands.add_parser("window", help="activity of one run's window")
    parser_window.add_argument("--run", required=True)
    parser_window.add_argument("--before", required=True)
    parser_window.add_argument("--until", required=True)
    parser_window.add_argument("--start-log", required=True)
    parser_window.add_argument("--end-log", required=True)
    parser_window.add_argument("--out", required=True)

    parser_report = commands.add_parser("report", help="tables and limits of every run")
    parser_report.add_argument("--dir", required=True)
    parser_report.add_argument("--runs", nargs="+", required=True)
    parser_report.add_argument("--period-ns", type=float, required=True)
    parser_report.add_argument("--out", required=True)

    parser_breakdown = commands.add_parser("breakdown", help="standard-cell power by unit and clock tree")
    parser_breakdown.add_argument("--dir", required=True)
    parser_breakdown.add_argument("--runs", nargs="+", required=True)
    parser_breakdown.add_argument("--netlist", required=True)
    parser_breakdown.add_argument("--liberty", nargs="+", required=True)
    parser_breakdown.add_argument("--out", required=True)

    arguments = parser.parse_args()
    handler = {"gating": command_gating, "window": command_window, "report": command_report,
               "breakdown": command_breakdown}[arguments.command]
    try:
        return handler(arguments)
    except Failure as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 1
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"ERROR {type(error).__name__}: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
