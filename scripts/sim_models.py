import re
import subprocess
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\(", re.M)
MODULE = re.compile(r"^\s*(?:module|primitive)\s+(\w+)", re.M)


def cell_models(liberty, build):
    """Behavioural models of the kit's cells, read from the functions in its Liberty."""
    out = Path(build) / "cells.v"
    script = f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {out}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not out.exists():
        raise RuntimeError(f"cell models from {liberty} failed:\n{result.stderr[-2000:]}")
    return out


def sram_models(models, build):
    """Run-time copies of the kit's SRAM models that do not print every access."""
    copies = []
    for model in models:
        text = Path(model).read_text()
        quiet, count = re.subn(r"parameter\s+VERBOSE\s*=\s*1", "parameter VERBOSE = 0", text)
        if count != 1:
            raise RuntimeError(f"{model}: no VERBOSE parameter to turn off")
        copy = Path(build) / Path(model).name
        copy.write_text(quiet)
        copies.append(copy)
    return copies


def missing_models(netlist, model_files):
    """Cells that the netlist instantiates and no model file defines."""
    defined = set()
    for path in model_files:
        defined.update(MODULE.findall(Path(path).read_text()))
    text = Path(netlist).read_text()
    used = {name for name in INSTANCE.findall(text) if name.startswith("sky130_")}
    return sorted(used - defined)
