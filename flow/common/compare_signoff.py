#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_signoff.py: hand-off timing against the sign-off report
# ------------------------------------------------------------------------------

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

from compare_port_slacks import Unreadable, read_report

# Sign-off and the hand-off sessions run the same timer on the same layout,
# parasitics and constraints, so only rounding parts them. Another extraction
# moves these figures by tens of picoseconds or more. The router's timer, which
# writes the views, was seen up to 2.1 ps from sign-off's.
TOLERANCE_PS = {"signoff": 0.1, "router": 3.0}
TIMER_NAMES = {"signoff": "sign-off's timer", "router": "the router's timer"}

# Slack items of the run by the port that they start or end at, and the side
PORT_CHECKS = {
    "setup": ("in", 0),
    "recovery": ("in", 0),
    "hold": ("in", 1),
    "removal": ("in", 1),
    "output_setup": ("out", 0),
    "output_hold": ("out", 1),
}

ITEM_TEXT = re.compile(r"^(-?[0-9.]+) ns \(.*?\), (\S+) to (\S+)$")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_run(folder):
    path = Path(folder) / "report.json"
    try:
        data = json.loads(path.read_text())
        figures = data["figures"]
        items = data["checks"]["slack"]["items"]
        verdict = data["verdict"]
        level = data["top"]
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: unreadable sign-off report ({error})")
    return {"folder": Path(folder), "path": path, "level": level, "verdict": verdict,
            "figures": figures, "items": items}


def rounding(text):
    """Half the last digit of a figure as the report prints it"""
    decimals = len(text.split(".")[1]) if "." in text else 0
    return 0.5 * 10 ** -decimals


class Table:
    def __init__(self, tolerance_ns):
        self.tolerance_ns = tolerance_ns
        self.rows = []
        self.compared = 0
        self.failures = 0
        self.unjudged = 0
        self.worst = (0.0, "-")

    def figure(self, where, name, signoff, handoff, allowance=0.0, unjudged=False):
        if signoff is None or handoff is None:
            self.rows.append(f"{where}  {name:<44} {self.value(signoff):>13} {self.value(handoff):>13} "
                             f"{'-':>15}  FAIL (a figure is missing)")
            self.compared += 1
            self.failures += 1
            return
        gap = handoff - signoff
        if unjudged:
            self.rows.append(f"{where}  {name:<44} {signoff:>13.6f} {handoff:>13.6f} {gap * 1000:>15.3f}  not judged")
            self.unjudged += 1
            return
        passed = abs(gap) <= self.tolerance_ns + allowance
        if passed and abs(gap) > self.worst[0]:
            self.worst = (abs(gap), f"{' '.join(where.split())} {name}")
        self.rows.append(f"{where}  {name:<44} {signoff:>13.6f} {handoff:>13.6f} {gap * 1000:>15.3f}  "
                         f"{'PASS' if passed else 'FAIL'}")
        self.compared += 1
        self.failures += not passed

    def note(self, where, name, text, passed=True):
        self.rows.append(f"{where}  {name:<44} {text:<43}  {'PASS' if passed else 'FAIL'}")
        self.compared += 1
        self.failures += not passed

    def skip(self, where, name, text):
        self.rows.append(f"{where}  {name:<44} {text:<43}  not compared")

    @staticmethod
    def value(number):
        return "-" if number is None else f"{number:.6f}"


def compare(session, run, spef_digests, table, outputs_apart):
    level, mode, corner = session["level"], session["mode"], session["corner"]
    where = f"{level:<9} {mode:<6} {corner:<13}"
    figures = run["figures"]

    spef = run["folder"] / "parasitics" / f"{corner}.spef"
    read = session["parasitics"]
    for path in (spef, Path(read)):
        if str(path) not in spef_digests:
            if not path.is_file():
                raise Unreadable(f"no parasitics file {path}")
            spef_digests[str(path)] = digest(path)
    same = spef_digests[str(spef)] == spef_digests[read]
    table.note(where, "parasitics", f"{'equal to' if same else 'not'} {spef.name} of the run", same)

    items = []
    for item in run["items"]:
        check, _, rest = item["name"].partition("/")
        if check not in PORT_CHECKS or rest != f"{mode}/{corner}":
            continue
        match = ITEM_TEXT.match(item["text"])
        if not match:
            raise Unreadable(f"{run['path']}: unparsed slack item {item['name']}: {item['text']}")
        items.append((check, *match.groups()))

    # Where output rows stand apart, so does a worst slack that an output path
    # sets, in the run or in the session.
    for index, side in enumerate(("setup", "hold")):
        outputs = [slacks[index] for port, slacks in session["ports"].items()
                   if session["directions"][port] == "out" and slacks[index] is not None]
        worst = session["design"][index]
        run_worst = min(((float(text), check) for check, text, _, _ in items if PORT_CHECKS[check][1] == index),
                        default=(None, ""))
        by_output = bool(outputs) and abs(min(outputs) - worst) < 1e-6 or run_worst[1].startswith("output_")
        table.figure(where, f"{side} WNS", figures.get(f"{side}_slack_{mode}_{corner}_ns"), worst,
                     unjudged=outputs_apart and by_output)
    for clock, mean in sorted(session["clocks"].items()):
        table.figure(where, f"clock arrival {clock} (mean)", figures.get(f"clock_arrival_{clock}_{mode}_{corner}_ns"), mean)

    for check, text, start, end in items:
        direction, index = PORT_CHECKS[check]
        port = start if direction == "in" else end
        if session["directions"].get(port) != direction:
            table.skip(where, f"{check} {start} to {end}"[:44], "no port at either end of the path")
            continue
        table.figure(where, f"{check} at {port}", float(text), session["ports"][port][index], rounding(text),
                     unjudged=outputs_apart and direction == "out")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, metavar="LEVEL=FOLDER")
    parser.add_argument("--slacks", nargs="+", required=True, metavar="REPORT")
    parser.add_argument("--timer", choices=sorted(TOLERANCE_PS), default="signoff",
                        help="the timer of the sessions, which sets the tolerance")
    parser.add_argument("--outputs-apart", metavar="REASON",
                        help="print output port rows without judging them, for this reason")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tolerance_ps = TOLERANCE_PS[args.timer]
    lines = [f"Hand-off timing in {TIMER_NAMES[args.timer]} against the sign-off runs",
             f"Tolerance {tolerance_ps:.1f} ps, widened by half the last digit of a slack that the report rounds.",
             "Hand-off figures are from the port slack sessions with the set's constraints and parasitics."]
    if args.outputs_apart:
        lines.append(f"Output port rows are not judged: {args.outputs_apart}.")
    lines.append("")
    table = Table(tolerance_ps / 1000)
    try:
        runs = {}
        for entry in args.run:
            level, separator, folder = entry.partition("=")
            if not separator:
                raise Unreadable(f"--run '{entry}' is not LEVEL=FOLDER")
            runs[level] = read_run(folder)
            if runs[level]["level"] != level:
                raise Unreadable(f"{runs[level]['path']} is a run of {runs[level]['level']}, not {level}")
            lines.append(f"{level}: {runs[level]['path']} ({runs[level]['verdict']})")
        lines += ["", f"{'level':<9} {'mode':<6} {'corner':<13}  {'figure':<44} {'sign-off (ns)':>13} "
                      f"{'hand-off (ns)':>13} {'difference (ps)':>15}  result"]

        sessions = [read_report(path) for path in args.slacks]
        covered = set()
        spef_digests = {}
        for session in sessions:
            if session["level"] not in runs:
                raise Unreadable(f"no sign-off run is given for {session['level']}")
            compare(session, runs[session["level"]], spef_digests, table, args.outputs_apart)
            covered.add((session["level"], session["mode"], session["corner"]))

        # Every mode and corner that a run reports must have a session.
        for level, run in runs.items():
            for name in run["figures"]:
                match = re.fullmatch(r"setup_slack_([a-z]+)_(\w+?_\w+?_\w+?)_ns", name)
                if match and (level, match.group(1), match.group(2)) not in covered:
                    table.note(f"{level:<9} {match.group(1):<6} {match.group(2):<13}", "session",
                               "the run reports it, and no session timed it", False)
    except Unreadable as error:
        lines += table.rows + ["", f"RESULT FAIL: {error}"]
        failed = True
    else:
        lines += table.rows
        failed = table.failures > 0
        worst_gap, worst_at = table.worst
        unjudged = f", {table.unjudged} not judged" if table.unjudged else ""
        lines += ["", f"RESULT {'FAIL' if failed else 'PASS'}: {table.compared - table.failures} of {table.compared} rows "
                      f"agree{unjudged}; largest difference among those that agree {worst_gap * 1000:.3f} ps ({worst_at})"]

    text = "\n".join(lines) + "\n"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
