"""Report of the strict antenna deck (scripts/antenna_check.sh) by fault site.

Reads the deck's report database (.lyrdb) and writes one line for each site
with a fault: the place of its first gate, the lowest rule that fails and
its ratio against the rule's limit, and the worst ratio of any rule. Every
gate polygon of a net carries the same ratios of the single layers, so a
site is a cluster of gate polygons with equal ratios, each within SITE_UM of
another; a net with gates farther apart counts as more than one site. Also
writes the sites as a table (argument 2) for scripts/antenna_names.py.

Fails when the report lacks any of the deck's 31 rule categories (a deck
that stopped early or changed), when a category that carries ratios has an
item without them, and when any rule has an item.
Usage: antenna_report.py REPORT.lyrdb NETS.tsv
"""
import sys

import klayout.db  # noqa: F401 (binds the shapes that the report database returns)
import klayout.rdb as rdb

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
# The kit's limits (sg13g2_tech_default.json of the deck): Ant.a 200, Ant.b
# 200, Ant.c 20, Ant.d 20, Ant.e 20000, Ant.f 500; Ant.g-i have no ratio.
RULES = [("Ant.a", None, 200.0), ("Ant.c", None, 20.0)]
RULES += [(f"Ant.b_{m}", s, 200.0) for m, s in zip(METALS, METAL_SUMS)]
RULES += [(f"Ant.e_{m}", s, 20000.0) for m, s in zip(METALS, METAL_SUMS)]
RULES += [(f"Ant.d_{v}", s, 20.0) for v, s in zip(VIAS, VIA_SUMS)]
RULES += [(f"Ant.f_{v}", s, 500.0) for v, s in zip(VIAS, VIA_SUMS)]
RULES += [("Ant.g", None, None), ("Ant.h", None, None), ("Ant.i", None, None)]
ORDER = {name: index for index, (name, _, _) in enumerate(RULES)}
SITE_UM = 10.0


def clusters(boxes):
    """Groups of boxes, each box within SITE_UM of another of its group"""
    boxes = sorted(boxes)
    parent = list(range(len(boxes)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i, a in enumerate(boxes):
        for j in range(i + 1, len(boxes)):
            b = boxes[j]
            if b[0] > a[2] + SITE_UM:
                break
            if b[1] <= a[3] + SITE_UM and a[1] <= b[3] + SITE_UM:
                parent[root(j)] = root(i)
    groups = {}
    for i, b in enumerate(boxes):
        groups.setdefault(root(i), []).append(b)
    return list(groups.values())


def main():
    path, table = sys.argv[1], sys.argv[2]
    db = rdb.ReportDatabase("")
    db.load(path)
    categories = {c.name(): c for c in db.each_category()}
    missing = [name for name, _, _ in RULES if name not in categories]
    if missing:
        print(f"FAIL antenna report {path}: no category {', '.join(missing)}")
        return 1
    extra = sorted(set(categories) - set(ORDER))
    if extra:
        print(f"FAIL antenna report {path}: unknown category {', '.join(extra)}")
        return 1

    nets = {}
    status = 0
    count = 0
    for item in db.each_item():
        name = db.category_by_id(item.category_id()).name()
        _, ratio_name, limit = RULES[ORDER[name]]
        values = {}
        boxes = []
        for value in item.each_value():
            if value.tag_id:
                values[db.tag_name(value.tag_id)] = value.float()
            elif value.is_polygon():
                boxes.append(value.polygon().bbox())
            elif value.is_box():
                boxes.append(value.box())
            elif value.is_edge_pair():
                boxes.append(value.edge_pair().bbox())
        if not boxes:
            print(f"FAIL antenna report: an item of {name} without a shape")
            return 1
        if ratio_name is not None and ratio_name not in values:
            print(f"FAIL antenna report: an item of {name} without {ratio_name}")
            return 1
        count += 1
        # the single layers' ratios, not the sums that each rule adds
        key = tuple(sorted((k, round(v, 3)) for k, v in values.items() if not k.startswith("sum_")))
        for box in boxes:
            box = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
            nets.setdefault(key, {}).setdefault(box, {})[name] = (values.get(ratio_name), limit)

    rows = []
    for by_box in nets.values():
        for group in clusters(by_box):
            found = {}
            for box in group:
                found.update(by_box[box])
            rules = sorted(found, key=ORDER.get)
            first = rules[0]
            ratio, limit = found[first]
            worst = max(rules, key=lambda r: (found[r][0] or 0) / (found[r][1] or 1))
            x = (group[0][0] + group[0][2]) / 2
            y = (group[0][1] + group[0][3]) / 2
            rows.append((first, ratio, limit, worst, found[worst][0], x, y, len(group), len(rules)))
    rows.sort(key=lambda r: -(r[1] or 0))
    with open(table, "w") as out:
        out.write("x_um\ty_um\tfirst_rule\tratio\tlimit\tworst_rule\tworst_ratio\tgates\trules\n")
        for first, ratio, limit, worst, worst_ratio, x, y, gates, rules in rows:
            fmt = lambda v: "-" if v is None else f"{v:.1f}"
            out.write(f"{x:.3f}\t{y:.3f}\t{first}\t{fmt(ratio)}\t{fmt(limit)}\t{worst}\t{fmt(worst_ratio)}\t{gates}\t{rules}\n")
            print(f"FAIL antenna at ({x:.2f}, {y:.2f}) um: {first} ratio {fmt(ratio)} against {fmt(limit)}, "
                  f"worst {worst} {fmt(worst_ratio)}; {gates} gate polygons, {rules} rules")
            status = 1
    print(f"antenna report {path}: {len(RULES)} rules read, {count} items, {len(rows)} sites with a fault")
    return status


if __name__ == "__main__":
    sys.exit(main())
