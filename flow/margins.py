#!/usr/bin/env python3
# Checkpoint margins

import argparse
import csv
import hashlib
import math
import os
import sys

CHECKPOINTS = ["synthesis", "placement", "clock_tree", "global_route"]
CHECKS = {"setup": "slow", "hold": "fast"}
HOLD_FROM = "clock_tree"
ENDPOINT_COUNT = 200
SCAN_PINS = ("SCD", "SCE")
STEP_NS = 0.05

# Layout files in the order the flow writes them
CHECKPOINT_FILES = {
    "synthesis": "1_floorplan.odb",
    "placement": "6_place.odb",
    "clock_tree": "7_cts.odb",
    "global_route": "8_global_route.odb",
    "routed": "10_final.odb",
    "extraction": "10_final.spef",
}


class CannotRun(Exception):
    pass


def checks_of(checkpoint):
    if CHECKPOINTS.index(checkpoint) >= CHECKPOINTS.index(HOLD_FROM):
        return ["setup", "hold"]
    return ["setup"]


def rows():
    return [(checkpoint, check) for checkpoint in CHECKPOINTS for check in checks_of(checkpoint)]


# Check the run's files
# The flow reruns a stage whose inputs changed in content and may rewrite a
# checkpoint unchanged, so the files' order says nothing; but a file written
# after the measurement means the figures are stale.
def check_run(run_dir, data_dir):
    latest = None
    for name in CHECKPOINT_FILES.values():
        path = os.path.join(run_dir, name)
        if not os.path.exists(path):
            raise CannotRun(f"no {path}")
        stamp = os.path.getmtime(path)
        if latest is None or stamp > latest[1]:
            latest = (path, stamp)
    measured = os.path.getmtime(os.path.join(data_dir, "routed.slack"))
    if latest[1] > measured:
        raise CannotRun(f"{latest[0]} was written after the slacks in {data_dir} were measured")


def spef_digest(run_dir):
    digest = hashlib.sha256()
    with open(os.path.join(run_dir, CHECKPOINT_FILES["extraction"]), "rb") as spef:
        for block in iter(lambda: spef.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


# Read one checkpoint's slacks
# Each line is "check endpoint slack", where the slack may also read absent
# or unconstrained. The header names the run that was timed.
def read_slacks(data_dir, checkpoint, run_dir):
    path = os.path.join(data_dir, f"{checkpoint}.slack")
    if not os.path.exists(path):
        raise CannotRun(f"no {path}")
    found = {}
    with open(path) as text:
        header = text.readline().split()
        if header != ["#", checkpoint, "of", run_dir]:
            raise CannotRun(f"{path} is not the {checkpoint} of {run_dir}: {' '.join(header)}")
        for number, line in enumerate(text, 2):
            fields = line.split()
            if len(fields) != 3 or fields[0] not in CHECKS:
                raise CannotRun(f"{path}:{number}: cannot read {line.strip()!r}")
            check, endpoint, value = fields
            if value not in ("absent", "unconstrained"):
                try:
                    value = float(value)
                except ValueError:
                    raise CannotRun(f"{path}:{number}: no slack in {line.strip()!r}")
            found.setdefault(check, {})[endpoint] = value
    return found


# Compare each checkpoint with the routed slacks
def deviations(data_dir, run_dir, wider=False):
    routed = read_slacks(data_dir, "routed", run_dir)
    for check in CHECKS:
        values = routed.get(check, {})
        count_ok = len(values) >= ENDPOINT_COUNT if wider else len(values) == ENDPOINT_COUNT
        if not count_ok or not all(isinstance(v, float) for v in values.values()):
            raise CannotRun(f"routed {check}: {len(values)} timed endpoints, expected "
                            f"{'at least ' if wider else ''}{ENDPOINT_COUNT}")
    result = {}
    for checkpoint in CHECKPOINTS:
        slacks = read_slacks(data_dir, checkpoint, run_dir)
        for check in checks_of(checkpoint):
            measured = slacks.get(check, {})
            if set(measured) != set(routed[check]):
                raise CannotRun(f"{checkpoint} {check}: endpoints differ from the routed list")
            result[(checkpoint, check)] = {
                endpoint: (value, routed[check][endpoint],
                           value - routed[check][endpoint] if isinstance(value, float) else None)
                for endpoint, value in measured.items()
            }
    return result


def write_deviations(data_dir, found):
    path = os.path.join(data_dir, "deviations.csv")
    with open(path, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["checkpoint", "check", "endpoint", "checkpoint_slack_ns", "routed_slack_ns", "deviation_ns"])
        for (checkpoint, check), endpoints in found.items():
            for endpoint, (value, routed, deviation) in sorted(endpoints.items(), key=lambda item: item[1][1]):
                writer.writerow([checkpoint, check, endpoint, value, f"{routed:.4f}",
                                 "" if deviation is None else f"{deviation:.4f}"])
    print(f"margins: wrote {path}")


def spread(endpoints):
    values = [deviation for _, _, deviation in endpoints.values() if deviation is not None]
    return min(values), max(values), max(abs(value) for value in values)


# Derive the margins from the calibration runs
# A margin is the largest deviation, either way, over the worst routed
# endpoints of every calibration run and the worst of each endpoint class,
# plus the guard, rounded up to the next step of 50 ps. The runs must
# differ: two with the same routed SPEF count as one.
def derive(arguments):
    if len(arguments.data) != len(arguments.run_dir) or len(arguments.run) not in (0, len(arguments.data)):
        raise CannotRun("give one --run-dir (and --run) for each slack folder")
    runs = []
    digests = []
    for index, (data, run_dir) in enumerate(zip(arguments.data, arguments.run_dir)):
        check_run(run_dir, data)
        digest = spef_digest(run_dir)
        if digest in digests:
            raise CannotRun(f"{run_dir} has the same routed SPEF as an earlier calibration run")
        digests.append(digest)
        found = deviations(data, run_dir, wider=True)
        write_deviations(data, found)
        name = arguments.run[index] if arguments.run else run_dir
        runs.append((run_dir, name, digest, found))
    if len(runs) < arguments.least_runs:
        raise CannotRun(f"{len(runs)} calibration runs, at least {arguments.least_runs} needed")

    table = []
    for checkpoint, check in rows():
        lowest, highest, largest = math.inf, -math.inf, 0.0
        for run_dir, name, _, found in runs:
            endpoints = found[(checkpoint, check)]
            if checkpoint == "synthesis":
                scan = [endpoint for endpoint, (value, _, _) in endpoints.items()
                        if value == "absent" and endpoint.rsplit("/", 1)[-1] in SCAN_PINS]
                if scan:
                    print(f"margins: {checkpoint:<12} {check:<5} {name}: {len(scan)} scan inputs left out,"
                          " since synthesis has no scan flops")
                    endpoints = {key: item for key, item in endpoints.items() if key not in scan}
            untimed = [endpoint for endpoint, (value, _, _) in endpoints.items() if not isinstance(value, float)]
            if untimed:
                raise CannotRun(f"{run_dir} {checkpoint} {check}: {len(untimed)} endpoints not timed, first {untimed[0]}")
            run_lowest, run_highest, run_largest = spread(endpoints)
            print(f"margins: {checkpoint:<12} {check:<5} {name}: deviation {run_lowest:+.3f} to {run_highest:+.3f} ns")
            lowest, highest, largest = min(lowest, run_lowest), max(highest, run_highest), max(largest, run_largest)
        margin = math.ceil(round((largest + arguments.guard) / STEP_NS, 6)) * STEP_NS
        table.append([checkpoint, check, CHECKS[check], f"{margin:.2f}", f"{lowest:.3f}", f"{highest:.3f}"])
        print(f"margins: {checkpoint:<12} {check:<5} deviation {lowest:+.3f} to {highest:+.3f} ns, "
              f"guard {arguments.guard:.3f} ns, margin {margin:.2f} ns")

    with open(arguments.table, "w", newline="") as output:
        output.write(f"# Generated by flow/margins.py from {len(runs)} calibration layouts, "
                     f"{ENDPOINT_COUNT} worst routed endpoints and the worst of each class each,\n")
        output.write(f"# margin = largest deviation over them + guard {arguments.guard:.3f} ns, "
                     f"rounded up to {STEP_NS:.2f} ns\n")
        for run_dir, name, digest, _ in runs:
            output.write(f"# calibration {run_dir} ({name}), routed SPEF sha256 {digest}\n")
        writer = csv.writer(output)
        writer.writerow(["checkpoint", "check", "corner", "margin_ns", "lowest_deviation_ns", "highest_deviation_ns"])
        writer.writerows(table)
    print(f"margins: wrote {arguments.table}")
    return 0


def read_table(path):
    if not os.path.exists(path):
        raise CannotRun(f"no table {path}")
    with open(path) as text:
        lines = text.read().splitlines()
    header = [line for line in lines if line.startswith("#")]
    digests = [line.split()[-1] for line in header if "sha256" in line]
    margins = {}
    for record in csv.DictReader(line for line in lines if not line.startswith("#")):
        try:
            margin = float(record["margin_ns"])
        except (KeyError, TypeError, ValueError):
            raise CannotRun(f"{path}: cannot read {record}")
        if margin < 0:
            raise CannotRun(f"{path}: negative margin in {record}")
        margins[(record["checkpoint"], record["check"])] = margin
    if set(margins) != set(rows()):
        raise CannotRun(f"{path}: rows {sorted(margins)} differ from {rows()}")
    if not digests:
        raise CannotRun(f"{path}: no calibration run named in its header")
    return margins, digests


# Check a run against the table
# Every one of the worst routed endpoints must lie within the margin at
# every checkpoint. An endpoint that a checkpoint lacks counts as a miss.
def check(arguments):
    margins, digests = read_table(arguments.table)
    check_run(arguments.run_dir, arguments.data)
    if spef_digest(arguments.run_dir) in digests:
        raise CannotRun(f"{arguments.run_dir} is a calibration run of the table")
    found = deviations(arguments.data, arguments.run_dir)
    write_deviations(arguments.data, found)
    print(f"margins: {arguments.run_dir} against {arguments.table}")
    failures = 0
    for checkpoint, check in rows():
        margin = margins[(checkpoint, check)]
        endpoints = found[(checkpoint, check)]
        misses = sorted(((name, deviation) for name, (_, _, deviation) in endpoints.items()
                         if deviation is None or abs(deviation) > margin + 1e-9),
                        key=lambda item: -math.inf if item[1] is None else -abs(item[1]))
        within = len(endpoints) - len(misses)
        timed = [values for values in endpoints.values() if values[2] is not None]
        detail = f"{within} of {len(endpoints)} within {margin:.2f} ns"
        if timed:
            lowest, highest, _ = spread(endpoints)
            detail += f", deviation {lowest:+.3f} to {highest:+.3f} ns"
        verdict = "PASS" if not misses else "FAIL"
        print(f"{verdict}  {checkpoint:<12} {check:<5} {detail}")
        for name, deviation in misses[:5]:
            print(f"      {name}: " + ("not timed" if deviation is None else f"{deviation:+.3f} ns"))
        failures += bool(misses)
    print(f"MARGIN CHECK {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


# Copy the table with scaled margins
def scale(arguments):
    with open(arguments.table) as source, open(arguments.output, "w", newline="") as output:
        lines = source.read().splitlines()
        for line in lines:
            if line.startswith("#"):
                output.write(line + "\n")
        records = list(csv.DictReader(line for line in lines if not line.startswith("#")))
        if not records:
            raise CannotRun(f"{arguments.table}: no rows")
        writer = csv.DictWriter(output, fieldnames=list(records[0]))
        writer.writeheader()
        for record in records:
            record["margin_ns"] = f"{float(record['margin_ns']) * arguments.factor:.3f}"
            writer.writerow(record)
    print(f"margins: wrote {arguments.output} with margins times {arguments.factor}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Derive and check the checkpoint timing margins.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("derive")
    command.add_argument("table", help="margin table to write")
    command.add_argument("data", nargs="+", help="folder of the slack files of each calibration run")
    command.add_argument("--run-dir", action="append", required=True, help="layout folder of each run, in order")
    command.add_argument("--run", action="append", default=[], help="description of each run, in order")
    command.add_argument("--guard", type=float, required=True, help="guard added to the largest deviation, ns")
    command.add_argument("--least-runs", type=int, default=2, help="fewest calibration runs accepted")
    command.set_defaults(action=derive)
    command = commands.add_parser("check")
    command.add_argument("data", help="folder of the slack files of the run")
    command.add_argument("table", help="margin table")
    command.add_argument("--run-dir", required=True, help="layout folder that was timed")
    command.set_defaults(action=check)
    command = commands.add_parser("scale")
    command.add_argument("table")
    command.add_argument("factor", type=float)
    command.add_argument("output")
    command.set_defaults(action=scale)
    arguments = parser.parse_args()
    try:
        return arguments.action(arguments)
    except (CannotRun, OSError) as error:
        print(f"margins: cannot run: {error}")
        if arguments.command == "check":
            print("MARGIN CHECK FAIL")
        return 2


if __name__ == "__main__":
    sys.exit(main())
