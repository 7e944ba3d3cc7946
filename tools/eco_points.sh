#!/bin/bash
# Usage: tools/eco_points.sh OLD_NETLIST NEW_NETLIST WORK POINTS
# Writes the ends whose next state differs between two netlists, one "INSTANCE PIN" a line, with
# the instance named as in the old netlist, and "REGISTER added" for each register that only the
# new netlist has.
set -euo pipefail
old=$(readlink -f "$1")
new=$(readlink -f "$2")
points=$(readlink -f "$4")

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# resolved folder with its inputs one level below.
mkdir -p "$3"
work=$(readlink -f "$3")
rm -rf "$work/inputs" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/added.txt"
mkdir -p "$work/inputs"
cp "$old" "$work/inputs/old.v"
cp "$new" "$work/inputs/new.v"

# NEW REGISTERS
# A register that only the new netlist has would leave every end that it feeds undecided, so it
# is cut out and its outputs become inputs of the new netlist. Those ends then differ.
python3 - "$work/inputs/old.v" "$work/inputs/new.v" "$work/added.txt" <<'PY'
import re, sys
old_text = open(sys.argv[1]).read()
new_text = open(sys.argv[2]).read()
cell = re.compile(r"^  (\w+) (\\\S+|\S+)\s*\((.*?)\);\n", re.M | re.S)

def base(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name.lstrip("\\"))

old_registers = {base(name) for master, name, pins in cell.findall(old_text) if re.match(r"(DFF|SDF)", master)}
ports = []
added = []
for match in list(cell.finditer(new_text)):
    master, name, pins = match.groups()
    if not re.match(r"(DFF|SDF)", master) or base(name) in old_registers:
        continue
    new_text = new_text.replace(match.group(0), "")
    for pin, net in re.findall(r"\.(Q|QN)\((\S+?)\)", pins):
        port = f"cut_{base(name).replace('.', '_')}_{pin}"
        new_text = re.sub(rf"\(\s*{re.escape(net)}\s*\)", f"({port})", new_text)
        ports.append(port)
    print(f"register {base(name)} is only in the new netlist: its outputs are inputs there")
    added.append(base(name))
# Both netlists take the new inputs, which the old one leaves unread.
def with_ports(text):
    header_end = text.index(");\n")
    return text[:header_end] + ", " + ", ".join(ports) + ");\n" + \
        "".join(f"  input {port};\n" for port in ports) + text[header_end + 3:]

if ports:
    open(sys.argv[1], "w").write(with_ports(old_text))
    open(sys.argv[2], "w").write(with_ports(new_text))
open(sys.argv[3], "w").write("".join(f"{name} added\n" for name in added))
PY

# LIBRARIES
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in RVT LVT SLVT; do
    for library in INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                   AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
        libraries+=("$nldm/asap7sc7p5t_$library")
    done
done
for macro in fakeram_256x64 fakeram7_256x32 fakeregfile_32x46; do
    libraries+=("$nldm/$macro.lib")
done

# JOB
# Registers are paired by name, so each difference names one register's next state.
library_list=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths: ['inputs/old.v', 'inputs/new.v']
verilog_design1_top: 'nosing_cmb'
verilog_design2_top: 'nosing_cmb'
liberty_files: [${library_list%, }]
registers: paired
clock: ['core_clk', 'lnk_clk', 'crx_clk']
constants: {scan_en: 0, scan_mode: 0}
control_rule: off
max_reported_differences: 100000
budget_wall_s: 900
threads: 4
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
if [ $status -eq 0 ]; then
    echo "FAIL the netlists are equivalent: no end changed"
    exit 1
elif [ $status -ne 1 ]; then
    echo "FAIL the equivalence run ended with exit $status, no answer; log in $work/eqcheck.log"
    exit 1
fi

# POINTS
python3 - report.json "$points" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
diagnosis = report.get("diagnosis") or {}
failing = diagnosis.get("failing")
if report.get("verdict") != "NOT-EQUIVALENT" or failing is None:
    sys.exit(f"FAIL the report gives no list of differences (verdict {report.get('verdict')})")
if diagnosis.get("undecided"):
    sys.exit(f"FAIL {diagnosis['undecided']} points are undecided")
if diagnosis.get("failing_found") != len(failing):
    sys.exit(f"FAIL the report lists {len(failing)} of {diagnosis.get('failing_found')} differences")
lines = set()
for point in failing:
    name = point["golden"]
    if ":" in name:
        instance, pin = name.rsplit(":", 1)
        if pin != "data":
            sys.exit(f"FAIL difference at {name}: only register data pins are handled")
        lines.add(f"{instance} D")
    else:
        lines.add(f"port {name}")
lines.update(line.strip() for line in open("added.txt") if line.strip())
open(sys.argv[2], "w").write("".join(f"{line}\n" for line in sorted(lines)))
print(f"{len(lines)} ends differ")
EOF
