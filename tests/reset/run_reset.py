# -----------------------------------------------------------------------------
# run_reset.py
# Builds and runs a four-state reset bench in Icarus
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["l1d_top", "l1d_bank"])
parser.add_argument("--work", required=True)
parser.add_argument("--root", default=".", help="folder that holds the RTL files of the design list")
parser.add_argument("--front", default="icarus", choices=["icarus", "yosys"],
                    help="icarus reads the RTL itself, yosys elaborates it to plain Verilog first")
parser.add_argument("--netlist", nargs="+",
                    help="gate-level netlist of the level instead of its RTL; at the top, the partition's netlist as well")
parser.add_argument("--threads", default="4")
parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
args = parser.parse_args()

project = Path(__file__).resolve().parents[2]
work = Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)
flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
cell_models = flow_home / "platforms/asap7/verilog/stdcell"
kit_liberty = flow_home / "platforms/asap7/lib/NLDM"

design_files = {"l1d_top": "design.json", "l1d_bank": "designs/l1d_bank.json"}
design = json.loads((project / design_files[args.level]).read_text())
bench = project / f"tests/reset/{args.level}_reset_tb.sv"
bench_top = f"{args.level}_reset_tb"


def fail(message, details=""):
    if details:
        print(details.rstrip())
    print(f"RESET FAIL {args.level}: {message}")
    sys.exit(1)


def run(command, log):
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} ran past {args.timeout} s")
    (work / log).write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    return result, time.time() - started


# -----------------------------------------------------------------------------
# SRAM and cell models
# -----------------------------------------------------------------------------

# SRAM models of the level. The partition in the top's list has none and is
# simulated from its RTL or netlist.
macros = [name for name in design["macros"] if (project / f"tb/models/{name}.v").exists()]
models = [str(project / f"tb/models/{name}.v") for name in macros]

# The RTL instantiates the kit's clock gate, so it is always simulated with
# the kit model. A netlist gets every cell. The kit has RVT models only, and
# LVT and SLVT cells share their logic, so the RVT modules are copied under
# the other names. Flops get 50 ps on their outputs, because a zero-delay
# clock tree would otherwise let a bit race through two flops on one edge.
sources = sorted(cell_models.glob("asap7sc7p5t_*_RVT_*.v"))
if not sources:
    fail(f"no cell models in {cell_models}")
if args.netlist:
    text = "\n".join(path.read_text() for path in sources)
    primitives = {}
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))
    with open(work / "cells.v", "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for primitive in primitives.values():
            out.write(primitive + "\n\n")
        for module in re.findall(r"^module\b.*?^endmodule", text, re.S | re.M):
            if re.search(r"altos_dff\b", module):
                module = re.sub(r"^(\s*)buf\s*\((QN|Q),", r"\1buf #0.05 (\2,", module, flags=re.M)
            for flavour in ("R", "L", "SL"):
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", module) + "\n\n")
    cells = [str(work / "cells.v")]
else:
    cells = [str(path) for path in sources if "_SEQ_" in path.name]

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

root = Path(args.root).resolve()
rtl = [str(root / name) for name in design["files"]]
for name in rtl:
    if not Path(name).exists():
        fail(f"{name} does not exist")

front_time = 0.0
if args.netlist:
    for name in args.netlist:
        if not Path(name).exists():
            fail(f"{name} does not exist")
    design_sources = [str(Path(name).resolve()) for name in args.netlist]
    label = f"netlist {' '.join(args.netlist)}"
elif args.front == "yosys":
    # Processes become flops and multiplexers, so an unknown condition gives
    # an unknown result where the RTL would take the else branch.
    libraries = [kit_liberty / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"]
    libraries += [kit_liberty / f"{name}.lib" for name in macros]
    script = [f"read_liberty -lib {path}" for path in libraries]
    script.append(f"read_slang --threads {args.threads} --top {args.level} {' '.join(rtl)}")
    script.append("proc")
    # proc gives a nested branch an undefined input for the case that its
    # enclosing condition already excludes; with that condition unknown the
    # constant, not the design's state, would make the result unknown.
    # Synthesis drops such inputs, and so does this front. -keepdc keeps
    # every other unknown bit as the RTL computes it.
    script.append("opt_expr -mux_undef -keepdc")
    script.append(f"write_verilog -noattr {work / 'elaborated.v'}")
    (work / "elaborate.ys").write_text("\n".join(script) + "\n")
    result, front_time = run(["yosys", "-q", "-s", str(work / "elaborate.ys")], "elaborate.log")
    if result.returncode:
        fail("Yosys cannot elaborate the RTL", (work / "elaborate.log").read_text()[-3000:])
    design_sources = [str(work / "elaborated.v")]
    label = "RTL through Yosys (read_slang, proc, opt_expr -mux_undef)"
else:
    design_sources = rtl
    label = "RTL"

# -----------------------------------------------------------------------------
# Compile
# -----------------------------------------------------------------------------

compile_command = ["iverilog", "-g2012", "-I", str(project / "tests/reset"), "-o", str(work / "sim.vvp"), "-s", bench_top,
                   str(bench), *design_sources, *models, *cells]
result, compile_time = run(compile_command, "compile.log")
if result.returncode:
    # The kit models' path delays draw a harmless 'sorry' each; the rest is
    # grouped by source line.
    lines = [line for line in (result.stdout + result.stderr).splitlines()
             if "ifnone with an edge-sensitive path" not in line and "Timing checks are not supported" not in line]
    grouped = {}
    for line in lines:
        match = re.match(r"(\S+?):(\d+): (.*)", line)
        key = f"{Path(match.group(1)).name}:{match.group(2)}" if match else "icarus"
        message = match.group(3) if match else line
        grouped.setdefault(key, [])
        if message not in grouped[key]:
            grouped[key].append(message)
    details = "\n".join(f"  {key}: {messages[0]}" + (f" (and {len(messages) - 1} more)" if len(messages) > 1 else "")
                        for key, messages in grouped.items())
    if any("Array index expressions must be constant here" in line for line in lines):
        details += ("\nnote: Icarus takes a variable index only in the last dimension of a packed array,"
                    "\nand the lines above index an outer dimension with a loop variable.")
    if any("assert" in line for line in lines):
        details += "\nnote: Icarus stopped at an internal assertion, so later source lines went unchecked."
    fail(f"Icarus cannot compile the {label} ({len(grouped)} source lines)", details)

# -----------------------------------------------------------------------------
# Simulate
# -----------------------------------------------------------------------------

result, run_time = run(["vvp", "-n", str(work / "sim.vvp")], "run.log")
for line in result.stdout.splitlines():
    if line.startswith(("RESET", "note")):
        print(line)
print(f"time: {label}, elaborate {front_time:.0f} s, compile {compile_time:.0f} s, simulate {run_time:.0f} s")

verdicts = [line for line in result.stdout.splitlines() if line.startswith("RESET ")]
if result.returncode or any(line.startswith("RESET FAIL") for line in verdicts) \
        or not any(line.startswith("RESET PASS") for line in verdicts):
    if not verdicts:
        fail(f"the simulation ended without a verdict (exit {result.returncode})",
             "\n".join(result.stdout.splitlines()[-10:]))
    sys.exit(1)
