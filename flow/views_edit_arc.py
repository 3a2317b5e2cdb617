#!/usr/bin/env python3
"""Copy a Liberty model with one arc moved, for the bad case of the model check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--add-ns", type=float, required=True)
    args = parser.parse_args()

    lines = open(args.liberty).read().split("\n")

    # Find the pin's group and the timing group of that type inside it
    start = next((index for index, line in enumerate(lines)
                  if line.strip() == f'pin("{args.pin}") {{'), None)
    if start is None:
        sys.exit(f"views_edit_arc: no pin {args.pin} in {args.liberty}")
    group = None
    for index in range(start + 1, len(lines)):
        if lines[index].strip().startswith("pin("):
            break
        if lines[index].strip() == f"timing_type : {args.timing_type};":
            group = index
            break
    if group is None:
        sys.exit(f"views_edit_arc: pin {args.pin} has no {args.timing_type} arc")

    # Add the shift to every table value up to the end of that group
    depth = 1
    edited = 0
    for index in range(group + 1, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth <= 0:
            break
        if "values(" in lines[index] or lines[index].lstrip().startswith('"'):
            lines[index] = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?",
                                  lambda number: f"{float(number.group()) + args.add_ns:.5f}",
                                  lines[index])
            edited += 1
    if not edited:
        sys.exit(f"views_edit_arc: no table under the {args.timing_type} arc of {args.pin}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"views_edit_arc: moved the {args.timing_type} arc of {args.pin} by {args.add_ns:+g} ns "
          f"({edited} table lines) in {args.output}")


if __name__ == "__main__":
    main()
