"""Summarize a detailed router's marker report by kind, layer and place.

Usage: python3 flow/common/drc_markers.py REPORT [BIN_UM]

Prints the count of each kind on each layer, the nets that appear most often,
and the squares of BIN_UM um (default 50) with the most markers.
"""
import collections
import re
import sys


def main():
    path = sys.argv[1]
    size = float(sys.argv[2]) if len(sys.argv) > 2 else 50.0
    kinds = collections.Counter()
    bins = collections.Counter()
    nets = collections.Counter()
    kind = None
    sources = []
    count = 0
    for line in open(path):
        match = re.match(r"violation type: (.*)", line)
        if match:
            kind = match.group(1).strip()
            continue
        match = re.match(r"\s*srcs: (.*)", line)
        if match:
            sources = match.group(1).split()
            continue
        match = re.match(r"\s*bbox = \(\s*([\d.]+),\s*([\d.]+)\) - \(\s*([\d.]+),\s*([\d.]+)\) on Layer (\S+)", line)
        if match:
            x = (float(match.group(1)) + float(match.group(3))) / 2
            y = (float(match.group(2)) + float(match.group(4))) / 2
            layer = match.group(5)
            kinds[(kind, layer)] += 1
            bins[(int(x // size), int(y // size))] += 1
            for source in sources:
                nets[source] += 1
            count += 1
            continue
        if line.strip():
            raise SystemExit(f"drc_markers: unparsed line: {line.rstrip()}")
    print(f"markers {count}")
    for (kind, layer), number in kinds.most_common():
        print(f"  {number:6d} {kind} on {layer}")
    print("busiest squares (x, y in um):")
    for (bx, by), number in bins.most_common(12):
        print(f"  {number:6d} at {bx * size:.0f}..{(bx + 1) * size:.0f}, {by * size:.0f}..{(by + 1) * size:.0f}")
    print("most frequent sources:")
    for source, number in nets.most_common(12):
        print(f"  {number:6d} {source}")


main()
