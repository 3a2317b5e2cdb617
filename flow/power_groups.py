#!/usr/bin/env python3
# Power by group and unit

import argparse
import collections
import re
import sys


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_groups: unexpected header in {path}: {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_groups: {path}:{number}: {len(fields)} fields")
            rows.append((fields[0], fields[1], *[float(value) for value in fields[2:]]))
    return rows


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as script:
        for number, line in enumerate(script, start=1):
            # the table ends where the script that applies it begins
            if line.startswith("foreach "):
                break
            match = pattern.match(line.strip())
            if not match:
                sys.exit(f"power_groups: {path}:{number}: unparsed line")
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def is_register(cell):
    return re.match(r"sg13g2_(s?dfrbp|dfrbpq|sdfrbpq|dllrq)", cell) is not None


def group_of(name, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if is_register(cell):
        return "registers"
    if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
        return "clock gates"
    if re.match(r"(clkbuf|clkload|clk_trunk|clk_)", name):
        return "clock tree buffers"
    if cell.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
        return "tie cells"
    if cell.startswith("sg13g2_dlygate") or name.startswith("hold"):
        return "hold delay cells"
    if cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")) or name.startswith(("TAP", "FILLER", "ANTENNA", "PHY")):
        return "fill, taps and diodes"
    if cell.startswith("sg13g2_buf") or name.startswith(("rebuffer", "fanout", "load_slew", "tree_", "max_cap", "split", "input", "output")):
        return "signal buffers"
    return "logic"


def unit_of(name, owners=None):
    if "." in name:
        return name.split(".")[0]
    if owners and name in owners:
        return owners[name]
    return "(unattributed)"


def read_owners(path):
    # Give each cell without a hierarchical name the unit of the first named
    # cell that its output reaches, so that flat logic counts with its unit.
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")
    outputs = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
    with open(path) as netlist:
        text = netlist.read()
    drives = collections.defaultdict(list)
    sinks = collections.defaultdict(list)
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\").replace("\\", "")
        for pin, net in connection.findall(body):
            net = net.strip()
            if not net:
                continue
            if pin in outputs:
                drives[name].append(net)
            else:
                sinks[net].append(name)
    owners = {}
    for start in drives:
        if "." in start:
            continue
        seen = {start}
        frontier = [start]
        found = None
        while frontier and found is None:
            following = []
            for cell in frontier:
                for net in drives.get(cell, ()):
                    for sink in sinks.get(net, ()):
                        if "." in sink:
                            found = sink.split(".")[0]
                            break
                        if sink not in seen:
                            seen.add(sink)
                            following.append(sink)
                    if found:
                        break
                if found:
                    break
            frontier = following[:2000]
        if found:
            owners[start] = found
    return owners


def register_base(name):
    base = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    base = re.sub(r"\[\d+\]", "", base)
    base = re.sub(r"\.g_(\w+?)\.", ".", base)
    return base


def main():
    parser = argparse.ArgumentParser(description="power by group, unit and register group")
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", help="final netlist, to give unnamed cells a unit")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--groups", type=int, default=25)
    arguments = parser.parse_args()

    rows = read_instances(arguments.instances)
    activity = read_activity(arguments.activity)
    owners = read_owners(arguments.netlist) if arguments.netlist else None
    if arguments.clock not in activity:
        sys.exit(f"power_groups: no activity for the clock {arguments.clock}")
    clock_density = activity[arguments.clock][0]
    print(f"power_groups: {len(rows)} instances, clock {arguments.clock} at {clock_density / 2e6:.1f} MHz")

    total = sum(row[5] for row in rows)
    leakage = sum(row[4] for row in rows)
    by_group = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, cell, internal, switching, leak, power in rows:
        group = group_of(name, cell)
        for table, key in ((by_group, group), (by_unit, unit_of(name, owners) if group not in ("clock tree buffers", "clock gates") else "(clock tree and gates)")):
            table[key][0] += 1
            table[key][1] += power
            table[key][2] += leak

    print(f"\ntotal {total * 1e3:.2f} mW, leakage {leakage * 1e3:.3f} mW")
    print("\nby group: cells, mW, share, leakage mW")
    for key, (count, power, leak) in sorted(by_group.items(), key=lambda item: -item[1][1]):
        print(f"  {key:24s} {count:7d} {power * 1e3:8.2f} {100 * power / total:5.1f}% {leak * 1e3:7.3f}")
    print("\nby unit: cells, mW, share")
    for key, (count, power, leak) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        print(f"  {key:24s} {count:7d} {power * 1e3:8.2f} {100 * power / total:5.1f}%")

    # Registers by the share of cycles in which their clock pin rises
    missing = 0
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    buckets = collections.OrderedDict((label, [0, 0.0]) for label in
                                      ("every cycle", "50% to 99%", "10% to 50%", "under 10%"))
    for name, cell, internal, switching, leak, power in rows:
        if not is_register(cell) or cell.startswith("sg13g2_dllrq"):
            continue
        clock_pin = activity.get(f"{name}.CLK")
        data_pin = activity.get(f"{name}.Q")
        if clock_pin is None or data_pin is None:
            missing += 1
            continue
        clocked = clock_pin[0] / clock_density
        label = ("every cycle" if clocked >= 0.99 else "50% to 99%" if clocked >= 0.5
                 else "10% to 50%" if clocked >= 0.1 else "under 10%")
        buckets[label][0] += 1
        buckets[label][1] += power
        group = groups[register_base(name)]
        group[0] += 1
        group[1] += power
        group[2] += clocked
        group[3] += data_pin[0] / clock_density
    if missing:
        sys.exit(f"power_groups: {missing} registers without CLK or Q activity")
    print("\nregisters by share of cycles clocked: registers, mW")
    for label, (count, power) in buckets.items():
        print(f"  {label:24s} {count:7d} {power * 1e3:8.2f}")
    print("\nlargest register groups: registers, mW, share of cycles clocked, mean Q changes per cycle")
    for base, (count, power, clocked, changes) in sorted(groups.items(), key=lambda item: -item[1][1])[:arguments.groups]:
        print(f"  {base:48s} {count:5d} {power * 1e3:7.3f} {clocked / count:7.3f} {changes / count:8.5f}")


if __name__ == "__main__":
    main()
