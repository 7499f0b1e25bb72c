#!/usr/bin/env python3
# ============================================================================
# write_designs.py: writes designs/*.json from the source tree
# ============================================================================
# The three design files share one file list, so they are generated. Run it
# after adding or removing an RTL or bench file and commit the result.

import glob
import json
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The sign-off bench takes twelve runs at most, so the slice rules follow the
# coherence regression at seed 8 in one run
PLUSARGS = ["+test=workload", "+test=inval", "+test=coherence", "+test=coherence +seed=8 +then=slice_rules",
            "+test=transitions", "+test=backpressure", "+test=axi", "+test=resets", "+test=hazards", "+test=races",
            "+test=reset_l2", "+test=protocol"]


def sources(pattern, first=()):
    found = sorted(str(Path(path)) for path in glob.glob(str(ROOT / pattern)))
    found = [str(Path(path).relative_to(ROOT)) for path in found]
    return [name for name in first if name in found] + [name for name in found if name not in first]


def main():
    common = sources("rtl/common/*.sv", ["rtl/common/cmc_pkg.sv"])
    slice_files = sources("rtl/slice/*.sv", ["rtl/slice/cmc_slice_pkg.sv"])
    dir_files = sources("rtl/dir/*.sv", ["rtl/dir/cmc_dir_pkg.sv"])
    top_files = sources("rtl/top/*.sv")
    # The counter preload bench reaches into the design, so it is built on its own
    bench = ["model/cmc_ref_pkg.sv"] + [name for name in sources("tb/*.sv", ["tb/cmc_tb_pkg.sv"])
                                        if name != "tb/cmc_counter_tb.sv"]
    clock = [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}]
    sram = ["fakeram_256x64", "fakeram7_128x64", "fakeram7_256x32"]

    def design(top, files, reset, bench_table, macros, goal, more_resets=None):
        table = {"top": top, "files": files, "inc": [], "clocks": clock, "reset": reset}
        if more_resets:
            table["more_resets"] = more_resets
        table |= {"bench": bench_table, "spec": "doc/spec.rst", "model": "model/cmc_ref_pkg.sv", "macros": macros,
                  "platform": "asap7",
                  "flow": {"config": f"flow/{top}/config.mk", "sdc": [f"constraints/{top}.sdc"]},
                  "goal": goal, "lineage": {"kind": "own", "documents": []}}
        return table

    top = design("cmc_top", common + slice_files + dir_files + top_files,
                 {"port": "rst_n", "active": "low", "sync": False},
                 {"top": "cmc_top_tb", "files": bench, "inc": [], "seconds": 40, "plusargs": PLUSARGS},
                 ["thermal_sensor", "cmc_slice", "cmc_dir"] + sram,
                 {"figure": "bench_inval_round_trip_cycles", "claimed": None},
                 more_resets=[{"port": "reg_rst_n", "active": "low", "sync": False}])
    partition_reset = {"port": "rst_n", "active": "low", "sync": True}
    # Each partition's files hold only its own SRAM wrappers; the others go with the rest of the RTL
    slice_common = [name for name in common if "sram_256x32" not in name]
    dir_common = [name for name in common if "sram_256x64" not in name and "sram_128x64" not in name]
    slice_ = design("cmc_slice", slice_common + slice_files, partition_reset,
                    {"top": "cmc_top_tb", "files": ["rtl/common/cmc_sram_256x32.sv"] + dir_files + top_files + bench, "inc": [],
                     "instance": "dut.u_slice0", "plusargs": PLUSARGS},
                    sram[:2], {"figure": "bench_lookups_per_kcycle", "claimed": None})
    dir_ = design("cmc_dir", dir_common + dir_files, partition_reset,
                  {"top": "cmc_top_tb", "files": ["rtl/common/cmc_sram_128x64.sv", "rtl/common/cmc_sram_256x64.sv"]
                   + slice_files + top_files + bench, "inc": [],
                   "instance": "dut.u_dir", "plusargs": PLUSARGS},
                  sram[2:], None)

    for table in (top, slice_, dir_):
        (ROOT / "designs" / f"{table['top']}.json").write_text(json.dumps(table, indent=2) + "\n")


if __name__ == "__main__":
    main()
