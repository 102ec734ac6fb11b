#!/usr/bin/env python3
"""Compares the locked bench cases with those of an ECO copy, where only the output sample limit may differ."""

import argparse
import os
import shutil
import sys
import tempfile

FILES = ["commands.hex", "bursts.hex", "samples.hex", "expect.hex", "pixels.hex"]
UNCHANGED = ["commands.hex", "bursts.hex", "samples.hex", "expect.hex"]
SAMPLE_MIN = 4
SAMPLE_MAX = 1019


def limit(value):
    return min(max(value, SAMPLE_MIN), SAMPLE_MAX)


def entries(path):
    with open(path) as handle:
        return [line.split()[0] for line in handle if line.strip() and not line.lstrip().startswith("//")]


def case_names(folder):
    """Folders that hold any of the case files; the other fixtures are not cases."""
    names = []
    for name in sorted(os.listdir(folder)):
        if os.path.isdir(os.path.join(folder, name)) and any(
                os.path.exists(os.path.join(folder, name, file)) for file in FILES):
            names.append(name)
    return names


def compare(locked, copy):
    """Samples compared, samples limited and the faults found in one case."""
    faults = []
    for folder in (locked, copy):
        for file in FILES:
            if not os.path.isfile(os.path.join(folder, file)):
                faults.append(f"{os.path.join(folder, file)} is missing")
    if faults:
        return 0, 0, faults

    # Stimulus, register expectations and segments
    for file in UNCHANGED:
        old = entries(os.path.join(locked, file))
        new = entries(os.path.join(copy, file))
        if old != new:
            lines = [k for k, (a, b) in enumerate(zip(old, new)) if a != b]
            where = f"entry {lines[0]}" if lines else f"{len(old)} against {len(new)} entries"
            faults.append(f"{file} differs ({where})")

    # Expected samples
    old = entries(os.path.join(locked, "pixels.hex"))
    new = entries(os.path.join(copy, "pixels.hex"))
    if len(old) != len(new):
        faults.append(f"pixels.hex holds {len(old)} pixels, the copy {len(new)}")
        return 0, 0, faults
    compared = limited = 0
    for index, (a, b) in enumerate(zip(old, new)):
        a, b = int(a, 16), int(b, 16)
        for name, shift in (("Y", 10), ("C", 0)):
            before = (a >> shift) & 0x3FF
            after = (b >> shift) & 0x3FF
            compared += 1
            if after != before:
                limited += 1
            if after != limit(before):
                if after != before:
                    faults.append(f"pixel {index} {name} {before} became {after}, not {limit(before)}")
                else:
                    faults.append(f"pixel {index} {name} {before} is not limited to {limit(before)}")
        if a >> 20 or b >> 20:
            faults.append(f"pixel {index} has bits above 19")
    return compared, limited, faults


def plant(copy, names):
    """A copy of the cases with one expected sample moved by one where the limit keeps it."""
    folder = tempfile.mkdtemp(prefix="compare_cases_")
    for name in names:
        shutil.copytree(os.path.join(copy, name), os.path.join(folder, name))
    for name in names:
        path = os.path.join(folder, name, "pixels.hex")
        if not os.path.isfile(path):
            continue
        with open(path) as handle:
            lines = handle.readlines()
        for number, line in enumerate(lines):
            if line.lstrip().startswith("//") or not line.strip():
                continue
            value = int(line, 16)
            luma = (value >> 10) & 0x3FF
            if SAMPLE_MIN < luma < SAMPLE_MAX:
                lines[number] = f"{value + (1 << 10):05x}\n"
                with open(path, "w") as handle:
                    handle.writelines(lines)
                print(f"planted: {name} pixels.hex line {number + 1}, Y {luma} -> {luma + 1}")
                return folder
    shutil.rmtree(folder)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to compare, by default every locked one")
    parser.add_argument("--locked", default="tests/cases", help="folder of the locked cases")
    parser.add_argument("--copy", default="build/eco1/src/tests/cases", help="folder of the ECO copy's cases")
    parser.add_argument("--plant", action="store_true",
                        help="compare against a scratch copy with one expected sample moved where the limit "
                             "keeps it, which must fail")
    args = parser.parse_args()

    for folder in (args.locked, args.copy):
        if not os.path.isdir(folder):
            print(f"compare_cases: {folder} is not a folder", file=sys.stderr)
            return 2
    names = args.names or case_names(args.locked)
    if not names:
        print(f"compare_cases: no case in {args.locked}", file=sys.stderr)
        return 2

    copy = args.copy
    if args.plant:
        copy = plant(args.copy, names)
        if copy is None:
            print("compare_cases: no sample to plant a fault on", file=sys.stderr)
            return 2

    failed = []
    total = 0
    print(f"{'case':18} {'samples':>9} {'limited':>8}  result")
    for name in names:
        compared, limited, faults = compare(os.path.join(args.locked, name), os.path.join(copy, name))
        total += compared
        print(f"{name:18} {compared:9} {limited:8}  {'ok' if not faults else 'FAIL'}")
        for fault in faults[:8]:
            print(f"    {fault}")
        if len(faults) > 8:
            print(f"    and {len(faults) - 8} more")
        if faults:
            failed.append(name)
    if not args.names:
        for name in sorted(set(case_names(copy)) - set(names)):
            print(f"{name:18} {'':9} {'':8}  only in the copy")

    if args.plant:
        shutil.rmtree(copy)
    if total == 0:
        print("compare_cases: no expected sample was compared", file=sys.stderr)
        failed.append("(none compared)")
    if failed:
        print(f"COMPARE FAIL {' '.join(failed)}")
        return 1
    print(f"COMPARE PASS {len(names)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
