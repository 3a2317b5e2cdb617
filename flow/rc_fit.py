#!/usr/bin/env python3
# RC table fit and check

import argparse
import os
import sys
import textwrap

import numpy as np


class InputError(Exception):
    pass


def say(text):
    print(f"rc_fit: {text}", flush=True)


def plain_name(name):
    return name.replace("\\", "")


# Read a SPEF file
# Each net gives its total capacitance (ground and coupling), its coupling
# alone and the sum of its resistors, in fF and ohm.
def read_spef(path):
    if not os.path.isfile(path):
        raise InputError(f"no SPEF file {path}")
    say(f"reading {path}")
    units = {"FF": 1.0, "PF": 1e3}
    cap_unit = None
    names = {}
    nets = {}
    section = "header"
    net = None
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "*C_UNIT":
                if float(fields[1]) != 1.0 or fields[2] not in units:
                    raise InputError(f"{path}:{number}: unknown capacitance unit {line.strip()}")
                cap_unit = units[fields[2]]
            elif keyword == "*R_UNIT":
                if fields[1:] != ["1", "OHM"]:
                    raise InputError(f"{path}:{number}: unknown resistance unit {line.strip()}")
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword == "*D_NET":
                if cap_unit is None:
                    raise InputError(f"{path}: no *C_UNIT before the first net")
                net = {"name": names.get(fields[1], fields[1]), "total": float(fields[2]) * cap_unit,
                       "ground": 0.0, "coupling": 0.0, "resistance": 0.0}
                section = "net"
            elif keyword in ("*CONN", "*CAP", "*RES") and net is not None:
                section = keyword[1:].lower()
            elif keyword == "*END" and net is not None:
                nets[plain_name(net["name"])] = net
                net = None
                section = "between"
            elif section == "names" and len(fields) == 2 and keyword.startswith("*"):
                names[keyword] = fields[1]
            elif section == "ports" and len(fields) >= 2:
                pass
            elif section == "conn" and keyword in ("*I", "*P"):
                pass
            elif section == "cap" and len(fields) == 3:
                net["ground"] += float(fields[2]) * cap_unit
            elif section == "cap" and len(fields) == 4:
                net["coupling"] += float(fields[3]) * cap_unit
            elif section == "res" and len(fields) == 4:
                net["resistance"] += float(fields[3])
            elif section == "header" and keyword.startswith("*"):
                pass
            else:
                raise InputError(f"{path}:{number}: unparsed line {line.strip()[:80]}")
    if net is not None:
        raise InputError(f"{path}: net {net['name']} has no *END")
    if not nets:
        raise InputError(f"{path}: no net")
    for net in nets.values():
        if abs(net["ground"] + net["coupling"] - net["total"]) > 1e-3 + 1e-3 * net["total"]:
            raise InputError(f"{path}: net {net['name']} total {net['total']:.4f} fF is not the sum of its capacitors")
    say(f"  {len(nets)} nets")
    return nets


# Read the routed lengths and via counts
def read_routed(path):
    if not os.path.isfile(path):
        raise InputError(f"no routed lengths {path}")
    say(f"reading {path}")
    with open(path) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header[:2] != ["net", "type"]:
            raise InputError(f"{path}: unexpected header {header}")
        columns = header[2:]
        nets = {}
        for number, line in enumerate(channel, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            try:
                values = dict(zip(columns, map(float, fields[2:])))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line {line.strip()[:80]}")
            name = plain_name(fields[0])
            if name in nets:
                raise InputError(f"{path}: net {name} twice")
            nets[name] = {"type": fields[1], **values}
    metals = [column for column in columns if not column.lower().startswith(("via", "topvia"))]
    cuts = [column for column in columns if column not in metals]
    say(f"  {len(nets)} nets, layers {' '.join(metals)}, cuts {' '.join(cuts)}")
    return nets, metals, cuts


def read_pins(path):
    if not os.path.isfile(path):
        raise InputError(f"no pin loads {path}")
    pins = {}
    with open(path) as channel:
        if channel.readline().split() != ["net", "pin_fF"]:
            raise InputError(f"{path}: unexpected header")
        for number, line in enumerate(channel, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                pins[plain_name(fields[0])] = float(fields[1])
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: unparsed line {line.strip()[:80]}")
    return pins


# Read a table of set_layer_rc and set_wire_rc lines
def read_table(path):
    if not os.path.isfile(path):
        raise InputError(f"no RC table {path}")
    layers = {}
    vias = {}
    wires = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            options = dict(zip(words[1::2], words[2::2]))
            try:
                if words[0] == "set_layer_rc" and "-layer" in options:
                    layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
                elif words[0] == "set_layer_rc" and "-via" in options:
                    vias[options["-via"]] = float(options["-resistance"])
                elif words[0] == "set_wire_rc" and words[1] in ("-signal", "-clock"):
                    options = dict(zip(words[2::2], words[3::2]))
                    wires[words[1][1:]] = (float(options["-resistance"]), float(options["-capacitance"]))
                else:
                    raise KeyError(words[0])
            except (KeyError, ValueError, IndexError):
                raise InputError(f"{path}:{number}: unparsed line {text[:80]}")
    return layers, vias, wires


def newer_or_fail(later, earlier):
    for path in (later, earlier):
        if not os.path.exists(path):
            raise InputError(f"no file {path}")
    if os.path.getmtime(later) < os.path.getmtime(earlier):
        raise InputError(f"{later} is older than {earlier}")


# Match the nets of the extraction, the routes and the estimate
def common_nets(extracted, routed, metals, min_length):
    missing = sorted(set(extracted) - set(routed))
    if missing:
        raise InputError(f"{len(missing)} extracted nets not in the routed database, such as {missing[0]}")
    long_nets = [name for name in extracted if sum(routed[name][metal] for metal in metals) > min_length]
    if not long_nets:
        raise InputError(f"no net longer than {min_length} um")
    return long_nets


# Fit by least squares on the relative error
def fit_relative(lengths, target):
    scaled = lengths / target[:, None]
    values, _, rank, _ = np.linalg.lstsq(scaled, np.ones(len(target)), rcond=None)
    if rank < lengths.shape[1]:
        raise InputError("the fit is singular")
    return values


def used_columns(matrix, names, share):
    totals = matrix.sum(axis=0)
    return [name for name, total in zip(names, totals) if total > share * totals.sum()]


def share_within(estimate, extracted, tolerance):
    error = (estimate - extracted) / extracted
    return np.mean(np.abs(error) <= tolerance), error


def fit(arguments):
    data = arguments.data
    flow = arguments.flow
    for name in ("routed.tsv", "estimate.spef"):
        newer_or_fail(os.path.join(data, name), os.path.join(flow, "10_final.odb"))
    newer_or_fail(os.path.join(flow, "10_final.spef"), os.path.join(flow, "8_global_route.odb"))
    newer_or_fail(os.path.join(flow, "10_final.odb"), os.path.join(flow, "8_global_route.odb"))
    extracted = read_spef(os.path.join(flow, "10_final.spef"))
    routed, metals, cuts = read_routed(os.path.join(data, "routed.tsv"))
    old_layers, old_vias, old_wires = read_table(arguments.table)
    estimate = read_spef(os.path.join(data, "estimate.spef"))
    global_length = {}
    for metal in metals:
        # Each pass priced its layer at 1 fF/um.
        global_length[metal] = read_spef(os.path.join(data, f"length_{metal}.spef"))
    long_nets = common_nets(extracted, routed, metals, arguments.min_length)
    for metal in metals:
        if set(global_length[metal]) != set(estimate):
            raise InputError(f"the nets of the {metal} pass differ from the estimate")

    # Gather the fit data
    names = [name for name in long_nets if name in estimate]
    if len(names) < len(long_nets):
        raise InputError(f"{len(long_nets) - len(names)} long nets have no estimate")
    total = np.array([extracted[name]["total"] for name in names])
    resistance = np.array([extracted[name]["resistance"] for name in names])
    routed_length = np.array([[routed[name][metal] for metal in metals] for name in names])
    via_count = np.array([[routed[name][cut] for cut in cuts] for name in names])
    global_route = np.array([[global_length[metal][name]["total"] for metal in metals] for name in names])
    say(f"{len(names)} nets longer than {arguments.min_length:g} um, "
        f"coupling {sum(extracted[name]['coupling'] for name in names) / total.sum():.1%} of their capacitance")

    # Check that the layer passes add up to the estimate
    priced = [metal for metal in metals if metal in old_layers]
    unpriced = [metals.index(metal) for metal in metals if metal not in old_layers]
    clean = global_route[:, unpriced].sum(axis=1) < 0.5
    prediction = global_route[:, [metals.index(metal) for metal in priced]] @ \
        np.array([old_layers[metal][1] * 1e3 for metal in priced])
    estimated = np.array([estimate[name]["total"] for name in names])
    deviation = np.abs(prediction - estimated) / estimated
    off = int(np.sum(deviation[clean] > 0.005))
    say(f"layer passes against the estimate: {off} of {int(clean.sum())} nets off by more than 0.5%")
    if off > 0.01 * clean.sum():
        raise InputError("the estimate is not the sum of the layer passes, so the fit does not apply")
    if (~clean).sum():
        say(f"{int((~clean).sum())} nets with global routes on {' '.join(metals[i] for i in unpriced)} left out")
    names = [name for name, keep in zip(names, clean) if keep]
    total, resistance, routed_length, via_count, global_route = \
        (array[clean] for array in (total, resistance, routed_length, via_count, global_route))

    # Fit resistance to the routed wires and vias
    routed_metals = used_columns(routed_length, metals, 0.01)
    routed_cuts = used_columns(via_count, cuts, 0.01)
    matrix = np.hstack([routed_length[:, [metals.index(m) for m in routed_metals]],
                        via_count[:, [cuts.index(c) for c in routed_cuts]]])
    values = fit_relative(matrix, resistance)
    if np.any(values <= 0):
        raise InputError(f"resistance fit gave a value of zero or less: {values}")
    layer_resistance = dict(zip(routed_metals, values[:len(routed_metals)]))
    via_resistance = dict(zip(routed_cuts, values[len(routed_metals):]))
    within, _ = share_within(matrix @ values, resistance, arguments.tolerance)
    say(f"resistance on routed lengths: {within:.1%} of nets within {arguments.tolerance:.0%}")

    # Fit capacitance to the routed wires
    matrix = routed_length[:, [metals.index(m) for m in routed_metals]]
    values = fit_relative(matrix, total)
    routed_capacitance = dict(zip(routed_metals, values))
    within, _ = share_within(matrix @ values, total, arguments.tolerance)
    say(f"capacitance on routed lengths: {within:.1%} of nets within {arguments.tolerance:.0%}")

    # Fit capacitance to the global routes
    global_metals = used_columns(global_route, metals, 0.01)
    matrix = global_route[:, [metals.index(m) for m in global_metals]]
    values = fit_relative(matrix, total)
    if np.any(values <= 0):
        raise InputError(f"capacitance fit gave a value of zero or less: {values}")
    global_capacitance = dict(zip(global_metals, values))
    new_within, error = share_within(matrix @ values, total, arguments.tolerance)
    old_within, _ = share_within(estimated[clean], total, arguments.tolerance)
    say(f"capacitance on global routes: {new_within:.1%} of nets within {arguments.tolerance:.0%} "
        f"(old table {old_within:.1%}), median error {np.median(error):+.1%}")

    # Show the error against the coupling share
    coupling = np.array([extracted[name]["coupling"] for name in names]) / total
    edges = np.percentile(coupling, [0, 20, 40, 60, 80, 100])
    groups = np.clip(np.searchsorted(edges, coupling, side="right") - 1, 0, 4)
    say("median error by fifth of coupling share: " + ", ".join(
        f"{edges[g]:.0%} to {edges[g + 1]:.0%} {np.median(error[groups == g]):+.1%}" for g in range(5)))

    # Pick each value
    # Capacitance comes from the global routes where they use the layer, else
    # from the routed wires. Resistance and vias come from the routed wires.
    layers = {}
    notes = {}
    for metal in old_layers:
        old_resistance, old_capacitance = old_layers[metal]
        if metal in global_capacitance:
            capacitance = global_capacitance[metal] * 1e-3
        elif metal in routed_capacitance:
            capacitance = routed_capacitance[metal] * 1e-3
            notes[metal] = "carries too little of the global routes, so its capacitance is fitted to the routed lengths"
        else:
            capacitance = old_capacitance
            notes[metal] = "keeps its capacitance, which no route uses enough to fit"
        if metal in layer_resistance:
            resistance_value = layer_resistance[metal] * 1e-3
        else:
            resistance_value = old_resistance
            notes[metal] = notes.get(metal, "keeps its resistance, which no route uses enough to fit")
        layers[metal] = (resistance_value, capacitance)
    lef_vias = lef_cut_resistance(arguments.tech_lef)
    missing = [cut for cut in old_vias if cut not in via_resistance and cut not in lef_vias]
    if missing:
        raise InputError(f"no fit and no LEF resistance for {', '.join(missing)}")
    vias = {cut: via_resistance[cut] * 1e-3 if cut in via_resistance else lef_vias[cut] * 1e-3 for cut in old_vias}

    # Weight the layers by the global routes of each kind of net
    everything = [name for name in estimate if name in routed]
    wires = {}
    for kind in ("signal", "clock"):
        chosen = [name for name in everything if routed[name]["type"] == kind.upper()]
        if not chosen:
            raise InputError(f"no {kind} net")
        usage = {metal: sum(global_length[metal][name]["total"] for name in chosen) for metal in layers}
        weight = sum(usage.values())
        wires[kind] = (sum(layers[m][0] * usage[m] for m in layers) / weight,
                       sum(layers[m][1] * usage[m] for m in layers) / weight)
        say(f"{kind} wires: {len(chosen)} nets, layer use " +
            " ".join(f"{m} {usage[m] / weight:.0%}" for m in layers))

    # Report the table
    say("layer       R old (kohm/um)  R new      C old (pF/um)  C new      C routed fit")
    for metal, (resistance_value, capacitance) in layers.items():
        routed_value = f"{routed_capacitance[metal] * 1e-3:.4e}" if metal in routed_capacitance else "-"
        say(f"{metal:11s} {old_layers[metal][0]:.4e}       {resistance_value:.4e} "
            f"{old_layers[metal][1]:.4e}     {capacitance:.4e} {routed_value}")
    for cut, value in vias.items():
        say(f"{cut:11s} {old_vias[cut]:.4e}       {value:.4e}")
    for kind, (resistance_value, capacitance) in wires.items():
        old = old_wires.get(kind, (float("nan"), float("nan")))
        say(f"{kind:11s} {old[0]:.4e}       {resistance_value:.4e} {old[1]:.4e}     {capacitance:.4e}")

    # Write the table
    run = f"{flow}, {arguments.run}" if arguments.run else flow
    note = (f"Generated by flow/rc_fit.py (make rc-fit) from {run}. Rerun the fit rather than "
            f"editing this file. Capacitance counts the ground and coupling capacitance of the "
            f"extraction, fitted over {len(names):,} nets longer than {arguments.min_length:g} um. "
            f"Values are in kilohm and picofarad per micron.")
    lines = ["# Wire parasitics for estimates", ""]
    lines += [f"# {text}" for text in textwrap.wrap(note, 74)]
    lines += [
        "",
        "# Layers and vias",
    ]
    for metal, (resistance_value, capacitance) in layers.items():
        if metal in notes:
            lines += [f"# {text}" for text in textwrap.wrap(f"{metal} {notes[metal]}.", 74)]
        lines.append(f"set_layer_rc -layer {metal} -resistance {resistance_value:.5e} -capacitance {capacitance:.5e}")
    lines.append("")
    kept = [cut for cut in vias if cut not in via_resistance]
    if kept:
        lines += [f"# {text}" for text in textwrap.wrap(
            f"{' and '.join(kept)} take the technology LEF's resistance, because too few routes use them to fit.", 74)]
    for cut, value in vias.items():
        lines.append(f"set_layer_rc -via {cut} -resistance {value:.5e}")
    lines += ["", "# Signal and clock wires before routing"]
    for kind, (resistance_value, capacitance) in wires.items():
        lines.append(f"set_wire_rc -{kind} -resistance {resistance_value:.5e} -capacitance {capacitance:.5e}")
    with open(arguments.output, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    say(f"wrote {arguments.output}")


def histogram(error):
    edges = [-np.inf, -0.3, -0.2, -0.1, -0.05, 0.0, 0.05, 0.1, 0.2, 0.3, np.inf]
    counts, _ = np.histogram(error, bins=edges)
    largest = max(counts.max(), 1)
    for low, high, count in zip(edges[:-1], edges[1:], counts):
        label = f"under {high:+.0%}" if low == -np.inf else f"over {low:+.0%}" if high == np.inf \
            else f"{low:+.0%} to {high:+.0%}"
        print(f"  {label:14s} {count:6d} {'#' * int(round(40 * count / largest))}")


# Resistance per cut of each cut layer in the technology LEF, in ohm
def lef_cut_resistance(path):
    found = {}
    layer = None
    cut = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                layer, cut = words[1], False
            elif words[:2] == ["TYPE", "CUT"] and layer:
                cut = True
            elif words[:1] == ["END"] and layer and words[1:2] == [layer]:
                layer = None
            elif layer and cut and words[:1] == ["RESISTANCE"]:
                try:
                    found[layer] = float(words[1].rstrip(";"))
                except (IndexError, ValueError):
                    raise InputError(f"{path}: cannot read {line.strip()!r}")
    if not found:
        raise InputError(f"{path}: no cut resistance")
    return found


def check(arguments):
    data = arguments.data
    flow = arguments.flow
    for name in ("routed.tsv", "estimate.spef", "pins.tsv", "length_total.spef", "route_length.spef",
                 "route_vias.spef"):
        newer_or_fail(os.path.join(data, name), os.path.join(flow, "10_final.odb"))
    newer_or_fail(os.path.join(flow, "10_final.spef"), os.path.join(flow, "8_global_route.odb"))
    newer_or_fail(os.path.join(flow, "10_final.odb"), os.path.join(flow, "8_global_route.odb"))
    extracted = read_spef(os.path.join(flow, "10_final.spef"))
    estimate = read_spef(os.path.join(data, "estimate.spef"))
    routed, metals, cuts = read_routed(os.path.join(data, "routed.tsv"))
    pins = read_pins(os.path.join(data, "pins.tsv"))
    # The length pass priced every layer at 1 fF/um.
    priced_length = read_spef(os.path.join(data, "length_total.spef"))
    # The drawn-length pass priced every layer at 1 ohm/um and every via at zero.
    drawn_length = read_spef(os.path.join(data, "route_length.spef"))
    # The via pass priced every via at 1 ohm and every layer at zero.
    route_vias = read_spef(os.path.join(data, "route_vias.spef"))
    long_nets = common_nets(extracted, routed, metals, arguments.min_length)

    # Compare each long net
    missing = [name for name in long_nets if name not in estimate]
    names = [name for name in long_nets if name in estimate]
    extracted_cap = np.array([extracted[name]["total"] for name in names])
    estimated_cap = np.array([estimate[name]["total"] for name in names])
    _, error = share_within(estimated_cap, extracted_cap, arguments.tolerance)
    passed = int(np.sum(np.abs(error) <= arguments.tolerance))
    share = passed / len(long_nets)
    for name in missing[:10]:
        print(f"MISS  {name} has no global-route estimate")

    print(f"nets longer than {arguments.min_length:g} um: {len(long_nets)}, "
          f"{len(missing)} without an estimate, coupling "
          f"{sum(extracted[name]['coupling'] for name in long_nets) / sum(extracted[name]['total'] for name in long_nets):.1%}"
          " of the extracted capacitance")
    print("global-route capacitance against extracted, (estimate - extracted) / extracted:")
    histogram(error)
    print(f"  median {np.median(error):+.1%}, mean {np.mean(error):+.1%}")

    # List the worst nets
    print("worst nets (global um is the drawn length of the global route, priced um the length that the")
    print("estimate prices at the layers' capacitance):")
    print(f"  {'net':48s} {'type':6s} {'routed um':>9s} {'global um':>9s} {'priced um':>9s} {'est fF':>8s} "
          f"{'ext fF':>8s} {'error':>7s} {'coupling':>8s}")
    for index in np.argsort(-np.abs(error))[:arguments.worst]:
        name = names[index]
        length = sum(routed[name][metal] for metal in metals)
        drawn = drawn_length[name]["resistance"] if name in drawn_length else float("nan")
        priced = priced_length[name]["total"] if name in priced_length else float("nan")
        print(f"  {name[:48]:48s} {routed[name]['type']:6s} {length:9.1f} {drawn:9.1f} {priced:9.1f} "
              f"{estimated_cap[index]:8.2f} {extracted_cap[index]:8.2f} {error[index]:+7.1%} "
              f"{extracted[name]['coupling'] / extracted[name]['total']:8.0%}")

    # Report the global routes' length against the routed length
    routed_total = np.array([sum(routed[name][metal] for metal in metals) for name in names])
    drawn = np.array([drawn_length[name]["resistance"] if name in drawn_length else np.nan for name in names])
    priced = np.array([priced_length[name]["total"] if name in priced_length else np.nan for name in names])
    for label, length in (("drawn length", drawn), ("priced length", priced)):
        ratio = length / routed_total
        detour = np.nansum(np.clip(length - routed_total, 0, None)) / np.nansum(length)
        print(f"INFO  {label:16s} {np.nanmean(np.abs(ratio - 1) <= arguments.tolerance):.1%} of nets within "
              f"{arguments.tolerance:.0%} of routed, median ratio {np.nanmedian(ratio):.3f}, "
              f"{int(np.nansum(ratio > 1.3))} nets over 1.3, detour {detour:.1%} of the length")

    routed_vias = sum(sum(routed[name][cut] for cut in cuts) for name in names)
    global_vias = sum(route_vias[name]["resistance"] for name in names if name in route_vias)
    print(f"INFO  vias             {global_vias:.0f} on the global routes, {routed_vias:.0f} routed "
          f"({global_vias / routed_vias - 1:+.1%})")

    # Report the error against the coupling share
    coupling = np.array([extracted[name]["coupling"] for name in names]) / extracted_cap
    edges = np.percentile(coupling, [0, 20, 40, 60, 80, 100])
    groups = np.clip(np.searchsorted(edges, coupling, side="right") - 1, 0, 4)
    print("INFO  by coupling      median error by fifth of coupling share: " + ", ".join(
        f"{edges[g]:.0%} to {edges[g + 1]:.0%} {np.median(error[groups == g]):+.1%}" for g in range(5)))

    # Report resistance and the pin-loaded reading
    resistance_share, resistance_error = share_within(
        np.array([estimate[name]["resistance"] for name in names]),
        np.array([extracted[name]["resistance"] for name in names]), arguments.tolerance)
    print(f"INFO  resistance       {resistance_share:.1%} within {arguments.tolerance:.0%}, "
          f"median error {np.median(resistance_error):+.1%}")
    unloaded = [name for name in names if name not in pins]
    if unloaded:
        raise InputError(f"{len(unloaded)} nets have no pin load, such as {unloaded[0]}")
    load = np.array([pins[name] for name in names])
    load_share, _ = share_within(estimated_cap + load, extracted_cap + load, arguments.tolerance)
    print(f"INFO  with pin loads   {load_share:.1%} within {arguments.tolerance:.0%}")

    verdict = "PASS" if share >= arguments.share else "FAIL"
    print(f"{verdict}  share            {share:.1%} ({passed} of {len(long_nets)} nets) within "
          f"{arguments.tolerance:.0%} of extracted, limit {arguments.share:.0%}")
    print(f"RC FIT CHECK {verdict}")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description="Fit the RC table to extraction, or check it.")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("fit", "check"):
        command = commands.add_parser(name)
        command.add_argument("--data", required=True, help="folder of the router's output")
        command.add_argument("--flow", required=True, help="layout folder with 8_global_route and 10_final")
        command.add_argument("--min-length", type=float, default=50.0, help="um")
        command.add_argument("--tolerance", type=float, default=0.1)
    commands.choices["fit"].add_argument("--table", required=True, help="current table")
    commands.choices["fit"].add_argument("--output", required=True)
    commands.choices["fit"].add_argument("--run", default="", help="what made the layout")
    commands.choices["fit"].add_argument("--tech-lef", required=True, help="technology LEF, for cuts too few routes use")
    commands.choices["check"].add_argument("--share", type=float, default=0.9)
    commands.choices["check"].add_argument("--worst", type=int, default=10)
    arguments = parser.parse_args()
    try:
        if arguments.command == "fit":
            fit(arguments)
            return 0
        return check(arguments)
    except InputError as problem:
        print(f"FAIL  input            {problem}")
        print("RC FIT CHECK FAIL" if arguments.command == "check" else "rc_fit: FAIL")
        return 2


if __name__ == "__main__":
    sys.exit(main())
