#!/usr/bin/env python3
import argparse
import glob
import gzip
import math
import os
import re
import subprocess
import sys

# KIT
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT = os.path.join(PDK_ROOT, "asap7")
OSDI = os.path.join(KIT, "models", "osdi", "bsimcmg.osdi")
MODELS = os.path.join(KIT, "models", "ngspice", "7nm_{corner}.pm")
NETLIST = os.path.join(KIT, "netlist", "asap7sc7p5t_28_{vt}.sp")
CDL = os.path.join(KIT, "netlist", "asap7sc7p5t_28_{vt}.cdl")
LEF = os.path.join(FLOW_HOME, "platforms", "asap7", "lef", "asap7sc7p5t_28_{vt}_1x_220121a.lef")
LIBERTY = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM", "asap7sc7p5t_*_{library_vt}_{corner}_nldm_*.lib*")
LIBRARY_VT = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MODEL_VT = {"R": "rvt", "L": "lvt", "SL": "slvt"}

# CORNERS
CORNERS = {
    "TT": (0.70, 25.0),
    "SS": (0.63, 100.0),
    "FF": (0.77, 0.0),
}

# ANALYSIS
FREQUENCY = 1e6
NGSPICE_TIMEOUT_S = 60
CAPACITANCE_RATIO = (0.8, 1.25)  # transistors alone against fin estimate
LIBERTY_RATIO = (0.2, 5.0)       # simulated reference leakage against Liberty
STATE_MARGIN = 0.1               # fraction of the supply

RESULT = re.compile(r"^(\w+)\s*=\s*(\S+)\s*$")
NGSPICE_ERROR = re.compile(r"^\s*(Error|.*Simulation interrupted|.*singular matrix|.*Timestep too small)", re.I)


def fatal(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt", encoding="utf-8") as file:
                return file.read()
        with open(path, encoding="utf-8") as file:
            return file.read()
    except (OSError, UnicodeDecodeError) as error:
        fatal(f"cannot read {path}: {error}")


def positive(value, what):
    try:
        number = float(value)
    except (TypeError, ValueError):
        fatal(f"{what}: no number ({value})")
    if not math.isfinite(number) or number <= 0.0:
        fatal(f"{what}: {value} is not a finite positive number")
    return number


# KIT FILES
class Netlist:
    def __init__(self, vt):
        self.path = NETLIST.format(vt=vt)
        self.blocks = {}
        block = None
        for line in read_text(self.path).splitlines():
            if line.lower().startswith(".subckt"):
                name = line.split()[1]
                block = [line]
                self.blocks[name] = block
            elif block is not None:
                block.append(line)
                if line.lower().startswith(".ends"):
                    block = None

    def cell(self, name):
        if name not in self.blocks:
            fatal(f"cell {name} not found in {self.path}")
        ports = self.blocks[name][0].split()[2:]
        parasitics = [key for key in self.blocks if key.startswith(f"PM_{name}%")]
        lines = []
        devices = []
        for key in parasitics + [name]:
            for line in self.blocks[key]:
                # Devices of the Verilog-A model need the N prefix, and BSIM-CMG takes its width from nfin, not W.
                if line.startswith(("M", "m")):
                    fields = line.split()
                    devices.append((fields[2], fields[5]))
                    line = "N" + re.sub(r"\s[Ww]=\S+", "", line)
                lines.append(line)
            lines.append("")
        if not devices:
            fatal(f"cell {name} has no transistors in {self.path}")

        # A copy without the extracted capacitors separates the transistors' own share for the fin count check.
        bare = [line for line in lines if not line.startswith(("c", "C"))]
        text = "\n".join(lines) + "\n" + "\n".join(bare).replace(name, name + "_devices")
        return ports, devices, text


def cdl_fins(vt, name):
    path = CDL.format(vt=vt)
    match = re.search(rf"^\.SUBCKT {re.escape(name)} .*?^\.ENDS", read_text(path), re.M | re.S | re.I)
    if not match:
        fatal(f"cell {name} not found in {path}")
    fins = {"n": 0, "p": 0}
    for line in match.group(0).splitlines():
        fields = line.split()
        if not fields or fields[0][:1] not in "Mm":
            continue
        count = re.search(r"\bnfin=(\d+)", line)
        multiplier = re.search(r"\bm=(\d+)", line)
        if not count:
            fatal(f"{name}: no nfin on {fields[0]} in {path}")
        fins[fields[5][0].lower()] += int(count.group(1)) * (int(multiplier.group(1)) if multiplier else 1)
    return fins


def lef_area(vt, name):
    path = LEF.format(vt=vt)
    match = re.search(rf"^MACRO {re.escape(name)}\s.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", read_text(path), re.M | re.S)
    if not match:
        fatal(f"cell {name} not found in {path}")
    return positive(match.group(1), f"{name} width") * positive(match.group(2), f"{name} height")


def liberty_leakage(vt, corner, name):
    pattern = LIBERTY.format(library_vt=LIBRARY_VT[vt], corner=corner)
    for path in sorted(glob.glob(pattern)):
        text = read_text(path)
        start = text.find(f"cell ({name})")
        if start < 0:
            continue
        end = text.find("\n  cell (", start + 1)
        body = text[start:end if end > 0 else len(text)]
        unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
        scale = {"pW": 1e-3, "nW": 1.0, "uW": 1e3}.get(unit.group(1) if unit else "", None)
        if scale is None:
            fatal(f"{path}: unknown leakage_power_unit")
        states = {}
        for group in re.finditer(r"leakage_power \(\) \{(.*?)\}", body, re.S):
            value = re.search(r"value\s*:\s*(\S+?);", group.group(1))
            when = re.search(r'when\s*:\s*"([^"]*)"', group.group(1))
            pin = re.search(r"related_pg_pin\s*:\s*(\w+)", group.group(1))
            if value and (not pin or pin.group(1) == "VDD"):
                states[when.group(1) if when else ""] = float(value.group(1)) * scale
        cell_leakage = re.search(r"cell_leakage_power\s*:\s*(\S+?);", body)
        if cell_leakage:
            states[""] = float(cell_leakage.group(1)) * scale
        return os.path.basename(path), states
    fatal(f"cell {name} not found in {pattern}")


# NGSPICE
def run_deck(build, stem, text):
    deck = os.path.join(build, f"{stem}.sp")
    log = os.path.join(build, f"{stem}.log")
    with open(deck, "w", encoding="utf-8") as file:
        file.write(text)
    try:
        result = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=build, capture_output=True,
                                text=True, timeout=NGSPICE_TIMEOUT_S, env=dict(os.environ, OMP_NUM_THREADS="1"))
    except FileNotFoundError:
        fatal("ngspice not found")
    except subprocess.TimeoutExpired:
        fatal(f"ngspice timed out after {NGSPICE_TIMEOUT_S} s on {deck}")
    output = result.stdout + result.stderr
    with open(log, "w", encoding="utf-8") as file:
        file.write(output)
    errors = [line for line in output.splitlines() if NGSPICE_ERROR.match(line)]
    if result.returncode != 0 or errors:
        detail = errors[0].strip() if errors else f"exit {result.returncode}"
        fatal(f"ngspice failed on {deck} ({detail}), see {log}")
    values = {}
    for line in output.splitlines():
        match = RESULT.match(line)
        if match:
            values[match.group(1).lower()] = match.group(2)
    return values, log


def measure(values, key, log):
    if key not in values:
        fatal(f"measurement {key} missing in {log}")
    return positive(values[key], f"{key} in {log}")


def deck_head(title, vt, corner):
    supply, temperature = CORNERS[corner]
    return [f"* {title}, {corner} {supply} V {temperature:g} C",
            f".include {MODELS.format(corner=corner)}",
            f".include cells_{vt}.sp",
            f".temp {temperature:g}",
            f"vdd vdd 0 dc {supply} ac 1"]


def gate_targets(devices, supply):
    return [(f"gate_{model[0].lower()}_{index}", gate.lower(), supply if model[0] in "nN" else 0.0)
            for index, (gate, model) in enumerate(devices)]


def decap_deck(name, vt, corner, ports, devices):
    supply = CORNERS[corner][0]
    wiring = {"VDD": "vdd", "VSS": "0"}
    if sorted(ports) != ["VDD", "VSS"]:
        fatal(f"{name}: ports {' '.join(ports)} are not those of a decap cell")
    lines = deck_head(name, vt, corner)
    lines += [f"xcell {' '.join(wiring[port] for port in ports)} {name}"]

    # The latch finds no operating point at the default current tolerance. Its supply current is below what the
    # solver resolves through the on transistors, so leakage is taken from the single fins instead.
    lines += [".options abstol=1e-10",
              ".control",
              "op"]
    for key, gate, _ in gate_targets(devices, supply):
        lines += [f"let {key} = v(xcell.{gate})",
                  f"print {key}"]
    lines += [f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}",
              f"let capacitance = imag(-i(vdd)) / (2 * pi * {FREQUENCY:g})",
              "print capacitance",
              ".endc",
              ".end", ""]
    return "\n".join(lines)


def check_state(name, corner, devices, values, log):
    supply = CORNERS[corner][0]
    for key, gate, target in gate_targets(devices, supply):
        if key not in values:
            fatal(f"measurement {key} missing in {log}")
        voltage = float(values[key])
        if not abs(voltage - target) <= STATE_MARGIN * supply:
            fatal(f"{name} {corner}: gate {gate} at {voltage:.3f} V in {log}, so the transistor is not fully on")


def reference_deck(name, vt, corner, ports):
    supply = CORNERS[corner][0]
    wiring = {"VDD": "vdd", "VSS": "0", "A": "in", "Y": "out"}
    if sorted(ports) != ["A", "VDD", "VSS", "Y"]:
        fatal(f"{name}: ports {' '.join(ports)} are not those of an inverter")
    model = MODEL_VT[vt]
    lines = deck_head(f"{name} and one fin", vt, corner)
    lines += [f"vin in 0 dc 0",
              f"xcell {' '.join(wiring[port] for port in ports)} {name}",
              f"vgn gate_n 0 dc {supply} ac 1",
              f"nfin_n 0 gate_n 0 0 nmos_{model} L=2e-08 nfin=1",
              f"vsp source_p 0 dc {supply}",
              "vgp gate_p 0 dc 0 ac 1",
              f"nfin_p source_p gate_p source_p source_p pmos_{model} L=2e-08 nfin=1",
              ".control",
              "op",
              "let leakage_low = -i(vdd)",
              "print leakage_low",
              f"alter vin dc = {supply}",
              "op",
              "let leakage_high = -i(vdd)",
              "print leakage_high",
              "let gate_leakage_n = -i(vgn)",
              "let gate_leakage_p = i(vgp)",
              "print gate_leakage_n",
              "print gate_leakage_p",
              "alter vin dc = 0",
              f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}",
              f"let fin_n = imag(-i(vgn)) / (2 * pi * {FREQUENCY:g})",
              f"let fin_p = imag(-i(vgp)) / (2 * pi * {FREQUENCY:g})",
              "print fin_n",
              "print fin_p",
              ".endc",
              ".end", ""]
    return "\n".join(lines)


# TABLES
def write_tsv(path, header, rows):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w", encoding="utf-8") as file:
        file.write("\t".join(header) + "\n")
        for row in rows:
            file.write("\t".join(row) + "\n")


def rst_table(caption, header, rows):
    widths = [max(len(text) for text in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(fields):
        return "   " + "  ".join(text.ljust(width) for text, width in zip(fields, widths)).rstrip()

    return [f".. table:: {caption}", "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def show(header, rows):
    widths = [max(len(text) for text in column) for column in zip(header, *rows)]
    for fields in [header] + rows:
        print("  ".join(text.rjust(width) for text, width in zip(fields, widths)))


def main():
    parser = argparse.ArgumentParser(description="Capacitance and leakage of ASAP7 decap cells from the kit's models.")
    parser.add_argument("cells", nargs="+", help="cell base names, such as DECAPx10")
    parser.add_argument("--vt", nargs="+", default=["R"], choices=sorted(LIBRARY_VT))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--reference", default="INVx1", help="small cell compared with its Liberty leakage")
    parser.add_argument("--build", required=True, help="folder for decks and logs")
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--rst", required=True)
    arguments = parser.parse_args()

    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    if not os.path.isfile(OSDI):
        fatal(f"model library {OSDI} not found")
    with open(os.path.join(build, ".spiceinit"), "w", encoding="utf-8") as file:
        file.write(f"set num_threads=1\nosdi {OSDI}\n")

    # CELL NETLISTS
    cells = {}
    for vt in arguments.vt:
        netlist = Netlist(vt)
        texts = []
        for base in arguments.cells + [arguments.reference]:
            name = f"{base}_ASAP7_75t_{vt}"
            ports, devices, text = netlist.cell(name)
            cells[(base, vt)] = (name, ports, devices)
            texts.append(text)
        with open(os.path.join(build, f"cells_{vt}.sp"), "w", encoding="utf-8") as file:
            file.write("\n".join(texts))

    # REFERENCE CELL AND FIN CAPACITANCE
    references = {}
    reference_rows = []
    for vt in arguments.vt:
        name, ports, _ = cells[(arguments.reference, vt)]
        for corner in arguments.corners:
            values, log = run_deck(build, f"{arguments.reference}_{vt}_{corner}",
                                   reference_deck(name, vt, corner, ports))
            fin_n = measure(values, "fin_n", log)
            fin_p = measure(values, "fin_p", log)
            low = measure(values, "leakage_low", log) * 1e9 * CORNERS[corner][0]
            high = measure(values, "leakage_high", log) * 1e9 * CORNERS[corner][0]
            library, states = liberty_leakage(vt, corner, name)
            if "" not in states or "(!A * Y)" not in states or "(A * !Y)" not in states:
                fatal(f"{name}: leakage states missing in {library}")
            leakage_n = measure(values, "gate_leakage_n", log)
            leakage_p = measure(values, "gate_leakage_p", log)
            references[(vt, corner)] = (fin_n, fin_p, leakage_n, leakage_p)
            for state, simulated in (("(!A * Y)", low), ("(A * !Y)", high), ("mean", (low + high) / 2)):
                liberty = states["" if state == "mean" else state]
                reference_rows.append([name, vt, corner, state, f"{simulated:.4f}", f"{liberty:.4f}",
                                       f"{simulated / liberty:.2f}"])
                if not LIBERTY_RATIO[0] <= simulated / liberty <= LIBERTY_RATIO[1]:
                    fatal(f"{name} {corner} {state}: simulated leakage {simulated:.4f} nW against "
                          f"{liberty:.4f} nW in {library}")

    # DECAP CELLS
    header = ["cell", "vt", "corner", "area_um2", "fins", "capacitance_ff", "device_ff", "fin_estimate_ff", "ff_per_um2",
              "leakage_na", "leakage_nw"]
    rows = []
    for base in arguments.cells:
        for vt in arguments.vt:
            name, ports, devices = cells[(base, vt)]
            area = lef_area(vt, name)
            fins = cdl_fins(vt, name)
            for corner in arguments.corners:
                supply = CORNERS[corner][0]
                values, log = run_deck(build, f"{base}_{vt}_{corner}", decap_deck(name, vt, corner, ports, devices))
                capacitance = measure(values, "capacitance", log) * 1e15

                check_state(name, corner, devices, values, log)

                # Two cells in one deck failed to find an operating point, so the copy without capacitors runs alone.
                values, log = run_deck(build, f"{base}_{vt}_{corner}_devices",
                                       decap_deck(f"{name}_devices", vt, corner, ports, devices))
                device_capacitance = measure(values, "capacitance", log) * 1e15

                fin_n, fin_p, leakage_n, leakage_p = references[(vt, corner)]
                estimate = (fins["n"] * fin_n + fins["p"] * fin_p) * 1e15
                leakage = (fins["n"] * leakage_n + fins["p"] * leakage_p) * 1e9
                if not CAPACITANCE_RATIO[0] <= device_capacitance / estimate <= CAPACITANCE_RATIO[1]:
                    fatal(f"{name} {corner}: {device_capacitance:.3f} fF in the transistors against "
                          f"{estimate:.3f} fF from fin count")
                rows.append([name, vt, corner, f"{area:.4f}", str(fins["n"] + fins["p"]), f"{capacitance:.3f}",
                             f"{device_capacitance:.3f}", f"{estimate:.3f}", f"{capacitance / area:.2f}",
                             f"{leakage:.4f}", f"{leakage * supply:.4f}"])

    # OUTPUT
    show(header, rows)
    print()
    reference_header = ["cell", "vt", "corner", "state", "simulated_nw", "liberty_nw", "ratio"]
    show(reference_header, reference_rows)
    fin_header = ["vt", "corner", "nmos_ff_per_fin", "pmos_ff_per_fin", "nmos_pa_per_fin", "pmos_pa_per_fin"]
    fin_rows = [[vt, corner, f"{fin_n * 1e15:.4f}", f"{fin_p * 1e15:.4f}", f"{leakage_n * 1e12:.3f}",
                 f"{leakage_p * 1e12:.3f}"]
                for (vt, corner), (fin_n, fin_p, leakage_n, leakage_p) in references.items()]
    print()
    show(fin_header, fin_rows)
    write_tsv(arguments.tsv, header, rows)

    command = "python3 scripts/decap_cells.py " + " ".join(sys.argv[1:])
    corner_text = ", ".join(f"{corner} at {CORNERS[corner][0]} V and {CORNERS[corner][1]:g} C"
                            for corner in arguments.corners)
    text = [f".. Generated by scripts/decap_cells.py ({command}), do not edit.", ""]
    text += [f"Corners are {corner_text}. Capacitance is taken from an AC analysis at {FREQUENCY / 1e6:g} MHz "
             "about the operating point at the supply. The settled cell holds every transistor on with no drain to source "
             "voltage, so its static current from VDD is the gate tunnelling current of its fins. Leakage is that "
             "current per fin at full gate bias, times the fin count.", ""]
    text += rst_table("Decap cells", header, rows)
    text += rst_table("Gate capacitance of one fin, at full gate bias", fin_header, fin_rows)
    text += rst_table(f"Leakage power of {arguments.reference} against Liberty", reference_header, reference_rows)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.rst)), exist_ok=True)
    with open(arguments.rst, "w", encoding="utf-8") as file:
        file.write("\n".join(text))


if __name__ == "__main__":
    main()
