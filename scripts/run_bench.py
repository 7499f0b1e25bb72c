#!/usr/bin/env python3
# ============================================================================
# run_bench.py: builds the top testbench and runs every run
# ============================================================================

import json
import os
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


def main():
    listed = listed_misses()
    design = json.loads((ROOT / "designs" / "cmc_top.json").read_text())
    bench = design["bench"]
    out = ROOT / "build" / "bench"
    out.mkdir(parents=True, exist_ok=True)

    # Build
    # Macro and kit-cell models, which the sign-off command takes from its [[macro]] entries
    models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "sim").glob("*.sv"))
    files = design["files"] + models + bench["files"]
    command = ["verilator", "--binary", "--timing", "-j", THREADS, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "-Mdir", str(out / "obj"), "-o", "bench"]
    command += [f"+incdir+{ROOT / folder}" for folder in bench.get("inc", []) + design.get("inc", [])]
    command += [str(ROOT / name) for name in files]
    built = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (out / "build.log").write_text(built.stdout)
    if built.returncode != 0:
        print(built.stdout[-4000:])
        print("bench: 0 passed, 1 failed (build)")
        return 1

    # Runs
    period = design["clocks"][0]["period_ns"]
    passed, failed, known, stale = 0, 0, 0, 0
    for plusargs in bench["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        started = time.time()
        try:
            run = subprocess.run([str(out / "obj" / "bench"), *plusargs.split(), f"+period_ns={period}"], cwd=ROOT,
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=120)
            text, code = run.stdout, run.returncode
        except subprocess.TimeoutExpired as expired:
            text, code = (expired.stdout or b"").decode(errors="replace") + "\ntime-out", 1
        (out / f"{name}.log").write_text(text)
        # Verilator's own report lines at $finish start with '- '
        lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
        ok = code == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in text
        figures = [line for line in lines if line.startswith("FIGURE ")]
        print(f"{'PASS' if ok else 'FAIL'}  {name:32s} {time.time() - started:6.1f} s  {' '.join(figures)}")
        if not ok:
            print("      " + "\n      ".join(lines[-8:]))
        passed += ok
        failed += not ok
        if not ok and name in listed:
            print(f"      listed miss: {listed[name]}")
            known += 1
        elif ok and name in listed:
            print("      passes but still stands in signoff/pending: remove the row")
            stale += 1

    print(f"bench: {passed} passed, {failed} failed")
    if known:
        print(f"{known} of the failures stand in signoff/pending as listed misses")
    return 0 if failed == known and not stale else 1


if __name__ == "__main__":
    sys.exit(main())
