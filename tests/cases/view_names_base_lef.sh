#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# RELEASE 1.5 ABSTRACT AS THE DERIVATIVE'S
work=build/view_names_bad
mkdir -p "$work"
cp views/nosing_cmb.lef "$work/nosing_cmb_wide.lef"
output=$(${PYTHON:-python3} scripts/view_names.py --cell nosing_cmb_wide "$work/nosing_cmb_wide.lef")
status=$?
echo "$output"
if [ "$status" -ne 1 ] || ! grep -q "^FAIL $work/nosing_cmb_wide.lef: LEF macro nosing_cmb, not nosing_cmb_wide$" <<< "$output"; then
    echo "FAIL view_names.py took release 1.5's abstract as the derivative's (exit $status)"
    exit 1
fi
echo "PASS view_names.py refused release 1.5's abstract as the derivative's"
