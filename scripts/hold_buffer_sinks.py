"""Hold buffers by the pins that they serve"""

import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_netlist(path):
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    cells = {}
    for match in INSTANCE.finditer(open(path).read()):
        cell_type, name, body = match.groups()
        if cell_type in ("module", "input", "output", "wire"):
            continue
        cells[name] = cell_type
        for connection in CONNECTION.finditer(body):
            pin, nets = connection.groups()
            # Bus pins take a concatenation
            for net in nets.strip().strip("{}").split(","):
                net = net.strip()
                if not net:
                    continue
                if pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT")):
                    drivers[name].append(net)
                else:
                    loads[net].append((name, pin))
    return cells, drivers, loads


# Pins behind a chain of hold buffers
def end_pins(name, drivers, loads, depth=0):
    if depth > 100:
        sys.exit(f"FAIL hold buffer chain through {name} is over 100 cells long")
    pins = []
    for net in drivers[name]:
        for load, pin in loads[net]:
            if load.startswith("hold"):
                pins += end_pins(load, drivers, loads, depth + 1)
            else:
                pins.append(pin)
    return pins


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: hold_buffer_sinks.py NETLIST")
    cells, drivers, loads = read_netlist(sys.argv[1])
    holds = [name for name in cells if name.startswith("hold")]
    if not holds:
        sys.exit(f"FAIL no hold buffer in {sys.argv[1]}")
    classes = collections.Counter()
    for name in holds:
        pins = set(end_pins(name, drivers, loads))
        if not pins:
            sys.exit(f"FAIL hold buffer {name} drives no pin")
        if pins == {"SCD"}:
            classes["scan data pins alone"] += 1
        elif pins == {"D"}:
            classes["data pins alone"] += 1
        else:
            classes["other or mixed pins"] += 1
    print(f"Hold buffers: {len(holds)} in {sys.argv[1]}")
    for label, count in classes.most_common():
        print(f"Hold buffers: {count} serve {label}")


if __name__ == "__main__":
    main()
