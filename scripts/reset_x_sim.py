#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
TESTBENCH = REPOSITORY / "tb" / "reset_x_tb.sv"
MEMORY_MODEL = REPOSITORY / "tb" / "fakeram_256x128_model.sv"
CONTROL_PORTS = ("txs_ready", "txl_valid", "txl_k", "rxs_valid", "rxs_carrier", "scan_out", "ring_so")

sys.path.insert(0, str(REPOSITORY / "scripts"))
import scan_shift_sim as netlist_tools  # noqa: E402


def fail(message):
    print(f"reset_x: FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout=1200):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        print("\n".join(Path(log).read_text(errors="replace").splitlines()[-15:]))
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


# RTL ELABORATION
# Icarus takes neither the assignment patterns of packed structs nor variable
# indices into multi-dimensional packed arrays, both used by the RTL. Yosys
# therefore elaborates the RTL (read_slang, proc) into word-level Verilog
# with its hierarchy. An if or case becomes a multiplexer, so an unknown
# select gives an unknown result where the RTL simulation would take one
# branch. The SRAM and the clock gate cell stay black boxes and get their
# models at simulation.
def elaborate(files, top, work, patch):
    folder = work / "rtl"
    folder.mkdir()
    copies = []
    for name in files:
        target = folder / Path(name).name
        shutil.copy(REPOSITORY / name, target)
        copies.append(target)
    if patch:
        run(["patch", "-p1", "-d", str(work), "-i", str(Path(patch).resolve())], work / "patch.log")
        print(f"reset_x: applied {patch}")
    stubs = work / "black_boxes.v"
    stubs.write_text(
        "(* blackbox *)\n"
        "module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in,\n"
        "  input clk, input ce_in);\n"
        "endmodule\n"
        "(* blackbox *)\n"
        "module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);\n"
        "endmodule\n")
    elaborated = work / "balta_frm_elaborated.v"
    script = (f"read_verilog {stubs}; read_slang {' '.join(str(path) for path in copies)} --top {top}; "
              f"proc; opt_clean; write_verilog -noattr {elaborated}")
    run(["yosys", "-q", "-p", script], work / "elaborate.log")
    return elaborated, len(copies)


# The RTL instantiates the LVT clock gate, and the kit models only the RVT
# one, which has the same function.
def clock_gate_wrapper(work):
    wrapper = work / "icg_wrapper.v"
    wrapper.write_text(
        "`timescale 1ns/1ps\n"
        "module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);\n"
        "  ICGx1_ASAP7_75t_R u_icg (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
        "endmodule\n")
    return wrapper


def kit_models(platform, names):
    folder = Path(platform) / "verilog" / "stdcell"
    models = [path for name in names for path in sorted(folder.glob(f"asap7sc7p5t_{name}_RVT_*.v"))]
    if len(models) != len(names):
        fail(f"missing ASAP7 cell models under {folder}")
    return [str(path) for path in models]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="gate-level netlist (for example build/balta_frm/synth.v) in place of the RTL")
    parser.add_argument("--patch", help="bad input: a patch applied to the copied RTL")
    parser.add_argument("--work", help="build folder, build/own_checks/reset_x (reset_x_case, reset_x_netlist) by default")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--core-cycles", type=int, default=1000)
    parser.add_argument("--ring-cycles", type=int, help="300 on the RTL, 40 on a netlist by default")
    arguments = parser.parse_args()
    started = time.time()

    # A netlist runs about ten times slower per cycle than the elaborated
    # RTL, so it samples fewer ring cycles.
    if arguments.ring_cycles is None:
        arguments.ring_cycles = 40 if arguments.netlist else 300
    folder = "reset_x_netlist" if arguments.netlist else "reset_x_case" if arguments.patch else "reset_x"
    work = Path(arguments.work or f"build/own_checks/{folder}").resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    design = json.loads((REPOSITORY / "design.json").read_text())

    # SOURCES
    if arguments.netlist:
        if arguments.patch:
            fail("--patch applies to the RTL only")
        source = Path(arguments.netlist)
        if not source.exists():
            fail(f"no netlist {source}")
        text, flops = netlist_tools.simulation_netlist(source.read_text(), None)
        netlist = work / "netlist_sim.v"
        netlist.write_text(text)
        sources = [str(netlist)] + kit_models(arguments.platform, ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"))
        label = f"netlist {source}, {flops} flops"
    else:
        elaborated, count = elaborate(design["files"], design["top"], work, arguments.patch)
        sources = [str(elaborated), str(clock_gate_wrapper(work))] + kit_models(arguments.platform, ("INVBUF", "SEQ"))
        label = f"RTL of {design['top']}, {count} files, elaborated by yosys"

    # SIMULATE
    image = work / "reset_x.vvp"
    run(["iverilog", "-g2012", "-o", str(image), "-s", "reset_x_tb", str(TESTBENCH), str(MEMORY_MODEL)] + sources,
        work / "compile.log")
    run(["vvp", "-n", str(image), f"+core_cycles={arguments.core_cycles}", f"+ring_cycles={arguments.ring_cycles}"],
        work / "simulate.log")
    log = (work / "simulate.log").read_text(errors="replace")

    # REPORT
    counts = {}
    pattern = r"reset_x: port (\w+) unknown (\d+) first ([\d.]+) high (\d+) in_reset (\d+)"
    for name, count, first, high, in_reset in re.findall(pattern, log):
        counts[name] = (int(count), float(first), int(high), int(in_reset))
    samples = re.search(r"reset_x: samples core (\d+) ring (\d+)", log)
    release = re.search(r"reset_x: both resets released at ([\d.]+) ns", log)
    if not samples or not release or any(name not in counts for name in CONTROL_PORTS + ("payload",)):
        fail(f"simulation printed no complete result, see {work / 'simulate.log'}")
    core_samples, ring_samples = int(samples.group(1)), int(samples.group(2))
    if core_samples < arguments.core_cycles or ring_samples < arguments.ring_cycles:
        fail(f"only {core_samples} core and {ring_samples} ring samples")

    print(f"reset_x: {label}")
    print(f"reset_x: resets low for 4 ring periods, released at {release.group(1)} ns; "
          f"{core_samples} core cycles and {ring_samples} ring cycles sampled after release")
    print("unknown: samples with an X or Z bit after release; high: samples with a bit at 1 after release;")
    print("in reset: samples with an X or Z bit while the resets were low")
    print(f"{'port':<12} {'class':<8} {'unknown':>8} {'first (ns)':>10} {'high':>6} {'in reset':>8}")
    misses = []
    for name in CONTROL_PORTS + ("payload",):
        count, first, high, in_reset = counts[name]
        kind = "data" if name == "payload" else "control"
        print(f"{name:<12} {kind:<8} {count:>8} {first if count else '-':>10} {high:>6} {in_reset:>8}")
        if count and kind == "control":
            misses.append(name)
    print(f"reset_x: {time.time() - started:.0f} s")
    if misses:
        fail(f"unknown after reset: {', '.join(misses)}")
    print("reset_x: PASS, no control output unknown after reset")


if __name__ == "__main__":
    main()
