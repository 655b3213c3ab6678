"""TopMetal2 wide-line spacing (the kit's TM2.bR) on rectangles written by check_layout.tcl."""

import sys

import klayout.db as kdb

SPACE = 5.0
HALF_WIDTH = 2.5
RUN = 50.0
SEARCH = 20.0


def main():
    if len(sys.argv) != 2:
        print("usage: check_topmetal2.py RECTANGLES", file=sys.stderr)
        return 2
    dbu = None
    shapes = kdb.Region()
    with open(sys.argv[1]) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "dbu":
                dbu = int(words[1])
                continue
            llx, lly, urx, ury = (int(word) for word in words)
            shapes.insert(kdb.Box(llx, lly, urx, ury))
    if dbu is None:
        print("ERROR no database unit in " + sys.argv[1])
        return 2

    def units(um):
        return int(round(um * dbu))

    # Same derivation as the kit's deck: the parts of TopMetal2 wider than 5 um,
    # then any TopMetal2 edge facing them closer than the limit over more than 50 um.
    # Shielding is off, because a wide line's own edge would otherwise shield it
    # from a wide neighbour and hide exactly the strap pairs that matter.
    shapes.merge()
    wide = shapes.sized(-units(HALF_WIDTH)).sized(units(HALF_WIDTH))
    print("FIGURE shapes %d" % shapes.count())
    print("FIGURE wide_shapes %d" % wide.count())

    near = shapes.separation_check(wide, units(SEARCH), False, kdb.Metrics.Projection,
                                   None, units(RUN) + 1, None, False)
    closest = None
    violations = 0
    seen = set()
    for pair in near.each():
        distance = pair.distance() / dbu
        box = pair.bbox()
        if distance <= 0 or (box.left, box.bottom, box.right, box.top) in seen:
            continue
        seen.add((box.left, box.bottom, box.right, box.top))
        if closest is None or distance < closest:
            closest = distance
        if distance < SPACE:
            violations += 1
            if violations <= 10:
                print("VIOLATION %.3f um apart over %.1f um at %.2f %.2f to %.2f %.2f" % (
                    distance, max(pair.first.length(), pair.second.length()) / dbu,
                    box.left / dbu, box.bottom / dbu, box.right / dbu, box.top / dbu))
    print("FIGURE closest_um %s" % ("none" if closest is None else "%.3f" % closest))
    print("FIGURE violations %d" % violations)
    return 0


if __name__ == "__main__":
    sys.exit(main())
