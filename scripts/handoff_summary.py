#!/usr/bin/env python3
"""Timing, IR and power summaries for the hand-off, from the sign-off reports of each level."""

import argparse
import datetime
import functools
import hashlib
import json
import math
import os
import re
import sys

IR_TEXT = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV(?: at (.+))?$")


class SummaryError(Exception):
    pass


def load_report(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except OSError as error:
        raise SummaryError(f"can't read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise SummaryError(f"{path} is not JSON: {error}")
    for key in ("name", "version", "verdict", "figures", "checks"):
        if key not in report:
            raise SummaryError(f"{path} has no '{key}'")
    return report


def check(report, path, name):
    if name not in report["checks"]:
        raise SummaryError(f"{path}: the check '{name}' did not run in {report['name']}")
    return report["checks"][name]


def figure(report, path, key):
    value = report["figures"].get(key)
    if value is None:
        raise SummaryError(f"{path}: figure {key} is missing")
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise SummaryError(f"{path}: figure {key} is not a number ({value!r})")
    return value


@functools.lru_cache(maxsize=None)
def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def run_lines(report, path):
    written = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    lines = [f"{report['name']}: sign-off {report['version']}, verdict {report['verdict']}, "
             f"report {path} written {written:%Y-%m-%d %H:%M} UTC"]

    # The figures hold for what is handed off only if sign-off judged these very layouts, views and
    # constraints. The RTL and bench are left to the sign-off record.
    inputs = report.get("inputs", {})
    judged = sorted(name for name in inputs if name.startswith(("build/", "constraints/")))
    if not any(name.endswith(".def") for name in judged):
        raise SummaryError(f"{path}: the report names no DEF among its inputs")
    for name in judged:
        if not os.path.exists(name):
            raise SummaryError(f"{path}: {name}, which the run judged, is missing")
        if digest(name) != inputs[name]:
            raise SummaryError(f"{path}: {name} has changed since the run judged it")
        if name.endswith((".def", ".gds")):
            lines.append(f"layout judged: {name} (sha256 {inputs[name][:12]}), unchanged since")
    lines.append(f"{len(judged)} layout, view and constraint files unchanged since the run")
    if report.get("not_run"):
        lines.append(f"checks not run: {', '.join(report['not_run'])}")
    return lines


def timing_section(report, path, modes, corners):
    slack = check(report, path, "slack")
    tns_keys = sorted(key for key in report["figures"] if "tns" in key)
    lines = run_lines(report, path)
    lines.append(f"slack check: {slack.get('status', 'no status')}")
    lines.append("")

    header = ["mode", "corner", "setup ps", "hold ps"]
    if tns_keys:
        header += ["setup TNS ps", "hold TNS ps"]
    rows = [header]
    for mode in modes:
        for corner in corners:
            row = [mode, corner]
            for side in ("setup", "hold"):
                row.append(f"{1000 * figure(report, path, f'{side}_slack_{mode}_{corner}_ns'):+.1f}")
            if tns_keys:
                for side in ("setup", "hold"):
                    row.append(f"{1000 * figure(report, path, f'{side}_tns_{mode}_{corner}_ns'):.1f}")
            rows.append(row)
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    for row in rows:
        cells = [row[0].ljust(widths[0]), row[1].ljust(widths[1])]
        cells += [cell.rjust(width) for cell, width in zip(row[2:], widths[2:])]
        lines.append("  ".join(cells).rstrip())

    lines.append("")
    if not tns_keys:
        lines.append("The report gives no total negative slack.")
    for note in slack.get("notes", []):
        lines.append(f"note: {note}")
    return lines


def ir_drops(report, path, rails):
    ir = check(report, path, "ir")
    items = {item.get("name"): item for item in ir.get("items", [])}
    drops = {}
    for rail in rails:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise SummaryError(f"{path}: the ir check has no item drop/{rail}")
        match = IR_TEXT.match(item.get("text", ""))
        if not match:
            raise SummaryError(f"{path}: can't read drop/{rail}: {item.get('text')!r}")
        percent, limit, millivolts, place = match.groups()
        drops[rail] = (float(millivolts), float(percent), float(limit), item.get("status", "no status"), place)
    return ir, drops


def ir_section(report, path, rails, drops, ir):
    lines = run_lines(report, path)
    lines.append(f"ir check: {ir.get('status', 'no status')}")
    lines.append("")
    lines.append(f"{'rail':<6}{'drop mV':>9}{'drop %':>9}{'limit %':>9}  {'status':<7} worst point")
    for rail in rails:
        millivolts, percent, limit, status, place = drops[rail]
        lines.append(f"{rail:<6}{millivolts:>9.2f}{percent:>9.3f}{limit:>9.2f}  {status:<7} {place or ''}".rstrip())
    lines.append("")
    for note in ir.get("notes", []):
        lines.append(f"note: {note}")
    for note in report["checks"].get("power", {}).get("notes", []):
        if "estimate" in note:
            lines.append(f"note: {note}")
    return lines


POWER_FIGURES = (
    ("power_mw", "total"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("clock_power_mw", "clock network"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macros"),
)


def power_section(report, path):
    power = check(report, path, "power")
    lines = run_lines(report, path)
    lines.append(f"power check: {power.get('status', 'no status')}")
    lines.append("")
    lines.append(f"{'part':<16}{'mW':>12}")
    for key, label in POWER_FIGURES:
        lines.append(f"{label:<16}{figure(report, path, key):>12.3f}")
    lines.append("")
    for item in power.get("items", []):
        lines.append(f"{item.get('name')}: {item.get('status', 'no status')}, {item.get('text', '')}".rstrip(", "))
    for note in power.get("notes", []):
        lines.append(f"note: {note}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="report.json of each level's sign-off run")
    parser.add_argument("--timing", help="timing summary to write")
    parser.add_argument("--ir", help="IR summary to write")
    parser.add_argument("--power", help="power summary to write")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--rails", default="VDD VSS")
    arguments = parser.parse_args()
    if not arguments.timing and not arguments.ir and not arguments.power:
        parser.error("give --timing, --ir, --power or several")
    modes = arguments.modes.split()
    corners = arguments.corners.split()
    rails = arguments.rails.split()
    outputs = [path for path in (arguments.timing, arguments.ir, arguments.power) if path]

    try:
        reports = [(path, load_report(path)) for path in arguments.reports]
        first_line = f"Generated by scripts/handoff_summary.py from {' and '.join(arguments.reports)}"
        texts = {}
        if arguments.timing:
            lines = [first_line, ""]
            for path, report in reports:
                lines += timing_section(report, path, modes, corners) + [""]
            texts[arguments.timing] = lines
        if arguments.ir:
            lines = [first_line, ""]
            totals = {rail: [0.0, 0.0] for rail in rails}
            for path, report in reports:
                ir, drops = ir_drops(report, path, rails)
                lines += ir_section(report, path, rails, drops, ir) + [""]
                for rail in rails:
                    totals[rail][0] += drops[rail][0]
                    totals[rail][1] += drops[rail][1]
            # The drops of the levels add, so their sum bounds the drop at a cluster's cells.
            if len(reports) > 1:
                sums = ", ".join(f"{rail} {millivolts:.2f} mV ({percent:.3f} %)"
                                 for rail, (millivolts, percent) in totals.items())
                lines += [f"levels together, sum of the worst drops: {sums}", ""]
            texts[arguments.ir] = lines
        if arguments.power:
            lines = [first_line, ""]
            for path, report in reports:
                lines += power_section(report, path) + [""]
            texts[arguments.power] = lines
    except SummaryError as error:
        for path in outputs:
            if os.path.exists(path):
                os.remove(path)
        print(f"handoff_summary: FAIL: {error}", file=sys.stderr)
        return 1

    for path, lines in texts.items():
        if os.path.dirname(path):
            os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as file:
            file.write("\n".join(lines).rstrip() + "\n")
        print(f"handoff_summary: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
