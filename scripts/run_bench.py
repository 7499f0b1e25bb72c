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


def main():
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
    passed, failed = 0, 0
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

    print(f"bench: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
