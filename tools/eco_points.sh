#!/bin/bash
# Usage: tools/eco_points.sh OLD_NETLIST NEW_NETLIST WORK POINTS
# Writes the ends whose next state differs between two netlists, one "INSTANCE PIN" a line, with
# the instance named as in the old netlist.
set -euo pipefail
old=$(readlink -f "$1")
new=$(readlink -f "$2")
points=$(readlink -f "$4")

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# resolved folder with its inputs one level below.
mkdir -p "$3"
work=$(readlink -f "$3")
rm -rf "$work/inputs" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/inputs"
cp "$old" "$work/inputs/old.v"
cp "$new" "$work/inputs/new.v"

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
open(sys.argv[2], "w").write("".join(f"{line}\n" for line in sorted(lines)))
print(f"{len(lines)} ends differ")
EOF
