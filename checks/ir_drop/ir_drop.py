#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ir_drop.py: static drop of both levels summed per rail
# ------------------------------------------------------------------------------

import argparse
import csv
import hashlib
import json
import math
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------
# The drops of the lane and the top add, so the specification's 3% per rail is
# shared out as 1% inside a lane and 2% in the top (integration notes, section
# 4). The sign-off command holds each level to its share, and this check holds
# the sum.

LIMIT_PCT = 3.0
SHARES = {"kcp_lane": 1.0, "kcp_top": 2.0}
RAILS = {"VPWR": "power", "VGND": "ground"}

ITEM = re.compile(r"^(?P<percent>[-+0-9.eE]+) % \(at most (?P<limit>[0-9.]+)\), (?P<millivolts>[-+0-9.eE]+) mV "
                  r"at (?P<instance>\S+) \((?P<x>[-0-9.eE+]+), (?P<y>[-0-9.eE+]+)\)$")
SUPPLY = re.compile(r"^Supply voltage\s*:\s*(\S+) V\s*$", re.M)


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# One level's run
# ------------------------------------------------------------------------------

def digest(path):
    hasher = hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(block)
    except OSError as error:
        raise Unreadable(f"cannot read DEF {path}: {error.strerror}")
    return hasher.hexdigest()


def supply_volts(folder, level):
    """Supply of the power rail, as the solver's own log states it"""
    path = folder / "ir" / "VPWR.log"
    try:
        match = SUPPLY.search(path.read_text())
    except OSError as error:
        raise Unreadable(f"{level}: cannot read {path}: {error.strerror}")
    if not match or float(match.group(1)) <= 0:
        raise Unreadable(f"{level}: {path} states no supply voltage")
    return float(match.group(1))


def pin_drop(folder, level, rail, figure, volts):
    """Drop in volts at the pin that the report names, from the solver's voltage file"""
    path = folder / "ir" / f"{rail}.voltage.csv"
    reference = volts if RAILS[rail] == "power" else 0.0
    try:
        with open(path, newline="") as stream:
            for row in csv.DictReader(stream):
                if row["Instance"].replace("\\", "") != figure["instance"]:
                    continue
                if math.isclose(float(row["X location"]), float(figure["x"]), abs_tol=0.01) and \
                   math.isclose(float(row["Y location"]), float(figure["y"]), abs_tol=0.01):
                    return abs(float(row["Voltage"]) - reference)
    except OSError as error:
        raise Unreadable(f"{level}: cannot read {path}: {error.strerror}")
    except (KeyError, ValueError) as error:
        raise Unreadable(f"{level}: unparsed row in {path}: {error!r}")
    raise Unreadable(f"{level}: {path} has no {rail} pin of {figure['instance']} at ({figure['x']}, {figure['y']})")


def read_level(folder, level, def_path, variant=""):
    """{rail: figure} of one level's whole run, each figure cross-checked against the ir folder"""
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except OSError as error:
        raise Unreadable(f"{level}: cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Unreadable(f"{level}: {path} is not JSON: {error}")
    if report.get("name") != level + variant:
        raise Unreadable(f"{level}: {path} is the report of {report.get('name')!r}")

    check = (report.get("checks") or {}).get("ir")
    if check is None or "ir" in (report.get("not_run") or []):
        raise Unreadable(f"{level}: the ir check did not run in {folder} ({report.get('verdict')})")
    if check.get("status") not in ("pass", "fail", "open"):
        problems = "; ".join(item.get("text", "") for item in check.get("items", []) if item.get("status") != "pass")
        raise Unreadable(f"{level}: the ir check could not run ({check.get('status')}): {problems}")

    # A figure from an older layout does not count.
    if digest(def_path) not in (report.get("inputs") or {}).values():
        raise Unreadable(f"{level}: the run in {folder} was made on another layout than {def_path}")

    volts = supply_volts(folder, level)
    items = {item.get("name"): item for item in check.get("items", [])}
    figures = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise Unreadable(f"{level}: {path} has no drop/{rail} item")
        match = ITEM.match(item.get("text", ""))
        if not match:
            raise Unreadable(f"{level}: unparsed drop/{rail} item: {item.get('text')!r}")
        figure = match.groupdict()
        for key in ("percent", "limit", "millivolts"):
            figure[key] = float(figure[key])

        # The report gives the drop to three digits and the share to five.
        drop = pin_drop(folder, level, rail, figure, volts)
        digits = 10 ** (math.floor(math.log10(abs(figure["millivolts"]))) - 2) if figure["millivolts"] else 0.001
        if abs(1e3 * drop - figure["millivolts"]) > digits / 2 + 1e-9:
            raise Unreadable(f"{level}: drop/{rail} gives {figure['millivolts']} mV, but the voltage file "
                             f"{1e3 * drop:.4f} mV at {figure['instance']}")
        if not math.isclose(100 * drop / volts, figure["percent"], rel_tol=1e-3, abs_tol=1e-6):
            raise Unreadable(f"{level}: drop/{rail} gives {figure['percent']} %, but {1e3 * drop:.4f} mV "
                             f"of {volts} V is {100 * drop / volts:.5g} %")
        figure["volts"] = volts
        figure["status"] = item.get("status")
        figures[rail] = figure
    return figures


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Static drop of the lane and the top, summed per rail")
    parser.add_argument("--lane-run", required=True, type=Path, help="the lane's whole sign-off run")
    parser.add_argument("--top-run", required=True, type=Path, help="the top's whole sign-off run")
    parser.add_argument("--lane-def", required=True, help="the routed lane that the run must have read")
    parser.add_argument("--top-def", required=True, help="the routed top that the run must have read")
    parser.add_argument("--report", type=Path)
    parser.add_argument("--variant", default="", help="suffix of the runs' configuration names, such as _eco")
    parser.add_argument("--lane-variant", help="suffix of the lane run's name, where it differs from --variant")
    parser.add_argument("--top-variant", help="suffix of the top run's name, where it differs from --variant")
    arguments = parser.parse_args()
    variants = {"kcp_lane": arguments.variant if arguments.lane_variant is None else arguments.lane_variant,
                "kcp_top": arguments.variant if arguments.top_variant is None else arguments.top_variant}

    lines = []
    failed = 0
    levels = {}
    for level, folder, def_path in (("kcp_lane", arguments.lane_run, arguments.lane_def),
                                     ("kcp_top", arguments.top_run, arguments.top_def)):
        try:
            levels[level] = read_level(folder, level, def_path, variants[level])
        except Unreadable as error:
            failed += 1
            lines.append(f"FAIL  input  {error}")

    # Shares
    for level, figures in levels.items():
        for rail, figure in figures.items():
            share = SHARES[level]
            state = "within" if figure["percent"] <= share else "over"
            lines.append(f"INFO  {level:<9} {rail:<5} {figure['percent']:8.4f} % {figure['millivolts']:8.3f} mV  "
                         f"{state} its {share:g} % share, at {figure['instance']} ({figure['x']}, {figure['y']})")
            if not math.isclose(figure["limit"], share):
                failed += 1
                lines.append(f"FAIL  {level:<9} {rail:<5} sign-off limit is {figure['limit']:g} %, not the level's "
                             f"{share:g} % share")

    # Sums
    if len(levels) == len(SHARES):
        for rail in RAILS:
            lane, top = (levels[level][rail]["percent"] for level in SHARES)
            total = lane + top
            volts = levels["kcp_top"][rail]["volts"]
            text = (f"{rail:<5} {lane:.4f} % + {top:.4f} % = {total:.4f} % of {volts:g} V "
                    f"({10 * total * volts:.2f} mV)")
            if total > LIMIT_PCT:
                failed += 1
                lines.append(f"FAIL  sum    {text}, over the {LIMIT_PCT:g}% limit")
            else:
                lines.append(f"PASS  sum    {text}, within the {LIMIT_PCT:g}% limit")
    else:
        lines.append(f"FAIL  sum    not formed: {len(levels)} of {len(SHARES)} levels have a figure")

    verdict = "failed" if failed else "passed"
    lines.append(f"static drop check {verdict}: {failed} items failed")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text(f"{arguments.lane_run}\n{arguments.top_run}\n{text}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
