#!/usr/bin/env python3
# ============================================================================
# compare_builds.py: two builds of one level, file by file
# ============================================================================
"""Usage: scripts/compare_builds.py RESULTS_A VIEWS_A RESULTS_B VIEWS_B [--files NAME ...]

RESULTS_x is a level's ORFS results folder (.../results/asap7/LEVEL/base)
and VIEWS_x the folder that its -views target wrote. Each database and each
view is compared by the SHA-256 of its content with the time stamps taken
out (the GDS library and cell dates, the SPEF *DATE line and the Liberty
date, as scripts/release_record.py takes them out); an OpenROAD database
carries no time stamp and is compared as it is. The table goes to standard
output. The exit status is 0 only if every file is present in both builds
and equal."""

import argparse
import hashlib
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from release_record import content_digest  # noqa: E402

RESULTS = ["3_place.odb", "4_cts.odb", "5_1_grt.odb", "5_2_route.odb", "5_route.odb", "6_final.odb",
           "6_final.def", "6_final.v", "6_final.spef", "6_final.gds"]


def digest(path):
    if path.suffix == ".odb":
        return hashlib.sha256(path.read_bytes()).hexdigest()
    return content_digest(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results_a", type=Path)
    parser.add_argument("views_a", type=Path)
    parser.add_argument("results_b", type=Path)
    parser.add_argument("views_b", type=Path)
    args = parser.parse_args()

    for folder in (args.results_a, args.views_a, args.results_b, args.views_b):
        if not folder.is_dir():
            print(f"compare_builds: FAIL, no folder {folder}", file=sys.stderr)
            return 1
    views = sorted({p.name for p in args.views_a.iterdir() if p.is_file()} |
                   {p.name for p in args.views_b.iterdir() if p.is_file()})
    if not views:
        print("compare_builds: FAIL, no views in either folder", file=sys.stderr)
        return 1

    rows = []
    for kind, names, folder_a, folder_b in (("result", RESULTS, args.results_a, args.results_b),
                                            ("view", views, args.views_a, args.views_b)):
        for name in names:
            a, b = folder_a / name, folder_b / name
            digest_a = digest(a)[:16] if a.is_file() else "missing"
            digest_b = digest(b)[:16] if b.is_file() else "missing"
            state = "equal" if digest_a == digest_b and digest_a != "missing" else "DIFFERS"
            rows.append((kind, name, digest_a, digest_b, state))

    widths = [max(len(row[i]) for row in rows + [("Kind", "File", "Build A", "Build B", "Result")]) for i in range(5)]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(("Kind", "File", "Build A", "Build B", "Result"), widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)
    differing = [row[1] for row in rows if row[4] != "equal"]
    print()
    if differing:
        print(f"compare_builds: FAIL, {len(differing)} of {len(rows)} files differ or are missing: {', '.join(differing)}")
        return 1
    print(f"compare_builds: PASS, all {len(rows)} files equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
