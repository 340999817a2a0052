#!/usr/bin/env bash
# SHA-256 sums of a stage's input files for its key, as sha256sum prints them. A SPEF's *DATE line
# is left out, so that a stage is not redone when only the time of an extraction has changed.
set -uo pipefail

status=0
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "content_sums: $file is missing" >&2
    status=1
    continue
  fi
  case "$file" in
    *.spef)
      sum=$(sed '/^\*DATE /d' "$file" | sha256sum) || status=1
      echo "${sum%% *}  $file"
      ;;
    *)
      sha256sum "$file" || status=1
      ;;
  esac
done
exit $status
