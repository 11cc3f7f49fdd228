# Fill left in the monitor corner

import re
import sys

import pya

# Find Metal3 fill in the layer map
fill = None
with open(globals()["map"]) as lines:
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "Metal3" and "FILL" in fields[1]:
            fill = (int(fields[2]), int(fields[3]))
if fill is None:
    print("Case: no Metal3 fill in the layer map")
    sys.exit(1)

corner = None
with open(region) as lines:
    for line in lines:
        found = re.match(r"^keepout (\S+) (\S+) (\S+) (\S+)$", line.strip())
        if found:
            corner = pya.DBox(*[float(value) for value in found.groups()])
if corner is None:
    print(f"Case: no keep-out in {region}")
    sys.exit(1)

# Add the square
# One square of Metal3 fill, 5 um a side, goes into the middle of the
# keep-out, and the GDS check must then fail on Metal3.
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
square = pya.DBox(corner.center().x - 2.5, corner.center().y - 2.5, corner.center().x + 2.5, corner.center().y + 2.5)
top.shapes(layout.layer(*fill)).insert(square.to_itype(layout.dbu))
layout.write(output)
print(f"Case: Metal3 fill {fill[0]}/{fill[1]} at {square} um, wrote {output}")
