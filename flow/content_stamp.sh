#!/bin/bash
# usage: flow/content_stamp.sh STAMP INPUT...
# Writes STAMP with the hash of each INPUT (a file, or NAME=VALUE, a
# setting) and leaves it untouched when they are the same as in the last
# run, so that a make target that depends on STAMP reruns when its inputs'
# content changes and not when only their dates do. A missing or unreadable
# input stops it.
set -euo pipefail

fail() {
  echo "content_stamp.sh: $*" >&2
  rm -f "${pending:-}"
  exit 1
}

[[ $# -ge 2 ]] || fail "usage: $0 STAMP INPUT..."
stamp=$1
shift
pending=$stamp.new
mkdir -p "$(dirname "$stamp")"
{
  for input in "$@"; do
    if [[ $input =~ ^[A-Z_][A-Z0-9_]*= ]]; then
      echo "setting $input"
      continue
    fi
    [[ -f $input && -r $input ]] || fail "missing or unreadable input $input"
    sum=$(sha256sum < "$input") || fail "cannot read input $input"
    echo "${sum%% *}  $input"
  done
} > "$pending"
if [[ -f $stamp ]] && cmp -s "$stamp" "$pending"; then
  rm -f "$pending"
  echo "$(basename "$stamp"): inputs unchanged"
else
  mv -f "$pending" "$stamp"
  echo "$(basename "$stamp"): inputs changed"
fi
