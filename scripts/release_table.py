#!/usr/bin/env python3
# ============================================================================
# release_table.py
# Release table of sign-off and own figures, one column a level
# ============================================================================

# Usage: release_table.py LABEL=REPORT_JSON,STAGE_SLACK ...
# REPORT_JSON is the report.json of a signoff run and STAGE_SLACK the
# stage_slack.txt of scripts/stage_slack.tcl on the same database. The table
# is written to standard output as reStructuredText. A figure, a check item or
# a stage line that is missing fails the run.

import json
import re
import sys


def fail(message):
    print(f"release_table: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if value is None:
        fail(f"{path} has no figure {name}")
    return value


def item(report, check, name, path):
    for entry in report.get("checks", {}).get(check, {}).get("items", []):
        if entry.get("name") == name:
            return entry.get("text", "")
    fail(f"{path} has no item {name} in check {check}")


def column(spec):
    if "=" not in spec or "," not in spec:
        fail(f"unreadable column {spec}: LABEL=REPORT_JSON,STAGE_SLACK")
    label, paths = spec.split("=", 1)
    report_path, slack_path = paths.split(",", 1)
    try:
        report = json.load(open(report_path))
        slack_text = open(slack_path).read()
    except (OSError, ValueError) as error:
        fail(str(error))
    if report.get("verdict") is None:
        fail(f"{report_path} has no verdict")

    drops = []
    for rail in ("VDD", "VSS"):
        text = item(report, "ir", f"drop/{rail}", report_path)
        match = re.match(r"([0-9.]+) %", text)
        if not match:
            fail(f"unreadable drop of {rail} in {report_path}: {text}")
        drops.append(float(match.group(1)))
    stages = re.findall(r"^(E\d+)\s+\d+\s+(-?[0-9.]+)\s", slack_text, re.M)
    if len(stages) != 12:
        fail(f"{slack_path} lists {len(stages)} stages, not E0 to E11")
    worst = min(stages, key=lambda stage: float(stage[1]))

    ps = lambda name: figure(report, name, report_path) * 1000.0  # noqa: E731
    return label, [
        report["verdict"],
        "%+.1f ps" % ps("setup_slack_func_SS_ns"),
        "%+.1f / %+.1f / %+.1f ps" % (ps("hold_slack_func_FF_ns"), ps("hold_slack_func_TT_ns"),
                                       ps("hold_slack_func_SS_ns")),
        "{:+,.1f} ps".format(ps("setup_slack_shift_SS_ns")),
        "%+.1f / %+.1f / %+.1f ps" % (ps("hold_slack_shift_FF_ns"), ps("hold_slack_shift_TT_ns"),
                                       ps("hold_slack_shift_SS_ns")),
        "%.2f%% / %.2f%%" % tuple(drops),
        "%.1f mW" % figure(report, "power_mw", report_path),
        "%.1f ps" % ps("port_skew_ns"),
        "%+.1f ps (%s)" % (float(worst[1]), worst[0]),
        "{:,} / {:,}".format(int(figure(report, "synth_cells", report_path)),
                             int(figure(report, "placed_cells", report_path))),
        "{:,.1f} um2, {:.1f}%".format(figure(report, "cell_area_um2", report_path),
                                      figure(report, "utilisation_pct", report_path)),
        "{:,.0f} um".format(figure(report, "wire_length_um", report_path)),
        "%d / %d" % (int(figure(report, "router_violations", report_path)),
                     int(figure(report, "drc_violations", report_path))),
    ]


ROWS = [
    "verdict",
    "setup at SS, func",
    "hold at FF / TT / SS, func",
    "setup at SS, shift",
    "hold at FF / TT / SS, shift",
    "drop, VDD / VSS",
    "power at TT",
    "port-register skew at SS",
    "worst stage slack at SS",
    "cells, netlist / placed",
    "cell area, utilization",
    "wire length",
    "markers, router / DRC",
]

if len(sys.argv) < 2:
    fail("usage: release_table.py LABEL=REPORT_JSON,STAGE_SLACK ...")
columns = [column(spec) for spec in sys.argv[1:]]
widths = [max(len(row) for row in ROWS)] + [max(len(label), *(len(value) for value in values))
                                             for label, values in columns]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(["figure"] + [label for label, _ in columns], widths)).rstrip())
print(rule)
for index, row in enumerate(ROWS):
    cells = [row] + [values[index] for _, values in columns]
    print("  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
print(rule)
