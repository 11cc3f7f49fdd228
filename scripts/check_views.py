#!/usr/bin/env python3
"""Hand-off view check."""

import argparse
import fnmatch
import mmap
import os
import re
import struct
import sys

PHYSICAL_ONLY = ("sg13g2_fill_*", "sg13g2_decap_*", "sg13g2_Filler*", "sg13g2_Corner",
                 "sg13g2_antennanp", "bondpad_*")
DIRECTIONS = {"input": "input", "output": "output", "inout": "inout",
              "i": "input", "o": "output", "b": "inout"}


class ViewError(Exception):
    pass


def bits(name, msb, lsb):
    """Expand a bus into its bit names."""
    if msb is None:
        return [name]
    step = 1 if int(lsb) >= int(msb) else -1
    return [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]


def read_netlist(path, top):
    """Return the ports of the top module and the count of each cell type."""
    text = open(path).read()
    module = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ViewError(f"no module {top}")
    body = module.group(1)
    ports = {}
    declaration = r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);"
    for direction, msb, lsb, names in re.findall(declaration, body, re.M):
        for name in names.split(","):
            for bit in bits(name.strip(), msb or None, lsb or None):
                ports[bit] = direction
    if not ports:
        raise ViewError(f"module {top} has no ports")
    cells = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
    for cell in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if cell not in keywords:
            cells[cell] = cells.get(cell, 0) + 1
    return ports, cells


def compare_ports(ports, found, view):
    """Fail on a port that the view lacks or gives another direction."""
    missing = sorted(name for name in ports if name not in found)
    if missing:
        raise ViewError(f"missing ports ({len(missing)}): {' '.join(missing[:10])}")
    turned = sorted(name for name in ports if found[name] != ports[name])
    if turned:
        raise ViewError(f"ports with another direction: {' '.join(turned[:10])}")
    extra = sorted(name for name in found if name not in ports)
    if extra:
        raise ViewError(f"{view} has pins that the netlist lacks: {' '.join(extra[:10])}")


def check_netlist(ports, cells):
    physical = sorted(cell for cell in cells if any(fnmatch.fnmatchcase(cell, pattern) for pattern in PHYSICAL_ONLY))
    if physical:
        raise ViewError(f"physical-only cells in the netlist: {' '.join(physical)}")
    if not cells:
        raise ViewError("no cells")
    return f"{len(ports)} ports, {sum(cells.values())} cells"


def liberty_groups(text):
    """Yield (path of enclosing groups, group type, group name, attributes) for every group."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    token = re.compile(r'([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;]*);')
    stack = []
    for match in token.finditer(text):
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip().strip('"'), {}))
        elif match.group(0) == "}":
            if not stack:
                raise ViewError("unbalanced braces")
            group = stack.pop()
            yield [entry[:2] for entry in stack], group[0], group[1], group[2]
        elif stack:
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
    if stack:
        raise ViewError("unclosed group")


def check_liberty(path, top, ports):
    found = {}
    members = {}
    bus_types = {}
    buses = {}
    arcs = 0
    cells = 0
    for parents, kind, name, attributes in liberty_groups(open(path).read()):
        if kind == "type":
            bus_types[name] = attributes
        inside = [group for group in parents if group[0] == "cell"]
        if kind == "cell" and name == top:
            cells += 1
        if not inside or inside[0][1] != top:
            continue
        if kind == "timing":
            arcs += 1
        elif kind == "pin":
            bus = [group[1] for group in parents if group[0] == "bus"]
            members[name] = (attributes.get("direction"), bus[0] if bus else None)
        elif kind == "bus":
            buses[name] = attributes
    if cells != 1:
        raise ViewError(f"{cells} cells named {top}")

    # Take a member pin's direction from its bus if it has none of its own
    for name, (direction, bus) in members.items():
        if direction is None and bus is not None:
            direction = buses[bus].get("direction")
        found[name] = DIRECTIONS.get(direction, direction)
    # Expand a bus that lists no member pins from its type
    for name, attributes in buses.items():
        if any(pin.startswith(name + "[") for pin in found):
            continue
        bus_type = bus_types.get(attributes.get("bus_type"), {})
        if "bit_from" not in bus_type:
            raise ViewError(f"bus {name} has neither member pins nor a type")
        for bit in bits(name, bus_type["bit_from"], bus_type["bit_to"]):
            found[bit] = DIRECTIONS.get(attributes.get("direction"))
    compare_ports(ports, found, os.path.basename(path))
    if arcs == 0:
        raise ViewError("no timing arcs")
    return f"{len(found)} pins, {arcs} timing groups"


def check_lef(path, top, ports):
    text = open(path).read()
    macro = re.search(r"^\s*MACRO\s+" + re.escape(top) + r"\s*$(.*?)^\s*END\s+" + re.escape(top) + r"\s*$",
                      text, re.S | re.M)
    if not macro:
        raise ViewError(f"no macro {top}")
    found = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", body, re.M):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        if not direction:
            raise ViewError(f"pin {name} has no direction")
        found[name.replace("\\", "")] = direction.group(1).lower()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    if not size:
        raise ViewError("no size")
    compare_ports(ports, found, os.path.basename(path))
    return f"{len(found)} signal pins, {size.group(1)} x {size.group(2)} um"


def check_spef(path, top, ports):
    name_map = {}
    found = {}
    nets = 0
    design = None
    section = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            if fields[0].startswith("*") and not fields[0][1:].isdigit():
                section = fields[0]
                if section == "*DESIGN":
                    design = line.split(None, 1)[1].strip().strip('"')
                elif section == "*D_NET":
                    nets += 1
                continue
            if section == "*NAME_MAP" and len(fields) >= 2:
                name_map[fields[0]] = fields[1].replace("\\", "")
            elif section == "*PORTS" and len(fields) >= 2:
                name = name_map.get(fields[0], fields[0].replace("\\", ""))
                found[name] = DIRECTIONS.get(fields[1].lower(), fields[1])
    if design != top:
        raise ViewError(f"design {design}, not {top}")
    if nets == 0:
        raise ViewError("no nets")
    compare_ports(ports, found, os.path.basename(path))
    return f"{len(found)} ports, {nets} nets"


def check_sdc(path, top, ports):
    text = open(path).read()
    clocks = re.findall(r"^\s*create_clock\b", text, re.M)
    if not clocks:
        raise ViewError("no clock")
    design = re.search(r"^\s*current_design\s+(\S+)", text, re.M)
    if design and design.group(1) != top:
        raise ViewError(f"current design {design.group(1)}, not {top}")
    named = 0
    for group in re.findall(r"get_ports\s+(\{[^}]*\}|\S+?)\]", text):
        for pattern in group.strip("{}").split():
            named += 1
            # Brackets are bus bits in SDC, not character classes
            literal = re.sub(r"([\[\]])", r"[\1]", pattern)
            if not any(fnmatch.fnmatchcase(port, literal) for port in ports):
                raise ViewError(f"port {pattern} matches nothing")
    return f"{len(clocks)} create_clock, {named} port names"


def check_gds(path, top, ports):
    defined = set()
    referenced = set()
    with open(path, "rb") as stream:
        data = mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ)
        position = 0
        ended = False
        while position + 4 <= len(data):
            length, record = struct.unpack_from(">HH", data, position)
            if length < 4:
                break
            # Structure names (STRNAME) and references (SNAME)
            if record in (0x0606, 0x1206):
                name = data[position + 4:position + length].rstrip(b"\0").decode()
                (defined if record == 0x0606 else referenced).add(name)
            elif record == 0x0400:
                ended = True
                break
            position += length
    if not ended:
        raise ViewError("no end of library record")
    tops = sorted(defined - referenced)
    if tops != [top]:
        raise ViewError(f"top cells {' '.join(tops) or 'none'}, not {top}")
    return f"{len(defined)} cells under {top}"


CHECKS = {".v": check_netlist, ".lib": check_liberty, ".lef": check_lef, ".spef": check_spef,
          ".sdc": check_sdc, ".gds": check_gds}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="rss_chip")
    parser.add_argument("netlist", help="netlist view, which gives the ports")
    parser.add_argument("views", nargs="*")
    arguments = parser.parse_args()

    failed = 0
    checked = 0
    ports = None
    for path in [arguments.netlist] + arguments.views:
        checked += 1
        view = os.path.basename(path)
        try:
            extension = os.path.splitext(path)[1]
            if extension not in CHECKS:
                raise ViewError("unknown kind of view")
            if not os.path.isfile(path):
                raise ViewError("missing")
            if os.path.getsize(path) == 0:
                raise ViewError("empty")
            if ports is None:
                if extension != ".v":
                    raise ViewError("the first view must be the netlist")
                ports, cells = read_netlist(path, arguments.top)
                result = check_netlist(ports, cells)
            else:
                if extension == ".v":
                    raise ViewError("a second netlist")
                result = CHECKS[extension](path, arguments.top, ports)
            print(f"views: PASS {view}: {result}", flush=True)
        except (ViewError, OSError, UnicodeDecodeError, ValueError, KeyError) as error:
            failed += 1
            print(f"views: FAIL {view}: {error}", flush=True)
            if ports is None:
                break
    if failed:
        print(f"views: FAIL, {failed} of {checked} views")
        return 1
    print(f"views: PASS, {checked} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
