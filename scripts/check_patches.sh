#!/bin/bash
# Patch dry run on rtl/ and tb/

set -o pipefail
work=$1
shift

# Copy the frozen sources
rm -rf "$work"
mkdir -p "$work"
cp -r rtl tb "$work"/

status=0
for patch in "$@"; do
  echo "patch $patch on a copy of rtl/ and tb/"

  # Count an offset as a failure too, because the frozen files must not move under the patch
  output=$(patch -p1 --dry-run --fuzz=0 -d "$work" -i "$(realpath "$patch")" 2>&1)
  result=$?
  if [ $result -ne 0 ] || grep -Eq 'offset|fuzz|FAILED|malformed|garbage' <<< "$output"; then
    echo "$output"
    echo "PATCH FAIL $patch does not apply cleanly"
    status=1
  else
    echo "PATCH OK $patch, $(grep -c '^+++ ' "$patch") files, $(grep -c '^@@ ' "$patch") hunks"
  fi
done
exit $status
