#!/bin/sh
# Synthesis and placement of the patched RTL in a folder of its own, whose placed DEF stands in for the hand-off.
# Placement is needed for the scan chains: without them the shift mode has functional paths on scan_clk, and
# the crossing check fails on those whether or not the synchronizer is there.
set -e
level=edec
while [ $# -gt 0 ]; do
  case $1 in
    --level) level=$2; shift 2 ;;
    *) echo "lock_sync_build.sh: unknown option $1" >&2; exit 2 ;;
  esac
done

# the fault's placement folder and the level's hand-off folder
if [ "$level" = edec ]; then
  out=build/faults/lock_sync_bypass
  backend=build/backend
else
  out=build/faults/lock_sync_bypass_$level
  backend=build/$level/backend
fi

make --no-print-directory place LEVEL=$level BUILD=$out
# a new file, so that a hand-off DEF shared with the real build stays as it was
rm -f $backend/eco.def
mkdir -p $backend
cp $out/placed.def $backend/eco.def
