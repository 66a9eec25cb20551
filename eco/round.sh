#!/usr/bin/env bash
# Repair, route and check of the ECO's cells, from place.odb to routed.odb.
set -euo pipefail

# openroad_run NAME SCRIPT [VARIABLE=VALUE ...]
openroad_run() {
  local name=$1
  local script=$2
  echo "$name: $DESIGN"
  flow/scripts/stage.sh --runtime "$name" "$LEVEL_DIR/reports/runtime.txt" "${@:3}" ${OPENROAD:-openroad} \
    -no_init -exit "$script" > "$LEVEL_DIR/logs/$name.log" 2>&1 || { tail -30 "$LEVEL_DIR/logs/$name.log"; exit 1; }
}

# REPAIR BEFORE THE FIRST ROUTE
# Function first, then hold in shift mode, where the ports of ECO_PORT_HOLD
# get their hold targets, which every later shift-mode check keeps.
openroad_run repair eco/repair.tcl ECO_INPUT=place ECO_OUTPUT=repair_func ECO_SPEF="$START_DIR/final.spef"
targets=$LEVEL_DIR/port_hold_targets.txt
rm -f "$targets"
openroad_run repair_shift eco/repair.tcl ECO_MODE=shift ECO_INPUT=repair_func ECO_OUTPUT=repair \
  ECO_SPEF="$START_DIR/final.spef" ECO_PORT_HOLD="$ECO_PORT_HOLD" ECO_PORT_HOLD_MARGIN="$ECO_PORT_HOLD_MARGIN" \
  ECO_PORT_HOLD_TARGETS="$targets"

# ROUTE AND CHECK
# Each route is extracted in a session of its own and checked in both modes.
# A repair there sends the round through route and antenna repair again.
input=repair
reference=
for pass in 1 2 3 4 5; do
  openroad_run route_$pass eco/route.tcl ECO_INPUT=$input ECO_OUTPUT=route_$pass ECO_REFERENCE=$reference
  openroad_run extract_$pass flow/scripts/eco_extract.tcl ECO_INPUT=route_$pass
  openroad_run check_${pass}_func eco/repair.tcl ECO_INPUT=route_$pass ECO_OUTPUT=check_${pass}_func \
    ECO_SPEF="$LEVEL_DIR/route_$pass.spef"
  openroad_run check_${pass}_shift eco/repair.tcl ECO_MODE=shift ECO_INPUT=check_${pass}_func \
    ECO_OUTPUT=check_${pass}_shift ECO_SPEF="$LEVEL_DIR/route_$pass.spef" ECO_PORT_HOLD_TARGETS="$targets"
  if [[ ! -s $LEVEL_DIR/check_${pass}_func_changes.txt && ! -s $LEVEL_DIR/check_${pass}_shift_changes.txt ]]; then
    cp "$LEVEL_DIR/route_$pass.odb" "$LEVEL_DIR/routed.odb"
    echo "eco: timing met after route $pass"
    exit 0
  fi
  input=check_${pass}_shift
  reference=route_${pass}_cells.txt
done
echo "eco: timing still repaired after route 5" >&2
exit 1
