#!/usr/bin/env python3
"""Hand-off views against sign-off."""

import argparse
import json
import os
import re
import sys

# Ports that a mode's model cannot be compared on, and why
LEFT_OUT = {
    "func": [
        (["core_clk", "fig_clk", "spi_sclk", "span_clk"], "clock"),
        (["scan_en", "test_mode"], "held by case analysis"),
    ],
    "shift": [
        (["core_clk"], "clock"),
        (["fig_clk", "spi_sclk"], "no delay in scan shift, where the test clock muxes leave them nothing to reach"),
        (["spi_cs_n"], "reaches nothing that is timed in scan shift, where the SPI logic takes its reset from rst_n"),
        (["test_mode"], "held by case analysis"),
    ],
}
LEFT_OUT["bist"] = LEFT_OUT["func"]

# Reasons under which a port may still show checks on one side
TIMED_WHEN_LEFT_OUT = {"clock"}

# Internal clocks that the models relate to the pin of their master clock
MODEL_CLOCK = {"span_clk_int": "core_clk"}

# Outputs whose data and capture clock both leave the chip's core_clk tree
FORWARDED = "span_clk"


class CompareError(Exception):
    pass


def read_signoff_timing(path):
    """Return the ports, the clocks of each register and every slack line.

    A clock gate has no sink line of its own. Where the run has exactly one
    clock, every instance of a cell with check arcs gets that clock.
    """
    if not os.path.isfile(path):
        raise CompareError(f"missing {path}")
    ports = {}
    clocks = {}
    slacks = []
    run_clocks = set()
    checked_cells = set()
    instances = {}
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
            elif kind == "clock":
                if len(fields) < 3:
                    raise CompareError(f"{path}:{number}: cannot read clock line")
                run_clocks.add(fields[1])
            elif kind == "cell":
                if len(fields) < 4:
                    raise CompareError(f"{path}:{number}: cannot read cell line")
                for instance in fields[3:]:
                    instances[instance] = fields[1]
            elif kind == "cell_arc":
                if len(fields) != 6:
                    raise CompareError(f"{path}:{number}: cannot read cell_arc line")
                if fields[2] in ("setup", "hold", "recovery", "removal"):
                    checked_cells.add(fields[1])
            elif kind == "slack":
                if len(fields) != 7:
                    raise CompareError(f"{path}:{number}: cannot read slack line")
                _, side, role, is_port, value, endpoint, startpoint = fields
                if side not in ("max", "min") or is_port not in ("0", "1"):
                    raise CompareError(f"{path}:{number}: cannot read slack line")
                slacks.append((side, is_port == "1", float(value), endpoint, startpoint))
    if not ended:
        raise CompareError(f"{path} has no end line")
    for section, content in (("port", ports), ("sink", clocks), ("slack", slacks), ("clock", run_clocks),
                             ("cell", instances), ("cell_arc", checked_cells)):
        if not content:
            raise CompareError(f"{path} has no {section} lines")
    if len(run_clocks) == 1:
        for instance, cell in instances.items():
            if cell in checked_cells and instance not in clocks:
                clocks[instance] = set(run_clocks)
    return ports, clocks, slacks


def signoff_port_slacks(ports, clocks, slacks):
    """Worst sign-off slack by (port, side, clock); outputs have the clock '*'.

    Inputs take the clock of the register that they reach, under the name of
    the model pin that stands for it. Ends on pins without a clock are returned
    apart, by (port, side), with their worst slack.
    """
    worst = {}
    unclocked = {}
    for side, is_port, value, endpoint, startpoint in slacks:
        if is_port and ports.get(endpoint) == "output":
            key = (endpoint, side, "*")
        elif not is_port and ports.get(startpoint) == "input":
            instance = endpoint.rsplit("/", 1)[0]
            if instance not in clocks:
                entry = unclocked.setdefault((startpoint, side), [0, value, endpoint])
                entry[0] += 1
                if value < entry[1]:
                    entry[1:] = [value, endpoint]
                continue
            if len(clocks[instance]) != 1:
                raise CompareError(f"{endpoint} has several clocks: {' '.join(sorted(clocks[instance]))}")
            clock = next(iter(clocks[instance]))
            key = (startpoint, side, MODEL_CLOCK.get(clock, clock))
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


def read_table(path, kind, width):
    """Return the rows of a views table of lines 'kind' with width fields, and check its end line."""
    if not os.path.isfile(path):
        raise CompareError(f"missing {path}")
    rows = []
    count = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if count is not None:
                raise CompareError(f"{path}:{number}: line after the end")
            if fields[0] == kind and len(fields) == width:
                rows.append(fields[1:])
            elif fields[0] == "end" and len(fields) == 2:
                count = int(fields[1])
            else:
                raise CompareError(f"{path}:{number}: cannot read line")
    if count is None:
        raise CompareError(f"{path} has no end line")
    if count != len(rows):
        raise CompareError(f"{path} ends at {count} lines but holds {len(rows)}")
    return rows


def read_views(path, ports):
    """Return the views' worst slack by (port, side, clock); outputs have the clock '*' and keep theirs apart."""
    worst = {}
    output_clocks = {}
    for port, side, clock, value in read_table(path, "slack", 5):
        value = float(value)
        if ports.get(port) == "output":
            key = (port, side, "*")
            if key not in worst or value < worst[key]:
                output_clocks[key] = clock
        else:
            key = (port, side, clock)
        worst[key] = min(worst.get(key, value), value)
    return worst, output_clocks


def read_bounds(path):
    """Return the capture latency that each bounded check's arc carries, by (port, side, clock)."""
    merged = {}
    for port, side, clock, bounded, with_latency in read_table(path, "bound", 6):
        key = (port, side, MODEL_CLOCK.get(clock, clock))
        bounded, with_latency = float(bounded), float(with_latency)
        if with_latency < bounded:
            raise CompareError(f"{path}: {port} {side} {clock} reads better bounded than with its latency")
        if key in merged:
            bounded = min(bounded, merged[key][0])
            with_latency = min(with_latency, merged[key][1])
        merged[key] = (bounded, with_latency)
    return {key: with_latency - bounded for key, (bounded, with_latency) in merged.items()}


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


def left_out_reason(mode, port):
    for names, reason in LEFT_OUT[mode]:
        if port in names:
            return reason
    return None


def compare_corner(arguments, corner, views_path, bounds_path, spef_path, rows, notes):
    mode = arguments.mode
    folder = os.path.join(arguments.signoff, "timing", mode, corner)
    failures = 0

    def fail(text):
        nonlocal failures
        failures += 1
        print(f"compare: FAIL {mode} {corner} {text}", flush=True)

    # Compare the parasitics
    figures = json.load(open(os.path.join(arguments.signoff, "report.json")))["figures"]
    figure = f"wire_capacitance_{corner}_pf"
    if figure not in figures:
        raise CompareError(f"report.json has no {figure}")
    ours, scale, nets = wire_capacitance(spef_path)
    theirs = float(figures[figure])
    share = abs(ours - theirs) / theirs
    verdict = "PASS" if share <= arguments.capacitance_share else "FAIL"
    if verdict == "FAIL":
        fail(f"wire capacitance {ours:.2f} pF, sign-off {theirs:.2f} pF")
    print(f"compare: {mode} {corner}: wire capacitance {ours:.2f} pF (C_UNIT {scale:g}, {nets} nets), "
          f"sign-off {theirs:.2f} pF, {verdict}", flush=True)
    notes.append(f"{corner}: wire capacitance {ours:.2f} pF against sign-off's {theirs:.2f} pF "
                 f"({100 * share:.3f}%), {verdict}")

    # Gather both sides
    ports, clocks, slacks = read_signoff_timing(os.path.join(folder, "sta.tsv"))
    signoff, unclocked = signoff_port_slacks(ports, clocks, slacks)
    views, output_clocks = read_views(views_path, ports)
    latencies = read_bounds(bounds_path)
    bounded_ports = {key[0] for key in latencies}
    needs_credit = any(clock == FORWARDED for clock in output_clocks.values())
    credits = read_credits(folder) if needs_credit else {"max": 0.0, "min": 0.0}
    print(f"compare: {mode} {corner}: {len(signoff)} sign-off port checks, {len(views)} from the views, "
          f"{len(latencies)} bounds that ignore clock latency"
          + (f", credit {1000 * credits['max']:.1f} ps setup and {1000 * credits['min']:.1f} ps hold on {FORWARDED}"
             if needs_credit else ""), flush=True)
    for key in views:
        if key[0] not in ports:
            fail(f"the views have a port {key[0]} that sign-off lacks")

    # Match every check of every port
    for port in sorted(ports, key=port_order):
        keys = sorted({key for key in list(signoff) + list(views) if key[0] == port})
        reason = left_out_reason(mode, port)
        if reason is not None:
            if keys and reason not in TIMED_WHEN_LEFT_OUT:
                fail(f"{port} is left out ({reason}) but has checks: "
                     f"{' '.join(f'{side} {clock}' for _, side, clock in keys)}")
            continue
        for side in ("max", "min"):
            if (port, side) not in unclocked:
                continue
            count, worst, endpoint = unclocked[(port, side)]
            if port in bounded_ports and side == "max":
                notes.append(f"{corner}: {port} {side}: {count} sign-off ends without a clock left out, "
                             f"worst {worst:.4f} ns at {endpoint}; the model holds no check there")
            else:
                fail(f"{port} {side}: sign-off ends without a clock: {endpoint}")
        if not keys:
            fail(f"{port}: no check on either side")
            continue
        for _, side, clock in keys:
            theirs = signoff.get((port, side, clock))
            ours = views.get((port, side, clock))
            shown_clock = output_clocks.get((port, side, clock), clock)
            credit = credits[side] if shown_clock == FORWARDED else 0.0
            latency = latencies.get((port, side, clock), 0.0)
            if theirs is None or ours is None:
                verdict, difference, residual = "FAIL", None, None
                reason = f"no {'sign-off' if theirs is None else 'views'} slack"
            else:
                difference = ours - theirs
                residual = difference - latency + credit
                verdict = "PASS" if abs(residual) <= arguments.tolerance else "FAIL"
                reason = ""
            rows.append((mode, corner, port, "setup" if side == "max" else "hold", shown_clock, theirs, ours,
                         difference, credit, latency, residual, verdict, reason))
            if verdict == "FAIL":
                fail(f"{port} {side} {shown_clock}: "
                     f"{reason or f'{1000 * residual:+.1f} ps after the credit and latency'}")
    return failures


def port_order(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def picoseconds(value):
    return "" if value is None else f"{1000 * value:+.1f}"


def nanoseconds(value):
    return "" if value is None else f"{value:.4f}"


def write_report(path, arguments, rows, notes, failures):
    with open(path, "w") as report:
        report.write(f"Hand-off views of mode {arguments.mode} against sign-off ({arguments.signoff})\n")
        report.write(f"Tolerance {1000 * arguments.tolerance:.0f} ps on the difference less the latency plus "
                     f"the credit, {100 * arguments.capacitance_share:g}% on the wire capacitance.\n\n")
        for line in notes:
            report.write(f"{line}\n")
        for names, reason in LEFT_OUT[arguments.mode]:
            report.write(f"{' '.join(names)} left out: {reason}\n")
        report.write("\n")
        header = ("mode", "corner", "port", "check", "clock", "sign-off ns", "views ns", "difference ps",
                  "credit ps", "latency ps", "residual ps", "result")
        report.write("\t".join(header) + "\n")
        for (mode, corner, port, check, clock, theirs, ours, difference, credit, latency, residual,
             verdict, reason) in rows:
            fields = (mode, corner, port, check, clock, nanoseconds(theirs), nanoseconds(ours),
                      picoseconds(difference), f"{1000 * credit:.1f}", f"{1000 * latency:.1f}",
                      picoseconds(residual), f"{verdict} {reason}".strip())
            report.write("\t".join(fields) + "\n")
        report.write(f"\n{'FAIL' if failures else 'PASS'}, {failures} failures in {len(rows)} port checks\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off output of the chip")
    parser.add_argument("--mode", choices=sorted(LEFT_OUT), required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--capacitance-share", type=float, default=0.001)
    parser.add_argument("--corner", dest="corners", nargs=4, action="append", required=True,
                        metavar=("NAME", "VIEWS_TSV", "BOUNDS_TSV", "SPEF"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rows = []
    notes = []
    failures = 0
    for corner, views_path, bounds_path, spef_path in arguments.corners:
        try:
            failures += compare_corner(arguments, corner, views_path, bounds_path, spef_path, rows, notes)
        except (CompareError, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            failures += 1
            print(f"compare: FAIL {arguments.mode} {corner}: {error}", flush=True)
            notes.append(f"{corner}: FAIL {error}")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    write_report(arguments.out, arguments, rows, notes, failures)
    for corner, _, _, _ in arguments.corners:
        compared = [row for row in rows if row[1] == corner]
        within = sum(1 for row in compared if row[11] == "PASS")
        measured = [row for row in compared if row[10] is not None]
        if measured:
            worst = max(measured, key=lambda row: abs(row[10]))
            print(f"compare: {arguments.mode} {corner}: {within} of {len(compared)} port checks within tolerance, "
                  f"largest residual {1000 * worst[10]:+.1f} ps ({worst[2]} {worst[3]} {worst[4]})", flush=True)
    print(f"compare: wrote {arguments.out}")
    within = sum(1 for row in rows if row[11] == "PASS")
    if failures:
        print(f"compare: FAIL {arguments.mode}, {failures} failures, {within} of {len(rows)} port checks within tolerance")
        return 1
    print(f"compare: PASS {arguments.mode}, {within} of {len(rows)} port checks within tolerance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
