#!/usr/bin/env python3
import os
import shutil
import sys

source, target = sys.argv[1], sys.argv[2]
with open(os.path.join(source, "power", "instances.tsv"), encoding="utf-8") as file:
    lines = file.readlines()


def write(case, rows):
    folder = os.path.join(target, case)
    os.makedirs(os.path.join(folder, "power"), exist_ok=True)
    shutil.copy(os.path.join(source, "report.json"), folder)
    with open(os.path.join(folder, "power", "instances.tsv"), "w", encoding="utf-8") as file:
        file.writelines(rows)


# NAN ROW
# The first scan flop of the table reads nan for its total.
flop = next(index for index, line in enumerate(lines) if index and line.split("\t")[1].startswith("SDF"))
fields = lines[flop].rstrip("\n").split("\t")
write("nan_row", lines[:flop] + ["\t".join(fields[:5] + ["nan"]) + "\n"] + lines[flop + 1:])
print(f"nan_row: line {flop + 1}, {fields[0]} total_w nan")

# SHORT TABLE
# The row that draws most goes, because only the macros draw more than the 0.1 mW tolerance.
largest = max(range(1, len(lines)), key=lambda index: float(lines[index].split("\t")[5]))
removed = lines[largest].split("\t")[0]
write("short_table", lines[:largest] + lines[largest + 1:])
print(f"short_table: line {largest + 1}, {removed} removed")
