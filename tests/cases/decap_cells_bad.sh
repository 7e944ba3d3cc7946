#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# MISSING CELL
work=build/decap_cells_bad
mkdir -p "$work"
output=$(python3 scripts/decap_cells.py DECAPx3 --vt R --corners TT --build "$work" \
    --tsv "$work/decap_cells.tsv" --rst "$work/decap_cells.rst")
status=$?
echo "$output"
if [ "$status" -ne 1 ] || ! grep -q "^FAIL cell DECAPx3_ASAP7_75t_R not found" <<< "$output"; then
    echo "FAIL decap_cells.py took a missing cell (exit $status)"
    exit 1
fi
echo "PASS decap_cells.py refused the missing cell DECAPx3"
