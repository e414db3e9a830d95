#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# elaborate.py : elaborates every task of every miter
# ---------------------------------------------------------------------------

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys
import time

TIME_LIMIT = 120


class TaskError(Exception):
    pass


def run(command, folder, limit=TIME_LIMIT):
    try:
        return subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        raise TaskError(f"no result after {limit} s from {command[0]}")


# The last error line of a run, else its last line
def reason(result):
    lines = [re.sub(r"^SBY\s+\S+\s+\[[^]]*\]\s*", "", line.strip())
             for line in (result.stdout + "\n" + result.stderr).splitlines() if line.strip()]
    errors = [line for line in lines if re.search(r"error", line, re.IGNORECASE)]
    if errors:
        return errors[-1]
    return lines[-1] if lines else f"exit code {result.returncode}, no message"


def section(text, name):
    lines = []
    inside = False
    for line in text.splitlines():
        heading = re.match(r"^\[(.*)\]\s*$", line)
        if heading:
            inside = heading.group(1).strip() == name
        elif inside:
            lines.append(line)
    return lines


# Tasks of one file
# A file without a tasks section is one task, run without a name.
def tasks_of(sby):
    if not section(sby.read_text(), "tasks"):
        return [None]
    result = run(["sby", "--dumptasks", sby.name], sby.parent)
    names = result.stdout.split()
    if result.returncode != 0 or not names:
        raise TaskError(f"no task list: {reason(result)}")
    return names


def task_command(sby, task):
    return [sby.name] + ([task] if task else [])


# Generated inputs
# A mutant under build/formal/mutants/NAME and the program tables are
# written from the RTL here, as the proof script does. Any other file must
# exist already.
def generated_inputs(sby, task, root):
    result = run(["sby", "--dumpcfg"] + task_command(sby, task), sby.parent)
    if result.returncode != 0:
        raise TaskError(f"configuration not read: {reason(result)}")
    mutants = (root / "build/formal/mutants").resolve()
    tables = (root / "build/formal/chol_tables.svh").resolve()
    needed = set()
    for line in section(result.stdout, "files"):
        words = line.split()
        if not words or line.lstrip().startswith("#"):
            continue
        source = (sby.parent / words[-1]).resolve()
        if source.parent.parent == mutants:
            needed.add(("mutant", source.parent.name))
        elif source == tables:
            needed.add(("tables", None))
    return needed


def write_input(kind, name, formal, root):
    if kind == "mutant":
        command = ["python3", str(formal / "mutate.py"), name, str(root / "build/formal/mutants" / name),
                   "--root", str(root)]
    else:
        command = ["python3", str(formal / "chol_tables.py"), str(root / "build/formal/chol_tables.svh"),
                   "--root", str(root)]
    result = run(command, formal)
    if result.returncode != 0:
        return reason(result)
    return None


# One task: the run folder as the prover sets it up, then the task's own
# script in the synthesis tool, which stops before any proof
def elaborate(sby, task, work):
    folder = (work / f"{sby.stem}_{task or 'default'}").resolve()
    result = run(["sby", "-f", "--setup", "-d", str(folder)] + task_command(sby, task), sby.parent)
    if result.returncode != 0:
        raise TaskError(f"run folder not set up: {reason(result)}")

    script = [line for line in section((folder / "config.sby").read_text(), "script")
              if line.strip() and not line.lstrip().startswith("#")]
    if not script:
        raise TaskError("no script lines")
    (folder / "elaborate.ys").write_text("\n".join(script) + "\n")

    log = folder / "elaborate.log"
    result = run(["yosys", "-q", "-l", str(log), "-s", str(folder / "elaborate.ys")], folder / "src")
    if result.returncode != 0:
        text = log.read_text() if log.exists() else result.stderr
        errors = [line.strip() for line in text.splitlines() if "error:" in line]
        errors += [line.strip() for line in text.splitlines() if line.startswith("ERROR:")]
        raise TaskError(errors[0] if errors else reason(result))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--formal", type=pathlib.Path, default=pathlib.Path("tests/formal"))
    parser.add_argument("--work", type=pathlib.Path, default=pathlib.Path("build/formal_elaborate"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    formal = args.formal.resolve()
    root = formal.parent.parent
    args.work.mkdir(parents=True, exist_ok=True)

    # task list
    runs = []
    failures = {}
    files = sorted(formal.glob("*.sby"))
    if not files:
        print(f"FAIL elaboration: no .sby file in {args.formal}")
        return 1
    for sby in files:
        try:
            runs += [(sby, task) for task in tasks_of(sby)]
        except TaskError as error:
            runs.append((sby, "(tasks)"))
            failures[(sby, "(tasks)")] = str(error)

    # generated inputs
    needed = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        pending = {pool.submit(generated_inputs, sby, task, root): (sby, task)
                   for sby, task in runs if (sby, task) not in failures}
        for future in concurrent.futures.as_completed(pending):
            try:
                for item in future.result():
                    needed.setdefault(item, []).append(pending[future])
            except TaskError as error:
                failures[pending[future]] = str(error)
    for (kind, name), users in sorted(needed.items(), key=str):
        message = write_input(kind, name, formal, root)
        if message:
            for user in users:
                failures.setdefault(user, f"{kind} {name or ''} not written: {message}")

    # elaboration, side by side
    seconds = {}

    def timed(sby, task):
        start = time.monotonic()
        try:
            elaborate(sby, task, args.work)
        finally:
            seconds[(sby, task)] = time.monotonic() - start

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        pending = {pool.submit(timed, sby, task): (sby, task) for sby, task in runs if (sby, task) not in failures}
        for future in concurrent.futures.as_completed(pending):
            try:
                future.result()
            except TaskError as error:
                failures[pending[future]] = str(error)
            except Exception as error:
                failures[pending[future]] = f"{type(error).__name__}: {error}"

    for sby, task in runs:
        name = f"{sby.stem} task {task or 'default'}"
        if (sby, task) in failures:
            print(f"FAIL elaboration of {name}: {failures[(sby, task)]}")
        else:
            print(f"PASS elaboration of {name} ({seconds[(sby, task)]:.1f} s)")
    print(f"miter elaboration: {len(runs) - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
