#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# port_groups.py: worst port slack of each port group
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import sys
from pathlib import Path

from compare_port_slacks import Unreadable, read_report

GROUPS = {
    "kcp_top": [
        ("s_axis_tdata, tvalid, tlast", ["s_axis_tdata[*]", "s_axis_tvalid", "s_axis_tlast"]),
        ("s_axis_tready", ["s_axis_tready"]),
        ("m_axis_tready", ["m_axis_tready"]),
        ("m_axis_tdata, tvalid, tlast", ["m_axis_tdata[*]", "m_axis_tvalid", "m_axis_tlast"]),
        ("irq", ["irq"]),
        ("scan_en", ["scan_en"]),
        ("scan_in", ["scan_in[*]"]),
        ("scan_out", ["scan_out[*]"]),
        ("rst_n", ["rst_n"]),
    ],
    "kcp_lane": [
        ("slot, cmd_valid, cmd_code, cmd_data", ["slot[*]", "cmd_valid", "cmd_code[*]", "cmd_data[*]"]),
        ("opd_s_*", ["opd_s_*"]),
        ("opd_n_*", ["opd_n_*"]),
        ("scan_en", ["scan_en"]),
        ("scan_in", ["scan_in[*]"]),
        ("rst_n", ["rst_n"]),
        ("cmd_ready", ["cmd_ready"]),
        ("sts_*", ["sts_*"]),
        ("res_s_*", ["res_s_*"]),
        ("res_n_*", ["res_n_*"]),
        ("scan_out", ["scan_out[*]"]),
    ],
}

SETUP_CORNER = "ss_100C_1v60"
HOLD_CORNER = "ff_n40C_1v95"


def level_table(level, sessions, modes):
    groups = GROUPS[level]
    ports = set()
    for (name, _, _), session in sessions.items():
        if name == level:
            ports |= set(session["ports"])
    members = {label: [] for label, _ in groups}
    for port in sorted(ports):
        found = [label for label, patterns in groups
                 if any(fnmatch.fnmatchcase(port, pattern.replace("[*]", "[[]*[]]")) for pattern in patterns)]
        if len(found) != 1:
            raise Unreadable(f"{level}: port {port} is in {len(found)} groups, not one")
        members[found[0]].append(port)

    columns = []
    for mode in modes:
        for check, corner, index in (("setup", SETUP_CORNER, 0), ("hold", HOLD_CORNER, 1)):
            key = (level, mode, corner)
            if key not in sessions:
                raise Unreadable(f"no {mode} session of {level} at {corner}")
            columns.append((f"{mode} {check}", corner[:2], sessions[key], index))

    header = f"{'ports':<36} {'count':>5}" + "".join(f" {name + ' ' + corner:>15}" for name, corner, _, _ in columns)
    lines = [f"{level} (worst slack in ns; 'none' where no timed path starts or ends at the ports)", "", header]
    untimed_lines = []
    for label, _ in groups:
        if not members[label]:
            raise Unreadable(f"{level}: no port in group {label}")
        row = f"{label:<36} {len(members[label]):>5}"
        for name, corner, session, index in columns:
            slacks = {}
            for port in members[label]:
                if port not in session["ports"]:
                    raise Unreadable(f"{level}: port {port} is missing from the {name} session at {corner}")
                slacks[port] = session["ports"][port][index]
            timed = [slack for slack in slacks.values() if slack is not None]
            untimed = [port for port, slack in slacks.items() if slack is None]
            row += f" {f'{min(timed):.3f}' if timed else 'none':>15}"
            # A port with no timed path is named on its own, not folded into
            # the figure of the rest of its group.
            if timed and untimed:
                untimed_lines.append(f"no timed path in {name} {corner}: {', '.join(untimed)} (group {label})")
        lines.append(row)
    lines += [""] + untimed_lines if untimed_lines else []
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slacks", nargs="+", required=True, metavar="REPORT")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = ["Worst port slack of each port group, with the set's constraints and the sign-off runs' parasitics",
             f"Setup at {SETUP_CORNER}, hold at {HOLD_CORNER}.", ""]
    try:
        sessions = {}
        for path in args.slacks:
            session = read_report(path)
            sessions[(session["level"], session["mode"], session["corner"])] = session
        for level in GROUPS:
            modes = sorted({mode for name, mode, _ in sessions if name == level})
            if not modes:
                raise Unreadable(f"no session of {level}")
            lines += level_table(level, sessions, modes) + [""]
            for session in sessions.values():
                if session["level"] == level:
                    lines.append(f"{level} {session['mode']} {session['corner']}: {session['parasitics']}")
            lines.append("")
    except Unreadable as error:
        print(f"port_groups: {error}", file=sys.stderr)
        return 1

    text = "\n".join(lines)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
