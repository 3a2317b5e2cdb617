#!/usr/bin/env python3
# Bad floorplan case
"""Write a copy of a placed DEF with tap bank 1 turned 90 degrees and the
chip-side pin m_axis_tready moved to the north edge."""
import re
import sys


def main(source, target):
    text = open(source).read()
    print(f"bad floorplan: reading {source}")

    # Turn tap bank 1
    component = re.compile(r"(- u_tap_store[./]u_bank1[./]u_macro \S+ \+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \) )(\S+)( ;)")
    text, turned = component.subn(lambda match: match.group(1) + "W" + match.group(3), text)
    if turned != 1:
        sys.exit(f"bad floorplan: found {turned} tap bank 1 components, expected one")

    # Move m_axis_tready to the middle of the north edge
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    if not die:
        sys.exit("bad floorplan: no DIEAREA line")
    width, height = int(die.group(1)), int(die.group(2))
    pin = re.compile(r"(- m_axis_tready \+ NET m_axis_tready .*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \) )\S+( ;)", re.S)
    text, moved = pin.subn(lambda match: f"{match.group(1)}{width // 2} {height - 360}{match.group(2)}S{match.group(3)}", text, count=1)
    if moved != 1:
        sys.exit("bad floorplan: no placed pin m_axis_tready")

    open(target, "w").write(text)
    print(f"bad floorplan: wrote {target} with tap bank 1 turned and m_axis_tready on the north edge")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: bad_floorplan.py PLACED_DEF BAD_DEF")
    main(sys.argv[1], sys.argv[2])
