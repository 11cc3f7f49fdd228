#!/usr/bin/env python3
"""Bonding list of rss_chip from its layout DEF."""

import os
import re
import sys
import textwrap

PINS_PER_SIDE = 22
PACKAGE_PINS = 88
BOND_PADS = 82
SIDES = ("west", "south", "east", "north")

# Function and pad cell of each pad, by signal
SIGNALS = {
    "fig_valid": ("Figure word valid", "sg13g2_IOPadIn"),
    "fig_clk": ("Figure clock", "sg13g2_IOPadIn"),
    "fig_ready": ("Figure port ready", "sg13g2_IOPadOut16mA"),
    "span_valid": ("Span word valid", "sg13g2_IOPadOut30mA"),
    "span_clk": ("Forwarded span clock", "sg13g2_IOPadOut30mA"),
    "line_sync": ("Line sync, asynchronous", "sg13g2_IOPadIn"),
    "swath_sync": ("Swath sync, asynchronous", "sg13g2_IOPadIn"),
    "spi_sclk": ("SPI clock", "sg13g2_IOPadIn"),
    "spi_cs_n": ("SPI chip select, active low", "sg13g2_IOPadIn"),
    "spi_mosi": ("SPI data to the chip", "sg13g2_IOPadIn"),
    "spi_miso": ("SPI data from the chip", "sg13g2_IOPadOut16mA"),
    "scan_en": ("Scan shift enable", "sg13g2_IOPadIn"),
    "test_mode": ("Test mode", "sg13g2_IOPadIn"),
    "irq": ("Interrupt", "sg13g2_IOPadOut16mA"),
    "bist_done": ("BIST done", "sg13g2_IOPadOut16mA"),
    "bist_fail": ("BIST fail", "sg13g2_IOPadOut16mA"),
    "core_clk": ("Core clock", "sg13g2_IOPadIn"),
    "rst_n": ("Chip reset, active low", "sg13g2_IOPadIn"),
}
SUPPLIES = {
    "vdd": ("VDD", "Core supply, 1.2 V", "sg13g2_IOPadVdd"),
    "vss": ("VSS", "Core ground", "sg13g2_IOPadVss"),
    "iovdd": ("IOVDD", "Pad supply, 3.3 V", "sg13g2_IOPadIOVdd"),
    "iovss": ("IOVSS", "Pad ground", "sg13g2_IOPadIOVss"),
}
DIRECTIONS = {
    "sg13g2_IOPadIn": "in",
    "sg13g2_IOPadOut16mA": "out",
    "sg13g2_IOPadOut30mA": "out",
    "sg13g2_IOPadVdd": "power",
    "sg13g2_IOPadVss": "power",
    "sg13g2_IOPadIOVdd": "power",
    "sg13g2_IOPadIOVss": "power",
}


def search(pattern, text, what, path):
    match = re.search(pattern, text)
    if not match:
        sys.exit("bonding: no %s in %s" % (what, path))
    return match


def read_pads(def_path):
    """Return (name, cell, x, y) of every bond pad, x and y in um, and the die size."""
    text = open(def_path).read()
    units = int(search(r"UNITS DISTANCE MICRONS (\d+)", text, "UNITS line", def_path).group(1))
    die = search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text, "DIEAREA from the origin", def_path)
    width = int(die.group(1)) / units
    height = int(die.group(2)) / units
    cells = dict(re.findall(r"^\s*- (u_pad_\S+) (sg13g2_IOPad\w+) \+", text, re.MULTILINE))
    pads = []
    pattern = r"^\s*- IO_BOND_u_pad_(\S+) bondpad_70x70 \+ FIXED \( (-?\d+) (-?\d+) \)"
    for match in re.finditer(pattern, text, re.MULTILINE):
        name = match.group(1)
        if "u_pad_" + name not in cells:
            sys.exit("bonding: bond pad of u_pad_%s has no pad cell in %s" % (name, def_path))
        pads.append((name, cells["u_pad_" + name], int(match.group(2)) / units, int(match.group(3)) / units))
    return pads, width, height


def side_of(x, y, width, height):
    """Name the die edge nearest to a point."""
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def ring_order(pads, width, height):
    """Sort pads counter-clockwise from the top of the west side."""
    by_side = {side: [] for side in SIDES}
    for pad in pads:
        by_side[side_of(pad[2], pad[3], width, height)].append(pad)
    ordered = []
    ordered += sorted(by_side["west"], key=lambda pad: -pad[3])
    ordered += sorted(by_side["south"], key=lambda pad: pad[2])
    ordered += sorted(by_side["east"], key=lambda pad: pad[3])
    ordered += sorted(by_side["north"], key=lambda pad: -pad[2])
    return ordered, {side: len(by_side[side]) for side in SIDES}


def package_side(pin):
    return SIDES[(pin - 1) // PINS_PER_SIDE]


def describe(name, cell):
    """Return the signal, direction and function of a pad, and fail on a pad that does not fit."""
    supply = re.fullmatch(r"(vdd|vss|iovdd|iovss)_(west|south|east|north)_\d", name)
    bus = re.fullmatch(r"(fig_data|span_data)_(\d+)", name)
    if supply:
        signal, function, expected = SUPPLIES[supply.group(1)]
    elif bus:
        bit = int(bus.group(2))
        signal = "%s[%d]" % (bus.group(1), bit)
        if bus.group(1) == "fig_data":
            function, expected = "Figure data bit %d" % bit, "sg13g2_IOPadIn"
            role = "scan-in"
        else:
            function, expected = "Span data bit %d" % bit, "sg13g2_IOPadOut30mA"
            role = "scan-out"
        if bit > 15:
            sys.exit("bonding: no bit %d on %s" % (bit, bus.group(1)))
        if bit < 8:
            function += ", %s of chain %d" % (role, bit)
    elif name in SIGNALS:
        signal = name
        function, expected = SIGNALS[name]
    else:
        sys.exit("bonding: pad u_pad_%s has no known function" % name)
    if cell != expected:
        sys.exit("bonding: u_pad_%s is a %s, expected %s" % (name, cell, expected))
    return signal, DIRECTIONS[cell], function


def corner_text(rows):
    """Say which pins take pads of another side."""
    words = {1: "", 2: "two ", 3: "three ", 4: "four ", 5: "five ", 6: "six "}
    groups = []
    for row in rows:
        pin, pin_side, die_side = row[0], row[1], row[6]
        if not die_side or die_side == pin_side:
            continue
        if groups and groups[-1][1] == pin - 1 and groups[-1][2:] == [pin_side, die_side]:
            groups[-1][1] = pin
        else:
            groups.append([pin, pin, pin_side, die_side])
    if not groups:
        return "every pad bonds to a pin of its own side"
    parts = []
    for first, last, pin_side, die_side in groups:
        count = last - first + 1
        pins = "pin %d" % first if count == 1 else "pins %d to %d" % (first, last)
        parts.append("%s of the %s row take%s the %s%smost pad%s of the %s row"
                     % (pins, pin_side, "s" if count == 1 else "", words.get(count, "%d " % count),
                        pin_side.replace("west", "western").replace("east", "eastern")
                        .replace("south", "southern").replace("north", "northern"),
                        "s" if count > 1 else "", die_side))
    return ", ".join(parts[:-1]) + (" and " if len(parts) > 1 else "") + parts[-1]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bonding_list.py LAYOUT.def OUT.rst")
    def_path = sys.argv[1]
    pads, width, height = read_pads(def_path)
    print("bonding: %d bond pads on a %.0f x %.0f um die" % (len(pads), width, height))
    if len(pads) != BOND_PADS:
        sys.exit("bonding: expected %d bond pads, found %d" % (BOND_PADS, len(pads)))
    ordered, counts = ring_order(pads, width, height)
    print("bonding: pads per side " + ", ".join("%s %d" % (side, counts[side]) for side in SIDES))

    # Leave the unbonded pins where the south row is sparse
    west_south = counts["west"] + counts["south"]
    unbonded = PACKAGE_PINS - len(ordered)
    pins = list(range(1, west_south + 1))
    pins += list(range(west_south + unbonded + 1, PACKAGE_PINS + 1))
    free_first = west_south + 1
    free_last = west_south + unbonded
    if package_side(free_first) != "south" or package_side(free_last) != "south":
        sys.exit("bonding: the unbonded pins %d to %d leave the south row" % (free_first, free_last))

    rows = []
    signals = set()
    for pin in range(1, PACKAGE_PINS + 1):
        if pin in pins:
            name, cell, x, y = ordered[pins.index(pin)]
            signal, direction, function = describe(name, cell)
            signals.add(name)
            rows.append((pin, package_side(pin), signal, direction, function, "u_pad_" + name,
                         side_of(x, y, width, height), "%.0f, %.0f" % (x + 35.0, y + 35.0)))
        else:
            rows.append((pin, package_side(pin), "not connected", "", "", "", "", ""))
    missing = [name for name in SIGNALS if name not in signals]
    if missing:
        sys.exit("bonding: no pad for " + ", ".join(missing))

    # Write the list
    with open(sys.argv[2], "w") as out:
        out.write("Bonding list\n============\n\n")
        out.write(".. Generated by scripts/bonding_list.py from %s. Edit the script, not this file.\n\n"
                  % os.path.basename(def_path))
        introduction = ("rss_chip sits in an 88-pin QFN, 22 pins a side. Package pins are counted "
                        "counter-clockwise from the top of the west side, and the 82 pads are bonded in "
                        "ring order. The die has %d pads on the west side, %d on the south, %d on the "
                        "east and %d on the north, so %s. Pins %d to %d, at the east end of the south "
                        "row, are not connected."
                        % (counts["west"], counts["south"], counts["east"], counts["north"],
                           corner_text(rows), free_first, free_last))
        source = ("Pad centres are the centres of the 70 x 70 um bond pads, in um from the die's "
                  "lower left corner. The pads are placed in the floorplan stage, so the DEF of "
                  "that stage or of any later one gives the same list. The list is generated by "
                  "``scripts/bonding_list.py``, and you regenerate it with this command::")
        out.write(textwrap.fill(introduction, 79) + "\n\n")
        out.write(textwrap.fill(source, 79) + "\n\n")
        out.write("    python3 scripts/bonding_list.py build/flow/2_floorplan.def doc/bonding.rst\n\n")
        out.write(".. list-table::\n   :header-rows: 1\n\n")
        out.write("   * - Pin\n     - Package side\n     - Signal\n     - Dir\n     - Function\n     - Pad\n"
                  "     - Die side\n     - Pad centre\n")
        for row in rows:
            out.write("   * - %d\n" % row[0])
            for field in row[1:]:
                out.write("     - %s\n" % field if field else "     -\n")
    print("bonding: wrote %s with %d bonded pins, pins %d to %d not connected"
          % (sys.argv[2], len(ordered), free_first, free_last))


if __name__ == "__main__":
    main()
