#!/usr/bin/env python3
# ============================================================================
# run_tests.py : build tb_top once and run the top-level cases
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# ----------------------------------------------------------------------------
# Run list
# ----------------------------------------------------------------------------
# name, cases run one after the other on one bring-up, simulated-time limit
# in microseconds, and "full" for a run that is left out of the CI set and
# runs with --full (make top-test-full). Each step inside a case has its own,
# shorter deadline, so a case that stalls fails inside the simulation with the
# step named. The list is in order of expected length, longest first, so that
# the jobs end close together.
RUNS = [
    ("move_order",  ["move_order"],              25_000),
    # Mem reset at a point of start-up, one core reset and mem reset per
    # part. A part takes about 5 ms, 7 ms when the reset cuts a page write
    # and a second core reset follows, and the limit leaves room for two
    # stalled start-ups, each ended by a core reset, so that every part
    # still gets its verdict.
    ("startup_reset_1", ["startup_mem_reset_index_clear", "startup_mem_reset_790us"],    24_000),
    ("startup_reset_2", ["startup_mem_reset_record_reads", "startup_mem_reset_1453us"],  24_000),
    ("startup_reset_3", ["startup_mem_reset_record_second", "startup_mem_reset_carrier"], 24_000),
    ("startup_reset_4", ["startup_mem_reset_table_clear", "startup_mem_reset_reseal"],   24_000),
    ("startup_reset_5", ["startup_mem_reset_pass_one", "startup_mem_reset_final"],       24_000),
    ("startup_reset_6", ["startup_mem_reset_pass_two", "startup_mem_reset_378us"],       24_000),
    ("startup_reset_7", ["startup_mem_reset_last_scan", "startup_mem_reset_571us"],      24_000),
    ("move_restart", ["move_restart"],           16_000),
    ("r4",          ["r4"],                      16_000),
    ("reseal_cut",  ["reseal_cut"],              16_000),
    ("powercut",    ["powercut_ci"],             16_000),
    ("flush_rules", ["flush_empty", "boundary"], 12_000),
    ("degraded",    ["degraded"],                12_000),
    ("removal_6_8", ["remove_6_8"],              14_000),
    ("victim_twice", ["victim_twice"],           12_000),
    ("review_r",    ["r42_flush_queue", "r41_resume"], 12_000),
    ("link_resets", ["reset_rx", "reset_tx", "reset_session"], 10_000),
    ("idle_five",   ["idle_five"],               9_000),
    ("reset_mem",   ["reset_mem"],               9_000),
    ("r1",          ["r1", "r1_restart"],        9_000),
    ("link_errors", ["frames", "lost_clock"],    9_000),
    ("review_r47",  ["r47_flush_status"],        9_000),
    ("reset_core",  ["reset_core"],              9_000),
    ("reset_sdram", ["reset_sdram"],             9_000),
    ("board_frame", ["board_frame_reset"],       9_000),
    ("board_answer", ["board_frame_answer"],     9_000),
    ("flash", ["flash_update", "flash_protect", "flash_power_cut"], 9_000),
    ("power_fail",  ["power_fail"],              8_000),
    ("member_record",     ["member_record"],     8_000),
    ("member_write_fail", ["member_write_fail"], 8_000),
    ("board_port",  ["regs_meet", "reset_bc"],   6_000),
    ("tag_order",   ["tag_order"],               6_000),
    ("checker_selftest", ["checker_selftest"],   100),
    # Outside the CI set
    ("move_space",  ["move_space"],              40_000, "full"),
    ("move_space_timer", ["move_space_timer"],   40_000, "full"),
    ("removal_pq",  ["remove_4", "remove_4_5"],  24_000, "full"),
    ("r4_busy",     ["r4_busy"],                 16_000, "full"),
    ("removal_1_9", ["remove_1_9"],              14_000, "full"),
    ("member_return_stale", ["member_return_stale"], 16_000, "full"),
    ("member_third", ["member_third"],           12_000, "full"),
    # Review of the membership change, rows M1 to M6
    ("m1_summary_absent", ["m1_summary_absent"], 16_000, "full"),
    ("m2_stale_summary",  ["m2_stale_summary"],  16_000, "full"),
    ("m2_stale_written",  ["m2_stale_written"],  16_000, "full"),
    ("m3_presence_idle",  ["m3_presence_idle"],  9_000,  "full"),
    ("m4_blank",          ["m4_blank"],          12_000, "full"),
    ("m4_swapped",        ["m4_swapped"],        12_000, "full"),
    ("m5_foreign",        ["m5_foreign"],        12_000, "full"),
    ("m6_record_held",    ["m6_record_held"],    12_000, "full"),
    ("m6_record_refused", ["m6_record_refused"], 12_000, "full"),
    # Review of the membership fixes, rows N1, N2 and N5
    ("n1_bare_majority",   ["n1_bare_majority"],   24_000, "full"),
    ("n2_first_formation", ["n2_first_formation"], 14_000, "full"),
    ("n5_reset_mem",       ["n5_reset_mem"],       12_000, "full"),
    ("seq_wrap",    ["seq_wrap"],                16_000, "full"),
    ("flush_slow_member", ["flush_slow_member"], 16_000, "full"),
    ("fault_requests", ["fault_requests"],       10_000, "full"),
    ("fault_retire", ["fault_retire"],           10_000, "full"),
]

# Runs on a planted bad input. Each passes only when the simulation fails
# and its first error is the one the fault must cause. Nothing after that
# error is judged, so +stop_at_first_error ends the simulation there.
BAD_INPUTS = [
    ("scoreboard_flipped_read", ["checker_selftest"], ["+tb_flip_read_bit"], 100,
     r"read of block \d+: block \d+ read back data that decodes to no write"),
    ("parity_wrong_q", ["checker_selftest"], ["+tb_bad_q"], 100,
     r"Q does not hold"),
    ("member_clock_limit", ["regs_meet"], ["+emmc_ident_period=2500"], 6_000,
     r"eMMC models saw \d+ protocol faults in reset and identification"),
    # Start-up rules before review rows R4 and R13, restored by test switches
    ("r4_without_reseal", ["r4"], ["+rebuild_skip_reseal"], 16_000,
     r"block 88\d acknowledged with tag \d+, flash stripe \d+ slot \d+ holds"),
    ("reseal_own_horizon", ["reseal_cut"], ["+rebuild_reseal_horizon"], 16_000,
     r"after reseal cut during resealing: block \d+ acknowledged with tag \d+, flash stripe \d+ slot \d+ holds"),
    # r42's writes above the simulated table, as the case stood before
    ("block_outside_table", ["r42_flush_queue"], ["+tb_r42_first_block=1100"], 4_000,
     r"write of block 1100, outside the logical space of 1024 blocks"),
    # The board port's reset flop held clear through the power-on reset,
    # which only the design's own check sees. The run ends at 20 us, before
    # the link is up.
    ("board_reset_flop_clear", ["regs_meet"], ["+tb_board_reset_clear"], 20,
     r"bourges_top: the board port's local reset flop is clear while rst_core is high"),
]

# Runs of the fallback image, a build of its own made with --fallback
FALLBACK_RUNS = [
    ("fallback_image", ["fallback_image"], 2_000),
]

RUN_ARGS = ["+verilator+error+limit+1000000"]


def bring_up_limit():
    """The testbench's own limit on the bring-up, in microseconds."""
    with open(os.path.join(ROOT, "tests", "top", "tb_config.svh")) as handle:
        found = re.search(r"^`define TB_BRING_UP_US\s+([\d.]+)", handle.read(), re.MULTILINE)
    if not found:
        raise RuntimeError("no TB_BRING_UP_US in tests/top/tb_config.svh")
    return float(found.group(1))

# The wall-clock limit follows from the simulated-time limit at 5 us of
# simulated time per second, a quarter of the speed measured on a loaded
# machine, so the simulation's own deadlines come first.
def wall_limit(simulated_us):
    return 120 + simulated_us / 5.0


def rtl_files():
    files = []
    with open(os.path.join(ROOT, "rtl", "files.f")) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                files.append(os.path.join(ROOT, line))
    return files


def ref_sources():
    command = ["make", "-s", "--no-print-directory", "-f", "mk/ref.mk",
               "--eval", "tb-top-ref-sources: ; @echo $(REF_DPI_SRCS)", "tb-top-ref-sources"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.split():
        raise RuntimeError("cannot read REF_DPI_SRCS from mk/ref.mk: " + result.stderr.strip())
    return [os.path.join(ROOT, name) for name in result.stdout.split()]


# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
def build(build_dir, references, defines=(), jobs=8):
    sources = rtl_files() + [
        os.path.join(ROOT, "tests", "tb", "ecp5", "ecp5_models.sv"),
        os.path.join(ROOT, "tests", "tb", "models", "link_peer.sv"),
        os.path.join(ROOT, "tests", "tb", "models", "emmc_model.sv"),
        os.path.join(ROOT, "tests", "tb", "models", "sdram_model.sv"),
        os.path.join(ROOT, "tests", "tb", "models", "spi_flash_model.sv"),
        os.path.join(ROOT, "tests", "top", "tb_top.sv"),
        os.path.join(ROOT, "tests", "top", "tb_exit.cpp"),
        os.path.join(ROOT, "tests", "top", "tb_fork.cpp"),
    ] + references
    missing = [name for name in sources if not os.path.exists(name)]
    if missing:
        return False, "missing sources: " + " ".join(missing)
    # Loops are unrolled up to four iterations only. At the default limit the
    # thirteen eMMC models alone give 19 MB of C++ and the build takes nine
    # minutes instead of four.
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--unroll-count", "4",
        "--top-module", "tb_top", "--Mdir", os.path.join(build_dir, "verilator"), "-o", "tb_top",
        "-I" + os.path.join(ROOT, "tests", "top"), "-I" + os.path.join(ROOT, "rtl", "common"),
        "-CFLAGS", "-std=c++17 -O2 -I" + os.path.join(ROOT, "ref"),
    ] + ["+define+" + name for name in defines] + sources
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


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Cases that start without a bring-up of the sled
NO_BRING_UP = {"checker_selftest", "fallback_image"}


def run_case(binary, log_dir, name, plusargs, limit):
    log_path = os.path.join(log_dir, name + ".log")
    command = [binary] + RUN_ARGS + plusargs
    start = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=limit).returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.time() - start
    with open(log_path, errors="replace") as log:
        text = log.read()
    return status, text, seconds, log_path


# ----------------------------------------------------------------------------
# Runs forked from one bring-up
# ----------------------------------------------------------------------------
# The simulation is deterministic, so a run forked from the sled once it is
# ready starts in exactly the state that a bring-up of its own would reach.
# Its log begins with the lines of the shared bring-up, as a run of its own
# would. Runs with test switches or without a bring-up still run alone.
class SharedBringUp:
    def __init__(self, binary, log_dir):
        self.log_path = os.path.join(log_dir, "bring_up.log")
        command_read, self.command_write = os.pipe()
        reply_read, reply_write = os.pipe()
        self.command = [binary] + RUN_ARGS + [f"+fork_command_fd={command_read}",
                                              f"+fork_reply_fd={reply_write}"]
        self.limit = wall_limit(bring_up_limit())
        self.lock = threading.Lock()
        self.ready = threading.Event()
        self.ready_seconds = None
        self.pids = {}
        self.exits = {}
        self.ended = {}
        self.started = time.time()
        with open(self.log_path, "w") as log:
            log.write(" ".join(self.command) + "\n")
            log.flush()
            self.process = subprocess.Popen(self.command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                            pass_fds=(command_read, reply_write))
        os.close(command_read)
        os.close(reply_write)
        threading.Thread(target=self.listen, args=(reply_read,), daemon=True).start()
        threading.Thread(target=self.watch, daemon=True).start()

    def listen(self, reply_read):
        with os.fdopen(reply_read) as replies:
            for line in replies:
                words = line.split()
                with self.lock:
                    if words[:1] == ["ready"]:
                        self.ready_seconds = time.time() - self.started
                        self.ready.set()
                    elif words[:1] == ["started"] and len(words) == 3:
                        self.pids[words[1]] = int(words[2])
                    elif words[:1] == ["exited"] and len(words) == 3:
                        self.exits[words[1]] = int(words[2])
                        self.event(words[1]).set()
        # The server has ended: every run still waiting ends with it
        with self.lock:
            self.ready.set()
            for event in self.ended.values():
                event.set()

    def watch(self):
        if not self.ready.wait(self.limit):
            self.process.kill()

    def event(self, name):
        if name not in self.ended:
            self.ended[name] = threading.Event()
        return self.ended[name]

    def bring_up_text(self):
        with open(self.log_path, errors="replace") as log:
            return log.read().split("\n", 1)[-1]

    def run(self, log_dir, name, parts, simulated, limit):
        """Forks one run: (status, text, seconds, log path) as run_case gives."""
        log_path = os.path.join(log_dir, name + ".log")
        self.ready.wait()
        with open(log_path, "w") as log:
            log.write(" ".join(self.command + [f"+case={','.join(parts)}", f"+timeout_us={simulated}"]) + "\n")
            log.write(self.bring_up_text())
        start = time.time()
        with self.lock:
            waiting = self.event(name)
            serving = self.ready_seconds is not None and not waiting.is_set()
            if serving:
                os.write(self.command_write,
                         f"run\t{name}\t{','.join(parts)}\t{simulated}\t{log_path}\n".encode())
        status = 1
        if serving:
            if waiting.wait(limit):
                status = self.exits.get(name, 1)
            else:
                with self.lock:
                    pid = self.pids.get(name)
                if pid is not None:
                    try:
                        os.kill(pid, signal.SIGKILL)
                    except ProcessLookupError:
                        pass
                waiting.wait(30)
                status = None
        seconds = time.time() - start
        with open(log_path, errors="replace") as log:
            text = log.read()
        if not serving:
            text += "FAIL bring_up: the shared bring-up ended before the sled was ready\n"
        return status, text, seconds, log_path

    def close(self):
        os.close(self.command_write)
        try:
            return self.process.wait(timeout=60)
        except subprocess.TimeoutExpired:
            self.process.kill()
            return self.process.wait()


def first_error(text):
    for pattern in (r"^FAIL .*$", r"^ERROR .*$", r"^%Error.*$", r"^.*[Ee]rror.*$"):
        found = re.search(pattern, text, re.MULTILINE)
        if found:
            return found.group(0)
    return "no verdict line in the output"


def part_lines(text):
    return re.findall(r"^PART (\S+) (PASS|FAIL|NOT RUN)(?:: (.*))?$", text, re.MULTILINE)


# An RTL $error, $fatal or failed assertion, as Verilator prints it
RTL_ERROR = re.compile(r"^(?:\[\d+\] )?%(?:Error|Fatal)(?:-[A-Z]+)?: .*$")
# The file that raised it, which Verilator names without its folder
ERROR_FILE = re.compile(r"%(?:Error|Fatal)(?:-[A-Z]+)?: (?:\S*/)?([^/\s:]+):\d+:")


def design_error(line, design_files):
    """An RTL error raised in a file of the design, not in a model."""
    found = ERROR_FILE.search(line) if RTL_ERROR.match(line) else None
    return found is not None and found.group(1) in design_files


def part_verdicts(parts, text):
    """Verdict of every part: (name, passed, reason). An RTL error line fails
    the part whose verdict line follows it, or every part when it comes after
    the last verdict line."""
    verdicts = []
    pending_error = ""
    reported = {}
    for line in text.splitlines():
        if RTL_ERROR.match(line):
            pending_error = pending_error or line.strip()
            continue
        found = re.match(r"^PART (\S+) (PASS|FAIL|NOT RUN)(?:: (.*))?$", line)
        if found and found.group(1) not in reported:
            passed = found.group(2) == "PASS" and not pending_error
            reason = pending_error if found.group(2) == "PASS" else \
                f"{found.group(2)}: {found.group(3) or ''}".rstrip(": ")
            reported[found.group(1)] = (passed, "" if passed else reason)
            pending_error = ""
    for part in parts:
        if part not in reported:
            verdicts.append((part, False, "no verdict line"))
        elif pending_error:
            verdicts.append((part, False, "after the last part: " + pending_error))
        else:
            verdicts.append((part,) + reported[part])
    return verdicts


def known_cases(path=os.path.join(ROOT, "tests", "known_issues.txt")):
    """Cases listed as known failures, as 'top-level/<case> | reason'."""
    cases = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            name, _, reason = line.partition("|")
            name = name.strip()
            if name.startswith("top-level/"):
                cases[name[len("top-level/"):]] = reason.strip()
    return cases


def judge(name, case, parts, status, text, limit):
    if status is None:
        return False, f"wall-clock limit of {limit:.0f} s reached"
    passed_line = re.search(rf"^PASS {re.escape(case)}$", text, re.MULTILINE) is not None
    reported = [found[0] for found in part_lines(text)]
    errors = [line for line in text.splitlines() if RTL_ERROR.match(line)]
    if status == 0 and passed_line and reported != parts:
        return False, "PASS without a verdict for every part"
    if status == 0 and passed_line and errors:
        return False, "RTL error: " + errors[0].strip()
    if status == 0 and passed_line:
        return True, ""
    if status == 0:
        return False, "exit status 0 without a PASS line"
    if status < 0:
        return False, f"killed by signal {-status}: {first_error(text)}"
    return False, first_error(text)


def judge_known(parts, good, reason, text, known):
    """Result of a run with its listed cases: (failed, lines). A failing
    listed part is reported and does not fail the set, a passing listed part
    fails it so the list stays true, and any other failing part fails it."""
    if good:
        verdicts = [(part, True, "") for part in parts]
    else:
        verdicts = part_verdicts(parts, text)
        # A run that failed outside any part (time-out, crash, build) fails
        # every part that has no failing verdict of its own
        if all(passed for _, passed, _ in verdicts):
            verdicts = [(part, False, reason) for part in parts]
    failed = False
    lines = []
    for part, passed, why in verdicts:
        if part in known and passed:
            failed = True
            lines.append(f"part {part}: PASS but listed as a known issue")
        elif part in known:
            lines.append(f"part {part}: KNOWN  {why}")
        elif not passed:
            failed = True
            lines.append(f"part {part}: FAIL  {why}")
        else:
            lines.append(f"part {part}: PASS")
    return failed, lines


def self_test():
    """The judging rules on made-up logs, each with its expected outcome."""
    two = ["first", "second"]
    cases = [
        ("RTL error inside a passing part", two, "%Error: x.sv:1: Assertion failed\nPART first PASS\nPART second PASS\n", {}, True),
        ("timed RTL error", ["first"], "[120] %Error: x.sv:1: bad\nPART first PASS\n", {}, True),
        ("RTL error after the last part", ["first"], "PART first PASS\n%Fatal: x.sv:2: stop\n", {}, True),
        ("listed part fails", two, "PART first PASS\nPART second FAIL: lost\n", {"second": "r"}, False),
        ("listed part passes", two, "PART first PASS\nPART second PASS\n", {"second": "r"}, True),
        ("unlisted part fails", two, "PART first FAIL: x\nPART second NOT RUN\n", {"first": "r"}, True),
        ("missing verdict", two, "PART first PASS\n", {}, True),
        ("clean run", two, "PART first PASS\nPART second PASS\n", {}, False),
    ]
    planted = [
        ("planted error first", 1, "ERROR 5.0 ns [x]: planted\nERROR 6.0 ns [x]: other\n", True),
        ("other error first", 1, "ERROR 5.0 ns [x]: other\nERROR 6.0 ns [x]: planted\n", False),
        ("design error alone", 0, "[5] %Error: x.sv:1: Assertion failed in t: planted\nPASS x\n", True),
        ("design error before a testbench error", 1,
         "[5] %Error: /r/rtl/x.sv:1: planted\nERROR 9.0 ns [x]: other\n", True),
        ("design error not the planted one", 0, "%Error: x.sv:1: other\nPASS x\n", False),
        ("model error before the planted one", 1,
         "%Error: model.sv:1: planted\nERROR 5.0 ns [x]: other\n", False),
        ("model error alone", 0, "%Error: model.sv:1: planted\nPASS x\n", False),
        ("clean run", 0, "PASS x\n", False),
    ]
    bad = 0
    for title, status, text, expect_rejected in planted:
        rejected, _ = judge_bad(status, text, 100, r"planted", {"x.sv"})
        if rejected != expect_rejected:
            bad += 1
            print(f"self-test: planted run, {title}: judged {'rejected' if rejected else 'not rejected'}")
    for title, parts, text, known, expect_failed in cases:
        clean = not any(RTL_ERROR.match(line) for line in text.splitlines()) and \
            all(verdict == "PASS" for _, verdict, _ in part_lines(text)) and \
            [found[0] for found in part_lines(text)] == parts
        failed, _ = judge_known(parts, clean, "run failed", text, known)
        if failed != expect_failed:
            bad += 1
            print(f"self-test: {title}: judged {'failed' if failed else 'passed'}")
    print(f"self-test: {len(cases) + len(planted) - bad} of {len(cases) + len(planted)} judged as expected")
    return bad == 0


def judge_bad(status, text, limit, expected, design_files=None):
    """The first error must be the planted one. A testbench error counts, and
    so does an error raised in a design file, because a fault that only the
    design's own check sees leaves the testbench going. The models report
    through $error as well, and their lines are passed over."""
    if status is None:
        return False, f"wall-clock limit of {limit:.0f} s reached"
    if design_files is None:
        design_files = {os.path.basename(name) for name in rtl_files()}
    errors = [line.strip() for line in text.splitlines()
              if line.startswith("ERROR ") or design_error(line, design_files)]
    if status == 0 and not errors:
        return False, "the planted fault was not detected"
    if not errors:
        return False, "failed without a testbench error: " + first_error(text)
    if not re.search(expected, errors[0]):
        return False, "first error is not the planted one: " + errors[0]
    return True, "rejected: " + errors[0]


def plan(names, full=False):
    """Runs to do: (name, parts, plusargs, wall limit, expected first error).
    A run marked "full" is left out of the CI set and runs with --full or
    when it is named."""
    runs = []
    every = []
    for entry in RUNS:
        name, parts, simulated = entry[:3]
        run = (name, parts, [f"+timeout_us={simulated}"], wall_limit(simulated), None)
        every.append(run)
        if full or "full" not in entry[3:]:
            runs.append(run)
    for name, parts, extra, simulated, expected in BAD_INPUTS:
        run = (name, parts, [f"+timeout_us={simulated}", "+stop_at_first_error"] + extra,
               wall_limit(simulated), expected)
        every.append(run)
        runs.append(run)
    if not names:
        # Longest first, planted inputs included, so the jobs end together
        return sorted(runs, key=lambda run: -run[3]), []
    chosen = [run for run in every if run[0] in names]
    known = {run[0] for run in every}
    cases = {part for entry in RUNS for part in entry[1]}
    # A single case can be run alone, with the limit of the run that holds it
    for name in names:
        if name in known:
            continue
        if name not in cases:
            return [], [name]
        holder = next(entry for entry in RUNS if name in entry[1])
        chosen.append((name, [name], [f"+timeout_us={holder[2]}"], wall_limit(holder[2]), None))
    return chosen, []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "top"))
    # Every core but two by default. The other checks of make test hold most
    # cores only while they build and synthesize, and the runs go on after.
    cores = os.cpu_count() or 1
    parser.add_argument("--jobs", type=int, default=max(1, cores - 2))
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--build-only", action="store_true")
    parser.add_argument("--build-jobs", type=int, default=8)
    parser.add_argument("--separate", action="store_true",
                        help="give every run a bring-up of its own instead of forking it")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--full", action="store_true", help="also the runs outside the CI set")
    parser.add_argument("--fallback", action="store_true",
                        help="build the fallback image and run its runs instead")
    parser.add_argument("names", nargs="*")
    options = parser.parse_args()
    global RUNS, BAD_INPUTS
    if options.fallback:
        RUNS, BAD_INPUTS = FALLBACK_RUNS, []
    if options.self_test:
        return 0 if self_test() else 1
    if not self_test():
        return 1
    known = known_cases()
    jobs = max(1, min(options.jobs, cores))
    started = time.time()

    runs, unknown = plan(options.names, options.full)
    if unknown:
        print("unknown run or case: " + " ".join(unknown))
        return 2

    build_dir = options.build
    log_dir = os.path.join(build_dir, "logs")
    os.makedirs(log_dir, exist_ok=True)
    binary = os.path.join(build_dir, "verilator", "tb_top")

    built, reason = True, ""
    if not options.no_build:
        try:
            built, reason = build(build_dir, ref_sources(),
                                  ["TB_FALLBACK"] if options.fallback else [], options.build_jobs)
        except (OSError, RuntimeError) as error:
            built, reason = False, str(error)
    elif not os.path.exists(binary):
        built, reason = False, "no testbench binary at " + binary
    if not options.no_build:
        print(f"build {'done' if built else 'failed'} in {time.time() - started:.0f} s", flush=True)

    if options.build_only:
        if not built:
            print("build failed: " + reason)
        return 0 if built else 1

    passed = failed = 0
    if not built:
        for run in runs:
            print(f"FAIL {run[0]}")
            print(f"     build: {reason}")
            failed += 1
        print(f"{passed} passed, {failed} failed")
        return 1

    # Runs that need a bring-up of their own start first, beside the shared one
    forked = [run for run in runs if run[4] is None and not NO_BRING_UP.intersection(run[1])
              and len(run[2]) == 1 and run[2][0].startswith("+timeout_us=")]
    if options.separate or len(forked) < 2:
        forked = []
    runs = [run for run in runs if run not in forked] + forked
    shared = None
    try:
        if forked:
            shared = SharedBringUp(binary, log_dir)
    except (OSError, RuntimeError) as error:
        print(f"shared bring-up not started: {error}")
        return 1

    def start(name, parts, args, limit):
        if shared is not None and any(run[0] == name for run in forked):
            return shared.run(log_dir, name, parts, int(args[0].split("=", 1)[1]), limit)
        return run_case(binary, log_dir, name, ["+case=" + ",".join(parts)] + args, limit)

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(start, name, parts, args, limit) for name, parts, args, limit, _ in runs]
        for (name, parts, args, limit, expected), future in zip(runs, futures):
            status, text, seconds, log_path = future.result()
            detail = f"{seconds:6.1f} s  {os.path.relpath(log_path, ROOT)}"
            if expected is None:
                good, reason = judge(name, ",".join(parts), parts, status, text, limit)
                run_failed, lines = judge_known(parts, good, reason, text, known)
                verdict = "PASS" if good else ("FAIL" if run_failed else "KNOWN")
                good = not run_failed
            else:
                good, reason = judge_bad(status, text, limit, expected)
                verdict, lines = ("PASS" if good else "FAIL"), []
            print(f"{verdict} {name}", flush=True)
            print(f"     {detail}" + (f"  {reason}" if reason else ""), flush=True)
            for line in lines:
                print(f"     {line}", flush=True)
            if good:
                passed += 1
            else:
                failed += 1

    if shared is not None:
        status = shared.close()
        if shared.ready_seconds is None:
            print(f"FAIL bring-up shared by {len(forked)} runs: ended before the sled was ready, "
                  f"{os.path.relpath(shared.log_path, ROOT)}")
        else:
            print(f"bring-up shared by {len(forked)} runs: ready in {shared.ready_seconds:.0f} s, "
                  f"{os.path.relpath(shared.log_path, ROOT)}")
        if status != 0:
            print(f"FAIL the shared bring-up exited with {status}")
            failed += 1

    print(f"{passed} passed, {failed} failed, {time.time() - started:.0f} s in all")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
