#!/usr/bin/env bash
# Runs the top testbench's resets test over several seeds at both core periods,
# each in a plain and a line-coverage Verilator build of the same sources, and
# fails unless every run passes and both builds give the same verdict.
#
#   tests/builds/resets_by_build.sh [TREE] [SEED ...]
#
# TREE is a checkout to take rtl/ and tb/ from (default: this one). The build
# flags follow the testbench's sign-off builds: random initial values,
# +verilator+seed+1, and a 1ns/1ps timescale.
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
tree="$(cd "${1:-$root}" && pwd)"
shift || true
seeds=("$@")
[ ${#seeds[@]} -gt 0 ] || seeds=(3 4 5 6 7 8 9 10)
periods=(1.25 1.176)
work="${RESETS_DIR:-$root/build/resets_by_build}"
threads="${NUM_THREADS:-4}"

command -v verilator >/dev/null || { echo "RESETS BY BUILD FAIL: verilator missing"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
work="$(cd "$work" && pwd)"
exec > >(tee "$work/table.txt") 2>&1

# BUILDS
sources=(
  "$tree"/tb/models/*.sv
  "$tree"/rtl/common/*.sv "$tree"/rtl/channel/*.sv "$tree"/rtl/top/*.sv
  "$tree"/tb/cme_bench_pkg.sv "$tree"/tb/cme_bench_group.sv "$tree"/tb/cme_bench_host.sv "$tree"/tb/cme_top_tb.sv
)
build() {
  local name=$1
  shift
  if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --prefix Vbench --top-module cme_top_tb -o bench \
      --x-initial unique --x-assign unique --Mdir "$work/$name" "$@" "${sources[@]}" \
      > "$work/$name.build.log" 2>&1 \
    || ! make -s -C "$work/$name" -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 \
      >> "$work/$name.build.log" 2>&1; then
    echo "RESETS BY BUILD FAIL: the $name build failed, see $work/$name.build.log"
    exit 1
  fi
}
build plain &
build coverage --coverage-line &
wait -n && wait -n || { echo "RESETS BY BUILD FAIL: a build failed"; exit 1; }
[ -x "$work/plain/bench" ] && [ -x "$work/coverage/bench" ] \
  || { echo "RESETS BY BUILD FAIL: a bench binary is missing"; exit 1; }

# RUNS
# A run's verdict is its last BENCH line; the line of reset event 12 and the
# first error show where the builds part.
status=0
printf "%-5s %-6s %-9s %-11s %-9s %s\n" seed period build event_12 verdict first_error
for seed in "${seeds[@]}"; do
  for period in "${periods[@]}"; do
    verdicts=()
    for name in plain coverage; do
      log="$work/$name.seed$seed.$period.log"
      (cd "$tree" && timeout 120 "$work/$name/bench" +verilator+seed+1 \
          +verilator+coverage+file+"$work/$name.seed$seed.$period.dat" \
          +test=resets +seed="$seed" +trace=1 +period_ns="$period" +period_ns="$period") > "$log" 2>&1 || true
      verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1 | cut -d' ' -f2)
      [ -n "$verdict" ] || verdict=NONE
      event=$(grep -m1 ' reset event 12 ' "$log" | cut -d' ' -f1)
      error=$(grep -m1 '^ERROR' "$log" | cut -c7- || true)
      printf "%-5s %-6s %-9s %-11s %-9s %s\n" "$seed" "$period" "$name" "${event:-none}" "$verdict" "${error:--}"
      verdicts+=("$verdict")
      [ "$verdict" = PASS ] || status=1
    done
    if [ "${verdicts[0]}" != "${verdicts[1]}" ]; then
      echo "      builds disagree at seed $seed, $period ns"
      status=1
    fi
  done
done

if [ $status -eq 0 ]; then
  echo "RESETS BY BUILD PASS: ${#seeds[@]} seeds at ${periods[*]} ns, one verdict per seed"
else
  echo "RESETS BY BUILD FAIL"
fi
exit $status
