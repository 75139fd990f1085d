#!/usr/bin/env python3
"""Copy a partition's SPEF with every coupling capacitance grounded.

Usage: ground_coupling.py IN.spef OUT.spef

Each coupling capacitance (a *CAP line with two nodes) becomes a ground
capacitance of the same value on the node that belongs to the net whose
section lists it: a node of the net itself (*NET:k), or one of the pins and
ports that its *CONN section names. Every other line is copied unchanged.

Flat timing reads each partition's SPEF with 'read_spef -path'. Read so, it
counted 4.30 fF of wire on the dispatch's cmd_slot[27] net, where the
dispatch's SPEF holds 7.42 fF (4.12 fF of it coupling to other port nets of
the dispatch) and the top's 0.61 fF more; with the couplings grounded by this
script it counted 8.03 fF. The partition's own timing, and its hand-off
views, count every coupling as ground capacitance.

Exits with status 1, and writes no output, on a file without nets, on a
capacitance line it can't read, or on a coupling neither of whose nodes
belongs to the net that lists it.
"""
import os
import sys


PARTIAL = None


def fail(message):
    if PARTIAL and os.path.exists(PARTIAL):
        os.remove(PARTIAL)
    sys.stderr.write(f"ground_coupling: FAIL {message}\n")
    sys.exit(1)


def main():
    global PARTIAL
    if len(sys.argv) != 3:
        fail("usage: ground_coupling.py IN.spef OUT.spef")
    source, target = sys.argv[1], sys.argv[2]
    if not os.path.isfile(source) or os.path.getsize(source) == 0:
        fail(f"{source} is missing or empty")
    partial = target + ".partial"
    PARTIAL = partial
    nets = 0
    grounded = 0
    section = None
    net = None
    connected = set()
    with open(source) as spef, open(partial, "w") as out:
        for number, line in enumerate(spef, 1):
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    fail(f"{source}:{number}: unreadable *D_NET line")
                net = fields[1]
                connected = set()
                section = "net"
                nets += 1
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*INDUC"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "conn" and (line.startswith("*P ") or line.startswith("*I ")):
                fields = line.split()
                if len(fields) < 3:
                    fail(f"{source}:{number}: unreadable connection line")
                connected.add(fields[1])
            elif section == "cap" and line.strip():
                fields = line.split()
                if len(fields) == 4:
                    index, first, second, value = fields
                    if first.split(":")[0] == net or first in connected:
                        node = first
                    elif second.split(":")[0] == net or second in connected:
                        node = second
                    else:
                        fail(f"{source}:{number}: coupling {first} to {second} has no node on net {net}")
                    try:
                        float(value)
                    except ValueError:
                        fail(f"{source}:{number}: unreadable capacitance {value}")
                    out.write(f"{index} {node} {value}\n")
                    grounded += 1
                    continue
                if len(fields) != 3:
                    fail(f"{source}:{number}: unreadable capacitance line")
            out.write(line)
    if nets == 0:
        fail(f"{source} has no *D_NET section")
    os.replace(partial, target)
    print(f"ground_coupling: {source}, {nets} nets, {grounded} couplings grounded, written to {target}")


if __name__ == "__main__":
    main()
