# Three pairs of TopMetal2 lines

import pya

# Draw the pairs
# Each pair runs 100 um. Only the first, 6 um wide and 4 um apart, breaks
# the kit's wide-line spacing; the second keeps the 5 um, and the third has
# lines of 5 um, no wider than the rule's width.
PAIRS = [(6.0, 4.0), (6.0, 5.0), (5.0, 4.0)]
LENGTH = 100.0

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("rss_chip")
top_metal2 = layout.layer(134, 0)
y = 0.0
for width, space in PAIRS:
    for line in range(2):
        bottom = y + line * (width + space)
        top.shapes(top_metal2).insert(pya.DBox(0.0, bottom, LENGTH, bottom + width).to_itype(layout.dbu))
    y += 2 * width + space + 20.0
layout.write(output)
print(f"Case: {len(PAIRS)} TopMetal2 pairs, wrote {output}")
