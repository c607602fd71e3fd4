#!/bin/sh
# The hand-off listing must refuse a folder that still holds the single-mode
# constraints of an older hand-off and lacks the views.
set -eu
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

mkdir -p "$work/handoff/sdc"
cp constraints/gsd_top.sdc "$work/handoff/sdc/gsd_top.sdc"
if python3 scripts/handoff_manifest.py "$work/handoff" >"$work/manifest.log" 2>&1; then
    echo "handoff_manifest listed a hand-off with a stray SDC file"
    exit 1
fi
for line in 'sdc/gsd_top.sdc is not a hand-off view' 'missing sdc/gsd_top_125mhz_shift.sdc' 'FAIL, 42 missing and 1 unknown files'; do
    if ! grep -q "$line" "$work/manifest.log"; then
        cat "$work/manifest.log"
        echo "handoff_manifest: no line '$line'"
        exit 1
    fi
done
if [ -e "$work/handoff/MANIFEST.rst" ]; then
    echo "handoff_manifest wrote a listing of a refused hand-off"
    exit 1
fi
echo "handoff_manifest refuses a stray sdc/gsd_top.sdc and 42 missing views"
