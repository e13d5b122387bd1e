#!/bin/sh
# ============================================================================
# stage_hash.sh : fingerprint of one flow stage's inputs
# ============================================================================
# Usage: stage_hash.sh OUT CONFIG SECTION FILE...
# The fingerprint covers the design and SECTION parts of CONFIG, STAGE_SETTINGS
# and the content of every FILE. OUT is rewritten only when it changes, so make
# reruns a stage only when the content of its inputs changed.
set -eu
out=$1
config=$2
section=$3
shift 3

for file in "$config" "$@"; do
  test -f "$file" || { echo "stage_hash.sh: missing input $file" >&2; exit 1; }
done

new=$(
  {
    printf '%s\n' "${STAGE_SETTINGS:-}"
    awk -v want="$section" '/^# ---- /{keep = index($0, "design") || index($0, want)} keep' "$config"
    for file in "$@"; do
      printf '%s\n' "${file#"$PROJECT"/}"
      cat "$file"
    done
  } | sha256sum | cut -d' ' -f1
)

mkdir -p "$(dirname "$out")"
if [ ! -f "$out" ] || [ "$(cat "$out")" != "$new" ]; then
  echo "$new" > "$out"
  echo "$(basename "$out" .hash): inputs changed"
fi
