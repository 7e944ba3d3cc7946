import argparse
import os
import re
import sys

# CELL NAMES IN EACH KIND OF VIEW
LEF_MACRO = re.compile(r"^\s*MACRO\s+(\S+)", re.M)
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", re.M)
VERILOG_MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)", re.M)
SDC_DESIGN = re.compile(r"^\s*current_design\s+\{?([^\s}]+)", re.M)


def read_text(path):
    with open(path, encoding="utf-8", errors="replace") as file:
        return file.read()


def gds_top_cells(path):
    try:
        import klayout.db
    except ImportError as error:
        return None, f"the GDS cannot be read without the klayout module ({error})"
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return None, f"the GDS does not read: {error}"
    return [cell.name for cell in layout.top_cells()], None


# Each kind gives the names it holds, and whether it must hold exactly one.
def names_in(path):
    name = os.path.basename(path)
    if name.endswith(".lef"):
        return "LEF macro", LEF_MACRO.findall(read_text(path)), True, None
    if name.endswith(".lib"):
        return "Liberty cell", LIBERTY_CELL.findall(read_text(path)), False, None
    if name.endswith(".v"):
        return "netlist module", VERILOG_MODULE.findall(read_text(path)), True, None
    if name.endswith(".gds"):
        cells, error = gds_top_cells(path)
        return "GDS top cell", cells, True, error
    if name.endswith(".sdc"):
        return "SDC design", SDC_DESIGN.findall(read_text(path)), None, None
    return None, None, None, f"{name} is no view that this check reads"


def main():
    parser = argparse.ArgumentParser(description="Every view names the design's own cell.")
    parser.add_argument("--cell", required=True)
    parser.add_argument("views", nargs="+")
    arguments = parser.parse_args()

    fails = []
    for path in arguments.views:
        if not os.path.isfile(path):
            fails.append(f"{path} is missing")
            continue
        kind, names, single, error = names_in(path)
        if error:
            fails.append(f"{path}: {error}")
            continue
        # An SDC need not set its design, but one that does must set this one.
        if single is None and not names:
            print(f"{path}: {kind} not set")
            continue
        if not names:
            fails.append(f"{path}: no {kind} found")
        elif single and len(names) > 1:
            fails.append(f"{path}: {len(names)} {kind}s ({' '.join(names)}), not one")
        for found in sorted(set(names)):
            if found.lstrip("\\") != arguments.cell:
                fails.append(f"{path}: {kind} {found}, not {arguments.cell}")
        if names and all(found.lstrip("\\") == arguments.cell for found in names):
            print(f"{path}: {kind} {arguments.cell}")

    for fail in fails:
        print(f"FAIL {fail}")
    if fails:
        sys.exit(1)
    print(f"PASS {len(arguments.views)} views name {arguments.cell}")


if __name__ == "__main__":
    main()
