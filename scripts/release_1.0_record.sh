#!/bin/bash
# ============================================================================
# release_1.0_record.sh: arguments that wrote runs/release_1.0.rst
# ============================================================================
# Usage: scripts/release_1.0_record.sh CACHE > runs/release_1.0.rst
# CACHE holds the clean clone (clean/), its logs, and the run-14 build
# (build/handoff) whose views the record compares with.
set -euo pipefail
cd "$(dirname "$0")/.."
cache=$1
python3 scripts/release_record.py --written-by "scripts/release_1.0_record.sh CACHE" --root "$cache/clean" --release 1.0 --previous-folder "$cache/build/handoff" \
  --log "$cache/clean_signoff.log" --log "$cache/clean_handoff.log" --log "$cache/slice_release.log" \
  --log "$cache/dir_release.log" --log "$cache/top_release_first.log" --log "$cache/clean_reports.log" \
  --log "$cache/clean_verify.log" --log "$cache/top_release.log" \
  --command 'make -j4 signoff SIGNOFF_FLAGS="--release --record"' \
  --command 'make handoff' \
  --command 'signoff run signoff/cmc_slice.toml -j 6 --release --out build/signoff/cmc_slice' \
  --command 'signoff run signoff/cmc_dir.toml -j 4 --release --out build/signoff/cmc_dir' \
  --command 'signoff run signoff/cmc_top.toml -j 12 --release --out build/signoff/cmc_top & make reports' \
  --command 'make -o slice-views -o dir-views reset-xcheck scan-shift' \
  --command 'git pull --ff-only' \
  --command 'signoff run signoff/cmc_top.toml -j 14 --release --out build/signoff/cmc_top' \
  --note "The clone was made at commit c6b1588 and built there. The first command built the slice and part of the directory, and then stopped at the slice's sign-off run with SIGNOFF ERROR, because signoff 1.6d refuses --release and --record in one run (mk/signoff.mk now says so). make handoff then brought every level up to date through its flow targets and wrote the views. Each level's sign-off was then run with the release bars by the command that make signoff gives it, the partitions' runs while the top's flow was running, and the reports and the reset and scan simulations by their make targets. The -o options kept the partitions' view targets from writing the views again while the top's sign-off run read them." \
  --note "The top's first release run passed every check but rebuilt, so two of the summary lines in section 3 report a failure, that run's verdict and the SIGNOFF ERROR above. The top's views committed from run 14 differed from the clean build's (577 to 722 Liberty entries, the clk cell_fall arc at FF 131.8 ps built against 271.4 ps committed). The top's placement equals run 14's, and its clock-tree database does not. The clean build's Liberty was committed (95a6bc5), pulled into the clone, and the top's run repeated. Its second run passed." \
  --unchecked "make signoff was not seen to run through in one piece. Its parts ran as listed in section 1, with the flow targets reached through make handoff." \
  --unchecked "runs/signoff.csv keeps run 14's figures, since no run with --record was made on the release. The release runs' record check passed against them, and the four top figures that moved are given in section 2." \
  --unchecked "The partitions' sign-off runs judged commit c6b1588. Every committed file that they hashed equals this commit's copy (section 1)." \
  --unchecked "The bad cases of the project's own checks (make bench-bad, reports-bad, scan-shift-bad, reset-xcheck-bad and the rest) were not run in the clone. make bench-counters, bench-bad-issue_count_bit_11_stuck and bench-bad-done_event_cleared ran in the working build on this commit's testbench." \
  --unchecked "LVS: ASAP7 has no LVS deck, so sign-off traced each level's metal and vias to the cells' pins and extracted no device. The top's run does not look inside the partitions, which their own runs cover." \
  --unchecked "Figures that rest on an SRAM are estimates, since the fakeram views are typical-only abstracts with a 10% derate and empty GDS cells. The sensor has no layout, only its abstract." \
  --unchecked "Top mutant 24 survives in the sign-off command's count, which simulates only the main testbench. The counter preload testbench kills it in make bench-bad-issue_count_bit_11_stuck."
