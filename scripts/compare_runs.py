"""Figures of sign-off runs side by side, for the run records.

    python3 scripts/compare_runs.py LABEL=REPORT_JSON[,CHECK_LOGS] ...

Each column is one sign-off report (report.json), with the flat timing and clock insertion of the
own checks when the folder of their logs is given. A figure that a report lacks fails the script.
"""

import json
import re
import sys

FIGURES = [
    ("placed cells", "placed_cells", "{:,.0f}"),
    ("cell_area_um2", "cell_area_um2", "{:,.1f}"),
    ("utilization (%)", "utilisation_pct", "{:.1f}"),
    ("setup func SS (ps)", "setup_slack_func_SS_ns", "ps"),
    ("setup func TT (ps)", "setup_slack_func_TT_ns", "ps"),
    ("setup func FF (ps)", "setup_slack_func_FF_ns", "ps"),
    ("setup shift SS (ps)", "setup_slack_shift_SS_ns", "ps"),
    ("hold func SS (ps)", "hold_slack_func_SS_ns", "ps"),
    ("hold func TT (ps)", "hold_slack_func_TT_ns", "ps"),
    ("hold func FF (ps)", "hold_slack_func_FF_ns", "ps"),
    ("hold shift FF (ps)", "hold_slack_shift_FF_ns", "ps"),
    ("power_mw", "power_mw", "{:.2f}"),
    ("leakage_power_mw", "leakage_power_mw", "{:.3f}"),
    ("static drop (%)", "ir_drop_pct", "{:.3f}"),
    ("wire length (um)", "wire_length_um", "{:,.0f}"),
]

CHECK_LINES = [
    ("flat setup SS func (ps)", "flat_timing.SS.func.log", r"SS func setup WNS (-?[\d.]+) ps"),
    ("flat hold FF func (ps)", "flat_timing.FF.func.log", r"FF func hold WNS (-?[\d.]+) ps"),
    ("flat hold FF shift (ps)", "flat_timing.FF.shift.log", r"FF shift hold WNS (-?[\d.]+) ps"),
    ("insertion, every flop (ps)", "clock_insertion.log", r"insertion ([\d.]+) ps \(limit"),
    ("skew, every flop (ps)", "clock_insertion.log", r"skew ([\d.]+) ps \(limit"),
]


def fail(message):
    sys.exit(f"compare_runs: FAIL {message}")


def column(argument):
    label, _, paths = argument.partition("=")
    if not paths:
        fail(f"cannot read '{argument}'")
    report_path, _, logs = paths.partition(",")
    with open(report_path) as handle:
        figures = json.load(handle).get("figures", {})
    values = []
    for name, key, style in FIGURES:
        if key not in figures:
            fail(f"{report_path} has no {key}")
        value = figures[key]
        values.append(f"{value * 1000:+.1f}" if style == "ps" else style.format(value))
    for name, log, pattern in CHECK_LINES:
        if not logs:
            values.append("")
            continue
        try:
            text = open(f"{logs}/{log}").read()
        except OSError:
            fail(f"no {logs}/{log}")
        match = re.search(pattern, text)
        if not match:
            fail(f"{logs}/{log} has no line for {name}")
        values.append(match.group(1))
    return label, values


def main():
    if len(sys.argv) < 2:
        fail("no report given")
    columns = [column(argument) for argument in sys.argv[1:]]
    names = [name for name, _, _ in FIGURES] + [name for name, _, _ in CHECK_LINES]
    width = max(len(name) for name in names)
    widths = [max(len(label), max(len(value) for value in values)) for label, values in columns]
    print(f"{'figure':<{width}}  " + "  ".join(f"{label:>{size}}" for (label, _), size in zip(columns, widths)))
    for row, name in enumerate(names):
        print(f"{name:<{width}}  " + "  ".join(f"{values[row]:>{size}}" for (_, values), size in zip(columns, widths)))


if __name__ == "__main__":
    main()
