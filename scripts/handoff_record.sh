#!/bin/bash
# ============================================================================
# handoff_record.sh: run record of the hand-off folder
# ============================================================================
# Usage: scripts/handoff_record.sh RUN > runs/handoff_runRUN.rst
set -euo pipefail
cd "$(dirname "$0")/.."
run=$1
test -s build/handoff/manifest.sha256
{
sed "s/RUNNO/$run/g" <<'HDR'
.. ===========================================================================
.. handoff_runRUNNO.rst: hand-off views of run RUNNO and their checksums, written by scripts/handoff_record.sh
.. ===========================================================================

==============================
Hand-off views, run RUNNO
==============================

``make handoff-folder`` collected the views below into build/handoff after
each level's views and plain SDCs were written from its final database
(``make slice-views dir-views top-views`` and ``make handoff-sdc``). Each
view carries the SHA-256 of the database it was written from, and the
folder check compared those with the level's 6_final.odb. The three SPEF
names of a level are one extraction. This page is written from
build/handoff (manifest.sha256, sources.sha256 and the file sizes) by::

    scripts/handoff_record.sh RUNNO > runs/handoff_runRUNNO.rst

HDR
echo "The folder was built from commit $(cat build/handoff/commit.txt). The databases it was written from:"
echo
echo "::"
echo
sed 's/^/    /' build/handoff/sources.sha256
echo
echo "The views are given below (SHA-256, first 16 digits)."
echo
printf '%s  %s  %s\n' "================================" "===========" "================"
printf '%-32s  %11s  %s\n' "File" "Bytes" "SHA-256"
printf '%s  %s  %s\n' "================================" "===========" "================"
cd build/handoff
for f in $(awk '{print $2}' manifest.sha256); do
  printf '%-32s  %11s  %s\n' "$f" "$(stat -c %s $f)" "$(grep " $f\$" manifest.sha256 | cut -c1-16)"
done
printf '%s  %s  %s\n' "================================" "===========" "================"
echo
echo "This is not a release. The folder has not been rebuilt from a clean clone,"
echo "so no rebuild has been compared with these checksums."
}
