#!/usr/bin/env python3
# ============================================================================
# release_record.py: release run record from a clean build
# ============================================================================
"""Usage: scripts/release_record.py --root CLONE --log LOG [--log LOG ...]
          --command COMMAND [--command COMMAND ...] [--note TEXT ...] [--unchecked TEXT ...]
          --release NAME
          [--previous-folder FOLDER] [--previous-record RECORD]
          [--previous-root CLONE --previous-name NAME] > runs/release_NAME.rst

CLONE is the clean clone in which the build commands ran. The
record compares its figures and checksums with the ones committed in this
repository (runs/signoff.csv, and the views of RECORD: the newest
runs/handoff_run*.rst unless --previous-record names another record, such as
an earlier release's). With --previous-root, each level's verdict and
figures are also compared with the report.json of that earlier build."""

import argparse
import csv
import hashlib
import json
import re
import subprocess
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ["cmc_slice", "cmc_dir", "cmc_top"]
MODES = ["func", "shift", "capture"]
CORNERS = [("slow", "SS"), ("typical", "TT"), ("fast", "FF")]
SUMMARY = re.compile(r"^(scan-shift \S+: (PASS|FAIL)|reset-xcheck .*: (PASS|FAIL)|report_layout .*passed|"
                     r"report_clock .*passed|report_ir_sensor .*passed|report_interfaces: .*failed|"
                     r"check_sensor_views: .*passed|flat_sta .*passed|SIGNOFF \w+)")


class RecordError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise RecordError(f"missing {path}")
    return path


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def read_csv(path):
    with open(need(path)) as handle:
        return {(row["name"], row["figure"]): row["value"] for row in csv.DictReader(handle)}


def previous_views(record=None):
    if record is None:
        records = sorted(ROOT.glob("runs/handoff_run*.rst"), key=lambda p: int(re.sub(r"\D", "", p.stem)))
        if not records:
            raise RecordError("no runs/handoff_run*.rst to compare with")
        record = records[-1]
    views = {}
    for line in need(record).read_text().splitlines():
        match = re.match(r"^(\S+\.(gds|lef|v|lib|spef|sdc))\s+(\d+)\s+([0-9a-f]{16})(\s.*)?$", line)
        if match:
            views[match.group(1)] = (int(match.group(3)), match.group(4))
    if not views:
        raise RecordError(f"no view rows read in {record}")
    return record.name, views


# Record types whose payload is a time stamp
GDS_DATED = {0x0102, 0x0502}
DATE_LINE = re.compile(rb"^(\*DATE |\s*date\s*:)")


def content_digest(path):
    """SHA-256 of a view with its time stamps taken out: the dates of the
    GDS library and cells, the SPEF *DATE line and the Liberty date."""
    data = path.read_bytes()
    if path.suffix == ".gds":
        out = bytearray()
        offset = 0
        while offset + 4 <= len(data):
            length = int.from_bytes(data[offset:offset + 2], "big")
            kind = int.from_bytes(data[offset + 2:offset + 4], "big")
            if length < 4:
                out += data[offset:]
                break
            record = data[offset:offset + length]
            if kind in GDS_DATED:
                record = record[:4] + bytes(length - 4)
            out += record
            offset += length
        data = bytes(out)
    else:
        data = b"\n".join(line for line in data.split(b"\n") if not DATE_LINE.match(line))
    return hashlib.sha256(data).hexdigest()


def ps(value_ns):
    return f"{float(value_ns) * 1000:+.1f} ps"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--log", type=Path, action="append", required=True, help="log of a build command")
    parser.add_argument("--command", action="append", required=True, help="a build command, in the order run")
    parser.add_argument("--written-by", default="scripts/release_record.py --root CLONE --log LOG ... --command COMMAND ...",
                        help="the command line to name as this page's writer")
    parser.add_argument("--note", action="append", default=[], help="a paragraph on how the build went")
    parser.add_argument("--unchecked", action="append", default=[], help="an item that the release did not check, with why")
    parser.add_argument("--release", required=True)
    parser.add_argument("--previous-folder", type=Path,
                        help="the earlier hand-off folder, to compare views that differ with their time stamps taken out")
    parser.add_argument("--previous-record", type=Path,
                        help="the record whose view table the views are compared with (default: newest runs/handoff_run*.rst)")
    parser.add_argument("--previous-root", type=Path,
                        help="the earlier release's clean clone, whose report.json verdicts and figures are compared")
    parser.add_argument("--previous-name", help="the earlier release's name, for --previous-root")
    args = parser.parse_args()
    clone = args.root.resolve()

    commit = subprocess.run(["git", "-C", str(clone), "rev-parse", "HEAD"], capture_output=True, text=True,
                            check=True).stdout.strip()
    dirty = subprocess.run(["git", "-C", str(clone), "status", "--short", "--untracked-files=no"],
                           capture_output=True, text=True, check=True).stdout.strip()

    # Verdicts
    reports = {}
    verdict_rows = []
    for level in LEVELS:
        report = json.loads(need(clone / "build" / "signoff" / level / "report.json").read_text())
        reports[level] = report
        states = [check["status"] for check in report["checks"].values()]
        failed = [name for name, check in report["checks"].items() if check["status"] not in ("pass", "n/a")]
        verdict_rows.append([level, report["verdict"], "yes" if report["release"] else "no",
                             states.count("pass"), states.count("n/a"), ", ".join(failed) or "none",
                             report["version"]])

    # Committed inputs that sign-off hashed, against this checkout
    head = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "HEAD"], capture_output=True, text=True,
                          check=True).stdout.strip()
    since = subprocess.run(["git", "-C", str(ROOT), "diff", "--name-only", commit, head], capture_output=True,
                           text=True, check=True).stdout.split()
    input_count = 0
    input_changes = []
    for level in LEVELS:
        for path, digest in reports[level]["inputs"].items():
            if path.startswith("build/"):
                continue
            input_count += 1
            local = ROOT / path
            if not local.is_file() or hashlib.sha256(local.read_bytes()).hexdigest() != digest:
                input_changes.append(f"{level}: {path}")

    # Figures against the committed run record
    committed_csv = read_csv(ROOT / "runs" / "signoff.csv")
    changed = []
    for (level, figure), value in sorted(committed_csv.items()):
        built = reports[level]["figures"].get(figure) if level in reports else None
        if built is None:
            changed.append([level, figure, value, "absent"])
            continue
        if abs(float(built) - float(value)) > 1e-5 * max(1.0, abs(float(value))):
            changed.append([level, figure, value, f"{float(built):.6g}"])

    figure_rows = []
    for level in LEVELS:
        figures = reports[level]["figures"]
        figure_rows.append([level, ps(figures["setup_slack_func_SS_ns"]), ps(figures["hold_slack_func_FF_ns"]),
                            f"{figures['utilisation_pct']:.1f}%", f"{figures['ir_drop_pct']:.2f}%",
                            f"{figures['power_mw']:.1f}", figures["drc_violations"], figures["placed_cells"],
                            f"{figures['mutants_percent']:.1f}% / {figures['control_mutants_percent']:.1f}%"])

    # Verdicts and figures against an earlier release's build
    previous_rows = []
    previous_changes = []
    if args.previous_root:
        if not args.previous_name:
            raise RecordError("--previous-root needs --previous-name")
        for level in LEVELS:
            before = json.loads(need(args.previous_root / "build" / "signoff" / level / "report.json").read_text())
            previous_rows.append([level, before["verdict"], reports[level]["verdict"]])
            now = reports[level]["figures"]
            for figure, value in sorted(before["figures"].items()):
                if figure not in now:
                    previous_changes.append([level, figure, f"{value:.6g}" if isinstance(value, float) else str(value), "absent"])
                elif now[figure] != value and not (isinstance(value, (int, float)) and isinstance(now[figure], (int, float))
                                                   and abs(now[figure] - value) <= 1e-9 * max(1.0, abs(value))):
                    previous_changes.append([level, figure, str(value), str(now[figure])])
            for figure in sorted(set(now) - set(before["figures"])):
                previous_changes.append([level, figure, "absent", str(now[figure])])

    # Own scripts and reports
    summary_lines = []
    for log in args.log:
        summary_lines += [line.rstrip() for line in need(log).read_text(errors="replace").splitlines()
                          if SUMMARY.match(line)]
    failures = [line for line in summary_lines if re.search(r": FAIL|[1-9]\d* failed|SIGNOFF (FAIL|ERROR|OPEN)", line)]

    # Flat timing
    flat_rows = []
    for corner, label in CORNERS:
        for mode in MODES:
            text = need(clone / "build" / "reports" / "flat" / f"flat_{mode}_{corner}.log").read_text()
            found = {}
            for key in ("setup_wns", "hold_wns", "setup_tns"):
                match = re.search(rf"^(PASS|FAIL) {key}_{mode}_{corner}_ps (\S+)", text, re.M)
                if not match:
                    raise RecordError(f"no {key} line in flat_{mode}_{corner}.log")
                found[key] = (match.group(1), float(match.group(2)))
            flat_rows.append([mode, label, f"{found['setup_wns'][1]:+.1f} ps", f"{found['hold_wns'][1]:+.1f} ps",
                              f"{found['setup_tns'][1]:.1f} ps",
                              "PASS" if all(state == "PASS" for state, _ in found.values()) else "FAIL"])

    # Worst setup endpoints in func mode
    path_lines = {}
    for corner, label in CORNERS:
        text = need(clone / "build" / "reports" / "flat" / f"flat_func_{corner}.log").read_text()
        lines = [line for line in text.splitlines() if line.startswith("PATH ")]
        if len(lines) < 2:
            raise RecordError(f"no PATH lines in flat_func_{corner}.log")
        path_lines[label] = lines[:6]

    # Views
    handoff = clone / "build" / "handoff"
    manifest = [line.split() for line in need(handoff / "manifest.sha256").read_text().splitlines() if line.strip()]
    previous_name, previous = previous_views(args.previous_record)
    view_rows = []
    differing = []
    dated = []
    for digest, name in manifest:
        size = (handoff / name).stat().st_size
        before = previous.get(name)
        if before is None:
            status = "new"
        elif before == (size, digest[:16]):
            status = "equal"
        elif args.previous_folder and (args.previous_folder / name).is_file() and \
                hashlib.sha256((args.previous_folder / name).read_bytes()).hexdigest()[:16] == before[1] and \
                content_digest(args.previous_folder / name) == content_digest(handoff / name):
            status = "equal but dates"
            dated.append(name)
        else:
            status = "differs"
        if status not in ("equal", "equal but dates"):
            differing.append(name)
        view_rows.append([name, size, digest[:16], status])
    distinct = {row[2]: row[1] for row in view_rows}
    total_mb = sum(distinct.values()) / 1e6
    missing = sorted(set(previous) - {name for _, name in manifest})

    # Record
    out = sys.stdout
    name = args.release
    out.write(f""".. ===========================================================================
.. release_{name}.rst: release {name} record, written by scripts/release_record.py
.. ===========================================================================

==============================
Release {name}
==============================

1 Build
=======

Release {name} is the design at commit {commit[:12]}, built from a clean clone
(an empty build folder) with the commands below, run in the clone in this
order. Commands on one line with ``&`` ran side by side.

::

{"".join("    " + command + chr(10) for command in args.command)}
{"".join(textwrap.fill(note, 76, break_on_hyphens=False) + chr(10) + chr(10) for note in args.note)}The clone's tracked files {"were unchanged after the build." if not dirty else "had these changes after the build: " + ", ".join(line.split()[-1] for line in dirty.splitlines()) + "."} This page was
written from the clone's build folder by::

    {args.written_by}

{"This page was written in a checkout at commit " + head[:12] + ", which changes these files since the build: " + ", ".join(since) + "." if since else "This page was written in a checkout at the built commit itself."}
Of the {input_count} committed files that the three sign-off runs read and hashed
(report.json, inputs), {"none differs from this commit's copy" if not input_changes else str(len(input_changes)) + " differ from this commit's copy: " + ", ".join(input_changes)}.

2 Verdicts
==========

Each level's sign-off run is given below, from its report.json.

""")
    out.write(table(["Level", "Verdict", "Release bars", "Passed", "N/A", "Failed", "signoff"], verdict_rows) + "\n\n")
    out.write("The main figures of those runs are given below (setup at SS and hold at FF in\n"
              "func mode, utilization, IR drop, power in mW, DRC count, placed cells, and\n"
              "mutants caught over all modules and in control logic).\n\n")
    out.write(table(["Level", "Setup SS", "Hold FF", "Util.", "IR", "Power", "DRC", "Cells", "Mutants"],
                    figure_rows) + "\n\n")
    if args.previous_root:
        count = sum(len(json.loads((args.previous_root / "build" / "signoff" / level / "report.json").read_text())["figures"])
                    for level in LEVELS)
        out.write(f"Each level's verdict in release {args.previous_name}'s build and in this one is given below.\n\n")
        out.write(table(["Level", f"Release {args.previous_name}", f"Release {name}"], previous_rows) + "\n\n")
        if previous_changes:
            out.write(f"Of the {count} figures in release {args.previous_name}'s report.json files, those that differ\n"
                      "in this release's are given below.\n\n")
            out.write(table(["Level", "Figure", f"Release {args.previous_name}", f"Release {name}"],
                            previous_changes) + "\n\n")
        else:
            out.write(f"Each of the {count} figures in release {args.previous_name}'s report.json files equals its\n"
                      "value in this release's.\n\n")
    if changed:
        out.write(f"Of the {len(committed_csv)} figures in the committed runs/signoff.csv, those whose\n"
                  "value in the release runs' report.json differs are given below.\n\n")
        out.write(table(["Level", "Figure", "Committed", "Release"], changed) + "\n\n")
    else:
        out.write(f"Each of the {len(committed_csv)} figures in the committed runs/signoff.csv equals its value\n"
                  "in the release runs' report.json.\n\n")

    out.write("""3 Project scripts and reports
=============================

The summary lines of the reset and scan simulations, the reports and the
verdicts are given below, as the build commands printed them.

::

""")
    out.write("".join(f"    {line}\n" for line in summary_lines) + "\n")
    if failures:
        out.write(f"{len(failures)} of these lines report a failure.\n\n")
    else:
        out.write("None of these lines reports a failure.\n\n")

    out.write("""4 Flat timing
=============

``make flat-sta`` timed the assembly flat from the 6_final netlists and
SPEF of every level, one session for each mode and corner. The summaries
are given below.

""")
    out.write(table(["Mode", "Corner", "Setup WNS", "Hold WNS", "Setup TNS", "Result"], flat_rows) + "\n\n")

    out.write("The five worst setup endpoints in func mode at each corner are given below,\n"
              "from the PATH lines of build/reports/flat/flat_func_CORNER.log.\n\n")
    for label, lines in path_lines.items():
        out.write(f"{label}::\n\n" + "".join(f"    {line.rstrip()}\n" for line in lines) + "\n")

    out.write(f"""5 Views
=======

build/handoff holds {len(view_rows)} files ({total_mb:.1f} MB of distinct content, since the three
SPEF names of a level are one extraction). Each is compared below with
{previous_name} by size and the first 16 digits of its SHA-256.

""")
    out.write(table(["File", "Bytes", "SHA-256", "Against " + previous_name.removesuffix(".rst")], view_rows) + "\n\n")
    if dated:
        out.write(f"{len(dated)} views differ from {previous_name} only in their time stamps: their SHA-256\n"
                  "is equal once the GDS library and cell dates, the SPEF ``*DATE`` line and the\n"
                  "Liberty date are taken out of both copies (``--previous-folder``, the earlier\n"
                  "folder whose files still carry the recorded checksums).\n\n")
    if differing or missing:
        out.write(f"{len(differing)} files differ or are new, and {len(missing)} of the earlier record are "
                  "missing" + (f" ({', '.join(missing)})" if missing else "") + ".\n")
    else:
        out.write(f"Every view equals {previous_name}.\n")

    # What was left out
    na_rows = [[level, name, check.get("text") or "; ".join(check.get("notes", [])) or "not applicable"]
               for level in LEVELS for name, check in reports[level]["checks"].items() if check["status"] == "n/a"]
    out.write("""
6 Not checked
=============

The checks that the sign-off runs found not applicable are given below.

""")
    out.write(table(["Level", "Check", "Reason"], [[l, n, r[:70]] for l, n, r in na_rows]) + "\n\n")
    if args.unchecked:
        out.write("The release did not check the following either.\n\n")
        for number, item in enumerate(args.unchecked, 1):
            out.write(textwrap.fill(item, 76, initial_indent=f"{number}. ", subsequent_indent="   ", break_on_hyphens=False) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RecordError, KeyError, subprocess.CalledProcessError) as error:
        print(f"release_record: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
