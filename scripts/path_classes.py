"""Worst slack of each path class."""

import argparse
import re
import sys

# Path classes
# Each path takes the first class whose test it meets.
CROSSING_SOURCES = (
    "u_figure_port/write_gray", "u_figure_port/read_gray", "u_figure_port/fifo_data",
    "u_spi_slave/request_", "u_register_file/response_", "u_bucket_heads/sweep_busy_q",
)
STATUS_PORTS = ("irq", "bist_done", "bist_fail")


def path_class(kind, end, start):
    if end in STATUS_PORTS:
        return "status outputs"
    if re.match(r"span_(data\[\d+\]|valid|clk)$", end):
        return "span port outputs"
    if kind in ("recovery", "removal"):
        return "reset recovery and removal"
    if "/u_macro/" in start:
        return "SRAM read capture"
    if "/u_macro/" in end:
        return "SRAM inputs"
    if "u_bist_sequencer/" in start or "u_bist_collar" in start or "u_bist_sequencer/" in end or "u_bist_collar" in end:
        return "BIST compare and control"
    if "/" not in start or "/" not in end:
        return "other ports"
    if any(source in start for source in CROSSING_SOURCES):
        return "crossings"
    if "u_group_buffer/" in start and "u_merge/" in end:
        return "group buffer to merge"
    if "u_active_list/" in start and re.search(r"u_(stepper|merge|span_emitter|active_list)/", end):
        return "active list through stepper and merge"
    return "other logic"


CLASSES = (
    "group buffer to merge", "active list through stepper and merge", "SRAM read capture", "SRAM inputs",
    "span port outputs", "status outputs", "BIST compare and control", "crossings", "reset recovery and removal",
    "other ports", "other logic",
)


def read_table(path, side):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                sys.exit(f"path_classes: FAIL {path}:{number}: a slack line without start and end")
            if fields[1] != side:
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                sys.exit(f"path_classes: FAIL {path}:{number}: slack '{fields[4]}' is not a number")
            kind = fields[2].split()[-1] if fields[2] else ""
            rows.append((slack, kind, fields[5], fields[6]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--side", choices=("max", "min"), default="max")
    parser.add_argument("--examples", type=int, default=1)
    parser.add_argument("tables", nargs="+", help="LABEL=FILE, slack tables of one mode and corner each")
    arguments = parser.parse_args()
    worst = {}
    total = 0
    for item in arguments.tables:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"path_classes: FAIL {item}: give LABEL=FILE")
        rows = read_table(path, arguments.side)
        if not rows:
            sys.exit(f"path_classes: FAIL {path}: no {arguments.side} slack lines")
        total += len(rows)
        for slack, kind, end, start in rows:
            name = path_class(kind, end, start)
            worst.setdefault(name, []).append((slack, label, start, end))
    check = "setup" if arguments.side == "max" else "hold"
    print(f"path_classes: {total} {check} endpoints in {len(arguments.tables)} tables")
    print(f"{'class':40} {'paths':>6} {'failing':>7} {'worst ns':>9}  table  start -> end")
    for name in CLASSES:
        paths = sorted(worst.get(name, []))
        if not paths:
            print(f"{name:40} {0:6d} {0:7d} {'-':>9}")
            continue
        failing = sum(1 for path in paths if path[0] < 0)
        for index, (slack, label, start, end) in enumerate(paths[:arguments.examples]):
            head = f"{name:40} {len(paths):6d} {failing:7d}" if index == 0 else " " * 55
            print(f"{head} {slack:9.3f}  {label}  {start} -> {end}")


if __name__ == "__main__":
    main()
