#!/usr/bin/env python3
# ============================================================================
# margin_table.py : margins of two sign-off runs side by side, as RST
# ============================================================================
# Reads, for each run, the sign-off command's output folder (report.json and
# timing/MODE/CORNER/sta.tsv) and the project's own checks beside it
# (checks/shift_ir.log, checks/clock_skew.log, checks/cells.log), and prints
# one RST table with a row for each margin that a release record compares:
# setup at SS in each mode, hold in each mode at SS and FF, hold across a
# lockup latch, data slew and capacitance, clock slew at TT, port skew,
# static and shift IR drop, power, skew over the four groups, utilization.
#
#   margin_table.py OLD_SIGNOFF OLD_CHECKS OLD_LABEL NEW_SIGNOFF NEW_CHECKS NEW_LABEL
#
# Any figure that cannot be read stops the script with an error naming it;
# nothing is printed as zero or left blank.

import json
import os
import re
import sys


class Missing(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Missing(f"no file {path}")
    with open(path) as stream:
        return stream.read()


def item(report, check, name):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry["name"] == name:
            return entry["text"]
    raise Missing(f"no item {check}/{name} in report.json")


def figure(report, name):
    if name not in report["figures"]:
        raise Missing(f"no figure {name} in report.json")
    return float(report["figures"][name])


def lockup_hold(signoff, corner):
    """Worst hold slack, ps, of a path that starts or ends at a lockup latch in shift."""
    worst = None
    for line in read(os.path.join(signoff, "timing", "shift", corner, "sta.tsv")).splitlines():
        fields = line.split("\t")
        if len(fields) >= 7 and fields[0] == "slack" and fields[1] == "min":
            if "scan_lockup" in fields[5] or "scan_lockup" in fields[6]:
                slack = float(fields[4]) * 1000
                if worst is None or slack < worst[0]:
                    worst = (slack, fields[5])
    if worst is None:
        raise Missing(f"no lockup latch path in timing/shift/{corner}/sta.tsv")
    return worst


def electrical_worst(report, kind):
    """Worst slew (ns) or capacitance (fF) over every mode and corner."""
    worst = None
    for entry in report["checks"]["electrical"]["items"]:
        if entry["name"].startswith(kind + "/"):
            match = re.search(r"worst (\S+) ([0-9.]+) (ns|fF) \(at most ([0-9.]+)\)", entry["text"])
            if not match:
                raise Missing(f"unread item {entry['name']}: {entry['text']}")
            value = float(match.group(2))
            if worst is None or value > worst[0]:
                worst = (value, match.group(1), float(match.group(4)), entry["name"].split("/", 1)[1])
    if worst is None:
        raise Missing(f"no electrical {kind} items")
    return worst


def run(signoff, checks):
    report = json.loads(read(os.path.join(signoff, "report.json")))
    rows = {}
    for mode in ("func", "shift", "capture"):
        rows[f"setup {mode} SS"] = f"{figure(report, f'setup_slack_{mode}_SS_ns') * 1000:+.1f} ps"
    for mode in ("func", "shift", "capture"):
        for corner in ("SS", "FF"):
            rows[f"hold {mode} {corner}"] = f"{figure(report, f'hold_slack_{mode}_{corner}_ns') * 1000:+.1f} ps"
    for corner in ("SS", "FF"):
        slack, pin = lockup_hold(signoff, corner)
        rows[f"lockup latch hold {corner}"] = f"{slack:+.1f} ps at ``{pin}``"
    value, pin, limit, where = electrical_worst(report, "slew")
    rows["data slew"] = f"{value * 1000:.1f} ps (limit {limit * 1000:.0f}) at ``{pin}``, {where}"
    value, pin, limit, where = electrical_worst(report, "capacitance")
    rows["capacitance"] = f"{value:.2f} fF (limit {limit:.2f}) at ``{pin}``, {where}"
    match = re.match(r"([0-9.]+) ps", item(report, "clocks", "slew/func/TT"))
    if not match:
        raise Missing("unread item clocks/slew/func/TT")
    rows["clock slew TT"] = f"{float(match.group(1)):.1f} ps"
    match = re.match(r"([0-9.]+) ns", item(report, "clocks", "port_skew/func/SS/core_clk"))
    if not match:
        raise Missing("unread item clocks/port_skew/func/SS/core_clk")
    rows["port skew core_clk SS"] = f"{float(match.group(1)) * 1000:.1f} ps"
    for net in ("VDD", "VSS"):
        match = re.match(r"([0-9.]+) %", item(report, "ir", f"drop/{net}"))
        if not match:
            raise Missing(f"unread item ir/drop/{net}")
        rows[f"static drop {net}"] = f"{float(match.group(1)):.3f}%"
    shift_ir = read(os.path.join(checks, "shift_ir.log"))
    for net in ("VDD", "VSS"):
        match = re.search(rf"^{net}\s+[0-9.]+ mV\s+([0-9.]+)%", shift_ir, re.M)
        if not match:
            raise Missing(f"no {net} line in {checks}/shift_ir.log")
        rows[f"shift IR {net}"] = f"{float(match.group(1)):.3f}%"
    rows["power"] = f"{figure(report, 'power_mw'):.2f} mW"
    match = re.search(r"CLOCK SKEW PASS skew ([0-9.]+) ps", read(os.path.join(checks, "clock_skew.log")))
    if not match:
        raise Missing(f"no passing skew line in {checks}/clock_skew.log")
    rows["skew, four groups"] = f"{float(match.group(1)):.1f} ps"
    match = re.search(r"utilization ([0-9.]+)%", read(os.path.join(checks, "cells.log")))
    if not match:
        raise Missing(f"no utilization line in {checks}/cells.log")
    rows["utilization"] = f"{float(match.group(1)):.2f}%"
    return rows


def table(header, rows):
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__ or "usage: margin_table.py OLD_SIGNOFF OLD_CHECKS OLD_LABEL NEW_SIGNOFF NEW_CHECKS NEW_LABEL")
    try:
        old = run(sys.argv[1], sys.argv[2])
        new = run(sys.argv[4], sys.argv[5])
    except (Missing, KeyError, ValueError) as error:
        sys.exit(f"margin_table: {error}")
    print(table(["Margin", sys.argv[3], sys.argv[6]], [[name, old[name], new[name]] for name in old]))


if __name__ == "__main__":
    main()
