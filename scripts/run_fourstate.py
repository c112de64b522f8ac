#!/usr/bin/env python3
"""Run the four-state reset check in Icarus, with every clock running and with each forwarded clock
stopped from power-up, then with planted faults that it must catch."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def run(binary, plusargs, log_path):
    """Return True for PASS, False for FAIL and None where the run gave no verdict."""
    name = " ".join(plusargs) or "clean run"
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["vvp", "-n", binary] + plusargs, cwd=ROOT, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=600)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    text = open(log_path, errors="replace").read()
    verdicts = re.findall(r"^fourstate: (PASS|FAIL.*)$", text, re.MULTILINE)
    counts = re.findall(r"^fourstate: (\d+) samples, (\d+) with an unknown output", text, re.MULTILINE)
    held = re.findall(r"^fourstate: (\d+) samples of the stopped link, (\d+) with", text, re.MULTILINE)
    stopped = any(option.startswith("+stop_clock=") for option in plusargs)
    # a run-time error of the simulator can leave a force or a compare undone, so it gives no verdict
    errors = re.findall(r"^(?:VVP ERROR|%\S+ error).*$", text, re.MULTILINE)
    if errors:
        print("fourstate: %s: %s" % (name, errors[0]), flush=True)
    if code != 0 or errors or len(verdicts) != 1 or len(counts) != 1 or len(held) != (1 if stopped else 0):
        print("fourstate: %s: no verdict in %s (exit %s)" % (name, log_path, code), flush=True)
        return None
    detail = "%s samples, %s unknown" % counts[0]
    if stopped:
        detail += ", stopped link %s samples, %s wrong" % held[0]
    print("fourstate: %s: %s, %s" % (name, detail, verdicts[0]), flush=True)
    return verdicts[0] == "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/fourstate")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    binary = os.path.join(os.path.abspath(args.build), "fourstate.vvp")

    # compile the RTL, the cell models and the check
    sources = ["sim/prims/rxp_prims.sv", "rtl/common/rxp_pkg.sv"]
    for folder in sorted(os.listdir(os.path.join(ROOT, "rtl"))):
        for name in sorted(os.listdir(os.path.join(ROOT, "rtl", folder))):
            path = os.path.join("rtl", folder, name)
            if name.endswith(".sv") and path not in sources:
                sources.append(path)
    sources.append("tb/fourstate/rxp_fourstate_tb.sv")
    print("fourstate: compiling %d files with Icarus" % len(sources), flush=True)
    result = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "rxp_fourstate_tb"] + sources,
                            cwd=ROOT, capture_output=True, text=True)
    errors = [line for line in result.stderr.splitlines() if "sorry: constant selects" not in line]
    if result.returncode != 0 or not os.path.isfile(binary):
        print("\n".join(errors[:30]))
        sys.exit("fourstate: FAIL, Icarus did not compile the design")

    # every case must pass, and every planted case must fail
    cases = [("clean", [], True)]
    for clock in ("in0_clk", "in1_clk", "ret_clk"):
        cases.append(("stopped_" + clock, ["+stop_clock=" + clock], True))
    cases.append(("planted", ["+plant_unknown"], False))
    cases.append(("planted_ready", ["+stop_clock=in0_clk", "+plant_ready"], False))

    problems = []
    for name, plusargs, must_pass in cases:
        log_path = os.path.join(args.build, name + ".log")
        verdict = run(binary, plusargs, log_path)
        if verdict is None:
            problems.append("%s gave no verdict (see %s)" % (name, log_path))
        elif must_pass and not verdict:
            problems.append("%s failed (see %s)" % (name, log_path))
        elif not must_pass and verdict:
            problems.append("%s passed, so its planted fault was not caught (see %s)" % (name, log_path))
    for problem in problems:
        print("fourstate: %s" % problem)
    if problems:
        sys.exit("fourstate: FAIL, %d of %d cases" % (len(problems), len(cases)))
    print("fourstate: PASS, %d cases" % len(cases))


if __name__ == "__main__":
    main()
