#!/usr/bin/env python3
"""Worst timing paths of a sign-off run"""

import argparse
import pathlib
import re
import sys

FIELD = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (.*)$")
SLACK = re.compile(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$")
ARRIVAL = re.compile(r"^\s+(-?[0-9.]+)\s+data arrival time$")

# Port classes
# The scan inputs are the figure inputs that end on a scan data pin, and are
# kept apart from the other figure inputs. In the shift mode the chains give
# their scan-out on span_data[7:0], so those outputs form their own class.
# Each class must have a path in every mode that it lists, setup and hold
# apart: the crossing from fig_clk into the scan data pins has no hold check
# in the functional and BIST modes.
FIGURE_INPUT = re.compile(r"^(fig_data\[\d+\]|fig_valid)$")
SPAN_OUTPUT = re.compile(r"^span_data\[(\d+)\]$")
STATUS_OUTPUTS = ("irq", "bist_done", "bist_fail")
SPI_INPUTS = ("spi_cs_n", "spi_mosi")
ALL_MODES = ("func", "bist", "shift")
PORT_CLASSES = {
    "figure_inputs": {"setup": ALL_MODES, "hold": ALL_MODES},
    "scan_inputs": {"setup": ALL_MODES, "hold": ("shift",)},
    "span_outputs": {"setup": ALL_MODES, "hold": ALL_MODES},
    "status_outputs": {"setup": ALL_MODES, "hold": ALL_MODES},
    "fig_ready": {"setup": ALL_MODES, "hold": ALL_MODES},
    "spi": {"setup": ALL_MODES, "hold": ALL_MODES},
    "scan_outputs": {"setup": ("shift",), "hold": ("shift",)},
}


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


def port_class(mode, start, end):
    if "/" not in start:
        if FIGURE_INPUT.match(start):
            return "scan_inputs" if end.endswith("/SCD") else "figure_inputs"
        if start in SPI_INPUTS:
            return "spi"
    if "/" not in end:
        span = SPAN_OUTPUT.match(end)
        if span:
            return "scan_outputs" if mode == "shift" and int(span.group(1)) < 8 else "span_outputs"
        if end == "span_valid":
            return "span_outputs"
        if end in STATUS_OUTPUTS:
            return "status_outputs"
        if end == "fig_ready":
            return "fig_ready"
        if end == "spi_miso":
            return "spi"
    return None


def read_port_paths(table, side):
    paths = []
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            fail(f"{table}:{number}: a slack line without start and end")
        if fields[1] != side:
            continue
        try:
            slack = float(fields[4])
        except ValueError:
            fail(f"{table}:{number}: slack '{fields[4]}' is not a number")
        paths.append({"slack": slack, "kind": fields[2], "Endpoint": fields[5], "Startpoint": fields[6]})
    if not paths:
        fail(f"{table}: no {side} slack lines")
    return paths


def port_paths(arguments):
    side = "max" if arguments.check == "setup" else "min"
    found = {}
    total = 0
    for mode in arguments.modes:
        table = pathlib.Path(arguments.timing) / mode / arguments.corner / "sta.tsv"
        if not table.is_file():
            fail(f"missing {table}")
        print(f"worst_paths: reading {table}")
        for path in read_port_paths(table, side):
            name = port_class(mode, path["Startpoint"], path["Endpoint"])
            if name is None:
                continue
            found.setdefault((name, mode), []).append(path)
            total += 1

    missing = [f"{name} in {mode}" for name, modes in PORT_CLASSES.items()
               for mode in modes[arguments.check] if mode in arguments.modes and (name, mode) not in found]
    if missing:
        fail(f"no {arguments.check} path of {', '.join(missing)}")
    print(f"worst_paths: {arguments.count} worst {arguments.check} paths of each port class at {arguments.corner}, "
          f"of {total} port endpoints")
    print(f"{'slack ns':>9}  {'arrival ns':>10}  {'mode':<6} {'class':<14} startpoint -> endpoint")
    for name in PORT_CLASSES:
        for mode in arguments.modes:
            for path in sorted(found.get((name, mode), []), key=lambda path: path["slack"])[:arguments.count]:
                print(f"{path['slack']:9.4f}  {'-':>10}  {mode:<6} {name:<14} {path['Startpoint']} -> {path['Endpoint']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="timing folder of a sign-off run")
    parser.add_argument("--check", choices=("setup", "hold"), required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "bist", "shift"])
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--ports", action="store_true",
                        help="worst paths of each port class, from every endpoint of the run's slack tables")
    arguments = parser.parse_args()
    if arguments.ports:
        port_paths(arguments)
        return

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
