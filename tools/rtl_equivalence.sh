#!/bin/bash
# Usage: tools/rtl_equivalence.sh FILE_LIST COMMIT WORK [PATCH]
set -euo pipefail
file_list=$1
commit=$2
patch_file=${4:+$(readlink -f "$4")}
top=nosing_cmb

mkdir -p "$3"
work=$(readlink -f "$3")
rm -rf "$work/release" "$work/current" "$work/forward" "$work/reverse"
mkdir -p "$work/release" "$work/current" "$work/forward/inputs" "$work/reverse/inputs"

# RELEASE SOURCES
if ! git rev-parse --quiet --verify "$commit^{commit}" > /dev/null; then
    echo "FAIL commit $commit is not in this clone, so the release sources cannot be read"
    exit 1
fi
git archive "$commit" rtl | tar -x -C "$work/release"

# CURRENT SOURCES
list_sources() {
    sed -e 's@//.*@@' -e 's@#.*@@' "$1" | grep -v '^ *[-+]' | xargs
}
list_defines() {
    sed -e 's@//.*@@' -e 's@#.*@@' "$1" | grep -o '+define+[^ ]*' | sed 's/^+define+//; s/+/ /g' \
        | xargs -r -n 1 printf -- '-D %s '
}
cp --parents $(list_sources "$file_list") "$work/current"
cp "$file_list" "$work/current/files.f"
if [ -n "$patch_file" ]; then
    patch -s -p1 -d "$work/current" < "$patch_file"
fi

# LIBRARIES
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in RVT LVT SLVT; do
    for library in INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                   AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
        libraries+=("$nldm/asap7sc7p5t_$library")
    done
done
macros=(fakeram_256x64 fakeram7_256x32 fakeregfile_32x46)
if [ "${PAYLOAD_MACRO:-fakeram_256x64}" != fakeram_256x64 ]; then
    macros+=("$PAYLOAD_MACRO")
fi
for macro in "${macros[@]}"; do
    libraries+=("$nldm/$macro.lib")
done
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done

# REFERENCES AND GATES
# eqcheck reads word-level cells on the golden side alone, so each side is also written as
# generic gates straight after bit blasting, before any optimisation, to serve as the candidate.
# Both directions are proved, so that neither side only refines the other.
elaborate() {
    local side=$1 list=$2 reference=$3 gates=$4
    (
        cd "$work/$side"
        gatesyn ref --top $top "${library_options[@]}" --threads 4 \
            --findings "$reference.findings" -o "$reference" $(list_defines "$list") $(list_sources "$list")
        gatesyn --top $top "${library_options[@]}" --threads 4 --registers keep \
            --dump "blast=$gates" --stop-after blast \
            $(list_defines "$list") $(list_sources "$list")
    )
}
elaborate release rtl/files.f "$work/forward/inputs/golden.v" "$work/reverse/inputs/candidate.gates.v"
elaborate current files.f "$work/reverse/inputs/golden.v" "$work/forward/inputs/candidate.gates.v"

# JOBS
# The ports are the same on both sides, so no output is left out and no input is held.
library_list=$(printf "'%s', " "${libraries[@]}")
for direction in forward reverse; do
    cat > "$work/$direction/job.yaml" <<EOF
input_paths:
  - ['inputs/golden.v', 'inputs/golden.v.boxes']
  - ['inputs/candidate.gates.v', 'inputs/golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
fine_cells: both
clock: ['core_clk', 'lnk_clk', 'crx_clk']
control_rule: off
budget_wall_s: 600
threads: 4
report_json: report.json
log_file: eqcheck.log
EOF
done

# PROOFS
# The forward job takes the release as golden, the reverse job the current sources.
for direction in forward reverse; do
    status=0
    (cd "$work/$direction" && eqcheck --config job.yaml) || status=$?
    python3 - "$work/$direction/report.json" "$direction" <<'EOF' || true
import json, sys
report = json.load(open(sys.argv[1]))
counted = report.get("counted", {})
comparison = report.get("comparison", {})
print(f"{sys.argv[2]}: {report['verdict']}, {comparison.get('compare_points_compared')} points compared "
      f"({counted.get('outputs_compared')} output bits, {counted.get('box_pins_compared')} macro pins)")
for difference in comparison.get("differences", [])[:4]:
    print(f"{sys.argv[2]}: differs at {difference['golden']}")
EOF
    if [ $status -ne 0 ]; then
        echo "FAIL the $direction check ended with exit $status"
        exit $status
    fi
done
echo "PASS the sources of $file_list equal those of $commit"
