# Final GDS without its Metal3 fill
#
# Run as: klayout -zz -r tests/cases/fill_timing_no_metal3.py -rd input=GDS -rd output=GDS

import sys

import pya

# Metal3 fill is GDS layer 30, datatype 22, in the kit's layer map
METAL3_FILL = (30, 22)

layout = pya.Layout()
layout.read(input)
index = layout.find_layer(*METAL3_FILL)
if index is None:
    print("Case: the GDS has no Metal3 fill to take out")
    sys.exit(1)

# Clear the layer in every cell
cleared = 0
for cell in layout.each_cell():
    if not cell.shapes(index).is_empty():
        cell.shapes(index).clear()
        cleared += 1
layout.write(output)
print(f"Case: Metal3 fill cleared in {cleared} cells, wrote {output}")
