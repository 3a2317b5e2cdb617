#!/usr/bin/env python3
"""Model port timing against the routed block's."""

import argparse
import csv
import sys

KINDS = ("setup", "hold", "output_max", "output_min")


def read_slacks(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"views_compare: FAIL, no port checks in {path}")
    slacks = {}
    for row in rows:
        if row["check"] not in KINDS:
            sys.exit(f"views_compare: FAIL, unknown check {row['check']} in {path}")
        slacks[(row["port"], row["check"])] = float(row["slack_ns"])
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("block")
    parser.add_argument("model")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--skip", default="", help="ports left out, separated by spaces")
    args = parser.parse_args()

    block = read_slacks(args.block)
    model = read_slacks(args.model)
    skipped = set(args.skip.split())
    failures = []

    # Pair the checks
    for key in sorted(set(block) | set(model)):
        port, kind = key
        if port in skipped:
            continue
        if key not in model:
            failures.append(f"FAIL  {port} {kind}: the block has the check and the model has no arc")
        elif key not in block:
            failures.append(f"FAIL  {port} {kind}: the model has an arc that the block does not check")

    # Compare slack by port and check
    # A positive difference means the model is optimistic.
    print(f"views_compare: {args.corner} corner, model minus block slack, tolerance {args.tolerance_ps:g} ps")
    print(f"{'check':<12}{'arcs':>6}{'worst ps':>10}  port")
    for kind in KINDS:
        pairs = [(model[key] - block[key], key[0]) for key in block
                 if key[1] == kind and key in model and key[0] not in skipped]
        if not pairs:
            failures.append(f"FAIL  {kind}: no arc of this kind was compared")
            continue
        worst, port = max(pairs, key=lambda pair: abs(pair[0]))
        print(f"{kind:<12}{len(pairs):>6}{worst * 1000:>10.1f}  {port}")
        for difference, name in sorted(pairs, key=lambda pair: pair[1]):
            if abs(difference) * 1000 > args.tolerance_ps:
                failures.append(f"FAIL  {name} {kind}: {difference * 1000:+.1f} ps "
                                f"(block {block[(name, kind)]:.4f} ns, model {model[(name, kind)]:.4f} ns)")

    for line in failures:
        print(line)
    if failures:
        print(f"views_compare: FAIL, {len(failures)} checks at the {args.corner} corner")
        return 1
    print(f"views_compare: PASS at the {args.corner} corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
