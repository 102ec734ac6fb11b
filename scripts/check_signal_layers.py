#!/usr/bin/env python3
"""Signal wires above the top routing layer, from the NETS section of a DEF.

Pins of ports are not wires and are not counted: on a padded die they are the
bond pads, which belong to the pad ring. Exits 1 when any signal wire or via
lies above the top layer, and 2 when the DEF cannot be read.
"""
import re
import sys

ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_signal_layers.py DEF TOP_LAYER")
    path, top = sys.argv[1], sys.argv[2]
    if top not in ORDER:
        sys.exit(f"unknown layer {top}")
    highest = ORDER.index(top)
    in_nets = False
    net = None
    nets = 0
    wires = 0
    above = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if in_nets and line.startswith("END NETS"):
                in_nets = False
                break
            if not in_nets:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
                nets += 1
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", line):
                wires += 1
                if layer in ORDER and ORDER.index(layer) > highest:
                    above.setdefault(net, layer)
                elif layer not in ORDER:
                    print(f"check_signal_layers: unknown layer {layer} on net {net}")
                    sys.exit(2)
    if nets == 0 or wires == 0:
        print(f"check_signal_layers: no routed signal net in {path}")
        sys.exit(2)
    print(f"check_signal_layers: {nets} signal nets, {wires} wire segments, top layer {top}")
    for name, layer in sorted(above.items())[:20]:
        print(f"  above: {name} on {layer}")
    if above:
        print(f"check_signal_layers: FAIL, {len(above)} nets above {top}")
        sys.exit(1)
    print("check_signal_layers: PASS")


if __name__ == "__main__":
    main()
