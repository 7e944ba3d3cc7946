#!/usr/bin/env python3
"""Derive a functional ECO from two netlists of the same synthesis script.

The ends whose next state differs come from an equivalence run of the two netlists. The new
netlist's gates that those ends need, and whose structure the routed database lacks, are the cells
to add; the old gates that only the changed ends used are the cells that the change removes.
"""
import argparse
import collections
import gzip
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")
TRANSPARENT = {"BUF"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# LIBRARY PINS
def read_directions(lefs):
    directions = {}
    for path in lefs:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# NETLIST
def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, directions):
    text = open(path).read()
    body = text.split(");", 1)[1]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in instance.findall(body):
        if master in ("input", "output", "wire", "module", "endmodule", "assign"):
            continue
        if master not in directions:
            fail(f"{path}: cell {name} of unknown master {master}")
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", pins):
            if value.startswith("{"):
                bits = [unescape(bit.strip()) for bit in value.strip("{} ").split(",")]
                for index, net in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = net
            else:
                connections[pin] = unescape(value.strip())
        cells[unescape(name)] = (master, connections)
    if not cells:
        fail(f"{path}: no cells read")
    return ports, cells


def register_base(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def function_of(master):
    return re.sub(r"x\d+\w*?_ASAP7_75t_\w+$", "", master)


class Netlist:
    def __init__(self, path, directions):
        self.ports, self.cells = read_netlist(path, directions)
        self.directions = directions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if directions[master].get(pin) == "OUTPUT":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.memo = {}
        self.by_base = {register_base(name): name for name, (master, _) in self.cells.items()
                        if SEQUENTIAL.match(master)}

    def sequential(self, name):
        return SEQUENTIAL.match(self.cells[name][0]) is not None

    def inputs(self, name):
        master, connections = self.cells[name]
        return sorted((pin, net) for pin, net in connections.items()
                      if self.directions[master].get(pin) != "OUTPUT")

    # A net's signature names its whole fan-in cone by the functions of its gates, down to
    # registers, macros and ports. Buffers are passed through, since their number follows timing.
    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                fail(f"net {current} has no driver")
            name, pin = source
            if name == "port":
                self.memo[current] = f"port:{pin}"
                stack.pop()
                continue
            if self.sequential(name):
                self.memo[current] = f"reg:{register_base(name)}:{pin}"
                stack.pop()
                continue
            pending = [net for _, net in self.inputs(name) if net not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            function = function_of(self.cells[name][0])
            if function in TRANSPARENT:
                self.memo[current] = self.memo[self.inputs(name)[0][1]]
            else:
                arguments = ",".join(f"{p}={self.memo[n]}" for p, n in self.inputs(name))
                self.memo[current] = str(hash(f"{function}:{pin}({arguments})"))
            stack.pop()
        return self.memo[net]

    def ends(self):
        for name, (master, connections) in self.cells.items():
            if self.sequential(name):
                for pin, net in self.inputs(name):
                    yield (register_base(name), pin), net
        for name, direction in self.ports.items():
            if direction == "output":
                yield ("port", name), name

    def cone(self, nets, stop):
        cells = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net in stop:
                continue
            seen.add(net)
            name, _ = self.driver[net]
            if name == "port" or self.sequential(name):
                continue
            cells.add(name)
            stack.extend(n for _, n in self.inputs(name))
        return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--max-ends", type=int, default=200)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)
    layout = Netlist(arguments.layout, directions)

    # CHANGED ENDS
    old_ends = dict(old.ends())
    new_ends = dict(new.ends())
    changed = []
    for line in open(arguments.points):
        name, pin = line.split()
        end = (name if name == "port" else register_base(name), pin)
        if end not in old_ends or end not in new_ends:
            fail(f"changed end {name} {pin} is not in both netlists")
        changed.append(end)
    if not changed:
        fail("no end changed")
    if len(changed) > arguments.max_ends:
        fail(f"{len(changed)} ends changed, more than {arguments.max_ends}")

    # CELLS TO ADD
    # A net of the new cone whose cone the routed database already has is taken from the
    # database. Its netlist is read for this and not the old synthesized one, since repair may
    # have changed what a net of synthesis carries (an inverter pair built from a synthesized
    # inverter turned the net that it drives into its complement).
    old_by_signature = {}
    for net, (name, _) in layout.driver.items():
        buffered = name != "port" and function_of(layout.cells[name][0]) in TRANSPARENT
        old_by_signature.setdefault(layout.signature(net), []).append((buffered, net))
    old_by_signature = {key: [net for _, net in sorted(nets)] for key, nets in old_by_signature.items()}
    reused = {}
    added = []
    stack = [new_ends[end] for end in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        signature = new.signature(net)
        if signature in old_by_signature:
            reused[net] = old_by_signature[signature]
            continue
        name, pin = new.driver[net]
        if name == "port" or new.sequential(name):
            fail(f"net {net} of the new cone comes from {name}/{pin}, which the old netlist lacks")
        added.append(name)
        stack.extend(n for _, n in new.inputs(name))

    # CELLS TO REMOVE
    # An old gate stays if an unchanged end or a reused net still needs it.
    changed_set = set(changed)
    kept_roots = [net for end, net in old_ends.items() if end not in changed_set]
    for nets in reused.values():
        name, pin = layout.driver[nets[0]]
        if name in old.cells and pin in old.cells[name][1]:
            kept_roots.append(old.cells[name][1][pin])
    kept = old.cone(kept_roots, set())
    removed = sorted(old.cone([old_ends[end] for end in changed], set()) - kept)

    # PLAN
    # A net of the database is named by its drivers, unbuffered first.
    def reference(net):
        if net not in reused:
            return f"new:{net}"
        names = []
        for candidate in reused[net]:
            source = layout.driver[candidate]
            names.append(f"port:{source[1]}" if source[0] == "port" else f"old:{source[0]}:{source[1]}")
        return "|".join(names)

    with open(arguments.plan, "w") as plan:
        for end in changed:
            name, pin = end
            target = "port" if name == "port" else old.by_base[name]
            plan.write(f"end\t{target}\t{pin}\t{reference(new_ends[end])}\n")
        for name in sorted(added):
            master, connections = new.cells[name]
            plan.write(f"cell\t{name}\t{master}\n")
            for pin, net in sorted(connections.items()):
                plan.write(f"pin\t{name}\t{pin}\t{reference(net)}\n")
        for name in removed:
            plan.write(f"remove\t{name}\t{old.cells[name][0]}\n")

    counts = collections.Counter(function_of(new.cells[name][0]) for name in added)
    print(f"changed ends: {len(changed)}")
    for end in changed:
        print(f"  {end[0]} {end[1]}")
    print(f"cells added: {len(added)} ({', '.join(f'{k} {v}' for k, v in sorted(counts.items()))})")
    print(f"cells removed: {len(removed)}")
    print(f"nets taken from the routed database: {len(reused)}")


if __name__ == "__main__":
    main()
