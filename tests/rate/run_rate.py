#!/usr/bin/env python3
# ============================================================================
# run_rate.py : build tb_rate and run the sustained rate run
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# Figures the run must print, each on its own RATE line
FIGURES = [
    "window_us", "window_seals", "write_offered", "write_sent", "write_placed",
    "relocation_placed", "write_into_stripes", "write_completed", "write_lag_max",
    "read_offered", "read_issued", "read_returned", "read_latency_mean", "read_latency_max",
    "relocation_offered", "relocation_named", "relocation_retired", "host_retired",
    "relocation_read", "read_total",
    "bus_data_mean", "bus_held_mean", "device_busy_mean", "device_occupied_mean",
    "credits_mean", "credits_peak", "rx_slots_mean", "rx_slots_peak",
    "replay_kib_mean", "replay_kib_peak",
]

# A full-length run covers about 12.5 ms of simulated time at 15 to 20 us of
# simulated time per second, so the default wall-clock limit is twice that.
WALL_LIMIT = 3600


def rtl_files():
    files = []
    with open(os.path.join(ROOT, "rtl", "files.f")) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                files.append(os.path.join(ROOT, line))
    return files


def build(build_dir, defines):
    sources = rtl_files() + [
        os.path.join(ROOT, "tests", "tb", "ecp5", "ecp5_models.sv"),
        os.path.join(ROOT, "tests", "tb", "models", "link_peer.sv"),
        os.path.join(ROOT, "tests", "tb", "models", "emmc_model.sv"),
        os.path.join(ROOT, "tests", "tb", "models", "sdram_model.sv"),
        os.path.join(ROOT, "tests", "rate", "tb_rate.sv"),
        os.path.join(ROOT, "tests", "top", "tb_exit.cpp"),
    ]
    missing = [name for name in sources if not os.path.exists(name)]
    if missing:
        return False, "missing sources: " + " ".join(missing)
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--unroll-count", "4",
        "--top-module", "tb_rate", "--Mdir", os.path.join(build_dir, "verilator"), "-o", "tb_rate",
        "-I" + os.path.join(ROOT, "tests", "rate"), "-I" + os.path.join(ROOT, "tests", "top"),
        "-I" + os.path.join(ROOT, "rtl", "common"), "-CFLAGS", "-std=c++17 -O2",
    ] + ["-D" + define for define in defines] + sources
    log_path = os.path.join(build_dir, "build.log")
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(part) for part in command) + "\n")
        log.flush()
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log_path) as log:
            errors = [line.rstrip() for line in log if "%Error" in line or "error:" in line]
        return False, (errors[0] if errors else f"verilator exited with {status}") + f" (see {log_path})"
    return True, ""


def source_state():
    """Commit of the tree and the changed files under rtl/ and tests/."""
    head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--short", "rtl", "tests"], cwd=ROOT,
                            capture_output=True, text=True)
    if head.returncode != 0:
        return "commit unknown (not a git checkout)"
    changed = [line[3:] for line in status.stdout.splitlines()]
    if not changed:
        return f"commit {head.stdout.strip()}"
    return f"commit {head.stdout.strip()} with uncommitted changes in " + " ".join(changed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "rate"))
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--define", action="append", default=[],
                        help="Verilog define for the build, e.g. RATE_EMMC_WRITE_MB=30.0")
    parser.add_argument("--log", default="rate.log")
    parser.add_argument("--wall-limit", type=int, default=WALL_LIMIT,
                        help="wall-clock limit of the run in seconds, for longer windows")
    parser.add_argument("plusargs", nargs="*", help="plusargs for tb_rate, e.g. +write_mbps=400")
    options = parser.parse_args()
    started = time.time()

    os.makedirs(options.build, exist_ok=True)
    binary = os.path.join(options.build, "verilator", "tb_rate")
    # The tree is recorded when the binary is built, since a later run may
    # reuse the binary after the tree has changed
    source_path = os.path.join(options.build, "source.txt")
    if not options.no_build:
        with open(source_path, "w") as handle:
            handle.write(source_state() + "\n")
        built, reason = build(options.build, options.define)
        print(f"build {'done' if built else 'failed'} in {time.time() - started:.0f} s", flush=True)
        if not built:
            print("FAIL rate: build: " + reason)
            return 1
    elif not os.path.exists(binary):
        print("FAIL rate: no testbench binary at " + binary)
        return 1

    log_path = os.path.join(options.build, options.log)
    command = [binary, "+verilator+error+limit+1000000"] + options.plusargs
    run_start = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        try:
            with open(source_path) as handle:
                log.write("SOURCE built from " + handle.read().strip() + "\n")
        except OSError:
            log.write("SOURCE unknown, no record of the build\n")
        log.flush()
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=options.wall_limit).returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.time() - run_start
    with open(log_path, errors="replace") as log:
        text = log.read()

    # Summary table and figures as printed by the testbench
    for line in text.splitlines():
        if line.startswith(("RATE ", "  ", "ERROR ", "SOURCE ")) or line.startswith(("PASS", "FAIL")):
            print(line)
    print(f"run took {seconds:.0f} s of wall time, {time.time() - started:.0f} s with the build; "
          f"log {os.path.relpath(log_path, ROOT)}")

    found = set(re.findall(r"^RATE (\S+) ", text, re.MULTILINE))
    missing = [name for name in FIGURES if name not in found]
    verdict = re.search(r"^(PASS|FAIL) rate", text, re.MULTILINE)
    if status is None:
        print(f"FAIL rate: wall-clock limit of {options.wall_limit} s reached")
        return 1
    if status < 0:
        print(f"FAIL rate: killed by signal {-status}")
        return 1
    if not verdict:
        print(f"FAIL rate: no verdict line, exit status {status}")
        return 1
    if verdict.group(1) == "PASS" and status != 0:
        print(f"FAIL rate: PASS line with exit status {status}")
        return 1
    if verdict.group(1) == "PASS" and missing:
        print("FAIL rate: figures missing from the output: " + " ".join(missing))
        return 1
    return 0 if verdict.group(1) == "PASS" and status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
