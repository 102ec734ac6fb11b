#!/usr/bin/env python3
"""Spare-cell groups of a final layout against the spare contract of the specification."""
import argparse
import re
import sys
from collections import defaultdict

# Contract
ROLES = {
    "inv0": "sg13g2_inv_1", "inv1": "sg13g2_inv_1",
    "nand2_0": "sg13g2_nand2_1", "nand2_1": "sg13g2_nand2_1",
    "nor2_0": "sg13g2_nor2_1", "nor2_1": "sg13g2_nor2_1",
    "nand3": "sg13g2_nand3_1",
    "aoi21": "sg13g2_a21oi_1",
    "oai21": "sg13g2_o21ai_1",
    "mux2": "sg13g2_mux2_1",
    "xor2": "sg13g2_xor2_1",
    "buf": "sg13g2_buf_2",
    "delay": "sg13g2_dlygate4sd3_1",
    "flop0": "sg13g2_sdfrbpq_1", "flop1": "sg13g2_sdfrbpq_1",
    "tielo0": "sg13g2_tielo", "tielo1": "sg13g2_tielo", "tielo2": "sg13g2_tielo",
    "tielo3": "sg13g2_tielo", "tielo4": "sg13g2_tielo",
    "tiehi0": "sg13g2_tiehi",
}
FLOP_PINS = ["D", "SCD", "SCE", "CLK", "RESET_B"]
TIE_LOADS = {
    "lo0": [("flop0", pin) for pin in FLOP_PINS],
    "lo1": [("flop1", pin) for pin in FLOP_PINS],
    "lo2": [("inv0", "A"), ("inv1", "A"), ("nor2_0", "A"), ("nor2_0", "B"), ("nor2_1", "A"), ("nor2_1", "B"),
            ("buf", "A")],
    "lo3": [("aoi21", "A1"), ("aoi21", "A2"), ("aoi21", "B1"), ("oai21", "A1"), ("oai21", "A2"), ("oai21", "B1"),
            ("delay", "A")],
    "lo4": [("mux2", "A0"), ("mux2", "A1"), ("mux2", "S"), ("xor2", "A"), ("xor2", "B")],
    "hi0": [("nand2_0", "A"), ("nand2_0", "B"), ("nand2_1", "A"), ("nand2_1", "B"), ("nand3", "A"), ("nand3", "B"),
            ("nand3", "C")],
}
TIE_OUTPUTS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
REACH_UM = 200.0
REACH_LIMIT_UM = 300.0
BOX_UM = 30.0
BOX_LIMIT_UM = 30.0
LISTED_TOLERANCE_UM = 0.2

SPARE_NAME = re.compile(r"spare_g(\d{2,})_(\w+)$")
REGISTER = re.compile(r"sg13g2_(s?df|dl[hl])")


class Unreadable(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


# LEF sizes and signal pins
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"size": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "END" and pin is None and len(words) > 1 and macros.get(words[1]) is macro:
                    macro = None
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = [words[1], None, "SIGNAL"]
                elif pin and words[0] == "DIRECTION":
                    pin[1] = words[1]
                elif pin and words[0] == "USE":
                    pin[2] = words[1]
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin[0]:
                    if pin[2] not in ("POWER", "GROUND"):
                        macro["pins"][pin[0]] = pin[1]
                    pin = None
    return macros


# DEF COMPONENTS and NETS
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)((?:\s+\+\s+[^+;]*?)*)\s*;$")
PLACEMENT = re.compile(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)$")
COMPONENT_KEYS = {"SOURCE", "WEIGHT", "REGION", "EEQMASTER", "HALO", "ROUTEHALO", "PROPERTY", "MASKSHIFT"}
CONNECTIONS = re.compile(r"(?:\s*\(\s*(?:[^\s()]|\\.)+\s+[^\s()]+(?:\s+\+\s+SYNTHESIZED)?\s*\))*")
CONNECTION = re.compile(r"\(\s*((?:[^\s()]|\\.)+)\s+([^\s()]+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")
NET_KEYS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "FIXEDBUMP", "PATTERN", "ESTCAP",
            "FREQUENCY", "ORIGINAL", "SHIELDNET", "XTALK"}
WIRE_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
POINT = r"\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\)"
RECT = r"RECT\s*\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)"
VIA = (r"(?!(?:RECT|MASK|VIRTUAL|TAPER|TAPERRULE|STYLE|SHAPE)\b)[A-Za-z_][\w\[\]]*"
       r"(?:\s+(?:N|S|E|W|FN|FS|FE|FW))?(?=\s+(?:\(|RECT\b|MASK\b|VIRTUAL\b)|\s*$)")
SEGMENT = re.compile(
    r"\S+(?:\s+(?:TAPER|TAPERRULE\s+\S+|STYLE\s+\d+|SHAPE\s+\w+))*"
    r"(?:\s+(?:" + POINT + "|" + RECT + r"|MASK\s+\d+|VIRTUAL\s*" + POINT + "|" + VIA + r"))+\s*")


def read_statements(handle, section, first_line):
    """Statements of one DEF section, each with the line it starts on."""
    statements = []
    text = []
    start = None
    number = first_line
    for line in handle:
        number += 1
        stripped = line.strip()
        if not text and stripped.startswith("END " + section):
            return statements, number
        if not stripped or stripped.startswith("#"):
            continue
        if not text:
            if not stripped.startswith("-"):
                raise Unreadable(f"line {number} of {section}: {stripped[:80]}")
            start = number
        elif stripped[0] not in "(+;" and not stripped.startswith("NEW "):
            raise Unreadable(f"line {number} of {section}: {stripped[:80]}")
        text.append(stripped)
        if stripped.endswith(";"):
            statements.append((start, " ".join(text)))
            text = []
    raise Unreadable(f"DEF ends inside {section}")


def parse_component(number, text):
    match = COMPONENT.match(text)
    if not match:
        raise Unreadable(f"line {number} of COMPONENTS: {text[:80]}")
    name, master, rest = match.groups()
    place = None
    for part in rest.split("+")[1:]:
        part = part.strip()
        key = part.split()[0] if part else ""
        if key in ("PLACED", "FIXED", "COVER"):
            found = PLACEMENT.match(part)
            if not found:
                raise Unreadable(f"line {number} of COMPONENTS: {part[:80]}")
            place = (int(found.group(2)), int(found.group(3)), found.group(4))
        elif key != "UNPLACED" and key not in COMPONENT_KEYS:
            raise Unreadable(f"line {number} of COMPONENTS: unknown '+ {key}'")
    return plain(name), master, place


def parse_net(number, text):
    match = re.match(r"-\s+(\S+)", text)
    body = text[match.end():].rstrip(";")
    listed = CONNECTIONS.match(body)
    pins = [(plain(comp), plain(pin)) for comp, pin in CONNECTION.findall(listed.group(0))]
    use = "SIGNAL"
    rest = body[listed.end():].strip()
    if rest and not rest.startswith("+"):
        raise Unreadable(f"line {number} of NETS: {rest[:80]}")
    for part in re.split(r"(?:^|\s)\+\s+", rest)[1:]:
        words = part.split()
        key = words[0] if words else ""
        if key in WIRE_KEYS:
            for segment in re.split(r"\sNEW\s", " " + " ".join(words[1:]) + " "):
                if key == "NOSHIELD" and not segment.strip():
                    continue
                if not SEGMENT.fullmatch(segment.strip() + " "):
                    raise Unreadable(f"net starting on line {number}: wire '{segment.strip()[:80]}'")
        elif key == "USE" and len(words) == 2:
            use = words[1]
        elif key not in NET_KEYS:
            raise Unreadable(f"net starting on line {number}: unknown '+ {key}'")
    return plain(match.group(1)), pins, use


def read_def(path, sections=("COMPONENTS", "NETS")):
    design = {"units": None, "components": {}, "nets": {}}
    seen = set()
    number = 0
    with open(path) as handle:
        while True:
            line = handle.readline()
            if not line:
                break
            number += 1
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            if not words or words[0] not in sections or len(words) < 2:
                continue
            section = words[0]
            statements, number = read_statements(handle, section, number)
            if int(words[1]) != len(statements):
                raise Unreadable(f"{section} declares {words[1]} entries and holds {len(statements)}")
            seen.add(section)
            for start, text in statements:
                if section == "COMPONENTS":
                    name, master, place = parse_component(start, text)
                    design["components"][name] = (master, place)
                else:
                    name, pins, use = parse_net(start, text)
                    design["nets"][name] = (pins, use)
    missing = [section for section in sections if section not in seen]
    if missing:
        raise Unreadable(f"no {' or '.join(missing)} section in {path}")
    if not design["units"]:
        raise Unreadable(f"no UNITS DISTANCE MICRONS in {path}")
    return design


# Verilog netlist
TOKEN = re.compile(r"(\s+|//[^\n]*|/\*.*?\*/)|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)"
                   r"|([().,;{}\[\]:=#])|(.)", re.S)
PUNCTUATION = set("().,;{}[]:=#")


def read_verilog(path, top):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    for match in TOKEN.finditer(text):
        if match.group(1):
            continue
        if match.group(6):
            line = text.count("\n", 0, match.start()) + 1
            raise Unreadable(f"{path} line {line}: unexpected '{match.group(6)}'")
        tokens.append((match.group(2)[1:] if match.group(2) else match.group(0), match.start()))
    position = 0

    def fail(message):
        offset = tokens[min(position, len(tokens) - 1)][1] if tokens else 0
        raise Unreadable(f"{path} line {text.count(chr(10), 0, offset) + 1}: {message}")

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        word = tokens[position][0]
        if expected is not None and word != expected:
            fail(f"expected '{expected}', found '{word}'")
        position += 1
        return word

    def name():
        word = take()
        if word in PUNCTUATION:
            fail(f"expected a name, found '{word}'")
        return word

    def expression():
        if peek() == "{":
            take("{")
            parts = [expression()]
            while peek() == ",":
                take(",")
                parts.append(expression())
            take("}")
            return [net for part in parts for net in part]
        if peek() == ")":
            return []
        word = take()
        if re.match(r"\d", word):
            return [word]
        if peek() == "[":
            take("[")
            bit = take()
            if peek() == ":":
                fail("part selects are not read")
            take("]")
            word = f"{word}[{bit}]"
        return [word]

    modules = {}
    while peek() is not None:
        take("module")
        module = name()
        cells = {}
        modules[module] = cells
        if peek() == "(":
            take("(")
            while peek() != ")":
                name()
                if peek() == ",":
                    take(",")
            take(")")
        take(";")
        while peek() != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                if peek() == "[":
                    while take() != "]":
                        pass
                name()
                while peek() == ",":
                    take(",")
                    name()
                take(";")
            elif word == "assign":
                expression()
                take("=")
                expression()
                take(";")
            else:
                if word in PUNCTUATION:
                    fail(f"unexpected '{word}'")
                instance = name()
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = name()
                    take("(")
                    pins[pin] = expression()
                    take(")")
                    if peek() == ",":
                        take(",")
                    elif peek() != ")":
                        fail(f"expected ',' or ')' after pin {pin} of {instance}")
                take(")")
                take(";")
                cells[instance] = (word, pins)
        take("endmodule")
    if top not in modules:
        raise Unreadable(f"no module {top} in {path}")
    inner = [cell for cell, (master, _) in modules[top].items() if master in modules]
    if inner:
        raise Unreadable(f"{path} is hierarchical ({inner[0]}), a flat netlist is needed")
    return modules[top]


# Geometry
def footprint(master, place, macros, units):
    width, height = macros[master]["size"]
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = x / units, y / units
    return left, bottom, left + width, bottom + height


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def read_listed(path):
    listed = {}
    stated = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*beyond reach:\s+(\S+)\s+(\d+(?:\.\d*)?)\s+um\s*$", line)
            if match:
                listed[plain(match.group(1))] = float(match.group(2))
            elif "beyond reach" in line:
                raise Unreadable(f"{path}: {line.strip()[:80]}")
            match = re.match(r"Registers: \d+, .*?(\d+) beyond \d+ um", line)
            if match:
                stated = int(match.group(1))
    if stated is None and not listed:
        raise Unreadable(f"no list of registers beyond reach in {path}")
    return listed, stated


def clock_wiring(path):
    """Routing text of every clock net in a DEF's NETS section."""
    wiring = {}
    inside = False
    entry = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            entry.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(entry)
                entry = []
                if "+ USE CLOCK" in text:
                    name = text.split()[1]
                    wiring[name] = text[text.find("+ ROUTED"):] if "+ ROUTED" in text else ""
    if not inside:
        raise Unreadable(f"no NETS section in {path}")
    return wiring


def check(args):
    macros = read_lef(args.lef)
    layout = read_def(args.def_file)
    units = layout["units"]
    components = layout["components"]
    nets = layout["nets"]
    netlist = read_verilog(args.netlist, args.top)
    failures = defaultdict(list)
    lines = []

    # Spare cells by group
    groups = defaultdict(dict)
    for name, (master, place) in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in ROLES:
            failures["mix"].append(f"{name} is no spare name of the contract")
            continue
        groups[f"spare_g{match.group(1)}"][match.group(2)] = name
    netlist_spares = {name for name in netlist if name.startswith("spare_")}
    layout_spares = {name for name in components if name.startswith("spare_")}
    for name in sorted(netlist_spares ^ layout_spares):
        where = "netlist" if name in netlist_spares else "DEF"
        failures["mix"].append(f"{name} is in the {where} only")
    if not groups:
        failures["mix"].append("no spare group in the DEF")

    # Mix and box of each group
    boxes = {}
    area = 0.0
    for group, cells in sorted(groups.items()):
        for role, master in ROLES.items():
            if role not in cells:
                failures["mix"].append(f"{group}: missing {role} ({master})")
                continue
            name = cells[role]
            found = components[name][0]
            if found != master:
                failures["mix"].append(f"{name} is {found}, not {master}")
            if name in netlist and netlist[name][0] != found:
                failures["mix"].append(f"{name} is {netlist[name][0]} in the netlist and {found} in the DEF")
        shapes = []
        for role, name in cells.items():
            master, place = components[name]
            if master not in macros or not macros[master]["size"]:
                raise Unreadable(f"{master} of {name} is not in the LEF")
            area += macros[master]["size"][0] * macros[master]["size"][1]
            if place is None:
                failures["mix"].append(f"{name} is not placed")
                continue
            shapes.append(footprint(master, place, macros, units))
        if not shapes:
            continue
        box = (min(s[0] for s in shapes), min(s[1] for s in shapes),
               max(s[2] for s in shapes), max(s[3] for s in shapes))
        boxes[group] = box
        if max(box[2] - box[0], box[3] - box[1]) > BOX_LIMIT_UM:
            failures["box"].append(f"{group} spans {box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um")
    for net in sorted(nets):
        match = SPARE_NAME.match(net)
        if net.startswith("spare_") and not (match and match.group(2) in TIE_LOADS
                                             and f"spare_g{match.group(1)}" in groups):
            failures["mix"].append(f"net {net} is no tie net of the contract")
    numbers = sorted(int(group[7:]) for group in groups)
    if numbers and numbers != list(range(len(numbers))):
        missing = sorted(set(range(numbers[-1] + 1)) - set(numbers))
        failures["mix"].append(f"group numbers are not contiguous from 00 (missing {missing[:10]})")

    # Pins of every spare, in the DEF and the netlist
    layout_pin_net = {}
    for net, (pins, _) in nets.items():
        for comp, pin in pins:
            if comp in layout_spares:
                layout_pin_net[(comp, pin)] = net
    clock_cells = set()
    register_clocks = set()
    for net, (pins, use) in nets.items():
        for comp, pin in pins:
            if comp == "PIN" or comp in layout_spares or comp not in components:
                continue
            master = components[comp][0]
            if use == "CLOCK" and macros.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                clock_cells.add(comp)
            if pin == "CLK" and REGISTER.match(master):
                register_clocks.add(net)

    netlist_nets = defaultdict(set)
    for cell in netlist_spares:
        for pin, connected in netlist[cell][1].items():
            netlist_nets[" ".join(connected)].add((cell, pin))

    for group, cells in sorted(groups.items()):
        expected = {}
        for tie, loads in TIE_LOADS.items():
            for role, pin in loads:
                expected[(role, pin)] = f"{group}_{tie}"
        for role, name in sorted(cells.items()):
            master = components[name][0]
            pins = macros.get(master, {}).get("pins", {})
            connected = netlist.get(name, (None, {}))[1]
            for pin in sorted(set(connected) - set(pins)):
                failures["ties"].append(f"{name}/{pin} is no pin of {master}")
            for pin, direction in sorted(pins.items()):
                in_layout = layout_pin_net.get((name, pin))
                in_netlist = " ".join(connected.get(pin, [])) or None
                if in_netlist != in_layout:
                    failures["ties"].append(f"{name}/{pin} is on {in_netlist} in the netlist and {in_layout} in the DEF")
                if master in TIE_OUTPUTS:
                    if in_layout is None:
                        failures["ties"].append(f"{name}/{pin} drives no tie net")
                    continue
                if direction == "OUTPUT":
                    if in_layout is not None or in_netlist is not None:
                        failures["outputs"].append(f"{name}/{pin} drives {in_layout or in_netlist}, it must be open")
                    continue
                want = expected.get((role, pin))
                if in_layout is None:
                    failures["ties"].append(f"{name}/{pin} is open, it must be on {want}")
                elif in_layout != want:
                    failures["ties"].append(f"{name}/{pin} is on {in_layout}, not on {want}")

        # Tie nets
        drivers = defaultdict(list)
        for tie, loads in TIE_LOADS.items():
            net = f"{group}_{tie}"
            if net not in nets:
                failures["ties"].append(f"{group}: no tie net {net}")
                continue
            pins, use = nets[net]
            polarity = "sg13g2_tielo" if tie.startswith("lo") else "sg13g2_tiehi"
            driver = [(comp, pin) for comp, pin in pins if comp in components and components[comp][0] in TIE_OUTPUTS
                      and pin == TIE_OUTPUTS[components[comp][0]]]
            if len(driver) != 1 or not driver[0][0].startswith(group + "_") or \
                    components[driver[0][0]][0] != polarity:
                failures["ties"].append(f"{net} is driven by {driver or 'nothing'}, not by one {polarity} of {group}")
            for comp, _ in driver:
                drivers[comp].append(net)
            wanted = {(f"{group}_{role}", pin) for role, pin in loads} | set(driver)
            for comp, pin in sorted(set(pins) - wanted):
                kind = "ties"
                if pin == "CLK" or comp in clock_cells:
                    kind = "clock"
                elif pin in ("SCD", "SCE") or (comp == "PIN" and pin.startswith("scan")):
                    kind = "scan"
                master = "port" if comp == "PIN" else components.get(comp, ("unknown cell",))[0]
                failures[kind].append(f"{net} also reaches {comp}/{pin} ({master})")
            if use == "CLOCK" or net in register_clocks:
                failures["clock"].append(f"{net} is a clock net")
            missing = {(f"{group}_{role}", pin) for role, pin in loads} - set(pins)
            for comp, pin in sorted(missing):
                if comp in layout_spares:
                    failures["ties"].append(f"{net} misses {comp}/{pin}")
            netlist_pins = {key for key in netlist_nets.get(net, ()) if key[0].startswith(group + "_")}
            layout_spare_pins = {(comp, pin) for comp, pin in pins if comp.startswith(group + "_")}
            if netlist_pins != layout_spare_pins:
                failures["ties"].append(f"{net} has other pins in the netlist than in the DEF")
        for comp, driven in drivers.items():
            if len(driven) > 1:
                failures["ties"].append(f"{comp} drives {len(driven)} tie nets ({', '.join(driven)})")

        # Scan and clock nets on spare pins
        # The tie nets are judged above. A spare pin on any other net is
        # already a tie fault, and is named here too when that net is part
        # of a scan chain or a clock tree.
        own_ties = {f"{group}_{tie}" for tie in TIE_LOADS}
        for role, name in sorted(cells.items()):
            for pin in sorted(macros[components[name][0]]["pins"]):
                net = layout_pin_net.get((name, pin))
                if net is None or net in own_ties:
                    continue
                pins, use = nets[net]
                others = [(comp, other) for comp, other in pins if comp not in layout_spares]
                named = ", ".join(f"{comp}/{other}" for comp, other in others[:3])
                if use == "CLOCK" or net in register_clocks or any(comp in clock_cells for comp, _ in others):
                    failures["clock"].append(f"{name}/{pin} is on the clock net {net} ({named})")
                if any(other in ("SCD", "SCE") or (comp == "PIN" and other.startswith("scan")) for comp, other in others) \
                        or (role.startswith("flop") and pin in ("Q", "SCD", "SCE") and others):
                    failures["scan"].append(f"{name}/{pin} is on {net} with {named}")

    # Reach of every register
    flops = []
    for cells in groups.values():
        for role in ("flop0", "flop1"):
            if role in cells and components[cells[role]][1]:
                master, place = components[cells[role]]
                flops.append(centre(footprint(master, place, macros, units)))
    registers = []
    for name, (master, place) in components.items():
        if REGISTER.match(master) and name not in layout_spares:
            if place is None:
                failures["reach"].append(f"register {name} is not placed")
                continue
            registers.append((name, centre(footprint(master, place, macros, units))))
    netlist_registers = {name for name, (master, _) in netlist.items()
                         if REGISTER.match(master) and name not in netlist_spares}
    differ = sorted(netlist_registers ^ {name for name, _ in registers})
    if differ:
        failures["reach"].append(f"{len(differ)} registers are in only one of netlist and DEF ({differ[0]})")
    if not registers:
        failures["reach"].append("no register in the DEF")
    far = []
    worst = 0.0
    for name, (x, y) in registers:
        distance = min((abs(x - fx) + abs(y - fy) for fx, fy in flops), default=float("inf"))
        worst = max(worst, distance)
        if distance > REACH_UM:
            far.append((distance, name))
    far.sort(reverse=True)
    beyond = [name for distance, name in far if distance > REACH_LIMIT_UM]
    if beyond:
        failures["reach"].append(f"{len(beyond)} registers lie beyond {REACH_LIMIT_UM:.0f} um of a spare flop")

    # Registers that the spare plan lists beyond reach
    if args.listed:
        listed, stated = read_listed(args.listed)
        found = {name: distance for distance, name in far}
        if stated is not None and stated != len(listed):
            failures["listed"].append(f"the plan states {stated} registers beyond reach and lists {len(listed)}")
        for name in sorted(set(found) - set(listed)):
            failures["listed"].append(f"{name} at {found[name]:.1f} um is not in the plan's list")
        for name in sorted(set(listed) - set(found)):
            failures["listed"].append(f"{name} is in the plan's list at {listed[name]:.1f} um, but within reach")
        for name in sorted(set(listed) & set(found)):
            if abs(listed[name] - found[name]) > LISTED_TOLERANCE_UM:
                failures["listed"].append(f"{name} is listed at {listed[name]:.1f} um and lies at {found[name]:.1f} um")

    # Report
    lines.append(f"Spare groups of {args.def_file}")
    lines.append("")
    lines.append(f"{'group':<12} {'x um':>9} {'y um':>9} {'box um':>13} {'cells':>5} {'area um2':>9}")
    for group, cells in sorted(groups.items()):
        box = boxes.get(group)
        group_area = sum(macros[components[name][0]]["size"][0] * macros[components[name][0]]["size"][1]
                         for name in cells.values())
        if box:
            x, y = centre(box)
            size = f"{box[2] - box[0]:.1f} x {box[3] - box[1]:.1f}"
            note = "  above 30 um" if max(box[2] - box[0], box[3] - box[1]) > BOX_UM else ""
            lines.append(f"{group:<12} {x:9.2f} {y:9.2f} {size:>13} {len(cells):5d} {group_area:9.1f}{note}")
        else:
            lines.append(f"{group:<12} {'-':>9} {'-':>9} {'-':>13} {len(cells):5d} {group_area:9.1f}")
    total_cells = sum(len(cells) for cells in groups.values())
    lines.append(f"{'total':<12} {len(groups):9d} groups {total_cells:11d} cells {area:9.1f} um2")
    lines.append("")
    lines.append(f"Reach, register centre to the nearest spare flop centre, Manhattan: {len(registers)} registers, "
                 f"worst {worst:.1f} um, {len(far)} beyond {REACH_UM:.0f} um, {len(beyond)} beyond "
                 f"{REACH_LIMIT_UM:.0f} um")
    for distance, name in far:
        lines.append(f"  {distance:8.1f} um  {name}")
    lines.append("")
    labels = [("reach", f"every register within {REACH_LIMIT_UM:.0f} um"),
              ("listed", "registers beyond reach listed as in the plan" if args.listed
               else "registers beyond reach, no plan given to compare"),
              ("mix", "every group complete"),
              ("box", f"every group within {BOX_LIMIT_UM:.0f} um"),
              ("ties", "every spare input tied within its group"),
              ("outputs", "every spare output open"),
              ("scan", "no spare on a scan chain"),
              ("clock", "no spare on a clock net")]
    for key, label in labels:
        found = failures.get(key, [])
        status = "FAIL" if found else "PASS" if key != "listed" or args.listed else "SKIP"
        lines.append(f"{status}  {label}" + (f" ({len(found)} faults)" if found else ""))
        for fault in found[:50]:
            lines.append(f"      {fault}")
        if len(found) > 50:
            lines.append(f"      and {len(found) - 50} more")
    # Clock nets whose wiring differs from the start layout
    if args.start_def:
        before = clock_wiring(args.start_def)
        after = clock_wiring(args.def_file)
        changed = sorted(name for name in after if name in before and after[name] != before[name])
        added = sorted(set(after) - set(before))
        removed = sorted(set(before) - set(after))
        lines.append(f"NOTE  clock nets whose wiring changed since {args.start_def}: {len(changed)} of {len(before)}, "
                     f"{len(added)} added, {len(removed)} removed")
        for name in changed + [f"{name} (added)" for name in added] + [f"{name} (removed)" for name in removed]:
            lines.append(f"      {name}")
    verdict = "FAIL" if any(failures.values()) else "PASS"
    lines.append(f"check_spares: {verdict}")
    return lines, verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="standard-cell LEF with the spare masters")
    parser.add_argument("--top", default="mci_chip")
    parser.add_argument("--listed", help="spare plan report with its 'beyond reach' lines")
    parser.add_argument("--start-def", help="layout before the spares, whose clock wiring is compared")
    parser.add_argument("--report")
    args = parser.parse_args()
    try:
        lines, passed = check(args)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"check_spares: cannot read the layout: {error}")
        print("check_spares: FAIL")
        sys.exit(2)
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    print(text, end="")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
