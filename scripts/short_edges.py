# ==============================================================================
# short_edges.py : gaps at short edges on M1 to M3, over the whole layout
# ==============================================================================
#
# The flow's KLayout deck codes the M1 to M3 spacing rules of the ASAP7 design
# rule manual (section M1-M3 Design Rules, rules M1.S.1 to M1.S.6, which apply
# to M2 and M3 as well) with filters on whole polygons: a polygon that has
# both short and long edges, as every wire with an end has, falls out of the
# tip-to-side and tip-to-tip rules. This script measures each facing pair of
# edges by the lengths of the two edges themselves:
#
#   S.1 side to side, both edges over 36 nm                        18 nm
#   S.2 tip to side, one edge of 36 nm or less, the other over 36  25 nm
#   S.3 tip to tip, both edges from 24 to 36 nm                    27 nm
#   S.4 tip to tip, both edges under 24 nm                         31 nm
#   S.5 tip to tip, one edge from 24 to 36 nm, the other under 24  31 nm
#   S.6 corner to corner, edges that do not face each other        20 nm
#
# The layout is read flat and whole, with no windows. Shapes of one layer are
# merged first, so a via's landing pad and its wire count as one polygon.
#
# klayout -b -r scripts/short_edges.py -rd gds=FILE -rd report=FILE
#   [-rd layers=M1:19/0,M2:20/0,M3:30/0] [-rd places=20]
#
# Exit status: 0 when no gap is under its rule, 1 when one is, 2 when the
# input can't be read or holds none of the layers.

import sys

import pya

LENGTH_SHORT = 36   # nm: an edge of this length or less is a tip
LENGTH_NARROW = 24  # nm: below this a tip is narrow

# rule: (bar in nm, metrics, test on the two edge lengths in nm)
RULES = [
    ("S.1", 18, "projection", lambda a, b: a > LENGTH_SHORT and b > LENGTH_SHORT),
    ("S.2", 25, "projection",
     lambda a, b: (a <= LENGTH_SHORT) != (b <= LENGTH_SHORT)),
    ("S.3", 27, "projection",
     lambda a, b: all(LENGTH_NARROW <= x <= LENGTH_SHORT for x in (a, b))),
    ("S.4", 31, "projection", lambda a, b: a < LENGTH_NARROW and b < LENGTH_NARROW),
    ("S.5", 31, "projection",
     lambda a, b: (a < LENGTH_NARROW and LENGTH_NARROW <= b <= LENGTH_SHORT)
     or (b < LENGTH_NARROW and LENGTH_NARROW <= a <= LENGTH_SHORT)),
    ("S.6", 20, "euclidian", None),
]


def fail(message):
    print("ERROR: " + message)
    sys.exit(2)


def layer_list(text):
    found = []
    for item in text.split(","):
        name, spec = item.split(":")
        number, datatype = spec.split("/")
        found.append((name, int(number), int(datatype)))
    return found


def facing(edge_a, edge_b):
    """Length over which two parallel edges face each other, in database units."""
    if edge_a.dx() == 0 and edge_b.dx() == 0:
        low = max(min(edge_a.y1, edge_a.y2), min(edge_b.y1, edge_b.y2))
        high = min(max(edge_a.y1, edge_a.y2), max(edge_b.y1, edge_b.y2))
    elif edge_a.dy() == 0 and edge_b.dy() == 0:
        low = max(min(edge_a.x1, edge_a.x2), min(edge_b.x1, edge_b.x2))
        high = min(max(edge_a.x1, edge_a.x2), max(edge_b.x1, edge_b.x2))
    else:
        return 0
    return high - low


def measure(region, dbu, places):
    """Gaps under their rule, by rule: (count, [(distance nm, x um, y um, lengths)])."""
    nm = 0.001 / dbu
    found = {}
    for name, bar, metrics, test in RULES:
        mode = pya.Region.Projection if metrics == "projection" else pya.Region.Euclidian
        pairs = region.space_check(int(round(bar * nm)), True, mode)
        # A cheap first cut in the database, before each pair's own test:
        # S.1 wants two long edges, S.2 to S.5 at least one short one.
        short_limit = int(round(LENGTH_SHORT * nm)) + 1
        if name == "S.1":
            pairs = pairs.with_length_both(short_limit, None, False)
        elif test is not None:
            pairs = pairs.with_length(0, short_limit, False)
        count = 0
        listed = []
        for pair in pairs.each():
            first, second = pair.first, pair.second
            length_a = first.length() / nm
            length_b = second.length() / nm
            if test is None:
                # Corner to corner: only edges that don't face each other
                if facing(first, second) > 0:
                    continue
            elif not test(length_a, length_b):
                continue
            distance = pair.distance() / nm
            if distance >= bar:
                continue
            count += 1
            if len(listed) < places:
                box = pair.bbox()
                listed.append((distance, box.center().x * dbu, box.center().y * dbu,
                               length_a, length_b))
        found[name] = (count, bar, listed)
    return found


def main():
    gds_file = globals().get("gds")
    report_file = globals().get("report")
    if not gds_file or not report_file:
        fail("give -rd gds=FILE -rd report=FILE")
    layers = layer_list(globals().get("layers", "M1:19/0,M2:20/0,M3:30/0"))
    places = int(globals().get("places", "20"))

    layout = pya.Layout()
    try:
        layout.read(gds_file)
    except RuntimeError as error:
        fail("can't read %s: %s" % (gds_file, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("%s has %d top cells, not one" % (gds_file, len(tops)))
    top = tops[0]
    dbu = layout.dbu

    lines = ["short_edges: %s, top cell %s, whole layout, flat" % (gds_file, top.name)]
    total = 0
    for name, number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is None:
            fail("%s holds no layer %d/%d (%s)" % (gds_file, number, datatype, name))
        region = pya.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            fail("layer %s (%d/%d) is empty" % (name, number, datatype))
        region.merge()
        found = measure(region, dbu, places)
        for rule, (count, bar, listed) in found.items():
            total += count
            lines.append("%s.%s %d under %d nm" % (name, rule, count, bar))
            for distance, x, y, length_a, length_b in listed:
                lines.append("  %.1f nm at (%.3f, %.3f) um, edges %.0f and %.0f nm"
                             % (distance, x, y, length_a, length_b))
    lines.append("short_edges: %s, %d gaps under their rule"
                 % ("FAIL" if total else "PASS", total))
    with open(report_file, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if total else 0)


main()
