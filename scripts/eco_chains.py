#!/usr/bin/env python3
"""Scan chain order after a functional patch: each new flop stands just ahead of the start flop that it feeds."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="chain file of the start layout")
    parser.add_argument("--edits", required=True, help="lines 'NEW NEXT' written by the patch stage")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ahead = {}
    with open(args.edits) as edits:
        for line in edits:
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                sys.exit(f"{args.edits}: cannot read {line.strip()!r}")
            ahead.setdefault(words[1], []).append(words[0])

    placed = set()
    lines = []
    with open(args.start) as chains:
        for line in chains:
            words = line.split()
            if len(words) != 2:
                sys.exit(f"{args.start}: cannot read {line.strip()!r}")
            index, name = words
            # several new flops ahead of one start flop stand in the order in which the stage linked them:
            # the last one linked is nearest to it
            for new in ahead.get(name, []):
                lines.append(f"{index} {new}")
                placed.add(new)
            lines.append(f"{index} {name}")
    unplaced = sorted({new for news in ahead.values() for new in news} - placed)
    if unplaced:
        sys.exit(f"new flops ahead of flops in no chain: {' '.join(unplaced)}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
