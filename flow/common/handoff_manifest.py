#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_manifest.py: source, checksum and checks of hand-off files
# ------------------------------------------------------------------------------

import argparse
import datetime
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

# Stamps of checks rather than of build stages
CHECK_STAMPS = {"equiv.stamp", "3_5_placed_timing.stamp", "6_3_routed_timing.stamp"}

# Parasitics by corner: the extraction rules that each was written with, in
# order of total capacitance
SPEF_CORNERS = [("ff_n40C_1v95", "minimum"), ("tt_025C_1v80", "nominal"), ("ss_100C_1v60", "maximum")]


class Failure(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        raise Failure(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def describe(commit=None):
    if commit is None:
        return git("describe", "--always", "--dirty").strip()
    return git("describe", "--always", commit).strip()


# ------------------------------------------------------------------------------
# Provenance of a build
# ------------------------------------------------------------------------------
# Every stage stamp holds the content hash of each input. Inputs under build/
# must still have that content, and the project's own inputs give the commits
# whose files match them all.

def stamp_inputs(build):
    folder = Path(build) / "stamps"
    stamps = sorted(path for path in folder.glob("*.stamp") if path.name not in CHECK_STAMPS)
    inputs = {}
    for stamp in stamps:
        for line in stamp.read_text().splitlines()[1:]:
            words = line.split()
            if len(words) == 2 and re.fullmatch(r"[0-9a-f]{64}", words[1]):
                inputs.setdefault(words[0], set()).add(words[1])
    return stamps, inputs


class BlobHashes:
    """sha256 of git blobs, read in one batch process"""

    def __init__(self):
        self.cache = {}
        self.process = subprocess.Popen(["git", "cat-file", "--batch"], stdin=subprocess.PIPE, stdout=subprocess.PIPE)

    def __call__(self, blob):
        if blob not in self.cache:
            self.process.stdin.write(blob.encode() + b"\n")
            self.process.stdin.flush()
            header = self.process.stdout.readline().split()
            size = int(header[2])
            content = self.process.stdout.read(size)
            self.process.stdout.read(1)
            self.cache[blob] = hashlib.sha256(content).hexdigest()
        return self.cache[blob]

    def close(self):
        self.process.stdin.close()
        self.process.wait()


def provenance(build):
    if not Path(build).is_dir():
        raise Failure(f"no build folder {build}")
    stamps, inputs = stamp_inputs(build)
    if not stamps:
        return {"build": build, "stamps": 0, "first": None, "last": None, "changed": [], "missing": []}
    changed = []
    missing = []
    tracked = {}
    for path, hashes in sorted(inputs.items()):
        if path.startswith("/"):
            continue
        if path.startswith("build/"):
            if not Path(path).is_file():
                missing.append(path)
            elif digest(path) not in hashes or len(hashes) > 1:
                changed.append(path)
            continue
        tracked[path] = hashes

    commits = git("rev-list", "HEAD").split()
    blobs = BlobHashes()
    matching = []
    for commit in commits:
        tree = {}
        for line in git("ls-tree", "-r", commit, "--", *tracked).splitlines():
            meta, name = line.split("\t", 1)
            tree[name] = meta.split()[2]
        matching.append(all(name in tree and blobs(tree[name]) in hashes and len(hashes) == 1
                            for name, hashes in tracked.items()))
    blobs.close()

    newest = next((index for index, match in enumerate(matching) if match), None)
    if newest is None:
        first = last = None
    else:
        oldest = newest
        while oldest + 1 < len(commits) and matching[oldest + 1]:
            oldest += 1
        first, last = commits[oldest], commits[newest]
    return {"build": build, "stamps": len(stamps), "tracked": len(tracked), "first": first, "last": last,
            "changed": changed, "missing": missing}


def source_text(record, span=True):
    if not record["stamps"]:
        origin = "no stage stamps, so the commit of its inputs is not known"
    elif record["first"] is None:
        origin = "inputs match no commit of this branch"
    elif record["first"] == record["last"] or not span:
        origin = f"inputs of commit {describe(record['first'])}"
    else:
        origin = f"inputs of commit {describe(record['first'])} (unchanged to {describe(record['last'])})"
    text = f"{record['build']}, {origin}"
    if record["changed"] or record["missing"]:
        text += f", {len(record['changed']) + len(record['missing'])} stage inputs changed or missing since use"
    return text


# ------------------------------------------------------------------------------
# Sign-off run of a build
# ------------------------------------------------------------------------------
# The set hands off the run's own extraction, so the run must be a whole one
# and must have judged the build's layout as it stands. A run with --only also
# writes parasitics, and its verdict can still read PASS or FAIL, so the test
# is that no check was left out.

def signoff_run(folder, build):
    report = Path(folder) / "report.json"
    if not report.is_file():
        raise Failure(f"no sign-off report at {report}")
    try:
        data = json.loads(report.read_text())
        verdict = data["verdict"]
        inputs = data["inputs"]
        left_out = data["not_run"]
    except (ValueError, KeyError) as error:
        raise Failure(f"{report}: unreadable sign-off report ({error})")
    if verdict in ("PARTIAL", "ERROR") or left_out:
        raise Failure(f"{report}: not a whole run ({verdict}, not run: {', '.join(left_out) or 'none'})")
    for name in ("6_final.def", "6_final.gds"):
        layout = f"{build}/{name}"
        if layout not in inputs:
            raise Failure(f"{report} did not judge {layout}")
        if not Path(layout).is_file():
            raise Failure(f"{layout}, which {report} judged, is missing")
        if inputs[layout] != digest(layout):
            raise Failure(f"{layout} differs from the one that {report} judged")
    for corner, _ in SPEF_CORNERS:
        spef = Path(folder) / "parasitics" / f"{corner}.spef"
        if not spef.is_file():
            raise Failure(f"the sign-off run in {folder} has no parasitics {spef.name}")
    return f"{report}: {verdict}, whole run, 6_final.def and 6_final.gds as judged"


# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

def spef_summary(path):
    design = None
    total = 0.0
    nets = 0
    with open(path) as stream:
        for line in stream:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*C_UNIT ") and line.split()[1:] != ["1", "PF"]:
                raise Failure(f"{path}: capacitance unit {' '.join(line.split()[1:])}, not 1 PF")
            elif line.startswith("*D_NET "):
                total += float(line.split()[2])
                nets += 1
    if design is None or not nets:
        raise Failure(f"{path}: no *DESIGN line or no nets")
    return design, nets, total


def check_spefs(root, levels):
    lines = []
    for level in levels:
        totals = []
        for corner, rules in SPEF_CORNERS:
            path = Path(root) / level / f"{level}_{corner}.spef"
            if not path.is_file():
                raise Failure(f"missing parasitics {path}")
            design, nets, total = spef_summary(path)
            if design != level:
                raise Failure(f"{path} describes {design}, not {level}")
            totals.append(total)
            lines.append(f"{level:<10} {corner:<14} {rules:<8} {nets:>8} {total:>12.1f}")
        if not totals[0] < totals[1] < totals[2]:
            raise Failure(f"{level}: total capacitance is not ordered ff < tt < ss: "
                          + ", ".join(f"{value:.1f}" for value in totals))
    return lines


# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------
# The top's GDS must hold the lane's layout, with the outline and instance
# count of the lane's own GDS, and non-empty banks.

BANK = "sky130_sram_2kbyte_1rw1r_32x512_8"


def read_gds(path, level):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise Failure(f"{path}: top cells {', '.join(tops) or 'none'}, not {level}")
    return layout


def cell_figures(layout, name):
    cell = layout.cell(name)
    if cell is None or cell.is_empty():
        return None
    box = cell.dbbox()
    return (round(box.width(), 3), round(box.height(), 3), cell.child_instances())


def check_gds(root):
    lane = read_gds(Path(root) / "kcp_lane" / "kcp_lane.gds", "kcp_lane")
    top = read_gds(Path(root) / "kcp_top" / "kcp_top.gds", "kcp_top")
    lane_figures = cell_figures(lane, "kcp_lane")
    if lane_figures is None or cell_figures(top, "kcp_top") is None:
        raise Failure("a hand-off GDS has an empty top cell")
    placed = {}
    for instance in top.cell("kcp_top").each_inst():
        name = top.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + instance.size()
    lines = []
    for name, figures in (("kcp_lane", lane_figures), ("kcp_top", cell_figures(top, "kcp_top"))):
        lines.append(f"{name:<48} {figures[0]:>9.3f} x {figures[1]:<9.3f} {figures[2]:>7} instances")
    for name in ("kcp_lane", BANK):
        figures = cell_figures(top, name)
        if figures is None or not placed.get(name):
            raise Failure(f"the top's GDS has no placed, non-empty {name}")
        lines.append(f"  in kcp_top: {name:<34} {figures[0]:>9.3f} x {figures[1]:<9.3f} {figures[2]:>7} instances, "
                     f"placed {placed[name]} times")
    if cell_figures(top, "kcp_lane") != lane_figures:
        raise Failure(f"the lane in the top's GDS {cell_figures(top, 'kcp_lane')} differs from the lane's GDS {lane_figures}")
    return lines


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

def pairs(items, what):
    found = {}
    for item in items or []:
        key, separator, value = item.partition("=")
        if not separator:
            raise Failure(f"{what} '{item}' is not NAME=VALUE")
        found[key] = value
    return found


def read_sources(folder):
    """What each file was made from, one note a file under folder"""
    base = Path(folder)
    if not base.is_dir():
        raise Failure(f"no source notes in {folder}")
    return {str(path.relative_to(base)): path.read_text().strip() for path in base.rglob("*") if path.is_file()}


def write_manifest(args):
    root = Path(args.root)
    builds = pairs(args.build, "--build")
    reports = pairs(args.signoff, "--signoff")
    sources = read_sources(args.sources)

    present = sorted(str(path.relative_to(root)) for path in root.rglob("*")
                     if path.is_file() and path.name != "MANIFEST")
    unlisted = sorted(set(present) - set(sources))
    absent = sorted(set(sources) - set(present))
    if unlisted or absent:
        raise Failure("hand-off folder and file list differ: "
                      + "; ".join([f"not listed: {name}" for name in unlisted] + [f"missing: {name}" for name in absent]))

    spefs = check_spefs(root, list(builds))
    layouts = check_gds(root)

    lines = [f"Azores-KCP hand-off set '{args.set}'",
             f"Written at commit {describe()} ({datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC).",
             "",
             "Builds",
             f"{'level':<10} source"]
    problems = []
    for level, build in builds.items():
        record = provenance(build)
        lines.append(f"{level:<10} {source_text(record)}")
        for path in record["changed"]:
            lines.append(f"{'':<10}   changed since a stage read it: {path}")
        for path in record["missing"]:
            lines.append(f"{'':<10}   missing: {path}")
        problems += record["changed"] + record["missing"]
        if level in reports:
            lines.append(f"{'':<10} sign-off report {signoff_run(reports[level], build)}")
    lines += ["",
              "Layouts (outline in um)",
              *layouts,
              "",
              "Parasitics (total wire capacitance in pF)",
              f"{'level':<10} {'corner':<14} {'rules':<8} {'nets':>8} {'total':>12}",
              *spefs,
              "",
              "Files",
              f"{'sha256':<64} {'bytes':>11}  {'file':<40} source"]
    for name in present:
        path = root / name
        lines.append(f"{digest(path)} {path.stat().st_size:>11}  {name:<40} {sources[name]}")

    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:lines.index("Files")]))
    print(f"{len(present)} files listed in {args.out}")
    if problems:
        raise Failure(f"{len(problems)} stage inputs changed or missing since use; see {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    source = commands.add_parser("source", help="one line naming a build and the commit of its inputs")
    source.add_argument("build")

    manifest = commands.add_parser("manifest", help="write the MANIFEST of a hand-off folder")
    manifest.add_argument("--set", required=True)
    manifest.add_argument("--root", required=True)
    manifest.add_argument("--out", required=True)
    manifest.add_argument("--build", action="append", required=True, metavar="LEVEL=FOLDER")
    manifest.add_argument("--signoff", action="append", metavar="LEVEL=FOLDER")
    manifest.add_argument("--sources", required=True, metavar="FOLDER")

    run = commands.add_parser("run", help="check that a build's sign-off run is whole and judged its layout")
    run.add_argument("folder")
    run.add_argument("build")

    args = parser.parse_args()
    try:
        if args.command == "source":
            print(source_text(provenance(args.build), span=False))
        elif args.command == "run":
            print(signoff_run(args.folder, args.build))
        else:
            write_manifest(args)
    except Failure as error:
        print(f"handoff_manifest: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
