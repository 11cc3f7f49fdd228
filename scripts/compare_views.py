#!/usr/bin/env python3
"""Hand-off views against sign-off."""

import argparse
import json
import os
import re
import sys

# Checks that the timing models carry: port pattern, direction, clock
COMPARED = [
    ("fig_data[*]", "input", "fig_clk"),
    ("fig_valid", "input", "fig_clk"),
    ("spi_mosi", "input", "spi_sclk"),
    ("spi_cs_n", "input", "spi_sclk"),
    ("fig_ready", "output", "fig_clk"),
    ("spi_miso", "output", "spi_sclk"),
    ("irq", "output", "core_clk"),
    ("bist_done", "output", "core_clk"),
    ("bist_fail", "output", "core_clk"),
    ("span_data[*]", "output", "span_clk"),
    ("span_valid", "output", "span_clk"),
]

# Ports whose checks the models cannot reproduce, and why
LEFT_OUT = [
    (["line_sync", "swath_sync", "rst_n"],
     "asynchronous, bounded by set_max_delay -ignore_clock_latency, which the model writer drops"),
    (["core_clk", "fig_clk", "spi_sclk", "span_clk"], "clock"),
    (["scan_en", "test_mode"], "held by case analysis in the functional mode"),
]

# Checks of compared ports against another clock, left out with a reason
OTHER_CLOCKS = {
    ("fig_data[*]", "core_clk"): "scan-in to the first flop of a chain, bounded by set_max_delay "
                                 "-ignore_clock_latency between fig_clk and core_clk",
}

# Outputs whose data and capture clock both leave the chip's core_clk tree
FORWARDED = "span_clk"


class CompareError(Exception):
    pass


def matches(name, pattern):
    """A pattern is a port name, or a bus name with [*] for any of its bits."""
    if pattern.endswith("[*]"):
        return re.fullmatch(re.escape(pattern[:-3]) + r"\[\d+\]", name) is not None
    return name == pattern


def read_signoff_timing(path):
    """Return the ports, the clocks of each register and every slack line."""
    if not os.path.isfile(path):
        raise CompareError(f"missing {path}")
    ports = {}
    clocks = {}
    slacks = []
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if ended:
                raise CompareError(f"{path}:{number}: line after the end")
            if kind == "end":
                ended = True
            elif kind == "port":
                if len(fields) < 3:
                    raise CompareError(f"{path}:{number}: cannot read port line")
                ports[fields[1]] = fields[2]
            elif kind == "sink":
                if len(fields) != 4:
                    raise CompareError(f"{path}:{number}: cannot read sink line")
                instance = fields[2].rsplit("/", 1)[0]
                clocks.setdefault(instance, set()).add(fields[1])
            elif kind == "slack":
                if len(fields) != 7:
                    raise CompareError(f"{path}:{number}: cannot read slack line")
                _, side, role, is_port, value, endpoint, startpoint = fields
                if side not in ("max", "min") or is_port not in ("0", "1"):
                    raise CompareError(f"{path}:{number}: cannot read slack line")
                slacks.append((side, is_port == "1", float(value), endpoint, startpoint))
    if not ended:
        raise CompareError(f"{path} has no end line")
    for section, content in (("port", ports), ("sink", clocks), ("slack", slacks)):
        if not content:
            raise CompareError(f"{path} has no {section} lines")
    return ports, clocks, slacks


def signoff_port_slacks(ports, clocks, slacks):
    """Worst sign-off slack by (port, side, clock); outputs have the clock '*'."""
    worst = {}
    unclocked = set()
    for side, is_port, value, endpoint, startpoint in slacks:
        if is_port and ports.get(endpoint) == "output":
            key = (endpoint, side, "*")
        elif not is_port and ports.get(startpoint) == "input":
            instance = endpoint.rsplit("/", 1)[0]
            if instance not in clocks:
                unclocked.add((startpoint, side, endpoint))
                continue
            if len(clocks[instance]) != 1:
                raise CompareError(f"{endpoint} has several clocks: {' '.join(sorted(clocks[instance]))}")
            key = (startpoint, side, next(iter(clocks[instance])))
        else:
            continue
        worst[key] = min(worst.get(key, value), value)
    return worst, unclocked


def read_credits(folder):
    """Clock reconvergence credit of the forwarded-clock paths by side, from sign-off's path reports."""
    credits = {}
    for side, report in (("max", "setup.rpt"), ("min", "hold.rpt")):
        path = os.path.join(folder, report)
        if not os.path.isfile(path):
            raise CompareError(f"missing {path}")
        found = set()
        for block in open(path).read().split("Startpoint:")[1:]:
            group = re.search(r"^Path Group:\s*(\S+)", block, re.M)
            value = re.search(r"^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism", block, re.M)
            if group and group.group(1) == FORWARDED:
                if not value:
                    raise CompareError(f"{path}: a {FORWARDED} path without its reconvergence line")
                found.add(round(abs(float(value.group(1))), 6))
        if not found:
            raise CompareError(f"{path} has no {FORWARDED} path")
        if len(found) != 1:
            raise CompareError(f"{path}: the {FORWARDED} paths have different credits: {sorted(found)}")
        credits[side] = found.pop()
    return credits


def read_views(path):
    """Return the views' worst slack by (port, side, clock)."""
    if not os.path.isfile(path):
        raise CompareError(f"missing {path}")
    worst = {}
    count = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if count is not None:
                raise CompareError(f"{path}:{number}: line after the end")
            if fields[0] == "slack" and len(fields) == 5:
                worst[(fields[1], fields[2], fields[3])] = float(fields[4])
            elif fields[0] == "end" and len(fields) == 2:
                count = int(fields[1])
            else:
                raise CompareError(f"{path}:{number}: cannot read line")
    if count is None:
        raise CompareError(f"{path} has no end line")
    if count != len(worst):
        raise CompareError(f"{path} ends at {count} slacks but holds {len(worst)}")
    return worst


def wire_capacitance(path):
    """Total capacitance of the SPEF's nets in pF."""
    if not os.path.isfile(path):
        raise CompareError(f"missing {path}")
    scale = None
    total = 0.0
    nets = 0
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                units = {"PF": 1.0, "FF": 1e-3}
                if len(fields) != 3 or fields[2] not in units:
                    raise CompareError(f"{path}: cannot read {line.strip()}")
                scale = float(fields[1]) * units[fields[2]]
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
    if scale is None or nets == 0:
        raise CompareError(f"{path} has no C_UNIT or no nets")
    return total * scale, scale, nets


def rule_of(port, direction):
    for pattern, expected, clock in COMPARED:
        if matches(port, pattern):
            if direction != expected:
                raise CompareError(f"port {port} is an {direction}, not an {expected}")
            return pattern, clock
    for names, reason in LEFT_OUT:
        if port in names:
            return None, reason
    raise CompareError(f"no rule for port {port}")


def compare_corner(arguments, corner, views_path, spef_path, rows, capacitances, notes):
    folder = os.path.join(arguments.signoff, "timing", arguments.mode, corner)
    failures = 0

    # Compare the parasitics
    figures = json.load(open(os.path.join(arguments.signoff, "report.json")))["figures"]
    figure = f"wire_capacitance_{corner}_pf"
    if figure not in figures:
        raise CompareError(f"report.json has no {figure}")
    ours, scale, nets = wire_capacitance(spef_path)
    theirs = float(figures[figure])
    share = abs(ours - theirs) / theirs
    verdict = "PASS" if share <= arguments.capacitance_share else "FAIL"
    failures += verdict == "FAIL"
    print(f"compare: {verdict} {corner}: wire capacitance {ours:.2f} pF (C_UNIT {scale:g}, {nets} nets), "
          f"sign-off {theirs:.2f} pF", flush=True)
    capacitances.append(f"{corner}: wire capacitance {ours:.2f} pF against sign-off's {theirs:.2f} pF "
                 f"({100 * share:.3f}%), {verdict}")

    # Match the port checks
    ports, clocks, slacks = read_signoff_timing(os.path.join(folder, "sta.tsv"))
    signoff, unclocked = signoff_port_slacks(ports, clocks, slacks)
    credits = read_credits(folder)
    views = read_views(views_path)
    print(f"compare: {corner}: {len(signoff)} sign-off port checks, {len(views)} from the views, "
          f"credit {1000 * credits['max']:.1f} ps setup and {1000 * credits['min']:.1f} ps hold "
          f"on {FORWARDED}", flush=True)
    for port in sorted(ports, key=port_order):
        pattern, clock = rule_of(port, ports[port])
        if pattern is None:
            continue
        for side in ("max", "min"):
            theirs = signoff.get((port, side, clock if ports[port] == "input" else "*"))
            ours = views.get((port, side, clock))
            lost = sorted(entry for entry in unclocked if entry[0] == port and entry[1] == side)
            credit = credits[side] if clock == FORWARDED else 0.0
            if lost:
                verdict, difference, residual = "FAIL", None, None
                reason = f"endpoints without a clock: {' '.join(entry[2] for entry in lost[:3])}"
            elif theirs is None or ours is None:
                verdict, difference, residual = "FAIL", None, None
                reason = f"no {'sign-off' if theirs is None else 'views'} slack"
            else:
                difference = ours - theirs
                residual = difference + credit
                verdict = "PASS" if abs(residual) <= arguments.tolerance else "FAIL"
                reason = ""
            failures += verdict == "FAIL"
            rows.append((corner, port, "setup" if side == "max" else "hold", clock, theirs, ours,
                         difference, credit, residual, verdict, reason))
            if verdict == "FAIL":
                print(f"compare: FAIL {corner} {port} {side} {clock}: "
                      f"{reason or f'{1000 * residual:+.1f} ps after the credit'}", flush=True)

    # List the views' checks that are left out
    for (port, side, clock), value in sorted(views.items()):
        if port not in ports:
            print(f"compare: FAIL {corner}: the views have a port {port} that sign-off lacks", flush=True)
            failures += 1
            continue
        pattern, expected = rule_of(port, ports[port])
        if pattern is not None and clock != expected:
            reason = OTHER_CLOCKS.get((pattern, clock))
            if reason is None:
                print(f"compare: FAIL {corner}: {port} {side} against {clock} has no rule", flush=True)
                failures += 1
            else:
                notes.setdefault((clock, reason), set()).add(port)
    return failures


def port_order(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def picoseconds(value):
    return "" if value is None else f"{1000 * value:+.1f}"


def nanoseconds(value):
    return "" if value is None else f"{value:.4f}"


def write_report(path, arguments, rows, capacitances, notes, failures):
    with open(path, "w") as report:
        report.write(f"Hand-off views against sign-off ({arguments.signoff}, mode {arguments.mode})\n")
        report.write(f"Tolerance {1000 * arguments.tolerance:.0f} ps on the difference plus the credit, "
                     f"{100 * arguments.capacitance_share:g}% on the wire capacitance.\n\n")
        for line in capacitances + notes:
            report.write(f"{line}\n")
        for names, reason in LEFT_OUT:
            report.write(f"{' '.join(names)} left out: {reason}\n")
        report.write("\n")
        header = ("corner", "port", "check", "clock", "sign-off ns", "views ns", "difference ps",
                  "credit ps", "residual ps", "result")
        report.write("\t".join(header) + "\n")
        for corner, port, check, clock, theirs, ours, difference, credit, residual, verdict, reason in rows:
            fields = (corner, port, check, clock, nanoseconds(theirs), nanoseconds(ours), picoseconds(difference),
                      f"{1000 * credit:.1f}", picoseconds(residual), f"{verdict} {reason}".strip())
            report.write("\t".join(fields) + "\n")
        report.write(f"\n{'FAIL' if failures else 'PASS'}, {failures} failures in {len(rows)} port checks\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off output of the chip")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--capacitance-share", type=float, default=0.001)
    parser.add_argument("--corner", dest="corners", nargs=3, action="append", required=True,
                        metavar=("NAME", "VIEWS_TSV", "SPEF"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rows = []
    capacitances = []
    notes = {}
    failures = 0
    for corner, views_path, spef_path in arguments.corners:
        try:
            failures += compare_corner(arguments, corner, views_path, spef_path, rows, capacitances, notes)
        except (CompareError, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            failures += 1
            print(f"compare: FAIL {corner}: {error}", flush=True)
            capacitances.append(f"{corner}: FAIL {error}")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    left_out = [f"{' '.join(sorted(ports, key=port_order))} against {clock} left out: {reason}"
                for (clock, reason), ports in sorted(notes.items())]
    write_report(arguments.out, arguments, rows, capacitances, left_out, failures)
    compared = sum(1 for row in rows if row[9] == "PASS")
    worst = {}
    for row in rows:
        if row[8] is not None:
            worst[row[0]] = max(worst.get(row[0], 0.0), abs(row[8]))
    for corner, value in worst.items():
        print(f"compare: {corner}: largest residual {1000 * value:.1f} ps", flush=True)
    print(f"compare: wrote {arguments.out}")
    if failures:
        print(f"compare: FAIL, {failures} failures, {compared} of {len(rows)} port checks within tolerance")
        return 1
    print(f"compare: PASS, {compared} of {len(rows)} port checks within tolerance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
