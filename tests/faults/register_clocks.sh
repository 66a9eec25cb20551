#!/bin/bash
# The own checks' count of clocked registers must fail on a clock gate whose
# SE is held at 1 with the kit's Liberty as shipped, and pass on the copy that
# shift mode reads.
set -u
here=$(dirname "$0")/register_clocks

shipped=$(MODE=func sta -no_init -no_splash -exit "$here/check.tcl" 2>&1 | grep "^REGISTER CLOCKS\|^registers")
copy=$(MODE=shift sta -no_init -no_splash -exit "$here/check.tcl" 2>&1 | grep "^REGISTER CLOCKS\|^registers")
echo "shipped Liberty: $shipped"
echo "shift copy: $copy"

if [[ $shipped == *"REGISTER CLOCKS FAIL 1 registers see no clock edge, first u_middle"* && \
      $copy == *"REGISTER CLOCKS PASS"* && $copy == *"registers with a clock edge: 3 of 3"* ]]; then
  echo "REGISTER CLOCKS FAULT PASS"
  exit 0
fi
echo "REGISTER CLOCKS FAULT FAIL"
exit 1
