#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py: four-state reset simulation of one level in Icarus
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from sim_common import (BLACK_BOXES, ICG_MODELS, LEVELS, MACRO_MODELS, ROOT, CheckError, design, module_ports,
                        netlist_support, run)

PERIOD_PS = 1111
POWER_UP_CYCLES = 4
RESET_CYCLES = 16
CHECK_CYCLES = 600

# A partition's link partner returns four credits of each class once its own
# memory clear is done, which the harness copies at this cycle after release
CREDIT_CYCLE = 280
CREDIT_PULSES = 4

# Resets of each level, all active low
RESETS = {
    "cmc_slice": ["rst_n"],
    "cmc_dir":   ["rst_n"],
    "cmc_top":   ["rst_n", "reg_rst_n"],
}

# Control outputs that must be known from the end of the reset on
CONTROLS = {
    "cmc_slice": ["l2_req_ready", "l2_rsp_valid", "l2_wb_valid", "l2_fill_ready", "up_flit[71]", "down_credit"],
    "cmc_dir":   ["cmd_ready", "done_valid"]
                 + [f"s{n}_{name}" for n in range(4) for name in ("up_credit", "down_flit[71]")],
    "cmc_top":   [f"l2_{n}_{name}" for n in range(4)
                  for name in ("req_ready", "rsp_valid", "wb_valid", "fill_ready")]
                 + ["fe_cmd_ready", "fe_done_valid", "axi_awready", "axi_wready", "axi_bvalid", "axi_arready",
                    "axi_rvalid", "irq", "reg_phase"],
}


def input_value(name, width):
    """Level of an input after power-up: handshakes idle, test off, data unknown."""
    if re.search(r"(valid|credit)$", name) or name in ("scan_en", "test_mode", "scan_in"):
        return f"{width}'d0"
    if name.endswith("ready"):
        return f"{width}'d{(1 << width) - 1}"
    if name.endswith("_flit"):
        # Only the valid bit (71) of a link flit is held low
        return f"{{1'b0, {{{width - 1}{{1'bx}}}}}}"
    return f"{{{width}{{1'bx}}}}"


def elaborate_rtl(level, out_dir, patch):
    """The level's RTL as plain Verilog, since Icarus cannot read its SystemVerilog."""
    files = [str(ROOT / name) for name in design(level)["files"]]
    boxes = " ".join(f"--blackboxed-module {name}" for name in BLACK_BOXES)
    script = f"read_slang {' '.join(files)} {' '.join(str(ROOT / m) for m in ICG_MODELS + MACRO_MODELS)} " \
             f"--top {level} --keep-hierarchy {boxes}; hierarchy -top {level}; proc; bwmuxmap;"
    if patch:
        script += f" script {Path(patch).resolve()};"
    target = out_dir / f"{level}_rtl.v"
    script += f" flatten; write_verilog -noattr {target}"
    run(["yosys", "-q", "-p", script], out_dir / "yosys.log")
    return target


def harness(level, ports, out_dir):
    names = {name: (direction, width) for direction, name, width in ports}
    resets = RESETS[level]
    controls = CONTROLS[level]
    for control in controls:
        base = control.split("[")[0]
        if names.get(base, ("",))[0] != "output":
            raise CheckError(f"{level} has no output {base}")
    for reset in resets + ["clk"]:
        if names.get(reset, ("",))[0] != "input":
            raise CheckError(f"{level} has no input {reset}")

    lines = ["`timescale 1ps/100fs", "module reset_xcheck_tb;", ""]
    for direction, name, width in ports:
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    lines += ["", "  integer cycle;", "  integer failures;", "  integer unknown_at_start;",
              f"  integer first_known [0:{len(controls) - 1}];", ""]

    lines.append(f"  {level} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for _, name, _ in ports))
    lines += ["  );", ""]

    lines += ["  // Clock", "  initial clk = 1'b0;", f"  always #{PERIOD_PS / 2} clk = ~clk;", ""]

    # Power-up with every input unknown, then the reset at its minimum length
    held = [(name, width) for direction, name, width in ports
            if direction == "input" and name != "clk" and name not in resets]
    lines.append("  initial begin")
    lines.append("    failures = 0;")
    for index in range(len(controls)):
        lines.append(f"    first_known[{index}] = -1;")
    for direction, name, width in ports:
        if direction == "input" and name != "clk":
            lines.append(f"    {name} = {{{width}{{1'bx}}}};")
    lines.append(f"    repeat ({POWER_UP_CYCLES}) @(negedge clk);")
    lines.append("    unknown_at_start = 0;")
    for control in controls:
        lines.append(f"    if (^({control}) === 1'bx) unknown_at_start = unknown_at_start + 1;")
    lines.append(f"    $display(\"XCHECK %0d of {len(controls)} control outputs unknown at power-up\", "
                 "unknown_at_start);")
    lines.append("")
    lines.append("    // Reset asserted")
    for name, width in held:
        lines.append(f"    {name} = {input_value(name, width)};")
    for reset in resets:
        lines.append(f"    {reset} = 1'b0;")
    lines.append(f"    repeat ({RESET_CYCLES}) @(negedge clk);")
    lines.append("")
    lines.append("    // Released, then every control output must stay known")
    for reset in resets:
        lines.append(f"    {reset} = 1'b1;")
    lines.append(f"    for (cycle = 0; cycle < {CHECK_CYCLES}; cycle = cycle + 1) begin")
    for name, width in held:
        if name.endswith("_credit"):
            lines.append(f"      {name} = (cycle >= {CREDIT_CYCLE} && cycle < {CREDIT_CYCLE + CREDIT_PULSES}) "
                         f"? {width}'d{(1 << width) - 1} : {width}'d0;")
    for index, control in enumerate(controls):
        lines.append(f"      if (^({control}) === 1'bx) begin")
        lines.append("        if (failures < 40)")
        lines.append(f"          $display(\"XCHECK unknown {control} = %b in cycle %0d after release\", "
                     f"{control}, cycle);")
        lines.append("        failures = failures + 1;")
        lines.append(f"      end else if (first_known[{index}] < 0)")
        lines.append(f"        first_known[{index}] = cycle;")
    lines.append("      @(negedge clk);")
    lines.append("    end")
    lines.append("")
    for index, control in enumerate(controls):
        lines.append(f"    $display(\"XCHECK output {control} known from cycle %0d\", first_known[{index}]);")
    lines.append(f"    $display(\"XCHECK %0d unknown samples in {CHECK_CYCLES} cycles\", failures);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path = out_dir / "reset_xcheck_tb.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--netlist", nargs="+", help="gate-level netlists of the level and of its partitions")
    parser.add_argument("--patch", help="yosys commands applied to the elaborated RTL (bad cases)")
    parser.add_argument("--out", help="work folder (default build/verify/reset/LEVEL)")
    args = parser.parse_args()

    out_dir = Path(args.out or ROOT / "build" / "verify" / "reset" / args.level).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    try:
        if args.netlist:
            netlists = [Path(name).resolve() for name in args.netlist]
            for netlist in netlists:
                if not netlist.is_file():
                    raise CheckError(f"netlist {netlist} does not exist")
            text = "\n".join(netlist.read_text() for netlist in netlists)
            sources = [str(netlist) for netlist in netlists]
            sources += netlist_support(text, ROOT / "build" / "verify" / "cells")
        else:
            netlist = elaborate_rtl(args.level, out_dir, args.patch)
            text = netlist.read_text()
            sources = [str(netlist)] + [str(ROOT / name) for name in ICG_MODELS + MACRO_MODELS]
        bench = harness(args.level, module_ports(text, args.level), out_dir)

        image = out_dir / "reset_xcheck.vvp"
        run(["iverilog", "-g2012", "-o", str(image), "-s", "reset_xcheck_tb", str(bench)] + sources,
            out_dir / "iverilog.log")
        output = run(["vvp", "-n", str(image)], out_dir / "vvp.log", timeout=1200)
    except CheckError as error:
        print(f"reset-xcheck {args.level}: FAIL, {error}")
        return 1

    for line in output.splitlines():
        if line.startswith("XCHECK"):
            print(line)
    summary = re.search(r"XCHECK (\d+) unknown samples", output)
    source = "netlist " + " ".join(args.netlist) if args.netlist else "RTL"
    start = re.search(r"XCHECK (\d+) of \d+ control outputs unknown at power-up", output)
    if not summary or not start:
        print(f"reset-xcheck {args.level}: FAIL, the simulation ended early, see {out_dir / 'vvp.log'}")
        return 1
    # A start that is already known would make the check vacuous
    if int(start.group(1)) == 0:
        print(f"reset-xcheck {args.level} ({source}): FAIL, no control output was unknown before the reset")
        return 1
    if int(summary.group(1)):
        print(f"reset-xcheck {args.level} ({source}): FAIL, control outputs unknown after reset")
        return 1
    print(f"reset-xcheck {args.level} ({source}): PASS, {len(CONTROLS[args.level])} control outputs known "
          f"for {CHECK_CYCLES} cycles after a {RESET_CYCLES}-cycle reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
