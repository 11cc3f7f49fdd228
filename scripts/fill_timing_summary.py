#!/usr/bin/env python3
# Slack and capacitance with and without the metal fill

import argparse
import math
import os
import re
import sys

KEYS = ("corner", "cells", "constraints", "parasitics", "annotation", "limits", "setup", "hold")
CHECKS = ("setup", "hold")

# Setup counts at the slow corner and hold at the fast one
CORNER = {"setup": "slow", "hold": "fast"}


def fail(message):
    print(f"Fill timing: FAIL {message}", flush=True)
    sys.exit(1)


def read_report(path):
    """Read one session's report, every section of it."""
    if not os.path.isfile(path):
        fail(f"missing report {path}")
    found = {}
    endpoints = {}
    paths = {}
    nets = {check: [] for check in CHECKS}
    violations = []
    ended = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            where = f"{path}:{number}"
            if ended:
                fail(f"{where}: line after the end: {line.strip()}")
            if fields == ["end"]:
                ended = True
            elif fields[:1] == ["endpoint"] and len(fields) == 4:
                try:
                    endpoints[fields[1]] = (float(fields[2]), float(fields[3]))
                except ValueError:
                    fail(f"{where}: unparsed slack: {line.strip()}")
            elif fields[:1] == ["path"] and len(fields) == 3 and fields[1] in CHECKS:
                paths[fields[1]] = fields[2]
            elif fields[:1] == ["violation"] and len(fields) == 5 and fields[1] in ("slew", "capacitance"):
                violations.append(tuple(fields[1:]))
            elif fields[:1] == ["net"] and len(fields) == 4 and fields[1] in CHECKS:
                nets[fields[1]].append(fields[2])
            elif fields[:1] and fields[0] in KEYS and len(fields) >= 2:
                if fields[0] in found:
                    fail(f"{where}: second {fields[0]} line")
                found[fields[0]] = " ".join(fields[1:])
            else:
                fail(f"{where}: unparsed line: {line.strip()}")
    missing = [key for key in KEYS if key not in found]
    missing += [f"{check} path" for check in CHECKS if check not in paths or not nets[check]]
    if not endpoints:
        missing.append("endpoint")
    if missing:
        fail(f"{path} has no {' and no '.join(missing)} section")
    if not ended:
        fail(f"{path} stops before its end line")
    try:
        worst = {check: float(found[check]) for check in CHECKS}
    except ValueError:
        fail(f"{path}: unparsed worst slack")
    return {"worst": worst, "endpoints": endpoints, "paths": paths, "nets": nets, "violations": violations}


def read_capacitance(path):
    """Total capacitance of every net of a SPEF, in pF as written."""
    if not os.path.isfile(path):
        fail(f"missing parasitics {path}")
    names = {}
    totals = {}
    unit = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if fields[1:] != ["1", "PF"]:
                    fail(f"{path}: capacitance unit {' '.join(fields[1:])}, not 1 PF")
                unit = 1.0
            elif line.startswith("*D_NET"):
                fields = line.split()
                totals[names.get(fields[1], fields[1])] = float(fields[2])
            elif not totals:
                found = re.match(r"(\*\d+) (\S+)$", line)
                if found:
                    names[found.group(1)] = found.group(2).replace("\\", "")
    if unit is None or not totals:
        fail(f"{path} has no capacitance unit or no nets")
    return totals


parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--modes", required=True)
parser.add_argument("--layers", required=True)
parser.add_argument("--count", type=int, default=10)
arguments = parser.parse_args()
modes = arguments.modes.split()
layers = arguments.layers.split()
folder = arguments.dir
count = arguments.count

# Read every report first
reports = {}
for state in ("none", "kit", "all"):
    for corner in ("slow", "fast"):
        for mode in modes:
            reports[(state, corner, mode)] = read_report(os.path.join(folder, f"{state}.{corner}.{mode}.txt"))

# Read the capacitance of each extraction
before = read_capacitance(os.path.join(folder, "none.spef"))
after = read_capacitance(os.path.join(folder, "all.spef"))
if set(before) != set(after):
    fail("the extractions with and without fill hold different nets")
total = sum(before.values())
print(f"Fill timing: {len(before)} nets, {total:.1f} pF without fill (unscaled)")
print("Fill timing: capacitance added by the fill of each layer alone, of each origin alone, and of all")
print(f"  {'fill':<11} {'added pF':>9} {'share':>7}")
for layer in layers:
    alone = read_capacitance(os.path.join(folder, f"{layer}.spef"))
    added = sum(alone.values()) - total
    print(f"  {layer:<11} {added:9.2f} {added / total:7.2%}")
origin = {}
for name in ("kit", "own"):
    origin[name] = read_capacitance(os.path.join(folder, f"{name}.spef"))
    if set(origin[name]) != set(before):
        fail(f"the extraction of the {name} fill holds other nets than the one without fill")
    added = sum(origin[name].values()) - total
    print(f"  {name + ' fill':<11} {added:9.2f} {added / total:7.2%}")
added = sum(after.values()) - total
print(f"  {'all':<11} {added:9.2f} {added / total:7.2%}")

# Find the nets that gain most
gains = sorted(((after[net] - before[net], net) for net in before), reverse=True)
print("Fill timing: nets with the most added capacitance, fF unscaled")
print(f"  {'without':>8} {'with':>8} {'added':>7}  net")
for gain, net in gains[:count]:
    print(f"  {before[net] * 1000:8.1f} {after[net] * 1000:8.1f} {gain * 1000:7.1f}  {net}")
shares = sorted((after[net] - before[net]) / before[net] for net in before if before[net] > 0)
print(f"Fill timing: added share per net: median {shares[len(shares) // 2]:.1%}, "
      f"90th percentile {shares[len(shares) * 9 // 10]:.1%}, largest {shares[-1]:.1%}")

# Compare the worst slack of every mode and corner
print("Fill timing: worst slack in ns, without fill, with the kit's fill alone and with all fill")
print(f"  {'mode':<6} {'corner':<6} {'check':<6} {'without':>8} {'kit':>8} {'all':>8} {'change':>7}")
for mode in modes:
    for corner in ("slow", "fast"):
        old = reports[("none", corner, mode)]
        kit = reports[("kit", corner, mode)]
        new = reports[("all", corner, mode)]
        if not set(old["endpoints"]) == set(kit["endpoints"]) == set(new["endpoints"]):
            fail(f"{mode} at the {corner} corner: the endpoints differ with and without fill")
        for check in CHECKS:
            change = new["worst"][check] - old["worst"][check]
            print(f"  {mode:<6} {corner:<6} {check:<6} {old['worst'][check]:+8.3f} {kit['worst'][check]:+8.3f} "
                  f"{new['worst'][check]:+8.3f} {change:+7.3f}")

# List the slew and capacitance limits that fail
# Pins that miss a limit only with fill are marked new.
print("Fill timing: pins over their slew or capacitance limit, pads apart")
failing = 0
for mode in modes:
    for corner in ("slow", "fast"):
        old = {violation[:2] for violation in reports[("none", corner, mode)]["violations"]}
        counts = [len(reports[(state, corner, mode)]["violations"]) for state in ("none", "kit", "all")]
        print(f"  {mode:<6} {corner:<6} without {counts[0]}, kit {counts[1]}, all {counts[2]}")
        for check, name, value, limit in reports[("all", corner, mode)]["violations"]:
            marker = "new" if (check, name) not in old else "   "
            print(f"    {marker} {check:<11} {float(value):8.4f} over {float(limit):.4f}  {name}")
            failing += 1
if failing == 0:
    print("  none in any mode or corner")

# Compare the endpoints
# An endpoint that is timed alike in several modes is listed once, with the
# modes in which its slack is lowest.
for index, check in enumerate(CHECKS):
    corner = CORNER[check]
    endpoints = {}
    for mode in modes:
        old = reports[("none", corner, mode)]["endpoints"]
        new = reports[("all", corner, mode)]["endpoints"]
        for name, slacks in old.items():
            pair = (slacks[index], new[name][index])
            if any(math.isinf(value) for value in pair):
                continue
            entry = endpoints.get(name)
            if entry is None or pair[1] < entry[1][1] - 0.0005:
                endpoints[name] = ([mode], pair)
            elif abs(pair[1] - entry[1][1]) <= 0.0005:
                entry[0].append(mode)
    rows = [(" ".join(mode_list), old, new, old - new, name) for name, (mode_list, (old, new)) in endpoints.items()]
    for title, order in (("lose most", lambda row: -row[3]), ("have the least", lambda row: row[2])):
        print(f"Fill timing: endpoints that {title} {check} slack with fill at the {corner} corner, ns")
        print(f"  {'modes':<16} {'without':>8} {'with':>8} {'loss':>7}  endpoint")
        for mode_list, old, new, loss, name in sorted(rows, key=order)[:count]:
            print(f"  {mode_list:<16} {old:+8.3f} {new:+8.3f} {loss:7.3f}  {name}")

# Break the worst path with fill down by net
for check in CHECKS:
    corner = CORNER[check]
    mode = min(modes, key=lambda name: reports[("all", corner, name)]["worst"][check])
    report = reports[("all", corner, mode)]
    nets = report["nets"][check]
    unknown = [net for net in nets if net not in before]
    if unknown:
        fail(f"net {unknown[0]} of the worst {check} path is in no extraction")
    added_path = {name: sum(totals[net] - before[net] for net in nets)
                  for name, totals in (("kit", origin["kit"]), ("own", origin["own"]), ("all", after))}
    print(f"Fill timing: worst {check} path with fill, {mode} at the {corner} corner, to "
          f"{report['paths'][check]}: {len(nets)} nets, {sum(before[net] for net in nets) * 1000:.1f} fF, "
          f"added {added_path['all'] * 1000:.1f} fF by all fill, {added_path['kit'] * 1000:.1f} fF by the kit's "
          f"alone, {added_path['own'] * 1000:.1f} fF by the project's alone (unscaled)")
    print(f"  {'without':>8} {'kit':>7} {'own':>7} {'all':>7}  net (fF added)")
    for net in sorted(nets, key=lambda name: before[name] - after[name])[:count]:
        print(f"  {before[net] * 1000:8.1f} {(origin['kit'][net] - before[net]) * 1000:7.1f} "
              f"{(origin['own'][net] - before[net]) * 1000:7.1f} {(after[net] - before[net]) * 1000:7.1f}  {net}")
print("Fill timing: done")
