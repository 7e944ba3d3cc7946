#!/usr/bin/env python3
"""Map the saturating ERROR counts onto spare cells of the routed database."""
import argparse
import collections
import glob
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cones import Netlist, fail, read_directions, register_base  # noqa: E402

KINDS = ("length", "address")
BITS = 16
EVENT = BITS                           # variables: the count's bits, its event and its flag
FLAG = BITS + 1
VARIABLES = BITS + 2
ROWS = 1 << VARIABLES


# LIBRARY FUNCTIONS
def read_functions(liberty_dir):
    functions = {}
    paths = glob.glob(os.path.join(liberty_dir, "asap7sc7p5t_*_RVT_SS_*.lib*"))
    if not paths:
        fail(f"no Liberty files in {liberty_dir}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = re.sub(r"_ASAP7_75t_R$", "", match.group(1))
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell:
                    functions[cell][pin] = match.group(1)
    return functions


def base_cell(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def evaluate(expression, values):
    code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"\b([A-Za-z]\w*)\b", lambda match: f"values['{match.group(1)}']", code)
    return eval(code) & ((1 << ROWS) - 1)


# TRUTH TABLES
# Each net of the cone is a table over every value of the count's bits, its event and the new
# flag register, so a net's function is known exactly.
MASK = (1 << ROWS) - 1


def variable(index):
    block = 1 << index
    unit = ((1 << block) - 1) << block
    table = 0
    for start in range(0, ROWS, 2 * block):
        table |= unit << start
    return table


VARIABLE_TABLES = [variable(index) for index in range(VARIABLES)]


def and_of(bits):
    table = MASK
    for bit in bits:
        table &= VARIABLE_TABLES[bit]
    return table


def cone_tables(layout, functions, sources):
    tables = dict(sources)
    depths = {net: 0 for net in sources}
    queue = list(sources)
    done = set()
    while queue:
        net = queue.pop(0)
        for name, _ in layout.loads.get(net, []):
            if name == "port" or name in done or layout.sequential(name):
                continue
            master, connections = layout.cells[name]
            cell = base_cell(master)
            if cell not in functions:
                continue
            outputs = functions[cell]
            inputs = {pin: n for pin, n in connections.items() if pin not in outputs}
            if not all(n in tables for n in inputs.values()):
                continue
            done.add(name)
            values = {pin: tables[n] for pin, n in inputs.items()}
            for pin, expression in outputs.items():
                if pin in connections:
                    tables[connections[pin]] = evaluate(expression, values)
                    depths[connections[pin]] = 1 + max(depths[n] for n in inputs.values())
                    queue.append(connections[pin])
    return tables, depths


# The bits whose AND a table is, or None
def and_bits(table):
    bits = [bit for bit in range(BITS) if not table & ~VARIABLE_TABLES[bit] & MASK]
    return bits if bits and and_of(bits) == table else None


# PLACES
def read_places(def_path):
    places = {}
    text = open(def_path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 components, re.M):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", required=True, help="ends whose next state differs")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True, help="the spare stage's list of groups and cells")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--reach", type=float, default=20.0)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    layout = Netlist(arguments.layout, read_directions(arguments.lef))
    functions = read_functions(arguments.liberty)
    places = read_places(arguments.def_path)

    # CHANGED ENDS
    # The plan covers exactly the change of the patch: both counts and the completion data that
    # a read of ERROR returns differ, and each count has a new flag register.
    expected = {f"u_config.{kind}_errors[{bit}]" for kind in KINDS for bit in range(BITS)}
    expected |= {f"u_config.cpl_data[{bit}]" for bit in range(32)}
    changed = set()
    added = set()
    for line in open(arguments.points):
        name, pin = line.split()
        (added if pin == "added" else changed).add(register_base(name))
    if changed != expected:
        fail(f"the ends that differ are not the error counts and the read data: "
             f"{sorted(changed - expected)[:5]} more, {sorted(expected - changed)[:5]} missing")
    if added != {f"u_config.{kind}_high" for kind in KINDS}:
        fail(f"the new netlist's own registers are {sorted(added)}, not the two count flags")
    print(f"changed ends: {len(changed)} (both error counts, completion data bits 0 to 31); "
          f"new registers: {', '.join(sorted(added))}")

    # SPARES
    groups = {}
    spare_cells = {}
    for line in open(arguments.spares).readlines()[1:]:
        group, region, x, y, clocks, gated, instance, master = line.rstrip("\n").split("\t")
        groups[group] = (float(x), float(y))
        spare_cells[instance] = (group, master)
    free = {}
    for instance, (group, master) in spare_cells.items():
        if instance not in layout.cells:
            fail(f"spare {instance} is not in the routed netlist")
        cell_master, connections = layout.cells[instance]
        if cell_master != master:
            fail(f"spare {instance} is {cell_master}, not {master} as made")
        inputs = [net for pin, net in connections.items() if layout.directions[cell_master].get(pin) == "INPUT"
                  and pin != "CLK"]
        outputs = [net for pin, net in connections.items() if layout.directions[cell_master].get(pin) == "OUTPUT"]
        if all("_tie_net_" in net for net in inputs) and not outputs:
            free[instance] = (group, master, places[instance])

    # CHANGE
    # A count steps by one or clears, so it reads 0xFFFF only if it read 0xFFFE or 0xFFFF in the
    # cycle before. Each count's full term is therefore bit 0 and a flag register that holds the
    # AND of bits 15 to 1 from the cycle before, and the event that reaches the counter and the
    # read adder is replaced by
    #   event_n' = ~(event & (bit_0_n | flag_n))          one OAI21, from registers only
    # with the flag's input built as a NOR3 of two NAND2 and a NAND3 over seven NOR terms of the
    # bits' QN outputs (one NOR3, six NOR2), which has the whole cycle.
    # A two-input NAND or NOR can also be a wider spare with an input left on its tie net, or
    # with two inputs on one net: AOI21 with B low is a NAND2, and with A1 and A2 joined a NOR2.
    nand2_options = [("NAND2x1", "AB"), ("AOI21x1", ("A1", "A2")), ("AOI22x1", ("A1", "A2")),
                     ("OAI22x1", ("A1", "B1"))]

    # The NOR3 come last among the NOR2 options, since a later change has no other three-input NOR.
    def nor2_options(first, second):
        return [("NOR2x1", {"A": first, "B": second}),
                ("AOI22x1", {"A1": first, "A2": first, "B1": second, "B2": second}),
                ("AOI21x1", {"A1": first, "A2": first, "B": second}),
                ("NOR3x1", {"A": first, "B": second})]

    terms = []                         # (kind, role, options of cell and pins, output), in choice order
    moves = []
    new_nets = []
    joined = set()
    checks = {}
    for kind in KINDS:
        event_cell = layout.by_base.get(f"u_config.{kind}_event")
        if event_cell is None or "QN" not in layout.cells[event_cell][1]:
            fail(f"no QN output on the {kind} event register")
        event_net = layout.cells[event_cell][1]["QN"]
        sources = {event_net: ~VARIABLE_TABLES[EVENT] & MASK}
        bit_nets = {}
        for bit in range(BITS):
            register = layout.by_base.get(f"u_config.{kind}_errors[{bit}]")
            if register is None or "QN" not in layout.cells[register][1]:
                fail(f"no QN output on bit {bit} of the {kind} count")
            bit_nets[bit] = layout.cells[register][1]["QN"]
            sources[bit_nets[bit]] = ~VARIABLE_TABLES[bit] & MASK
        tables, depths = cone_tables(layout, functions, sources)

        # GATED EVENT
        event_true = f"eco_{kind}_event"
        flag_n = f"eco_{kind}_flag_n"
        flag_d = f"eco_{kind}_flag_d"
        gated = f"eco_{kind}_event_n"
        new_nets += [event_true, flag_n, flag_d, gated]
        terms.append((kind, "event_n", [("OAI21x1", {"A1": bit_nets[0], "A2": flag_n, "B": event_true})], gated))
        terms.append((kind, "event", [("INVx1", {"A": event_net})], event_true))
        terms.append((kind, "flag", [("DFFHQNx1", {"D": flag_d})], flag_n))
        joined.update([bit_nets[0], event_net])

        # FLAG INPUT
        # Bits 15 to 1 in seven NOR terms, three NAND terms over them and one NOR3 at the top
        upper = list(range(1, BITS))
        widths = [3] + [2] * 6
        nors = []
        for index, width in enumerate(widths):
            bits, upper = upper[:width], upper[width:]
            output = f"eco_{kind}_nor{index}"
            pins = dict(zip("ABC", [bit_nets[bit] for bit in bits]))
            nors.append((output, [("NOR3x1", pins)] if width == 3 else nor2_options(*pins.values())))
            joined.update(pins.values())
        nands = []
        for index, group in enumerate([nors[0:3], nors[3:5], nors[5:7]]):
            output = f"eco_{kind}_nand{index}"
            inputs = [net for net, options in group]
            options = [("NAND3x1", dict(zip("ABC", inputs)))] if len(inputs) == 3 else \
                [(cell, dict(zip(pins, inputs))) for cell, pins in nand2_options]
            nands.append((output, options))
        new_nets += [net for net, options in nors + nands]
        terms.append((kind, "flag_d", [("NOR3x1", dict(zip("ABC", [net for net, options in nands])))], flag_d))
        terms += [(kind, net[len(f"eco_{kind}_"):], options, net) for net, options in nands + nors]
        checks[kind] = (tables, gated, flag_d)

        # Every functional load of the event moves to the gated event. The scan input of the
        # next flop in the chain stays on the register's own output.
        for name, pin in layout.loads[event_net]:
            if name == "port":
                fail(f"the {kind} event drives a port")
            if pin != "SI":
                moves.append((name, pin, event_net, gated))

    # SPARE CHOICE
    # Each cell takes the free spare of its type nearest to the pins that it joins, within the
    # reach of every one of them: the drivers of its inputs and the loads of its output, where
    # these are placed or already chosen. The gated events come first, next to the loads they
    # take over, then the flags and their inputs from the top down. A flag takes a spare flop of
    # the core clock, which already stands on the clock tree.
    output_of = {}
    taken = {}
    chosen = []

    def pin_places(connections, output):
        points = []
        for net in connections.values():
            if net in output_of:
                points.append(free[output_of[net]][2])
                continue
            source = layout.driver.get(net)
            if source and source[0] != "port":
                points.append(places[source[0]])
        points += [places[name] for name, pin, old, new in moves if new == output]
        points += [free[instance][2] for kind, role, instance, pins, net, worst in chosen if output in pins.values()]
        return points

    for kind, role, options, output in terms:
        candidates = []
        for preference, (cell, connections) in enumerate(options):
            points = pin_places(connections, output)
            for instance, (group, master, place) in free.items():
                if instance in taken.values() or base_cell(master) != cell:
                    continue
                if cell == "DFFHQNx1" and "_core_clk_" not in instance:
                    continue
                worst = max(distance(place, point) for point in points)
                candidates.append((worst > arguments.reach, preference, worst, instance, connections))
        if not candidates:
            fail(f"no free {' or '.join(cell for cell, pins in options)} spare for the {kind} {role} term")
        beyond, preference, worst, instance, connections = min(candidates)
        if beyond:
            fail(f"the nearest free {options[preference][0]} for the {kind} {role} term, {instance}, lies {worst:.1f} um "
                 f"from a pin it joins, beyond {arguments.reach} um")
        taken[(kind, role)] = instance
        output_of[output] = instance
        chosen.append((kind, role, instance, connections, output, worst))

    # FUNCTION
    # The new nets are evaluated through the spares' own Liberty functions, with every input that
    # the plan leaves on its tie net at 0 and the flag register's output as a free variable. The
    # flag's input must be the AND of bits 15 to 1, and the gated event ~(event & ~(bit 0 & flag)).
    for kind, (tables, gated, flag_d) in checks.items():
        values = dict(tables)
        pending = [item for item in chosen if item[0] == kind]
        stalled = 0
        while pending:
            if stalled > len(pending):
                fail(f"{kind}: the inputs of {', '.join(item[2] for item in pending)} come from no known net")
            item = pending.pop(0)
            term_kind, role, instance, connections, output, worst = item
            master = layout.cells[instance][0]
            if base_cell(master) == "DFFHQNx1":
                values[output] = ~VARIABLE_TABLES[FLAG] & MASK
                continue
            if not all(net in values for net in connections.values()):
                pending.append(item)
                stalled += 1
                continue
            stalled = 0
            outputs = functions[base_cell(master)]
            inputs = {pin: 0 for pin in layout.cells[instance][1] if pin not in outputs}
            inputs.update({pin: values[net] for pin, net in connections.items()})
            values[output] = evaluate(next(iter(outputs.values())), inputs)
        if values[flag_d] != and_of(range(1, BITS)):
            fail(f"{kind}: the flag's input is not the AND of bits 15 to 1")
        wanted = ~(VARIABLE_TABLES[EVENT] & ~(VARIABLE_TABLES[0] & VARIABLE_TABLES[FLAG])) & MASK
        if values[gated] != wanted:
            fail(f"{kind}: the gated event is not ~(event & ~(bit 0 & flag))")
        print(f"{kind}: flag input and gated event as required over all {ROWS} values of the count, event and flag")

    # PLAN
    with open(arguments.plan, "w") as plan:
        for net in new_nets:
            plan.write(f"net\t{net}\n")
        for kind, role, instance, connections, output, worst in chosen:
            master, pins = layout.cells[instance]
            plan.write(f"spare\t{instance}\t{master}\t{kind}_{role}\n")
            for pin in sorted(connections):
                plan.write(f"connect\t{instance}\t{pin}\t{pins[pin]}\t{connections[pin]}\n")
            outputs = [pin for pin in layout.directions[master] if layout.directions[master][pin] == "OUTPUT"]
            plan.write(f"connect\t{instance}\t{outputs[0]}\t-\t{output}\n")
        for name, pin, old, new in moves:
            plan.write(f"move\t{name}\t{pin}\t{old}\t{new}\n")

    # NETS TO ROUTE
    tie_nets = {layout.cells[instance][1][pin] for kind, role, instance, connections, output, worst in chosen
                for pin in connections}
    rerouted = sorted(set(new_nets) | joined | tie_nets)
    counts = collections.Counter(base_cell(layout.cells[instance][0]) for instance in taken.values())
    print(f"spares taken: {len(taken)} ({', '.join(f'{cell} {count}' for cell, count in sorted(counts.items()))})")
    print(f"nets to route: {len(rerouted)} ({len(new_nets)} new, {len(joined)} joined, {len(tie_nets)} tie nets cut)")

    # REPORT
    registers = [name for name in layout.cells if re.match(r"u_config\.(length|address)_errors\[", register_base(name))]
    error_places = [places[name] for name in registers]
    within = sorted(instance for instance, (group, master, place) in free.items()
                    if max(distance(place, point) for point in error_places) <= arguments.reach)
    left_types = collections.Counter(base_cell(free[instance][1]) for instance in within
                                     if instance not in taken.values())
    made_types = collections.Counter(base_cell(free[instance][1]) for instance in within)

    with open(arguments.report, "w") as report:
        report.write("Release 1.4 ECO plan\n====================\n\n")
        report.write(".. Generated by eco/plan.py (make eco-plan-doc) from release 1.3's routed netlist, its DEF,\n"
                     "   the spare list and the ends that differ between the two synthesized netlists.\n\n")
        report.write(f"Ends whose next state changes: {len(changed)} (both error counts and bits 0 to 31 of the "
                     f"completion data). New registers: {', '.join(sorted(added))}, one flag a count.\n\n")
        report.write("Spare cells taken\n-----------------\n\n")
        report.write(".. list-table::\n   :header-rows: 1\n\n")
        report.write("   * - Term\n     - Spare\n     - Group\n     - Inputs\n     - Output\n     - Farthest pin (um)\n")
        for kind, role, instance, connections, output, worst in chosen:
            group = free[instance][0]
            inputs = ", ".join(f"{pin} {net}" for pin, net in sorted(connections.items()))
            report.write(f"   * - {kind} {role}\n     - ``{instance}``\n     - {group}\n     - {inputs}\n"
                         f"     - {output}\n     - {worst:.1f}\n")
        report.write("\nLoads moved to the gated events\n-------------------------------\n\n")
        report.write(".. list-table::\n   :header-rows: 1\n\n   * - Cell\n     - Pin\n     - From\n     - To\n")
        for name, pin, old, new in moves:
            report.write(f"   * - ``{name}``\n     - {pin}\n     - {old}\n     - {new}\n")
        report.write("\nNets routed again\n-----------------\n\n")
        report.write(", ".join(f"``{net}``" for net in rerouted) + "\n")
        report.write(f"\nSpares within {arguments.reach} um of all 32 error count registers\n")
        report.write("-" * len(f"Spares within {arguments.reach} um of all 32 error count registers") + "\n\n")
        report.write(".. list-table::\n   :header-rows: 1\n\n   * - Type\n     - Before\n     - Taken\n     - Left\n")
        for cell in sorted(made_types):
            report.write(f"   * - {cell}\n     - {made_types[cell]}\n     - {made_types[cell] - left_types[cell]}\n"
                         f"     - {left_types[cell]}\n")
    print(f"spares within reach of every error count register: {len(within)} before, "
          f"{sum(left_types.values())} left")


if __name__ == "__main__":
    main()
