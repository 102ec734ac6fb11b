#!/usr/bin/env python3
"""Splice the routing of some nets from one DEF into another."""

import argparse
import re
import sys


def fail(message):
    print(f"def splice: {message}", file=sys.stderr)
    sys.exit(1)


def nets_section(lines, path):
    """Start and end line of NETS and its entries, each as a list of lines."""
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    except StopIteration:
        fail(f"{path} has no NETS section")
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if current is None:
            if not match:
                fail(f"unparsed line in the NETS section of {path}: {line.strip()}")
            current = [match.group(1), []]
        current[1].append(line)
        if line.rstrip().endswith(";"):
            entries[current[0]] = current[1]
            order.append(current[0])
            current = None
    if current is not None:
        fail(f"{path}: net {current[0]} does not end")
    return start, end, entries, order


def connections(entry):
    """The pins of a net entry, without its routing."""
    text = " ".join(line.strip() for line in entry)
    head = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)[0]
    return " ".join(re.findall(r"\( [^)]* \)", head))


def drc_markers(path):
    """Markers of a router's DRC report, each as its type and source nets."""
    markers = []
    with open(path) as file:
        for line in file:
            text = line.strip()
            if text.startswith("violation type:"):
                markers.append([text.split(":", 1)[1].strip(), []])
            elif text.startswith("srcs:"):
                if not markers:
                    fail(f"unparsed line in {path}: {text}")
                markers[-1][1] = [source[4:] for source in text.split()[1:] if source.startswith("net:")]
            elif text.startswith("bbox") or not text:
                continue
            else:
                fail(f"unparsed line in {path}: {text}")
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--nets", help="file of further nets whose routing is taken")
    parser.add_argument("--drc", required=True, help="the router's DRC report of the scratch session")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    with open(arguments.placed) as file:
        placed = file.readlines()
    with open(arguments.routed) as file:
        routed = file.readlines()
    start, end, placed_entries, order = nets_section(placed, arguments.placed)
    _, _, routed_entries, _ = nets_section(routed, arguments.routed)

    names = [name for name in order if name.startswith(arguments.prefix)]
    if not names:
        fail(f"no net in {arguments.placed} starts with {arguments.prefix}")
    released = []
    if arguments.nets:
        with open(arguments.nets) as file:
            released = [line.strip() for line in file if line.strip()]
        for name in released:
            if name not in placed_entries or name not in routed_entries:
                fail(f"released net {name} is missing from one of the two DEFs")
            if connections(routed_entries[name]) != connections(placed_entries[name]):
                fail(f"net {name} connects other pins in {arguments.routed}")
            if "+ ROUTED" not in "".join(routed_entries[name]):
                fail(f"released net {name} has no routing in {arguments.routed}")
    changed = [name for name in released if routed_entries[name] != placed_entries[name]]
    taken = set(names) | set(released)
    for name in names:
        if name not in routed_entries:
            fail(f"net {name} is missing from {arguments.routed}")
        if connections(routed_entries[name]) != connections(placed_entries[name]):
            fail(f"net {name} connects other pins in {arguments.routed}")
        if "+ ROUTED" not in "".join(routed_entries[name]):
            fail(f"net {name} has no routing in {arguments.routed}")
        if "+ ROUTED" in "".join(placed_entries[name]):
            fail(f"net {name} is routed already in {arguments.placed}")
    extra = [name for name in routed_entries if name.startswith(arguments.prefix) and name not in placed_entries]
    if extra:
        fail(f"nets only in {arguments.routed}: {', '.join(extra[:5])}")

    # Markers on held nets alone come from their copies as special wires,
    # which are not kept. A marker on a net that is kept stops the splice.
    markers = drc_markers(arguments.drc)
    kept = [marker for marker in markers if taken & set(marker[1]) or not marker[1]]
    if kept:
        fail(f"{len(kept)} DRC markers on spliced nets in {arguments.drc}, first {kept[0][0]} on {' '.join(kept[0][1])}")

    body = []
    for name in order:
        body.extend(routed_entries[name] if name in taken else placed_entries[name])
    with open(arguments.out, "w") as file:
        file.writelines(placed[:start + 1] + body + placed[end:])
    with open(arguments.report, "w") as file:
        file.write(f"Spliced the routing of {len(names)} nets named {arguments.prefix}* from {arguments.routed}\n")
        file.write(f"Released to the router beside spare pins: {len(released)} nets, {len(changed)} of them rerouted\n")
        for name in changed:
            file.write(f"  rerouted {name}\n")
        file.write(f"The other {len(order) - len(taken)} nets are those of {arguments.placed}, line for line\n")
        file.write(f"Router DRC markers: {len(markers)}, all on held nets' copies, none on a spliced net\n")


if __name__ == "__main__":
    main()
