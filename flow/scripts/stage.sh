#!/usr/bin/env bash
# flow/scripts/stage.sh [--runtime NAME FILE] [NAME=VALUE ...] TOOL [ARGUMENT ...]
#
# Every tool stage runs here in a mount namespace of its own, from
# STAGE_ROOT, with the environment made of STAGE_VARS and the NAME=VALUE
# arguments only, so that neither the checkout's path nor make's environment
# reaches the tool. Note that the partition's placement still comes out one
# of two ways from run to run (run record Stage environment, section
# Placement).
set -euo pipefail

root=${STAGE_ROOT:-/var/cache/cme-root}

# INSIDE THE NAMESPACE
# The checkout's entries are mounted one by one on a tmpfs at the fixed root,
# and build/ at the folder that it resolves to, so that neither the
# checkout's path nor that of a linked build folder reaches the tool.
if [[ ${1:-} == --inside ]]; then
  checkout=$2
  shift 2
  mount -t tmpfs -o size=1m,mode=0755 stage-root "$root"
  for entry in "$checkout"/* "$checkout"/.[!.]*; do
    [[ -e $entry ]] || continue
    target=$(realpath "$entry")
    if [[ -d $target ]]; then
      mkdir "$root/${entry##*/}"
    else
      touch "$root/${entry##*/}"
    fi
    mount --bind "$target" "$root/${entry##*/}"
  done
  cd "$root"
  exec "$@"
fi

# FIXED ENVIRONMENT
vars=${STAGE_VARS:?STAGE_VARS is not set}
path=${STAGE_PATH:-/usr/local/bin:/usr/bin:/bin}
name=
record=
if [[ ${1:-} == --runtime ]]; then
  name=$2
  record=$3
  shift 3
fi
environment=(PATH="$path" HOME=/tmp TMPDIR=/tmp LANG=C LC_ALL=C TZ=UTC)
for variable in $vars; do
  [[ -v $variable ]] && environment+=("$variable=${!variable}")
done
while [[ $# -gt 0 && $1 == [A-Za-z_]*=* ]]; do
  environment+=("$1")
  shift
done
[[ $# -gt 0 ]] || { echo "stage.sh: no command" >&2; exit 2; }
[[ -d $root ]] || mkdir -p "$root"

# RUN
usage=$(mktemp)
trap 'rm -f "$usage"' EXIT
status=0
unshare --mount --propagation private "$0" --inside "$PWD" \
  /usr/bin/time -f '%e %M' -o "$usage" env -i "${environment[@]}" "$@" || status=$?

# RUN TIME AND PEAK MEMORY
# GNU time writes its figures on the last line, after any note of a failure.
if [[ -n $record && $status -eq 0 ]]; then
  read -r seconds kilobytes < <(tail -n 1 "$usage") || true
  if [[ ! ${seconds:-} =~ ^[0-9]+\.[0-9]+$ || ! ${kilobytes:-} =~ ^[0-9]+$ ]]; then
    echo "stage.sh: no run time and peak memory from /usr/bin/time in: $(tail -n 1 "$usage")" >&2
    exit 1
  fi
  echo "$name ${seconds%.*} s $(( kilobytes / 1024 )) MB" >> "$record"
fi
exit $status
