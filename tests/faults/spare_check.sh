#!/bin/bash
set -u
level=$1
place_db=$2
dir=$3
mkdir -p "$dir"
rm -f "$dir/faults.odb" "$dir/expected.txt"
status=0

# FAULTY COPY
if ! FAULT_IN=$place_db FAULT_OUT=$dir/faults.odb FAULT_LIST=$dir/expected.txt \
    openroad -no_init -no_splash -exit tests/faults/spare_faults.tcl > "$dir/faults.log" 2>&1 \
    || [[ ! -s $dir/faults.odb ]]; then
  tail -20 "$dir/faults.log"
  echo "SPARE CHECK FAULT TEST FAIL the faulty copy of $place_db was not written"
  exit 1
fi

# CHECK ON THE FAULTY COPY
LEVEL=$level PLACE_DB=$place_db DB=$dir/faults.odb flow/checks/run_check.sh "SPARE CHECK" 600 \
  openroad -no_init -no_splash -exit flow/checks/spare_check.tcl > "$dir/check.log" 2>&1
check=$?
cat "$dir/check.log"
if [[ $check -eq 0 ]] || ! tail -n 1 "$dir/check.log" | grep -q '^SPARE CHECK FAIL'; then
  echo "fault test: the check did not fail on the faulty copy"
  status=1
fi
while read -r line; do
  if grep -qF "fault: $line" "$dir/check.log"; then
    echo "fault test: found '$line'"
  else
    echo "fault test: missed '$line'"
    status=1
  fi
done < "$dir/expected.txt"

# MISSING DATABASE
LEVEL=$level PLACE_DB=$place_db DB=$dir/missing.odb flow/checks/run_check.sh "SPARE CHECK" 600 \
  openroad -no_init -no_splash -exit flow/checks/spare_check.tcl > "$dir/missing.log" 2>&1
if [[ $? -eq 0 ]] || ! grep -q '^SPARE CHECK FAIL.*missing' "$dir/missing.log"; then
  echo "fault test: the check did not fail on a missing database"
  status=1
else
  echo "fault test: $(tail -n 1 "$dir/missing.log")"
fi

if [[ $status -eq 0 ]]; then
  echo "SPARE CHECK FAULT TEST PASS"
else
  echo "SPARE CHECK FAULT TEST FAIL"
fi
exit $status
