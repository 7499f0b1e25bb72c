#!/usr/bin/env python3
# ============================================================================
# run_bench.py: builds the top testbench and runs every run
# ============================================================================

import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
THREADS = os.environ.get("BENCH_BUILD_JOBS", "4")


def listed_misses():
    """Bench runs that stand in signoff/pending as known misses, with their reasons."""
    listed = {}
    pending = ROOT / "signoff" / "pending"
    if pending.is_file():
        for line in pending.read_text().splitlines():
            fields = line.split(None, 1)
            if fields and not line.startswith("#") and ":bench:run/" in fields[0]:
                listed[fields[0].split(":bench:run/", 1)[1]] = fields[1] if len(fields) > 1 else ""
    return listed


def patched_sources(files, patch, out):
    """A scratch copy of the design files with one patch applied; rtl/ itself is never touched."""
    scratch = out / "rtl_copy"
    if scratch.exists():
        shutil.rmtree(scratch)
    for name in files:
        target = scratch / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / name, target)
    applied = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(scratch), "-i", str(patch.resolve())],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (out / "patch.log").write_text(applied.stdout)
    if applied.returncode != 0:
        print(applied.stdout)
        raise SystemExit(f"bench: {patch} does not apply")
    return [str(scratch / name) for name in files]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", type=Path, help="unified diff applied to a scratch copy of the design files")
    parser.add_argument("--only", action="append", default=[], help="runs to take, by name (test=NAME)")
    parser.add_argument("--run", action="append", default=[], help="plusargs of a run to take instead of the listed runs")
    parser.add_argument("--expect-fail", action="store_true",
                        help="with --patch: pass only when every selected run fails")
    parser.add_argument("--expect-text", default="",
                        help="with --expect-fail: the text that every failing run must print")
    parser.add_argument("--top", help="testbench top module to build instead of the listed one")
    parser.add_argument("--bench-file", action="append", default=[], help="testbench file added to the listed ones")
    parser.add_argument("--out", type=Path, help="build folder instead of build/bench")
    args = parser.parse_args()

    # signoff/pending lists misses of the listed top only
    listed = {} if args.patch or args.top else listed_misses()
    design = json.loads((ROOT / "designs" / "cmc_top.json").read_text())
    bench = design["bench"]
    top = args.top or bench["top"]
    out = ROOT / (args.out or Path("build") / "bench")
    if args.patch:
        out = out / "patched" / args.patch.stem
    out.mkdir(parents=True, exist_ok=True)

    # Build
    # Macro and kit-cell models, which the sign-off command takes from its [[macro]] entries
    models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "sim").glob("*.sv"))
    design_files = design["files"]
    if args.patch:
        design_files = patched_sources(design_files, args.patch, out)
    files = design_files + models + bench["files"] + [name for name in args.bench_file if name not in bench["files"]]
    command = ["verilator", "--binary", "--timing", "-j", THREADS, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "-Mdir", str(out / "obj"), "-o", "bench"]
    command += [f"+incdir+{ROOT / folder}" for folder in bench.get("inc", []) + design.get("inc", [])]
    command += [name if Path(name).is_absolute() else str(ROOT / name) for name in files]
    # A patched bench runs one or two runs, so it is compiled without optimisation to save build time
    if args.patch:
        command += ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    started = time.time()
    built = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (out / "build.log").write_text(built.stdout)
    if built.returncode != 0:
        print(built.stdout[-4000:])
        print("bench: 0 passed, 1 failed (build)")
        return 1
    print(f"build {time.time() - started:6.1f} s")

    # Runs
    period = design["clocks"][0]["period_ns"]
    passed, failed, known, stale, unexpected = 0, 0, 0, 0, 0
    total = 0.0
    for plusargs in args.run or bench["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        if args.only and name not in args.only:
            continue
        started = time.time()
        try:
            run = subprocess.run([str(out / "obj" / "bench"), *plusargs.split(), f"+period_ns={period}"], cwd=ROOT,
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=120)
            text, code = run.stdout, run.returncode
        except subprocess.TimeoutExpired as expired:
            text, code = (expired.stdout or b"").decode(errors="replace") + "\ntime-out", 1
        seconds = time.time() - started
        total += seconds
        (out / f"{name}.log").write_text(text)
        # Verilator's own report lines at $finish start with '- '
        lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
        ok = code == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in text
        figures = [line for line in lines if line.startswith("FIGURE ")]
        print(f"{'PASS' if ok else 'FAIL'}  {name:32s} {seconds:6.1f} s  {' '.join(figures)}")
        if not ok:
            print("      " + "\n      ".join(lines[-8:]))
        passed += ok
        failed += not ok
        if not ok and args.expect_text and args.expect_text not in text:
            print(f"      fails without printing '{args.expect_text}'")
            unexpected += 1
        if not ok and name in listed:
            print(f"      listed miss: {listed[name]}")
            known += 1
        elif ok and name in listed:
            print("      passes but still stands in signoff/pending: remove the row")
            stale += 1

    print(f"bench: {passed} passed, {failed} failed, runs {total:.1f} s")
    if args.expect_fail:
        if passed == 0 and failed > 0 and not unexpected:
            print(f"bench: {args.patch} is caught")
            return 0
        print(f"bench: {args.patch} is not caught")
        return 1
    if known:
        print(f"{known} of the failures stand in signoff/pending as listed misses")
    return 0 if failed == known and not stale else 1


if __name__ == "__main__":
    sys.exit(main())
