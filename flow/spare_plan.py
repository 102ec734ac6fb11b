#!/usr/bin/env python3
"""Plan of the spare-cell groups on a placed layout: sites, cells and displaced fill."""

import argparse
import heapq
import sys

REACH_UM = 200.0
LIMIT_UM = 300.0
BOX_UM = 30.0
BUDGET_SHARE = 0.03
GRID_UM = 10.0
GUARD_CELL_UM = 10.0
GUARD_WIRE_UM = 5.0

# The group's cells, in placement order, and their widths in sites come from
# the layout dump, which takes them from the stage and the LEF.
GROUP = []
SITES = {}
REGISTER_PREFIXES = ("sg13g2_df", "sg13g2_sdf", "sg13g2_dll", "sg13g2_dlh")


def fail(message):
    print(f"spare plan: {message}", file=sys.stderr)
    sys.exit(1)


def read_layout(path):
    layout = {"rows": [], "blockages": [], "macros": [], "cells": [], "clock_wires": [],
              "guard_cells": [], "guard_wires": [], "ram_pins": [], "mix": []}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "dbu":
                layout["dbu"] = int(fields[1])
            elif kind == "row":
                x0, y, x1, site, height = map(int, fields[1:6])
                layout["rows"].append({"x0": x0, "y": y, "x1": x1, "site": site, "height": height, "orient": fields[6]})
            elif kind == "blockage":
                layout["blockages"].append((*map(int, fields[1:5]), float(fields[5])))
            elif kind == "macro":
                layout["macros"].append(tuple(map(int, fields[1:5])))
            elif kind == "mix":
                layout["mix"].append((fields[1], fields[2], int(fields[3])))
            elif kind == "rampin":
                layout["ram_pins"].append((*map(int, fields[1:5]), fields[5]))
            elif kind == "guardcell":
                layout["guard_cells"].append(tuple(map(int, fields[1:5])))
            elif kind == "guardwire":
                layout["guard_wires"].append(tuple(map(int, fields[1:5])))
            elif kind == "clockwire":
                layout["clock_wires"].append(tuple(map(int, fields[1:5])))
            elif kind == "cell":
                x0, y0, x1, y1 = map(int, fields[1:5])
                layout["cells"].append((x0, y0, x1, y1, fields[5], fields[6], fields[7]))
            else:
                fail(f"unparsed line in {path}: {line.strip()}")
    if "dbu" not in layout or not layout["rows"]:
        fail(f"{path} has no rows")
    if not layout["mix"]:
        fail(f"{path} gives no group mix")
    return layout


class Rows:
    """Site occupancy by row: F filler, D decap, X any other cell, . empty."""

    def __init__(self, layout):
        self.rows = sorted(layout["rows"], key=lambda row: (row["y"], row["x0"]))
        self.site = self.rows[0]["site"]
        self.height = self.rows[0]["height"]
        self.by_y = {}
        for row in self.rows:
            self.by_y.setdefault(row["y"], []).append(row)
        self.occupant = {}
        for x0, y0, x1, y1, master, kind, name in layout["cells"]:
            if y1 - y0 != self.height or y0 not in self.by_y:
                continue
            state = "F" if master.startswith("sg13g2_fill") else "D" if master.startswith("sg13g2_decap") else "X"
            for row in self.by_y[y0]:
                if x1 <= row["x0"] or x0 >= row["x1"]:
                    continue
                first = (max(x0, row["x0"]) - row["x0"]) // self.site
                last = (min(x1, row["x1"]) - row["x0"] + self.site - 1) // self.site
                sites = self.occupant.setdefault((row["y"], row["x0"]), {})
                for index in range(first, last):
                    sites[index] = (state, name)

    def index_clock_wires(self, wires, margin):
        self.margin = margin
        self.wire_bins = {}
        for wire in wires:
            for key in self.bins_of(*wire):
                self.wire_bins.setdefault(key, []).append(wire)

    def bins_of(self, x0, y0, x1, y1):
        size = 5000
        return [(bx, by) for bx in range(int(x0 // size), int(x1 // size) + 1)
                for by in range(int(y0 // size), int(y1 // size) + 1)]

    def under_clock_wire(self, x0, y0, x1, y1):
        box = (x0 - self.margin, y0 - self.margin, x1 + self.margin, y1 + self.margin)
        for key in self.bins_of(*box):
            for wire in self.wire_bins.get(key, ()):
                if inside(box, wire):
                    return True
        return False

    def state(self, row, index):
        return self.occupant.get((row["y"], row["x0"]), {}).get(index, (".", None))

    def take(self, row, first, count, name):
        sites = self.occupant.setdefault((row["y"], row["x0"]), {})
        removed = set()
        for index in range(first, first + count):
            state, occupant = sites.get(index, (".", None))
            if state in "FD" and occupant:
                removed.add((state, occupant))
        for state, occupant in removed:
            for key in [key for key, value in sites.items() if value == (state, occupant)]:
                sites[key] = (".", None)
        for index in range(first, first + count):
            sites[index] = ("X", name)
        return removed


def inside(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


class Boxes:
    """Rectangles binned for overlap queries."""

    size = 20000

    def __init__(self, boxes):
        self.bins = {}
        for box in boxes:
            for key in self.keys(box):
                self.bins.setdefault(key, []).append(box)

    def keys(self, box):
        return [(bx, by) for bx in range(int(box[0] // self.size), int(box[2] // self.size) + 1)
                for by in range(int(box[1] // self.size), int(box[3] // self.size) + 1)]

    def hit(self, box):
        return any(inside(box, other) for key in self.keys(box) for other in self.bins.get(key, ()))


def place_group(rows, center, half, dbu):
    """Sites for one group's cells around a centre, or None.

    Each cell takes the nearest run of filler or empty sites, and only where
    there is none the nearest run that holds decaps as well."""
    cx, cy = center
    trial = []
    taken = {}
    for role, master in GROUP:
        width = SITES[master]
        best = None
        for states in (("F", "."), ("F", ".", "D")):
            for y, row_list in rows.by_y.items():
                if y < cy - half or y + rows.height > cy + half:
                    continue
                for row in row_list:
                    first = max(0, int((cx - half - row["x0"]) // rows.site) + 1)
                    last = min((row["x1"] - row["x0"]) // rows.site - width, int((cx + half - row["x0"]) // rows.site) - width)
                    for index in range(first, last + 1):
                        if any(taken.get((row["y"], row["x0"], index + offset)) for offset in range(width)):
                            continue
                        if all(rows.state(row, index + offset)[0] in states for offset in range(width)):
                            x = row["x0"] + index * rows.site
                            if rows.under_clock_wire(x, row["y"], x + width * rows.site, row["y"] + rows.height):
                                continue
                            distance = abs(x + width * rows.site / 2 - cx) + abs(y + rows.height / 2 - cy)
                            if best is None or distance < best[0]:
                                best = (distance, row, index)
            if best:
                break
        if best is None:
            return None
        distance, row, index = best
        for offset in range(width):
            taken[(row["y"], row["x0"], index + offset)] = role
        trial.append((role, master, row, index))
    return trial


def region(x, y, layout):
    """Floorplan region of a point, from the RAM blockages."""
    rams = [box for box in layout["blockages"] if box[4] == 0.0 and box[2] - box[0] > 600 * layout["dbu"]]
    partial = [box for box in layout["blockages"] if box[4] > 0.0]
    west = min(box[0] for box in rams)
    south = sorted({(box[1], box[3]) for box in rams if box[1] < (min(b[1] for b in rams) + max(b[3] for b in rams)) / 2})
    north = sorted({(box[1], box[3]) for box in rams if (box[1], box[3]) not in south})
    if x < west:
        return "west strip"
    for bank in (south, north):
        if bank[0][0] <= y <= bank[-1][1]:
            if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in partial):
                return "column gaps"
            if bank[0][1] < y < bank[-1][0]:
                return "channels"
            return "column gaps"
    if south[-1][1] < y < north[0][0]:
        east = max(box[0] for box in rams)
        return "east output region" if x >= east else "spine"
    return "core edge"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--registers", required=True)
    arguments = parser.parse_args()

    layout = read_layout(arguments.layout)
    dbu = layout["dbu"]
    rows = Rows(layout)
    for role, master, width in layout["mix"]:
        if width % rows.site:
            fail(f"{master} is {width} units wide, not a whole number of sites")
        GROUP.append((role, master))
        SITES[master] = width // rows.site
    rows.index_clock_wires(layout["clock_wires"], int(0.3 * dbu))
    um = float(dbu)

    # Budget
    logic_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1, master, kind, name in layout["cells"]
                     if kind != "CORE_SPACER") / um / um
    group_area = sum(SITES[master] for role, master in GROUP) * rows.site * rows.height / um / um
    budget = BUDGET_SHARE * logic_area
    max_groups = int(budget // group_area)

    # Registers
    registers = [(name, (x0 + x1) / 2, (y0 + y1) / 2) for x0, y0, x1, y1, master, kind, name in layout["cells"]
                 if master.startswith(REGISTER_PREFIXES)]
    if not registers:
        fail("no registers in the layout")

    # RAM enables
    # A new term in a RAM's enable takes a spare gate and the group's delay
    # cell near that RAM, so the enable pins are covered like registers.
    ram_pins = [(name, (x0 + x1) / 2, (y0 + y1) / 2) for x0, y0, x1, y1, name in layout["ram_pins"]]
    targets = registers + ram_pins

    # Candidate centres
    # A group's box keeps clear of every placement blockage, the partial ones
    # of the inner column gaps and the hard keep-outs at the channel mouths
    # included, and of the macros.
    half = BOX_UM / 2 * dbu
    keepouts = [box[:4] for box in layout["blockages"]] + layout["macros"]
    guards = Boxes([(x0 - GUARD_CELL_UM * dbu, y0 - GUARD_CELL_UM * dbu, x1 + GUARD_CELL_UM * dbu, y1 + GUARD_CELL_UM * dbu)
                    for x0, y0, x1, y1 in layout["guard_cells"]] +
                   [(x0 - GUARD_WIRE_UM * dbu, y0 - GUARD_WIRE_UM * dbu, x1 + GUARD_WIRE_UM * dbu, y1 + GUARD_WIRE_UM * dbu)
                    for x0, y0, x1, y1 in layout["guard_wires"]])
    guarded = 0
    xs = [row["x0"] for row in layout["rows"]] + [row["x1"] for row in layout["rows"]]
    ys = [row["y"] for row in layout["rows"]]
    candidates = []
    step = int(GRID_UM * dbu)
    for cx in range(min(xs) + int(half), max(xs) - int(half) + 1, step):
        for cy in range(min(ys) + int(half), max(ys) + rows.height - int(half) + 1, step):
            box = (cx - half, cy - half, cx + half, cy + half)
            if any(inside(box, keepout) for keepout in keepouts):
                continue
            if guards.hit(box):
                guarded += 1
                continue
            candidates.append((cx, cy))

    # Cover
    # Greedy: the candidate that brings the most registers within reach is
    # placed, and the registers it covers are judged from its placed flops.
    reach = REACH_UM * dbu
    estimate = (REACH_UM - BOX_UM / 2) * dbu
    uncovered = set(range(len(targets)))
    bins = {}
    cell = int(estimate)
    for index, (name, x, y) in enumerate(targets):
        bins.setdefault((int(x // cell), int(y // cell)), []).append(index)

    def near(x, y, distance):
        found = []
        for bx in range(int((x - distance) // cell), int((x + distance) // cell) + 1):
            for by in range(int((y - distance) // cell), int((y + distance) // cell) + 1):
                for index in bins.get((bx, by), []):
                    if abs(targets[index][1] - x) + abs(targets[index][2] - y) <= distance:
                        found.append(index)
        return found

    # The first pass counts a register covered within the reach less half a
    # box of the centre, so that the placed flops reach it. Registers left
    # over are taken in later passes at the full reach and beyond, and the
    # placed flops decide.
    groups = []
    removed = set()
    rejected = 0
    for estimate in (estimate, reach, reach + half):
        coverage = {candidate: set(near(*candidate, estimate) if uncovered else ()) & uncovered
                    for candidate in candidates if not any(
                        abs(candidate[0] - group["center"][0]) < 2 * half and abs(candidate[1] - group["center"][1]) < 2 * half
                        for group in groups)}
        queue = [(-len(covered), candidate[1], candidate[0]) for candidate, covered in coverage.items() if covered]
        heapq.heapify(queue)
        while uncovered and len(groups) < max_groups and queue:
            count, cy, cx = heapq.heappop(queue)
            best = (cx, cy)
            if best not in coverage:
                continue
            gain = len(coverage[best] & uncovered)
            if gain == 0:
                continue
            if gain < -count:
                heapq.heappush(queue, (-gain, cy, cx))
                continue
            trial = place_group(rows, best, half, dbu)
            del coverage[best]
            if trial is None:
                rejected += 1
                continue
            flops = [(row["x0"] + (index + SITES[master] / 2) * rows.site, row["y"] + rows.height / 2)
                     for role, master, row, index in trial if role.startswith("flop")]
            covered = set()
            for fx, fy in flops:
                covered |= set(near(fx, fy, reach))
            if not covered & uncovered:
                rejected += 1
                continue
            for role, master, row, index in trial:
                removed |= rows.take(row, index, SITES[master], role)
            uncovered -= covered
            groups.append({"center": best, "cells": trial, "flops": flops})
            for candidate in list(coverage):
                if abs(candidate[0] - best[0]) < 2 * half and abs(candidate[1] - best[1]) < 2 * half:
                    del coverage[candidate]

    # Reach of every register
    flops = [flop for group in groups for flop in group["flops"]]
    distances = []
    for name, x, y in registers:
        distances.append(min(abs(fx - x) + abs(fy - y) for fx, fy in flops) / um)
    far = [(distance, registers[index][0]) for index, distance in enumerate(distances) if distance > REACH_UM]
    ram_distances = [min(abs(fx - x) + abs(fy - y) for fx, fy in flops) / um for name, x, y in ram_pins]
    ram_far = [(distance, ram_pins[index][0]) for index, distance in enumerate(ram_distances) if distance > REACH_UM]

    # Plan file
    with open(arguments.plan, "w") as plan:
        for state, name in sorted(removed):
            plan.write(f"remove\t{name}\n")
        for number, group in enumerate(groups):
            for role, master, row, index in group["cells"]:
                x = row["x0"] + index * rows.site
                plan.write(f"place\tg{number:02d}\t{role}\t{master}\t{x}\t{row['y']}\t{row['orient']}\n")
    with open(arguments.registers, "w") as table:
        table.write("register\tx_um\ty_um\tregion\tnearest_spare_flop_um\n")
        for (name, x, y), distance in zip(registers, distances):
            table.write(f"{name}\t{x / um:.2f}\t{y / um:.2f}\t{region(x, y, layout)}\t{distance:.1f}\n")

    # Report
    by_region = {}
    for group in groups:
        key = region(*group["center"], layout)
        by_region.setdefault(key, [0, 0])[0] += 1
    for name, x, y in registers:
        by_region.setdefault(region(x, y, layout), [0, 0])[1] += 1
    decaps = sum(1 for state, name in removed if state == "D")
    fillers = sum(1 for state, name in removed if state == "F")
    lines = [
        f"Standard-cell area {logic_area:.0f} um2, spare budget {100 * BUDGET_SHARE:.0f}% = {budget:.0f} um2, "
        f"{group_area:.1f} um2 a group, at most {max_groups} groups",
        f"Candidate centres: {len(candidates)} on a {GRID_UM:.0f} um grid clear of blockages and macros, "
        f"{guarded} more left out within {GUARD_CELL_UM:.0f} um of a port register or {GUARD_WIRE_UM:.0f} um of its nets' wires, "
        f"{rejected} rejected for want of free sites",
        f"Groups: {len(groups)}, {len(groups) * len(GROUP)} cells, {len(groups) * group_area:.0f} um2 "
        f"({100 * len(groups) * group_area / logic_area:.2f}% of the standard-cell area)",
        f"Displaced: {fillers} filler cells and {decaps} decaps",
        f"Registers: {len(registers)}, worst distance to a spare flop {max(distances):.1f} um, "
        f"{len(far)} beyond {REACH_UM:.0f} um",
    ]
    for distance, name in sorted(far, reverse=True):
        lines.append(f"  beyond reach: {name} {distance:.1f} um")
    lines.append(f"RAM enable pins: {len(ram_pins)}, worst distance to a spare flop "
                 f"{max(ram_distances, default=0.0):.1f} um, {len(ram_far)} beyond {REACH_UM:.0f} um")
    for distance, name in sorted(ram_far, reverse=True):
        lines.append(f"  RAM pin beyond reach: {name} {distance:.1f} um")
    lines.append("Region                 groups  registers")
    for key in sorted(by_region):
        lines.append(f"{key:22s} {by_region[key][0]:6d} {by_region[key][1]:10d}")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # The area budget is one of the rules that may leave a register beyond
    # reach, and each such register is listed above; none may be beyond the
    # limit.
    if far and max(distance for distance, name in far) > LIMIT_UM:
        fail(f"a register lies {max(distance for distance, name in far):.1f} um from the nearest spare flop")


if __name__ == "__main__":
    main()
