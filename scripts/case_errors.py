#!/usr/bin/env python3
"""Counts a bench log's output errors by frame of its case, for the record of a case run on other RTL."""

import argparse
import re
import sys


def frame_starts(expect_file):
    starts = []
    with open(expect_file) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            word = int(line, 16)
            start = word >> 64
            if start != 0xFFFFFFFF and (word >> 32) & 1:
                starts.append(start)
    if not starts:
        sys.exit(f"case_errors: no frame start in {expect_file}")
    return starts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="bench log, run with +report_limit large enough to print every error")
    parser.add_argument("--case", required=True, help="case folder, whose expect.hex gives the frame starts")
    parser.add_argument("--modes", nargs="+", required=True, help="mode of each frame, in order")
    parser.add_argument("--each-frame-fails", action="store_true",
                        help="exit 1 unless the run failed with errors in every frame")
    args = parser.parse_args()

    starts = frame_starts(f"{args.case}/expect.hex")
    if len(starts) != len(args.modes):
        sys.exit(f"case_errors: {len(starts)} frames in the case, {len(args.modes)} modes given")
    counts = [0] * len(starts)
    firsts = [None] * len(starts)
    verdict = None
    with open(args.log) as handle:
        for line in handle:
            if "BENCH PASS" in line or "BENCH FAIL" in line:
                verdict = line.strip()
            match = re.search(r"ERROR cycle (\d+): (.*)", line)
            if not match:
                continue
            cycle = int(match.group(1))
            frame = max(index for index, start in enumerate(starts) if start <= cycle) if cycle >= starts[0] else 0
            counts[frame] += 1
            if firsts[frame] is None:
                firsts[frame] = f"cycle {cycle}: {match.group(2)}"
    if verdict is None:
        sys.exit("case_errors: the log has no verdict")
    print(f"{'frame':>5}  {'starts':>7}  {'mode':<22} {'errors':>6}  first")
    for index, start in enumerate(starts):
        print(f"{index:>5}  {start:>7}  {args.modes[index]:<22} {counts[index]:>6}  {firsts[index] or '-'}")
    print(verdict)
    if args.each_frame_fails and ("BENCH FAIL" not in verdict or 0 in counts):
        sys.exit(1)


if __name__ == "__main__":
    main()
