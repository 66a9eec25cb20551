#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."
out=${FOURSTATE_DIR:-build/fourstate}
mkdir -p "$out"

# The testbench goes first so that its timescale covers the RTL files.
iverilog -g2012 -gsupported-assertions -s cme_fourstate_tb -o "$out/cme_fourstate.vvp" \
  tests/fourstate/cme_fourstate_tb.sv \
  tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/fakeregfile_64x64.sv \
  tb/models/ICGx1_ASAP7_75t_R.sv \
  rtl/common/*.sv rtl/channel/*.sv rtl/top/*.sv \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "FOURSTATE FAIL  compile"; exit 1; }

vvp -n "$out/cme_fourstate.vvp" "$@" | tee "$out/run.log"
grep -q "^FOURSTATE PASS" "$out/run.log"
