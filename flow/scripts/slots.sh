#!/usr/bin/env bash
# flow/scripts/slots.sh WEIGHT COMMAND [ARGUMENT ...]
set -euo pipefail

weight=$1
shift
count=${SLOT_COUNT:?SLOT_COUNT is not set}
folder=${SLOT_DIR:?SLOT_DIR is not set}
if ! [[ $weight =~ ^[0-9]+$ ]] || (( weight < 1 || weight > count )); then
  echo "slots.sh: weight '$weight' is not between 1 and $count" >&2
  exit 2
fi
mkdir -p "$folder"

# GATE
# Slots are collected under one gate lock, so that two stages never hold a
# part of their slots each while they wait for the rest. A stage that holds
# its slots waits for nothing, so the gate's holder always gets them in the
# end.
exec {gate}>>"$folder/gate"
flock "$gate"

# SLOTS
# Each slot is a lock file held until the command exits. The command inherits
# the open files, and the kernel drops the locks when it ends, however it ends.
held=0
reported=
while (( held < weight )); do
  for (( slot = 0; slot < count && held < weight; slot++ )); do
    [[ -n ${taken[$slot]:-} ]] && continue
    exec {fd}>>"$folder/slot.$slot"
    if flock -n "$fd"; then
      taken[$slot]=$fd
      held=$(( held + 1 ))
    else
      exec {fd}>&-
    fi
  done
  if (( held < weight )); then
    [[ -n $reported ]] || echo "slots: waiting for $weight of $count slots: $*" >&2
    reported=yes
    sleep 10
  fi
done
exec {gate}>&-

exec "$@"
