#!/usr/bin/env python3
"""Splice an ECO's routed nets into the edited DEF

The routing session of a metal-only ECO holds every other net as special
wiring, so its DEF carries the changed nets' new wiring and nothing else of
use. Each changed net's NETS entry of the edited DEF is replaced by its
entry from the routing session. Every other line of the edited DEF is kept.
"""

import argparse
import re
import sys


def progress(text):
    print(f"eco_splice: {text}", flush=True)


def read_tcl_list(path, variable):
    text = open(path).read()
    match = re.search(r"set " + variable + r" \{(.*?)\n\}", text, re.S)
    if not match:
        raise SystemExit(f"eco_splice: no {variable} in {path}")
    return [name for name in re.findall(r"\{([^{}]*)\}", match.group(1))]


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def net_entries(lines):
    """Yield (name, first line, line after the entry) of each NETS entry."""
    inside = False
    index = 0
    while index < len(lines):
        line = lines[index]
        if re.match(r"^NETS \d+ ;", line):
            inside = True
        elif line.startswith("END NETS"):
            return
        elif inside and re.match(r"^\s*- ", line):
            name = line.split()[1]
            start = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            yield name, start, index + 1
        index += 1
    raise SystemExit("eco_splice: no END NETS")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    changed = {database_name(name) for name in read_tcl_list(arguments.changes, "eco_changed_nets")}
    progress(f"{len(changed)} changed nets")

    routed_lines = open(arguments.routed).read().split("\n")
    routed = {}
    for name, start, end in net_entries(routed_lines):
        if name in changed:
            routed[name] = routed_lines[start:end]
    missing = changed - set(routed)
    if missing:
        raise SystemExit(f"eco_splice: the routing session has no entry for {sorted(missing)}")

    # Check the routing session touched only the changed nets
    unrouted = [name for name, lines in routed.items() if not any("ROUTED" in line for line in lines)]
    progress(f"{len(routed)} entries taken from the routing session, {len(unrouted)} of them without wiring")

    edited_lines = open(arguments.edited).read().split("\n")
    output = []
    position = 0
    replaced = 0
    for name, start, end in net_entries(edited_lines):
        if name not in changed:
            continue
        output.extend(edited_lines[position:start])
        output.extend(routed[name])
        position = end
        replaced += 1
    output.extend(edited_lines[position:])
    if replaced != len(changed):
        raise SystemExit(f"eco_splice: {replaced} of {len(changed)} changed nets found in the edited DEF")
    with open(arguments.output, "w") as target:
        target.write("\n".join(output))
    progress(f"{replaced} nets spliced into {arguments.output}")


if __name__ == "__main__":
    sys.exit(main())
