#!/usr/bin/env python3
# ============================================================================
# powercut_summary.py : cuts per phase over the power-cut simulations
# ============================================================================

import argparse
import io
import os
import re
import sys
import tempfile

PHASES = ["filling", "seal", "summary", "durable", "retirement", "acknowledgement",
          "carrier", "freeing", "move", "rebuild", "reseal"]
CASE = "powercut_full"

# ----------------------------------------------------------------------------
# Log lines
# ----------------------------------------------------------------------------
# Every line of a simulation log must match one of these. The first line is
# the command that the make target writes.
NAMES = "|".join(PHASES)
KEY = "(" + NAMES + ")"
COMMAND = re.compile(r"^RUN \S+.*$")
PLAN = re.compile(r"^PLAN seed (\d+) attempts (\d+): ((?:" + NAMES + r")(?:,(?:" + NAMES + r"))*)$")
CUT = re.compile(r"^CUT " + KEY + r" (\d+\.\d) us$")
MISS = re.compile(r"^MISS " + KEY + r" (\d+\.\d) us$")
CUTS = re.compile(r"^CUTS seed (\d+) cuts (\d+) missed (\d+)$")
NOTE = re.compile(r"^NOTE  (\d+\.\d) ns \[.*\]: .*$")
ERROR = re.compile(r"^ERROR (\d+\.\d) ns \[.*\]: .*$")
PEER = re.compile(r"^peer: .*$")
PART = re.compile(r"^PART (\S+) (PASS|FAIL|NOT RUN)(?:: .*)?$")
PASS = re.compile(r"^PASS (\S+)$")
FAIL = re.compile(r"^FAIL (\S+): .*$")
RTL_ERROR = re.compile(r"^(?:\[\d+\] )?%(?:Error|Fatal)(?:-[A-Z]+)?: .*$")
STATUS = re.compile(r"^exit (\d+) seconds (\d+)$")

# timeout(1) exits with 124, or 128 + 9 when it has to kill
TIMEOUT_STATUS = (124, 137)


class Run:
    def __init__(self, name):
        self.name = name
        self.seed = None
        self.plan = []
        self.cuts = {phase: 0 for phase in PHASES}
        self.misses = {phase: 0 for phase in PHASES}
        self.totals = None
        self.verdict = None
        self.status = None
        self.seconds = None
        self.simulated_ns = 0.0
        self.problems = []
        self.first_error = ""


# ----------------------------------------------------------------------------
# One simulation
# ----------------------------------------------------------------------------
def read_run(log_path):
    run = Run(os.path.splitext(os.path.basename(log_path))[0])
    status_path = os.path.splitext(log_path)[0] + ".status"
    if not os.path.exists(log_path):
        run.problems.append("no log " + log_path)
        return run
    if not os.path.exists(status_path):
        run.problems.append("no exit status " + status_path)
    else:
        with open(status_path) as handle:
            text = handle.read().strip()
        found = STATUS.match(text)
        if not found:
            run.problems.append(f"unparsed exit status '{text}'")
        else:
            run.status, run.seconds = int(found.group(1)), int(found.group(2))

    with open(log_path, errors="replace") as handle:
        lines = handle.read().splitlines()
    if not lines or not COMMAND.match(lines[0]):
        run.problems.append("the log does not start with its command line")
    for number, line in enumerate(lines[1:], 2):
        found = None
        for pattern in (NOTE, ERROR, CUT, MISS, PLAN, CUTS, PEER, PART, PASS, FAIL, RTL_ERROR):
            found = pattern.match(line)
            if found:
                break
        if not found:
            run.problems.append(f"line {number} not parsed: {line[:120]}")
            continue
        if pattern in (NOTE, ERROR):
            run.simulated_ns = max(run.simulated_ns, float(found.group(1)))
        if pattern in (ERROR, FAIL, RTL_ERROR) and not run.first_error:
            run.first_error = line
        if pattern is CUT:
            run.cuts[found.group(1)] += 1
        elif pattern is MISS:
            run.misses[found.group(1)] += 1
        elif pattern is PLAN:
            if run.seed is not None:
                run.problems.append(f"line {number}: a second PLAN line")
            run.seed = int(found.group(1))
            run.plan = found.group(3).split(",")
            if len(run.plan) != int(found.group(2)):
                run.problems.append(f"line {number}: the plan lists {len(run.plan)} phases, not {found.group(2)}")
        elif pattern is CUTS:
            run.totals = (int(found.group(2)), int(found.group(3)))
        elif pattern in (PASS, FAIL):
            if found.group(1) != CASE:
                run.problems.append(f"line {number}: verdict of case {found.group(1)}, not {CASE}")
            run.verdict = "PASS" if pattern is PASS else "FAIL"

    # checks of one run
    cuts = sum(run.cuts.values())
    misses = sum(run.misses.values())
    if run.seed is None:
        run.problems.append("no PLAN line")
    if run.status is not None and run.status in TIMEOUT_STATUS:
        run.problems.append(f"timed out (exit status {run.status})")
    elif run.status not in (None, 0):
        run.problems.append(f"exit status {run.status}")
    if run.verdict is None:
        run.problems.append("no verdict line")
    elif run.verdict == "FAIL":
        run.problems.append("FAIL: " + (run.first_error or "no error line"))
    if run.verdict == "PASS" and run.first_error:
        run.problems.append("PASS with an error line: " + run.first_error)
    if run.verdict == "PASS" and run.totals is None:
        run.problems.append("PASS without a CUTS line")
    if run.totals is not None and run.totals != (cuts, misses):
        run.problems.append(f"CUTS line gives {run.totals[0]} cuts and {run.totals[1]} missed, "
                            f"the CUT and MISS lines {cuts} and {misses}")
    if run.totals is not None and run.plan and cuts + misses != len(run.plan):
        run.problems.append(f"{cuts + misses} attempts made of {len(run.plan)} planned")
    return run


# ----------------------------------------------------------------------------
# Summary over every simulation
# ----------------------------------------------------------------------------
def summarize(log_paths, min_cuts, out=sys.stdout):
    runs = [read_run(path) for path in log_paths]
    failed = []
    if not runs:
        failed.append("no simulation logs given")

    print(f"{'Run':<16} {'Seed':>4} {'Attempts':>8} {'Cuts':>5} {'Wall':>7} {'Simulated':>11}  Verdict", file=out)
    for run in runs:
        wall = f"{run.seconds} s" if run.seconds is not None else "-"
        verdict = "PASS" if not run.problems else "FAIL"
        print(f"{run.name:<16} {run.seed if run.seed is not None else '-':>4} {len(run.plan):>8} "
              f"{sum(run.cuts.values()):>5} {wall:>7} {run.simulated_ns / 1000.0:>8.0f} us  {verdict}", file=out)
        for problem in run.problems:
            print(f"    {problem}", file=out)
            failed.append(f"{run.name}: {problem}")

    print(file=out)
    print(f"{'Phase':<16} {'Cuts':>5} {'Missed':>7}  Cuts per run", file=out)
    for phase in PHASES:
        cuts = sum(run.cuts[phase] for run in runs)
        misses = sum(run.misses[phase] for run in runs)
        spread = " ".join(f"{run.cuts[phase]}" for run in runs)
        print(f"{phase:<16} {cuts:>5} {misses:>7}  {spread}", file=out)
        if cuts < min_cuts:
            failed.append(f"phase {phase}: {cuts} cuts, fewer than {min_cuts}")

    print(file=out)
    for reason in failed:
        print("FAIL " + reason, file=out)
    total = sum(sum(run.cuts.values()) for run in runs)
    if failed:
        print(f"FAIL power-cut set: {len(failed)} problems, {total} cuts in {len(runs)} runs", file=out)
    else:
        print(f"PASS power-cut set: {total} cuts in {len(runs)} runs, every phase at least {min_cuts}", file=out)
    return not failed


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# A passing set of two made-up logs, then one bad input at a time, each of
# which must fail the summary for its own reason.
def fake_log(plan, cuts, misses=(), verdict="PASS", totals=True, extra=()):
    lines = ["RUN tb_top +case=powercut_full",
             "NOTE  0.0 ns [bring-up]: peer link down",
             f"PLAN seed 1 attempts {len(plan)}: {','.join(plan)}"]
    time = 1000.0
    for phase in cuts:
        lines.append(f"CUT {phase} {time:.1f} us")
        time += 5000.0
    for phase in misses:
        lines.append(f"MISS {phase} {time:.1f} us")
    lines += list(extra)
    if totals:
        lines.append(f"CUTS seed 1 cuts {len(cuts)} missed {len(misses)}")
    lines.append("peer: link ups 3, clock losses 2, sent 60, received 41, duplicates 0")
    if verdict == "PASS":
        lines += [f"PART {CASE} PASS", f"PASS {CASE}"]
    else:
        lines.append(f"ERROR 9000.0 ns [{CASE}: cut 1 (seal)]: made-up error")
        lines += [f"PART {CASE} FAIL: made-up error", f"FAIL {CASE}: made-up error"]
    return "\n".join(lines) + "\n"


def self_test():
    first = PHASES[:6]
    second = PHASES[6:]
    good = [(fake_log(first, first), "exit 0 seconds 10"), (fake_log(second, second), "exit 0 seconds 12")]
    bad = [
        ("a phase with no cut", "FAIL phase reseal: 0 cuts",
         [good[0], (fake_log(second, second[:-1], misses=second[-1:]), "exit 0 seconds 9")]),
        ("a failed simulation", "FAIL set_1: FAIL: ERROR",
         [good[0], (fake_log(second, second, verdict="FAIL"), "exit 1 seconds 9")]),
        ("a time-out", "FAIL set_1: timed out",
         [good[0], (fake_log(second, second, totals=False), "exit 124 seconds 9")]),
        ("an unparsed line", "FAIL set_1: line 9 not parsed: CUT sealing",
         [good[0], (fake_log(second, second, extra=["CUT sealing 3.0 us"]), "exit 0 seconds 9")]),
        ("a missing exit status", "FAIL set_1: no exit status",
         [good[0], (fake_log(second, second), None)]),
        ("counts that disagree", "FAIL set_1: CUTS line gives 5 cuts",
         [good[0], (fake_log(second, second, extra=[f"CUT {second[0]} 1.0 us"]), "exit 0 seconds 9")]),
    ]
    passed = True
    with tempfile.TemporaryDirectory() as folder:
        for label, reason, runs in [("good set", "PASS power-cut set", good)] + bad:
            paths = []
            for index, (text, status) in enumerate(runs):
                path = os.path.join(folder, f"set_{index}.log")
                with open(path, "w") as handle:
                    handle.write(text)
                status_path = os.path.join(folder, f"set_{index}.status")
                if os.path.exists(status_path):
                    os.remove(status_path)
                if status is not None:
                    with open(status_path, "w") as handle:
                        handle.write(status + "\n")
                paths.append(path)
            text = io.StringIO()
            verdict = summarize(paths, 1, text)
            right = verdict == (label == "good set") and reason in text.getvalue()
            print(f"self-test {label}: {'passed' if verdict else 'failed'}{'' if right else ' (WRONG)'}")
            if not right:
                print(text.getvalue())
            passed &= right
    print("self-test " + ("PASS" if passed else "FAIL"))
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--min-cuts", type=int, default=1)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("logs", nargs="*")
    options = parser.parse_args()
    if options.self_test:
        return 0 if self_test() else 1
    return 0 if summarize(options.logs, max(1, options.min_cuts)) else 1


if __name__ == "__main__":
    sys.exit(main())
