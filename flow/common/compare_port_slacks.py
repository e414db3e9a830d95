#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_port_slacks.py: stand-alone constraints against their source
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

TOLERANCE_NS = 0.001

# Anything that reaches outside the file or looks the clock arrival up
FORBIDDEN = [
    (re.compile(r"^\s*source\b"), "a source command"),
    (re.compile(r"at_mean_arrival|mean_clock_arrival"), "the clock arrival lookup"),
    (re.compile(r"/opt/"), "a path outside the project"),
]

LINE = {
    "corner": re.compile(r"^corner (\S+)$"),
    "mode": re.compile(r"^mode (\S+)$"),
    "constraints": re.compile(r"^constraints (.+)$"),
    "parasitics": re.compile(r"^parasitics (\S+)$"),
    "design": re.compile(r"^design (\S+) setup (\S+) hold (\S+)$"),
    "clock": re.compile(r"^clock (\S+) mean (\S+)$"),
    "endpoints": re.compile(r"^endpoints (\d+)$"),
    "unconstrained": re.compile(r"^unconstrained (\d+)$"),
    "port": re.compile(r"^port (\S+) (in|out) setup (\S+) hold (\S+)$"),
}


class Unreadable(Exception):
    pass


def number(text, path):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path}: '{text}' is no slack")


def read_report(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    report = {"ports": {}, "directions": {}, "clocks": {}}
    for line in lines:
        for key, pattern in LINE.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise Unreadable(f"{path}: unparsed line: {line}")
        if key == "port":
            name, direction, setup, hold = match.groups()
            report["ports"][name] = (number(setup, path), number(hold, path))
            report["directions"][name] = direction
        elif key == "design":
            report["design"] = (number(match.group(2), path), number(match.group(3), path))
            report["level"] = match.group(1)
        elif key == "clock":
            report["clocks"][match.group(1)] = number(match.group(2), path)
        else:
            report[key] = match.group(1)
    for key in ("corner", "mode", "parasitics", "design", "endpoints", "unconstrained"):
        if key not in report:
            raise Unreadable(f"{path}: no '{key}' line")
    if not report["ports"]:
        raise Unreadable(f"{path}: no port lines")
    if not report["clocks"]:
        raise Unreadable(f"{path}: no clock lines")
    return report


def check_text(sdc):
    failures = []
    try:
        lines = Path(sdc).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {sdc}: {error.strerror}")
    for number_, line in enumerate(lines, 1):
        if line.lstrip().startswith("#"):
            continue
        for pattern, what in FORBIDDEN:
            if pattern.search(line):
                failures.append(f"{sdc}:{number_} holds {what}: {line.strip()}")
    return failures


def difference(first, second):
    if first is None and second is None:
        return 0.0
    if first is None or second is None:
        return None
    return abs(first - second)


def compare(original, standalone):
    failures = []
    worst = (0.0, "-")
    if original["corner"] != standalone["corner"]:
        failures.append(f"corners differ: {original['corner']} and {standalone['corner']}")
    for key in ("mode", "parasitics", "endpoints", "unconstrained"):
        if original[key] != standalone[key]:
            failures.append(f"{key}: {original[key]} with the source constraints, {standalone[key]} stand-alone")
    for clock in sorted(set(original["clocks"]) | set(standalone["clocks"])):
        first = original["clocks"].get(clock)
        second = standalone["clocks"].get(clock)
        if first is None or second is None:
            failures.append(f"clock {clock} is reported on one side only")
        elif abs(first - second) > TOLERANCE_NS:
            failures.append(f"clock {clock}: mean arrival {first:.6f} ns with the source constraints, "
                            f"{second:.6f} ns stand-alone")
    names = sorted(set(original["ports"]) | set(standalone["ports"]))
    items = [("design", original["design"], standalone["design"])]
    for name in names:
        if name not in original["ports"] or name not in standalone["ports"]:
            failures.append(f"port {name} is reported on one side only")
            continue
        items.append((name, original["ports"][name], standalone["ports"][name]))
    for name, first, second in items:
        for check, a, b in zip(("setup", "hold"), first, second):
            gap = difference(a, b)
            if gap is None:
                failures.append(f"{name} {check}: {a} with the source constraints, {b} stand-alone")
            elif gap > TOLERANCE_NS:
                failures.append(f"{name} {check} slack differs by {gap * 1000:.3f} ps: "
                                f"{a:.6f} ns with the source constraints, {b:.6f} ns stand-alone")
            elif gap > worst[0]:
                worst = (gap, f"{name} {check}")
    return len(names), worst, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=3, action="append", required=True,
                        metavar=("SOURCE_REPORT", "STANDALONE_REPORT", "STANDALONE_SDC"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [f"Port slacks with the stand-alone constraints against their source (tolerance {TOLERANCE_NS * 1000:.0f} ps)",
             "",
             f"{'constraints':<34} {'corner':<14} {'ports':>5} {'worst gap (ps)':>15}  {'at':<24} result"]
    failed = 0
    for source_report, standalone_report, sdc in args.pair:
        try:
            original = read_report(source_report)
            standalone = read_report(standalone_report)
            failures = check_text(sdc)
            ports, worst, slack_failures = compare(original, standalone)
            failures += slack_failures
        except Unreadable as error:
            lines.append(f"{Path(sdc).name:<34} FAIL {error}")
            failed += 1
            continue
        result = "FAIL" if failures else "PASS"
        lines.append(f"{Path(sdc).name:<34} {original['corner']:<14} {ports:>5} {worst[0] * 1000:>15.3f}  {worst[1]:<24} {result}")
        for text in failures:
            lines.append(f"  FAIL {text}")
        failed += bool(failures)
    lines += ["", f"RESULT {'FAIL' if failed else 'PASS'}: {len(args.pair) - failed} of {len(args.pair)} constraint files agree"]

    text = "\n".join(lines) + "\n"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
