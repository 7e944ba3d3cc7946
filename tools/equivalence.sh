#!/bin/bash
# Usage: tools/equivalence.sh NETLIST WORK FILE_LIST TOP
set -euo pipefail
netlist=$(readlink -f "$1")
file_list=$3
top=$4

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# resolved folder with its inputs one level below.
mkdir -p "$2"
work=$(readlink -f "$2")
rm -rf "$work/inputs" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/inputs"

# LIBRARIES
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in RVT LVT SLVT; do
    for library in INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                   AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
        libraries+=("$nldm/asap7sc7p5t_$library")
    done
done
# The payload macro is fakeram_256x64, or fakeram_256x128 in the wide-payload derivative.
for macro in "${PAYLOAD_MACRO:-fakeram_256x64}" fakeram7_256x32 fakeregfile_32x46; do
    libraries+=("$nldm/$macro.lib")
done

# REFERENCE
# The scan outputs are tied low in the RTL and driven by the chains in the layout, so they are
# left out on both sides.
sources=$(sed -e 's@//.*@@' -e 's@#.*@@' "$file_list" | grep -v '^ *[-+]' | xargs)
defines=$(sed -e 's@//.*@@' -e 's@#.*@@' "$file_list" | { grep -o '+define+[^ ]*' || true; } \
    | sed 's/^+define+//; s/+/ /g' | xargs -r -n 1 printf -- '-D %s ')
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done
gatesyn ref --top $top "${library_options[@]}" --remove-port scan_out \
    --findings "$work/inputs/findings.txt" -o "$work/inputs/reference.v" $defines $sources

# NETLIST WITHOUT SCAN OUTPUTS
# The port becomes an inner wire, so the cells that drove it stay and drive nothing.
python3 - "$netlist" "$work/inputs/netlist.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
header, body = text.split(");", 1)
header, ports = re.subn(r",\s*scan_out\b", "", header)
body, outputs = re.subn(r"^(\s*)output\s+\[15:0\]\s+scan_out;", r"\1wire [15:0] scan_out;", body, count=1, flags=re.M)
if ports != 1 or outputs != 1:
    sys.exit("scan_out is not an output port of " + sys.argv[1])
open(sys.argv[2], "w").write(header + ");" + body)
EOF

# JOB
library_list=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'lnk_clk', 'crx_clk']
constants: {scan_en: 0, scan_mode: 0}
control_rule: off
budget_wall_s: 2400
threads: 8
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
eqcheck --config job.yaml
