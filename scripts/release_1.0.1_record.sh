#!/bin/bash
# ============================================================================
# release_1.0.1_record.sh: arguments that wrote runs/release_1.0.1.rst
# ============================================================================
# Usage: scripts/release_1.0.1_record.sh CACHE > runs/release_1.0.1.rst
# CACHE holds the fresh clone of release 1.0.1 (rel101/) and its logs, and
# release 1.0's clean clone (clean/), whose report.json files and hand-off
# folder the record compares with.
set -euo pipefail
cd "$(dirname "$0")/.."
cache=$1
python3 scripts/release_record.py --written-by "scripts/release_1.0.1_record.sh CACHE" --root "$cache/rel101" --release 1.0.1 \
  --previous-record runs/release_1.0.rst --previous-folder "$cache/clean/build/handoff" \
  --previous-root "$cache/clean" --previous-name 1.0 \
  --log "$cache/rel101_signoff.log" --log "$cache/rel101_handoff.log" \
  --log "$cache/rel101_signoff_2.log" --log "$cache/rel101_handoff_2.log" \
  --command 'make -j4 signoff SIGNOFF_FLAGS=--release' \
  --command 'make handoff' \
  --command 'git pull --ff-only' \
  --command 'make -j4 signoff SIGNOFF_FLAGS=--release' \
  --command 'make handoff' \
  --note "The clone was made at commit 3b19f0a into an empty folder, with the specification's locked limits beside it. The first make signoff built every level to GDS and signed off the slice and the directory with the release bars. The top's run failed rebuilt alone: the flow of this commit builds another top than release 1.0's, whose Liberty views were still the committed ones, so the three Liberty files differed from the built ones (657 to 822 entries, the clk cell_fall arc at FF 131.8 ps committed against 271.6 ps built). make stopped there, before the reset and scan simulations and the reports, and make handoff then wrote every level's views and the hand-off folder." \
  --note "The top's Liberty views had been committed in a4d759f from fx_1, a build of the same flow from an empty work folder in the working checkout, which equals the clone's top in 4_cts.odb, 6_final.odb, the netlist, the SPEF, the GDS and every view (runs/top_repeat.rst section 7). The pull brought commit 0b8199d, whose changes since 3b19f0a are the top's three Liberty views, the top's rows of runs/signoff.csv, the README, the datasheet and run records, and no flow input. The second make signoff rebuilt no flow stage (each stage of every level had nothing to be done, and each final stage was up to date), wrote every level's views again with equal content, and ended SIGNOFF PASS at every level, with the reset and scan simulations and every report after it. make handoff then wrote the hand-off folder again, so that its commit.txt names the pulled commit, and section 5 compares that folder." \
  --note "Section 3 gives the summary lines of all four logs, so the first make's SIGNOFF FAIL of the top stands there among them." \
  --unchecked "The bad cases of the project's own checks were not run in the clone. make bench-bad, check-sensor-views-bad and reset-xcheck-bad ran in the working checkout at commit 5646b4e, and make reports-bad there on fx_1 at 0b8199d, and each caught its planted faults. scan-shift-bad, check-plain-sdc-bad, eco-checks-bad and eco-markers-bad were not run on this release's build." \
  --unchecked "LVS: ASAP7 has no LVS deck, so sign-off traced each level's metal and vias to the cells' pins and extracted no device. The top's run does not look inside the partitions, which their own runs cover." \
  --unchecked "Figures that rest on an SRAM are estimates, since the fakeram views are typical-only abstracts with a 10% derate and empty GDS cells. The sensor has no layout, only its abstract." \
  --unchecked "Top mutant 24 survives in the sign-off command's count, which simulates only the main testbench. The counter preload testbench kills it in make bench-bad-issue_count_bit_11_stuck."
