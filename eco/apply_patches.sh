#!/usr/bin/env bash
# Usage: eco/apply_patches.sh DIR PATCH...
set -euo pipefail

target=$1
shift
patches=("$@")
sources=(rtl tb model tests/cases)
if [[ ${#patches[@]} -eq 0 ]]; then
  echo "eco: no patch given, so there are no patched sources for $target" >&2
  exit 1
fi

# INPUTS
# The copy is made again only when a source or a patch changes. Both speed
# grades share it and may ask at once, so the caller holds a lock on it.
inputs=$( { find "${sources[@]}" -type f -print0 | sort -z | xargs -0 sha256sum; sha256sum "${patches[@]}"; } | sha256sum)
if [[ -f $target/.inputs && $(cat "$target/.inputs") == "$inputs" ]]; then
  exit 0
fi

# COPY AND PATCH
scratch=$(mktemp -d "$target.new.XXXXXX")
for source in "${sources[@]}"; do
  mkdir -p "$scratch/$(dirname "$source")"
  cp -r "$source" "$scratch/$source"
done
for patch in "${patches[@]}"; do
  echo "eco: applying $patch"
  patch -p1 --batch --forward --no-backup-if-mismatch -d "$scratch" < "$patch"
done
if find "$scratch" -name '*.rej' -o -name '*.orig' | grep -q .; then
  echo "eco: a patch left rejects in $scratch" >&2
  exit 1
fi
echo "$inputs" > "$scratch/.inputs"
rm -rf "$target"
mv "$scratch" "$target"
