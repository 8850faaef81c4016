#!/usr/bin/env python3
# ==============================================================================
# four_state.py: Icarus run of the X-after-reset bench
# ==============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "verify", "four_state", "four_state_tb.sv")

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
SRAM_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram")
CELL_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
KIT_LIB = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

LEVELS = {"tile": "cleat_tile", "top": "cleat_tf"}

# Fault for the failing demonstration: the reset of the tile's output FIFO
# count, taken out under a define in a copy of the sources.
BAD_FILE = "rtl/fit_output.sv"
BAD_LINE = "      fifo_count    <= '0;\n"
BAD_DEFINE = "FOUR_STATE_BAD"


def fail(level, message):
    print(f"FOUR STATE FAIL {level}: {message}")
    return 1


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return done.returncode


# The kit's cell models draw one "sorry" from Icarus for each conditional
# edge path of their specify blocks, which zero-delay runs never use.
def tail(path, count=20):
    with open(path, errors="replace") as log:
        lines = [line for line in log if "ifnone with an edge-sensitive path" not in line]
    return "".join(lines[-count:])


# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

def design_files(design):
    with open(os.path.join(ROOT, "designs", f"{design}.json")) as config:
        return json.load(config)["files"]


def bad_copy(files, work):
    """Copies the sources and guards one reset line with the define."""
    copy = os.path.join(work, "bad_rtl")
    shutil.rmtree(copy, ignore_errors=True)
    paths = []
    for name in files:
        target = os.path.join(copy, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(os.path.join(ROOT, name), target)
        paths.append(target)
    target = os.path.join(copy, BAD_FILE)
    text = open(target).read()
    if text.count(BAD_LINE) != 1:
        return None
    guarded = f"`ifndef {BAD_DEFINE}\n{BAD_LINE}`endif\n"
    open(target, "w").write(text.replace(BAD_LINE, guarded))
    return paths


# Icarus cannot index the multi-dimensional packed ports of the road finder
# and the fit sequencer with a variable, so the RTL is elaborated by Yosys's
# SystemVerilog reader with processes only (no optimization) and written as
# one Verilog module. The kit's cells and the SRAMs stay instances.
def elaborate(design, sources, defines, work, timeout):
    output = os.path.join(work, f"{design}_rtl.v")
    libs = [KIT_LIB] + [os.path.join(SRAM_DIR, "lib", f"{sram}_typ_1p20V_25C.lib") for sram in SRAMS]
    script = "; ".join([
        "read_liberty -lib " + " ".join(libs),
        "read_slang " + " ".join(f"-D {d}" for d in defines) + " " + " ".join(sources) + f" --top {design}",
        f"hierarchy -top {design}",
        "proc",
        "chformal -remove",
        f"write_verilog -noattr {output}",
    ])
    rc = run(["yosys", "-q", "-p", script], os.path.join(work, "elaborate.log"), timeout)
    return output if rc == 0 and os.path.exists(output) else None


# The first design had 28 scan chains at the top and revision A has 31, so the
# bench takes the width from the design that it runs.
def scan_chains(path, design):
    inside = False
    with open(path, errors="replace") as source:
        for line in source:
            if re.match(rf"\s*module\s+{design}\b", line):
                inside = True
            elif inside and re.match(r"\s*endmodule\b", line):
                return None
            elif inside:
                found = re.match(r"\s*input\s+(?:wire\s+)?\[(\d+):0\]\s*scan_in\b", line)
                if found:
                    return int(found.group(1)) + 1
    return None


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="X-after-reset bench of one level in Icarus.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--bad", action="store_true", help="sources with one reset taken out")
    parser.add_argument("--netlist", help="gate-level netlist of the level in place of the RTL")
    parser.add_argument("--tile-netlist", help="gate-level netlist of the tile, with a top --netlist")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "verify_checks", "four_state"))
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each step")
    args = parser.parse_args()

    level = args.level
    design = LEVELS[level]
    if args.tile_netlist and (level != "top" or not args.netlist):
        return fail(level, "--tile-netlist goes only with a top --netlist")
    if level == "top" and args.netlist and not args.tile_netlist:
        return fail(level, "a top netlist needs --tile-netlist")
    name = level + ("_bad" if args.bad else "") + ("_gates" if args.netlist else "")
    work = os.path.join(args.work, name)
    os.makedirs(work, exist_ok=True)

    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            return fail(level, f"{tool} not found")
    models = [os.path.join(SRAM_DIR, "verilog", f"{sram}.v") for sram in SRAMS]
    models += [os.path.join(SRAM_DIR, "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
               os.path.join(CELL_DIR, "sg13g2_stdcell.v"), os.path.join(CELL_DIR, "sg13g2_udp.v")]
    for path in models + [BENCH, KIT_LIB]:
        if not os.path.exists(path):
            return fail(level, f"missing {path}")

    # design under test
    extra = []
    if args.netlist:
        for path in [args.netlist] + ([args.tile_netlist] if args.tile_netlist else []):
            if not os.path.exists(path):
                return fail(level, f"missing {path}")
        design_source = os.path.abspath(args.netlist)
        print(f"{level}: gate-level netlist {design_source}")
        if args.tile_netlist:
            extra.append(os.path.abspath(args.tile_netlist))
            print(f"{level}: tile netlist {extra[0]}")
    else:
        files = design_files(design)
        missing = [name for name in files if not os.path.exists(os.path.join(ROOT, name))]
        if missing:
            return fail(level, f"missing {' '.join(missing)}")
        sources = [os.path.join(ROOT, name) for name in files]
        defines = []
        if args.bad:
            sources = bad_copy(files, work)
            if sources is None:
                return fail(level, f"the reset line to take out is not in {BAD_FILE} exactly once")
            defines.append(BAD_DEFINE)
            print(f"{level}: copy of the RTL in {work}/bad_rtl with {BAD_DEFINE}, "
                  f"reset of fifo_count taken out of {BAD_FILE}")
        design_source = elaborate(design, sources, defines, work, args.timeout)
        if design_source is None:
            print(tail(os.path.join(work, "elaborate.log")), end="")
            return fail(level, f"elaboration failed, see {work}/elaborate.log")
        print(f"{level}: RTL elaborated to {design_source}")

    # compile
    simulation = os.path.join(work, "four_state.vvp")
    if os.path.exists(simulation):
        os.remove(simulation)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", simulation, "-s", "four_state_tb"]
    if level == "top":
        chains = scan_chains(design_source, design)
        if chains is None:
            return fail(level, f"no scan_in port of {design} in {design_source}")
        command += ["-DFOUR_STATE_TOP", f"-DFOUR_STATE_CHAINS={chains}"]
        print(f"{level}: {chains} scan chains")
    command += [BENCH, design_source] + extra + models
    rc = run(command, os.path.join(work, "compile.log"), args.timeout)
    if rc is None:
        return fail(level, f"compile time-out after {args.timeout} s")
    if rc != 0 or not os.path.exists(simulation):
        print(tail(os.path.join(work, "compile.log")), end="")
        return fail(level, f"compile failed, see {work}/compile.log")

    # simulate
    log = os.path.join(work, "simulate.log")
    rc = run(["vvp", "-n", simulation], log, args.timeout)
    text = open(log, errors="replace").read()
    for line in text.splitlines():
        if line.startswith(("control", "data", "free", "FOUR STATE", "rst_n", "resets", "ahb_hresetn")):
            print(line)
    if rc is None:
        return fail(level, f"simulation time-out after {args.timeout} s")
    verdict = f"FOUR STATE PASS {level}"
    if rc != 0 or verdict not in text.splitlines():
        if "FOUR STATE FAIL" not in text:
            print(tail(log), end="")
            return fail(level, f"no verdict from the bench (exit {rc}), see {log}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
