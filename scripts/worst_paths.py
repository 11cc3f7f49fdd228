#!/usr/bin/env python3
"""Worst timing paths of a sign-off run"""

import argparse
import pathlib
import re
import sys

FIELD = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (.*)$")
SLACK = re.compile(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$")
ARRIVAL = re.compile(r"^\s+(-?[0-9.]+)\s+data arrival time$")


def fail(message):
    print(f"worst_paths: FAIL {message}")
    sys.exit(1)


def read_paths(report):
    paths = []
    path = None
    for number, line in enumerate(report.read_text().splitlines(), 1):
        field = FIELD.match(line)
        if field:
            if field.group(1) == "Startpoint":
                if path is not None:
                    fail(f"{report}:{number}: a path without slack")
                path = {}
            if path is None:
                fail(f"{report}:{number}: a field outside a path")
            path[field.group(1)] = field.group(2)
            continue
        if path is None:
            continue
        arrival = ARRIVAL.match(line)
        if arrival and "arrival" not in path:
            path["arrival"] = float(arrival.group(1))
            continue
        slack = SLACK.match(line)
        if slack:
            path["slack"] = float(slack.group(1))
            for key in ("Endpoint", "Path Group", "Path Type"):
                if key not in path:
                    fail(f"{report}:{number}: a path without {key}")
            paths.append(path)
            path = None
    if path is not None:
        fail(f"{report}: the last path has no slack")
    if not paths:
        fail(f"{report}: no path found")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="timing folder of a sign-off run")
    parser.add_argument("--check", choices=("setup", "hold"), required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "bist", "shift"])
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()

    found = []
    for mode in arguments.modes:
        report = pathlib.Path(arguments.timing) / mode / arguments.corner / f"{arguments.check}.rpt"
        if not report.is_file():
            fail(f"missing {report}")
        print(f"worst_paths: reading {report}")
        for path in read_paths(report):
            path["mode"] = mode
            found.append(path)

    found.sort(key=lambda path: path["slack"])
    print(f"worst_paths: {arguments.count} worst {arguments.check} paths at {arguments.corner}, of {len(found)} reported")
    print(f"{'slack ns':>9}  {'arrival ns':>10}  {'mode':<6} {'group':<14} startpoint -> endpoint")
    for path in found[:arguments.count]:
        start = path["Startpoint"].split(" (")[0]
        end = path["Endpoint"].split(" (")[0]
        print(f"{path['slack']:9.4f}  {path.get('arrival', float('nan')):10.4f}  "
              f"{path['mode']:<6} {path['Path Group']:<14} {start} -> {end}")


if __name__ == "__main__":
    main()
