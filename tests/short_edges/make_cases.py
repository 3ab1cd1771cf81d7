# ==============================================================================
# make_cases.py : small layouts with one known gap each, for short_edges.py
# ==============================================================================
#
# klayout -b -r tests/short_edges/make_cases.py -rd out=FOLDER
#
# Writes FOLDER/CASE.gds for each case below: two M2 shapes (layer 20/0,
# 1 nm database unit) with one gap between them, and the rule it breaks or
# "clean". Dimensions are in nm.

import os

import pya

# case: (expected, [boxes as (left, bottom, right, top)])
CASES = {
    # an 18 nm wire end 20 nm from the side of a long wire: tip to side, 25 nm
    "tip_to_side_20": ("S.2", [(0, 0, 1000, 18), (400, 38, 418, 500)]),
    # the same end 25 nm away meets the rule
    "tip_to_side_25": ("clean", [(0, 0, 1000, 18), (400, 43, 418, 500)]),
    # two 18 nm ends 28 nm apart on one track: tip to tip, 31 nm
    "tip_to_tip_28": ("S.4", [(0, 0, 500, 18), (528, 0, 1000, 18)]),
    # two 30 nm ends 26 nm apart: tip to tip, 27 nm
    "tip_to_tip_wide_26": ("S.3", [(0, 0, 500, 30), (526, 0, 1000, 30)]),
    # two long sides 16 nm apart: side to side, 18 nm
    "side_to_side_16": ("S.1", [(0, 0, 1000, 18), (0, 34, 1000, 52)]),
    # two corners 12 nm and 12 nm apart (17 nm): corner to corner, 20 nm
    "corner_17": ("S.6", [(0, 0, 500, 18), (512, 30, 1000, 48)]),
    # wires at the M2 pitch, with ends 31 nm apart: clean
    "pitch_clean": ("clean", [(0, 0, 1000, 18), (0, 36, 480, 54), (511, 36, 1000, 54)]),
}

out = globals().get("out", "build/short_edges")
os.makedirs(out, exist_ok=True)
for name, (expected, boxes) in CASES.items():
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    layer = layout.layer(20, 0)
    for box in boxes:
        top.shapes(layer).insert(pya.Box(*box))
    layout.write(os.path.join(out, name + ".gds"))
    with open(os.path.join(out, name + ".expected"), "w") as handle:
        handle.write(expected + "\n")
