#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# toggle.py: toggle coverage of the RTL over the bench runs
# ------------------------------------------------------------------------------

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent

LIMIT = 85.0
MAX_THREADS = 4
TOOLS = ["verilator", "verilator_coverage", "make", "c++"]

# Verilator leaves out signals wider than its coverage width (256 bits by
# default), which would drop the register files and tiles without a word, so
# the width is raised far past the largest array of the design.
MAX_WIDTH = 1 << 20

# Toggle coverage slows the bench about tenfold, so each run gets ten times the
# bench's own budget.
SLOWDOWN = 10

# Bad input: the first run alone, stopped by the testbench's watchdog after this
# many clock edges, so the design sees reset and the first loads only.
FAULT_EDGES = 2000

# Verilator counts a register that starts at 1 and is then reset as a rise and
# a fall, so a run with random start values is also left out of a second total.
RANDOM_START = re.compile(r"\+verilator\+rand\+reset\+[12]\b")

CITATION = re.compile(r"Azores-KCP (specification|interface), section \d+(\.\d+)*")
POINT = re.compile(r"C '(.*)' (\d+)")
TOGGLE = re.compile(r"(.+):(0->1|1->0)")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
FINISH = re.compile(r"\$finish at ([\d.]+)(fs|ps|ns|us|ms|s)\b")
SCALE = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3, "ms": 1e6, "s": 1e9}


class CheckError(Exception):
    pass


def share(toggled, counted):
    return 100.0 * toggled / counted if counted else 0.0


# ------------------------------------------------------------------------------
# Bench and runs
# ------------------------------------------------------------------------------

def read_design(path):
    try:
        design = json.loads(Path(path).read_text())
        bench = design["bench"]
        return design, bench, bench["top"], list(bench["plusargs"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path} gives no bench: {type(error).__name__}: {error}")


def define_options(defines):
    if isinstance(defines, dict):
        defines = [name if value is None else f"{name}={value}" for name, value in defines.items()]
    return [f"-D{define}" for define in defines or []]


def bench_runs(designs):
    """The build of the first design and the runs of all, in order and once each."""
    design, bench, top, _ = read_design(designs[0])
    runs = []
    for path in designs:
        _, _, other_top, plusargs = read_design(path)
        if other_top != top:
            raise CheckError(f"{path} runs bench {other_top}, not {top}, which this check does not build")
        for entry in plusargs:
            if entry not in runs:
                runs.append(entry)
    if not runs:
        raise CheckError(f"{' '.join(designs)} list no bench run")
    return design, bench, runs


def run_name(index, plusargs):
    words = ",".join(word.lstrip("+") for word in shlex.split(plusargs))
    return f"{index:02d}_" + re.sub(r"[^\w=,.+-]", "_", words)


# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

def build(design, bench, models, libraries, work, threads):
    sources = [*design["files"], *bench["files"], *models]
    for source in [*sources, *libraries]:
        if not (ROOT / source).is_file():
            raise CheckError(f"missing file {source}")

    obj = work / "obj"
    obj.mkdir(parents=True, exist_ok=True)

    # Only the design is measured. The testbench's case memory alone would add
    # two million points, which slows every run and the merge severalfold.
    config = work / "coverage.vlt"
    config.write_text("`verilator_config\n" + "".join(
        f'coverage_off -file "{source}"\n' for source in [*bench["files"], *models, *libraries]
        if source not in design["files"]))
    command = ["verilator", "--binary", "--timing", "--coverage-toggle", "--coverage-max-width", str(MAX_WIDTH),
               "--timescale", bench.get("timescale") or "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique",
               "-DFUNCTIONAL", "-DUNIT_DELAY=",
               *define_options(design.get("defines")), *define_options(bench.get("defines")),
               *(f"-I{folder}" for folder in [*(design.get("inc") or []), *(bench.get("inc") or [])]),
               "--top-module", bench["top"], "--Mdir", str(obj), "-o", "bench",
               "-j", str(threads), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               str(config), *(option for library in libraries for option in ("-v", library)),
               *sources]
    (work / "build.cmd").write_text(shlex.join(command) + "\n")

    log = work / "build.log"
    with log.open("w") as output:
        status = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode
    binary = obj / "bench"
    if status != 0 or not binary.is_file():
        tail = log.read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"the bench build failed with {status} (log {log})\n" + "\n".join(tail))
    return binary


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def run(binary, plusargs, period, folder, name, seconds):
    log = folder / f"{name}.log"
    data = folder / f"{name}.dat"
    data.unlink(missing_ok=True)
    command = [str(binary), "+verilator+seed+1", *shlex.split(plusargs),
               f"+verilator+coverage+file+{data}", f"+period_ns={period:g}"]
    (folder / f"{name}.cmd").write_text(shlex.join(command) + "\n")

    start = time.monotonic()
    problems = []
    with log.open("w") as output:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            status = None
            problems.append(f"timed out after {seconds} s")
    wall = time.monotonic() - start

    text = log.read_text(errors="replace")
    bench_lines = [line for line in text.splitlines() if line.strip() and not line.startswith(("- ", "%Warning"))]
    if status not in (0, None):
        problems.append(f"exited with {status}")
    if any(word in line for line in bench_lines for word in ("BENCH FAIL", "%Error", "%Fatal")):
        problems.append("printed BENCH FAIL or an error")
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        problems.append("did not end with BENCH PASS")
    if not data.is_file():
        problems.append("wrote no coverage data")

    finish = FINISH.search(text)
    simulated = float(finish.group(1)) * SCALE[finish.group(2)] if finish else None
    return {"name": name, "plusargs": plusargs, "log": log, "data": data, "wall": wall,
            "simulated_ns": simulated, "problems": problems}


# ------------------------------------------------------------------------------
# Coverage data
# ------------------------------------------------------------------------------

def merge(datas, merged):
    merged.unlink(missing_ok=True)
    command = ["verilator_coverage", "--write", str(merged), *map(str, datas)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0 or not merged.is_file():
        raise CheckError(f"verilator_coverage exited with {result.returncode}: {result.stderr.strip()[-500:]}")
    return merged


def module_names(files):
    """Module -> source file, for every file of the design."""
    modules = {}
    for name in files:
        path = (ROOT / name).resolve()
        for module in MODULE.findall(path.read_text()):
            modules[module] = path
    return modules


def read_points(merged, modules):
    """(module, bit) -> [rises, falls], summed over the module's instances."""
    files = defaultdict(list)
    for module, path in modules.items():
        files[path].append(module)
    bits = defaultdict(lambda: [0, 0])
    outside = 0

    for number, line in enumerate(merged.read_text(errors="replace").splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        point = POINT.fullmatch(line)
        fields = {}
        if point:
            for item in point.group(1).split("\x01")[1:]:
                key, separator, value = item.partition("\x02")
                if not separator:
                    point = None
                    break
                fields[key] = value
        toggle = TOGGLE.fullmatch(fields.get("o", ""))
        if not point or fields.get("t") != "toggle" or not toggle or not fields.get("page", "").startswith("v_toggle/"):
            raise CheckError(f"{merged}:{number} is not a toggle point: {line[:200]!r}")

        source = (ROOT / fields.get("f", "")).resolve()
        if source not in files:
            outside += 1
            continue
        page_module = fields["page"][len("v_toggle/"):]
        owners = [module for module in files[source]
                  if page_module == module or page_module.startswith(module + "__")]
        if len(owners) != 1:
            raise CheckError(f"{merged}:{number}: module {page_module} is not declared in {fields['f']}")

        # Verilator sums a module's instances into one point, and any it keeps
        # apart are added here.
        counts = bits[(owners[0], toggle.group(1))]
        counts[0 if toggle.group(2) == "0->1" else 1] += int(point.group(2))

    return bits, outside


# ------------------------------------------------------------------------------
# Exclusions
# ------------------------------------------------------------------------------
# A line gives a module, a signal and the reason. In both names a * matches any
# text. In the signal, [MSB:LSB] matches an index in that range, and a signal
# that stops short of an index covers every bit below it.

def signal_pattern(text):
    parts = []
    ranges = []
    for token in re.split(r"(\[\d+:\d+\]|\*)", text):
        if token == "*":
            parts.append(".*")
        elif re.fullmatch(r"\[\d+:\d+\]", token):
            first, second = map(int, token[1:-1].split(":"))
            ranges.append((min(first, second), max(first, second)))
            parts.append(r"\[(\d+)\]")
        else:
            parts.append(re.escape(token))
    return re.compile("".join(parts) + r"(?:\[.*)?"), ranges


def read_exclusions(path):
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    exclusions = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split(None, 2)
        if len(words) < 3:
            raise CheckError(f"{path}:{number} needs a module, a signal and a reason")
        module, signal, reason = words
        if not CITATION.search(reason):
            raise CheckError(f"{path}:{number} cites no section of the specification or the interface")
        pattern, ranges = signal_pattern(signal)
        exclusions.append({"line": number, "module": module, "signal": signal,
                           "module_pattern": re.compile(".*".join(map(re.escape, module.split("*")))),
                           "pattern": pattern, "ranges": ranges})
    return exclusions


def excluded_by(exclusions, module, bit):
    for exclusion in exclusions:
        if not exclusion["module_pattern"].fullmatch(module):
            continue
        match = exclusion["pattern"].fullmatch(bit)
        if match and all(low <= int(index) <= high for index, (low, high) in zip(match.groups(), exclusion["ranges"])):
            return exclusion
    return None


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def tally(bits, modules, exclusions):
    table = {module: {"bits": 0, "excluded": 0, "counted": 0, "toggled": 0} for module in modules}
    hits = {exclusion["line"]: [0, 0] for exclusion in exclusions}
    missed = []
    for (module, bit), (rises, falls) in sorted(bits.items()):
        row = table[module]
        row["bits"] += 1
        toggled = rises > 0 and falls > 0
        exclusion = excluded_by(exclusions, module, bit)
        if exclusion:
            row["excluded"] += 1
            hits[exclusion["line"]][0] += 1
            hits[exclusion["line"]][1] += toggled
            continue
        row["counted"] += 1
        row["toggled"] += toggled
        if not toggled:
            missed.append(f"{module:<20} {bit:<40} rose {rises:>8}  fell {falls:>8}")
    total = {key: sum(row[key] for row in table.values()) for key in ("bits", "excluded", "counted", "toggled")}
    return table, total, hits, missed


def coverage(datas, merged, modules, exclusions):
    bits, outside = read_points(merge(datas, merged), modules)
    silent = sorted(set(modules) - {module for module, _ in bits})
    if silent:
        raise CheckError(f"no toggle points for {' '.join(silent)}")
    return (*tally(bits, modules, exclusions), outside)


def report_lines(table, total, exclusions, hits, runs, outside):
    lines = ["Toggle coverage of the RTL, per module",
             "",
             f"{'Module':<20} {'Bits':>7} {'Excluded':>9} {'Counted':>8} {'Toggled':>8} {'Share':>7}",
             "-" * 64]
    for module, row in sorted(table.items()):
        figure = f"{share(row['toggled'], row['counted']):6.1f}%" if row["counted"] else "      -"
        flag = "  under 85%" if row["counted"] and share(row["toggled"], row["counted"]) < LIMIT else ""
        lines.append(f"{module:<20} {row['bits']:>7} {row['excluded']:>9} {row['counted']:>8} "
                     f"{row['toggled']:>8} {figure}{flag}")
    lines += ["-" * 64,
              f"{'total':<20} {total['bits']:>7} {total['excluded']:>9} {total['counted']:>8} "
              f"{total['toggled']:>8} {share(total['toggled'], total['counted']):6.1f}%",
              "",
              "A bit is toggled when it rose and fell, in any run. Verilator sums the counts of a",
              "module's instances into one point per bit, so a module counts once, and a bit that",
              "rose in one instance and fell in another counts as toggled. The limit of 85% applies",
              f"to the total. {outside} points lie outside the design's files and are not counted.",
              "",
              "Exclusions",
              "",
              f"{'Line':>4} {'Module':<14} {'Signal':<22} {'Bits':>6} {'Toggled':>8}",
              "-" * 58]
    for exclusion in exclusions:
        bits, toggled = hits[exclusion["line"]]
        lines.append(f"{exclusion['line']:>4} {exclusion['module']:<14} {exclusion['signal']:<22} "
                     f"{bits:>6} {toggled:>8}")
    lines += ["", "Runs", "",
              f"{'Run':<48} {'Result':<7} {'Simulated':>12} {'Wall':>7}",
              "-" * 77]
    for item in runs:
        simulated = f"{item['simulated_ns'] / 1000:.1f} us" if item["simulated_ns"] is not None else "-"
        result = "FAIL" if item["problems"] else item.get("result", "pass")
        lines.append(f"{item['name']:<48} {result:<7} {simulated:>12} {item['wall']:>6.1f}s")
        lines += [f"    {problem} (log {item['log']})" for problem in item["problems"]]
    return lines


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def check(arguments, work, notes):
    for tool in TOOLS:
        if shutil.which(tool) is None:
            raise CheckError(f"missing tool {tool}")

    started = time.monotonic()
    design, bench, plusargs = bench_runs(arguments.design)
    period = design["clocks"][0]["period_ns"]
    modules = module_names(design["files"])
    exclusions = read_exclusions(Path(arguments.exclusions))
    if arguments.fault:
        plusargs = [f"+watchdog={FAULT_EDGES} {plusargs[0]}"]
        notes.append(f"Bad input: the first run alone, stopped by the testbench's watchdog after {FAULT_EDGES} "
                     "edges. Its verdict is not judged.")

    binary = build(design, bench, arguments.models, arguments.libraries, work, arguments.threads)
    built = time.monotonic()

    # Runs
    folder = work / "runs"
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.dat"):
        stale.unlink()
    seconds = SLOWDOWN * int(bench.get("seconds") or 40)
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        runs = list(pool.map(lambda item: run(binary, item[1], period, folder, run_name(*item), seconds),
                             enumerate(plusargs, 1)))
    if arguments.fault:
        for item in runs:
            item["problems"] = [problem for problem in item["problems"] if problem == "wrote no coverage data"]
            item["result"] = "cut"
    finished = time.monotonic()
    passed = [item for item in runs if not item["problems"]]
    if not passed:
        raise CheckError("no run passed, so there is no coverage data")

    # Coverage of the runs that passed
    table, total, hits, missed, outside = coverage([item["data"] for item in passed], work / "merged.dat",
                                                   modules, exclusions)
    (work / "untoggled.txt").write_text("\n".join(missed) + "\n")
    figure = share(total["toggled"], total["counted"])
    lines = report_lines(table, total, exclusions, hits, runs, outside)

    # Second total without random start values
    random_start = [item for item in passed if RANDOM_START.search(item["plusargs"])]
    zero_start = [item for item in passed if item not in random_start]
    if random_start and zero_start:
        _, other, _, _, _ = coverage([item["data"] for item in zero_start], work / "merged_zero_start.dat",
                                     modules, exclusions)
        notes.append(f"Without {' '.join(item['name'] for item in random_start)}, which starts from random "
                     f"register values, the total is {share(other['toggled'], other['counted']):.1f}%.")

    notes += [f"Design {arguments.design[0]}, runs from {' '.join(arguments.design)}.",
              f"Bits not toggled both ways are listed in {work / 'untoggled.txt'}.",
              f"Build {built - started:.0f} s, runs {finished - built:.0f} s on {arguments.threads} threads, "
              f"merge and report {time.monotonic() - finished:.0f} s."]

    problems = [f"exclusion on line {exclusion['line']} ({exclusion['module']} {exclusion['signal']}) matches nothing"
                for exclusion in exclusions if hits[exclusion["line"]][0] == 0]
    problems += [f"run {item['name']} failed: {'; '.join(item['problems'])}" for item in runs if item["problems"]]
    if figure < LIMIT:
        problems.append(f"total toggle coverage {figure:.1f}% is under the {LIMIT:.0f}% limit")
    return [*lines, "", *notes], problems, figure, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--libraries", nargs="*", default=[])
    parser.add_argument("--exclusions", default=str(HERE / "exclusions.txt"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=MAX_THREADS, choices=range(1, MAX_THREADS + 1))
    parser.add_argument("--fault", action="store_true")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    report = work / "toggle.rpt"
    report.unlink(missing_ok=True)

    notes = []
    try:
        lines, problems, figure, total = check(arguments, work, notes)
    except CheckError as error:
        lines, problems = [*notes], [f"the check stopped: {error}"]
        figure = total = None
    except Exception as error:
        lines, problems = [*notes], [f"the check stopped: {type(error).__name__}: {error}"]
        figure = total = None

    if problems:
        lines += [f"FAIL {problem}" for problem in problems]
    else:
        lines.append(f"PASS total toggle coverage {figure:.1f}% of {total['counted']} bits, "
                     f"limit {LIMIT:.0f}%")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"report {report}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
