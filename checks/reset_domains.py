#!/usr/bin/env python3
# Reset-domain crossings

import argparse
import json
import re
import sys
import time
import tomllib
from collections import defaultdict, deque

REGISTER_TYPE = re.compile(r"^\$_(?P<kind>DFF|DFFE|DFFSR|DFFSRE|SDFF|SDFFE|SDFFCE)_(?P<letters>[NP01]+)_$")
COMBINATIONAL = {
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_",
    "$_XNOR_", "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_",
}
RESET_CELLS = {"$_BUF_", "$_NOT_", "$_AND_"}
GATE_CLOCK, GATE_ENABLE, GATE_TEST = "CLK", "GATE", "SCE"
SECTIONS = {"case", "clock_gate", "macro", "reset_source", "crossing"}
CROSSING_KEYS = {"reset", "clock", "from", "to", "pins", "sink_reset", "whole_clock", "reason"}


class CheckError(Exception):
    pass


def group_name(name):
    return re.sub(r"(\[\d+\])+$", "", name)


def pattern(text):
    # Only * is a wildcard, since register names hold brackets.
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def names_of(entry, key, where):
    value = entry[key]
    if isinstance(value, str):
        value = [value]
    if not isinstance(value, list) or not all(isinstance(item, str) and item for item in value):
        raise CheckError(f"{where}: {key} must be a name or a list of names")
    return value


def reason_of(entry, where):
    reason = entry.get("reason")
    if not isinstance(reason, str) or not reason.strip():
        raise CheckError(f"{where}: no reason")
    return " ".join(reason.split())


def only_keys(entry, allowed, required, where):
    unknown = set(entry) - allowed
    if unknown:
        raise CheckError(f"{where}: unknown key {', '.join(sorted(unknown))}")
    for key in required:
        if key not in entry:
            raise CheckError(f"{where}: no {key}")


# Reason file

def read_reasons(path, reset_ports, clock_ports):
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"cannot parse {path}: {error}")
    unknown = set(data) - SECTIONS
    if unknown:
        raise CheckError(f"{path}: unknown section {', '.join(sorted(unknown))}")

    case = data.get("case", {})
    only_keys(case, {"ports", "reason"}, ["ports"] if case else [], f"{path} [case]")
    if case:
        reason_of(case, f"{path} [case]")
    constants = dict(case.get("ports", {}))
    for port, value in constants.items():
        if value not in (0, 1):
            raise CheckError(f"{path} [case]: {port} must be 0 or 1")

    gate = data.get("clock_gate", {})
    only_keys(gate, {"cells"}, ["cells"], f"{path} [clock_gate]")
    gate_cells = set(names_of(gate, "cells", f"{path} [clock_gate]"))

    macros = []
    for index, entry in enumerate(data.get("macro", []), 1):
        where = f"{path} [[macro]] {index}"
        only_keys(entry, {"cells", "clock", "reason"}, ["cells", "clock"], where)
        reason_of(entry, where)
        macros.append({"cells": [pattern(item) for item in names_of(entry, "cells", where)],
                       "clock": entry["clock"], "used": 0, "where": where})

    sources = []
    for index, entry in enumerate(data.get("reset_source", []), 1):
        where = f"{path} [[reset_source]] {index}"
        only_keys(entry, {"register", "reason"}, ["register"], where)
        reason_of(entry, where)
        sources.append({"register": pattern(entry["register"]), "used": 0, "where": where})

    crossings = []
    for index, entry in enumerate(data.get("crossing", []), 1):
        where = f"{path} [[crossing]] {index}"
        only_keys(entry, CROSSING_KEYS, ["reset", "from", "to"], where)
        resets = set(names_of(entry, "reset", where))
        for reset in resets - set(reset_ports):
            raise CheckError(f"{where}: {reset} is no reset port of the design")
        clocks = set(names_of(entry, "clock", where)) if "clock" in entry else None
        for clock in (clocks or set()) - set(clock_ports):
            raise CheckError(f"{where}: {clock} is no clock port of the design")
        sink_reset = None
        if "sink_reset" in entry:
            if not isinstance(entry["sink_reset"], list) or set(entry["sink_reset"]) - set(reset_ports):
                raise CheckError(f"{where}: sink_reset must list reset ports ([] for none)")
            sink_reset = frozenset(entry["sink_reset"])
        whole_clock = entry.get("whole_clock", False)
        if not isinstance(whole_clock, bool) or (whole_clock and clocks is None):
            raise CheckError(f"{where}: whole_clock must be true or false, and needs clock")
        crossings.append({
            "index": index,
            "where": where,
            "resets": resets,
            "clocks": clocks,
            "from": {text: pattern(text) for text in names_of(entry, "from", where)},
            "to": {text: pattern(text) for text in names_of(entry, "to", where)},
            "pins": {text: pattern(text) for text in names_of(entry, "pins", where)} if "pins" in entry else None,
            "sink_reset": sink_reset,
            "whole_clock": whole_clock,
            "reason": reason_of(entry, where),
            "used": set(),
        })
    return constants, gate_cells, macros, sources, crossings


# Netlist

class Netlist:
    def __init__(self, path, top):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        except json.JSONDecodeError as error:
            raise CheckError(f"cannot parse {path}: {error}")
        if top not in data.get("modules", {}):
            raise CheckError(f"{path} has no module {top}")
        module = data["modules"][top]
        self.cells = module["cells"]

        self.ports = {}
        for port, info in module["ports"].items():
            for bit in info["bits"]:
                if not isinstance(bit, str):
                    self.ports[bit] = (port, info["direction"])

        # name each net, preferring source names high in the hierarchy
        self.names = {}
        for name, info in module["netnames"].items():
            generated = name.startswith("_") or "$" in name
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, str):
                    continue
                label = name if len(info["bits"]) == 1 else f"{name}[{index}]"
                rank = (generated, label.count("."), len(label), label)
                if bit not in self.names or rank < self.names[bit]:
                    self.names[bit] = rank

        # index drivers and loads
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if not directions:
                raise CheckError(f"cell {name} ({cell['type']}) has no pin directions")
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions[pin] == "output":
                        self.driver[bit] = name
                    else:
                        self.loads[bit].append(name)

    def net_name(self, bit):
        if bit in self.ports:
            return self.ports[bit][0]
        if bit in self.names:
            return self.names[bit][3]
        return f"net {bit}"

    def named(self, bit):
        return bit in self.ports or (bit in self.names and not self.names[bit][0])

    def port_name(self, bit):
        return self.ports[bit][0] if bit in self.ports else None

    def pin(self, cell, pin):
        return self.cells[cell]["connections"][pin][0]


# Constants under the case analysis

def evaluate(kind, a, b, select):
    if kind == "$_BUF_":
        return a
    if kind == "$_NOT_":
        return None if a is None else 1 - a
    if kind in ("$_AND_", "$_NAND_"):
        out = 0 if 0 in (a, b) else (1 if a == b == 1 else None)
    elif kind in ("$_OR_", "$_NOR_"):
        out = 1 if 1 in (a, b) else (0 if a == b == 0 else None)
    elif kind in ("$_XOR_", "$_XNOR_"):
        out = None if None in (a, b) else a ^ b
    elif kind == "$_ANDNOT_":
        out = 0 if a == 0 or b == 1 else (1 if (a, b) == (1, 0) else None)
    elif kind == "$_ORNOT_":
        out = 1 if a == 1 or b == 0 else (0 if (a, b) == (0, 1) else None)
    else:
        out = a if select == 0 else b if select == 1 else (a if a == b else None)
    if out is not None and kind in ("$_NAND_", "$_NOR_", "$_XNOR_", "$_NMUX_"):
        out = 1 - out
    return out


class Constants:
    def __init__(self, netlist, case_ports):
        self.netlist = netlist
        self.value = {bit: case_ports[port] for bit, (port, direction) in netlist.ports.items()
                      if direction == "input" and port in case_ports}
        pending = deque(self.value)
        pending.extend(("cell", name) for name, cell in netlist.cells.items()
                       if cell["type"] in COMBINATIONAL
                       and any(isinstance(bit, str) for bits in cell["connections"].values() for bit in bits))
        while pending:
            item = pending.popleft()
            candidates = [item[1]] if isinstance(item, tuple) else netlist.loads.get(item, [])
            for name in candidates:
                cell = netlist.cells[name]
                if cell["type"] not in COMBINATIONAL:
                    continue
                out_bit = cell["connections"]["Y"][0]
                if out_bit in self.value:
                    continue
                pins = cell["connections"]
                out = evaluate(cell["type"], *(self.read(pins[pin][0]) if pin in pins else None
                                               for pin in ("A", "B", "S")))
                if out is not None:
                    self.value[out_bit] = out
                    pending.append(out_bit)

    def read(self, bit):
        if isinstance(bit, str):
            return {"0": 0, "1": 1}.get(bit)
        return self.value.get(bit)

    def known(self, bit):
        return self.read(bit) is not None

    def live_inputs(self, name):
        # Inputs that still decide the output once the constants are known.
        cell = self.netlist.cells[name]
        pins = cell["connections"]
        if cell["type"] in ("$_MUX_", "$_NMUX_"):
            select = self.read(pins["S"][0])
            if select is not None:
                chosen = pins["A" if select == 0 else "B"][0]
                return [] if self.known(chosen) else [chosen]
            return [pins[pin][0] for pin in ("A", "B", "S") if not self.known(pins[pin][0])]
        return [pins[pin][0] for pin in ("A", "B") if pin in pins and not self.known(pins[pin][0])]


# Registers, clocks and resets

class Register:
    def __init__(self, cell, name, macro=None):
        self.cell = cell
        self.name = name
        self.group = group_name(name)
        self.macro = macro
        self.clock = None
        self.gates = []
        self.domain = frozenset()
        self.data_pins = []
        self.reset_pins = []


def find_registers(netlist, gate_cells, macros):
    registers = {}
    gates = set()
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        pins = cell["connections"]
        if kind in COMBINATIONAL:
            continue
        if kind in gate_cells:
            gates.add(name)
            continue
        match = REGISTER_TYPE.match(kind)
        if match:
            register = Register(name, re.sub(r"\$_[A-Z0-9_]+$", "", name))
            asynchronous = match["kind"] in ("DFFSR", "DFFSRE") or (
                match["kind"] in ("DFF", "DFFE") and len(match["letters"]) >= 3)
            for pin in pins:
                if pin in ("R", "S") and asynchronous:
                    register.reset_pins.append(pin)
                elif pin not in ("C", "Q"):
                    register.data_pins.append(pin)
            registers[pins["Q"][0]] = register
            continue
        if kind.startswith("$_"):
            raise CheckError(f"cell {name} is a {kind}, which the check does not know")
        macro = next((item for item in macros if any(test.match(kind) for test in item["cells"])), None)
        if macro is None:
            raise CheckError(f"cell {name} is a {kind}, neither a register, a listed clock gate nor a listed macro")
        if macro["clock"] not in pins:
            raise CheckError(f"macro {name} has no clock pin {macro['clock']}")
        macro["used"] += 1
        register = Register(name, name, macro["clock"])
        directions = cell["port_directions"]
        register.data_pins = [pin for pin in pins if directions[pin] == "input" and pin != macro["clock"]]
        for pin in pins:
            if directions[pin] == "output":
                for bit in pins[pin]:
                    if not isinstance(bit, str):
                        registers[bit] = register
    return registers, gates


def trace_clock(netlist, constants, gates, clock_ports, register):
    bit = netlist.pin(register.cell, register.macro or "C")
    passed = []
    while True:
        if constants.known(bit):
            raise CheckError(f"the clock of {register.name} is constant")
        port = netlist.port_name(bit)
        if port is not None:
            if port not in clock_ports:
                raise CheckError(f"the clock of {register.name} comes from port {port}, no clock of the design")
            return port, passed
        if bit not in netlist.driver:
            raise CheckError(f"the clock of {register.name} is undriven at {netlist.net_name(bit)}")
        name = netlist.driver[bit]
        if name in gates:
            passed.append(name)
            bit = netlist.pin(name, GATE_CLOCK)
            continue
        inputs = constants.live_inputs(name) if netlist.cells[name]["type"] in COMBINATIONAL else []
        if len(inputs) != 1:
            raise CheckError(f"the clock of {register.name} passes {netlist.cells[name]['type']} {name}, "
                             "which the trace does not follow")
        bit = inputs[0]


def is_reset_synchronizer(netlist, constants, registers, register, named_sources):
    # A reset synchronizer is a pair of registers on one reset whose first
    # stage loads a constant 1, or a register that the reason file names.
    named = [source for source in named_sources if source["register"].match(register.name)]
    for source in named:
        source["used"] += 1
    if named:
        return True
    if register.macro or not register.reset_pins or "D" not in register.data_pins:
        return False
    first = registers.get(netlist.pin(register.cell, "D"))
    if first is None or first.macro or first.reset_pins != register.reset_pins:
        return False
    same_reset = all(netlist.pin(first.cell, pin) == netlist.pin(register.cell, pin) for pin in register.reset_pins)
    return same_reset and constants.read(netlist.pin(first.cell, "D")) == 1


def trace_resets(netlist, constants, registers, reset_ports, named_sources):
    memo = {}
    synchronizers = set()

    def trace(bit, owner, depth):
        if constants.known(bit):
            return frozenset()
        if bit in memo:
            return memo[bit]
        if depth > 200:
            raise CheckError(f"the reset of {owner} does not end within 200 cells")
        port = netlist.port_name(bit)
        if port is not None:
            if port not in reset_ports:
                raise CheckError(f"the reset of {owner} comes from port {port}, no reset of the design")
            result = frozenset([port])
        elif bit in registers:
            source = registers[bit]
            if not is_reset_synchronizer(netlist, constants, registers, source, named_sources):
                raise CheckError(f"the reset of {owner} comes from register {source.name}, "
                                 "which is no reset synchronizer")
            synchronizers.add(source.group)
            result = frozenset()
            for pin in source.reset_pins:
                result |= trace(netlist.pin(source.cell, pin), source.name, depth + 1)
        elif bit in netlist.driver:
            name = netlist.driver[bit]
            kind = netlist.cells[name]["type"]
            inputs = constants.live_inputs(name) if kind in COMBINATIONAL else []
            if kind not in RESET_CELLS and len(inputs) != 1:
                raise CheckError(f"the reset of {owner} passes {kind} {name}, which the trace does not follow")
            result = frozenset()
            for input_bit in inputs:
                result |= trace(input_bit, owner, depth + 1)
        else:
            raise CheckError(f"the reset of {owner} is undriven at {netlist.net_name(bit)}")
        memo[bit] = result
        return result

    for register in set(registers.values()):
        for pin in register.reset_pins:
            register.domain |= trace(netlist.pin(register.cell, pin), register.name, 0)
    return synchronizers


# Labels: the clock and reset by which a net can change asynchronously

def gate_order(netlist):
    order = []
    waiting = {}
    ready = deque()
    for name, cell in netlist.cells.items():
        if cell["type"] not in COMBINATIONAL:
            continue
        inputs = [bit for pin, bits in cell["connections"].items() if pin != "Y" for bit in bits
                  if not isinstance(bit, str) and bit in netlist.driver
                  and netlist.cells[netlist.driver[bit]]["type"] in COMBINATIONAL]
        waiting[name] = len(inputs)
        if not inputs:
            ready.append(name)
    while ready:
        name = ready.popleft()
        order.append(name)
        for load in netlist.loads.get(netlist.pin(name, "Y"), []):
            if load in waiting:
                waiting[load] -= 1
                if waiting[load] == 0:
                    ready.append(load)
    if len(order) != len(waiting):
        raise CheckError(f"{len(waiting) - len(order)} gates lie on combinational loops")
    return order


def label_nets(netlist, constants, registers, reset_ports):
    labels = {}
    for bit, register in registers.items():
        if register.domain:
            labels[bit] = frozenset((register.clock, reset) for reset in register.domain)
    for bit, (port, direction) in netlist.ports.items():
        if direction == "input" and port in reset_ports and not constants.known(bit):
            labels[bit] = frozenset([(None, port)])
    shared = {}
    for name in gate_order(netlist):
        out_bit = netlist.pin(name, "Y")
        if constants.known(out_bit):
            continue
        result = frozenset()
        for bit in constants.live_inputs(name):
            result |= labels.get(bit, frozenset())
        if result:
            labels[out_bit] = shared.setdefault(result, result)
    return labels


# Crossings

def sink_pins(netlist, constants, register):
    pins = []
    for pin in register.data_pins:
        for bit in netlist.cells[register.cell]["connections"][pin]:
            if not constants.known(bit):
                pins.append((f"{register.cell}/{pin}" if register.macro else pin, bit))
    for gate in register.gates:
        for pin in (GATE_ENABLE, GATE_TEST):
            bit = netlist.pin(gate, pin)
            if not constants.known(bit):
                pins.append((f"{gate}/{pin}", bit))
    return pins


def find_sources(netlist, constants, registers, labels, start, label):
    # Walk back from a sink pin over the nets that carry the label, keeping
    # the first path to each source.
    parent = {start: None}
    queue = deque([start])
    found = {}
    while queue:
        bit = queue.popleft()
        source = registers[bit].group if bit in registers else netlist.port_name(bit)
        if source is not None:
            if source not in found:
                path = []
                step = parent[bit]
                while step is not None:
                    if netlist.named(step):
                        path.append(netlist.net_name(step))
                    step = parent[step]
                found[source] = path
            continue
        name = netlist.driver.get(bit)
        if name is None or netlist.cells[name]["type"] not in COMBINATIONAL:
            continue
        for input_bit in constants.live_inputs(name):
            if input_bit not in parent and label in labels.get(input_bit, ()):
                parent[input_bit] = bit
                queue.append(input_bit)
    return found


def list_crossings(netlist, constants, registers, labels):
    crossings = {}
    for register in sorted(set(registers.values()), key=lambda item: item.name):
        for pin, bit in sink_pins(netlist, constants, register):
            for clock, reset in labels.get(bit, ()):
                if clock not in (None, register.clock) or reset in register.domain:
                    continue
                sources = find_sources(netlist, constants, registers, labels, bit, (clock, reset))
                for source, path in sources.items():
                    entry = crossings.setdefault((reset, source, register.group), {
                        "clock": register.clock, "sink_reset": register.domain,
                        "pins": set(), "bits": set(), "via": path})
                    entry["pins"].add(pin)
                    entry["bits"].add(register.name)
    return crossings


def judge(crossings, reasons, registers):
    verdicts = {}
    for key, entry in crossings.items():
        reset, source, sink = key
        verdicts[key] = None
        for reason in reasons:
            if reset not in reason["resets"]:
                continue
            if reason["clocks"] is not None and entry["clock"] not in reason["clocks"]:
                continue
            if reason["sink_reset"] is not None and entry["sink_reset"] != reason["sink_reset"]:
                continue
            sources = [text for text, test in reason["from"].items() if test.match(source)]
            sinks = [text for text, test in reason["to"].items() if test.match(sink)]
            if not sources or not sinks:
                continue
            if reason["pins"] is not None and not all(any(test.match(pin) for test in reason["pins"].values())
                                                      for pin in entry["pins"]):
                continue
            reason["used"].update(("from", text) for text in sources)
            reason["used"].update(("to", text) for text in sinks)
            verdicts[key] = reason
            break

    # check the premise of each whole-clock entry
    problems = []
    for reason in reasons:
        if not reason["whole_clock"]:
            continue
        for register in set(registers.values()):
            if register.clock in reason["clocks"] and register.domain and not reason["resets"] <= register.domain:
                missing = ", ".join(sorted(reason["resets"] - register.domain))
                problems.append(f"{reason['where']}: {register.name} on {register.clock} is not reset by "
                                f"{missing}, so the reset does not clear the whole clock")
                break
    for reason in reasons:
        for kind in ("from", "to"):
            for text in reason[kind]:
                if (kind, text) not in reason["used"]:
                    problems.append(f"{reason['where']}: {kind} {text} matches no crossing")
    return verdicts, problems


def main():
    parser = argparse.ArgumentParser(description="List the reset-domain crossings of a generic netlist.")
    parser.add_argument("netlist", help="flat generic netlist, in the JSON form of synthesis")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--reasons", default="checks/reset_domains.toml")
    parser.add_argument("--listing", help="also write the crossings here, tab-separated")
    args = parser.parse_args()
    start = time.time()

    def progress(text):
        print(f"reset domains: {text} ({time.time() - start:.1f} s)", flush=True)

    try:
        # Read the design and the reasons
        try:
            with open(args.design) as handle:
                design = json.load(handle)
        except (OSError, json.JSONDecodeError) as error:
            raise CheckError(f"cannot read {args.design}: {error}")
        top = design["top"]
        clock_ports = [clock["port"] for clock in design["clocks"]]
        resets = [design["reset"]] + design.get("more_resets", [])
        reset_ports = [reset["port"] for reset in resets]
        for reset in resets:
            if reset.get("active") != "low" or reset.get("sync"):
                raise CheckError(f"reset {reset['port']} is not an asynchronous active-low reset")
        case_ports, gate_cells, macros, named_sources, reasons = read_reasons(args.reasons, reset_ports,
                                                                              clock_ports)
        progress(f"{len(reasons)} crossing reasons in {args.reasons}")

        # Read the netlist and apply the case analysis
        netlist = Netlist(args.netlist, top)
        port_names = {port for port, _ in netlist.ports.values()}
        for port in list(case_ports) + clock_ports + reset_ports:
            if port not in port_names:
                raise CheckError(f"{port} is no port of {top} in {args.netlist}")
        progress(f"{len(netlist.cells)} cells in {args.netlist}")
        constants = Constants(netlist, case_ports)
        progress(f"{len(constants.value)} nets constant with "
                 + ", ".join(f"{port} = {value}" for port, value in sorted(case_ports.items())))

        # Trace every clock and reset
        registers, gates = find_registers(netlist, gate_cells, macros)
        for macro in macros:
            if macro["used"] == 0:
                raise CheckError(f"{macro['where']} matches no cell")
        unique = set(registers.values())
        for register in unique:
            register.clock, register.gates = trace_clock(netlist, constants, gates, clock_ports, register)
        synchronizers = trace_resets(netlist, constants, registers, reset_ports, named_sources)
        for source in named_sources:
            if source["used"] == 0:
                raise CheckError(f"{source['where']} matches no register on a reset")
        progress(f"{sum(1 for item in unique if not item.macro)} register bits, "
                 f"{sum(1 for item in unique if item.macro)} macros, {len(gates)} clock gates, "
                 f"reset synchronizers {', '.join(sorted(synchronizers))}")

        # Count the registers of each domain
        domains = defaultdict(int)
        for register in unique:
            domains[(register.clock, tuple(sorted(register.domain)))] += 1
        for (clock, domain), count in sorted(domains.items()):
            print(f"reset domains: {count} registers on {clock} reset by {', '.join(domain) or 'nothing'}")

        # List and judge the crossings
        labels = label_nets(netlist, constants, registers, reset_ports)
        crossings = list_crossings(netlist, constants, registers, labels)
        progress(f"{len(crossings)} crossings")
        verdicts, problems = judge(crossings, reasons, registers)
    except CheckError as error:
        print(f"reset domains: {error}")
        print("reset domains: FAIL, the check could not run")
        return 1
    except (KeyError, TypeError) as error:
        print(f"reset domains: unexpected netlist or design form ({error!r})")
        print("reset domains: FAIL, the check could not run")
        return 1

    missing = 0
    lines = []
    for key in sorted(crossings, key=lambda item: (item[0], crossings[item]["clock"], item[2], item[1])):
        reset, source, sink = key
        entry = crossings[key]
        reason = verdicts[key]
        missing += reason is None
        verdict = "FAIL, no reason" if reason is None else f"allowed by entry {reason['index']}"
        sink_reset = ", ".join(sorted(entry["sink_reset"])) or "no reset"
        pins = ", ".join(sorted(entry["pins"]))
        via = f" via {', '.join(entry['via'][:4])}" if entry["via"] else ""
        bits = f"{len(entry['bits'])} bit" + ("s" if len(entry["bits"]) > 1 else "")
        print(f"crossing {reset} on {entry['clock']}: {source} -> {sink} ({sink_reset}; {bits}; {pins}){via}: "
              f"{verdict}")
        lines.append("\t".join([reset, entry["clock"], source, sink, sink_reset, pins, ", ".join(entry["via"]),
                                str(len(entry["bits"])), "fail" if reason is None else f"entry {reason['index']}"]))
    for problem in problems:
        print(f"reset domains: {problem}")

    if args.listing:
        with open(args.listing, "w") as handle:
            handle.write("reset\tclock\tsource\tsink\tsink reset\tpins\tvia\tbits\tverdict\n")
            handle.writelines(line + "\n" for line in lines)

    seconds = time.time() - start
    if missing or problems:
        print(f"reset domains: FAIL, {missing} of {len(crossings)} crossings without a reason, "
              f"{len(problems)} faults in the reasons ({seconds:.1f} s)")
        return 1
    print(f"reset domains: PASS, {len(crossings)} crossings, each with a reason ({seconds:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
