#!/usr/bin/env python3
import argparse
import bisect
import struct
import sys
import zlib

PAYLOAD_MASTERS = ("fakeram_256x64", "fakeram_256x128")
DESCRIPTOR_MASTER = "fakeram7_256x32"
CHANNEL_LIMIT_UM = 20.0       # widest gap between facing pin edges that counts as a channel
PIN_EDGE_UM = 1.0             # a pin this close to a macro edge lies along it


def fatal(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_lines(path, kind):
    try:
        with open(path, encoding="utf-8") as file:
            return file.read().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        fatal(f"cannot read the {kind} {path}: {error}")


def integers(fields, path, number):
    try:
        return [int(field) for field in fields]
    except ValueError:
        fatal(f"{path} line {number}: cannot parse '{' '.join(fields)[:80]}'")


# GCELL GRID
class Grid:
    def __init__(self, path):
        self.layers = {}        # name -> (direction, capacity rows, usage rows)
        self.macros = []
        lines = read_lines(path, "gcell grid")
        header = {}
        number = 0
        for key in ("design", "dbu", "core", "grid_x", "grid_y", "routes"):
            fields = lines[number].split() if number < len(lines) else []
            if not fields or fields[0] != key:
                fatal(f"{path} line {number + 1}: expected '{key}', found '{' '.join(fields)[:80]}'")
            header[key] = fields[1:]
            number += 1
        self.design = header["design"][0]
        self.dbu = integers(header["dbu"], path, 2)[0]
        self.core = integers(header["core"], path, 3)
        self.grid_x = integers(header["grid_x"], path, 4)
        self.grid_y = integers(header["grid_y"], path, 5)
        self.route_lines, self.route_nets = integers(header["routes"], path, 6)
        self.columns = len(self.grid_x)
        self.rows = len(self.grid_y)
        if self.columns < 2 or self.rows < 2:
            fatal(f"{path}: a grid of {self.columns} x {self.rows} gcells")

        ended = False
        while number < len(lines):
            fields = lines[number].split()
            number += 1
            if not fields:
                continue
            if ended:
                fatal(f"{path} line {number}: text after the end line")
            if fields[0] == "layer" and len(fields) == 3:
                capacity, usage = [], []
                for _ in range(self.rows):
                    values = lines[number].split() if number < len(lines) else []
                    number += 1
                    if len(values) != 2 * self.columns:
                        fatal(f"{path} line {number}: {len(values)} values in a row of layer {fields[1]}, "
                              f"not {2 * self.columns}")
                    values = integers(values, path, number)
                    capacity.append(values[0::2])
                    usage.append(values[1::2])
                self.layers[fields[1]] = (fields[2], capacity, usage)
            elif fields[0] == "macro" and len(fields) == 8:
                box = integers(fields[4:8], path, number)
                self.macros.append({"name": fields[1], "master": fields[2], "box": box, "pins": []})
            elif fields[0] == "pin" and len(fields) == 4 and self.macros:
                self.macros[-1]["pins"].append(integers(fields[1:4], path, number))
            elif fields == ["end"]:
                ended = True
            else:
                fatal(f"{path} line {number}: cannot parse '{' '.join(fields)[:80]}'")
        if not ended:
            fatal(f"{path} stops before its end line, so it was cut short")
        if not self.layers:
            fatal(f"{path} holds no routing layer")

    def column(self, x):
        return bisect.bisect_right(self.grid_x, x) - 1

    def row(self, y):
        return bisect.bisect_right(self.grid_y, y) - 1

    def centre(self, column, row):
        x_step = self.grid_x[1] - self.grid_x[0]
        y_step = self.grid_y[1] - self.grid_y[0]
        x_high = self.grid_x[column + 1] if column + 1 < self.columns else self.grid_x[column] + x_step
        y_high = self.grid_y[row + 1] if row + 1 < self.rows else self.grid_y[row] + y_step
        return (self.grid_x[column] + x_high) / 2, (self.grid_y[row] + y_high) / 2


# ROUTED WIRES
# Each wire adds one track to every gcell edge that it crosses, and the edge is counted in the
# gcell on its lower side, as the router counts it. Vias take no track of a layer.
def read_demand(path, grid):
    lines = read_lines(path, "route file")
    if lines and lines[-1] == "":
        lines.pop()
    demand = {name: [[0] * grid.columns for _ in range(grid.rows)] for name in grid.layers}
    net = None
    inside = False
    nets = 0
    wires = 0
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not inside:
            if len(fields) == 1 and fields[0] == "(" and net is not None:
                inside = True
                nets += 1
            elif len(fields) == 1 and fields[0] not in "()" and net is None:
                net = fields[0]
            else:
                fatal(f"{path} line {number}: cannot parse '{line[:80]}'")
            continue
        if fields == [")"]:
            inside = False
            net = None
            continue
        if len(fields) != 6:
            fatal(f"{path} line {number}: cannot parse '{line[:80]}'")
        x1, y1, x2, y2 = integers([fields[0], fields[1], fields[3], fields[4]], path, number)
        layer, other = fields[2], fields[5]
        if layer != other:
            continue
        if layer not in demand:
            fatal(f"{path} line {number}: wire on {layer}, which the grid does not hold")
        tracks = demand[layer]
        if y1 == y2 and x1 != x2:
            row = grid.row(y1)
            first, last = sorted((grid.column(x1), grid.column(x2)))
            for column in range(first, last):
                tracks[row][column] += 1
            wires += 1
        elif x1 == x2 and y1 != y2:
            column = grid.column(x1)
            first, last = sorted((grid.row(y1), grid.row(y2)))
            for row in range(first, last):
                tracks[row][column] += 1
            wires += 1
        elif x1 != x2:
            fatal(f"{path} line {number}: a diagonal wire")
    if inside or net is not None:
        fatal(f"{path} ends inside net {net}, so it was cut short")
    if len(lines) != grid.route_lines or nets != grid.route_nets:
        fatal(f"{path} has {nets} nets in {len(lines)} lines, the router wrote {grid.route_nets} nets "
              f"in {grid.route_lines} lines")
    if wires == 0:
        fatal(f"{path} holds no wire")
    return demand


# CHANNELS AND BANDS
def pin_edge(macro):
    x_low, _, x_high, _ = macro["box"]
    pins = macro["pins"]
    if not pins:
        return None
    low = sum(1 for x, _, _ in pins if x - x_low < x_high - x)
    return "west" if 2 * low > len(pins) else "east"


def find_regions(grid):
    um = grid.dbu
    core_x_low, core_y_low, core_x_high, _ = grid.core
    middle = (core_x_low + core_x_high) / 2
    bank_macros = [m for m in grid.macros if m["master"] in PAYLOAD_MASTERS + (DESCRIPTOR_MASTER,)]
    if not bank_macros:
        fatal("no payload or descriptor macro in the gcell grid file")
    for macro in bank_macros:
        macro["edge"] = pin_edge(macro)
        if macro["edge"] is None:
            fatal(f"macro {macro['name']} has no signal pin")

    # Facing pairs: pins on the east edge of one macro and the west edge of the next, a channel apart.
    channels = {}
    for west in bank_macros:
        if west["edge"] != "east":
            continue
        for east in bank_macros:
            if east["edge"] != "west" or east["master"] != west["master"]:
                continue
            gap = east["box"][0] - west["box"][2]
            overlap = min(west["box"][3], east["box"][3]) - max(west["box"][1], east["box"][1])
            if 0 < gap <= CHANNEL_LIMIT_UM * um and overlap > 0:
                key = (west["box"][2], east["box"][0])
                channels.setdefault(key, {"macros": []})["macros"] += [west, east]

    if not channels:
        fatal("no two bank macros face each other across a channel")

    regions = []
    for (x_low, x_high), channel in sorted(channels.items()):
        macros = {id(m): m for m in channel["macros"]}.values()
        y_low = min(m["box"][1] for m in macros)
        y_high = max(m["box"][3] for m in macros)
        pins = connected = 0
        for macro in macros:
            edge_x = macro["box"][2] if macro["edge"] == "east" else macro["box"][0]
            for x, y, net in macro["pins"]:
                if abs(x - edge_x) <= PIN_EDGE_UM * um and y_low <= y <= y_high:
                    pins += 1
                    connected += net
        master = next(iter(macros))["master"]
        regions.append({
            "end": "west" if x_high < middle else "east",
            "kind": "descriptor" if master == DESCRIPTOR_MASTER else "payload",
            "box": (x_low, y_low, x_high, y_high),
            "pins": pins, "connected": connected, "macros": len(macros),
            "width": (x_high - x_low) / um,
        })

    # Channels are numbered from the outer edge of their end inwards.
    for end in ("west", "east"):
        mine = [r for r in regions if r["end"] == end and r["kind"] == "payload"]
        mine.sort(key=lambda r: r["box"][0] if end == "west" else -r["box"][2])
        for index, region in enumerate(mine, 1):
            region["name"] = f"{end} payload {index}"
        for region in regions:
            if region["end"] == end and region["kind"] == "descriptor":
                region["name"] = f"{end} descriptor"

    # The open band runs under all macros of an end, from the core's south edge to the lowest macro.
    # The region over the macros holds the gcells inside them alone.
    for end in ("west", "east"):
        mine = [m for m in bank_macros if (m["box"][2] < middle) == (end == "west")]
        if not mine:
            fatal(f"no bank macro at the {end} end")
        x_low = min(m["box"][0] for m in mine)
        x_high = max(m["box"][2] for m in mine)
        y_low = min(m["box"][1] for m in mine)
        for kind, box in (("band", (x_low, core_y_low, x_high, y_low)),
                          ("macros", (x_low, y_low, x_high, max(m["box"][3] for m in mine)))):
            regions.append({"end": end, "kind": kind, "name": f"{end} {'band' if kind == 'band' else 'over macros'}",
                            "box": box, "pins": None, "connected": None, "macros": 0,
                            "width": (box[2] - box[0]) / um})

    ordered = []
    for end in ("west", "east"):
        ordered += sorted((r for r in regions if r["end"] == end and r["kind"] == "payload"), key=lambda r: r["name"])
        ordered += [r for r in regions if r["end"] == end and r["kind"] == "descriptor"]
        ordered += [r for r in regions if r["end"] == end and r["kind"] == "band"]
        ordered += [r for r in regions if r["end"] == end and r["kind"] == "macros"]
    return ordered


def gcells_in(grid, box, macros, inside=False):
    x_low, y_low, x_high, y_high = box
    cells = []
    for row in range(max(grid.row(y_low) - 1, 0), min(grid.row(y_high) + 2, grid.rows)):
        for column in range(max(grid.column(x_low) - 1, 0), min(grid.column(x_high) + 2, grid.columns)):
            x, y = grid.centre(column, row)
            if not (x_low <= x < x_high and y_low <= y < y_high):
                continue
            if any(m["box"][0] <= x < m["box"][2] and m["box"][1] <= y < m["box"][3] for m in macros) != inside:
                continue
            cells.append((column, row))
    return cells


# CONGESTION FIGURES
# Tracks that the router counts as used but that no wire takes are blocked, by macros, straps and
# rails. Usage is the share of the free tracks that wires take, as in the router's own summary, and
# a gcell with no free track is left out of the worst figure.
def figures(grid, demand, cells, layer):
    _, capacity, usage = grid.layers[layer]
    total_capacity = total_free = total_wires = over = 0
    worst, worst_cell = 0.0, None
    for column, row in cells:
        tracks = capacity[row][column]
        wires = demand[layer][row][column]
        free = tracks - (usage[row][column] - wires)
        total_capacity += tracks
        total_free += max(free, 0)
        total_wires += wires
        if usage[row][column] > tracks:
            over += 1
        if free > 0 and wires / free > worst:
            worst, worst_cell = wires / free, (column, row)
    if total_free == 0:
        return None
    return {"usage": 100.0 * total_wires / total_free, "worst": 100.0 * worst, "worst_cell": worst_cell,
            "over": over, "capacity": total_capacity, "free": total_free, "wires": total_wires}


def check_consistency(grid, demand):
    # Wires can only add to what blockages take, so a gcell that holds more wire tracks than the
    # router's usage means that the route file and the grid come from different routes.
    for layer, (_, _, usage) in grid.layers.items():
        for row in range(grid.rows):
            for column in range(grid.columns):
                if demand[layer][row][column] > usage[row][column]:
                    x, y = grid.centre(column, row)
                    fatal(f"{layer} gcell at ({x / grid.dbu:.1f}, {y / grid.dbu:.1f}) um holds "
                          f"{demand[layer][row][column]} wire tracks, the router's usage is {usage[row][column]}, "
                          "so the route file and the grid do not match")


# PICTURE
# Bitmaps of 5 x 7 for the panel labels and the scale.
GLYPHS = {
    "M": "10001 11011 10101 10101 10001 10001 10001", "%": "11001 11010 00010 00100 01000 01011 10011",
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    " ": "00000 00000 00000 00000 00000 00000 00000", ">": "01000 00100 00010 00001 00010 00100 01000",
}
SCALE_STOPS = ((0.0, (20, 24, 90)), (0.5, (30, 150, 60)), (0.75, (230, 210, 40)), (0.9, (240, 130, 30)),
               (1.0, (220, 30, 30)))
OVER_COLOUR = (230, 40, 230)
BLOCKED_COLOUR = (90, 90, 90)
MACRO_COLOUR = (200, 200, 200)
CHANNEL_COLOUR = (255, 255, 255)
BACKGROUND = (0, 0, 0)


def colour(ratio):
    if ratio > 1.0:
        return OVER_COLOUR
    for (low, low_colour), (high, high_colour) in zip(SCALE_STOPS, SCALE_STOPS[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return SCALE_STOPS[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = [bytearray(BACKGROUND * width) for _ in range(height)]

    def dot(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][3 * x:3 * x + 3] = bytes(rgb)

    def fill(self, x, y, width, height, rgb):
        for row in range(max(y, 0), min(y + height, self.height)):
            for column in range(max(x, 0), min(x + width, self.width)):
                self.pixels[row][3 * column:3 * column + 3] = bytes(rgb)

    def outline(self, x_low, y_low, x_high, y_high, rgb):
        for x in range(x_low, x_high + 1):
            self.dot(x, y_low, rgb)
            self.dot(x, y_high, rgb)
        for y in range(y_low, y_high + 1):
            self.dot(x_low, y, rgb)
            self.dot(x_high, y, rgb)

    def text(self, x, y, words, rgb, size=2):
        for glyph in words:
            for row, bits in enumerate(GLYPHS[glyph].split()):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.fill(x + column * size, y + row * size, size, size, rgb)
            x += 6 * size

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as file:
            file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                       + chunk(b"IEND", b""))


def draw(grid, demand, regions, path, zoom=2):
    margin, label = 4, 24
    panel_height = grid.rows * zoom
    layers = list(grid.layers)
    scale_height = 56
    canvas = Canvas(grid.columns * zoom + 2 * margin,
                    len(layers) * (panel_height + label) + scale_height + 2 * margin)

    def to_pixel(x, y, top):
        return margin + round(x * zoom), top + panel_height - 1 - round(y * zoom)

    def box_pixels(box, top):
        x_low, y_high = to_pixel((box[0] - grid.grid_x[0]) / step_x, (box[1] - grid.grid_y[0]) / step_y, top)
        x_high, y_low = to_pixel((box[2] - grid.grid_x[0]) / step_x, (box[3] - grid.grid_y[0]) / step_y, top)
        return x_low, y_low, x_high, y_high

    step_x = grid.grid_x[1] - grid.grid_x[0]
    step_y = grid.grid_y[1] - grid.grid_y[0]
    for index, layer in enumerate(layers):
        top = margin + index * (panel_height + label) + label
        canvas.text(margin, top - 18, layer, (255, 255, 255))
        _, capacity, usage = grid.layers[layer]
        for row in range(grid.rows):
            for column in range(grid.columns):
                wires = demand[layer][row][column]
                free = capacity[row][column] - (usage[row][column] - wires)
                rgb = colour(wires / free) if free > 0 else BLOCKED_COLOUR
                x, y = to_pixel(column, row + 1, top)
                canvas.fill(x, y + 1, zoom, zoom, rgb)
        for macro in grid.macros:
            canvas.outline(*box_pixels(macro["box"], top), MACRO_COLOUR)
        for region in regions:
            if region["kind"] in ("payload", "descriptor"):
                canvas.outline(*box_pixels(region["box"], top), CHANNEL_COLOUR)

    # Scale from 0 to 100% usage, then over 100% and no free track.
    top = margin + len(layers) * (panel_height + label) + 4
    width = 400
    for x in range(width):
        canvas.fill(margin + x, top, 1, 12, colour(x / (width - 1)))
    for share in (0, 50, 75, 90, 100):
        x = margin + round(share / 100 * (width - 1))
        canvas.fill(x, top + 12, 1, 4, (255, 255, 255))
        canvas.text(max(x - 6 * len(str(share)), margin), top + 20, f"{share}", (255, 255, 255))
    canvas.fill(margin + width + 60, top, 30, 12, OVER_COLOUR)
    canvas.text(margin + width + 60, top + 20, ">100%", (255, 255, 255))
    canvas.fill(margin + width + 180, top, 30, 12, BLOCKED_COLOUR)
    canvas.text(margin + width + 180, top + 20, "0", (255, 255, 255))
    canvas.write(path)


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grid", required=True)
    parser.add_argument("--routes", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--png")
    arguments = parser.parse_args()

    grid = Grid(arguments.grid)
    demand = read_demand(arguments.routes, grid)
    check_consistency(grid, demand)
    regions = find_regions(grid)
    um = grid.dbu

    payload = sorted({m["master"] for m in grid.macros if m["master"] in PAYLOAD_MASTERS})
    count = sum(1 for m in grid.macros if m["master"] in PAYLOAD_MASTERS)
    lines = [f"Global route congestion of {grid.design} with {count} {' '.join(payload)}: "
             f"{grid.columns} x {grid.rows} gcells of "
             f"{(grid.grid_x[1] - grid.grid_x[0]) / um:.2f} x {(grid.grid_y[1] - grid.grid_y[0]) / um:.2f} um, "
             f"{grid.route_nets} routed nets", ""]
    lines.append("Layer  Capacity     Free   Wires  Usage %  Over 100%")
    everything = [(c, r) for r in range(grid.rows) for c in range(grid.columns)]
    for layer in grid.layers:
        numbers = figures(grid, demand, everything, layer)
        if numbers is None:
            fatal(f"layer {layer} has no free track")
        lines.append(f"{layer:5}  {numbers['capacity']:8d} {numbers['free']:8d}  {numbers['wires']:6d}  "
                     f"{numbers['usage']:7.2f}  {numbers['over']:9d}")
    lines.append("")

    macros = grid.macros
    rows = []
    header = f"{'Region':20} {'Width':>6} {'Pins':>5}" + "".join(f"  {layer + ' use/worst/over':>19}" for layer in grid.layers)
    lines.append(header)
    for region in regions:
        cells = gcells_in(grid, region["box"], macros, inside=region["kind"] == "macros")
        if not cells:
            fatal(f"region {region['name']} holds no gcell")
        pins = "" if region["pins"] is None else str(region["pins"])
        text = f"{region['name']:20} {region['width']:6.2f} {pins:>5}"
        for layer in grid.layers:
            numbers = figures(grid, demand, cells, layer)
            if numbers is None:
                text += f"  {'no free track':>19}"
                continue
            text += f"  {numbers['usage']:5.1f} {numbers['worst']:6.1f} {numbers['over']:5d}  "
            worst = ""
            if numbers["worst_cell"]:
                x, y = grid.centre(*numbers["worst_cell"])
                worst = f"{x / um:.1f},{y / um:.1f}"
            rows.append([grid.design, region["name"], region["kind"], f"{region['box'][0] / um:.3f}",
                         f"{region['box'][1] / um:.3f}", f"{region['box'][2] / um:.3f}", f"{region['box'][3] / um:.3f}",
                         pins, str(len(cells)), layer, str(numbers["capacity"]), str(numbers["free"]),
                         str(numbers["wires"]), f"{numbers['usage']:.1f}", f"{numbers['worst']:.1f}", worst,
                         str(numbers["over"])])
        lines.append(text)
    lines.append("")

    for region in regions:
        if region["pins"] is not None:
            lines.append(f"{region['name']}: {region['pins']} signal pins of {region['macros']} macros along the "
                         f"channel, {region['connected']} of them connected")

    with open(arguments.report, "w", encoding="utf-8") as file:
        file.write("\n".join(lines) + "\n")
    with open(arguments.tsv, "w", encoding="utf-8") as file:
        file.write("\t".join(["design", "region", "kind", "x_low_um", "y_low_um", "x_high_um", "y_high_um", "pins",
                              "gcells", "layer", "capacity", "free", "wires", "usage_pct", "worst_pct",
                              "worst_at_um", "over_100"]) + "\n")
        for row in rows:
            file.write("\t".join(row) + "\n")
    if arguments.png:
        draw(grid, demand, regions, arguments.png)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
