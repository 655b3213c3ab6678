"""Names the nets at the strict antenna deck's fault sites (scripts/antenna_report.py).

For each site of the table, the instance under its first gate polygon in
the level's database: for a standard cell its input pins and nets; for a
hardened slice the instance under the site inside the slice's own database,
its input nets, and for a net that reaches a slice port the port and the top
net on it; for an SRAM the input pin nearest the site and its net.
A site under no instance is reported as such, and counts as named.
Run: openroad -python -exit antenna_names.py SITES.tsv LEVEL.odb [SLICE.odb]
"""
import sys

import odb

SLICE = "cistus_slice"


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block, block.getDbUnitsPerMicron()


def under(block, x, y):
    """The instances whose outline holds the point (database units)"""
    found = []
    for inst in block.getInsts():
        box = inst.getBBox()
        if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
            found.append(inst)
    # a macro's outline holds its halo's cells too: a standard cell first
    found.sort(key=lambda i: i.getMaster().isBlock())
    return found


def inputs(inst):
    pins = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or not iterm.isInputSignal():
            continue
        pins.append((iterm.getMTerm().getName(), net))
    return pins


def nearest_input(inst, x, y):
    """The input pin of a macro whose shape lies nearest the point"""
    best = None
    transform = inst.getTransform()
    for iterm in inst.getITerms():
        if not iterm.isInputSignal() or iterm.getNet() is None:
            continue
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                # corners one at a time: the binding applies a transform to
                # points, not to rectangles
                low = odb.Point(geometry.xMin(), geometry.yMin())
                high = odb.Point(geometry.xMax(), geometry.yMax())
                transform.apply(low)
                transform.apply(high)
                x_min, x_max = sorted((low.x(), high.x()))
                y_min, y_max = sorted((low.y(), high.y()))
                dx = max(x_min - x, 0, x - x_max)
                dy = max(y_min - y, 0, y - y_max)
                distance = (dx * dx + dy * dy) ** 0.5
                if best is None or distance < best[0]:
                    best = (distance, iterm)
    return best


def describe_cell(inst):
    pins = ", ".join(f"{name}={net.getName()}" for name, net in inputs(inst))
    return f"{inst.getName()} ({inst.getMaster().getName()}) inputs {pins or 'none'}"


def main():
    table, level_odb = sys.argv[1], sys.argv[2]
    slice_odb = sys.argv[3] if len(sys.argv) > 3 else None
    _, block, dbu = load(level_odb)
    slice_block = None
    if slice_odb:
        _, slice_block, _ = load(slice_odb)
    rows = [line.rstrip("\n").split("\t") for line in open(table)][1:]
    for row in rows:
        x_um, y_um, rule, ratio = float(row[0]), float(row[1]), row[2], row[3]
        x, y = int(round(x_um * dbu)), int(round(y_um * dbu))
        head = f"({x_um:.2f}, {y_um:.2f}) {rule} {ratio}:"
        found = under(block, x, y)
        if not found:
            print(f"{head} under no instance")
            continue
        inst = found[0]
        master = inst.getMaster()
        if not master.isBlock():
            print(f"{head} {describe_cell(inst)}")
        elif master.getName() == SLICE and slice_block is not None:
            point = odb.Point(x, y)
            inverse = inst.getTransform()
            inverse.invert()
            inverse.apply(point)
            inner = under(slice_block, point.x(), point.y())
            if not inner:
                print(f"{head} {inst.getName()} at ({point.x() / dbu:.2f}, {point.y() / dbu:.2f}) in the slice, under no instance")
                continue
            cell = inner[0]
            text = f"{head} {inst.getName()}/{describe_cell(cell)}"
            if cell.getMaster().isBlock():
                near = nearest_input(cell, point.x(), point.y())
                if near:
                    text += f"; nearest input {near[1].getMTerm().getName()} ({near[0] / dbu:.1f} um) on {near[1].getNet().getName()}"
            ports = []
            for _, net in inputs(cell):
                for bterm in net.getBTerms():
                    outer = inst.findITerm(bterm.getName())
                    top_net = outer.getNet().getName() if outer and outer.getNet() else "none"
                    ports.append(f"port {inst.getName()}/{bterm.getName()} (top net {top_net})")
            if ports:
                text += "; " + ", ".join(ports)
            print(text)
        else:
            near = nearest_input(inst, x, y)
            text = f"{head} {inst.getName()} ({master.getName()})"
            if near:
                text += f", nearest input {near[1].getMTerm().getName()} ({near[0] / dbu:.1f} um) on {near[1].getNet().getName()}"
            print(text)
    print(f"antenna names: {len(rows)} sites")


main()
