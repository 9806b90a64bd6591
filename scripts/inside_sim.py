#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
TESTBENCH = REPOSITORY / "tb" / "inside_tb.sv"
CHECKS = ("run_count_reset", "lookup_flags_reset", "write_cycle_parity", "grant_entry_write", "prepare_hold")
FLAGS = ("judge_valid", "ev_rx_nomatch", "ev_rx_range")

# Two starts of every register without a reset: all zeros, and random
# values from a fixed seed.
STARTS = {
    "zeros": ["+verilator+rand+reset+0"],
    "random": ["+verilator+rand+reset+2", "+verilator+seed+7"],
}


def fail(message):
    print(f"inside: FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} ran past {timeout} s, see {log}")
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    return result.returncode


# SOURCES
# A patch goes to a copy of the RTL, never to the checkout.
def sources(work, patch):
    files = json.loads((REPOSITORY / "design.json").read_text())["files"]
    if not patch:
        return [str(REPOSITORY / name) for name in files]
    copy = work / "source"
    for name in files:
        (copy / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(REPOSITORY / name, copy / name)
    if run(["patch", "-p1", "-d", str(copy), "-i", str(Path(patch).resolve())], work / "patch.log", 60) != 0:
        fail(f"{patch} does not apply, see {work / 'patch.log'}")
    print(f"inside: applied {patch}")
    return [str(copy / name) for name in files]


# BUILD
# One job, so that the check can run beside the others on a few cores.
def build(work, rtl):
    command = [
        "verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
        "-j", "1", "--build-jobs", "1", "-CFLAGS", "-O1",
        "--Mdir", str(work / "obj"), "-o", "inside", "--top-module", "inside_tb", f"-I{REPOSITORY / 'tb'}",
        str(REPOSITORY / "tb" / "fakeram_256x128_model.sv"), str(REPOSITORY / "tb" / "icg_model.sv"),
        *rtl,
        str(REPOSITORY / "tb" / "frm_tb_pkg.sv"), str(TESTBENCH),
    ]
    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    if run(command, work / "build.log", 600) != 0:
        fail(f"the bench does not build, see {work / 'build.log'}")
    return work / "obj" / "inside"


# RESULT OF ONE START
def judge(log):
    text = log.read_text(errors="replace")
    checks = {name: (int(samples), int(failures)) for name, samples, failures
              in re.findall(r"^inside: check (\w+) samples (\d+) failures (\d+)", text, re.M)}
    flags = {name: (int(high), int(rising), int(held)) for name, high, rising, held
             in re.findall(r"^inside: flag (\w+) high (\d+) rising (\d+) held (\d+)", text, re.M)}
    lanes = re.search(r"^inside: lanes with run_count other than 0 at a first reset edge, per lane:((?: \d+)+)$",
                      text, re.M)
    verdict = re.findall(r"^inside: (PASS|FAIL), (\d+) errors$", text, re.M)
    failing = re.findall(r"^inside: FAIL cycle .*$", text, re.M)
    crashed = "%Error" in text or "Assertion failed" in text
    return checks, flags, lanes, verdict, failing, crashed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", help="bad input: a patch applied to the copied RTL")
    parser.add_argument("--work", help="build folder, build/own_checks/inside (inside_case) by default")
    arguments = parser.parse_args()
    started = time.time()

    work = Path(arguments.work or ("build/own_checks/inside_case" if arguments.patch else "build/own_checks/inside"))
    work = work.resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    image = build(work, sources(work, arguments.patch))
    built = time.time() - started

    misses = []
    rows = []
    for start, plusargs in STARTS.items():
        log = work / f"{start}.log"
        status = run([str(image), *plusargs], log, 120)
        checks, flags, lanes, verdict, failing, crashed = judge(log)
        for line in failing[:3]:
            print(f"{start}: {line}")
        if crashed or status != 0:
            misses.append(f"{start} start: the simulation stopped with status {status}, see {log}")
            continue
        if len(verdict) != 1 or any(name not in checks for name in CHECKS) or any(
                name not in flags for name in FLAGS) or not lanes:
            misses.append(f"{start} start: the bench printed no complete result, see {log}")
            continue
        for name in CHECKS:
            samples, failures = checks[name]
            rows.append((start, name, samples, failures))
            if samples == 0:
                misses.append(f"{start} start: check {name} made no sample")
            if failures:
                misses.append(f"{start} start: check {name} failed {failures} times")
        for name in FLAGS:
            high, rising, held = flags[name]
            print(f"{start}: {name} high in {high} cycles, at a first reset edge rising {rising}, held {held}")
        print(f"{start}: reset edges met by run_count other than 0, lanes 0 to 7:{lanes.group(1)}")
        if verdict[0][0] != "PASS":
            misses.append(f"{start} start: the bench reports {verdict[0][1]} errors, see {log}")

    print(f"{'start':<8} {'check':<20} {'samples':>8} {'failures':>8}")
    for start, name, samples, failures in rows:
        print(f"{start:<8} {name:<20} {samples:>8} {failures:>8}")
    print(f"inside: build {built:.0f} s, whole run {time.time() - started:.0f} s")
    if misses:
        fail("; ".join(misses))
    print("inside: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
