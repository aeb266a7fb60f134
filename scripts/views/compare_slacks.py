#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

UNREADABLE = 2


def fail(message):
    print(f"compare_slacks: error: {message}")
    sys.exit(UNREADABLE)


def slack(text, path):
    if text in ("INF", "-INF"):
        return math.inf
    try:
        return float(text)
    except ValueError:
        fail(f"unparsed slack '{text}' in {path}")


def read_ports(path, fields):
    if not path.is_file():
        fail(f"missing {path}")
    ports = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words and words[0] == "reference":
            continue
        if len(words) != fields or words[0] != "port":
            fail(f"unparsed line in {path}: {line}")
        ports[words[1]] = words[2:]
    if not ports:
        fail(f"no port in {path}")
    return ports


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare_corner(corner, block_path, top_path, asynchronous, tolerance):
    block = read_ports(block_path, 6)
    top = read_ports(top_path, 5)
    misses = [f"{port}: at the top only" for port in sorted(set(top) - set(block))]
    groups = {}
    for port, (direction, kind, setup, hold) in sorted(block.items()):
        if port not in top:
            misses.append(f"{port}: not at the top")
            continue
        if top[port][0] != direction:
            misses.append(f"{port}: {direction} in the block, {top[port][0]} at the top")
            continue
        if kind == "clock":
            continue
        flat = (slack(setup, block_path), slack(hold, block_path))
        model = (slack(top[port][1], top_path), slack(top[port][2], top_path))
        if port in asynchronous:
            # the model holds no arc for an asynchronous input
            if model != (math.inf, math.inf):
                misses.append(f"{port}: asynchronous, but the model times it")
            continue
        row = groups.setdefault(group_of(port), {"ports": 0, "flat": [math.inf, math.inf],
                                                 "model": [math.inf, math.inf], "worst": [None, None]})
        row["ports"] += 1
        for side, (expected, found) in enumerate(zip(flat, model)):
            row["flat"][side] = min(row["flat"][side], expected)
            row["model"][side] = min(row["model"][side], found)
            if math.isinf(expected) and math.isinf(found):
                continue
            if math.isinf(expected) or math.isinf(found):
                misses.append(f"{port}: {('setup', 'hold')[side]} timed on one side only")
                continue
            difference = found - expected
            worst = row["worst"][side]
            if worst is None or abs(difference) > abs(worst[0]):
                row["worst"][side] = (difference, port)
            if abs(difference) > tolerance:
                misses.append(f"{port}: {('setup', 'hold')[side]} {found:.1f} ps with the model, "
                              f"{expected:.1f} ps in the block")

    def figure(value):
        return "-" if math.isinf(value) else f"{value:.1f}"

    def worst(entry):
        return "-" if entry is None else f"{entry[0]:+.1f} {entry[1]}"

    print(f"corner {corner}: worst slack in ps, block and model, and the largest difference")
    print(f"  {'ports':16} {'n':>4} {'setup':>15} {'hold':>15}  setup difference           hold difference")
    for name, row in groups.items():
        setup = f"{figure(row['flat'][0])}/{figure(row['model'][0])}"
        hold = f"{figure(row['flat'][1])}/{figure(row['model'][1])}"
        print(f"  {name:16} {row['ports']:4} {setup:>15} {hold:>15}  {worst(row['worst'][0]):26} {worst(row['worst'][1])}")
    largest = max((abs(entry[0]) for row in groups.values() for entry in row["worst"] if entry), default=0.0)
    print(f"corner {corner}: largest difference {largest:.1f} ps, {len(misses)} misses over {tolerance} ps")
    for miss in misses[:20]:
        print(f"  miss {miss}")
    if len(misses) > 20:
        print(f"  ... {len(misses) - 20} more")
    return len(misses)


def main():
    parser = argparse.ArgumentParser(description="Compare port slacks at a bare top with the block's own.")
    parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "BLOCK", "TOP"), required=True)
    parser.add_argument("--asynchronous", nargs="*", default=[])
    parser.add_argument("--tolerance", type=float, default=5.0)
    arguments = parser.parse_args()
    misses = sum(compare_corner(name, Path(block), Path(top), set(arguments.asynchronous), arguments.tolerance)
                 for name, block, top in arguments.corner)
    if misses:
        print(f"compare_slacks: {misses} misses")
        sys.exit(1)
    print("compare_slacks: every port within the tolerance")


if __name__ == "__main__":
    main()
