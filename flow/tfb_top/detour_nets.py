#!/usr/bin/env python3
"""Detoured nets of a routed database: those whose extracted capacitance is far above their placement estimate.

usage: detour_nets.py ESTIMATE.spef EXTRACTED.spef OUTPUT.txt

Both SPEFs are written by the flow from the same database (estimate_parasitics -placement -spef_file, and
flow/tfb_top/extract.tcl). A net is listed when its extracted total capacitance is more than RATIO times its
estimate and more than MARGIN_PF above it. OUTPUT.txt holds one net name per line, as the database names it, with
the two figures after it.
"""
import sys

RATIO = 3.0
MARGIN_PF = 0.03


def unescape(name):
    # SPEF escapes the hierarchy and bus characters of a flat name; the database keeps them plain.
    return name.replace("\\", "")


def read_caps(path):
    names = {}
    caps = {}
    unit = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or words[2] != "PF":
                    sys.exit(f"detour_nets: unexpected capacitance unit in {path}: {line.rstrip()}")
                unit = float(words[1])
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                if len(words) != 3:
                    sys.exit(f"detour_nets: unparsed line in {path}: {line.rstrip()}")
                # The two writers escape names differently (the estimate writes them in place, escaping brackets;
                # the extraction maps them, escaping dots too), so names are compared with their escapes removed.
                caps[unescape(names.get(words[1], words[1]))] = float(words[2]) * unit
            elif in_map and line.startswith("*") and not line.startswith("*PORTS"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
                else:
                    in_map = False
            elif line.startswith("*PORTS"):
                in_map = False
    if unit is None:
        sys.exit(f"detour_nets: no *C_UNIT line in {path}")
    if not caps:
        sys.exit(f"detour_nets: no nets in {path}")
    return caps


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[2])
    estimate = read_caps(sys.argv[1])
    extracted = read_caps(sys.argv[2])
    missing = [name for name in extracted if name not in estimate]
    if missing:
        sys.exit(f"detour_nets: {len(missing)} extracted nets have no estimate, first {missing[0]}")
    rows = []
    for name, cap in extracted.items():
        est = estimate[name]
        if cap > RATIO * est and cap > est + MARGIN_PF:
            rows.append((cap - est, name, est, cap))
    rows.sort(reverse=True)
    with open(sys.argv[3], "w") as out:
        for _, name, est, cap in rows:
            out.write(f"{name} {est:.4f} {cap:.4f}\n")
    print(f"detour_nets: {len(rows)} of {len(extracted)} nets extracted above {RATIO:g} times their estimate "
          f"and {MARGIN_PF:g} pF over it")
    for _, name, est, cap in rows[:20]:
        print(f"detour_nets:   {name} {est:.4f} -> {cap:.4f} pF")


if __name__ == "__main__":
    main()
