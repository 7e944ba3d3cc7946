#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

# DESIGN
UNITS = ("u_ingress", "u_config", "u_assembler", "u_arbiter", "u_mirror", "u_drain", "u_west", "u_east",
         "u_core_reset", "u_link")
INSTANCE_PREFIX = ""   # u_core. in the wide-payload derivative, set by --prefix
ROOT_CLOCKS = ("core_clk", "lnk_clk", "crx_clk")
MACRO_KINDS = {"fakeram_256x64": "payload", "fakeram_256x128": "payload", "fakeram7_256x32": "descriptor", "fakeregfile_32x46": "lane FIFO"}
PIN_WORDS = {"wclk": "write", "rclk": "read"}
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.1
SHOWN_FAILS = 10

# CELL AND NAME PATTERNS
PHYSICAL = re.compile(r"FILLER|TAPCELL|DECAP")
STANDARD_CELL = re.compile(r".*_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"DFF|SDF|DHL|DLL|ASYNC")
CLOCK_GATE = re.compile(r"ICG")
BUFFER = re.compile(r"BUF|INV|CKINV|HB")
TIE = re.compile(r"TIE")
CLOCK_NAME = re.compile(r"clkbuf_|core_clk_trunk_|macro_clock_buffer_|ftx_clk\d+_delay_")
HOLD_NAME = re.compile(r"hold_?\d+$")
REPAIR_NAME = re.compile(r"(rebuffer|remap|split|wire|load_slew|max_cap|max_length|input|output)_?\d+$")
SYNTHESIS_NAME = re.compile(r"_\d+_$")
ECO_NAME = re.compile(r"^eco\d+$")   # gates that a functional ECO stage adds
SPARE_NAME = re.compile(r"^spare_")
LANE_NAME = re.compile(r"u_link\.(g_lane\[(\d+)\])\.")

GROUPS = ("macros", "macro estimates", "registers", "clock gates", "clock tree", "logic",
          "repair and port buffers", "hold buffers", "spares")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"(\\\S+)|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


def fatal(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path, encoding="utf-8") as file:
            return file.read()
    except (OSError, UnicodeDecodeError) as error:
        fatal(f"cannot read {path}: {error}")


class Fails:
    def __init__(self):
        self.kinds = defaultdict(list)

    def add(self, kind, message):
        self.kinds[kind].append(message)

    def report(self):
        for messages in self.kinds.values():
            for message in messages[:SHOWN_FAILS]:
                print(f"FAIL {message}")
            if len(messages) > SHOWN_FAILS:
                print(f"FAIL ... and {len(messages) - SHOWN_FAILS} more like it")
        return bool(self.kinds)


# NETLIST
class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.connections = {}
        self.inputs = set()
        self.outputs = set()
        self.ranges = {}
        self.alias = {}
        text = COMMENT.sub(lambda match: match.group(1) or " ", read_text(path))
        self.tokens = TOKEN.findall(text)
        self.at = 0
        self.parse()
        del self.tokens
        self.pins = defaultdict(list)
        for cell, connections in self.connections.items():
            for pin, net in connections.items():
                net = self.find(net)
                connections[pin] = net
                self.pins[net].append((cell, pin))
        self.output_nets = {self.find(port): port for port in self.outputs}

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else ""

    def take(self, expected=None):
        if self.at >= len(self.tokens):
            fatal(f"{self.path} ends inside a statement")
        token = self.tokens[self.at]
        self.at += 1
        if expected is not None and token != expected:
            near = " ".join(self.tokens[max(0, self.at - 6):self.at + 3])
            fatal(f"{self.path}: expected '{expected}', found '{token}' near '{near}'")
        return token

    def skip_parentheses(self):
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    def skip_statement(self):
        while self.take() != ";":
            pass

    def name(self):
        token = self.take()
        if not (token.startswith("\\") or re.match(r"[A-Za-z_]", token)):
            fatal(f"{self.path}: '{token}' is not a name")
        return token[1:] if token.startswith("\\") else token

    def number(self):
        token = self.take()
        if not token.isdigit():
            fatal(f"{self.path}: '{token}' is not a bit index")
        return int(token)

    def bit_range(self):
        self.take("[")
        first = self.number()
        last = first
        if self.peek() == ":":
            self.take()
            last = self.number()
        self.take("]")
        step = -1 if first > last else 1
        return list(range(first, last + step, step))

    def parse(self):
        modules = 0
        while self.peek():
            self.take("module")
            modules += 1
            if modules > 1:
                fatal(f"{self.path} holds more than one module, a flat netlist is expected")
            self.name()
            if self.peek() == "#":
                self.take()
                self.skip_parentheses()
            if self.peek() == "(":
                self.skip_parentheses()
            self.take(";")
            while self.peek() != "endmodule":
                self.statement()
            self.take("endmodule")
        if modules == 0:
            fatal(f"{self.path} holds no module")

    def statement(self):
        keyword = self.peek()
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            self.declaration()
        elif keyword == "assign":
            self.take()
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.take(";")
            if len(left) != len(right):
                fatal(f"{self.path}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                if target is not None and source is not None and self.find(target) != self.find(source):
                    self.alias[self.find(target)] = self.find(source)
        else:
            self.instance()

    def declaration(self):
        direction = self.take()
        if self.peek() == "wire":
            self.take()
        bits = self.bit_range() if self.peek() == "[" else None
        while True:
            name = self.name()
            if bits is not None:
                self.ranges[name] = bits
            ports = [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
            if direction == "input":
                self.inputs.update(ports)
            elif direction in ("output", "inout"):
                self.outputs.update(ports)
            if self.take() == ";":
                return
            self.at -= 1
            self.take(",")

    def expression(self):
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
                self.at -= 1
                self.take(",")
        token = self.peek()
        if token[:1].isdigit() or token.startswith("'"):
            self.take()
            if self.peek() == "{":
                inner = self.expression()
                return inner * int(token)
            width = token.split("'")[0] if "'" in token else ""
            return [None] * (int(width) if width else 1)
        name = self.name()
        if self.peek() == "[":
            return [f"{name}[{bit}]" for bit in self.bit_range()]
        if name in self.ranges:
            return [f"{name}[{bit}]" for bit in self.ranges[name]]
        return [name]

    def instance(self):
        master = self.name()
        if self.peek() == "#":
            self.take()
            self.skip_parentheses()
        cell = self.name()
        if cell in self.cells:
            fatal(f"{self.path}: instance {cell} is declared twice")
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() != ".":
                fatal(f"{self.path}: instance {cell} connects its pins by position")
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.take(")")
            for index, net in enumerate(bits):
                if net is not None:
                    connections[pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"] = net
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.cells[cell] = master
        self.connections[cell] = connections


# CLOCK TRACE
class Clocks:
    def __init__(self, netlist, fails):
        self.domain = {}
        self.register_clock = {}
        self.macro_pins = defaultdict(dict)
        self.other_sinks = defaultdict(int)
        self.ports = {}
        self.driver = {}
        self.net_clock = {}
        self.netlist = netlist
        self.fails = fails
        for root in ROOT_CLOCKS:
            if root not in netlist.inputs:
                fails.add("clock", f"clock port {root} is not an input of {netlist.path}")
                continue
            self.follow(root)
        self.forwarded()

    def mark(self, cell, clock):
        if self.domain.setdefault(cell, clock) != clock:
            self.fails.add("clock", f"clock cell {cell} is reached from {self.domain[cell]} and from {clock}")

    def follow(self, root):
        netlist = self.netlist
        stack = [(netlist.find(root), False, None)]
        while stack:
            net, gated, source = stack.pop()
            if net in self.net_clock:
                if self.net_clock[net] != root:
                    self.fails.add("clock", f"clock net {net} is reached from {self.net_clock[net]} and from {root}")
                continue
            self.net_clock[net] = root
            if net in netlist.output_nets:
                self.ports[netlist.output_nets[net]] = root
            for cell, pin in netlist.pins.get(net, ()):
                if (cell, pin) == source:
                    continue
                master = netlist.cells[cell]
                if BUFFER.match(master) and pin == "A":
                    output, output_pin, next_gated = netlist.connections[cell].get("Y"), "Y", gated
                elif CLOCK_GATE.match(master) and pin == "CLK":
                    output, output_pin, next_gated = netlist.connections[cell].get("GCLK"), "GCLK", True
                elif REGISTER.match(master) and pin == "CLK":
                    self.register_clock[cell] = (root, gated)
                    continue
                elif not STANDARD_CELL.match(master):
                    self.macro_pins[cell][pin] = root
                    continue
                else:
                    self.other_sinks[root] += 1
                    continue
                self.mark(cell, root)
                if output is not None:
                    self.driver[output] = (cell, net)
                    stack.append((output, next_gated, (cell, output_pin)))

    # A clock that leaves through an output port takes the port's name for the cells that drive
    # only it, back to the first net that also feeds other loads.
    def forwarded(self):
        for port in sorted(self.ports):
            net = self.netlist.find(port)
            while net in self.driver:
                cell, source = self.driver[net]
                self.domain[cell] = port
                loads = len(self.netlist.pins[source]) - (1 if source in self.driver else 0)
                if loads != 1:
                    break
                net = source

    def domains(self):
        return list(ROOT_CLOCKS) + sorted(self.ports)


# POWER TABLE
def read_table(path, fails):
    rows = []
    try:
        file = open(path, encoding="utf-8", newline="")
    except OSError as error:
        fatal(f"cannot read {path}: {error}")
    with file:
        try:
            header = file.readline().rstrip("\r\n").split("\t")
            if header != HEADER:
                fatal(f"{path}: header is '{' '.join(header)}', expected '{' '.join(HEADER)}'")
            for number, line in enumerate(file, start=2):
                fields = line.rstrip("\r\n").split("\t")
                if len(fields) != len(HEADER):
                    fails.add("row", f"{path} line {number}: {len(fields)} columns, expected {len(HEADER)}")
                    continue
                values = []
                for column, text in zip(HEADER[2:], fields[2:]):
                    try:
                        value = float(text)
                    except ValueError:
                        value = math.nan
                    if not math.isfinite(value):
                        fails.add("row", f"{path} line {number}: {column} '{text}' is not a finite number")
                        break
                    values.append(value * 1e3)
                else:
                    rows.append((fields[0], fields[1], values))
        except UnicodeDecodeError as error:
            fatal(f"cannot read {path}: {error}")
    if not rows and not fails.kinds:
        fatal(f"{path} holds no instance")
    return rows


def read_report(path):
    try:
        figures = json.loads(read_text(path))["figures"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        fatal(f"{path} is not a sign-off report with figures: {error}")
    values = {}
    for figure in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        value = figures.get(figure)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            fatal(f"{path}: figure {figure} is missing or not a finite number")
        values[figure] = float(value)
    return values


def read_estimates(path):
    try:
        limits = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        fatal(f"{path} is not valid TOML: {error}")
    estimates = limits.get("power", {}).get("macro_mw")
    if not isinstance(estimates, dict) or not estimates:
        fatal(f"{path} has no [power.macro_mw] table")
    for master, value in estimates.items():
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            fatal(f"{path}: power.macro_mw.{master} is not a finite number")
    return estimates


# DECAP
# The kit's Liberty has no decap cells, so the sign-off's power leaves them out. Their leakage comes
# from the table that scripts/decap_cells.py simulates, at the power corner.
DECAP_NAME = re.compile(r"^decap_([a-z]+)_\d+$")
DECAP_CORNER = "TT"


def read_decap_table(path):
    table = {}
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except OSError as error:
        fatal(f"cannot read {path}: {error}")
    header = lines[0].split("\t") if lines else []
    for column in ("cell", "corner", "area_um2", "leakage_nw"):
        if column not in header:
            fatal(f"{path}: no column {column}")
    for number, line in enumerate(lines[1:], start=2):
        fields = dict(zip(header, line.split("\t")))
        if fields.get("corner") != DECAP_CORNER:
            continue
        try:
            area, leakage = float(fields["area_um2"]), float(fields["leakage_nw"])
        except (KeyError, ValueError):
            fatal(f"{path} line {number} cannot be parsed")
        if not (math.isfinite(area) and math.isfinite(leakage)):
            fatal(f"{path} line {number}: area or leakage is not a finite number")
        table[fields["cell"]] = (area, leakage)
    return table


def decap_rows(netlist, table, fails):
    classes = defaultdict(lambda: [0, 0.0, 0.0])
    for cell, master in netlist.cells.items():
        if not master.startswith("DECAP"):
            continue
        if master not in table:
            fails.add("decap", f"decap {cell} is {master}, which {DECAP_CORNER} rows of the decap table lack")
            continue
        match = DECAP_NAME.match(cell)
        row = classes[match.group(1) if match else "other"]
        area, leakage = table[master]
        row[0] += 1
        row[1] += area
        row[2] += leakage * 1e-6
    return classes


# GROUPS
def unit_of(cell):
    if not cell.startswith(INSTANCE_PREFIX):
        return None
    cell = cell[len(INSTANCE_PREFIX):]
    first = cell.split(".")[0]
    if first not in UNITS or "." not in cell:
        return None
    if first == "u_link":
        lane = LANE_NAME.match(cell)
        return f"u_link.{lane.group(1)}" if lane else "u_link control"
    return first


def unit_order(unit):
    lane = re.search(r"\[(\d+)\]", unit)
    base = unit.split(".")[0].split(" ")[0]
    return (UNITS.index(base), 0 if lane is None else 1, int(lane.group(1)) if lane else 0)


def macro_label(master, pins):
    kind = MACRO_KINDS.get(master)
    if len(pins) == 1:
        clocks = next(iter(pins.values()))
    else:
        clocks = ", ".join(f"{PIN_WORDS.get(pin, pin)} {clock}" for pin, clock in pins.items())
    return f"{master} ({kind}), {clocks}" if kind else f"{master}, {clocks}"


def spare_kind(cell, master, clocks):
    if TIE.match(master):
        return "tie cells"
    if REGISTER.match(master):
        clock = clocks.register_clock.get(cell)
        return f"flops, {clock[0]}" if clock else "flops, no clock"
    if CLOCK_GATE.match(master):
        return "clock gates"
    return "logic"


# A cell that the trace finds on a clock net counts as clock tree whatever its name, as the
# output buffers of the forwarded lane clocks do.
def classify(cell, master, clocks):
    if not STANDARD_CELL.match(master):
        pins = clocks.macro_pins.get(cell)
        if not pins:
            return None, f"macro {cell} ({master}) has no pin on a traced clock net"
        return ("macros", macro_label(master, pins)), None
    if SPARE_NAME.match(cell):
        return ("spares", spare_kind(cell, master, clocks)), None
    if CLOCK_GATE.match(master):
        if cell not in clocks.domain:
            return None, f"clock gate {cell} ({master}) is on no traced clock net"
        return ("clock gates", clocks.domain[cell]), None
    if REGISTER.match(master):
        unit = unit_of(cell)
        if unit is None:
            return None, f"register {cell} ({master}) is in no unit"
        if cell not in clocks.register_clock:
            return None, f"register {cell} ({master}) has its clock pin on no traced clock net"
        gated = clocks.register_clock[cell][1]
        return ("registers", f"{unit}, {'gated' if gated else 'not gated'}"), None
    if cell in clocks.domain:
        return ("clock tree", clocks.domain[cell]), None
    if CLOCK_NAME.match(cell):
        return None, f"clock-tree cell {cell} ({master}) is on no traced clock net"
    if HOLD_NAME.match(cell):
        return ("hold buffers", "hold"), None
    repair = REPAIR_NAME.match(cell)
    if repair:
        prefix = repair.group(1)
        return ("repair and port buffers", f"{'port' if prefix in ('input', 'output') else 'repair'}, {prefix}"), None
    if SYNTHESIS_NAME.match(cell) or unit_of(cell) is not None:
        return ("logic", "tie cells" if TIE.match(master) else "gates"), None
    if ECO_NAME.match(cell):
        return ("logic", "gates of the ECO"), None
    return None, f"{cell} ({master}) lands in no group"


class Sums:
    def __init__(self):
        self.count = 0
        self.columns = [[], [], [], []]

    def add(self, values):
        self.count += 1
        for column, value in zip(self.columns, values):
            column.append(value)

    def totals(self):
        return [math.fsum(column) for column in self.columns]


def breakdown(rows, netlist, clocks, estimates, fails):
    sums = defaultdict(Sums)
    physical = 0
    masters = defaultdict(int)
    seen = set()
    for cell, master, values in rows:
        if PHYSICAL.match(master):
            physical += 1
            if any(values):
                fails.add("physical", f"{cell} ({master}) draws {values[3]:.6f} mW, fill and taps must draw none")
            continue
        if cell in seen:
            fails.add("netlist", f"instance {cell} is listed twice in the power table")
            continue
        seen.add(cell)
        if cell not in netlist.cells:
            fails.add("netlist", f"instance {cell} of the power table is not in {netlist.path}")
            continue
        if netlist.cells[cell] != master:
            fails.add("netlist", f"instance {cell} is {master} in the power table, {netlist.cells[cell]} in the netlist")
            continue
        key, reason = classify(cell, master, clocks)
        if key is None:
            fails.add("group", reason)
            continue
        sums[key].add(values)
        masters[master] += 1
    for cell in sorted(set(netlist.cells) - seen):
        if PHYSICAL.match(netlist.cells[cell]):
            continue
        fails.add("missing", f"instance {cell} of the netlist is not in the power table")

    for master in sorted(estimates):
        count = masters.get(master, 0)
        estimate = sums[("macro estimates", f"{master}, {estimates[master]:g} mW each")]
        estimate.add([0.0, 0.0, 0.0, count * estimates[master]])
        estimate.count = count

    # rows listed even when empty
    for domain in ROOT_CLOCKS:
        sums[("clock gates", domain)]
    for domain in clocks.domains():
        sums[("clock tree", domain)]
    for unit in {key[1].split(", ")[0] for key in sums if key[0] == "registers"}:
        for state in ("gated", "not gated"):
            sums[("registers", f"{unit}, {state}")]
    return sums, physical


def order(key):
    group, subgroup = key
    if group == "registers":
        unit, state = subgroup.split(", ")
        return (GROUPS.index(group), unit_order(unit), state != "gated")
    if group in ("clock gates", "clock tree"):
        domains = list(ROOT_CLOCKS)
        return (GROUPS.index(group), (domains.index(subgroup) if subgroup in domains else len(domains), subgroup))
    return (GROUPS.index(group), subgroup)


def table_rows(sums):
    rows = []
    total = [0.0] * 4
    total_count = 0
    for group in GROUPS:
        keys = sorted((key for key in sums if key[0] == group), key=order)
        group_values = [math.fsum(column) for column in zip(*(sums[key].totals() for key in keys))] if keys else [0.0] * 4
        group_count = sum(sums[key].count for key in keys)
        for key in keys:
            rows.append((group, key[1], sums[key].count, sums[key].totals()))
        rows.append((group, "total", group_count, group_values))
        total = [math.fsum(pair) for pair in zip(total, group_values)]
        if group != "macro estimates":
            total_count += group_count
    rows.append(("total", "", total_count, total))
    return rows, total


# OUTPUT
def formatted(values, group):
    if group == "macro estimates":
        return ["-", "-", "-", f"{values[3]:.3f}"]
    if group == "decap estimates":
        return ["-", "-", f"{values[2]:.6f}", f"{values[3]:.6f}"]
    return [f"{value:.3f}" for value in values]


def print_table(rows):
    group_width = max(len(row[0]) for row in rows)
    subgroup_width = max(len(row[1]) for row in rows)
    rule = "-" * (group_width + subgroup_width + 52)
    print(f"{'group':<{group_width}}  {'subgroup':<{subgroup_width}}  {'instances':>9} {'internal':>9} "
          f"{'switching':>9} {'leakage':>9} {'total':>9}")
    for group, subgroup, count, values in rows:
        if subgroup == "total" or group == "total":
            print(rule)
        texts = " ".join(f"{text:>9}" for text in formatted(values, group))
        print(f"{group:<{group_width}}  {subgroup:<{subgroup_width}}  {count:>9} {texts}")


def write_tsv(path, rows):
    with open(path, "w", encoding="utf-8") as file:
        file.write("group\tsubgroup\tinstances\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for group, subgroup, count, values in rows:
            digits = 6 if group == "decap estimates" else 3
            file.write("\t".join([group, subgroup, str(count)] + [f"{value:.{digits}f}" for value in values]) + "\n")


def write_rst(path, rows, run):
    lines = [f".. Generated by make power-breakdown (scripts/power_breakdown.py) for run {run}.", "",
             f".. list-table:: Power of run {run} by group (mW)", "   :header-rows: 1", "",
             "   * - Group", "     - Subgroup", "     - Instances", "     - Internal", "     - Switching",
             "     - Leakage", "     - Total"]
    for group, subgroup, count, values in rows:
        cells = [group, subgroup, str(count)] + formatted(values, group)
        if subgroup == "total" or group == "total":
            cells = [f"**{text}**" if text not in ("", "-") else text for text in cells]
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {text}" if text else "     -" for text in cells[1:]]
    with open(path, "w", encoding="utf-8") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group.")
    parser.add_argument("--signoff", required=True, help="output folder of the whole sign-off run")
    parser.add_argument("--netlist", required=True, help="routed netlist of the same build")
    parser.add_argument("--limits", default="signoff/nosing_cmb.limits.toml")
    parser.add_argument("--run", required=True, help="run name for the caption, as r11")
    parser.add_argument("--decap-table", default="doc/generated/decap_cells.tsv")
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--prefix", default="", help="instance prefix of the design's units, as u_core.")
    arguments = parser.parse_args()
    global INSTANCE_PREFIX
    INSTANCE_PREFIX = arguments.prefix

    # A failed run leaves no older table behind.
    for path in (arguments.tsv, arguments.rst):
        if os.path.exists(path):
            os.remove(path)

    fails = Fails()
    report = read_report(os.path.join(arguments.signoff, "report.json"))
    estimates = read_estimates(arguments.limits)
    rows = read_table(os.path.join(arguments.signoff, "power", "instances.tsv"), fails)
    if fails.report():
        sys.exit(1)
    netlist = Netlist(arguments.netlist)
    clocks = Clocks(netlist, fails)
    sums, physical = breakdown(rows, netlist, clocks, estimates, fails)
    table, total = table_rows(sums)
    decaps = decap_rows(netlist, read_decap_table(arguments.decap_table), fails)

    print_table(table)
    print(f"left out: {physical} fill, tap and decap cells at 0 W")
    for name, (count, area, leakage) in sorted(decaps.items()):
        print(f"decap beside {name}: {count} cells, {area:.1f} um2, leakage {leakage * 1e3:.4f} uW at {DECAP_CORNER} "
              f"(kit's models, not in the sign-off's power)")
    registers = len(clocks.register_clock)
    gated = sum(1 for clock in clocks.register_clock.values() if clock[1])
    macro_pins = sum(len(pins) for pins in clocks.macro_pins.values())
    print(f"clock trace: {len(clocks.domain)} clock cells, {registers} register clock pins ({gated} gated), "
          f"{macro_pins} macro clock pins, {sum(clocks.other_sinks.values())} other pins, "
          f"clock outputs {' '.join(sorted(clocks.ports)) or 'none'}")

    for figure, value in zip(("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw"), total):
        print(f"{figure}: groups {value:.3f}, report {report[figure]:.3f}")
        if abs(value - report[figure]) > TOLERANCE_MW:
            fails.add("sum", f"groups 1 to {len(GROUPS)} sum to {value:.3f} mW, report.json's {figure} is {report[figure]:.3f} mW "
                      f"({value - report[figure]:+.3f} mW, tolerance {TOLERANCE_MW} mW)")
    if fails.report():
        sys.exit(1)

    for name, (count, area, leakage) in sorted(decaps.items()):
        table.append(("decap estimates", f"{name}, {area:.1f} um2, not in the total", count, [0.0, 0.0, leakage, leakage]))
    write_tsv(arguments.tsv, table)
    write_rst(arguments.rst, table, arguments.run)
    print(f"PASS power of run {arguments.run}: {total[3]:.3f} mW in groups 1 to {len(GROUPS)}, "
          f"report.json {report['power_mw']:.3f} mW")


if __name__ == "__main__":
    main()
