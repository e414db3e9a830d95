#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# raise_drop.py: copy of a sign-off run with one drop raised
# ------------------------------------------------------------------------------

import argparse
import csv
import json
import math
import shutil
import sys
from pathlib import Path

from ir_drop import ITEM, RAILS, Unreadable, supply_volts


def main():
    parser = argparse.ArgumentParser(description="Copy a sign-off run's report and ir folder with one rail's drop raised")
    parser.add_argument("--run", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--rail", required=True, choices=sorted(RAILS))
    parser.add_argument("--percent", required=True, type=float)
    arguments = parser.parse_args()

    try:
        report = json.loads((arguments.run / "report.json").read_text())
        volts = supply_volts(arguments.run, report.get("name"))
        item = next(item for item in report["checks"]["ir"]["items"] if item["name"] == f"drop/{arguments.rail}")
        figure = ITEM.match(item["text"]).groupdict()
    except (OSError, ValueError, KeyError, StopIteration, AttributeError, Unreadable) as error:
        print(f"cannot read the run in {arguments.run}: {error!r}")
        return 1

    # Report item
    drop = arguments.percent / 100 * volts
    item["text"] = (f"{arguments.percent:g} % (at most {figure['limit']}), {1e3 * drop:.3g} mV "
                    f"at {figure['instance']} ({figure['x']}, {figure['y']})")
    folder = arguments.out / "ir"
    folder.mkdir(parents=True, exist_ok=True)
    (arguments.out / "report.json").write_text(json.dumps(report, indent=1))

    # Logs and voltage files, with the named pin raised
    for rail in RAILS:
        shutil.copy(arguments.run / "ir" / f"{rail}.log", folder / f"{rail}.log")
        source = arguments.run / "ir" / f"{rail}.voltage.csv"
        if rail != arguments.rail:
            shutil.copy(source, folder / source.name)
            continue
        raised = 0
        with open(source, newline="") as stream, open(folder / source.name, "w", newline="") as copy:
            reader = csv.DictReader(stream)
            writer = csv.DictWriter(copy, reader.fieldnames, lineterminator="\n")
            writer.writeheader()
            for row in reader:
                if row["Instance"].replace("\\", "") == figure["instance"] and \
                   math.isclose(float(row["X location"]), float(figure["x"]), abs_tol=0.01) and \
                   math.isclose(float(row["Y location"]), float(figure["y"]), abs_tol=0.01):
                    row["Voltage"] = f"{volts - drop if RAILS[rail] == 'power' else drop:.6f}"
                    raised += 1
                writer.writerow(row)
        if raised != 1:
            print(f"{source}: {raised} rows match the pin {figure['instance']} ({figure['x']}, {figure['y']})")
            return 1
    print(f"{arguments.out}: drop/{arguments.rail} raised to {item['text']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
