#!/usr/bin/env python3
"""Compare two abstracts up to the order of their pins

A layout that passes through DEF gets its supply pins ahead of the signal
pins, so its abstract lists the same pins in another order. Each PIN block
and everything outside them must be equal.
"""

import re
import sys


def blocks(path):
    text = open(path).read()
    pins = {match.group(1): match.group(0) for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S)}
    rest = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", text, flags=re.M | re.S)
    rest = "\n".join(line for line in rest.split("\n") if not line.startswith("#"))
    return pins, rest


def main():
    first, second = sys.argv[1], sys.argv[2]
    pins_first, rest_first = blocks(first)
    pins_second, rest_second = blocks(second)
    problems = []
    if set(pins_first) != set(pins_second):
        problems.append(f"pins only in one: {sorted(set(pins_first) ^ set(pins_second))[:5]}")
    differing = [name for name in pins_first if name in pins_second and pins_first[name] != pins_second[name]]
    if differing:
        problems.append(f"{len(differing)} pins differ: {differing[:5]}")
    if rest_first != rest_second:
        problems.append("the text outside the pins differs")
    if not pins_first:
        problems.append(f"no pins read from {first}")
    if problems:
        print(f"abstract_compare: FAIL, {first} and {second}: " + "; ".join(problems))
        return 1
    print(f"abstract_compare: PASS, {len(pins_first)} pins and the obstructions equal in {first} and {second}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
