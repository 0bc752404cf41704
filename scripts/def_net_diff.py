#!/usr/bin/env python3
"""Compare the named nets of two DEF files.

For each net, prints whether its connections and its routed wiring (the
ROUTED part of its NETS statement, special wiring excluded) are the same in
both files. Used to find which nets a route drew again with the same wiring.

    scripts/def_net_diff.py BEFORE.def AFTER.def NET...

Exits 1 when a named net is in neither file or a file has no NETS section.
"""
import sys


def nets(path, names):
    found, cur, buf, seen_nets = {}, None, [], False
    with open(path) as f:
        for line in f:
            if line.startswith("NETS "):
                seen_nets = True
                continue
            if not seen_nets:
                continue
            if line.startswith("END NETS"):
                break
            s = line.strip()
            if s.startswith("- "):
                cur, buf = s.split()[1], [s]
            elif cur:
                buf.append(s)
            if cur and s.endswith(";"):
                if cur in names:
                    found[cur] = " ".join(buf)
                cur = None
    if not seen_nets:
        sys.exit(f"{path}: no NETS section")
    return found


def split(statement):
    at = statement.find("+ ROUTED")
    if at < 0:
        return statement, ""
    return statement[:at], statement[at:]


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    before, after, names = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    a, b = nets(before, names), nets(after, names)
    status = 0
    for name in sys.argv[3:]:
        if name not in a and name not in b:
            print(f"{name}: in neither file")
            status = 1
            continue
        conn_a, wire_a = split(a.get(name, ""))
        conn_b, wire_b = split(b.get(name, ""))
        conn = "connections same" if conn_a == conn_b else "connections differ"
        wire = "wiring same" if wire_a == wire_b else "wiring differs"
        print(f"{name}: {conn}, {wire}")
    return status


if __name__ == "__main__":
    sys.exit(main())
