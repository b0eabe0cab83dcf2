#!/usr/bin/env bash
# ============================================================================
# hash_inputs.sh  Content stamp of a stage's inputs and settings
# ============================================================================
#
# Usage: hash_inputs.sh STAMP FILE... [-- SETTING...]
#
# The stamp lists the sha256 of every input file and each setting as given.
# It is rewritten only when that list changes, so a stage that depends on it
# reruns on a change of content, never on a change of date alone.

set -euo pipefail

stamp=$1
shift

files=()
while (($#)) && [[ $1 != -- ]]; do
    files+=("$1")
    shift
done
(($#)) && shift

for file in "${files[@]}"; do
    [[ -f $file ]] || { echo "hash_inputs.sh: missing input $file" >&2; exit 1; }
done

mkdir -p "$(dirname "$stamp")"
fresh=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$fresh"' EXIT

{
    ((${#files[@]})) && sha256sum -- "${files[@]}"
    for setting in "$@"; do
        printf 'setting %s\n' "$setting"
    done
} >"$fresh"

if ! cmp -s "$fresh" "$stamp"; then
    mv "$fresh" "$stamp"
fi
