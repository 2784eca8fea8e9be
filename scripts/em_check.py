#!/usr/bin/env python3

import argparse
import collections
import csv
import math
import pathlib
import re
import sys

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TILE = 20.0        # um, bucket size of the shape index
SLACK = 0.005      # um, a node on the edge of a shape is inside it
VIA_REACH = 5.0    # um, a via row's nodes lie on the metal grid around the cut array, on TopMetal1 up to 4.7 um off


class CheckError(Exception):
    pass


# TECHNOLOGY LEF
def read_limits(path):
    # Limits are in mA per um of width for a routing layer and in mA per cut for a cut layer.
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    layers = {}
    order = []
    minimum = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), re.sub(r"#[^\n]*", "", match.group(2))
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        order.append(name)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if width and kind.group(1) == "ROUTING":
            minimum[name] = float(width.group(1))
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);(?:\s*TABLEENTRIES\s+([^;]*);)?", body)
        if not density:
            layers[name] = (kind.group(1), None, None)
            continue
        words = density.group(1).split()
        if len(words) == 1:
            layers[name] = (kind.group(1), float(words[0]), None)
        elif words[0] == "WIDTH" and density.group(2) and kind.group(1) == "ROUTING":
            widths = [float(word) for word in words[1:]]
            values = [float(word) for word in density.group(2).split()]
            if len(widths) != len(values):
                raise CheckError(f"{path}: {name} has {len(widths)} widths and {len(values)} limits")
            layers[name] = (kind.group(1), None, list(zip(widths, values)))
        else:
            raise CheckError(f"{path}: cannot read the DCCURRENTDENSITY of {name}: {' '.join(words)}")
    if not layers:
        raise CheckError(f"{path}: no routing or cut layers")
    return order, layers, minimum


def wire_limit(entry, width):
    kind, value, table = entry
    if value is not None:
        return value * width
    below = [limit for step, limit in table if step <= width + 1e-9] or [table[0][1]]
    return below[-1] * width


# SHAPES
class Shapes:
    def __init__(self, path):
        self.wires = collections.defaultdict(lambda: collections.defaultdict(list))
        self.vias = collections.defaultdict(lambda: collections.defaultdict(list))
        self.pins = collections.defaultdict(lambda: collections.defaultdict(list))
        try:
            stream = open(path)
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        with stream:
            for number, line in enumerate(stream, 1):
                fields = line.split()
                try:
                    if fields[0] == "wire":
                        net, layer, box = fields[1], fields[2], tuple(map(float, fields[3:7]))
                        self.wires[net][layer].append([layer, box])
                    elif fields[0] == "pin":
                        net, layer, box = fields[1], fields[2], tuple(map(float, fields[3:7]))
                        self.pins[net][layer].append([layer, box])
                    elif fields[0] == "via":
                        net, layer, cuts, box = fields[1], fields[2], int(fields[3]), tuple(map(float, fields[4:8]))
                        self.vias[net][layer].append([layer, box, cuts, 0.0, 0])
                    else:
                        raise ValueError
                except (ValueError, IndexError):
                    raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")

    @staticmethod
    def near(index, x, y):
        return index.get((int(x // TILE), int(y // TILE)), [])


def inside(box, x, y, reach=SLACK):
    return box[0] - reach <= x <= box[2] + reach and box[1] - reach <= y <= box[3] + reach


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


# CURRENTS
def check_net(path, net, order, layers, minimum, shapes, worst, problems):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    wires = {layer: _tiles(boxes) for layer, boxes in shapes.wires[net].items()}
    vias = {layer: _tiles(boxes) for layer, boxes in shapes.vias[net].items()}
    pins = {layer: _tiles(boxes) for layer, boxes in shapes.pins[net].items()}
    rows = 0
    pin_rows = 0
    with stream:
        reader = csv.reader(stream)
        if [field.strip() for field in next(reader, [])] != HEADER:
            raise CheckError(f"{path}: the header is not {','.join(HEADER)}")
        for number, row in enumerate(reader, 2):
            try:
                lower, x0, y0, upper, x1, y1, amperes = row[0], *map(float, row[1:3]), row[3], *map(float, row[4:7])
            except (ValueError, IndexError):
                problems.append(f"{path}:{number}: cannot read '{','.join(row)}'")
                continue
            rows += 1
            milliamperes = abs(amperes) * 1e3
            if lower not in layers or upper not in layers:
                problems.append(f"{path}:{number}: layer {lower if lower not in layers else upper} is not in the LEF")
                continue
            if lower == upper:
                entry = layers[lower]
                if entry[1] is None and entry[2] is None:
                    problems.append(f"{path}:{number}: {lower} has no DCCURRENTDENSITY")
                    continue
                box = _wire_at(wires.get(lower, {}), x0, y0, x1, y1) or _wire_at(pins.get(lower, {}), x0, y0, x1, y1)
                if box is None and lower in minimum and _on_pins(wires.get(lower, {}), pins.get(lower, {}), x0, y0, x1, y1):
                    # The solver joins a cell's supply pin to the rail, and to the pin of the cell beside it, by resistors
                    # that no single shape holds. They are taken at the layer's minimum width.
                    width = minimum[lower]
                    limit = wire_limit(entry, width)
                    _record(worst, net, lower, milliamperes / limit,
                            f"{milliamperes:.4f} mA into a cell pin at ({x0:.2f}, {y0:.2f}), "
                            f"minimum width {width:.3f} um, limit {limit:.4f} mA")
                    pin_rows += 1
                    continue
                if box is None:
                    problems.append(f"{path}:{number}: no {net} wire on {lower} holds ({x0}, {y0}) to ({x1}, {y1})")
                    continue
                if y0 == y1 and x0 != x1:
                    width = box[3] - box[1]
                elif x0 == x1 and y0 != y1:
                    width = box[2] - box[0]
                else:
                    width = min(box[2] - box[0], box[3] - box[1])
                limit = wire_limit(entry, width)
                _record(worst, net, lower, milliamperes / limit,
                        f"{milliamperes:.4f} mA in {width:.3f} um at ({x0:.2f}, {y0:.2f}), limit {limit:.4f} mA")
                continue
            steps = sorted((order.index(lower), order.index(upper)))
            if steps[1] - steps[0] != 2 or layers[order[steps[0] + 1]][0] != "CUT":
                problems.append(f"{path}:{number}: {lower} and {upper} are not joined by one cut layer")
                continue
            cut = order[steps[0] + 1]
            via = _via_at(vias.get(cut, {}), x0, y0, x1, y1)
            if via is None:
                problems.append(f"{path}:{number}: no {net} via on {cut} near ({x0}, {y0}) and ({x1}, {y1})")
                continue
            via[3] += milliamperes
            via[4] += 1
    if not rows:
        raise CheckError(f"{path}: no rows")

    # A via array is split into several resistors, whose currents add up in its cuts.
    for cut, index in vias.items():
        entry = layers[cut]
        for via in {id(via): via for tile in index.values() for via in tile}.values():
            if not via[4]:
                continue
            if entry[1] is None:
                problems.append(f"{path}: {cut} has no DCCURRENTDENSITY")
                break
            limit = entry[1] * via[2]
            box = via[1]
            _record(worst, net, cut, via[3] / limit,
                    f"{via[3]:.4f} mA in {via[2]} cuts at ({box[0]:.2f}, {box[1]:.2f}), limit {limit:.4f} mA")
    return rows, pin_rows


def _tiles(shapes):
    index = {}
    for shape in shapes:
        box = shape[1]
        for x in range(int(box[0] // TILE), int(box[2] // TILE) + 1):
            for y in range(int(box[1] // TILE), int(box[3] // TILE) + 1):
                index.setdefault((x, y), []).append(shape)
    return index


def _wire_at(index, x0, y0, x1, y1):
    found = [shape[1] for shape in Shapes.near(index, x0, y0) if inside(shape[1], x0, y0) and inside(shape[1], x1, y1)]
    if not found:
        return None
    return min(found, key=lambda box: min(box[2] - box[0], box[3] - box[1]))


def _on_pins(wires, pins, x0, y0, x1, y1):
    def held(index, x, y):
        return any(inside(shape[1], x, y) for shape in Shapes.near(index, x, y))
    first, second = held(pins, x0, y0), held(pins, x1, y1)
    return (first or second) and (first or held(wires, x0, y0)) and (second or held(wires, x1, y1))


def _via_at(index, x0, y0, x1, y1):
    best, reach = None, VIA_REACH
    tiles = {(int(x // TILE), int(y // TILE)) for x in (x0 - reach, x0 + reach, x1 - reach, x1 + reach)
             for y in (y0 - reach, y0 + reach, y1 - reach, y1 + reach)}
    for tile in tiles:
        for shape in index.get(tile, []):
            gap = max(distance(shape[1], x0, y0), distance(shape[1], x1, y1))
            if gap <= reach:
                best, reach = shape, gap
    return best


def _record(worst, net, layer, ratio, text):
    key = (net, layer)
    if key not in worst or ratio > worst[key][0]:
        worst[key] = (ratio, text)


def main():
    parser = argparse.ArgumentParser(description="Current density of the supply grid against the LEF's DC limits")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--shapes", required=True, help="supply wires and vias from scripts/em_shapes.tcl")
    parser.add_argument("--report", help="report file")
    parser.add_argument("currents", nargs="+", help="NET.current.csv files of the IR run")
    arguments = parser.parse_args()

    lines, problems, worst = [], [], {}
    try:
        order, layers, minimum = read_limits(arguments.lef)
        shapes = Shapes(arguments.shapes)
        for path in arguments.currents:
            net = pathlib.Path(path).name.removesuffix(".current.csv")
            if net not in shapes.wires:
                raise CheckError(f"{path}: the database has no supply wires on net {net}")
            rows, pins = check_net(path, net, order, layers, minimum, shapes, worst, problems)
            lines.append(f"{path}: {rows} rows, {pins} of them into cell pins")
    except CheckError as error:
        print(f"FAIL em: {error}")
        return 1

    lines.append("")
    lines.append(f"{'net':6} {'layer':10} {'worst ratio':>11}  where")
    over = 0
    for (net, layer), (ratio, text) in sorted(worst.items(), key=lambda item: (item[0][0], order.index(item[0][1]))):
        lines.append(f"{net:6} {layer:10} {ratio:11.3f}  {text}")
        over += ratio > 1.0
    if problems:
        lines.append("")
        lines.append(f"{len(problems)} rows not matched to a layer, wire or via:")
        lines.extend(problems[:50])
    verdict = "PASS" if not over and not problems and worst else "FAIL"
    highest = max((ratio for ratio, _ in worst.values()), default=0.0)
    lines.append("")
    lines.append(f"{verdict} em: worst ratio {highest:.3f} of the DC limit, {over} layers over, "
                 f"{len(problems)} rows unmatched")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        pathlib.Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(arguments.report).write_text(text)
    print(text, end="")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
