#!/usr/bin/env python3
"""Before-and-after table of two layout runs of one design, from their sign-off and check reports."""

import argparse
import json
import re
import sys
from pathlib import Path


class Missing(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Missing(f"{path}: {error.strerror}")


def search(pattern, path, group=1):
    match = re.search(pattern, read(path), re.M)
    if not match:
        raise Missing(f"{path}: no line matches {pattern!r}")
    return match.group(group) if isinstance(group, int) else match.groups()


# LANE TABLES
# Rows of the lane table: lane, bits, offset range, mean offset, setup slack, hold slack, clock at pin.
def lane_rows(path):
    rows = re.findall(r"^(\d)\s+\d+\s+(\S+) to (\S+)\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+met", read(path), re.M)
    if len(rows) != 4:
        raise Missing(f"{path}: {len(rows)} lane rows, not 4")
    return [[float(value) for value in row[1:]] for row in rows]


def figures(build, signoff):
    report = json.loads(read(Path(signoff) / "report.json"))["figures"]
    scripts = Path(build) / "scripts"
    values = {}

    def figure(name, scale=1.0):
        if name not in report:
            raise Missing(f"{signoff}/report.json: no figure {name}")
        return report[name] * scale

    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            values[f"Setup {mode} {corner} (ps)"] = f"{figure(f'setup_slack_{mode}_{corner}_ns', 1000):+.1f}"
            values[f"Hold {mode} {corner} (ps)"] = f"{figure(f'hold_slack_{mode}_{corner}_ns', 1000):+.1f}"

    for corner in ("ss", "ff"):
        rows = lane_rows(scripts / f"lane_table_{corner}.log")
        low = min(row[0] for row in rows)
        high = max(row[1] for row in rows)
        values[f"Lane offsets {corner.upper()} (ps)"] = f"{low:+.1f} to {high:+.1f}"
        values[f"Lane window setup, hold {corner.upper()} (ps)"] = \
            f"{min(row[2] for row in rows):.1f}, {min(row[3] for row in rows):.1f}"

    clock_report = scripts / "clock_report.log"
    values["Lane clock spread (ps)"] = search(r"^ok\s+lane clock spread\s+(\S+) ps", clock_report)
    for clock in ("core_clk", "lnk_clk"):
        skew = search(rf"^ok\s+{clock} skew\s+(\S+) ps", clock_report)
        insertion = search(rf"^ok\s+{clock} insertion delay\s+(\S+) ps", clock_report)
        values[f"{clock} skew, insertion (ps)"] = f"{skew}, {insertion}"
    values["Port register from the mean (ps)"] = search(r"^ok\s+core_clk port register from the mean\s+(\S+) ps",
                                                        clock_report)
    values["SLVT share (% of cells)"] = search(r"^SLVT\s+\d+ cells,\s+(\S+)%", scripts / "cell_mix.log")
    values["IR drop (%)"] = f"{figure('ir_drop_pct'):.2f}"
    total, macro = search(r"^hold buffers (\d+) \(budget \d+\), on SRAM macro inputs (\d+)",
                          scripts / "hold_classes.log", group=None)
    values["Hold buffers, on SRAM inputs"] = f"{total}, {macro}"
    cells, groups = search(r"^spares: (\d+) cells in (\d+) groups", scripts / "spare_reach.log", group=None)
    values["Spare cells, groups"] = f"{cells}, {groups}"
    values["Placed cells"] = f"{figure('placed_cells'):.0f}"
    values["Power (mW)"] = f"{figure('power_mw'):.2f}"
    values["Latency (ns)"] = f"{figure('bench_latency_ns'):.3f}"
    values["Link beats (%)"] = f"{figure('bench_link_beats_pct'):.3f}"
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", nargs=2, metavar=("BUILD", "SIGNOFF"), required=True)
    parser.add_argument("--after", nargs=2, metavar=("BUILD", "SIGNOFF"), required=True)
    parser.add_argument("--names", nargs=2, default=("Before", "After"))
    arguments = parser.parse_args()
    try:
        before = figures(*arguments.before)
        after = figures(*arguments.after)
    except (Missing, ValueError, KeyError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    widths = [max(len(name) for name in before), 0, 0]
    widths[1] = max(len(arguments.names[0]), *(len(value) for value in before.values()))
    widths[2] = max(len(arguments.names[1]), *(len(value) for value in after.values()))
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(("Item", *arguments.names), widths)).rstrip())
    print(rule)
    for name, value in before.items():
        print("  ".join(text.ljust(width) for text, width in zip((name, value, after[name]), widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
