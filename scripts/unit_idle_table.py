#!/usr/bin/env python3
"""Unit idle tables"""

import argparse
import subprocess
import sys

UNITS = 14
PHASES = ("before", "lines", "after")


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def percent(value):
    return f"{value:.2f}"


def table(header, rows):
    widths = [len(cell) for cell in header]
    for row in rows:
        widths = [max(width, len(cell)) for width, cell in zip(widths, row)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def numbers(words, key, count):
    index = words.index(key)
    return [int(word) for word in words[index + 1:index + 1 + count]]


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + (" with local changes" if dirty else "")


class Summary:
    def __init__(self):
        self.run = None
        self.quiet = None
        self.lines = []
        self.units = {}
        self.groups = {}
        self.macros = {}
        self.missed = []
        self.ended = False
        self.bench_pass = False
        self.bench_fail = []
        self.unparsed = []


def parse(path):
    summary = Summary()
    with open(path, errors="replace") as log:
        for text in log:
            text = text.rstrip("\n")
            if text.strip() == "BENCH PASS":
                summary.bench_pass = True
            if text.startswith("BENCH FAIL"):
                summary.bench_fail.append(text)
            if not text.startswith("UNIT_IDLE "):
                continue
            fields, _, rest = text.partition(" | ")
            labels = rest.split(" | ") if rest else []
            words = fields.split()
            try:
                kind = words[1]
                if kind == "run":
                    summary.run = {key: int(words[words.index(key) + 1])
                                   for key in ("cycles", "before", "lines", "after", "windows", "line_cycles",
                                               "group_width")}
                elif kind == "quiet":
                    summary.quiet = numbers(words, "cycles", 3)
                elif kind == "line":
                    summary.lines.append({
                        "index": int(words[2]),
                        "first": int(words[words.index("first") + 1]),
                        "cycles": int(words[words.index("cycles") + 1]),
                        "idle": numbers(words, "idle", UNITS),
                        "quiet_cycles": int(words[words.index("quiet_cycles") + 1]),
                        "quiet": numbers(words, "quiet", UNITS),
                    })
                elif kind == "unit":
                    summary.units[int(words[2])] = {
                        "idle": numbers(words, "idle", 3),
                        "quiet": numbers(words, "quiet", 3),
                        "unknown": int(words[words.index("unknown") + 1]),
                        "missed": int(words[words.index("missed") + 1]),
                        "name": labels[0],
                        "rule": labels[1],
                    }
                elif kind == "group":
                    summary.groups[int(words[2])] = {
                        "unit": int(words[words.index("unit") + 1]),
                        "flops": int(words[words.index("flops") + 1]),
                        "follows": words[words.index("follows") + 1] == "1",
                        "enable": numbers(words, "enable", 3),
                        "flop_cycles": numbers(words, "flop_cycles", 3),
                        "change": numbers(words, "change", 3),
                        "unknown": int(words[words.index("unknown") + 1]),
                        "name": labels[0],
                    }
                elif kind == "macro":
                    summary.macros[int(words[2])] = {
                        "unit": int(words[words.index("unit") + 1]),
                        "enable": numbers(words, "enable", 3),
                        "read": numbers(words, "read", 3),
                        "name": labels[0],
                    }
                elif kind == "missed":
                    summary.missed.append(text)
                elif kind == "end":
                    summary.ended = True
                else:
                    summary.unparsed.append(text)
            except (ValueError, IndexError):
                summary.unparsed.append(text)
    return summary


def check(summary, status):
    failures = []
    notes = []
    if status != 0:
        failures.append(f"the simulation exited with status {status}")
    if summary.bench_fail:
        failures.append(f"the bench failed: {summary.bench_fail[0]}")
    if not summary.bench_pass:
        failures.append("the simulation did not end with BENCH PASS")
    if not summary.ended or summary.run is None or summary.quiet is None:
        failures.append("the monitor's summary is missing or cut short")
        return failures, notes
    for text in summary.unparsed:
        failures.append(f"unparsed monitor line: {text}")
    if sorted(summary.units) != list(range(UNITS)):
        failures.append(f"the summary lists {len(summary.units)} units, not {UNITS}")
        return failures, notes
    if summary.run["windows"] == 0 or not summary.lines:
        failures.append("no line sync was accepted, so no line was measured")
    if len(summary.lines) != summary.run["windows"]:
        failures.append(f"{len(summary.lines)} line records for {summary.run['windows']} line windows")
    for line in summary.lines:
        if line["cycles"] != summary.run["line_cycles"]:
            notes.append(f"line {line['index']} is {line['cycles']} cycles long, "
                         f"not {summary.run['line_cycles']}, since the next sync came early or the run ended")
    for index, unit in sorted(summary.units.items()):
        if sum(unit["idle"]) == 0:
            failures.append(f"{unit['name']}: the idle counter never counted")
        if unit["unknown"]:
            failures.append(f"{unit['name']}: the idle condition was unknown in {unit['unknown']} cycles")
        if unit["missed"]:
            failures.append(f"{unit['name']}: a register or macro of the unit changed in {unit['missed']} cycles "
                            "after a cycle counted as idle")
        if sum(unit["idle"]) == summary.run["cycles"]:
            notes.append(f"{unit['name']} is idle in every cycle of the run")
    for index, group in sorted(summary.groups.items()):
        if group["unknown"]:
            failures.append(f"group {group['name']}: the load enable was unknown in {group['unknown']} cycles")
        if sum(group["enable"]) == 0:
            notes.append(f"{summary.units[group['unit']]['name']}, {group['name']}: the load enable is never true")
    for text in summary.missed:
        notes.append(text)
    return failures, notes


def report(summary, args):
    run = summary.run
    lines = []
    lines.append("Engine unit idle shares and register load rates")
    lines.append("")
    lines.append(f"Run: bench workload, {args.plusargs}, monitor bound into rss_core, commit {commit()}")
    lines.append(f"Made by: {args.command}")
    lines.append(f"Cycles counted from the release of the power-on reset: {run['cycles']:,}, of which "
                 f"{run['before']:,} before the first line sync, {run['windows']} lines of at most "
                 f"{run['line_cycles']:,} cycles ({run['lines']:,}) and {run['after']:,} after the last line.")
    lines.append("A line starts in the cycle in which the line control accepts a line sync. G = "
                 f"{run['group_width']}.")
    lines.append("")

    # Idle table
    lines.append("Idle share")
    lines.append("")
    flops = {index: 0 for index in range(UNITS)}
    for group in summary.groups.values():
        flops[group["unit"]] += group["flops"]
    rows = []
    for index in range(UNITS):
        unit = summary.units[index]
        idle_lines = [share(line["idle"][index], line["cycles"]) for line in summary.lines]
        quiet_lines = [share(line["quiet"][index], line["quiet_cycles"]) for line in summary.lines]
        rows.append([unit["name"], str(flops[index]),
                     percent(sum(idle_lines) / len(idle_lines)), percent(min(idle_lines)), percent(max(idle_lines)),
                     percent(share(sum(unit["idle"]), run["cycles"])),
                     percent(sum(quiet_lines) / len(quiet_lines)),
                     percent(share(sum(unit["quiet"]), sum(summary.quiet)))])
    lines += table(["Unit", "Flops", "Idle/line mean %", "min %", "max %", "Idle/run %",
                    "Unchanged/line mean %", "Unchanged/run %"], rows)
    lines.append("")
    lines.append("Flops are the RTL's registers in the unit's groups below, before synthesis. Unchanged counts")
    lines.append("the cycles after which no register of the unit holds a new value and in which none of its")
    lines.append("macros is enabled, whether the unit is idle or stalled with data.")
    lines.append("")
    lines.append("Idle when")
    lines.append("")
    for index in range(UNITS):
        unit = summary.units[index]
        lines.append(f"- {unit['name']}: {unit['rule']}")
    lines.append("")

    # Idle by phase
    rows = []
    for index in range(UNITS):
        unit = summary.units[index]
        rows.append([unit["name"]] + [percent(share(unit["idle"][phase], run[PHASES[phase]]))
                                      for phase in range(3)])
    lines.append("Idle share by phase of the run")
    lines.append("")
    lines += table(["Unit", "Before first line %", "Lines %", "After last line %"], rows)
    lines.append("")

    # Enable table
    line_cycles = run["lines"]
    rows = []
    for index in sorted(summary.groups, key=lambda key: (summary.groups[key]["unit"], key)):
        group = summary.groups[index]
        rows.append([summary.units[group["unit"]]["name"], group["name"], str(group["flops"]),
                     percent(share(group["enable"][1], line_cycles)),
                     percent(share(group["flop_cycles"][1], line_cycles * group["flops"])),
                     percent(share(group["change"][1], line_cycles)),
                     percent(share(sum(group["enable"]), run["cycles"])),
                     percent(share(sum(group["change"]), run["cycles"])),
                     "yes" if group["follows"] else ""])
    lines.append("Register groups: load enable and value change")
    lines.append("")
    lines += table(["Unit", "Group", "Flops", "Enable/lines %", "Flop enable/lines %", "Change/lines %",
                    "Enable/run %", "Change/run %", "Follows inputs"], rows)
    lines.append("")
    lines.append("Enable is the share of cycles in which the RTL's condition for a new value is true for any")
    lines.append("register of the group (100% for registers without a condition). Flop enable weights each")
    lines.append("register by its width. Change is the share of cycles after which the group's value differs.")
    lines.append("A group that follows its inputs loads them in every cycle and may change while its unit is")
    lines.append("idle. The lines columns cover the line windows only, the run columns the whole run.")
    lines.append("")

    # Macro table
    rows = []
    for index in sorted(summary.macros):
        macro = summary.macros[index]
        rows.append([macro["name"],
                     percent(share(macro["enable"][1], line_cycles)),
                     percent(share(macro["read"][1], line_cycles)),
                     percent(share(sum(macro["enable"]), run["cycles"])),
                     percent(share(sum(macro["read"]), run["cycles"]))])
    lines.append("Macro enables (A_MEN) and reads")
    lines.append("")
    lines += table(["Macro", "A_MEN/lines %", "Read/lines %", "A_MEN/run %", "Read/run %"], rows)
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Tables of the unit idle monitor")
    parser.add_argument("log")
    parser.add_argument("output")
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    parser.add_argument("--plusargs", default="")
    parser.add_argument("--command", default="")
    args = parser.parse_args()

    try:
        summary = parse(args.log)
    except OSError as error:
        print(f"unit-idle: FAIL cannot read {args.log}: {error}")
        return 1
    failures, notes = check(summary, args.status)
    if failures:
        for failure in failures:
            print(f"unit-idle: FAIL {failure}")
        return 1

    lines = report(summary, args)
    lines.append("Notes")
    lines.append("")
    for note in notes:
        lines.append(f"- {note}")
    lines.append("")
    with open(args.output, "w") as output:
        output.write("\n".join(lines))
    print("\n".join(lines))
    print(f"unit-idle: PASS, {len(summary.lines)} lines and {summary.run['cycles']} cycles, tables in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
