# ============================================================================
# sim_common.py: shared helpers of the netlist and RTL simulations
# ============================================================================

import json
import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEVELS = ("cmc_slice", "cmc_dir", "cmc_top")

# Macro and kit-cell models that every simulation of the block reads
MACRO_MODELS = ["sim/fakeram_256x64.sv", "sim/fakeram7_128x64.sv", "sim/fakeram7_256x32.sv",
                "sim/thermal_sensor.sv"]
ICG_MODELS = ["sim/ICGx1_ASAP7_75t_R.sv", "sim/ICGx5_ASAP7_75t_R.sv"]
BLACK_BOXES = ["ICGx1_ASAP7_75t_R", "ICGx5_ASAP7_75t_R", "fakeram_256x64", "fakeram7_128x64", "fakeram7_256x32", "thermal_sensor"]

# Cells with no logic function, which the placed netlist still lists
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")


class CheckError(Exception):
    pass


def run(command, log, cwd=ROOT, timeout=1800):
    """Runs one tool, keeps its output in log, and fails on a non-zero exit or a time-out."""
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        done = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log.write_text(output)
        raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")
    log.write_text(done.stdout)
    if done.returncode != 0:
        tail = "\n".join(done.stdout.splitlines()[-15:])
        raise CheckError(f"{command[0]} failed (exit {done.returncode}), see {log}\n{tail}")
    return done.stdout


def design(level):
    return json.loads((ROOT / "designs" / f"{level}.json").read_text())


def module_ports(verilog, module):
    """Ports of one module of a yosys or OpenROAD netlist: (direction, name, width) in header order."""
    header = re.search(r"^module\s+\\?" + re.escape(module) + r"\s*\((.*?)\);", verilog, re.S | re.M)
    if not header:
        raise CheckError(f"module {module} is not in the netlist")
    body_start = header.end()
    body_end = verilog.find("endmodule", body_start)
    body = verilog[body_start:body_end]
    order = [name.strip().lstrip("\\") for name in header.group(1).split(",")]
    declared = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            declared[name.strip().lstrip("\\")] = (direction, width)
    ports = []
    for name in order:
        if name not in declared:
            raise CheckError(f"port {name} of {module} has no declaration")
        ports.append((declared[name][0], name, declared[name][1]))
    return ports


def cell_types(verilog):
    """Module names instantiated anywhere in a netlist."""
    found = set()
    for match in re.finditer(r"^\s*(\\?[A-Za-z_][\w$]*)\s+\\?[^\s(]+\s*\(", verilog, re.M):
        name = match.group(1).lstrip("\\")
        if name not in ("module", "input", "output", "inout", "wire", "reg", "assign", "always", "function"):
            found.add(name)
    return found


def defined_modules(verilog):
    return set(name.lstrip("\\") for name in re.findall(r"^\s*module\s+(\\?[^\s(;]+)", verilog, re.M))


def cell_library(out_dir):
    """ASAP7 cell models for simulation, read from the TT Liberty of every threshold flavour."""
    target = Path(out_dir) / "asap7_cells.v"
    if target.is_file() and target.stat().st_size > 0:
        return target
    libraries = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_2*.lib*"))
            if not found:
                raise CheckError(f"no TT Liberty of {group} {flavour} under {PLATFORM}")
            libraries.append(found[0])
    # The clock gate has no function in Liberty, so sim/ supplies its model
    script = " ".join(f"read_liberty -ignore_miss_func -overwrite {path};" for path in libraries)
    script += f" write_verilog -noattr {target}.tmp"
    run(["yosys", "-q", "-p", script], Path(out_dir) / "cells.log")
    Path(f"{target}.tmp").rename(target)
    return target


def netlist_support(netlist_text, out_dir, extra_models=()):
    """Model files for every cell and macro of a netlist, with stubs for the physical-only cells."""
    library = cell_library(out_dir)
    models = [library] + [ROOT / name for name in ICG_MODELS + MACRO_MODELS] + list(extra_models)
    known = set()
    for path in models:
        known |= defined_modules(Path(path).read_text())
    known |= defined_modules(netlist_text)
    missing = sorted(cell_types(netlist_text) - known)
    physical = [name for name in missing if PHYSICAL_CELLS.match(name)]
    unknown = [name for name in missing if name not in physical]
    if unknown:
        raise CheckError(f"no simulation model for {', '.join(unknown[:10])}")
    if physical:
        stubs = Path(out_dir) / "physical_cells.v"
        stubs.write_text("".join(f"module {name}();\nendmodule\n" for name in physical))
        models.append(stubs)
    return [str(path) for path in models]
