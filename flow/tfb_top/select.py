#!/usr/bin/env python3
import shutil
import sys


def read_measure(path):
    figures = {}
    with open(path) as measure:
        for line in measure:
            words = line.split()
            if len(words) != 2:
                sys.exit(f"select: unparsed line in {path}: {line.rstrip()}")
            figures[words[0]] = float(words[1])
    for key in ("setup", "tns", "hold", "slew", "capacitance"):
        if key not in figures:
            sys.exit(f"select: {path} has no {key} figure")
    return figures


def is_clean(figures):
    return (figures["setup"] >= 0 and figures["hold"] >= 0 and figures["slew"] == 0
            and figures["capacitance"] == 0)


def main():
    # --clean MEASURE.txt: exit 0 only if that result meets setup, hold, slew and capacitance.
    if len(sys.argv) == 3 and sys.argv[1] == "--clean":
        figures = read_measure(sys.argv[2])
        clean = is_clean(figures)
        print(f"select: {sys.argv[2]} {'meets' if clean else 'misses'} setup, hold, slew and capacitance")
        sys.exit(0 if clean else 1)
    if len(sys.argv) < 4 or len(sys.argv) % 2:
        sys.exit("usage: select.py OUTPUT.odb CANDIDATE.odb MEASURE.txt [CANDIDATE.odb MEASURE.txt ...]")
    output = sys.argv[1]
    candidates = []
    for index in range(2, len(sys.argv), 2):
        odb, measure = sys.argv[index], sys.argv[index + 1]
        figures = read_measure(measure)
        # Clean electrical limits and hold come first, then the worst setup slack, then the total; on a tie the
        # earlier stage, which routed fewer nets again.
        clean = figures["slew"] == 0 and figures["capacitance"] == 0 and figures["hold"] >= 0
        key = (not clean, -figures["setup"], -figures["tns"], index)
        candidates.append((key, odb, figures))
    for key, odb, figures in candidates:
        print(f"select: {odb}: setup {figures['setup']:.3f} ns, TNS {figures['tns']:.3f} ns, "
              f"hold {figures['hold']:.3f} ns, {figures['slew']:.0f} slew and "
              f"{figures['capacitance']:.0f} capacitance violations")
    best = min(candidates)
    print(f"select: {best[1]}")
    shutil.copyfile(best[1], output + ".new")
    shutil.move(output + ".new", output)


if __name__ == "__main__":
    main()
