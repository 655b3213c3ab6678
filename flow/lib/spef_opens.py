"""Nets whose extracted resistor network leaves a pin unconnected.

Usage: spef_opens.py FILE.spef

Prints one net name a line. A net is listed when its pins (the *I and *P
entries of *CONN) fall into more than one group of nodes joined by *RES
entries, which is how an open in the routing shows up after extraction.
"""

import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def opens(path):
    names = {}
    section = None
    net = None
    part = None
    pins = []
    parent = {}
    found = []
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and head.startswith("*") and head[1:].isdigit() and len(fields) == 2:
                names[head] = fields[1]
                continue
            if head == "*D_NET":
                section = "net"
                net = names.get(fields[1], fields[1])
                part = None
                pins = []
                parent = {}
                continue
            if section != "net":
                continue
            if head in ("*CONN", "*CAP", "*RES"):
                part = head
                continue
            if head == "*END":
                groups = {find(parent, pin) for pin in pins}
                if len(groups) > 1:
                    found.append(net)
                section = None
                continue
            if part == "*CONN" and head in ("*I", "*P"):
                pins.append(fields[1])
                find(parent, fields[1])
            elif part == "*RES" and len(fields) >= 4:
                a = find(parent, fields[1])
                b = find(parent, fields[2])
                parent[a] = b
    return found


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    for name in opens(sys.argv[1]):
        print(name)
