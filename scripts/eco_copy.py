#!/usr/bin/env python3
"""Builds the patched copy of the sources for a functional ECO.

The frozen sources (rtl, tb, tests, model, doc and design.json) are copied
under OUT, the patches that eco/series lists are applied with patch -p1, the
bench cases are generated again by the patched model, and OUT/design.json is
written with every path pointing into the copy, so that sign-off runs the
copy in full. Any patch that does not apply stops the build.
"""

import argparse
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "tests", "model", "doc", "design.json"]


def fail(message):
    print(f"eco_copy: {message}", file=sys.stderr)
    sys.exit(1)


def series(folder):
    names = []
    with open(os.path.join(folder, "series")) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                names.append(line)
    if not names:
        fail(f"{folder}/series lists no patch")
    return names


def prefixed(path, prefix):
    return os.path.join(prefix, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eco", default="eco", help="folder of the patch set")
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project root")
    parser.add_argument("--no-cases", action="store_true", help="leave the copied cases as they are")
    args = parser.parse_args()

    if os.path.isabs(args.out):
        fail("--out must be relative to the project root, as sign-off reads the design file's paths")
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    for name in COPIED:
        if os.path.isdir(name):
            shutil.copytree(name, os.path.join(args.out, name))
        else:
            shutil.copy2(name, os.path.join(args.out, name))

    for name in series(args.eco):
        path = os.path.abspath(os.path.join(args.eco, name))
        with open(path) as handle:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-", "-d", args.out],
                                    stdin=handle, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            fail(f"{name} does not apply:\n{result.stdout}{result.stderr}")

    if not args.no_cases:
        result = subprocess.run([sys.executable, os.path.join(args.out, "model", "make_cases.py")],
                                capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"the patched model's case generator failed:\n{result.stdout}{result.stderr}")

    with open(os.path.join(args.out, "design.json")) as handle:
        design = json.load(handle)
    design["files"] = [prefixed(path, args.out) for path in design["files"]]
    design["inc"] = [prefixed(path, args.out) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [prefixed(path, args.out) for path in bench["files"]]
    bench["inc"] = [prefixed(path, args.out) for path in bench["inc"]]
    bench["data"] = [prefixed(path, args.out) for path in bench["data"]]
    design["spec"] = prefixed(design["spec"], args.out)
    design["model"] = prefixed(design["model"], args.out)
    for path in design["files"] + bench["files"] + bench["data"] + [design["spec"], design["model"]]:
        if not os.path.exists(path):
            fail(f"{path}, named by the copy's design file, is missing")
    with open(os.path.join(args.out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_copy: {args.out} holds the sources with {len(series(args.eco))} patches applied")


if __name__ == "__main__":
    main()
