#!/usr/bin/env python3
"""Power breakdown tables"""

import argparse
import collections
import re
import sys

CLASSES = ["macro", "clock", "register_clock", "register_data", "logic", "pad"]
TITLES = {
    "macro": "Macros",
    "clock": "Clock network",
    "register_clock": "Register clock pins",
    "register_data": "Register data",
    "logic": "Combinational logic",
    "pad": "Pads",
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_instances(path):
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "class", "unit", "gate", "total_w", "clock_pin_w"]
        if header != expected:
            fail(f"{path}: header {header} is not {expected}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(expected):
                fail(f"{path}:{number}: {len(fields)} fields")
            row = dict(zip(expected, fields))
            try:
                row["total_w"] = float(row["total_w"])
                row["clock_pin_w"] = float(row["clock_pin_w"])
            except ValueError:
                fail(f"{path}:{number}: unreadable power")
            rows.append(row)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line.rstrip("\n"))
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = float(match.group(2))
            elif line.startswith("set "):
                fail(f"{path}: unparsed line {line.strip()}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def milliwatts(value):
    return f"{value * 1e3:.2f}"


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print("-" * len(title))
    print()
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--clock-mhz", type=float, required=True)
    parser.add_argument("--total-mw", type=float, required=True, help="sign-off's power figure")
    arguments = parser.parse_args()

    rows = read_instances(arguments.instances)
    activity = read_activity(arguments.activity)
    clock_rate = arguments.clock_mhz * 1e6

    # Split the registers
    power = collections.defaultdict(float)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    registers = collections.defaultdict(int)
    gated = collections.defaultdict(int)
    loads = collections.defaultdict(list)
    for row in rows:
        kind = row["class"]
        if kind == "register":
            parts = {"register_clock": row["clock_pin_w"], "register_data": row["total_w"] - row["clock_pin_w"]}
            unit = row["unit"]
            registers[unit] += 1
            if row["gate"]:
                gated[unit] += 1
            pin = row["instance"].replace("/", ".") + ".Q"
            if pin not in activity:
                fail(f"no activity for {pin}")
            loads[unit].append(activity[pin] / clock_rate)
        elif kind in CLASSES:
            parts = {kind: row["total_w"]}
        else:
            fail(f"{row['instance']}: unknown class {kind}")
        for part, value in parts.items():
            power[part] += value
            by_unit[row["unit"]][part] += value

    total = sum(power.values())
    print(f"Breakdown: {len(rows)} instances, {milliwatts(total)} mW here against {arguments.total_mw:.2f} mW at sign-off")
    print()
    if abs(total * 1e3 - arguments.total_mw) > 0.01 * arguments.total_mw:
        fail(f"the breakdown's total {milliwatts(total)} mW is more than 1% from sign-off's {arguments.total_mw:.2f} mW")

    table("By group", ["Group", "mW", "Share"],
          [[TITLES[kind], milliwatts(power[kind]), f"{100 * power[kind] / total:.1f}%"] for kind in CLASSES])

    units = sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))
    header = ["Unit"] + [TITLES[kind] for kind in CLASSES] + ["Total"]
    body = []
    for unit in units:
        body.append([unit] + [milliwatts(by_unit[unit][kind]) for kind in CLASSES] + [milliwatts(sum(by_unit[unit].values()))])
    table("By unit, mW", header, body)

    body = []
    for unit in sorted(registers, key=lambda unit: -registers[unit]):
        rates = sorted(loads[unit])
        mean = sum(rates) / len(rates)
        seldom = sum(1 for rate in rates if rate < 0.05)
        body.append([unit, registers[unit], gated[unit], f"{100 * mean:.2f}%", f"{100 * rates[len(rates) // 2]:.2f}%", seldom,
                     milliwatts(by_unit[unit]["register_clock"])])
    table("Registers by unit", ["Unit", "Registers", "Behind a gate", "New value, mean", "Median", "Under 5%", "Clock pins, mW"], body)


if __name__ == "__main__":
    main()
